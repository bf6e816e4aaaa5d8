#!/usr/bin/env python3
"""Pin-order file of prion_agg against the pins of its DEF."""

import argparse
import os
import re
import sys

SIDES = ("N", "S", "E", "W")


def fail(message):
    print(f"pin_order_check: cannot run: {message}")
    print("pin_order_check: FAIL")
    sys.exit(1)


def read_def(path):
    """Die area and {pin: (x, y)} of every signal pin's centre, in DEF units."""
    die = None
    pins = {}
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path} has no rectangular DIEAREA")
    die = tuple(int(value) for value in match.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            fail(f"pin {name}: expected one shape and one placement, found {len(layers)} and {len(places)}")
        left, bottom, right, top = (int(value) for value in layers[0])
        x, y, orientation = places[0]
        if orientation != "N":
            fail(f"pin {name}: orientation {orientation} is not read by this check")
        pins[name] = (int(x) + (left + right) / 2, int(y) + (bottom + top) / 2)
    return die, pins


def read_order(path):
    """{side: [pin, ...]} in file order."""
    order = {}
    side = None
    with open(path) as order_file:
        for number, raw in enumerate(order_file, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("#"):
                side = line[1:]
                if side not in SIDES:
                    fail(f"{path}:{number}: unknown section {line}")
                if side in order:
                    fail(f"{path}:{number}: section {line} given twice")
                order[side] = []
            elif side is None:
                fail(f"{path}:{number}: pin {line} before the first section")
            else:
                order[side].append(line)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pin_order")
    parser.add_argument("def_file")
    args = parser.parse_args()
    for path in (args.pin_order, args.def_file):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    die, pins = read_def(args.def_file)
    order = read_order(args.pin_order)
    errors = []

    listed = [pin for side in order for pin in order[side]]
    seen = set()
    for pin in listed:
        if pin in seen:
            errors.append(f"{pin} is listed twice")
        seen.add(pin)
    for pin in sorted(seen - set(pins)):
        errors.append(f"{pin} is listed but is no signal pin of the DEF")
    for pin in sorted(set(pins) - seen):
        errors.append(f"{pin} is a pin of the DEF and is not listed")
    for side in SIDES:
        if side not in order:
            errors.append(f"section #{side} is missing")

    # Each pin is on the edge of its section, in order along it:
    # north and south from west to east, east and west from south to north.
    west, south, east, north = die
    for side, names in order.items():
        positions = []
        for pin in names:
            if pin not in pins:
                continue
            x, y = pins[pin]
            distances = {"N": north - y, "S": y - south, "E": east - x, "W": x - west}
            nearest = min(distances, key=distances.get)
            if nearest != side:
                errors.append(f"{pin} is listed under #{side} and lies on the {nearest} edge of the DEF")
            positions.append((pin, x if side in ("N", "S") else y))
        for (first, a), (second, b) in zip(positions, positions[1:]):
            if not a < b:
                errors.append(f"#{side}: {second} at {b} follows {first} at {a}")
        print(f"#{side} {len(names)} pins")

    for error in errors:
        print(f"MISMATCH {error}")
    if errors:
        print(f"pin_order_check: FAIL, {len(errors)} mismatches")
        return 1
    print(f"pin_order_check: PASS, {len(listed)} pins in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
