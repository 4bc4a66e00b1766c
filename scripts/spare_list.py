#!/usr/bin/env python3
"""Spare-cell list and check"""

import argparse
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEF_NAMES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

FLOP_MASTERS = {f"SDFHx{drive}_ASAP7_75t_{vt}" for drive in range(1, 5) for vt in ("L", "SL")}
ROLES = {
    "inv": {"INVx2_ASAP7_75t_L"},
    "buf": {"BUFx2_ASAP7_75t_L"},
    "nand2": {"NAND2x1_ASAP7_75t_L"},
    "nor2": {"NOR2x1_ASAP7_75t_L"},
    "aoi21": {"AOI21x1_ASAP7_75t_L"},
    "oai21": {"OAI21x1_ASAP7_75t_L"},
    "ao22": {"AO22x1_ASAP7_75t_L"},
    "tiehi": {"TIEHIx1_ASAP7_75t_L"},
    "tielo": {"TIELOx1_ASAP7_75t_L"},
    "flop": FLOP_MASTERS,
    "tie": {"TIELOx1_ASAP7_75t_L"},
}
ROLE_ORDER = list(ROLES)
LOGIC_ROLES = ROLE_ORDER[:9]
FLOP_TIED_PIN = "D"

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)|\+\s*(UNPLACED)\b")
PLACED = {"PLACED", "FIXED"}
ROTATED = {"E", "W", "FE", "FW"}
ESCAPE = re.compile(r"\\(.)")


class Unreadable(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_lef(paths):
    """Class, size in um and pin directions of each macro."""
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read the LEF {path}: {error.strerror}")
        name = macro = pin = None
        in_properties = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[0] == "MACRO":
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number}: cannot read the MACRO line")
                name, pin = words[1], None
                macro = macros[name] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                macro = pin = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = ""
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                macro["pins"][pin] = words[1]
            elif not pin and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif not pin and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: cannot read the SIZE of {name}")
                macro["size"] = (float(words[1]), float(words[3]))
    if not macros:
        raise Unreadable("the LEF files define no macro")
    return macros


def read_def(path, macros):
    """Components and the connections that the checks need, in one pass."""
    layout = {"units": None, "components": {}, "spares": [], "misfits": [], "nets": {}, "tie_nets": set()}
    components = layout["components"]
    section = None
    declared = {}
    counted = defaultdict(int)
    pending = []
    net = connections = None
    in_routing = False

    def add_component(text, number):
        found = COMPONENT.fullmatch(text.strip())
        if not found:
            raise Unreadable(f"{path}:{number}: cannot read the component '{text.strip()[:80]}'")
        def_name, master, rest = found.groups()
        if master not in macros:
            raise Unreadable(f"{path}:{number}: no LEF defines the master {master} of {def_name}")
        placement = PLACEMENT.search(rest)
        if not placement:
            raise Unreadable(f"{path}:{number}: no placement status for {def_name}")
        status, x, y, orient, unplaced = placement.groups()
        name = unescape(def_name)
        component = {"name": name, "def_name": def_name, "master": master, "status": unplaced or status,
                     "x": None if unplaced else int(x), "y": None if unplaced else int(y), "orient": orient or ""}
        components[name] = component
        counted["COMPONENTS"] += 1
        if not name.startswith("spare_"):
            return
        spare = SPARE_NAME.fullmatch(name)
        if not spare or spare[3] not in ROLES:
            layout["misfits"].append(name)
            return
        component["cluster"] = (int(spare[1]), int(spare[2]))
        component["role"] = spare[3]
        layout["spares"].append(component)

    def end_net(number):
        # Keep only nets that reach a spare or a tie cell, to stay small on a routed DEF
        counted["NETS"] += 1
        keep = False
        for instance, pin in connections:
            component = components.get(instance)
            if component is None:
                raise Unreadable(f"{path}:{number}: net {net} names the unknown component {instance}")
            if "role" in component:
                keep = True
            if macros[component["master"]]["class"].startswith("CORE TIE"):
                keep = True
                layout["tie_nets"].add(net)
        if keep:
            layout["nets"][net] = connections

    def read_connections(words, number):
        # Collect ( inst pin ) pairs up to the first property or the end of the net
        nonlocal net, connections, in_routing
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    end = words.index(")", index)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unclosed connection in net {net}")
                if end - index < 3:
                    raise Unreadable(f"{path}:{number}: cannot read a connection of net {net}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "*":
                    raise Unreadable(f"{path}:{number}: net {net} uses a wildcard connection")
                if instance != "PIN":
                    connections.append((unescape(instance), pin))
                index = end + 1
            elif word == "MUSTJOIN":
                index += 1
            elif word == "+":
                in_routing = True
                break
            elif word == ";":
                index = len(words)
                break
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{word}' in the connections of net {net}")
        if words and words[-1] == ";":
            end_net(number)
            net = None

    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if section == "COMPONENTS":
                stripped = line.strip()
                if stripped.startswith("END COMPONENTS"):
                    if pending:
                        raise Unreadable(f"{path}:{number}: unterminated component before END COMPONENTS")
                    section = None
                elif pending or stripped.startswith("-"):
                    pending.append(stripped)
                    if stripped.endswith(";"):
                        add_component(" ".join(pending), number)
                        pending = []
                elif stripped:
                    raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}' in COMPONENTS")
                continue

            # Skip a net's routing lines unread up to its semicolon
            if net is not None and in_routing:
                if ";" in line:
                    words = line.split()
                    if words[-1] != ";" or words.count(";") > 1:
                        raise Unreadable(f"{path}:{number}: cannot read the end of net {net}")
                    end_net(number)
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if net is None:
                if words[0] == "END" and words[1:2] == ["NETS"]:
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:80]}' in NETS")
                net, connections, in_routing = unescape(words[1]), [], False
                words = words[2:]
            read_connections(words, number)

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"the DEF {path} has no {name} section")
        if section == name:
            raise Unreadable(f"the DEF {path} ends inside {name}")
        if counted[name] != declared[name]:
            raise Unreadable(f"the DEF {path} declares {declared[name]} {name} but holds {counted[name]}")
    if not layout["units"]:
        raise Unreadable(f"the DEF {path} has no UNITS DISTANCE MICRONS line")
    return layout


def load(args, program):
    print(f"{program}: reading {args.def_file}", flush=True)
    start = time.monotonic()
    try:
        macros = read_lef(args.lef)
        layout = read_def(args.def_file, macros)
    except Unreadable as error:
        sys.exit(f"{program}: FAIL, {error}")
    print(f"{program}: {len(layout['components'])} components, {len(layout['spares'])} spares "
          f"in {time.monotonic() - start:.1f} s", flush=True)
    return macros, layout


def clusters_of(spares):
    clusters = defaultdict(list)
    for spare in spares:
        clusters[spare["cluster"]].append(spare)
    for members in clusters.values():
        members.sort(key=lambda spare: (ROLE_ORDER.index(spare["role"]), spare["name"]))
    return dict(sorted(clusters.items()))


def label(cluster):
    return f"{cluster[0]}_{cluster[1]}"


def microns(value, units):
    return "" if value is None else f"{value / units:.3f}"


def write_list(args):
    macros, layout = load(args, "spare_list")
    if layout["misfits"]:
        sys.exit(f"spare_list: {layout['misfits'][0]} does not fit spare_<column>_<row>_<role>, "
                 f"run the check first")
    if not layout["spares"]:
        sys.exit(f"spare_list: {args.def_file} holds no spare cells")
    units = layout["units"]
    clusters = clusters_of(layout["spares"])
    header = ["cluster", "instance", "master", "x_um", "y_um", "orientation"]
    rows = []
    for cluster, members in clusters.items():
        for spare in members:
            orient = spare["orient"] if spare["status"] in PLACED else spare["status"]
            rows.append([label(cluster), spare["name"], spare["master"], microns(spare["x"], units),
                         microns(spare["y"], units), orient])

    # Write the TSV and the optional RST table
    lines = [f"# Written by scripts/spare_list.py from {args.def_file}", "\t".join(header)]
    lines += ["\t".join(row) for row in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_list: wrote {len(rows)} spares to {args.out}", flush=True)
    if args.rst:
        table = [f".. Written by scripts/spare_list.py from {args.def_file}", "",
                 f".. csv-table:: Spare cells in {len(clusters)} clusters",
                 "   :header: " + ", ".join(f'"{word}"' for word in header), ""]
        table += ["   " + ", ".join(f'"{value}"' for value in row) for row in rows]
        Path(args.rst).write_text("\n".join(table) + "\n")
        print(f"spare_list: wrote {args.rst}", flush=True)

    # Print each cluster's cell count and bounding-box centre
    print(f"{'cluster':<10}{'cells':>6}{'x_um':>10}{'y_um':>10}")
    for cluster, members in clusters.items():
        boxes = []
        for spare in members:
            if spare["status"] not in PLACED:
                continue
            width, height = macros[spare["master"]]["size"]
            if spare["orient"] in ROTATED:
                width, height = height, width
            x, y = spare["x"] / units, spare["y"] / units
            boxes.append((x, y, x + width, y + height))
        if boxes:
            centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            print(f"{label(cluster):<10}{len(members):>6}{centre_x:>10.3f}{centre_y:>10.3f}")
        else:
            print(f"{label(cluster):<10}{len(members):>6}{'unplaced':>20}")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, problems, passed_detail):
        passed = not problems
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {passed_detail if passed else problems[0]}", flush=True)
        self.failed += not passed


def check_spares(args):
    macros, layout = load(args, "spare_cells")
    report = Report()
    clusters = clusters_of(layout["spares"])
    nets, tie_nets = layout["nets"], layout["tie_nets"]

    # Map each spare pin to its net
    pin_nets = defaultdict(dict)
    doubled = []
    for net, connections in nets.items():
        for instance, pin in connections:
            if "role" not in layout["components"][instance]:
                continue
            if pin in pin_nets[instance] and pin_nets[instance][pin] != net:
                doubled.append(f"{instance} pin {pin} is on nets {pin_nets[instance][pin]} and {net}")
            pin_nets[instance][pin] = net

    # Check names and cluster count
    misfits = [f"{name} does not fit spare_<column>_<row>_<role>" for name in layout["misfits"]]
    report.check("names", misfits, f"{len(layout['spares'])} spare cells fit spare_<column>_<row>_<role>")
    report.check("clusters", [] if clusters else ["no spare cluster in the layout"], f"{len(clusters)} found")
    if args.clusters is not None:
        wrong = len(clusters) != args.clusters
        report.check("cluster count", [f"{len(clusters)} found, {args.clusters} expected"] if wrong else [],
                     f"{len(clusters)} as expected")

    # Check one spare of each role with the right master, placed
    missing, masters, unplaced = [], [], []
    for cluster, members in clusters.items():
        for role in ROLE_ORDER:
            found = [spare for spare in members if spare["role"] == role]
            if not found:
                missing.append(f"cluster {label(cluster)} has no {role}")
            elif len(found) > 1:
                missing.append(f"cluster {label(cluster)} has {len(found)} of role {role}")
        for spare in members:
            if spare["master"] not in ROLES[spare["role"]]:
                masters.append(f"cluster {label(cluster)} {spare['role']} is {spare['master']}")
            if spare["status"] not in PLACED:
                unplaced.append(f"cluster {label(cluster)} {spare['role']} is {spare['status']}")
    report.check("roles", missing, f"every cluster holds one of each of the {len(ROLES)} roles")
    report.check("masters", masters, "every spare has its role's master")
    report.check("placed", unplaced, "every spare is placed")

    # Check the tie-off, the logic spares and the flop of each cluster
    ties, inputs, outputs, flops = [], [], [], []
    for cluster, members in clusters.items():
        name = f"cluster {label(cluster)}"
        by_role = {}
        for spare in members:
            by_role.setdefault(spare["role"], spare)
        tie_net = None
        if "tie" not in by_role:
            ties.append(f"{name} has no tie cell")
        else:
            tie = by_role["tie"]
            tie_pins = pin_nets.get(tie["name"], {})
            outputs_of_tie = [pin for pin, direction in macros[tie["master"]]["pins"].items() if direction == "OUTPUT"]
            tie_net = next((tie_pins[pin] for pin in outputs_of_tie if pin in tie_pins), None)
            if tie_net is None:
                ties.append(f"{name} tie drives no net")
            else:
                for instance, pin in nets[tie_net]:
                    master = macros[layout["components"][instance]["master"]]
                    if instance != tie["name"] and master["pins"].get(pin) == "OUTPUT":
                        ties.append(f"{name} tie net {tie_net} is also driven by {instance} {pin}")
                        break
        for role in LOGIC_ROLES + ["flop"]:
            if role not in by_role:
                continue
            spare = by_role[role]
            pins = macros[spare["master"]]["pins"]
            connected = pin_nets.get(spare["name"], {})
            unknown = [pin for pin in connected if pin not in pins]
            if unknown:
                (flops if role == "flop" else inputs).append(
                    f"{name} {role} pin {unknown[0]} is not a pin of {spare['master']}")
            for pin, direction in pins.items():
                net = connected.get(pin)
                if role == "flop" and direction == "INPUT" and pin == FLOP_TIED_PIN:
                    if tie_net is None or net != tie_net:
                        flops.append(f"{name} flop {pin} is on {net or 'no net'}, not the tie net {tie_net}")
                elif role == "flop" and direction == "INPUT":
                    if net is None or net in tie_nets:
                        flops.append(f"{name} flop {pin} is on {net or 'no net'}, which must be a live net")
                elif role != "flop" and direction == "INPUT":
                    if tie_net is None or net != tie_net:
                        inputs.append(f"{name} {role} {pin} is on {net or 'no net'}, not the tie net {tie_net}")
                elif role != "flop" and direction == "OUTPUT" and net is not None:
                    outputs.append(f"{name} {role} {pin} is on net {net}, not open")
            if role == "flop" and FLOP_TIED_PIN not in pins:
                flops.append(f"{name} flop {spare['master']} has no pin {FLOP_TIED_PIN}")
    report.check("tie-offs", ties + doubled, "every cluster's tie cell drives its own net")
    report.check("logic inputs", inputs, "every logic spare input is on its cluster's tie net")
    report.check("logic outputs", outputs, "every logic spare output is open")
    report.check("flops", flops, "every spare flop has D tied and CLK, SE and SI on live nets")

    # Compare the spare area with the standard-cell area
    # Fillers, taps and end caps are left out, so that the share is that
    # of the logic cells, as in the placed layout.
    area = {name: macro["size"][0] * macro["size"][1] if macro["size"] else None for name, macro in macros.items()}
    core = [component["master"] for component in layout["components"].values()
            if macros[component["master"]]["class"].split()[:1] == ["CORE"]
            and macros[component["master"]]["class"].split()[1:2] not in (["SPACER"], ["WELLTAP"])]
    sizeless = sorted({master for master in core if area[master] is None})
    if sizeless:
        sys.exit(f"spare_cells: FAIL, the LEF gives no SIZE for {sizeless[0]}")
    core_area = sum(area[master] for master in core)
    spare_area = sum(area[spare["master"]] for spare in layout["spares"])
    share = 100 * spare_area / core_area if core_area else float("inf")
    detail = (f"{spare_area:.3f} um2 of {core_area:.3f} um2 standard-cell area is {share:.3f} % "
              f"(limit {args.max_share_pct} %)")
    report.check("area share", [detail] if share > args.max_share_pct else [], detail)

    for cluster, members in clusters.items():
        print(f"cluster {label(cluster)}: {len(members)} spares")
    if report.failed:
        print(f"spare_cells: FAIL ({report.failed} checks)", flush=True)
        sys.exit(1)
    print("spare_cells: PASS", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lefs = [str(PLATFORM / name) for name in LEF_NAMES]

    listing = commands.add_parser("list", help="write the spare list for the integration notes")
    listing.add_argument("--def", dest="def_file", required=True, help="the layout DEF")
    listing.add_argument("--out", required=True, help="the TSV to write")
    listing.add_argument("--rst", help="an RST table to write as well")
    listing.add_argument("--lef", nargs="+", default=lefs, help="cell and macro LEFs")

    checking = commands.add_parser("check", help="check the spare clusters")
    checking.add_argument("--def", dest="def_file", required=True, help="the layout DEF")
    checking.add_argument("--lef", nargs="+", default=lefs, help="cell and macro LEFs")
    checking.add_argument("--clusters", type=int, help="the number of clusters expected")
    checking.add_argument("--max-share-pct", type=float, default=2.0,
                          help="spare area limit as a share of the standard-cell area")

    args = parser.parse_args()
    if args.command == "list":
        write_list(args)
    else:
        check_spares(args)


if __name__ == "__main__":
    main()
