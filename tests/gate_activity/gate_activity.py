#!/usr/bin/env python3
# Clock gate activity check

import argparse
import pathlib
import re
import sys
import textwrap

EXPECTED_GATES = 158
RANGE = re.compile(r"\[(\w+)=(\d+):(\d+)\]")
GATE_LINE = re.compile(r"GATE_ACTIVITY gate (\S+) edges (\d+) loads (\d+) opens (\d+) idle (\d+)$")
POWER_TEST_END = re.compile(r"POWER_TEST END at (\d+) ps, clk_core edges (\d+) of (\d+)$")
CORE_EDGES = re.compile(r"GATE_ACTIVITY end core_edges (\d+)$")
COLUMNS = [("Group", 14), ("Gates", 30), ("Enable", 24), ("Load condition", 30), ("Allowed", 7)]


def say(message):
    print(f"gate_activity: {message}", flush=True)


def stop(message):
    say(message)
    sys.exit(1)


class Group:
    def __init__(self, name, pattern, enable, loads, allowed):
        self.name = name
        self.pattern = pattern
        self.enable = enable
        self.loads = loads
        self.allowed = allowed
        self.gates = expand(pattern)


def expand(pattern):
    match = RANGE.search(pattern)
    if not match:
        return [pattern]
    first, last = int(match.group(2)), int(match.group(3))
    if first > last:
        stop(f"range {match.group(0)} in {pattern} is empty")
    gates = []
    for index in range(first, last + 1):
        gates += expand(pattern[:match.start()] + f"[{index}]" + pattern[match.end():])
    return gates


def read_groups(path):
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["group", "instances", "enable", "load condition", "allowed"]:
        stop(f"{path} does not start with its header row")
    groups = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[4].isdigit():
            stop(f"{path}: row {number} needs five fields and a whole allowed figure: {line!r}")
        groups.append(Group(*fields[:4], int(fields[4])))
    owners = {}
    for group in groups:
        for gate in group.gates:
            if gate in owners:
                stop(f"{path}: {gate} is in both {owners[gate]} and {group.name}")
            owners[gate] = group.name
    if len(owners) != EXPECTED_GATES:
        stop(f"{path} lists {len(owners)} gates, not {EXPECTED_GATES}")
    return groups


# Convert the power test's VCD into timed port changes
def write_events(vcd, out):
    names = {}
    changes = []
    time = None
    core_edges = 0
    core_value = None
    in_header = True
    for line in pathlib.Path(vcd).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$var":
                names[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if words[0] in ("$dumpvars", "$end"):
            continue
        if words[0].startswith("#"):
            time = int(words[0][1:])
            continue
        if time is None:
            stop(f"{vcd}: a value comes before the first time")
        if words[0][0] == "b":
            value, code = words[0][1:], words[1]
        else:
            value, code = words[0][0], words[0][1:]
        if code not in names:
            stop(f"{vcd}: unknown signal code {code!r}")
        if set(value) - {"0", "1"}:
            stop(f"{vcd}: {names[code]} takes {value} at {time} ps, and the test drives only 0 and 1")
        if names[code] == "clk_core":
            if core_value == "0" and value == "1":
                core_edges += 1
            core_value = value
        changes.append(f"{time} {names[code]} {int(value, 2):x}")
    if time is None or not changes:
        stop(f"{vcd} holds no changes")
    changes.append(f"{time} end {core_edges:x}")
    pathlib.Path(out).write_text("\n".join(changes) + "\n")
    say(f"{out}: {len(changes) - 1} port changes to {time} ps, {core_edges} clk_core edges")


# Read one run's log, its exit status and its end
def read_run(name, log, problems):
    path = pathlib.Path(log)
    status_path = path.with_suffix(".status")
    if not path.exists():
        problems.append(f"{name}: no log {path}, so the run did not happen")
        return None
    text = path.read_text(errors="replace").splitlines()
    if not status_path.exists() or not status_path.read_text().strip().isdigit():
        problems.append(f"{name}: no exit status in {status_path}")
    elif int(status_path.read_text()) != 0:
        problems.append(f"{name}: the simulator exited with {int(status_path.read_text())} (see {path})")

    monitors = [line.split()[2] for line in text if line.startswith("GATE_ACTIVITY monitor ")]
    if len(monitors) != 1:
        problems.append(f"{name}: {len(monitors)} monitors in the log, not one")
        return None
    root = monitors[0].rsplit(".", 1)[0] + "."

    instances = set()
    counts = {}
    core_edges = None
    for line in text:
        if line.startswith("GATE_ACTIVITY instance "):
            instance = line.split()[2]
            if not instance.startswith(root) or not instance.endswith(".u_gate_census"):
                problems.append(f"{name}: clock gate {instance} lies outside {root[:-1]}")
                continue
            instances.add(instance[len(root):-len(".u_gate_census")])
        elif line.startswith("GATE_ACTIVITY gate"):
            match = GATE_LINE.match(line)
            if not match:
                problems.append(f"{name}: count line not understood: {line!r}")
                continue
            if match.group(1) in counts:
                problems.append(f"{name}: two count lines for {match.group(1)}")
            counts[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif CORE_EDGES.match(line):
            core_edges = int(CORE_EDGES.match(line).group(1))

    if core_edges is None:
        problems.append(f"{name}: the monitor printed no end line, so the run did not finish")
    if name == "power_test":
        ends = [POWER_TEST_END.match(line) for line in text if line.startswith("POWER_TEST END")]
        if len(ends) != 1 or not ends[0]:
            problems.append(f"{name}: the test did not reach the end of its stimulus")
        elif ends[0].group(2) != ends[0].group(3):
            problems.append(f"{name}: {ends[0].group(2)} clk_core edges played, {ends[0].group(3)} in the stimulus")
    else:
        if "BENCH PASS" not in text or any(line.startswith("BENCH FAIL") for line in text):
            problems.append(f"{name}: the testbench did not end with BENCH PASS")
    say(f"{name}: {len(instances)} clock gates elaborated, {len(counts)} counted, {core_edges} clk_core edges")
    return instances, counts


def check(arguments):
    groups = read_groups(arguments.groups)
    expected = {gate: group for group in groups for gate in group.gates}
    problems = []
    if arguments.spec:
        check_spec(arguments.spec, groups, problems)

    runs = {}
    for run in arguments.run:
        name, _, log = run.partition("=")
        if name not in ("power_test", "workload") or not log:
            stop(f"--run {run}: give power_test=LOG or workload=LOG")
        result = read_run(name, log, problems)
        if result:
            runs[name] = result

    opened = set()
    for name, (instances, counts) in runs.items():
        for gate in sorted(set(expected) - instances):
            problems.append(f"{name}: {gate} is not in the elaborated design")
        for gate in sorted(instances - set(expected)):
            problems.append(f"{name}: smd_clock_gate instance {gate} belongs to no group")
        for gate in sorted(set(expected) - set(counts)):
            problems.append(f"{name}: no count line for {gate}")
        for gate in sorted(set(counts) - set(expected)):
            problems.append(f"{name}: count line for {gate}, which belongs to no group")
        for gate, (edges, loads, opens, idle) in sorted(counts.items()):
            group = expected.get(gate)
            if group and idle > group.allowed:
                problems.append(f"{name}: {gate} ({group.name}) opened {idle} times with nothing to load, "
                                f"{group.allowed} allowed")
            if opens:
                opened.add(gate)
        print_table(name, groups, counts)

    if runs:
        for gate in sorted(set(expected) - opened):
            problems.append(f"{gate} never opened in any run, so its count shows nothing")

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        print(f"GATE ACTIVITY FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"GATE ACTIVITY PASS: {len(expected)} gates in {len(groups)} groups, none over its figure "
          f"in {len(runs)} runs ({', '.join(runs)})")


def print_table(name, groups, counts):
    say(f"{name}: openings by group (edges of each gate's own clock)")
    print(f"  {'group':<16}{'gates':>6}{'edges':>10}{'loads':>10}{'opens':>10}{'idle':>8}{'worst':>7}{'allowed':>9}")
    for group in groups:
        rows = [counts[gate] for gate in group.gates if gate in counts]
        total = [sum(row[column] for row in rows) for column in range(4)]
        worst = max((row[3] for row in rows), default=0)
        verdict = "" if worst <= group.allowed and len(rows) == len(group.gates) else "  over"
        print(f"  {group.name:<16}{len(rows):>6}{total[0]:>10}{total[1]:>10}{total[2]:>10}{total[3]:>8}"
              f"{worst:>7}{group.allowed:>9}{verdict}")


# Write the specification's table from the group table
def spec_table(groups):
    rule = "  ".join("=" * width for _, width in COLUMNS)
    lines = [rule, "  ".join(f"{title:<{width}}" for title, width in COLUMNS).rstrip(), rule]
    for group in groups:
        leaf = ".".join(part for part in group.pattern.split(".") if not part.startswith("g_"))
        cells = [group.name, f"``{leaf}`` ({len(group.gates)})", group.enable, group.loads,
                 str(group.allowed)]
        wrapped = [textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""]
                   for cell, (_, width) in zip(cells, COLUMNS)]
        for column, (_, width) in enumerate(COLUMNS):
            if max(len(line) for line in wrapped[column]) > width:
                stop(f"{cells[column]!r} does not fit a column of {width}")
        for row in range(max(len(cell) for cell in wrapped)):
            parts = [cell[row] if row < len(cell) else "" for cell in wrapped]
            lines.append("  ".join(f"{part:<{width}}" for part, (_, width) in zip(parts, COLUMNS)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def check_spec(path, groups, problems):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^Gate activity\n~+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n|\Z)", text, re.M | re.S)
    if not match:
        problems.append(f"{path} has no subsection Gate activity")
    elif spec_table(groups) not in match.group(1):
        problems.append(f"the table of {path}, Gate activity, differs from {len(groups)} groups of the group "
                        f"table; print it with: gate_activity.py table")


def main():
    parser = argparse.ArgumentParser(description="Count clock gate openings that load nothing.")
    commands = parser.add_subparsers(dest="command", required=True)
    events = commands.add_parser("events", help="convert the power test's VCD into timed port changes")
    events.add_argument("--vcd", required=True)
    events.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="judge the runs' counts against the group table")
    checking.add_argument("--groups", required=True)
    checking.add_argument("--spec", help="specification whose Gate activity table must match the groups")
    checking.add_argument("--run", action="append", required=True, help="NAME=LOG, NAME power_test or workload")
    table = commands.add_parser("table", help="print the specification's table")
    table.add_argument("--groups", required=True)
    arguments = parser.parse_args()

    if arguments.command == "events":
        write_events(arguments.vcd, arguments.out)
    elif arguments.command == "check":
        check(arguments)
    else:
        print(spec_table(read_groups(arguments.groups)))


if __name__ == "__main__":
    main()
