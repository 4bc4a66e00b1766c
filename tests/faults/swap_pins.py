#!/usr/bin/env python3
"""Two pins swapped along an edge"""

import argparse
import re
import sys
from pathlib import Path

RING_INPUT = re.compile(r"ring_frame\[\d+\]|ring_valid")
PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\b[^;]*;")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SHAPE = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"swap_pins: {message}")


def edge_of(x, y, shape, die):
    """The one die edge that a pin's shape touches, for unrotated pins."""
    x1, y1, x2, y2 = shape
    touched = [edge for edge, touches in (("west", x + x1 <= die[0]), ("east", x + x2 >= die[2]),
                                          ("south", y + y1 <= die[1]), ("north", y + y2 >= die[3])) if touches]
    return touched[0] if len(touched) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the layout DEF, relative")
    parser.add_argument("--pins", nargs=2, metavar="PIN", help="two pins on one edge (default ring_frame[0] "
                                                                "and the next ring input above it)")
    args = parser.parse_args()
    if args.layout.is_absolute():
        fail("give the DEF as a relative path, so that only this copy is damaged")
    print(f"swap_pins: reading {args.layout}", flush=True)
    text = args.layout.read_text()

    # Find the die and the PINS section
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;\s*$(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not die or not section:
        fail(f"{args.layout} has no DIEAREA or no PINS section")
    die = tuple(int(value) for value in die.groups())

    # Read each signal pin's place and edge
    pins = {}
    for match in PIN.finditer(text, section.start(1), section.end(1)):
        body = match.group(0)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", body):
            continue
        place = PLACE.search(body)
        shape = SHAPE.search(body)
        if not place or not shape:
            continue
        x, y = int(place[1]), int(place[2])
        edge = edge_of(x, y, tuple(int(value) for value in shape.groups()), die)
        pins[match[1].replace("\\", "")] = (x, y, edge, match.start() + place.start(1), match.start() + place.end(2))

    # Pick the pair
    if args.pins:
        first, second = args.pins
        for name in args.pins:
            if name not in pins:
                fail(f"{args.layout} has no placed signal pin {name}")
        if pins[first][2] is None or pins[first][2] != pins[second][2]:
            fail(f"{first} and {second} are not on one edge")
        if pins[first][:2] == pins[second][:2]:
            fail(f"{first} and {second} share a location")
    else:
        first = "ring_frame[0]"
        if first not in pins or pins[first][2] != "west":
            fail(f"{args.layout} has no {first} on the west edge")
        above = sorted((y, name) for name, (x, y, edge, _, _) in pins.items()
                       if edge == "west" and RING_INPUT.fullmatch(name) and y > pins[first][1])
        if not above:
            fail(f"no ring input lies above {first} on the west edge")
        second = above[0][1]

    # Swap their places, the later one in the file first
    edits = sorted(((pins[first][3], pins[first][4], pins[second]), (pins[second][3], pins[second][4], pins[first])),
                   reverse=True)
    for start, end, (x, y, _, _, _) in edits:
        text = text[:start] + f"{x} {y}" + text[end:]
    args.layout.write_text(text)
    print(f"swap_pins: moved {first} from ({pins[first][0]}, {pins[first][1]}) to "
          f"({pins[second][0]}, {pins[second][1]}) and {second} the other way, on the {pins[first][2]} edge",
          flush=True)


if __name__ == "__main__":
    main()
