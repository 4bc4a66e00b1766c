#!/usr/bin/env python3
"""Pin plan of a layout"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SUPPLY_LAYER = "M7"


def fail(message):
    sys.exit(f"pin_plan: {message}")


def read_pins(path):
    """Each pin's use and its shapes in absolute nm, by name."""
    units = None
    pins = {}
    inside = False
    name = None
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    if name:
                        pins[name] = text
                    name = match.group(1).replace("\\", "")
                    text = line
                else:
                    text += line
    if name:
        pins[name] = text
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not pins:
        fail(f"{path} has no pins")
    scale = 1000 / units
    result = {}
    for name, body in pins.items():
        place = PLACE.search(body)
        if not place:
            fail(f"pin {name} of {path} is not placed")
        if place.group(4) != "N":
            fail(f"pin {name} of {path} has orientation {place.group(4)}, which this script does not turn")
        x, y = int(place.group(2)), int(place.group(3))
        use = "SIGNAL"
        if match := re.search(r"\+\s+USE\s+(\S+)", body):
            use = match.group(1)
        shapes = sorted((layer, round((x + int(x1)) * scale), round((y + int(y1)) * scale),
                         round((x + int(x2)) * scale), round((y + int(y2)) * scale))
                        for layer, x1, y1, x2, y2 in LAYER.findall(body))
        result[name] = (use, shapes)
    return result


def write_plan(pins, path):
    """One place_pin line a signal pin, from its single shape."""
    lines = ["# Pin plan of release 1.1", "",
             "# Written by scripts/pin_plan.py --write-tcl from release 1.1's final DEF", ""]
    for name in sorted(pins):
        use, shapes = pins[name]
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes, where the plan takes one")
        layer, x1, y1, x2, y2 = shapes[0]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x1 + x2) / 2000:.4f} {(y1 + y2) / 2000:.4f}}} "
                     f"-pin_size {{{(x2 - x1) / 1000:.3f} {(y2 - y1) / 1000:.3f}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_plan: {len(lines) - 4} signal pins written to {path}")


def compare(pins, reference):
    """Signal pins by name, layer, shape and place, supply pins by their top shapes."""
    failed = 0
    signal = lambda table: {name: shapes for name, (use, shapes) in table.items() if use not in ("POWER", "GROUND")}
    supply = lambda table: {name: [shape for shape in shapes if shape[0] == SUPPLY_LAYER]
                            for name, (use, shapes) in table.items() if use in ("POWER", "GROUND")}
    for label, ours, theirs in (("signal", signal(pins), signal(reference)),
                                (f"supply {SUPPLY_LAYER}", supply(pins), supply(reference))):
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        moved = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
        passed = not (missing or extra or moved)
        failed += not passed
        shapes = sum(len(shapes) for shapes in ours.values())
        print(f"{'PASS' if passed else 'FAIL'}  {label} pins: {len(ours)} pins, {shapes} shapes; "
              f"{len(missing)} missing, {len(extra)} extra, {len(moved)} differ")
        for name in moved[:10]:
            print(f"      {name}: {ours[name][:3]} against {theirs[name][:3]}")
        for name in missing[:10]:
            print(f"      {name}: missing")
        for name in extra[:10]:
            print(f"      {name}: not in the reference")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--write-tcl", help="write place_pin commands for the signal pins")
    parser.add_argument("--reference", help="DEF whose pins must be equal")
    args = parser.parse_args()
    pins = read_pins(args.layout)
    if args.write_tcl:
        write_plan(pins, args.write_tcl)
    if args.reference:
        print(f"pin_plan: pins of {args.layout} against {args.reference}")
        if compare(pins, read_pins(args.reference)):
            sys.exit(1)


if __name__ == "__main__":
    main()
