#!/usr/bin/env python3
# Abeam-CAL toggles by unit

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

WINDOW = re.compile(r"^power window: stim lines (\d+) to (\d+), (\d+) cycles, from (\d+) ps to (\d+) ps$")


def read_window(log):
    window = None
    with open(log) as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                window = tuple(int(value) for value in match.groups())
    if window is None:
        raise power_units.CheckError(f"{log} has no power window line")
    return window


def count_toggles(vcd, begin, end):
    """Bit changes of each net in the window, by net name."""
    names = {}
    widths = {}
    values = {}
    toggles = collections.Counter()
    time = 0
    with open(vcd) as handle:
        for line in handle:
            if line.startswith("$var"):
                fields = line.split()
                if len(fields) < 6:
                    raise power_units.CheckError(f"{vcd}: unparsed line: {line.strip()}")
                names.setdefault(fields[3], []).append(fields[4].replace("\\", ""))
                widths[fields[3]] = int(fields[2])
            elif line.startswith("$enddefinitions"):
                break
        if not names:
            raise power_units.CheckError(f"{vcd} declares no nets")
        for line in handle:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
                new = line[0]
            elif head == "b":
                value, code = line[1:].split()
                new = value
            elif head == "$" or not line.strip():
                continue
            else:
                raise power_units.CheckError(f"{vcd}: unparsed line: {line.strip()}")
            old = values.get(code)
            values[code] = new
            if old is None or time <= begin or time > end:
                continue
            if widths[code] == 1:
                toggles[code] += old != new
            else:
                width = widths[code]
                old, new = old.rjust(width, "0"), new.rjust(width, "0")
                toggles[code] += sum(1 for a, b in zip(old, new) if a != b)
    by_net = collections.Counter()
    for code, count in toggles.items():
        for name in names[code]:
            by_net[name] += count
    return by_net, set(name for group in names.values() for name in group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--workload", nargs=2, metavar=("VCD", "LOG"), required=True)
    parser.add_argument("--partial", nargs=2, metavar=("VCD", "LOG"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = power_units.attribute(args.connectivity, args.clocks)
    rates = {}
    for run in ("workload", "partial"):
        vcd, log = getattr(args, run)
        _, _, cycles, begin, end = read_window(log)
        print(f"power-toggles: counting {vcd}, {cycles} cycles from {begin} to {end} ps")
        by_net, declared = count_toggles(vcd, begin, end)
        driven = {net for net in design.drivers}
        missing = driven - declared
        if len(missing) > 0.01 * len(driven):
            raise power_units.CheckError(f"{vcd} lacks {len(missing)} of the {len(driven)} driven nets")
        rates[run] = {net: by_net.get(net, 0) / cycles for net in driven}

    # Sum the toggle rates of the nets by the units of their drivers
    units = collections.defaultdict(lambda: [0.0, 0.0, 0, 0])
    steady = []
    for net, (cell, _) in design.drivers.items():
        full = rates["workload"][net]
        partial = rates["partial"][net]
        for unit, share in design.share_of[cell].items():
            units[unit][0] += share * full
            units[unit][1] += share * partial
            units[unit][2] += share
            if full > 0 and partial >= 0.9 * full:
                units[unit][3] += share
        if full > 0.01 and partial >= 0.9 * full and design.clock_side.get(cell) is None:
            steady.append((partial, net, cell, design.cells[cell], max(design.share_of[cell], key=design.share_of[cell].get)))

    lines = [
        "Toggles of abeam_cal's nets by unit, per clk cycle of each power window",
        "",
        f"full:    {args.workload[0]}",
        f"partial: {args.partial[0]}",
        "",
        "Each net counts for the units of its driver, shared as in the power table. steady nets are nets",
        "whose partial rate is at least 90% of their full-load rate.",
        "",
        f"{'unit':44} {'nets':>6} {'full':>9} {'partial':>9} {'ratio':>6} {'steady':>6}",
    ]
    for unit in power_units.UNIT_ORDER + [power_units.PORTS, power_units.CLOCK_ABOVE, power_units.CLOCK_GATES,
                                          power_units.CLOCK_BELOW]:
        full, partial, nets, steady_nets = units.get(unit, [0.0, 0.0, 0, 0])
        ratio = f"{100 * partial / full:5.1f}%" if full else "   -  "
        lines.append(f"{unit:44} {nets:6.0f} {full:9.2f} {partial:9.2f} {ratio} {steady_nets:6.0f}")
    lines += ["", "Busiest steady nets outside the clock tree (toggles per cycle in the partial run)", ""]
    for partial, net, cell, master, unit in sorted(steady, reverse=True)[:25]:
        lines.append(f"{partial:6.3f}  {net:40} {cell:50} {master:26} {unit}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power-toggles: table written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (power_units.CheckError, OSError, ValueError, KeyError) as error:
        print(f"power-toggles: FAIL, {error}")
        sys.exit(1)
