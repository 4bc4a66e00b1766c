#!/usr/bin/env python3
"""SLVT cells past their share"""

import argparse
import re
import sys
from pathlib import Path

FINAL_DEF = Path("build/flow/final/smd_slice.def")
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final_def", type=Path, default=FINAL_DEF, help="the final DEF, relative")
    final_def = parser.parse_args().final_def
    if final_def.is_absolute():
        sys.exit("slvt_share: give the DEF as a relative path, so that only this copy is damaged")
    print(f"slvt_share: reading {final_def}", flush=True)
    text = final_def.read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("slvt_share: the final DEF has no COMPONENTS section")

    # Swap every other LVT logic cell to its SLVT twin, which has the same size
    lines = components[1].splitlines(keepends=True)
    seen = swapped = 0
    for index, line in enumerate(lines):
        cell = re.match(r"(\s*- \S+ )(\S+)_ASAP7_75t_L ", line)
        if not cell or cell[2].startswith(NOT_LOGIC):
            continue
        seen += 1
        if seen % 2 == 0:
            lines[index] = f"{cell[1]}{cell[2]}_ASAP7_75t_SL " + line[cell.end():]
            swapped += 1

    body = "".join(lines)
    final_def.write_text(text[:components.start(1)] + body + text[components.end(1):])
    print(f"slvt_share: swapped {swapped} of {seen} LVT logic cells to SLVT", flush=True)


if __name__ == "__main__":
    main()
