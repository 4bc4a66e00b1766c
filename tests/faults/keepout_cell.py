#!/usr/bin/env python3
"""Cell in the keep-out"""

import argparse
import re
import sys
from pathlib import Path

PLACED_DEF = Path("build/flow/place/smd_slice.def")
SITE = 54
ROW = 270


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed_def", type=Path, default=PLACED_DEF, help="the placed DEF, relative")
    placed_def = parser.parse_args().placed_def
    if placed_def.is_absolute():
        sys.exit("keepout_cell: give the DEF as a relative path, so that only this copy is damaged")
    print(f"keepout_cell: reading {placed_def}", flush=True)
    text = placed_def.read_text()

    # Find the keep-out as the placement blockage
    blockage = re.search(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not blockage:
        sys.exit("keepout_cell: the placed DEF has no placement blockage")
    x1, y1, x2, y2 = (int(value) for value in blockage.groups())

    # Pick the first standard cell that the placer moved
    cell = re.search(r"^(\s*- (\S+) (\S+_ASAP7_75t_S?L) (?:\+ SOURCE \w+ )?\+ PLACED )\( (\d+) (\d+) \) (\w+) ;$",
                     text, re.M)
    if not cell:
        sys.exit("keepout_cell: no placed standard cell found")

    # Move it to the keep-out's centre, on the site and row grid
    x = (x1 + x2) // 2 // SITE * SITE
    y = (y1 + y2) // 2 // ROW * ROW
    moved = f"{cell[1]}( {x} {y} ) {cell[6]} ;"
    placed_def.write_text(text[:cell.start()] + moved + text[cell.end():])
    print(f"keepout_cell: moved {cell[2]} ({cell[3]}) from ({cell[4]}, {cell[5]}) to ({x}, {y}), "
          f"inside the keep-out ({x1}, {y1}) ({x2}, {y2})", flush=True)


if __name__ == "__main__":
    main()
