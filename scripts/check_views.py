#!/usr/bin/env python3
"""Hand-off views against the routed layout"""

import argparse
import os
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
CHECKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
FORBIDDEN_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
IMPLANT_LAYERS = ["LVTN", "LVTP", "SLVTN", "SLVTP"]
OPENING_TOLERANCE_UM2 = 1e-4
SUPPLY_PIN_LAYER = "M7"
DESIGN = "smd_slice"


class CheckError(Exception):
    """An input that is missing or that cannot be parsed."""


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = text.replace("\\\r\n", " \n").replace("\\\n", " \n")
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                break
            raise CheckError(f"{path}:{line}: cannot read '{rest[:40]}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        string, punct, word = match.groups()
        if string is not None:
            tokens.append(("str", string[1:-1], line))
        elif punct is not None:
            tokens.append((punct, punct, line))
        elif word is not None:
            tokens.append(("word", word, line))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path, "the Liberty model"), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            got = tokens[position] if position < len(tokens) else ("end", "end of file", "?")
            raise CheckError(f"{path}:{got[2]}: expected '{kind}', found '{got[1]}'")
        position += 1
        return tokens[position - 1]

    def parse_args():
        nonlocal position
        expect("(")
        args = []
        while tokens[position][0] != ")":
            kind, value, line = tokens[position]
            if kind in ("str", "word"):
                args.append(value)
            elif kind != ",":
                raise CheckError(f"{path}:{line}: cannot read '{value}' in an argument list")
            position += 1
            if position >= len(tokens):
                raise CheckError(f"{path}: argument list not closed")
        position += 1
        return args

    def parse_body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: group {group.kind}({','.join(group.args)}) from line {group.line} not closed")
            kind, value, line = tokens[position]
            if kind == "}":
                position += 1
                return
            if kind != "word":
                raise CheckError(f"{path}:{line}: expected a name, found '{value}'")
            position += 1
            following = tokens[position][0] if position < len(tokens) else "end"
            if following == ":":
                position += 1
                parts = []
                while position < len(tokens) and tokens[position][0] not in (";", "}"):
                    if tokens[position][0] not in ("str", "word"):
                        raise CheckError(f"{path}:{tokens[position][2]}: cannot read the value of {value}")
                    parts.append(tokens[position][1])
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                if len(parts) != 1:
                    raise CheckError(f"{path}:{line}: attribute {value} has {len(parts)} values")
                group.attrs[value] = parts[0]
            elif following == "(":
                args = parse_args()
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(value, args, line)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.complex.append((value, args))
            else:
                raise CheckError(f"{path}:{line}: cannot read the statement '{value}'")

    kind, value, line = expect("word")
    if value != "library":
        raise CheckError(f"{path}:{line}: the file does not start with a library group")
    root = Group("library", parse_args(), line)
    expect("{")
    parse_body(root)
    if position != len(tokens):
        raise CheckError(f"{path}:{tokens[position][2]}: text after the end of the library")
    return root


def numbers(values, where):
    result = []
    for value in values:
        for part in value.split(","):
            part = part.strip()
            if not part:
                continue
            try:
                result.append(float(part))
            except ValueError:
                raise CheckError(f"{where}: '{part}' is not a number") from None
    return result


class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.where = where
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise CheckError(f"{where}: {len(values)} values for indices of {[len(i) for i in indices]}")
        for index in indices:
            if any(b <= a for a, b in zip(index, index[1:])):
                raise CheckError(f"{where}: an index does not rise: {index}")

    def at(self, point):
        """Value at point (variable name to value), linear inside and beyond the indices."""
        if not self.variables:
            return self.values[0]
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"{self.where}: no value given for the table variable {variable}")
        weights = []
        for variable, index in zip(self.variables, self.indices):
            x = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            i = 0
            while i < len(index) - 2 and x > index[i + 1]:
                i += 1
            share = (x - index[i]) / (index[i + 1] - index[i])
            weights.append([(i, 1.0 - share), (i + 1, share)])
        total = 0.0
        if len(weights) == 1:
            for i, w in weights[0]:
                total += w * self.values[i]
        elif len(weights) == 2:
            width = len(self.indices[1])
            for i, wi in weights[0]:
                for j, wj in weights[1]:
                    total += wi * wj * self.values[i * width + j]
        else:
            raise CheckError(f"{self.where}: tables of {len(weights)} variables are not handled")
        return total


def read_table(group, templates, where):
    template = group.name()
    where = f"{where} {group.kind}({template})"
    own = {name: args for name, args in group.complex}
    if "values" not in own:
        raise CheckError(f"{where}: no values")
    if template == "scalar":
        values = numbers(own["values"], where)
        if len(values) != 1:
            raise CheckError(f"{where}: a scalar table with {len(values)} values")
        return Table([], [], values, where)
    if template not in templates:
        raise CheckError(f"{where}: the template {template} is not defined")
    variables, indices = templates[template]
    indices = list(indices)
    for k in range(len(variables)):
        key = f"index_{k + 1}"
        if key in own:
            indices[k] = numbers(own[key], where)
    return Table(variables, indices, numbers(own["values"], where), where)


def read_model(path, corner):
    library = parse_liberty(path)
    where = os.path.basename(path)
    if library.attrs.get("time_unit") != "1ps":
        raise CheckError(f"{where}: time_unit is {library.attrs.get('time_unit')}, not 1ps")
    load_unit = [args for name, args in library.complex if name == "capacitive_load_unit"]
    if not load_unit or [a.strip().lower() for a in load_unit[0]] != ["1", "ff"]:
        raise CheckError(f"{where}: capacitive_load_unit is {load_unit}, not (1,fF)")
    text = read_text(path, "the Liberty model")
    if "Early times stand in the groups with an sdf_cond" not in text:
        raise CheckError(f"{where}: the note that early times stand in the groups with an sdf_cond is missing, "
                         "so early and late clock-to-output cannot be told apart")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = []
        indices = []
        for k in (1, 2, 3):
            if f"variable_{k}" in template.attrs:
                variables.append(template.attrs[f"variable_{k}"])
        own = {name: args for name, args in template.complex}
        for k in range(len(variables)):
            key = f"index_{k + 1}"
            if key not in own:
                raise CheckError(f"{where}: template {template.name()} has no {key}")
            indices.append(numbers(own[key], f"{where} template {template.name()}"))
        templates[template.name()] = (variables, indices)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name() != DESIGN:
        raise CheckError(f"{where}: expected one cell {DESIGN}, found {[c.name() for c in cells]}")
    cell = cells[0]
    types = {}
    for bus_type in library.find("type"):
        types[bus_type.name()] = bus_type.attrs
    pins = {}
    problems = []

    def add_pin(pin, bus=None):
        name = pin.name()
        if name in pins:
            problems.append(f"{where}: pin {name} is defined twice")
        direction = pin.attrs.get("direction") or (bus.attrs.get("direction") if bus else None)
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{where}: pin {name} has no direction")
        entry = {"direction": direction, "clock": pin.attrs.get("clock") == "true", "arcs": {},
                 "capacitance": {}, "types": []}
        for key in ("rise_capacitance", "fall_capacitance", "capacitance"):
            if key in pin.attrs:
                entry["capacitance"][key] = float(pin.attrs[key])
        for timing in pin.find("timing"):
            timing_type = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            entry["types"].append((timing_type, related))
            label = f"{where} pin {name} {timing_type}"
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                for table_group in timing.groups:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table_group.kind)
                    if edge is None:
                        raise CheckError(f"{label}: the table {table_group.kind} is not handled")
                    key = (kind, edge, related)
                    if key in entry["arcs"]:
                        problems.append(f"{label}: two {edge} tables for {related}")
                    entry["arcs"][key] = read_table(table_group, templates, label)
            elif timing_type == "rising_edge":
                kind = "clock_to_output_min" if "sdf_cond" in timing.attrs else "clock_to_output_max"
                for table_group in timing.groups:
                    if table_group.kind in ("rise_transition", "fall_transition"):
                        continue
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table_group.kind)
                    if edge is None:
                        raise CheckError(f"{label}: the table {table_group.kind} is not handled")
                    key = (kind, edge, related)
                    if key in entry["arcs"]:
                        problems.append(f"{label}: two {kind} {edge} tables for {related}")
                    entry["arcs"][key] = read_table(table_group, templates, label)
            elif timing_type in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                if not entry["clock"]:
                    problems.append(f"{label}: a clock arc on a pin that is not a clock")
            else:
                raise CheckError(f"{label}: timing type {timing_type} is not handled by this check")
        # A late clock-to-output without an early one stands for both
        for (kind, edge, related), table in list(entry["arcs"].items()):
            if kind == "clock_to_output_max" and ("clock_to_output_min", edge, related) not in entry["arcs"]:
                entry["arcs"][("clock_to_output_min", edge, related)] = table
        pins[name] = entry

    for pin in cell.find("pin"):
        add_pin(pin)
    for bus in cell.find("bus"):
        bus_type = bus.attrs.get("bus_type")
        if bus_type not in types:
            raise CheckError(f"{where}: bus {bus.name()} has the undefined type {bus_type}")
        width = int(types[bus_type].get("bit_width", "0"))
        members = bus.find("pin")
        if len(members) != width:
            problems.append(f"{where}: bus {bus.name()} is {width} bits wide and lists {len(members)} pins")
        for pin in members:
            if not re.fullmatch(re.escape(bus.name()) + r"\[\d+\]", pin.name()):
                problems.append(f"{where}: pin {pin.name()} in bus {bus.name()} is no bit of it")
            add_pin(pin, bus)
    if cell.find("bundle"):
        raise CheckError(f"{where}: bundles are not handled")
    return {"pins": pins, "problems": problems, "voltage": library.attrs.get("nom_voltage"),
            "temperature": library.attrs.get("nom_temperature")}


# Timing of the routed database (scripts/check_views.tcl)

def read_timed(path):
    text = read_text(path, "the timing table")
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# check_views timing") or lines[-1] != "# end":
        raise CheckError(f"{path}: not a whole table from check_views.tcl (header or '# end' missing)")
    ports = {}
    arcs = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = {"direction": fields[2], "class": fields[3], "case": fields[4]}
        elif fields[0] == "arc" and len(fields) == 11:
            _, port, kind, edge, clock, value, slew, extra, note, end, period = fields
            if not period.startswith("period="):
                raise CheckError(f"{path}:{number}: cannot read '{period}'")
            try:
                period = float(period[len("period="):])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{period}'") from None
            point = {}
            for item in (slew, extra):
                key, _, number_text = item.partition("=")
                try:
                    point[key] = float(number_text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read '{item}'") from None
            try:
                value = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the value '{value}'") from None
            key = (port, kind, edge, clock)
            if key in arcs:
                raise CheckError(f"{path}:{number}: {key} is timed twice")
            arcs[key] = {"value": value, "point": point, "note": note, "end": end, "period": period}
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
    if not ports or not arcs:
        raise CheckError(f"{path}: no ports or no arcs")
    return ports, arcs


# Netlist ports

def read_netlist_ports(path):
    text = read_text(path, "the netlist")
    match = re.search(r"\bmodule\s+" + DESIGN + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {DESIGN}")
    header = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                                   match.group(2), re.M):
        direction, _, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if high is None:
                ports[name] = direction
            else:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(header) != declared:
        raise CheckError(f"{path}: the port list and the declarations differ: "
                         f"{sorted(set(header) ^ declared)[:10]}")
    return ports


# LEF and DEF

def to_dbu(value, units, where):
    scaled = float(value) * units
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-6 * max(1.0, abs(scaled)):
        raise CheckError(f"{where}: {value} is not on the {units}-per-micron grid")
    return int(rounded)


def read_lef(path, def_units):
    tokens = []
    for number, line in enumerate(read_text(path, "the LEF").splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, number))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word, number = take()
            if word == ";":
                return words
            words.append(word)

    units = None
    macro = None
    while position < len(tokens):
        word, number = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while True:
                word, number = take()
                if word == "END":
                    if take()[0] != "UNITS":
                        raise CheckError(f"{path}:{number}: UNITS not closed")
                    break
                rest = statement()
                if word == "DATABASE" and rest[:1] == ["MICRONS"]:
                    units = int(float(rest[1]))
        elif word == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}:{number}: a second MACRO")
            macro = read_lef_macro(take()[0], take, statement, path, def_units)
        elif word == "END" and position < len(tokens) and tokens[position][0] == "LIBRARY":
            take()
            break
        else:
            raise CheckError(f"{path}:{number}: cannot read '{word}'")
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    if units is not None and units != def_units:
        raise CheckError(f"{path}: DATABASE MICRONS {units} differs from the DEF's {def_units}")
    return macro


def read_lef_geometry(take, statement, path, units, owner):
    """Shapes up to END: a list of (layer, (x1, y1, x2, y2)) in database units."""
    shapes = []
    layer = None
    while True:
        word, number = take()
        if word == "END":
            return shapes
        rest = statement()
        where = f"{path}:{number}"
        if word == "LAYER":
            layer = rest[0]
        elif word == "RECT":
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if layer is None or len(rest) != 4:
                raise CheckError(f"{where}: cannot read the RECT of {owner}")
            x1, y1, x2, y2 = (to_dbu(value, units, where) for value in rest)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "WIDTH":
            continue
        else:
            raise CheckError(f"{where}: {word} in {owner} is not handled by this check")


def read_lef_macro(name, take, statement, path, units):
    macro = {"name": name, "pins": {}, "obstructions": [], "size": None, "origin": (0, 0)}
    while True:
        word, number = take()
        where = f"{path}:{number}"
        if word == "END":
            if take()[0] != name:
                raise CheckError(f"{where}: MACRO {name} closed under another name")
            break
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
            statement()
        elif word == "ORIGIN":
            rest = statement()
            macro["origin"] = (to_dbu(rest[0], units, where), to_dbu(rest[1], units, where))
        elif word == "SIZE":
            rest = statement()
            if len(rest) != 3 or rest[1] != "BY":
                raise CheckError(f"{where}: cannot read SIZE")
            macro["size"] = (to_dbu(rest[0], units, where), to_dbu(rest[2], units, where))
        elif word == "PIN":
            pin_name = take()[0]
            pin = {"direction": None, "use": None, "shapes": []}
            while True:
                word, number = take()
                where = f"{path}:{number}"
                if word == "END":
                    if take()[0] != pin_name:
                        raise CheckError(f"{where}: PIN {pin_name} closed under another name")
                    break
                if word == "PORT":
                    pin["shapes"].extend(read_lef_geometry(take, statement, path, units, f"pin {pin_name}"))
                elif word == "DIRECTION":
                    pin["direction"] = statement()[0]
                elif word == "USE":
                    pin["use"] = statement()[0]
                elif word in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY") or word.startswith("ANTENNA"):
                    statement()
                else:
                    raise CheckError(f"{where}: {word} in pin {pin_name} is not handled by this check")
            if pin_name in macro["pins"]:
                raise CheckError(f"{path}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            macro["obstructions"].extend(read_lef_geometry(take, statement, path, units, "OBS"))
        else:
            raise CheckError(f"{where}: {word} in MACRO {name} is not handled by this check")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    ox, oy = macro["origin"]
    if ox or oy:
        for pin in macro["pins"].values():
            pin["shapes"] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in pin["shapes"]]
        macro["obstructions"] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy))
                                 for layer, (x1, y1, x2, y2) in macro["obstructions"]]
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_points(words, start, count, where):
    points = []
    position = start
    for _ in range(count):
        if position + 3 >= len(words) or words[position] != "(" or words[position + 3] != ")":
            raise CheckError(f"{where}: cannot read a point at '{' '.join(words[position:position + 4])}'")
        points.append((int(words[position + 1]), int(words[position + 2])))
        position += 4
    return points, position


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"the routed DEF {path} is missing or empty")
    units = None
    die = None
    pins_text = None
    blockages_text = None
    section = None
    collected = []
    design = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            stripped = line.strip()
            if section:
                if stripped.startswith(f"END {section}"):
                    if section == "PINS":
                        pins_text = " ".join(collected)
                    else:
                        blockages_text = " ".join(collected)
                    section = None
                    collected = []
                    if pins_text is not None and blockages_text is not None:
                        break
                else:
                    collected.append(stripped)
                continue
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                words = stripped.replace(";", " ").split()
                points, _ = def_points(words, 1, (len(words) - 1) // 4, f"{path} DIEAREA")
                if len(points) != 2:
                    raise CheckError(f"{path}: a DIEAREA of {len(points)} points is not handled")
                die = (min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))
            elif re.match(r"^(PINS|BLOCKAGES)\s+\d+\s*;", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                if pins_text is not None:
                    break
    if design != DESIGN or units is None or die is None:
        raise CheckError(f"{path}: DESIGN {design}, UNITS {units} or DIEAREA {die} missing or wrong")
    if pins_text is None:
        raise CheckError(f"{path}: no PINS section")
    pins = {}
    for statement in pins_text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read the pin statement '{statement.strip()[:60]}'")
        name = words[1]
        where = f"{path} pin {name}"
        pin = {"direction": None, "use": None, "shapes": []}
        ports = []
        current = None
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise CheckError(f"{where}: cannot read '{' '.join(words[position:position + 4])}'")
            keyword = words[position + 1]
            position += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                value = words[position]
                position += 1
                if keyword == "DIRECTION":
                    pin["direction"] = value
                elif keyword == "USE":
                    pin["use"] = value
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                current = {"shapes": [], "place": None}
                ports.append(current)
            elif keyword == "LAYER":
                if current is None:
                    current = {"shapes": [], "place": None}
                    ports.append(current)
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                points, position = def_points(words, position, 2, where)
                current["shapes"].append((layer, points))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    current = {"shapes": [], "place": None}
                    ports.append(current)
                points, position = def_points(words, position, 1, where)
                orientation = words[position]
                position += 1
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"{where}: orientation {orientation} is not known")
                current["place"] = (points[0], orientation)
            else:
                raise CheckError(f"{where}: + {keyword} is not handled by this check")
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{where}: a port without a placement")
            (px, py), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, ((x1, y1), (x2, y2)) in port["shapes"]:
                a = turn(x1, y1)
                b = turn(x2, y2)
                pin["shapes"].append((layer, (px + min(a[0], b[0]), py + min(a[1], b[1]),
                                              px + max(a[0], b[0]), py + max(a[1], b[1]))))
        if name in pins:
            raise CheckError(f"{where}: defined twice")
        pins[name] = pin
    blockages = {}
    for statement in (blockages_text or "").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read the blockage '{statement.strip()[:60]}'")
        where = f"{path} blockage {' '.join(words[:3])}"
        if words[1] == "LAYER":
            layer = words[2]
        elif words[1] == "PLACEMENT":
            layer = "PLACEMENT"
        else:
            raise CheckError(f"{where}: not handled by this check")
        position = 3 if layer != "PLACEMENT" else 2
        while position < len(words):
            if words[position] == "RECT":
                points, position = def_points(words, position + 1, 2, where)
                (x1, y1), (x2, y2) = points
                blockages.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[position] == "+":
                option = words[position + 1]
                if option in ("EXCEPTPGNET", "PUSHDOWN", "FILLS", "SOFT"):
                    position += 2
                elif option in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT", "PARTIAL"):
                    position += 3
                else:
                    raise CheckError(f"{where}: + {option} is not handled by this check")
            else:
                raise CheckError(f"{where}: cannot read '{words[position]}' (a POLYGON is not handled)")
    return {"units": units, "die": die, "pins": pins, "blockages": blockages}


def side_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 <= die[0]:
        sides.append("west")
    if x2 >= die[2]:
        sides.append("east")
    if y1 <= die[1]:
        sides.append("south")
    if y2 >= die[3]:
        sides.append("north")
    return "+".join(sides) or "inside"


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def uncovered(region, holes, rects):
    """Parts of region (less the holes) that no rect covers: a list of rectangles."""
    xs = {region[0], region[2]}
    for rect in list(holes) + list(rects):
        for x in (rect[0], rect[2]):
            if region[0] < x < region[2]:
                xs.add(x)
    xs = sorted(xs)
    gaps = []
    for left, right in zip(xs, xs[1:]):
        needed = [(region[1], region[3])]
        for hole in holes:
            if hole[0] <= left and hole[2] >= right:
                cut = []
                for low, high in needed:
                    if hole[1] > low:
                        cut.append((low, min(high, hole[1])))
                    if hole[3] < high:
                        cut.append((max(low, hole[3]), high))
                needed = [(low, high) for low, high in cut if high > low]
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        for low, high in needed:
            at = low
            for s_low, s_high in spans:
                if s_high <= at:
                    continue
                if s_low > at:
                    gaps.append((left, at, right, min(s_low, high)))
                at = max(at, s_high)
                if at >= high:
                    break
            if at < high:
                gaps.append((left, at, right, high))
    return [gap for gap in gaps if gap[2] > gap[0] and gap[3] > gap[1]]


def microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


# Technology LEF and the kit's layer map

def klayout_db():
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"the klayout module is not found by {sys.executable} ({error})") from None
    return db


def read_tech_lef(path):
    """Layers in order: name to type, minimum width and every spacing it gives."""
    text = read_text(path, "the technology LEF")
    # Strings go before comments, so that a '#' in a property string is kept
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda m: '""' if m.group(0).startswith('"') else "", text)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        layer = {"type": None, "width": None, "spacings": []}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            where = f"{path}: layer {name}: '{' '.join(words[:6])}'"
            keyword = words[0]
            if keyword == "TYPE":
                layer["type"] = words[1]
            if layer["type"] != "ROUTING":
                continue
            if keyword == "WIDTH" and len(words) == 2:
                layer["width"] = numbers(words[1:], where)[0]
            elif keyword == "SPACING":
                layer["spacings"].append(numbers(words[1:2], where)[0])
            elif keyword == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    raise CheckError(f"{where}: only a PARALLELRUNLENGTH spacing table is read")
                rows = " ".join(words[2:]).split("WIDTH")
                lengths = numbers(rows[0].split(), where)
                for row in rows[1:]:
                    values = numbers(row.split(), where)
                    if len(values) != len(lengths) + 1:
                        raise CheckError(f"{where}: a row of {len(values) - 1} spacings for {len(lengths)} lengths")
                    layer["spacings"].extend(values[1:])
        layers[name] = layer
    if not layers:
        raise CheckError(f"{path}: no LAYER")
    return layers


def layer_above(tech, name):
    routing = [layer for layer, info in tech.items() if info["type"] == "ROUTING"]
    position = routing.index(name)
    return routing[position + 1] if position + 1 < len(routing) else None


def read_layer_map(lyt, names):
    """GDS layer and datatype pairs of each LEF layer in names, with where each came from."""
    db = klayout_db()
    if not os.path.isfile(lyt):
        raise CheckError(f"the KLayout technology {lyt} is missing")
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    lefdef = {}
    for entry in config.layer_map.to_string().splitlines():
        found = re.match(r"\s*'?([\w.]+)\s*:\s*(\d+)/(\d+)", entry)
        if found:
            lefdef[found[1]] = (int(found[2]), int(found[3]))
    if not lefdef:
        raise CheckError(f"{lyt} has no LEF/DEF layer map")

    # Read the drawing layers of the layer properties
    import xml.etree.ElementTree as ElementTree
    properties_name = technology.layer_properties_file
    properties = os.path.join(os.path.dirname(os.path.abspath(lyt)), properties_name)
    if not properties_name or not os.path.isfile(properties):
        raise CheckError(f"{lyt} names the layer properties '{properties_name}', which is missing")
    drawing = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        label = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*$", node.findtext("name") or "")
        if label:
            drawing.setdefault(label[3], (int(label[1]), int(label[2])))

    # The LEF splits each Vt implant into N and P halves, which the GDS draws
    # as one layer, so LVTN and LVTP both take the properties' LVT.
    mapped = {}
    for name in names:
        if name in lefdef:
            pairs = [lefdef[name]] + ([lefdef[name + ".PIN"]] if name + ".PIN" in lefdef else [])
            mapped[name] = (pairs, os.path.basename(lyt))
            continue
        for candidate in (name, name[:-1] if name[-1:] in ("N", "P") else None):
            if candidate in drawing:
                mapped[name] = ([drawing[candidate]], f"{os.path.basename(properties)} {candidate}")
                break
        else:
            raise CheckError(f"neither the LEF/DEF map of {lyt} nor {properties} gives a GDS layer for {name}")
    return mapped


# The checks

class Report:
    def __init__(self):
        self.failures = []

    def fail(self, section, message):
        self.failures.append((section, message))
        print(f"FAIL [{section}] {message}")


def check_ports(report, netlist_ports, corners, models):
    print("== Ports")
    names = None
    for corner in ("ss", "ff"):
        ports = corners[corner][0]
        db_ports = {name: info["direction"] for name, info in ports.items()}
        if names is None:
            names = db_ports
        elif db_ports != names:
            report.fail("ports", f"the database's ports differ between the corners' timing runs")
    if names != netlist_ports:
        for name in sorted(set(names) | set(netlist_ports)):
            if names.get(name) != netlist_ports.get(name):
                report.fail("ports", f"{name}: {names.get(name, 'absent')} in the database, "
                                     f"{netlist_ports.get(name, 'absent')} in the netlist")
    for corner in ("ss", "ff"):
        model = models[corner]
        pins = model["pins"]
        for name in sorted(set(pins) | set(names)):
            if name not in names:
                report.fail("ports", f"{corner}: the model has a pin {name} that is no port of the netlist")
            elif name not in pins:
                report.fail("ports", f"{corner}: the port {name} has no pin in the model")
            elif pins[name]["direction"] != names[name]:
                report.fail("ports", f"{corner}: {name} is {pins[name]['direction']} in the model, {names[name]} in the netlist")
        for name, pin in sorted(pins.items()):
            for timing_type, related in pin["types"]:
                if related is not None and related not in names:
                    report.fail("ports", f"{corner}: the {timing_type} arc of {name} names {related}, which is no port")
        # Only clocks, constants, unread inputs and untimed inputs go without arcs
        classes = corners[corner][0]
        without = {"clock": [], "constant": [], "unread": [], "untimed": []}
        for name in sorted(names):
            if name not in pins:
                continue
            kind = classes[name]["class"]
            if pins[name]["arcs"]:
                if kind != "data":
                    report.fail("ports", f"{corner}: the {kind} port {name} has data arcs in the model")
                continue
            if kind == "data":
                report.fail("ports", f"{corner}: the timed data port {name} has no arc in the model")
            elif kind == "clock" and not pins[name]["clock"]:
                report.fail("ports", f"{corner}: the clock port {name} is not marked as a clock in the model")
            else:
                without[kind].append(name)
        print(f"{corner}: {len(pins)} model pins, {len(names)} netlist ports; without arcs: "
              + "; ".join(f"{kind} {', '.join(found) or 'none'}" for kind, found in without.items()))


def check_timing(report, corner, model, timed, top):
    print(f"== Timing at {corner.upper()}")
    pins = model["pins"]
    compared = []
    model_arcs = {}
    for name, pin in pins.items():
        for (kind, edge, related), table in pin["arcs"].items():
            model_arcs[(name, kind, edge, related)] = table
    for key in sorted(set(model_arcs) | set(timed)):
        name, kind, edge, clock = key
        label = f"{corner} {name} {kind} {edge} ({clock})"
        if key not in timed:
            report.fail(f"timing {corner}", f"{label}: in the model, but the layout has no such path")
            continue
        if key not in model_arcs:
            report.fail(f"timing {corner}", f"{label}: timed at {timed[key]['value']:.2f} ps, but the model has no arc")
            continue
        entry = timed[key]
        point = dict(entry["point"])
        if kind.startswith("clock_to_output"):
            capacitance = pins[name]["capacitance"]
            own = capacitance.get(f"{edge}_capacitance", capacitance.get("capacitance"))
            if own is None:
                report.fail(f"timing {corner}", f"{label}: the model gives the pin no capacitance")
                continue
            point["total_output_net_capacitance"] = point.pop("external_load") + own
        value = model_arcs[key].at(point)
        difference = value - entry["value"]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(entry["value"]))
        compared.append((abs(difference), name, kind, edge, clock, value, entry["value"], difference, allowed,
                         entry["note"]))
        if abs(difference) > allowed:
            note = ""
            if entry["note"] == "max_delay":
                note = (f"; the SDC bounds the port with set_max_delay: it must arrive within "
                        f"{entry['period'] - entry['value']:.2f} ps of the clock edge, the model allows "
                        f"{entry['period'] - value:.2f} ps")
            report.fail(f"timing {corner}", f"{label}: model {value:.2f} ps, timed {entry['value']:.2f} ps, "
                                            f"differ by {difference:+.2f} ps, over {allowed:.2f}{note}")
    compared.sort(reverse=True)
    print(f"{corner}: {len(compared)} values compared; nominal {model['voltage']} V, {model['temperature']} C")
    print(f"{corner}: largest differences (model - timed)")
    print(f"  {'port':<16} {'kind':<20} {'edge':<4} {'clock':<8} {'model ps':>10} {'timed ps':>10} {'diff ps':>9} {'allowed':>8}")
    for row in compared[:top]:
        _, name, kind, edge, clock, value, timed_value, difference, allowed, note = row
        flag = "" if abs(difference) <= allowed else "  FAIL"
        print(f"  {name:<16} {kind:<20} {edge:<4} {clock:<8} {value:10.2f} {timed_value:10.2f} {difference:+9.2f} {allowed:8.2f}{flag}")
    print(f"{corner}: largest difference of each kind")
    for kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        rows = [row for row in compared if row[2] == kind]
        if not rows:
            print(f"  {kind:<20} none compared")
            continue
        _, name, _, edge, clock, value, timed_value, difference, allowed, _ = rows[0]
        print(f"  {kind:<20} {name} {edge} ({clock}): model {value:.2f}, timed {timed_value:.2f}, "
              f"diff {difference:+.2f} ps of {allowed:.2f} allowed, over {len(rows)} values")
        within = [row for row in rows if row[0] <= row[8]]
        if within and within[0] is not rows[0]:
            _, name, _, edge, clock, value, timed_value, difference, allowed, _ = within[0]
            print(f"  {'':<20} largest within the tolerance: {name} {edge} ({clock}): model {value:.2f}, "
                  f"timed {timed_value:.2f}, diff {difference:+.2f} ps of {allowed:.2f} allowed, "
                  f"{len(rows) - len(within)} over it")


def check_abstract(report, lef, layout, keepout, tech):
    print("== Abstract (LEF against the routed DEF)")
    units = layout["units"]
    die = layout["die"]
    if die[0] != 0 or die[1] != 0:
        report.fail("lef", f"the DEF's die does not start at 0 0: {die}")
    if lef["name"] != DESIGN:
        report.fail("lef", f"the LEF's macro is {lef['name']}, not {DESIGN}")
    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        report.fail("lef", f"the LEF's SIZE {microns(lef['size'], units)} differs from the die {microns(die, units)}")
    # Pins
    lef_pins = lef["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins:
            report.fail("lef pins", f"{name} is a pin of the DEF but not of the LEF")
            continue
        if name not in def_pins:
            report.fail("lef pins", f"{name} is a pin of the LEF but not of the DEF")
            continue
        a, b = lef_pins[name], def_pins[name]
        if (a["direction"] or "").upper() != (b["direction"] or "").upper():
            report.fail("lef pins", f"{name}: direction {a['direction']} in the LEF, {b['direction']} in the DEF")
        lef_shapes = sorted(a["shapes"])
        def_shapes = sorted(b["shapes"])
        if lef_shapes != def_shapes:
            only_lef = sorted(set(lef_shapes) - set(def_shapes))
            only_def = sorted(set(def_shapes) - set(lef_shapes))
            def describe(shapes):
                return "; ".join(f"{layer} {microns(rect, units)} {side_of(rect, die)}" for layer, rect in shapes[:3]) or "none"
            report.fail("lef pins", f"{name}: LEF only {describe(only_lef)}; DEF only {describe(only_def)}")
    signal = [name for name, pin in def_pins.items() if (pin["use"] or "SIGNAL") == "SIGNAL"]
    sides = {}
    for name in signal:
        for layer, rect in def_pins[name]["shapes"]:
            sides.setdefault((side_of(rect, die), layer), 0)
            sides[(side_of(rect, die), layer)] += 1
    print(f"DEF pins: {len(def_pins)} ({len(signal)} signal); LEF pins: {len(lef_pins)}; signal pin shapes by side: "
          + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items())))
    # Check the routed DEF's keep-out blockages
    found = {layer: rects for layer, rects in layout["blockages"].items() if layer in KEEPOUT_LAYERS}
    if sorted(found) != KEEPOUT_LAYERS or any(rects != [keepout] for rects in found.values()):
        report.fail("lef keep-out", f"the routed DEF's blockages on M1 to M5 are not the keep-out "
                                    f"{microns(keepout, units) if keepout else 'None'} alone: {found}")
    else:
        print(f"the routed DEF blocks M1 to M5 over the keep-out {microns(keepout, units)} um")
    # Layers
    by_layer = {}
    for layer, rect in lef["obstructions"]:
        by_layer.setdefault(layer, {"obs": [], "pins": []})["obs"].append(rect)
    for name, pin in lef_pins.items():
        for layer, rect in pin["shapes"]:
            by_layer.setdefault(layer, {"obs": [], "pins": []})["pins"].append(rect)
    for layer in FORBIDDEN_LAYERS:
        if layer in by_layer:
            shapes = by_layer[layer]["obs"] + by_layer[layer]["pins"]
            report.fail("lef layers", f"the LEF has {len(shapes)} shapes on {layer}, which belongs to the top, "
                                      f"such as {microns(shapes[0], units)}")
    # Allow open room only in the keep-out and around pins
    # The room around a pin may reach the layer's largest spacing, so that
    # the abstract can clear the wide-metal rule.
    clearances = {}
    for layer in CHECKED_LAYERS:
        spacings = tech.get(layer, {}).get("spacings")
        if not spacings:
            raise CheckError(f"the technology LEF gives {layer} no spacing")
        clearances[layer] = to_dbu(max(spacings), units, f"spacing of {layer}")
    print("open room allowed around pins: " + ", ".join(f"{layer} {value / units:g} um" for layer, value in clearances.items()))
    for layer in CHECKED_LAYERS:
        shapes = by_layer.get(layer, {"obs": [], "pins": []})
        room = clearances[layer]
        holes = [keepout] if keepout else []
        holes += [(x1 - room, y1 - room, x2 + room, y2 + room) for x1, y1, x2, y2 in shapes["pins"]]
        gaps = uncovered(die, holes, shapes["obs"] + shapes["pins"])
        area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps) / units / units
        if gaps:
            report.fail("lef layers", f"{layer}: the LEF leaves {area:.3f} um2 of the outline open in {len(gaps)} pieces "
                                      f"outside the keep-out and the pins' clearance, such as {microns(gaps[0], units)}")
        covered_pins = sum(1 for pin_rect in shapes["pins"] if any(overlap(pin_rect, o) for o in shapes["obs"]))
        line = f"{layer}: {len(shapes['obs'])} obstructions, {len(shapes['pins'])} pin shapes"
        if covered_pins:
            line += f" ({covered_pins} of them under an obstruction)"
        if keepout and layer in KEEPOUT_LAYERS:
            blocked = [o for o in shapes["obs"] + shapes["pins"] if overlap(o, keepout)]
            if blocked:
                share = sum(overlap(o, keepout) for o in shapes["obs"]) / ((keepout[2] - keepout[0]) * (keepout[3] - keepout[1]))
                report.fail("lef keep-out", f"{layer}: the LEF does not open the monitor keep-out "
                                            f"{microns(keepout, units)}: {len(blocked)} shapes cover it, "
                                            f"such as {microns(blocked[0], units)} ({min(share, 1.0):.0%} of it blocked)")
                line += ", keep-out blocked"
            else:
                line += ", keep-out open"
        print(line)


def lef_shapes(lef, layer):
    shapes = [rect for name, rect in lef["obstructions"] if name == layer]
    for pin in lef["pins"].values():
        shapes.extend(rect for name, rect in pin["shapes"] if name == layer)
    return shapes


def find_keepout(report, keepout_layout, path, units):
    placement = keepout_layout["blockages"].get("PLACEMENT", [])
    if len(placement) != 1:
        report.fail("keep-out", f"{path} has {len(placement)} placement blockages, not the one of the keep-out")
        return None
    keepout = placement[0]
    print(f"keep-out: the placement blockage of {path}, {microns(keepout, units)} um, "
          f"{(keepout[2] - keepout[0]) / units:g} x {(keepout[3] - keepout[1]) / units:g} um")
    return keepout


def opening_layers(tech):
    missing = [name for name in CHECKED_LAYERS + IMPLANT_LAYERS if name not in tech]
    if missing:
        raise CheckError(f"the technology LEF defines no layer {', '.join(missing)}")
    return CHECKED_LAYERS + [name for name in VIA_LAYERS if name in tech] + IMPLANT_LAYERS


def check_keepout(report, lef, keepout, units, gds, layer_map):
    db = klayout_db()
    print("== Keep-out openings (LEF against the final GDS)")
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        raise CheckError(f"the final GDS {gds} is missing or empty")
    # Check the header record first, because the reader also takes LEF or DEF
    with open(gds, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise CheckError(f"{gds} does not start with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read the GDS {gds}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise CheckError(f"{gds}: the top cells are {[cell.name for cell in tops]}, not {DESIGN} alone")
    top = tops[0]
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        raise CheckError(f"{gds}: the GDS grid of {layout.dbu} um is no fraction of the LEF's 1/{units} um")
    scale = round(scale)

    def region(rects):
        shapes = db.Region()
        for x1, y1, x2, y2 in rects:
            shapes.insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))
        return shapes

    # Note the cells that the GDS holds as black boxes
    box = db.Box(*(value * scale for value in keepout))
    whole = db.Region(box)
    um2 = layout.dbu ** 2
    empty_cells = {}
    for instance in top.each_inst():
        if instance.cell.is_empty():
            empty_cells[instance.cell.name] = empty_cells.get(instance.cell.name, 0) + 1
    print(f"GDS {gds}, grid {layout.dbu} um; black boxes, not seen here: "
          + (", ".join(f"{name} ({count})" for name, count in sorted(empty_cells.items())) or "none"))
    print(f"differences below {OPENING_TOLERANCE_UM2:g} um2 are taken as grid rounding")
    print(f"  {'layer':<6} {'GDS':<16} {'LEF open':>9} {'empty':>9} {'open over':>10} {'obstructed':>11}")
    print(f"  {'':<6} {'':<16} {'um2':>9} {'um2':>9} {'shape um2':>10} {'empty um2':>11}")

    # Compare the LEF's opening with the layout's empty area, layer by layer
    failures = []
    for name, (pairs, _) in layer_map.items():
        opening = whole - region(lef_shapes(lef, name))
        indexes = [index for index in (layout.find_layer(number, datatype) for number, datatype in pairs)
                   if index is not None]
        drawn = db.Region()
        if indexes:
            drawn = db.Region(db.RecursiveShapeIterator(layout, top, indexes, box, False)) & whole
        empty = whole - drawn
        over_shape = opening & drawn
        obstructed = empty - opening
        figures = [part.area() * um2 for part in (opening, empty, over_shape, obstructed)]
        flag = "" if max(figures[2:]) < OPENING_TOLERANCE_UM2 else "  FAIL"
        gds_layers = " ".join(f"{number}/{datatype}" for number, datatype in pairs)
        print(f"  {name:<6} {gds_layers:<16} {figures[0]:9.4f} {figures[1]:9.4f} {figures[2]:10.4f} {figures[3]:11.4f}{flag}")
        for difference, figure, what in ((over_shape, figures[2], "opens over the layout's shapes, a short for the top"),
                                         (obstructed, figures[3], "obstructs room that the layout leaves empty")):
            if figure >= OPENING_TOLERANCE_UM2:
                bounds = difference.bbox()
                pieces = difference.count()
                failures.append(f"{name}: the LEF {what}: {figure:.4f} um2 in the keep-out, in {pieces} "
                                f"{'piece' if pieces == 1 else 'pieces'} within "
                                f"{microns((bounds.left, bounds.bottom, bounds.right, bounds.top), units * scale)}")
    for failure in failures:
        report.fail("keep-out", failure)


def check_pin_reach(report, lef, die, units, tech):
    db = klayout_db()
    print("== Pin reach (each pin from outside its obstructions)")
    outline = db.Region(db.Box(*die))
    obstructions = {}
    for layer, rect in lef["obstructions"]:
        obstructions.setdefault(layer, db.Region()).insert(db.Box(*rect))
    nothing = db.Region()
    spacings = {}
    for pin in lef["pins"].values():
        for layer, _ in pin["shapes"]:
            info = tech.get(layer)
            if info is None or info["type"] != "ROUTING" or not info["spacings"]:
                raise CheckError(f"the technology LEF gives the pin layer {layer} no routing spacing")
            above = layer_above(tech, layer)
            if above is not None and tech[above]["width"] is None:
                raise CheckError(f"the technology LEF gives {above} no WIDTH")
            spacings[layer] = min(info["spacings"])
    print("minimum spacing from the technology LEF: "
          + ", ".join(f"{layer} {value:g} um" for layer, value in sorted(spacings.items())))
    counts = {}
    for name, pin in sorted(lef["pins"].items()):
        problems = []
        for layer, rect in pin["shapes"]:
            counts.setdefault(layer, [0, 0])[0] += 1
            space = to_dbu(spacings[layer], units, f"spacing of {layer}")
            shape = db.Box(*rect)

            # Check clearance from its own layer's obstructions
            blocked = (db.Region(shape.enlarged(space, space)) & outline) & obstructions.get(layer, nothing)
            if not blocked.is_empty():
                first = blocked.bbox()
                problems.append((layer, rect, f"an obstruction of {layer} lies within {spacings[layer]:g} um of it "
                                              f"({blocked.area() / units / units:.4f} um2 within "
                                              f"{microns((first.left, first.bottom, first.right, first.top), units)})"))
                continue

            # Check the outline edge, then the layer above
            if rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]:
                continue
            above = layer_above(tech, layer)
            if above is None:
                problems.append((layer, rect, "away from the outline edge, with no layer above it"))
                continue
            # A square of the width fits where the free part, doubled and
            # shrunk by one unit less than the width, keeps any area.
            width = to_dbu(tech[above]["width"], units, f"width of {above}")
            free = (db.Region(shape) - obstructions.get(above, nothing)).transformed(db.ICplxTrans(2))
            if free.sized(-(width - 1)).is_empty():
                problems.append((layer, rect, f"away from the outline edge, and {above} leaves no "
                                              f"{tech[above]['width']:g} um square of it free"))
        for layer in {layer for layer, _, _ in problems}:
            counts[layer][1] += 1
        if problems:
            layer, rect, reason = problems[0]
            shapes = f"{len(problems)} of {len(pin['shapes'])} shapes, such as " if len(pin["shapes"]) > 1 else ""
            report.fail("pin reach", f"{name} {layer}: {shapes}{microns(rect, units)}: {reason}")
    for layer, (total, failed) in sorted(counts.items()):
        print(f"{layer}: {total} pin shapes, {failed} pins unreachable")


def check_reference(report, lef, reference, units, path):
    print(f"== Against the reference abstract {path}")
    if lef["size"] != reference["size"]:
        report.fail("reference", f"SIZE {microns(lef['size'], units)} differs from the reference's "
                                 f"{microns(reference['size'], units)}")

    def describe(shapes):
        return "; ".join(f"{layer} {microns(rect, units)}" for layer, rect in shapes[:3]) or "none"

    # Compare signal pins: name, direction, layer and rectangles
    def signals(macro):
        return {name: pin for name, pin in macro["pins"].items() if (pin["use"] or "SIGNAL") not in ("POWER", "GROUND")}

    own, wanted = signals(lef), signals(reference)
    for name in sorted(set(own) | set(wanted)):
        if name not in own:
            report.fail("reference pins", f"{name} is a signal pin of the reference but not of this LEF")
            continue
        if name not in wanted:
            report.fail("reference pins", f"{name} is a signal pin of this LEF but not of the reference")
            continue
        a, b = own[name], wanted[name]
        if (a["direction"] or "").upper() != (b["direction"] or "").upper():
            report.fail("reference pins", f"{name}: direction {a['direction']}, {b['direction']} in the reference")
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            only_own = sorted(set(a["shapes"]) - set(b["shapes"]))
            only_reference = sorted(set(b["shapes"]) - set(a["shapes"]))
            report.fail("reference pins", f"{name}: here {describe(only_own)}; in the reference {describe(only_reference)}")
    print(f"signal pins: {len(own)} here, {len(wanted)} in the reference")

    # Compare the supply pins on M7 rectangle by rectangle
    # The top's V7 land where its M8 crosses these straps, so a strap that is
    # moved, cut elsewhere or shortened breaks a top made for the reference.
    def supplies(macro):
        found = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                found[name] = sorted(rect for layer, rect in pin["shapes"] if layer == SUPPLY_PIN_LAYER)
        return found

    own, wanted = supplies(lef), supplies(reference)
    for name in sorted(set(own) | set(wanted)):
        a, b = own.get(name), wanted.get(name)
        if a is None or b is None:
            report.fail("reference supplies", f"{name} is a supply pin of {'the reference' if a is None else 'this LEF'} only")
        elif a != b:
            only_own = [(SUPPLY_PIN_LAYER, rect) for rect in sorted(set(a) - set(b))]
            only_reference = [(SUPPLY_PIN_LAYER, rect) for rect in sorted(set(b) - set(a))]
            report.fail("reference supplies", f"{name}: {len(a)} {SUPPLY_PIN_LAYER} shapes here, {len(b)} in the reference; "
                                              f"here {describe(only_own)}; in the reference {describe(only_reference)}")
    print(f"{SUPPLY_PIN_LAYER} supply shapes: " + ", ".join(
        f"{name} {len(rects)} here, {len(wanted.get(name, []))} in the reference" for name, rects in sorted(own.items())))

    # Compare the obstructed area of each layer
    db = klayout_db()
    layers = sorted({layer for layer, _ in lef["obstructions"]} | {layer for layer, _ in reference["obstructions"]})
    differing = []
    for layer in layers:
        regions = []
        for macro in (lef, reference):
            region = db.Region()
            for name, rect in macro["obstructions"]:
                if name == layer:
                    region.insert(db.Box(*rect))
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            bounds = difference.bbox()
            differing.append(layer)
            report.fail("reference obstructions", f"{layer}: the obstructions differ from the reference's over "
                                                  f"{difference.area() / units / units:.4f} um2 within "
                                                  f"{microns((bounds.left, bounds.bottom, bounds.right, bounds.top), units)}")
    print(f"obstructions: {len(layers) - len(differing)} of {len(layers)} layers cover the same area as in the reference")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB", help="a corner's Liberty model")
    parser.add_argument("--timed", action="append", default=[], metavar="CORNER=TSV",
                        help="that corner's timing table from check_views.tcl")
    parser.add_argument("--netlist", help="the views' netlist")
    parser.add_argument("--lef", required=True, help="the views' abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True, help="the final GDS")
    parser.add_argument("--keepout-def", help="the DEF whose placement blockage is the keep-out (default: --def)")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--reference-lef", help="an abstract that this one must match in pins, supplies and obstructions")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, as the GDS merge reads it")
    parser.add_argument("--skip-timing", action="store_true",
                        help="for tests of the abstract only: leave out the models, timing and netlist")
    parser.add_argument("--top", type=int, default=10, help="how many of the largest differences to print")
    args = parser.parse_args()
    report = Report()
    try:
        models = {}
        corners = {}
        if not args.skip_timing:
            for option, target in ((args.model, models), (args.timed, corners)):
                for item in option:
                    corner, _, path = item.partition("=")
                    if not path or corner in target:
                        raise CheckError(f"cannot read the option '{item}'")
                    target[corner] = path
            if sorted(models) != ["ff", "ss"] or sorted(corners) != ["ff", "ss"]:
                raise CheckError(f"give --model and --timed for ss and ff (got models {sorted(models)}, timing {sorted(corners)})")
            if not args.netlist:
                raise CheckError("give --netlist")
            models = {corner: read_model(path, corner) for corner, path in sorted(models.items())}
            corners = {corner: read_timed(path) for corner, path in sorted(corners.items())}
            netlist_ports = read_netlist_ports(args.netlist)
        layout = read_def(args.layout)
        keepout_path = args.keepout_def or args.layout
        keepout_layout = layout if keepout_path == args.layout else read_def(keepout_path)
        lef = read_lef(args.lef, layout["units"])
        reference = read_lef(args.reference_lef, layout["units"]) if args.reference_lef else None
        tech = read_tech_lef(args.tech_lef)
        layers = opening_layers(tech)
        layer_map = read_layer_map(args.lyt, layers)
    except CheckError as error:
        print(f"check-views: FAIL: {error}")
        return 1
    if args.skip_timing:
        print("== Timing not checked (--skip-timing)")
    else:
        for corner, model in models.items():
            for problem in model["problems"]:
                report.fail(f"model {corner}", problem)
        check_ports(report, netlist_ports, corners, models)
        for corner in ("ss", "ff"):
            check_timing(report, corner, models[corner], corners[corner][1], args.top)

    # Check the abstract, keep-out and pins
    try:
        print("== Keep-out")
        keepout = find_keepout(report, keepout_layout, keepout_path, layout["units"])
        check_abstract(report, lef, layout, keepout, tech)
        if keepout:
            print("GDS layers from the kit: " + ", ".join(
                f"{name} {' '.join(f'{n}/{d}' for n, d in pairs)} ({source})" for name, (pairs, source) in layer_map.items()))
            check_keepout(report, lef, keepout, layout["units"], args.gds, layer_map)
        check_pin_reach(report, lef, layout["die"], layout["units"], tech)
        if reference:
            check_reference(report, lef, reference, layout["units"], args.reference_lef)
    except CheckError as error:
        report.fail("abstract", str(error))
    print("== Result")
    if report.failures:
        sections = {}
        for section, _ in report.failures:
            sections[section] = sections.get(section, 0) + 1
        print("check-views: FAIL: " + ", ".join(f"{count} in {section}" for section, count in sections.items()))
        return 1
    checked = "LEF pins, obstructions and layers, keep-out openings against the GDS, pin reach"
    if reference:
        checked += f", pins, {SUPPLY_PIN_LAYER} supplies and obstructions as in {args.reference_lef}"
    if args.skip_timing:
        print(f"check-views: PASS, timing not checked: {checked}")
    else:
        print(f"check-views: PASS: ports, timing at SS and FF, {checked}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
