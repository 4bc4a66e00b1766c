#!/usr/bin/env python3
"""One proof task with sby, held to its expected result"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

# Lines of sby's output worth showing while the proof runs
SHOWN = re.compile(r"summary:|DONE|engine_\d+: (finished|Status)|Assert failed|failed assertion|"
                   r"ERROR|Error|error:|TIMEOUT|UNKNOWN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sby", type=Path)
    parser.add_argument("task")
    parser.add_argument("--workdir", required=True, type=Path)
    parser.add_argument("--expect", required=True, choices=["pass", "fail"],
                        help="pass: every assertion must be proved; fail: a counterexample is expected")
    args = parser.parse_args()
    name = f"{args.sby.stem} {args.task}"

    # Run sby, keeping its whole output beside the work folder
    args.workdir.parent.mkdir(parents=True, exist_ok=True)
    log_path = args.workdir.with_suffix(".log")
    print(f"prove: {name}: started, log in {log_path}", flush=True)
    start = time.monotonic()
    with log_path.open("w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", str(args.workdir), str(args.sby), args.task],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if SHOWN.search(line):
                print("  " + line.rstrip(), flush=True)
        code = process.wait()
    seconds = time.monotonic() - start

    # Judge by the status that sby wrote, not by its exit code alone
    status_path = args.workdir / "status"
    status = status_path.read_text().split()[0] if status_path.exists() else "NONE"
    traces = sorted(args.workdir.glob("engine_*/trace*.vcd"))
    print(f"prove: {name}: sby status {status}, exit code {code}, {seconds:.0f} s")
    if args.expect == "pass":
        if status == "PASS" and code == 0:
            print(f"prove: {name}: PASS, every assertion is proved")
            return 0
        if status == "FAIL" and traces:
            print(f"prove: {name}: FAIL, counterexample in {traces[0]}")
        else:
            print(f"prove: {name}: FAIL, nothing was proved ({status})")
        return 1
    if status == "FAIL" and code == 2 and traces:
        print(f"prove: {name}: PASS, counterexample found as expected, in {traces[0]}")
        return 0
    print(f"prove: {name}: FAIL, no counterexample was found ({status})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
