#!/usr/bin/env python3
"""Cell moved in a released layout"""

import re
import sys
from pathlib import Path

RELEASED_DEF = Path("build/flow/eco/smd_slice.def")
SITE = 54


def main():
    print(f"released_layout: reading {RELEASED_DEF}", flush=True)
    text = RELEASED_DEF.read_text()

    # Shift the first placed standard cell by one site, as a changed stage script would
    cell = re.search(r"^(\s*- (\S+) (\S+_ASAP7_75t_S?L) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) )\( (\d+) (\d+) \) (\w+) ;$",
                     text, re.M)
    if not cell:
        sys.exit("released_layout: no placed standard cell found")
    x = int(cell[4]) + SITE
    moved = f"{cell[1]}( {x} {cell[5]} ) {cell[6]} ;"
    RELEASED_DEF.write_text(text[:cell.start()] + moved + text[cell.end():])
    print(f"released_layout: moved {cell[2]} ({cell[3]}) from ({cell[4]}, {cell[5]}) to ({x}, {cell[5]})", flush=True)


if __name__ == "__main__":
    main()
