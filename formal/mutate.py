#!/usr/bin/env python3
"""Mutated copies of the RTL for the equivalence proofs"""

import argparse
import re
import sys
from pathlib import Path

# Each edit names a line of the source as it stands, so a moved or changed
# line stops the script instead of mutating the wrong place.
MUTANTS = {
    "step_take": {
        "about": "smd_table_port.sv:105, step[0] stuck at 1 in 'step == STEP_TAKE'",
        "file": "smd_table_port.sv",
        "edits": [
            (105, "    end else if (step == STEP_TAKE && command_core == COMMAND_READ) begin",
                  "    end else if ({step[1], 1'b1} == STEP_TAKE && command_core == COMMAND_READ) begin"),
        ],
    },
    "step_take_planted": {
        "about": "smd_table_port.sv:105, step[0] stuck at 0 in 'step == STEP_TAKE'",
        "file": "smd_table_port.sv",
        "edits": [
            (105, "    end else if (step == STEP_TAKE && command_core == COMMAND_READ) begin",
                  "    end else if ({step[1], 1'b0} == STEP_TAKE && command_core == COMMAND_READ) begin"),
        ],
    },
    "lane_advance": {
        "about": "smd_lane.sv:111, '~|request_bank' stuck at 1 in advance",
        "file": "smd_lane.sv",
        "edits": [
            (111, "  assign advance = granted | (busy & ~|request_bank);",
                  "  assign advance = granted | (busy & 1'b1);"),
        ],
    },
    "lane_advance_planted": {
        "about": "smd_lane.sv:111, '~|request_bank' stuck at 0 in advance",
        "file": "smd_lane.sv",
        "edits": [
            (111, "  assign advance = granted | (busy & ~|request_bank);",
                  "  assign advance = granted | (busy & 1'b0);"),
        ],
    },
}


# The register keeps its logic under another name, and the port that carried
# its output is tied to the stuck value.
def stuck_answer_error(value):
    return {
        "about": f"smd_table_port.sv:63, answer_error stuck at {value}",
        "file": "smd_table_port.sv",
        "edits": [
            (40, "  logic        table_access;",
                 "  logic        table_access;\n  logic        answer_error_register;"),
            (67, "      answer_error <= 1'b0;",
                 "      answer_error_register <= 1'b0;"),
            (83, "            answer_error <= table_access;",
                 "            answer_error_register <= table_access;"),
            (92, "          answer_error <= 1'b0;",
                 "          answer_error_register <= 1'b0;"),
            (113, "  assign answer_data = data_core;",
                  f"  assign answer_data = data_core;\n  assign answer_error = 1'b{value};"),
        ],
    }


MUTANTS["answer_error"] = stuck_answer_error(0)
MUTANTS["answer_error_planted"] = stuck_answer_error(1)

SUFFIX = "_mutant"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--source", required=True, type=Path, help="folder of the RTL to mutate")
    parser.add_argument("--with", dest="extra", action="append", default=[], type=Path,
                        help="another file to copy with its modules renamed, such as a wrapper")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]

    # Read the sources and apply the edits
    sources = sorted(args.source.glob("*.sv")) + args.extra
    texts = {path.name: path.read_text() for path in sources}
    if mutant["file"] not in texts:
        sys.exit(f"mutate.py: {args.source} has no {mutant['file']}")
    lines = texts[mutant["file"]].split("\n")
    for number, before, after in mutant["edits"]:
        found = lines[number - 1].rstrip() if number <= len(lines) else ""
        if found != before:
            sys.exit(f"mutate.py: {mutant['file']}:{number} reads {found!r}, expected {before!r}")
        lines[number - 1] = after
    texts[mutant["file"]] = "\n".join(lines)

    # Rename every module so that the copy can be elaborated beside the original
    modules = sorted({name for text in texts.values()
                      for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(pattern.sub(r"\1" + SUFFIX, text))

    print(f"mutate.py: {args.mutant}: {mutant['about']}")
    for number, before, after in mutant["edits"]:
        print(f"  {mutant['file']}:{number}: {before.strip()}  ->  {after.strip()}")
    print(f"mutate.py: {len(texts)} files with {len(modules)} modules renamed *{SUFFIX} in {args.out}")


if __name__ == "__main__":
    main()
