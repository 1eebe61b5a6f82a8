#!/usr/bin/env python3
"""Abeam-CAL cells and area by unit"""

import argparse
import collections
import glob
import os
import re
import sys

# Output pins of the kit's cells and the SRAMs; every other pin is a load
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
# Units whose blocks are counted apart
SPLIT_UNITS = ("u_lane0", "u_lane1", "u_est")


def cell_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                areas[name] = float(found.group(1)) * float(found.group(2))
                name = None
    if not areas:
        sys.exit(f"unit-cells: FAIL, no cell sizes in {lef_dir}")
    return areas


def read_netlist(path, prefix, areas):
    cells = {}
    text = open(path).read()
    for found in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.S | re.M):
        master, name, body = found.groups()
        if master not in areas:
            continue
        name = name.lstrip("\\")
        if prefix and name.startswith(prefix):
            name = name[len(prefix):]
        cells[name] = (master, re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if not cells:
        sys.exit(f"unit-cells: FAIL, no cells read from {path}")
    return cells


def named_unit(name):
    parts = name.split(".")
    if name.startswith("_") or len(parts) < 2:
        return None
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def count(cells, areas):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net.strip()].append(name)

    # Give a logic cell the unit that most of the cells it drives belong to
    units = {}

    def unit_of(name):
        if name in units:
            return units[name]
        unit = named_unit(name)
        if unit:
            units[name] = unit
            return unit
        units[name] = None
        votes = collections.Counter()
        for pin, net in cells[name][1]:
            if pin in OUTPUT_PINS:
                for load in loads.get(net.strip(), []):
                    votes[unit_of(load)] += 1
        votes.pop(None, None)
        units[name] = votes.most_common(1)[0][0] if votes else "ports"
        return units[name]

    sys.setrecursionlimit(200000)
    numbers = collections.Counter()
    area = collections.Counter()
    for name, (master, pins) in cells.items():
        unit = "SRAMs" if master.startswith("fakeram") else unit_of(name)
        numbers[unit] += 1
        area[unit] += areas[master]
    return numbers, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the reference level")
    parser.add_argument("netlist", help="synthesized netlist to compare")
    parser.add_argument("--base-prefix", default="")
    parser.add_argument("--prefix", default="", help="instance path of abeam_cal in the netlist, such as u_cal.")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    areas = cell_areas(args.lef_dir)
    print(f"unit-cells: {args.base} against {args.netlist}", flush=True)
    base_numbers, base_area = count(read_netlist(args.base, args.base_prefix, areas), areas)
    numbers, area = count(read_netlist(args.netlist, args.prefix, areas), areas)

    print(f"{'unit':28s} {'base':>8s} {'cells':>8s} {'ratio':>6s} {'base um2':>9s} {'um2':>9s} {'ratio':>6s}")
    for unit in sorted(set(base_numbers) | set(numbers)):
        ratio = numbers[unit] / base_numbers[unit] if base_numbers[unit] else 0.0
        area_ratio = area[unit] / base_area[unit] if base_area[unit] else 0.0
        print(f"{unit:28s} {base_numbers[unit]:8d} {numbers[unit]:8d} {ratio:6.3f} "
              f"{base_area[unit]:9.1f} {area[unit]:9.1f} {area_ratio:6.3f}")
    base_total = sum(base_numbers.values())
    total = sum(numbers.values())
    print(f"{'all':28s} {base_total:8d} {total:8d} {total / base_total:6.3f} "
          f"{sum(base_area.values()):9.1f} {sum(area.values()):9.1f} {sum(area.values()) / sum(base_area.values()):6.3f}")


if __name__ == "__main__":
    main()
