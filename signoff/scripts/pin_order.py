#!/usr/bin/env python3
"""Abeam-CAL pin edges and order against a pin file"""

import argparse
import re
import sys


def fail(text):
    print(f"pin-order: FAIL, {text}")
    sys.exit(1)


def read_pin_file(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path} line {number} is not a pin line: {line.strip()}")
            name, direction, edge, layer, x, y = fields
            pins[name] = (direction, edge, layer, float(x), float(y))
    if not pins:
        fail(f"no pins in {path}")
    return pins


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not layer or not place:
            fail(f"{path}: pin {name.group(1)} has no direction, layer or place")
        x, y = (int(value) / scale for value in place.groups())
        edges = [edge for edge, distance in (("west", x - left), ("east", right - x), ("south", y - bottom),
                                             ("north", top - y)) if abs(distance) < 0.5]
        if len(edges) != 1:
            fail(f"{path}: pin {name.group(1)} at {x:.3f} {y:.3f} is on no single edge of the die")
        pins[name.group(1)] = (direction.group(1).lower(), edges[0], layer.group(1), x, y)
    if not pins:
        fail(f"no signal pins in {path}")
    return pins


def edge_order(pins, edge):
    # West and east run north to south, north and south west to east
    along = (lambda item: -item[1][4]) if edge in ("west", "east") else (lambda item: item[1][3])
    return [name for name, _ in sorted((item for item in pins.items() if item[1][1] == edge), key=along)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="pin file whose edges, layers and order the layout keeps")
    args = parser.parse_args()

    kept = read_pin_file(args.pins)
    layout = read_def_pins(args.def_path)
    print(f"pin-order: {len(layout)} pins of {args.def_path} against {len(kept)} of {args.pins}", flush=True)
    missing = sorted(set(kept) - set(layout))
    extra = sorted(set(layout) - set(kept))
    if missing or extra:
        fail(f"pins missing {missing[:5]} and extra {extra[:5]}")
    for name, (direction, edge, layer, _, _) in sorted(kept.items()):
        have = layout[name]
        if (have[0], have[1], have[2]) != (direction, edge, layer):
            fail(f"{name} is {have[0]} on the {have[1]} edge in {have[2]}, not {direction} on the {edge} edge in {layer}")
    for edge in ("west", "north", "east", "south"):
        want = edge_order(kept, edge)
        have = edge_order(layout, edge)
        for index, (first, second) in enumerate(zip(want, have)):
            if first != second:
                fail(f"{edge} edge: pin {index} is {second}, expected {first}")
        if want:
            print(f"pin-order: {edge} edge, {len(want)} pins in order")
    print(f"pin-order: PASS, every pin on its edge and layer, in order")


if __name__ == "__main__":
    main()
