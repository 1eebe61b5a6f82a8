#!/usr/bin/env python3
# Failing cases of the floorplan check

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "check_floorplan.py")


def component_line(lines, pattern):
    found = [index for index, line in enumerate(lines) if re.match(r"\s*- " + pattern + r" ", line)]
    if len(found) != 1:
        sys.exit(f"bad_floorplan: {len(found)} components match {pattern}")
    return found[0]


def placement_of(line):
    match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+) ;", line)
    if not match:
        sys.exit(f"bad_floorplan: no placement in {line.strip()}")
    return match


def place(line, x, y, orientation=None):
    match = placement_of(line)
    return line[:match.start()] + f"( {x} {y} ) {orientation or match.group(3)} ;" + line[match.end():]


def pin_line(lines, name):
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(f"- {name} + NET")), None)
    if start is None:
        sys.exit(f"bad_floorplan: no pin {name}")
    for index in range(start, len(lines)):
        if re.search(r"\+ (PLACED|FIXED) \(", lines[index]):
            return index
    sys.exit(f"bad_floorplan: pin {name} is not placed")


# Swap two west pins of one bus
def west_out_of_order(lines):
    upper = pin_line(lines, "rx0_q[9]")
    lower = pin_line(lines, "rx0_q[8]")
    first, second = placement_of(lines[upper]), placement_of(lines[lower])
    lines[upper] = place(lines[upper], first.group(1), second.group(2))
    lines[lower] = place(lines[lower], second.group(1), first.group(2))


# Turn one SRAM by 180 degrees in place
def sram_rotated(lines):
    index = component_line(lines, r"\S*u_table\.u_macro")
    match = placement_of(lines[index])
    lines[index] = place(lines[index], match.group(1), match.group(2), "S")


# Mirror one SRAM in place, which turns its pins toward the east
def sram_mirrored(lines):
    index = component_line(lines, r"\S*u_state\.u_macro")
    match = placement_of(lines[index])
    lines[index] = place(lines[index], match.group(1), match.group(2), "FN")


# Swap two SRAMs of the same size between the columns
SWAPPED = {"six_sram": ("u_hist0", "u_hist1"), "four_sram": ("u_hist_lane0", "u_hist_lane1")}


def sram_in_other_column(lines):
    inner_name, edge_name = SWAPPED[PLAN]
    inner = component_line(lines, r"\S*" + inner_name + r"\.u_macro")
    edge = component_line(lines, r"\S*" + edge_name + r"\.u_macro")
    first, second = placement_of(lines[inner]), placement_of(lines[edge])
    lines[inner] = place(lines[inner], second.group(1), second.group(2))
    lines[edge] = place(lines[edge], first.group(1), first.group(2))


# Move one flop to the middle of the inner column's pin channel
def cell_in_channel(lines):
    table = placement_of(lines[component_line(lines, r"\S*u_table\.u_macro")])
    index = next(i for i, line in enumerate(lines) if re.match(r"\s*- \S+ SDFH\w+ \+ PLACED", line))
    lines[index] = place(lines[index], int(table.group(1)) - 5000, int(table.group(2)))


# Widen the die to the 133.920 um of the outline that was sized from the netlist
def die_widened(lines):
    index = next((i for i, line in enumerate(lines) if line.startswith("DIEAREA")), None)
    numbers = re.findall(r"-?\d+", lines[index]) if index is not None else []
    if len(numbers) != 4:
        sys.exit("bad_floorplan: no die area of two corners")
    lines[index] = f"DIEAREA ( {numbers[0]} {numbers[1]} ) ( {int(numbers[0]) + 133920} {numbers[3]} ) ;"


# Shift every row east by half a site
def core_off_grid(lines):
    rows = [i for i, line in enumerate(lines) if line.startswith("ROW ")]
    if not rows:
        sys.exit("bad_floorplan: no rows")
    for index in rows:
        fields = lines[index].split()
        fields[3] = str(int(fields[3]) + 27)
        lines[index] = " ".join(fields)


# Cut the DEF short inside its components
def truncated(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    del lines[start + 100:]


CASES = [
    ("west_out_of_order", west_out_of_order, r"west pin rx0_q\[8\] is out of order"),
    ("sram_rotated", sram_rotated, r"u_table\.u_macro has orientation S, not N"),
    ("sram_mirrored", sram_mirrored, r"u_state\.u_macro has orientation FN, not N"),
    ("sram_in_other_column", sram_in_other_column, r"the inner column.s SRAMs do not share a west edge: u_hist(0|_lane0) at"),
    ("cell_in_channel", cell_in_channel, r"standard cell \S+ \(SDFH\w+\) lies in the pin channel of the inner column"),
    ("die_widened", die_widened, r"die is 133\.920 x [\d.]+ um, [\d.]+ tall to 1 wide, [\d.]+ um of height off 1\.3"),
    ("core_off_grid", core_off_grid, r"core edge at x [\d.]+ um is off the site grid"),
    ("truncated", truncated, r"cannot run: the DEF's COMPONENTS section has no end"),
]


def main():
    parser = argparse.ArgumentParser(description="Derive bad DEFs from a placed one and see the floorplan check fail on each.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--plan", choices=sorted(SWAPPED), default="six_sram")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global PLAN
    PLAN = args.plan

    with open(args.def_file) as handle:
        original = handle.read().split("\n")
    os.makedirs(args.out, exist_ok=True)

    passed = 0
    failed = 0
    for name, damage, expected in CASES:
        lines = list(original)
        damage(lines)
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        print(f"bad_floorplan: {name}: checking {path}", flush=True)
        result = subprocess.run([sys.executable, CHECK, "--def", path, "--settings", args.settings, "--plan", args.plan],
                                capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = re.search(expected, result.stdout)
        if result.returncode == 1 and found:
            passed += 1
            print(f"bad_floorplan: {name}: failed as expected: {found.group(0)}")
        else:
            failed += 1
            print(f"bad_floorplan: {name}: WRONG, exit {result.returncode}, "
                  f"{'message found' if found else 'no message matching ' + expected}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
