#!/usr/bin/env python3
"""Copy of a layout netlist for eqcheck: scan outputs off, tap cells out."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eqcheck_netlist.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or port not in [word.strip() for word in header[1].split(",")]:
        sys.exit(f"eqcheck_netlist.py: {source} has no port {port}")
    ports = [word.strip() for word in header[1].split(",") if word.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if declared != 1:
        sys.exit(f"eqcheck_netlist.py: no output declaration of {port}")
    text, taps = re.subn(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    open(target, "w").write(text)
    print(f"eqcheck_netlist.py: {port} made a wire, {taps} tap cells left out, written to {target}")


if __name__ == "__main__":
    main()
