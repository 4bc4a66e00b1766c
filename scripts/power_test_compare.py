#!/usr/bin/env python3
# Power test against sign-off's line rate

import argparse
import collections
import json
import os
import pathlib
import re
import shlex
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from power_groups import register_group, table  # noqa: E402

GROUPS = ("SRAMs", "Clock gates", "Clock buffers and inverters", "Registers", "Other logic")
REGISTER_SPLIT = ("Gated registers", "Registers on the root tree")
TIGHT = {"SRAMs", "Clock gates", "Gated registers"}

# Sign-off's own figures of each group, which the grouping must reproduce
REPORT_FIGURES = {"macro_power_mw": ("SRAMs",), "clock_power_mw": ("Clock gates", "Clock buffers and inverters"),
                  "sequential_power_mw": ("Registers",), "combinational_power_mw": ("Other logic",)}

# Sums in the reference that must close, in mW
CLOSURE = 0.002


def fail(message):
    sys.stdout.flush()
    print(f"power_test_compare: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


# Clock and register instances of a sign-off run
def read_clocks_log(path):
    kind = {}
    finished = False
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            kind[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}: unread line: {line}")
    if not finished:
        fail(f"{path} has no end mark")
    return kind


# Clock and register instances of the profile, listed as sign-off lists them
def read_kinds(path):
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "kind"]:
        fail(f"{path}: unexpected header")
    kind = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("clock", "sequential"):
            fail(f"{path}: unread line: {line}")
        kind[fields[0]] = fields[1]
    return kind


def read_roots(path):
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["register", "root"]:
        fail(f"{path}: unexpected header")
    roots = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}: unread line: {line}")
        roots[fields[0]] = fields[1]
    return roots


# Digest and path of the DEF beside the profiled database
def read_layout(path):
    lines = need(path).read_text().splitlines()
    fields = lines[0].split() if len(lines) == 1 else []
    if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
        fail(f"{path}: expected one line of a sha256 digest and a DEF")
    return fields[1], fields[0]


# Sum a power table by group, as scripts/power_groups.py does
def group_power(path, kind, roots, macro):
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    sums = collections.defaultdict(float)
    names = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unread line: {line}")
        name, cell = fields[0], fields[1]
        names.add(name)
        try:
            leakage, total = float(fields[4]) * 1e3, float(fields[5]) * 1e3
        except ValueError:
            fail(f"{path}: unread line: {line}")
        if cell == macro:
            group = "SRAMs"
        elif kind.get(name) == "clock":
            group = "Clock gates" if cell.startswith("ICG") else "Clock buffers and inverters"
        elif kind.get(name) == "sequential":
            group = "Registers"
            if name not in roots:
                fail(f"{path}: register {name} has no clock root")
            unit, _ = register_group(name)
            sums[f"Registers in {unit}"] += total
            sums["Gated registers" if not roots[name].startswith("port:") else "Registers on the root tree"] += total
        else:
            group = "Other logic"
        sums[group] += total
        sums["Leakage"] += leakage
        sums["Total"] += total
    if not sums["Total"]:
        fail(f"{path} holds no power")
    return sums, names


def unit_rows(sums):
    return sorted((name for name in sums if name.startswith("Registers in ")), key=lambda name: -sums[name])


# Group a sign-off run's power table and check it against the run's figures
def read_run(run, roots, macro):
    kind = read_clocks_log(run / "power" / "clocks.log")
    sums, names = group_power(run / "power" / "instances.tsv", kind, roots, macro)
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    for figure, groups in list(REPORT_FIGURES.items()) + [("power_mw", ("Total",))]:
        if figure not in figures:
            fail(f"{run / 'report.json'} has no figure {figure}")
        summed = sum(sums[group] for group in groups)
        if abs(summed - figures[figure]) > CLOSURE:
            fail(f"{' and '.join(groups)} sum to {summed:.3f} mW, sign-off's {figure} is {figures[figure]:.3f}")
    print(f"power_test_compare: the groups of {run.name} give its power figures")
    layouts = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if len(layouts) != 1:
        fail(f"{run / 'report.json'} lists {len(layouts)} DEF files among its inputs, not one")
    return sums, names, kind, figures["power_mw"], layouts[0]


def write_reference(path, sums, power_mw, run, layout):
    command = shlex.join(["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])
    rows = list(GROUPS) + list(REGISTER_SPLIT) + unit_rows(sums) + ["Leakage", "Total"]
    with open(path, "w") as out:
        out.write("# generated: by scripts/power_test_compare.py from a sign-off run's power check, not by hand\n")
        out.write(f"# command: {command}\n")
        out.write(f"# run: {run.as_posix()}\n")
        out.write(f"# def: {layout[0]} {layout[1]}\n")
        out.write("group\tmw\n")
        for name in rows:
            out.write(f"{name}\t{sums[name]:.6f}\n")
        out.write(f"power_mw\t{power_mw:.6f}\n")
    print(f"power_test_compare: wrote {len(rows) + 1} rows of {run.name} to {path}")


def read_reference(path):
    meta = {}
    sums = {}
    header = False
    for line in need(path).read_text().splitlines():
        match = re.fullmatch(r"# (generated|command|run|def): (\S.*)", line)
        if match and not header:
            meta[match.group(1)] = match.group(2)
            continue
        if not header:
            if line.split("\t") != ["group", "mw"]:
                fail(f"{path}: unread line: {line}")
            header = True
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 2 or fields[0] in sums:
                raise ValueError
            sums[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}: unread line: {line}")

    # Check the header and every row the comparison uses
    for key in ("generated", "run", "def"):
        if key not in meta:
            fail(f"{path} has no '# {key}:' line")
    layout = meta["def"].split()
    if len(layout) != 2 or not re.fullmatch(r"[0-9a-f]{64}", layout[1]):
        fail(f"{path}: unread line: # def: {meta['def']}")
    for name in list(GROUPS) + list(REGISTER_SPLIT) + ["Leakage", "Total", "power_mw"]:
        if name not in sums:
            fail(f"{path} has no row {name}")
    units = unit_rows(sums)
    if not units:
        fail(f"{path} has no row of registers by unit")
    extra = [name for name in sums if name not in GROUPS + REGISTER_SPLIT + ("Leakage", "Total", "power_mw")
             and name not in units]
    if extra:
        fail(f"{path}: unknown row {extra[0]}")

    # Check that the parts add up, so that a lost row shows
    closures = [("the five groups", sum(sums[name] for name in GROUPS), "Total"),
                ("the gated and root-tree registers", sum(sums[name] for name in REGISTER_SPLIT), "Registers"),
                ("the registers by unit", sum(sums[name] for name in units), "Registers"),
                ("Total", sums["Total"], "power_mw")]
    for label, summed, whole in closures:
        if abs(summed - sums[whole]) > CLOSURE:
            fail(f"{path}: {label} sum to {summed:.3f} mW, not to {whole} {sums[whole]:.3f} mW")
    return sums, pathlib.PurePosixPath(meta["run"]).name, (layout[0], layout[1])


def compare(measured, reference, name, args):
    order = list(GROUPS) + list(REGISTER_SPLIT) + unit_rows(reference) + ["Leakage", "Total"]
    rows = []
    failures = []
    for group in order:
        difference = measured[group] - reference[group]
        share = difference / reference[group] if reference[group] else 0.0
        allowed = args.tight if group in TIGHT else args.loose
        passed = abs(difference) <= args.floor or abs(share) <= allowed
        rows.append([group, f"{reference[group]:.3f}", f"{measured[group]:.3f}", f"{difference:+.3f}",
                     f"{100 * share:+.1f}%", f"{100 * allowed:.0f}%", "pass" if passed else "FAIL"])
        if not passed:
            failures.append(f"{group} at {measured[group]:.3f} mW against {reference[group]:.3f} mW at line rate "
                            f"({100 * share:+.1f}%, {100 * allowed:.0f}% allowed)")
    header = ["Group", "Line rate (mW)", "Power test (mW)", "Difference (mW)", "Share", "Allowed", "Result"]
    print()
    print(f"Power test {args.test} against the line rate of {name}")
    print()
    print(table(rows, header))
    print()
    if failures:
        for failure in failures[1:]:
            print(f"power_test_compare: also {failure}")
        fail(f"{failures[0]}, {len(failures)} of {len(rows)} groups outside their tolerance")
    print(f"power_test_compare: PASS, {len(rows)} groups within tolerance")


def print_groups(measured, test, layout):
    order = list(GROUPS) + list(REGISTER_SPLIT) + unit_rows(measured) + ["Leakage", "Total"]
    rows = [[group, f"{measured[group]:.3f}", f"{100 * measured[group] / measured['Total']:.1f}%"] for group in order]
    print()
    print(f"Power test {test} on {layout[0]} ({layout[1][:8]})")
    print()
    print(table(rows, ["Group", "Power test (mW)", "Share of total"]))


def main():
    parser = argparse.ArgumentParser(description="Compare the power test's groups with sign-off's line rate.")
    parser.add_argument("--test", required=True, help="profile folder of the test, such as build/pd/power_test/profile")
    parser.add_argument("--reference", default="runs/lp_attempt3_halo_groups.tsv",
                        help="line-rate groups written by --write-reference")
    parser.add_argument("--signoff", help="sign-off run folder, read in place of --reference")
    parser.add_argument("--write-reference", metavar="TSV", help="write the groups of --signoff to TSV and stop")
    parser.add_argument("--groups", action="store_true", help="print the test's groups alone, with no reference")
    parser.add_argument("--macro", default="fakeram_256x64")
    # Allow 15% on the SRAMs, the clock gates and the registers behind them,
    # and 30% elsewhere. The test's first tenth is reset and APB writes with
    # no frame, which takes the SRAMs 11% under line rate, and the unloaded
    # SRAMs' read data moves the banks' and lanes' registers by up to 20%.
    parser.add_argument("--tight", type=float, default=0.15, help="share allowed on the SRAMs, gates and gated registers")
    parser.add_argument("--loose", type=float, default=0.30, help="share allowed on every other group")
    parser.add_argument("--floor", type=float, default=0.02, help="difference in mW that always passes")
    args = parser.parse_args()
    if args.write_reference and not args.signoff:
        parser.error("--write-reference needs --signoff")
    if args.groups and args.signoff:
        parser.error("--groups takes no reference")

    # Group the test's own table
    test = pathlib.Path(args.test)
    kind = read_kinds(test / "kinds.tsv")
    roots = read_roots(test / "clock_roots.tsv")
    layout = read_layout(test / "layout.sha256")
    print(f"power_test_compare: {len(kind):,} clock and register instances, {len(roots):,} clock roots, "
          f"layout {layout[0]} ({layout[1][:8]})")
    measured, measured_names = group_power(test / "instances.tsv", kind, roots, args.macro)
    if args.groups:
        print_groups(measured, test, layout)
        return

    # Take the line rate from the run or from its groups
    if args.signoff:
        run = pathlib.Path(args.signoff)
        reference, reference_names, run_kind, power_mw, judged = read_run(run, roots, args.macro)
        name = run.name
        if reference_names != measured_names:
            extra = sorted(measured_names ^ reference_names)
            fail(f"the two tables are of different layouts: {len(extra)} instances in one only, such as {extra[0]}")
        if run_kind != kind:
            differ = sorted(instance for instance in run_kind.keys() | kind.keys()
                            if run_kind.get(instance) != kind.get(instance))
            fail(f"{len(differ)} instances are listed apart in the profile and in {run.name}, such as {differ[0]}")
    else:
        reference, name, judged = read_reference(pathlib.Path(args.reference))
        print(f"power_test_compare: line rate of {name} from {args.reference}")
    if judged[1] != layout[1]:
        fail(f"the test played {layout[0]} ({layout[1][:8]}), the line rate is of {judged[0]} ({judged[1][:8]})")

    if args.write_reference:
        write_reference(args.write_reference, reference, power_mw, run, judged)
        return
    compare(measured, reference, name, args)


if __name__ == "__main__":
    main()
