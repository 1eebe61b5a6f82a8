#!/usr/bin/env python3
"""Abeam-CAL leakage by Vt flavour"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell powers of a run, as signoff/scripts/power.tcl writes them (W)")
    args = parser.parse_args()

    # Sum cells and leakage by the flavour in each master's name
    counts = {name: 0 for name in FLAVOURS.values()}
    leakage = {name: 0.0 for name in FLAVOURS.values()}
    other = 0
    other_leakage = 0.0
    with open(args.cells) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"leakage-vt: FAIL, {args.cells} line {number} has {len(fields)} fields")
            try:
                watts = float(fields[4])
            except ValueError:
                sys.exit(f"leakage-vt: FAIL, {args.cells} line {number}: no leakage figure")
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", fields[1])
            if match:
                flavour = FLAVOURS[match.group(1)]
                counts[flavour] += 1
                leakage[flavour] += watts
            elif fields[1].startswith("fakeram"):
                other += 1
                other_leakage += watts
            else:
                sys.exit(f"leakage-vt: FAIL, {args.cells} line {number}: {fields[1]} has no Vt flavour")
    if not sum(counts.values()):
        sys.exit(f"leakage-vt: FAIL, no standard cell in {args.cells}")

    total = sum(counts.values())
    print(f"leakage at TT of {args.cells}, cells of every kind, fill included")
    print(f"{'flavour':8s} {'cells':>7s} {'share':>7s} {'leakage uW':>11s}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}% {1e6 * leakage[flavour]:11.2f}")
    print(f"{'SRAMs':8s} {other:7d} {'':7s} {1e6 * other_leakage:11.2f}")
    print(f"{'all':8s} {total + other:7d} {'':7s} {1e6 * (sum(leakage.values()) + other_leakage):11.2f}")


if __name__ == "__main__":
    main()
