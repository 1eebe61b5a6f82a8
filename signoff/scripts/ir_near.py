#!/usr/bin/env python3
# Static drop near each SRAM

import argparse
import csv
import os
import re
import sys

SUPPLY_VOLTS = 0.7


def fail(message):
    print(f"ir-near: FAIL, {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_srams(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    boxes = {}
    for name, master, x, y in re.findall(r"- (\S+) (fakeram\S*) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        left, bottom = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = (master, left, bottom, left + sizes[master][0], bottom + sizes[master][1])
    if not boxes:
        fail(f"no SRAM in {path}")
    return boxes


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                fail(f"unreadable line in {path}: {row}")
    if not rows:
        fail(f"no node voltages in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst static drop at each SRAM and at the cells around it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--ir", required=True, help="folder of the sign-off command's drop analysis")
    parser.add_argument("--margin", type=float, default=5.0, help="reach around each SRAM (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = read_srams(args.def_file, macro_sizes(args.lef))
    lines = [f"Static drop at each SRAM and its surroundings within {args.margin:g} um, from {args.ir}", ""]
    lines.append(f"{'SRAM':40s} {'macro':16s} {'VDD at pins':>12s} {'VDD near':>9s} {'VSS at pins':>12s} {'VSS near':>9s}")
    figures = {name: [] for name in boxes}
    for net in ("VDD", "VSS"):
        rows = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        drop = (lambda volts: SUPPLY_VOLTS - volts) if net == "VDD" else (lambda volts: volts)
        worst = max(drop(volts) for _, _, _, volts in rows)
        lines.insert(1, f"{net}: worst drop on the die {100 * worst / SUPPLY_VOLTS:.2f}% over {len(rows)} nodes")
        for name, (master, left, bottom, right, top) in boxes.items():
            pins = [volts for instance, _, _, volts in rows if instance == name]
            near = [volts for instance, x, y, volts in rows
                    if left - args.margin <= x <= right + args.margin and bottom - args.margin <= y <= top + args.margin]
            if not pins or not near:
                fail(f"no {net} node at or near {name}")
            figures[name] += [100 * max(map(drop, pins)) / SUPPLY_VOLTS, 100 * max(map(drop, near)) / SUPPLY_VOLTS]
    for name in sorted(boxes):
        vdd_pins, vdd_near, vss_pins, vss_near = figures[name]
        lines.append(f"{name:40s} {boxes[name][0]:16s} {vdd_pins:11.2f}% {vdd_near:8.2f}% {vss_pins:11.2f}% {vss_near:8.2f}%")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
