#!/usr/bin/env python3
"""Clock tree, repair buffers and scan hops by power"""

import argparse
import collections
import json
import os
import pathlib
import re
import sys

MACRO = "fakeram_256x64"
GATE = re.compile(r"ICGx")
SCAN_FLOP = re.compile(r"SDFH")
PASS_CELL = re.compile(r"(BUF|INV|HB)")
INVERTER = re.compile(r"INV")
INDEX = re.compile(r"\[\d+\]")
TOLERANCE_MW = 0.002

# Names that repair gives the cells it adds
REPAIR = [
    ("Setup", "rebuffer"),
    ("Setup", "split"),
    ("Wire length and slew", "max_length"),
    ("Wire length and slew", "load_slew"),
    ("Wire length and slew", "wire"),
    ("Hold", "hold"),
    ("Ports", "input"),
    ("Ports", "output"),
    ("Rebuilt logic", "remap"),
]
REPAIR_NAME = re.compile(r"(" + "|".join(prefix for _, prefix in REPAIR) + r")\d+$")

END_KINDS = [
    ("scan", "Scan inputs (flop ``SI``)"),
    ("D", "Functional, flop ``D``"),
    ("sram", "Functional, SRAM pins"),
    ("logic", "Functional, logic and gate pins"),
    ("port", "Functional, output ports"),
    ("several", "Functional, several of these"),
    ("mixed", "Mixed scan and functional"),
]

HOP_KINDS = [
    ("inside", "Inside one gate's subtree"),
    ("root", "Both on a root tree"),
    ("same group", "Across two gates of one group"),
    ("groups", "Across gates of two groups"),
    ("gate and root", "Between a gate's subtree and a root tree"),
    ("scan_in", "From a ``scan_in`` port"),
    ("scan_out", "To a ``scan_out`` port"),
]
CROSSING = ("same group", "groups", "gate and root")
INSIDE = ("inside", "root")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def need_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")


def read_clocks(path):
    need_file(path)
    kind, sources = {}, []
    finished = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            kind[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            sources.append(fields[1])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}: unread line: {line}")
    if not finished:
        fail(f"{path} has no end mark")
    if not sources:
        fail(f"{path} names no clock source")
    return kind, sources


def read_power(path):
    need_file(path)
    lines = path.read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unread line: {line}")
        try:
            power[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except ValueError:
            fail(f"{path}: unread line: {line}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_lef(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        need_file(path)
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None
    if not directions:
        fail("the LEF files give no pin direction")
    return directions


CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*;?\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    need_file(path)
    masters, ports, nets, declared = {}, {}, {}, {}
    section, statement, routed = None, [], False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Gather one statement, and of a net only the connections before its routing
            if not statement:
                if words[0] != "-":
                    fail(f"{path}:{number}: unread line in {section}: {line.strip()[:80]}")
                routed = False
            if section != "NETS":
                statement.append(line)
            elif not routed:
                head, plus, _ = line.partition(" + ")
                statement.append(head)
                routed = bool(plus)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []

            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+)", text)
                if not found:
                    fail(f"{path}:{number}: unread component: {text.strip()[:80]}")
                masters[unescape(found[1])] = found[2]
            elif section == "PINS":
                found = re.match(r"\s*- (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if not found or not direction:
                    fail(f"{path}:{number}: unread pin: {text.strip()[:80]}")
                ports[unescape(found[1])] = direction[1]
            else:
                found = re.match(r"\s*- (\S+)(.*)$", text, re.S)
                if not found or not CONNECTIONS.fullmatch(found[2]):
                    fail(f"{path}:{number}: unread net: {text.strip()[:80]}")
                nets[unescape(found[1])] = [(unescape(inst), unescape(pin))
                                            for inst, pin in CONNECTION.findall(found[2])]

    for name, found in (("COMPONENTS", masters), ("PINS", ports), ("NETS", nets)):
        if name not in declared:
            fail(f"{path} has no {name} section")
        if len(found) != declared[name]:
            fail(f"{path} declares {declared[name]} {name} but holds {len(found)}")
    return masters, ports, nets


def read_chains(path):
    need_file(path)
    chains = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        found = re.fullmatch(r"chain (\d+) (\S+) (\d+) flops, from (\S+) to (\S+)", line.strip())
        if not found:
            fail(f"{path}: unread line: {line}")
        chains.append((int(found[1]), int(found[3]), unescape(found[4]), unescape(found[5])))
    if not chains:
        fail(f"{path} names no chain")
    return chains


class Netlist:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        self.port_nets = {}
        for net, ends in nets.items():
            drivers = []
            for inst, pin in ends:
                if inst == "PIN":
                    if pin not in ports:
                        fail(f"net {net} names port {pin}, which the PINS section lacks")
                    self.port_nets[pin] = net
                    (drivers if ports[pin] == "INPUT" else self.loads[net]).append(("PIN", pin))
                    continue
                if inst not in masters:
                    fail(f"net {net} names {inst}, which is no component")
                direction = directions.get(masters[inst], {}).get(pin)
                if direction is None:
                    fail(f"no LEF gives pin {pin} of {masters[inst]} ({inst})")
                self.pins[inst][pin] = net
                (drivers if direction == "OUTPUT" else self.loads[net]).append((inst, pin))
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")
            if drivers:
                self.driver[net] = drivers[0]

    def outputs(self, inst):
        pins = self.directions[self.masters[inst]]
        return [net for pin, net in self.pins[inst].items() if pins.get(pin) == "OUTPUT"]

    def fanout(self, inst):
        return [load for net in self.outputs(inst) for load in self.loads[net]]


def gate_group(name):
    return INDEX.sub("[*]", name).removesuffix(".u_icg")


def tree_of(owner):
    return owner if owner.startswith("root ") else gate_group(owner)


def table(header, rows):
    cells = [row for row in rows if row != "rule"]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row == "rule":
            # Split the body with dashes, since a second rule of equals signs would end the table
            lines.append("  ".join("-" * width for width in widths))
        else:
            lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def trace_clocks(netlist, sources, clocked):
    """Gate or root tree above every clock gate, buffer, flop and SRAM."""
    owner, strays = {}, []
    for source in sources:
        start = [net for net, driver in netlist.driver.items() if driver == ("PIN", source)]
        if len(start) != 1:
            fail(f"clock port {source} drives {len(start)} nets in the DEF")
        pending = [(start[0], f"root {source}")]
        while pending:
            net, above = pending.pop()
            for inst, pin in netlist.loads[net]:
                master = netlist.masters.get(inst, "")
                if inst in owner:
                    fail(f"{inst} is reached twice from the clock ports")
                if GATE.match(master) and pin == "CLK":
                    owner[inst] = above
                    pending += [(out, inst) for out in netlist.outputs(inst)]
                elif PASS_CELL.match(master) and pin == "A":
                    owner[inst] = above
                    pending += [(out, above) for out in netlist.outputs(inst)]
                elif inst in clocked and pin in ("CLK", "clk"):
                    owner[inst] = above
                else:
                    strays.append(f"{inst}/{pin}")
    if strays:
        fail(f"{len(strays)} clock net loads are neither gate, buffer nor register clock, such as {strays[0]}")
    return owner


def clock_breakdown(owner, gates, network, sram, power, sources):
    trees = collections.OrderedDict((f"root {source}", None) for source in sources)
    tally = collections.defaultdict(collections.Counter)
    for name, above in owner.items():
        value = power[name][1]
        if name in gates:
            group = gate_group(name)
            if trees.setdefault(group, tree_of(above)) != tree_of(above):
                fail(f"the gates of {group} sit behind different trees")
            tally[group]["gates"] += 1
            tally[group]["gates_mw"] += value
        elif name in network:
            tally[tree_of(above)]["buffers"] += 1
            tally[tree_of(above)]["buffers_mw"] += value
        elif name in sram:
            tally[tree_of(above)]["srams"] += 1
        else:
            tally[tree_of(above)]["flops"] += 1
            tally[tree_of(above)]["flops_mw"] += value

    def depth(tree):
        return 0 if trees[tree] is None else 1 + depth(trees[tree])

    rows, total, root = [], collections.Counter(), collections.Counter()
    for tree in sorted(trees, key=lambda tree: (depth(tree), -tally[tree]["buffers_mw"])):
        values = tally[tree]
        total.update(values)
        above = trees[tree]
        if above is None:
            root.update(values)
            label, behind = f"Root tree of ``{tree[5:]}``", "port"
        else:
            label = f"``{tree}``"
            behind = f"root of ``{above[5:]}``" if above.startswith("root ") else f"``{above}``"
        gated = bool(values["gates"])
        rows.append([label, behind, count(values["gates"]) if gated else "", mw(values["gates_mw"]) if gated else "",
                     count(values["buffers"]), mw(values["buffers_mw"]), count(values["flops"]),
                     mw(values["flops_mw"]), count(values["srams"]) if values["srams"] else ""])
    rows += ["rule", ["Total", "", count(total["gates"]), mw(total["gates_mw"]), count(total["buffers"]),
                      mw(total["buffers_mw"]), count(total["flops"]), mw(total["flops_mw"]), count(total["srams"])]]
    text = table(["Tree", "Behind", "Gates", "Gates (mW)", "Buffers", "Buffers (mW)", "Flops", "Flops (mW)", "SRAMs"],
                 rows)
    return text, total, root


def repair_breakdown(masters, power, skip):
    repair = collections.OrderedDict((item, collections.Counter()) for item in REPAIR)
    loose = collections.OrderedDict()
    kind_of = {}
    for name in sorted(masters):
        if name in skip:
            continue
        master = masters[name]
        found = REPAIR_NAME.match(name)
        if found:
            kind_of[name] = next(item for item in REPAIR if item[1] == found[1])
            target = repair[kind_of[name]]
        elif PASS_CELL.match(master):
            target = loose.setdefault(re.sub(r"\d+", "N", INDEX.sub("[*]", name)), collections.Counter())
        else:
            continue
        target["cells"] += 1
        target["inverters" if INVERTER.match(master) else "buffers" if PASS_CELL.match(master) else "other"] += 1
        target["mw"] += power[name][1]

    def row(kind, names, values):
        return [kind, names, count(values["buffers"]), count(values["inverters"]), count(values["other"]),
                mw(values["mw"])]

    rows, total, loose_total = [], collections.Counter(), collections.Counter()
    for (kind, prefix), values in repair.items():
        total.update(values)
        rows.append(row(kind, f"``{prefix}*``", values))
    rows += ["rule", row("Repair in all", "", total)]
    if loose:
        rows.append("rule")
    for pattern, values in loose.items():
        loose_total.update(values)
        rows.append(row("Not named by repair", f"``{pattern}``", values))
    text = table(["Kind", "Names", "Buffers", "Inverters", "Other cells", "Power (mW)"], rows)
    by_kind = collections.OrderedDict()
    for (kind, _), values in repair.items():
        by_kind[kind] = by_kind.get(kind, 0.0) + values["mw"]
    return text, kind_of, by_kind, total, loose_total


def hold_breakdown(netlist, kind_of, registers, sram, power):
    def is_hold(name):
        return kind_of.get(name) == ("Hold", "hold") and PASS_CELL.match(netlist.masters[name])

    def end_kinds(inst, pin, seen):
        if inst == "PIN":
            return {"port"}
        if inst in registers:
            return {"scan" if pin == "SI" else "D" if pin == "D" else "logic"}
        if inst in sram:
            return {"sram"}
        if inst in kind_of and PASS_CELL.match(netlist.masters[inst]) and inst not in seen:
            # Look through other repair buffers, whose input says nothing of the pin behind them
            seen.add(inst)
            return {found for load in netlist.fanout(inst) for found in end_kinds(*load, seen)}
        return {"logic"}

    holds = [name for name in netlist.masters if is_hold(name)]
    tally = collections.defaultdict(collections.Counter)
    chained = 0
    for head in holds:
        driver = netlist.driver.get(netlist.pins[head].get("A"))
        if driver and driver[0] != "PIN" and is_hold(driver[0]):
            continue

        # Collect the chain's hold buffers and the pins past them
        members, ends, pending = [], set(), [head]
        while pending:
            name = pending.pop()
            members.append(name)
            for inst, pin in netlist.fanout(name):
                if inst != "PIN" and is_hold(inst):
                    pending.append(inst)
                else:
                    ends |= end_kinds(inst, pin, set())
        if not ends:
            fail(f"the hold chain from {head} ends on no pin")
        if ends == {"scan"}:
            label = "scan"
        elif "scan" in ends:
            label = "mixed"
        elif len(ends) == 1:
            label = next(iter(ends))
        else:
            label = "several"
        chained += len(members)
        tally[label]["chains"] += 1
        tally[label]["buffers"] += len(members)
        tally[label]["longest"] = max(tally[label]["longest"], len(members))
        tally[label]["mw"] += sum(power[name][1] for name in members)
    if chained != len(holds):
        fail(f"the hold chains hold {chained} buffers of {len(holds)}")

    rows, total = [], collections.Counter()
    for label, text in END_KINDS:
        values = tally[label]
        total.update({key: values[key] for key in ("chains", "buffers", "mw")})
        rows.append([text, count(values["chains"]), count(values["buffers"]), str(values["longest"] or ""),
                     mw(values["mw"])])
    rows += ["rule", ["Total", count(total["chains"]), count(total["buffers"]), "", mw(total["mw"])]]
    progress(f"hold: {len(holds):,} buffers in {total['chains']:,} chains")
    return table(["Chain ends on", "Chains", "Hold buffers", "Longest", "Power (mW)"], rows), is_hold


def scan_breakdown(netlist, ports, stitched, owner, registers, network, is_hold, power):
    def feed(net, into):
        """Flop or port that drives a scan net, and the buffers between."""
        passed = []
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                fail(f"the scan path into {into} has an undriven net {net}")
            inst, pin = driver
            if inst == "PIN" or inst in registers:
                return inst, pin, passed
            if not PASS_CELL.match(netlist.masters[inst]) or inst in network:
                fail(f"the scan path into {into} is driven by {netlist.masters[inst]} {inst}")
            passed.append(inst)
            net = netlist.pins[inst].get("A")

    hops = collections.defaultdict(collections.Counter)
    on_hops = collections.defaultdict(set)

    def add(label, passed):
        hops[label]["hops"] += 1
        hops[label]["with hold"] += any(is_hold(name) for name in passed)
        on_hops[label].update(passed)

    # Find the flop behind each scan_out port
    scan_out = {}
    for port, direction in ports.items():
        if direction == "OUTPUT" and port.startswith("scan_out"):
            if port not in netlist.port_nets:
                fail(f"port {port} is on no net")
            source, _, passed = feed(netlist.port_nets[port], port)
            scan_out[source] = port
            add("scan_out", passed)

    # Walk each chain back from its last flop
    walked = set()
    for number, length, first, last in stitched:
        for name in (first, last):
            if name not in registers:
                fail(f"chain {number} names {name}, which is no register of the run")
        if last not in scan_out:
            fail(f"chain {number} ends on {last}, which drives no scan_out port")
        flop, flops = last, 0
        while True:
            if flop in walked:
                fail(f"chain {number} reaches {flop} a second time")
            if not SCAN_FLOP.match(netlist.masters[flop]):
                fail(f"chain {number} holds {netlist.masters[flop]} {flop}, which is no scan flop")
            walked.add(flop)
            flops += 1
            source, pin, passed = feed(netlist.pins[flop].get("SI"), flop)
            if source == "PIN":
                add("scan_in", passed)
                break
            if pin not in ("QN", "Q"):
                fail(f"the scan input of {flop} comes from pin {pin} of {source}")
            near, far = owner[source], owner[flop]
            if near == far:
                add("root" if near.startswith("root ") else "inside", passed)
            elif near.startswith("root ") or far.startswith("root "):
                add("gate and root", passed)
            else:
                add("same group" if gate_group(near) == gate_group(far) else "groups", passed)
            flop = source
        if flop != first or flops != length:
            fail(f"chain {number} walks {flops} flops back to {flop}, the report gives {length} from {first}")
    unwalked = [name for name in registers if SCAN_FLOP.match(netlist.masters[name]) and name not in walked]
    if unwalked:
        fail(f"{len(unwalked)} scan flops are on no chain, such as {unwalked[0]}")
    shared = collections.Counter(name for names in on_hops.values() for name in names)
    if any(seen > 1 for seen in shared.values()):
        fail("a buffer sits on scan hops of two kinds")

    rows, total = [], collections.Counter()
    crossing, inside = collections.Counter(), collections.Counter()
    for label, text in HOP_KINDS:
        holds = [name for name in on_hops[label] if is_hold(name)]
        values = collections.Counter(hops=hops[label]["hops"], holds=len(holds),
                                     buffers=len(on_hops[label]) - len(holds),
                                     mw=sum(power[name][1] for name in holds))
        total.update(values)
        if label in CROSSING:
            crossing.update(values)
        elif label in INSIDE:
            inside.update(values)
        rows.append([text, count(values["hops"]), count(hops[label]["with hold"]), count(values["holds"]),
                     mw(values["mw"]), count(values["buffers"])])
    rows += ["rule", ["All hops", count(total["hops"]), "", count(total["holds"]), mw(total["mw"]),
                      count(total["buffers"])]]
    progress(f"scan: {len(stitched)} chains, {len(walked):,} flops, {total['hops']:,} hops")
    text = table(["Hop", "Hops", "Hops with hold", "Hold buffers", "Hold (mW)", "Other buffers"], rows)
    return text, crossing, inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/lp_attempt3_halo")
    parser.add_argument("def_file", metavar="def", help="the layout's DEF, such as build/lp/final/smd_slice.def")
    parser.add_argument("--chains", help="scan stitch report (default: scan_stitch/chains.rpt beside the DEF's stage)")
    parser.add_argument("--lef", action="append", help="cell or SRAM LEF (default: the kit's L and SL cells and SRAM)")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    def_path = pathlib.Path(args.def_file)
    chains_path = pathlib.Path(args.chains) if args.chains else def_path.parent.parent / "scan_stitch" / "chains.rpt"
    if args.lef:
        lefs = [pathlib.Path(path) for path in args.lef]
    elif os.environ.get("FLOW_HOME"):
        platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
        lefs = [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef",
                platform / f"{MACRO}.lef"]
    else:
        fail("give --lef or set FLOW_HOME")

    # Read the run and the layout
    for path in (run / "power" / "instances.tsv", run / "power" / "clocks.log", def_path, chains_path):
        need_file(path)
    kind, sources = read_clocks(run / "power" / "clocks.log")
    power = read_power(run / "power" / "instances.tsv")
    progress(f"{len(power):,} instances in the power table, clocks {', '.join(sources)}")
    directions = read_lef(lefs)
    masters, ports, nets = read_def(def_path)
    stitched = read_chains(chains_path)
    progress(f"{def_path}: {len(masters):,} components, {len(ports)} pins, {len(nets):,} nets")

    # Match the power table to the layout
    missing = [name for name in power if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {def_path}, such as {missing[0]}")
    unpriced = [name for name in masters if name not in power]
    if unpriced:
        fail(f"{len(unpriced)} components of {def_path} are not in the power table, such as {unpriced[0]}")
    for name, (cell, _) in power.items():
        if masters[name] != cell:
            fail(f"{name} is {cell} in the power table and {masters[name]} in {def_path}")
    netlist = Netlist(masters, ports, nets, directions)

    # Trace the clock tree from its ports
    sram = {name for name, (cell, _) in power.items() if cell == MACRO}
    registers = {name for name, group in kind.items() if group == "sequential" and name not in sram}
    network = {name for name, group in kind.items() if group == "clock"}
    for name in registers | network:
        if name not in masters:
            fail(f"{name} of clocks.log is not in {def_path}")
    gates = {name for name in network if GATE.match(masters[name])}
    owner = trace_clocks(netlist, sources, registers | sram)
    reached = set(owner) - registers - sram
    if reached != network:
        differ = sorted(reached ^ network)
        fail(f"the traced tree and clocks.log differ in {len(differ)} instances, such as {differ[0]}")
    unclocked = sorted((registers | sram) - set(owner))
    if unclocked:
        fail(f"{len(unclocked)} registers are not reached from a clock port, such as {unclocked[0]}")
    progress(f"clock tree: {len(gates)} gates, {len(network) - len(gates)} buffers and inverters, "
             f"{len(registers):,} flops, {len(sram)} SRAMs")
    clock_text, clock_total, root = clock_breakdown(owner, gates, network, sram, power, sources)

    # Sort the rest by what put it there
    repair_text, kind_of, repair_mw, repair_total, loose_total = repair_breakdown(
        masters, power, network | registers | sram)
    progress(f"repair: {repair_total['cells']:,} cells, {mw(repair_total['mw'])} mW; "
             f"{loose_total['cells']:,} other buffers and inverters")
    hold_text, is_hold = hold_breakdown(netlist, kind_of, registers, sram, power)
    scan_text, crossing, inside = scan_breakdown(netlist, ports, stitched, owner, registers, network, is_hold, power)

    # Add the parts up against the run's own figures
    whole = sum(value for _, value in power.values())
    parts = collections.OrderedDict()
    parts["SRAMs"] = sum(power[name][1] for name in sram)
    parts["Clock gates"] = clock_total["gates_mw"]
    parts["Root trees' buffers"] = root["buffers_mw"]
    parts["Gated subtrees' buffers"] = clock_total["buffers_mw"] - root["buffers_mw"]
    parts["Registers"] = clock_total["flops_mw"]
    for kind_name, value in repair_mw.items():
        parts[f"Repair: {kind_name.lower()}"] = value
    parts["Buffers and inverters not named by repair"] = loose_total["mw"]
    parts["Other logic"] = whole - sum(parts.values())
    other = [value for name, (cell, value) in power.items()
             if name not in owner and name not in kind_of and not PASS_CELL.match(cell)]
    if abs(sum(other) - parts["Other logic"]) > TOLERANCE_MW:
        fail(f"the parts leave {parts['Other logic']:.3f} mW for other logic, which draws {sum(other):.3f} mW")
    report = run / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} gives no power_mw")
        for figure, value in (("power_mw", whole), ("macro_power_mw", parts["SRAMs"]),
                              ("clock_power_mw", clock_total["gates_mw"] + clock_total["buffers_mw"]),
                              ("sequential_power_mw", parts["Registers"])):
            if figure in figures and abs(figures[figure] - value) > TOLERANCE_MW:
                fail(f"the breakdown gives {value:.3f} mW where report.json gives {figure} {figures[figure]:.3f}")
    rows = [[label, mw(value), f"{100.0 * value / whole:.1f}%"] for label, value in parts.items()]
    rows += ["rule", ["Total", mw(whole), "100.0%"]]

    print(f"Power by part of run {run.name}")
    print()
    print(table(["Part", "Power (mW)", "Share"], rows))
    print()
    print(f"Clock trees and gated subtrees ({count(root['buffers'])} buffers on the root trees)")
    print()
    print(clock_text)
    print()
    print("Buffers and inverters in the data paths")
    print()
    print(repair_text)
    print()
    print("Hold chains by the pins they end on")
    print()
    print(hold_text)
    print()
    print(f"Scan hops: {count(crossing['hops'])} cross between subtrees with {count(crossing['holds'])} hold buffers "
          f"({mw(crossing['mw'])} mW), {count(inside['hops'])} stay inside one with {count(inside['holds'])} "
          f"({mw(inside['mw'])} mW)")
    print()
    print(scan_text)


if __name__ == "__main__":
    main()
