#!/usr/bin/env python3
"""APB view of a counterexample trace, or the latencies of the latency probe"""

import argparse
import sys
from pathlib import Path

WANTED = ["pclk", "clk_core", "presetn", "rst_core_n", "psel", "penable", "pwrite", "paddr",
          "pwdata", "gold_pready", "mutant_pready", "gold_pslverr", "mutant_pslverr",
          "gold_prdata", "mutant_prdata"]


def read_vcd(path):
    codes, scope, names = {}, [], {}
    values, steps = {}, []
    lines = iter(path.read_text().split("\n"))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and len(scope) == 1:
            names.setdefault(words[4], words[3])
        elif words[0] == "$enddefinitions":
            break
    codes = {code: name for name, code in names.items()}
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            if values:
                steps.append(dict(values))
        elif line[0] in "01xz" and line[1:] in codes:
            values[codes[line[1:]]] = int(line[0]) if line[0] in "01" else 0
        elif line[0] == "b":
            bits, code = line[1:].split()
            if code in codes:
                values[codes[code]] = int(bits.replace("x", "0").replace("z", "0"), 2)
    steps.append(dict(values))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path)
    parser.add_argument("--latency", action="store_true",
                        help="print the pclk cycles of each scripted transfer instead")
    args = parser.parse_args()
    steps = read_vcd(args.vcd)

    # Report the transfer lengths that each master counted, setup cycle included
    if args.latency:
        last = steps[-1]
        for copy in ("gold", "mutant"):
            print(f"latency: {copy}: table write {last[copy + '_write_cycles']} pclk cycles, "
                  f"table read {last[copy + '_read_cycles']} pclk cycles")
        return
    missing = [name for name in WANTED if name not in steps[-1]]
    if missing:
        sys.exit(f"trace_table: {args.vcd} lacks {', '.join(missing)}")

    # Print the state at every rising pclk edge, with the core edges since the last
    print("edge step core presetn rst_core_n psel penable pwrite paddr pwdata    "
          "pready(g/m) pslverr(g/m) prdata(g/m)")
    edge, core_edges, last = 0, 0, steps[0]
    for number, now in enumerate(steps[1:], 1):
        if now["clk_core"] and not last["clk_core"]:
            core_edges += 1
        if now["pclk"] and not last["pclk"]:
            edge += 1
            # The bus and outputs as they stood before the edge
            print(f"{edge:4} {number:4} {core_edges:4} {last['presetn']:7} {last['rst_core_n']:10} "
                  f"{last['psel']:4} {last['penable']:7} {last['pwrite']:6} {last['paddr']:5x} "
                  f"{last['pwdata']:08x}  {last['gold_pready']}/{last['mutant_pready']}"
                  f"         {last['gold_pslverr']}/{last['mutant_pslverr']}"
                  f"          {last['gold_prdata']:x}/{last['mutant_prdata']:x}")
            core_edges = 0
        last = now
    print(f"end  {len(steps) - 1:4} {core_edges:4} {last['presetn']:7} {last['rst_core_n']:10} "
          f"{last['psel']:4} {last['penable']:7} {last['pwrite']:6} {last['paddr']:5x} {last['pwdata']:08x}  "
          f"{last['gold_pready']}/{last['mutant_pready']}         "
          f"{last['gold_pslverr']}/{last['mutant_pslverr']}          "
          f"{last['gold_prdata']:x}/{last['mutant_prdata']:x}")


if __name__ == "__main__":
    main()
