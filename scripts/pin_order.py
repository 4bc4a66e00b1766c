#!/usr/bin/env python3
"""Pin order on a derivative die"""

import argparse
import math
import shlex
import sys
from fractions import Fraction

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}

# Routing tracks from the die origin, in um, by the coordinate they fix
TRACKS = {
    "M4": ("y", Fraction("0.012"), Fraction("0.048")),
    "M5": ("x", Fraction("0.012"), Fraction("0.048")),
}
SMALLEST_SPACING = 2
CORNER = "5.0"

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SKIPPED_CLAUSES = ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.ports = [[[], None]]
        self.port_seen = False

    @property
    def signal(self):
        return self.use not in SUPPLY_USES


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}

    def along(self, edge, point):
        """Distance of a point from the start of its edge, west to east or south to north."""
        return point[0] - self.die[0] if ALONG[edge] == "x" else point[1] - self.die[1]

    def length(self, edge):
        return self.die[2] - self.die[0] if ALONG[edge] == "x" else self.die[3] - self.die[1]

    def edge_of(self, rect):
        """The one die edge that a shape touches, or None."""
        x1, y1, x2, y2 = rect
        touched = [edge for edge, touches in (("west", x1 <= self.die[0]), ("east", x2 >= self.die[2]),
                                              ("south", y1 <= self.die[1]), ("north", y2 >= self.die[3]))
                   if touches]
        return touched[0] if len(touched) == 1 else None

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.signal}

    def shape(self, name):
        """Layer, absolute rectangle and centre of a signal pin."""
        pin = self.pins[name]
        shapes, place = pin.ports[0]
        layer, (x1, y1, x2, y2) = shapes[0]
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        corners = [turn(x1, y1), turn(x2, y2)]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        rect = (min(xs), min(ys), max(xs), max(ys))
        centre = (Fraction(rect[0] + rect[2], 2), Fraction(rect[1] + rect[3], 2))
        return layer, rect, centre


def numbers(words, count, where):
    try:
        return [int(word) for word in words[:count]]
    except ValueError:
        raise DefError(f"{where}: expected {count} integers in {' '.join(words)}") from None


def point_pairs(words, where):
    """Integer pairs written as ( x y ), with * repeating the last value."""
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{where}: unparsed point in {' '.join(words)}")
        values = []
        for word in words[index + 1:index + 3]:
            if word == "*" and points:
                values.append(points[-1][len(values)])
            else:
                values.extend(numbers([word], 1, where))
        points.append(tuple(values))
        index += 4
    return points, words[index:]


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: unparsed pin statement {' '.join(tokens[:6])}")
    pin = Pin(tokens[1].replace("\\", ""))
    where = f"{where}, pin {pin.name}"
    clauses = []
    for token in tokens[2:]:
        if token == "+":
            clauses.append([])
        elif not clauses:
            raise DefError(f"{where}: unparsed word {token}")
        else:
            clauses[-1].append(token)

    for clause in clauses:
        keyword, rest = (clause[0], clause[1:]) if clause else ("", [])
        if keyword in SKIPPED_CLAUSES or keyword.startswith("ANTENNA"):
            continue
        if keyword == "USE":
            pin.use = rest[0] if rest else ""
        elif keyword == "PORT":
            if pin.port_seen:
                pin.ports.append([[], None])
            pin.port_seen = True
        elif keyword == "LAYER":
            if not rest:
                raise DefError(f"{where}: LAYER without a name")
            layer, rest = rest[0], rest[1:]
            while rest[:1] and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points, rest = point_pairs(rest, where)
            if len(points) != 2 or rest:
                raise DefError(f"{where}: unparsed LAYER shape {' '.join(clause)}")
            (x1, y1), (x2, y2) = points
            pin.ports[-1][0].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("POLYGON", "VIA"):
            pin.ports[-1][0].append((keyword, None))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, rest = point_pairs(rest, where)
            if len(points) != 1 or len(rest) != 1 or rest[0] not in ORIENTATIONS:
                raise DefError(f"{where}: unparsed placement {' '.join(clause)}")
            pin.ports[-1][1] = (points[0][0], points[0][1], rest[0])
        elif keyword == "UNPLACED":
            pin.ports[-1][1] = None
        else:
            raise DefError(f"{where}: unknown clause + {' '.join(clause)}")
    return pin


def read_def(path):
    """UNITS, DIEAREA and PINS of a DEF, reading no further than END PINS."""
    layout = Layout(path)
    statement = None
    declared = None
    pins_text = []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot open {path}: {error.strerror}") from None

    with handle:
        for number, line in enumerate(handle, 1):
            if pins_text:
                words = line.split()
                if words[:2] == ["END", "PINS"]:
                    ended = True
                    break
                pins_text.append(line)
                continue
            if statement is not None:
                statement += " " + line
                if ";" in line:
                    layout.die = die_area(statement, path)
                    statement = None
                continue
            start = line.lstrip()[:8]
            if start.startswith("UNITS"):
                words = line.split()
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4:
                    raise DefError(f"{path}:{number}: unparsed UNITS line")
                layout.units = numbers(words[3:], 1, f"{path}:{number}")[0]
            elif start.startswith("DIEAREA"):
                statement = line
                if ";" in line:
                    layout.die = die_area(statement, path)
                    statement = None
            elif start.startswith("PINS"):
                words = line.split()
                if words[0] != "PINS":
                    continue
                if len(words) != 3 or words[2] != ";":
                    raise DefError(f"{path}:{number}: unparsed PINS line")
                declared = numbers(words[1:], 1, f"{path}:{number}")[0]
                pins_text.append("")

    if layout.units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line before PINS")
    if layout.die is None:
        raise DefError(f"{path} has no DIEAREA before PINS")
    if declared is None:
        raise DefError(f"{path} has no PINS section")
    if not ended:
        raise DefError(f"{path} ends inside PINS, before END PINS")

    text = "".join(pins_text)
    statements = [part.split() for part in text.split(";")]
    if statements and statements[-1]:
        raise DefError(f"{path}: the last pin of PINS has no closing ;")
    for tokens in statements[:-1]:
        pin = parse_pin(tokens, str(path))
        if pin.name in layout.pins:
            raise DefError(f"{path}: pin {pin.name} is given twice")
        layout.pins[pin.name] = pin
    if len(layout.pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(layout.pins)} were read")

    for pin in layout.signal_pins().values():
        shapes = [shape for port in pin.ports for shape in port[0]]
        if len(pin.ports) != 1 or len(shapes) != 1 or shapes[0][1] is None:
            raise DefError(f"{path}: signal pin {pin.name} has {len(pin.ports)} ports and {len(shapes)} shapes, "
                           "where this check takes one rectangle")
    return layout


def die_area(statement, path):
    words = statement.replace(";", " ").split()
    points, rest = point_pairs(words[1:], f"{path}, DIEAREA")
    if len(points) < 2 or rest:
        raise DefError(f"{path}: unparsed DIEAREA {' '.join(words)}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def track_of(layout, layer):
    """Coordinate fixed by the layer's tracks, and their offset and pitch in DEF units."""
    if layer not in TRACKS:
        return None
    axis, offset, pitch = TRACKS[layer]
    origin = layout.die[0] if axis == "x" else layout.die[1]
    return axis, origin + offset * layout.units, pitch * layout.units


def edges_of(layout):
    """Signal pins by edge, in order along it, with the pins that touch no single edge."""
    edges = {edge: [] for edge in EDGES}
    stray = []
    for name in layout.signal_pins():
        if layout.pins[name].ports[0][1] is None:
            stray.append((name, "not placed"))
            continue
        layer, rect, centre = layout.shape(name)
        edge = layout.edge_of(rect)
        if edge is None:
            stray.append((name, "on no single edge"))
            continue
        edges[edge].append((layout.along(edge, centre), name))
    for pins in edges.values():
        pins.sort()
    return edges, stray


def um(value, units, digits):
    return f"{float(Fraction(value) / units):.{digits}f}"


def write(args):
    try:
        reference = read_def(args.reference)
    except DefError as error:
        sys.exit(f"pin_order: {error}")
    units = reference.units
    print(f"pin_order: {args.reference}: {len(reference.pins)} pins, die "
          f"{um(reference.length('south'), units, 3)} x {um(reference.length('west'), units, 3)} um", flush=True)
    edges, stray = edges_of(reference)
    if stray:
        sys.exit(f"pin_order: reference pin {stray[0][0]} is {stray[0][1]}")

    # Size the new die in reference units
    width = Fraction(args.die_width) * units
    height = Fraction(args.die_height) * units
    if width.denominator != 1 or height.denominator != 1:
        sys.exit(f"pin_order: the die {args.die_width} x {args.die_height} um is off the {units} units grid")
    die = (0, 0, int(width), int(height))
    corner = Fraction(args.corner) * units
    new = Layout("new die")
    new.units, new.die = units, die

    lines = [
        "# Pin plan of the compact die",
        "",
        "# Written by scripts/pin_order.py from release 1.1's final DEF with",
        f"# {shlex.join(['scripts/pin_order.py'] + sys.argv[1:])}",
    ]
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        layers = {reference.shape(name)[0] for _, name in pins}
        if len(layers) != 1:
            sys.exit(f"pin_order: the {edge} edge has pins on {', '.join(sorted(layers))}, where one layer is planned")
        layer = layers.pop()
        track = track_of(new, layer)
        if track is None or track[0] != ALONG[edge]:
            sys.exit(f"pin_order: the {edge} edge's pins are on {layer}, whose tracks do not run across it")
        _, offset, pitch = track
        offset -= die[0] if ALONG[edge] == "x" else die[1]

        # Keep the reference's closest spacing, rounded up to whole tracks
        gaps = [later[0] - earlier[0] for earlier, later in zip(pins, pins[1:])]
        spacing = max([SMALLEST_SPACING * pitch] + ([min(gaps)] if gaps else []))
        spacing = math.ceil(spacing / pitch) * pitch

        # Scale along the edge and snap to the nearest track
        scale = Fraction(new.length(edge)) / reference.length(edge)
        targets = [offset + math.floor((place * scale - offset) / pitch + Fraction(1, 2)) * pitch
                   for place, _ in pins]
        lowest = offset + math.ceil((corner - offset) / pitch) * pitch
        highest = offset + math.floor((new.length(edge) - corner - offset) / pitch) * pitch

        # Push later pins along, then back from the far corner if needed
        places = []
        for target in targets:
            place = max(target, lowest)
            if places:
                place = max(place, places[-1] + spacing)
            places.append(place)
        for index in reversed(range(len(places))):
            limit = highest if index == len(places) - 1 else places[index + 1] - spacing
            places[index] = min(places[index], limit)
        if places[0] < lowest:
            sys.exit(f"pin_order: the {edge} edge cannot hold its {len(pins)} pins at {um(spacing, units, 3)} um "
                     f"between {um(lowest, units, 3)} and {um(highest, units, 3)} um")
        moved = sum(place != target for place, target in zip(places, targets))

        lines += ["", f"# {edge.capitalize()} edge"]
        for place, (_, name) in zip(places, pins):
            _, (x1, y1, x2, y2), (x, y) = reference.shape(name)
            if edge == "west":
                x, y = x - reference.die[0], place
            elif edge == "east":
                x, y = die[2] - (reference.die[2] - x), place
            elif edge == "south":
                x, y = place, y - reference.die[1]
            else:
                x, y = place, die[3] - (reference.die[3] - y)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{um(x, units, 4)} {um(y, units, 4)}}} "
                         f"-pin_size {{{um(x2 - x1, units, 3)} {um(y2 - y1, units, 3)}}}")
        smallest = min((later - earlier for earlier, later in zip(places, places[1:])), default=0)
        print(f"pin_order: {edge}: {len(pins)} pins on {layer}, {ALONG[edge]} {um(places[0], units, 3)} to "
              f"{um(places[-1], units, 3)} um, closest {um(smallest, units, 3)} um, "
              f"{moved} moved off their scaled track", flush=True)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {sum(line.startswith('place_pin') for line in lines)} pins written to {args.out}")


def check(args):
    try:
        print(f"pin_order: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file)
        print(f"pin_order: reading {args.reference}", flush=True)
        reference = read_def(args.reference)
    except DefError as error:
        print(f"pin_order: FAIL ({error})")
        sys.exit(1)

    expected, stray = edges_of(reference)
    if stray:
        print(f"pin_order: FAIL (reference pin {stray[0][0]} is {stray[0][1]})")
        sys.exit(1)
    placed = {name: layout.shape(name) for name, pin in layout.signal_pins().items() if pin.ports[0][1]}
    failed = 0

    def report(edge, kind, wrong, detail):
        nonlocal failed
        failed += bool(wrong)
        print(f"{'FAIL' if wrong else 'PASS'}  {edge} {kind}: {detail}", flush=True)

    for edge in EDGES:
        names = [name for _, name in expected[edge]]
        if not names:
            continue

        # Present and placed
        missing = [name for name in names if name not in placed]
        first = ""
        if missing:
            first = f", first {missing[0]} ({'not placed' if missing[0] in layout.pins else 'missing'})"
        report(edge, "present", missing, f"{len(names) - len(missing)} of {len(names)} pins placed{first}")
        names = [name for name in names if name in placed]

        # Same edge of its own die
        wrong = [(name, layout.edge_of(placed[name][1])) for name in names]
        wrong = [(name, found) for name, found in wrong if found != edge]
        first = f", first {wrong[0][0]} on {wrong[0][1] or 'no single edge'}" if wrong else ""
        report(edge, "edge", wrong, f"{len(names) - len(wrong)} of {len(names)} on the {edge} edge{first}")

        # Same layer
        reference_layer = {name: reference.shape(name)[0] for name in names}
        wrong = [name for name in names if placed[name][0] != reference_layer[name]]
        first = f", first {wrong[0]} on {placed[wrong[0]][0]} for {reference_layer[wrong[0]]}" if wrong else ""
        report(edge, "layer", wrong, f"{len(names) - len(wrong)} of {len(names)} on their reference layer{first}")

        # Centre on a track of its layer
        wrong = []
        for name in names:
            layer, _, centre = placed[name]
            track = track_of(layout, layer)
            if track is None:
                wrong.append((name, f"{layer} has no known tracks"))
                continue
            axis, offset, pitch = track
            value = centre[0] if axis == "x" else centre[1]
            remainder = (value - offset) % pitch
            if min(remainder, pitch - remainder) > 1:
                wrong.append((name, f"{axis} {um(value, layout.units, 4)} um is "
                                    f"{um(remainder, layout.units, 4)} um past a {layer} track"))
        first = f", first {wrong[0][0]} ({wrong[0][1]})" if wrong else ""
        report(edge, "track", wrong, f"{len(names) - len(wrong)} of {len(names)} on a track{first}")

        # Order along the edge
        rank = {name: index for index, name in enumerate(names)}
        found = sorted((layout.along(edge, placed[name][2]), name) for name in names
                       if layout.edge_of(placed[name][1]) == edge)
        pair = next(((earlier, later) for earlier, later in zip(found, found[1:])
                     if earlier[0] == later[0] or rank[earlier[1]] > rank[later[1]]), None)
        axis = ALONG[edge]
        detail = f"{len(found)} pins in the reference order along {axis}"
        if pair:
            (place, name), (next_place, next_name) = pair
            detail = (f"{name} at {axis} {um(place, layout.units, 4)} um comes before {next_name} at "
                      f"{um(next_place, layout.units, 4)} um, where the reference has them the other way"
                      if place != next_place else
                      f"{name} and {next_name} share {axis} {um(place, layout.units, 4)} um")
        report(edge, "order", pair, detail)

    # Signal pins that the reference lacks
    extra = sorted(set(layout.signal_pins()) - set(reference.signal_pins()))
    report("all", "extra", extra, f"{len(extra)} signal pins not in the reference" +
           (f", first {extra[0]}" if extra else ""))

    if failed:
        print(f"pin_order: FAIL ({failed} checks)")
        sys.exit(1)
    print("pin_order: PASS")


def main():
    parser = argparse.ArgumentParser(description="Plan and check the pin order of a derivative die.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write place_pin commands for a new die")
    writer.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    writer.add_argument("--die-width", required=True, help="new die width, um")
    writer.add_argument("--die-height", required=True, help="new die height, um")
    writer.add_argument("--corner", default=CORNER, help="smallest distance of a pin from a die corner, um")
    writer.add_argument("--out", required=True, help="Tcl file to write")
    checker = commands.add_parser("check", help="check a layout's pins against the reference order")
    checker.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    checker.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
