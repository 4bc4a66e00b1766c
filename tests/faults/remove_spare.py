#!/usr/bin/env python3
"""Missing spare cell"""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^\s*- (spare_(\d+)_(\d+)_\w+) ", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", type=Path, required=True, help="the DEF with spares, relative")
    parser.add_argument("--instance", help="the spare to delete, by default the first cluster's nand2")
    args = parser.parse_args()
    layout_def = args.layout_def
    if layout_def.is_absolute():
        sys.exit("remove_spare: give the DEF as a relative path, so that only this copy is damaged")
    print(f"remove_spare: reading {layout_def}", flush=True)
    text = layout_def.read_text()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("remove_spare: the DEF has no COMPONENTS section")

    # Pick the nand2 of the first cluster in the file
    instance = args.instance
    if instance is None:
        first = SPARE.search(components[2])
        if not first:
            sys.exit("remove_spare: the DEF holds no spare cell")
        instance = f"spare_{first[2]}_{first[3]}_nand2"

    # Delete its component statement and lower the count
    statement = re.search(rf"^\s*- {re.escape(instance)} [^;]*;\n", components[2], re.M)
    if not statement:
        sys.exit(f"remove_spare: no component {instance} in the DEF")
    body = components[2][:statement.start()] + components[2][statement.end():]
    count = int(components[1]) - 1
    text = text[:components.start()] + f"COMPONENTS {count} ;\n{body}END COMPONENTS" + text[components.end():]

    # Delete every connection to it in NETS
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("remove_spare: the DEF has no NETS section")
    reference = re.compile(rf"\(\s*{re.escape(instance)}\s+\S+\s*\) ?")
    section, removed = reference.subn("", nets[0])
    section = re.sub(r"^[ \t]+\n", "", section, flags=re.M)
    layout_def.write_text(text[:nets.start()] + section + text[nets.end():])
    print(f"remove_spare: deleted {instance} and its {removed} connections, COMPONENTS now {count}", flush=True)


if __name__ == "__main__":
    main()
