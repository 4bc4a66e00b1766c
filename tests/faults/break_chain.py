#!/usr/bin/env python3
"""Broken scan chain"""

import argparse
import re
import sys
from pathlib import Path

FINAL_NETLIST = Path("build/flow/final/smd_slice.v")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=FINAL_NETLIST, help="the final netlist, relative")
    netlist = parser.parse_args().netlist
    if netlist.is_absolute():
        sys.exit("break_chain: give the netlist as a relative path, so that only this copy is damaged")
    print(f"break_chain: reading {netlist}", flush=True)
    text = netlist.read_text()
    flops = list(SCAN_FLOP.finditer(text))

    # Map each QN net to its flop
    outputs = {}
    for flop in flops:
        found = re.search(r"\.QN\((\S+?)\)", flop[2])
        if found:
            outputs[found[1]] = flop[1]

    # Find a flop whose scan input comes straight from the flop before it
    for flop in flops:
        scan_input = re.search(r"\.SI\((\S+?)\)", flop[2])
        if scan_input and scan_input[1] in outputs:
            break
    else:
        sys.exit("break_chain: no flop fed by another flop's QN")

    # Tie its scan input low, so that the rest of the chain shifts zeros
    start = flop.start(2) + scan_input.start()
    end = flop.start(2) + scan_input.end()
    netlist.write_text(text[:start] + ".SI(1'b0)" + text[end:])
    print(f"break_chain: {len(flops)} scan flops; tied SI of {flop[1]} low, "
          f"cut from {outputs[scan_input[1]]} (net {scan_input[1]})", flush=True)


if __name__ == "__main__":
    main()
