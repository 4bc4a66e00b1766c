#!/usr/bin/env python3
"""Picture of the routed layout"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Signal wires by layer, then the die and macro outlines
STYLES = [
    ("M2", 0x3060ff), ("M3", 0x20a040), ("M4", 0xe08000),
    ("M5", 0xd02030), ("M6", 0x8040c0), ("M7", 0x404040),
]
OUTLINE = "OUTLINE"
MACRO_PREFIX = "fakeram"
LARGEST_VIA_UM = 0.2


def macro_size(paths, name):
    for path in paths:
        text = Path(path).read_text()
        found = re.search(rf"^MACRO\s+{re.escape(name)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
        if found:
            return float(found[1]), float(found[2])
    sys.exit(f"layout_image: no LEF gives the size of {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the signal routing alone
    # The supply grid would cover everything at this scale.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.produce_special_routing = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.cell_outline_layer = "CELL_OUTLINE"
    layout = db.Layout()
    layout.dbu = config.dbu
    print(f"layout_image: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_image: {args.def_file} gives {len(tops)} top cells")

    # Outline the macros in the top cell and drop the standard cells
    # Cells drawn at this scale would cover the wires.
    top = tops[0]
    outline = layout.layer(db.LayerInfo(OUTLINE))
    top.shapes(outline).insert(top.bbox())
    wired = [layout.find_layer(name) for name, colour in STYLES]
    macros = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            width, height = macro_size(args.lef, instance.cell.name)
            top.shapes(outline).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
            macros += 1
    # Supply vias span whole rows and straps, so only the router's small vias stay.
    unwired = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
               and (all(index is None or cell.bbox_per_layer(index).empty() for index in wired)
                    or max(cell.dbbox().width(), cell.dbbox().height()) > LARGEST_VIA_UM)]
    layout.delete_cells(unwired)
    top.flatten(True)
    print(f"layout_image: {macros} macros outlined, {len(unwired)} cell masters left out, "
          f"{top.shapes(outline).size()} outlines", flush=True)

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()

    # Style each routing layer
    found = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    found[OUTLINE] = outline
    missing = [name for name, colour in STYLES if name not in found]
    if missing:
        sys.exit(f"layout_image: no wires on {', '.join(missing)}")
    for name, colour in STYLES + [(OUTLINE, 0x000000)]:
        if name not in found:
            continue
        properties = lay.LayerProperties()
        properties.source_layer_index = found[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if name == OUTLINE else 0
        properties.width = 2 if name == OUTLINE else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()

    box = tops[0].dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(args.out, args.width, height)
    print(f"layout_image: wrote {args.out}, {args.width} x {height} px", flush=True)


if __name__ == "__main__":
    main()
