#!/usr/bin/env python3
"""Port sequence of a counterexample of the table path proofs"""

import argparse
import re
import sys
from pathlib import Path

INPUTS = ["rst_core_n", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb"]
OUTPUTS = ["pready", "pslverr", "prdata"]


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    time = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif line.startswith("#"):
            if time is not None:
                steps.append(dict(values))
            time = int(line[1:])
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
        elif words[0][0] == "b":
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
    steps.append(dict(values))
    return steps


def value(step, top, name):
    text = step.get(f"{top}.{name}", "x")
    if set(text) <= {"0", "1"} and len(text) > 1:
        return f"0x{int(text, 2):x}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", type=Path)
    args = parser.parse_args()
    steps = read_vcd(args.trace)
    tops = sorted({re.sub(r"\.gold_pready$", "", name) for name in steps[0] if name.endswith(".gold_pready")},
                  key=len)
    if not tops:
        sys.exit(f"trace_ports.py: {args.trace} has no gold_pready")
    top = tops[0]

    # List what the bus and the pins hold before each rising edge of pclk
    print("edge  core edges  " + "  ".join(INPUTS) + "  |  gold " + " ".join(OUTPUTS) + "  |  mutant "
          + " ".join(OUTPUTS))
    edge = 0
    core_edges = 0
    for before, after in zip(steps, steps[1:]):
        if value(before, top, "clk_core") == "0" and value(after, top, "clk_core") == "1":
            core_edges += 1
        if value(before, top, "pclk") == "0" and value(after, top, "pclk") == "1":
            edge += 1
            inputs = [value(before, top, name) for name in INPUTS]
            gold = [value(before, top, f"gold_{name}") for name in OUTPUTS]
            mutant = [value(before, top, f"mutant_{name}") for name in OUTPUTS]
            marker = "" if gold == mutant else "  differ"
            print(f"{edge:4d}  {core_edges:10d}  " + "  ".join(inputs) + "  |  " + " ".join(gold) + "  |  "
                  + " ".join(mutant) + marker)
            core_edges = 0

    # Show the outputs after the last edge, where the assertion failed
    last = steps[-1]
    gold = [value(last, top, f"gold_{name}") for name in OUTPUTS]
    mutant = [value(last, top, f"mutant_{name}") for name in OUTPUTS]
    print(f" end  {core_edges:10d}  " + "  ".join("-" for _ in INPUTS) + "  |  " + " ".join(gold) + "  |  "
          + " ".join(mutant) + ("" if gold == mutant else "  differ"))


if __name__ == "__main__":
    main()
