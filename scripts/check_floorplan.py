#!/usr/bin/env python3
"""Floorplan and scan check of a placed smd_slice."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Utilization of the placed core. The hand-off's outline is sized for 46%
# from the synthesized cells; scan flops, taps and repair buffers may add up
# to the upper bound. A layout with an outline of its own sets both in its
# settings (target_utilization, placed_utilization_band).
TARGET_UTILIZATION = 46.0
UTILIZATION_BAND = (46.0, 54.0)
BASIS_TOLERANCE = 0.5
ASPECT_RANGE = (1.0, 1.2)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
CORE_CHAINS = 8

# Banks by edge and orientation. FN is mirrored (MY), N is as drawn (R0).
BANK_PLAN = {
    0: ("west", "FN"), 1: ("west", "FN"),
    2: ("north", "FN"), 3: ("north", "N"),
    4: ("east", "N"), 5: ("east", "N"),
    6: ("south", "N"), 7: ("south", "FN"),
}

PORT_SIDES = [
    (r"ring_frame\[\d+\]|ring_valid|clk_core|rst_core_n", "west"),
    (r"idx_value\[\d+\]|idx_overflow|idx_valid", "east"),
    (r"paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|pstrb\[\d+\]|pprot\[\d+\]|prdata\[\d+\]|pready|pslverr", "south"),
    (r"pclk|presetn|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        self.failed += not passed


def read_settings(path, settings=None):
    """Scalar and brace-list settings of the flow, as 'set NAME VALUE' lines, over those given."""
    settings = dict(settings or {})
    for line in path.read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            value = found[2]
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            else:
                value = re.sub(r"\$(\w+)", lambda name: settings[name[1]], value)
            settings[found[1]] = value
    return settings


def read_lef(paths):
    """Sizes and pin directions of the cells, and the metal layers of each via."""
    sizes, directions, via_layers = {}, defaultdict(dict), {}
    for path in paths:
        macro = pin = via = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "LAYER" and via is not None and macro is None:
                via_layers[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions, via_layers


def statements(text, section):
    """The statements of a DEF section, each without its closing semicolon."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise Unreadable(f"the DEF has no {section} section")
    return [part.strip() for part in found[1].split(";") if part.strip()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_def(path, sizes, unplaced=False):
    text = path.read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA line")
    scale = float(units[1])
    design["scale"] = scale
    design["die"] = [int(value) / scale for value in die.groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not found or not (place or unplaced):
            raise Unreadable(f"unplaced or unreadable component: {statement[:80]}")
        master = found[2]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if not place:
            components[found[1]] = {"master": master, "orient": "", "box": (0.0, 0.0, width, height)}
            continue
        x, y = int(place[2]) / scale, int(place[3]) / scale
        if place[4] in ("W", "E", "FW", "FE"):
            width, height = height, width
        components[found[1]] = {"master": master, "orient": place[4], "box": (x, y, x + width, y + height)}
    design["components"] = components
    if unplaced:
        return design

    pins = {}
    for statement in statements(text, "PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not found:
            raise Unreadable(f"unreadable pin: {statement[:80]}")
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        box = None
        if shape and place:
            x, y = int(place[1]), int(place[2])
            box = tuple(value / scale for value in (x + int(shape[1]), y + int(shape[2]), x + int(shape[3]), y + int(shape[4])))
        pins[found[1]] = {"net": found[2], "layers": layers, "direction": direction[1] if direction else "", "box": box}
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        layer = re.match(r"- LAYER (\S+)", statement)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rect:
            raise Unreadable(f"unreadable blockage: {statement[:80]}")
        kind = layer[1] if layer else ("PLACEMENT" if statement.startswith("- PLACEMENT") else "")
        if not kind:
            raise Unreadable(f"unreadable blockage: {statement[:80]}")
        blockages.append((kind, tuple(int(value) / scale for value in rect.groups())))
    design["blockages"] = blockages

    design["via_layers"] = {}
    if re.search(r"^VIAS \d+", text, re.M):
        for statement in statements(text, "VIAS"):
            name = statement.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", statement))
            design["via_layers"][name] = found

    design["wires"] = wires(statements(text, "SPECIALNETS"), scale, special=True)
    nets = statements(text, "NETS")
    design["wires"] += wires(nets, scale, special=False)
    design["nets"] = {}
    for statement in nets:
        found = re.match(r"- (\S+)", statement)
        if not found:
            raise Unreadable(f"unreadable net: {statement[:80]}")
        body = statement.split("+")[0]
        design["nets"][found[1]] = re.findall(r"\( (\S+) (\S+) \)", body)
    return design


def wires(nets, scale, special):
    """(layer or via name, box, is via) of each routed segment, with its width."""
    found = []
    for statement in nets:
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\b", statement)[1:]:
            words = re.match(r"\s*(\S+)\s+(\d+)?", part)
            if not words:
                continue
            layer = words[1]
            width = int(words[2]) / scale if special and words[2] else 0.0
            points, last = [], None
            for x, y, ext in re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", part):
                px = last[0] if x == "*" else int(x) / scale
                py = last[1] if y == "*" else int(y) / scale
                last = (px, py)
                points.append(last)
            for start, end in zip(points, points[1:]):
                half = width / 2
                found.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half), False))
            for x, y, via in re.findall(r"\( (\S+) (\S+)(?: \S+)? \) (\w+)", part):
                if via in ("NEW", "RECT", "SHAPE", "MASK", "VIRTUAL"):
                    continue
                px = last[0] if x == "*" else int(x) / scale
                py = last[1] if y == "*" else int(y) / scale
                found.append((via, (px, py, px, py), True))
    return found


def side_of(box, die, tolerance=0.001):
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    return "inside"


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("--floorplan", type=Path, help="DEF of the floorplan stage, for the utilization basis")
    parser.add_argument("--fixed-die", action="store_true",
                        help="the die is another release's, so the utilization basis is reported, not judged")
    parser.add_argument("--settings", type=Path, action="append",
                        help="layout settings, each read over the ones before (default flow/settings.tcl)")
    args = parser.parse_args()
    report = Report()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    settings = {}
    for path in args.settings or [ROOT / "flow" / "settings.tcl"]:
        settings = read_settings(path, settings)
    lef_paths = [platform / "lef" / name for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{settings.get('macro_master', 'fakeram_256x64')}.lef")]
    sizes, directions, via_layers = read_lef(lef_paths)
    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file, sizes)
    via_layers.update(design["via_layers"])
    components, die = design["components"], design["die"]

    # Outline
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    report.check("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {width:.3f} x {height:.3f} um, height over width {aspect:.3f} (allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # Utilization
    target = 100.0 * float(settings.get("target_utilization", TARGET_UTILIZATION / 100.0))
    band = UTILIZATION_BAND
    if "placed_utilization_band" in settings:
        band = tuple(float(value) for value in settings["placed_utilization_band"].split())
        if len(band) != 2:
            raise Unreadable(f"placed_utilization_band is '{settings['placed_utilization_band']}', not two numbers")
    print(f"NOTE  utilization goals: basis {target:.1f} +/- {BASIS_TOLERANCE}, placed {band[0]} to {band[1]}", flush=True)
    master = settings["macro_master"]
    macros = {name: item for name, item in components.items() if item["master"] == master}
    area = sum((item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1]) for item in components.values())
    utilization = 100.0 * area / (width * height)
    report.check("utilization", band[0] <= utilization <= band[1],
                 f"{utilization:.2f}% of the core for cells, taps and SRAMs (allowed {band[0]} to {band[1]})")
    if args.floorplan:
        basis = read_def(args.floorplan, sizes, unplaced=True)
        cells = sum((item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1])
                    for item in basis["components"].values() if item["master"] != settings["tap_cell"])
        basis_utilization = 100.0 * cells / (width * height)
        basis_text = f"synthesized cells and SRAMs fill {basis_utilization:.2f}% of the core"
        if args.fixed_die:
            print(f"NOTE  utilization basis: {basis_text}, on a die taken from another release, so not held "
                  f"to {target:.1f} +/- {BASIS_TOLERANCE}", flush=True)
        else:
            report.check("utilization basis", abs(basis_utilization - target) <= BASIS_TOLERANCE,
                         f"{basis_text} (target {target:.1f} +/- {BASIS_TOLERANCE})")

    # SRAM edges and orientation
    pattern = re.compile(settings["bank_pattern"])
    banks = {}
    for name, item in macros.items():
        found = pattern.search(name)
        if not found or int(found[1]) not in BANK_PLAN or int(found[1]) in banks:
            report.check("macro banks", False, f"{name} has no bank number of its own")
            continue
        banks[int(found[1])] = (name, item)
    report.check("macro count", sorted(banks) == list(range(8)), f"banks {sorted(banks)} of {master}")
    for bank, (name, item) in sorted(banks.items()):
        side, orient = BANK_PLAN[bank]
        box = item["box"]
        touches = {"west": abs(box[0] - core[0]) < 0.01, "east": abs(box[2] - core[2]) < 0.01,
                   "south": abs(box[1] - core[1]) < 0.01, "north": abs(box[3] - core[3]) < 0.01}
        report.check(f"macro bank {bank}", touches[side] and item["orient"] == orient,
                     f"{name} at ({box[0]:.3f}, {box[1]:.3f}) {item['orient']}, planned on the {side} edge as {orient}")
    for left, right, side in ((2, 3, "north"), (7, 6, "south")):
        if left in banks and right in banks:
            gap = banks[right][1]["box"][0] - banks[left][1]["box"][2]
            report.check(f"macro channel {side}", gap > 0,
                         f"banks {left} and {right} face each other across {gap:.3f} um")
    for name, item in macros.items():
        inside = core[0] - 1e-6 <= item["box"][0] and item["box"][2] <= core[2] + 1e-6 and \
            core[1] - 1e-6 <= item["box"][1] and item["box"][3] <= core[3] + 1e-6
        clash = [other for other, second in macros.items() if other != name and overlaps(item["box"], second["box"])]
        report.check(f"macro legal {name}", inside and not clash,
                     ("inside the core" if inside else "outside the core") + (f", overlaps {clash}" if clash else ", no overlap"))

    # Keep-out
    size = float(settings["keepout_size"])
    blocks = [box for kind, box in design["blockages"] if kind == "PLACEMENT"
              and abs(box[2] - box[0] - size) < 0.01 and abs(box[3] - box[1] - size) < 0.01]
    report.check("keep-out present", len(blocks) == 1, f"{len(blocks)} placement blockages of {size} x {size} um")
    if blocks:
        keepout = blocks[0]
        centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
        report.check("keep-out place", centre[0] < (core[0] + core[2]) / 2,
                     f"centre ({centre[0]:.3f}, {centre[1]:.3f}), core centre x {(core[0] + core[2]) / 2:.3f}")
        covered = {kind for kind, box in design["blockages"] if kind in KEEPOUT_LAYERS
                   and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
        report.check("keep-out layers", covered == set(KEEPOUT_LAYERS),
                     f"routing blockages on {sorted(covered)}, needed on {KEEPOUT_LAYERS}")
        inside = [name for name, item in components.items() if overlaps(item["box"], keepout)]
        report.check("keep-out cells", not inside, f"{len(inside)} cells overlap it" + (f", such as {inside[:3]}" if inside else ""))
        low = [(layer, box) for layer, box, via in design["wires"] if overlaps(box, keepout) or (via and
               keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3])]
        low = [(layer, box) for layer, box in low
               if layer in KEEPOUT_LAYERS or set(via_layers.get(layer, ())) & set(KEEPOUT_LAYERS)]
        report.check("keep-out wires", not low, f"{len(low)} wires, grid shapes or vias on M1 to M5 cross it"
                     + (f", such as {low[0][0]} at {tuple(round(v, 3) for v in low[0][1])}" if low else ""))

    # Pin sides
    misplaced, unplaced, unlisted = [], [], []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        wanted = next((side for regex, side in PORT_SIDES if re.fullmatch(regex, name.replace("\\", ""))), None)
        if wanted is None:
            unlisted.append(name)
            continue
        if not pin["box"]:
            unplaced.append(name)
            continue
        found = side_of(pin["box"], die)
        if found != wanted:
            misplaced.append(f"{name} on {found}, wanted {wanted}")
    report.check("pin sides", not misplaced and not unplaced and not unlisted,
                 f"{len(design['pins'])} pins; misplaced {misplaced[:3]}, unplaced {unplaced[:3]}, without a side {unlisted[:3]}")

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        low_layer, _, high_layer = settings.get(key, "").partition("-")
        report.check(f"routing {key}", layer_index(low_layer) >= 0 and 0 <= layer_index(high_layer) <= layer_index(TOP_LAYER),
                     f"{settings.get(key, 'missing')} (top layer {TOP_LAYER})")
    report.check("routing top layer setting", settings.get("top_routing_layer") == TOP_LAYER,
                 f"top_routing_layer {settings.get('top_routing_layer', 'missing')}")
    high = sorted({layer for layer, box, via in design["wires"] if layer_index(layer) > layer_index(TOP_LAYER)
                   or (via and any(layer_index(one) > layer_index(TOP_LAYER) for one in via_layers.get(layer, ())))})
    high += sorted({layer for pin in design["pins"].values() for layer in pin["layers"] if layer_index(layer) > layer_index(TOP_LAYER)})
    report.check("routing above M7", not high, f"shapes on {high}" if high else "no wire, via or pin above M7")

    check_chains(design, directions, report)

    print(f"{'check_floorplan: PASS' if not report.failed else f'check_floorplan: FAIL ({report.failed} checks)'}", flush=True)
    return 1 if report.failed else 0


def check_chains(design, directions, report):
    """Nine complete chains: eight in clk_core of balanced length, one in pclk."""
    components, nets = design["components"], design["nets"]
    pins_of = defaultdict(dict)
    for net, ends in nets.items():
        for owner, pin in ends:
            pins_of[owner][pin] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return directions[components[owner]["master"]].get(pin, "")

    def driver(net):
        for owner, pin in nets.get(net, []):
            if direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def is_pass(owner):
        return owner != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", components[owner]["master"])

    def is_scan(owner):
        return owner != "PIN" and components[owner]["master"].startswith("SDFH")

    def clock_of(flop):
        net = pins_of[flop].get("CLK")
        for _ in range(64):
            found = driver(net) if net else None
            if not found:
                return ""
            owner, pin = found
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            net = pins_of[owner].get("CLK") if master.startswith("ICG") else pins_of[owner].get("A") if is_pass(owner) else None
        return ""

    # Follow a net back through buffers and inverters alone, because a
    # synchronizer's first stage takes the foreign signal with no logic
    # between. A register that loads foreign data through logic is a
    # qualified crossing and may end a chain.
    def starts(net, depth):
        found = driver(net)
        if not found:
            return []
        owner, pin = found
        if owner == "PIN":
            return [("port", pin)]
        if is_scan(owner):
            return [("flop", owner)]
        if depth == 0 or not is_pass(owner):
            return []
        return [one for pin, source in pins_of[owner].items() if direction(owner, pin) == "INPUT"
                for one in starts(source, depth - 1)]

    flops = [name for name in components if is_scan(name)]
    domain = {name: clock_of(name) for name in flops}
    on_chain, lengths, faults = {}, {}, []
    for index in range(CORE_CHAINS + 1):
        wanted_clock = "clk_core" if index < CORE_CHAINS else "pclk"
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        count, done = 0, False
        while net and not done and count <= len(flops):
            frontier, hits, out = [net], [], False
            for _ in range(32):
                following = []
                for each in frontier:
                    for owner, pin in nets.get(each, []):
                        if owner == "PIN" and pin == f"scan_out[{index}]":
                            out = True
                        elif owner != "PIN" and is_scan(owner) and pin == "SI":
                            hits.append(owner)
                        elif owner != "PIN" and is_pass(owner) and direction(owner, pin) == "INPUT":
                            following += [source for other, source in pins_of[owner].items() if direction(owner, other) == "OUTPUT"]
                frontier = following
                if not frontier:
                    break
            if out and not hits:
                done = True
            elif len(hits) == 1 and not out:
                flop = hits[0]
                if flop in on_chain:
                    faults.append(f"chain {index} meets {flop} of chain {on_chain[flop]} again")
                    break
                if domain[flop] != wanted_clock:
                    faults.append(f"chain {index} holds {flop} of {domain[flop] or 'no clock'}")
                on_chain[flop] = index
                count += 1
                net = pins_of[flop].get("QN")
                last = flop
            else:
                faults.append(f"chain {index} forks or stops after {count} flops ({len(hits)} SI pins, scan_out {out})")
                break
        if not done:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        lengths[index] = count
        if count:
            own = domain[last]
            foreign = [start for start in starts(pins_of[last].get("D"), 8)
                       if (start[0] == "port" and start[1] in ("rst_core_n", "presetn"))
                       or (start[0] == "flop" and domain.get(start[1], own) != own)]
            if foreign or re.search(r"_sync\.stage1\b", last.replace("\\", "")):
                faults.append(f"chain {index} ends on {last}, a synchronizer's first stage")
    missing = [name for name in flops if name not in on_chain]
    core_lengths = [lengths.get(index, 0) for index in range(CORE_CHAINS)]
    report.check("scan chains", not faults and not missing,
                 f"{len(flops)} scan flops, {len(on_chain)} on chains; " + "; ".join(faults[:4] + ([f"{len(missing)} on none, such as {missing[0]}"] if missing else [])))
    report.check("scan balance", max(core_lengths) - min(core_lengths) <= 1 and min(core_lengths) > 0,
                 f"clk_core chains {core_lengths}, pclk chain {lengths.get(CORE_CHAINS, 0)}")
    report.check("scan clocks", all(domain[name] in ("clk_core", "pclk") for name in flops),
                 f"{sum(domain[name] == 'clk_core' for name in flops)} flops in clk_core, {sum(domain[name] == 'pclk' for name in flops)} in pclk")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  unreadable input: {error!r}", flush=True)
        print("check_floorplan: FAIL (could not read)", flush=True)
        sys.exit(2)
