#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import bisect
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

# targets of the plan
UTILIZATION = 0.54
ASPECT_RATIO = 1.3
# SRAM columns of each plan, west to east and each north to south
PLANS = {
    "six_sram": {
        "inner": ["u_hist0", "u_table", "u_hist2"],
        "edge": ["u_hist1", "u_state", "u_hist3"],
    },
    "four_sram": {
        "inner": ["u_hist_lane0", "u_table"],
        "edge": ["u_state", "u_hist_lane1"],
    },
}
COLUMNS = PLANS["six_sram"]
SRAM_ORIENTATION = "N"
WEST_ORDER = [
    "rx0_i", "rx0_q", "cx0_i", "cx0_q",
    "rx1_i", "rx1_q", "cx1_i", "cx1_q",
    "rx_valid", "rx_first", "rx_chirp", "cx_valid", "cx_first", "cx_chirp",
]
NORTH_PORTS = ["hclk", "hresetn", "ahb_*", "irq"]
SOUTH_PORTS = ["clk", "rst_n", "pn_*", "scan_*", "test_mode"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SCAN_FLOP = "SDFH"
SCAN_CHAINS = 16
CLOCK_PORTS = ["clk", "hclk"]
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1\b")


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Source the settings in Tcl and print each variable on one line
SETTINGS_DUMP = """
source [lindex $argv 0]
foreach name [lsort [info vars]] {
    if {![array exists $name]} {
        puts "$name\t[regsub -all {\s+} [string trim [set $name]] { }]"
    }
}
"""


def read_settings(path):
    """The variables of a settings file, as the flow's Tcl sets them."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    try:
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            script.write(SETTINGS_DUMP)
            script.flush()
            result = subprocess.run(["tclsh", script.name, path], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"tclsh could not read {path}: {error}")
    if result.returncode:
        raise CannotRun(f"{path} does not source: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def setting(settings, name, kind=str):
    if name not in settings:
        raise CannotRun(f"flow settings lack {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise CannotRun(f"setting {name} is not a {kind.__name__}: {settings[name]}")


def read_lef(paths):
    """Sizes, classes and pin directions of the LEF macros and sites."""
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(\s+\w+)?", body)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(0).split()[1:]),
                "pins": pins,
            }
    return macros, sites


def read_registers(paths):
    """Library cells with a flip-flop or latch that is not a clock gate."""
    registers = set()
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", text, re.S | re.M):
            body = match.group(2)
            if re.search(r"^\s*(ff|latch)\s*\(", body, re.M) and "clock_gating_integrated_cell" not in body:
                registers.add(match.group(1))
    if not registers:
        raise CannotRun("the Liberty files name no register")
    return registers


def unescape(name):
    return name.replace("\\", "")


def section(lines, name):
    """The statements of one DEF section, each joined from its lines up to ';'."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise CannotRun(f"the DEF has no {name} section")
    statements = []
    current = []
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line == f"END {name}":
            if current:
                raise CannotRun(f"DEF line {number + 1}: unfinished statement in {name}")
            return statements
        current.append(line)
        if line.endswith(";"):
            statements.append((number + 1, " ".join(current)))
            current = []
    raise CannotRun(f"the DEF's {name} section has no end")


def transform(rect, location, orientation, size=(0, 0)):
    """Place a shape given relative to a pin or cell origin."""
    x0, y0, x1, y1 = rect
    width, height = size
    turned = {
        "N": (x0, y0, x1, y1),
        "S": (-x1, -y1, -x0, -y0),
        "FN": (-x1, y0, -x0, y1),
        "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1),
        "E": (y0, -x1, y1, -x0),
        "FW": (y0, x0, y1, x1),
        "FE": (-y1, -x1, -y0, -x0),
    }
    if orientation not in turned:
        raise CannotRun(f"unknown orientation {orientation}")
    a, b, c, d = turned[orientation]
    return (a + location[0], b + location[1], c + location[0], d + location[1])


def read_def(path):
    lines = read_text(path).split("\n")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    for number, line in enumerate(lines, 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise CannotRun(f"DEF line {number}: unparsed die area: {line}")
            design["die"] = tuple(numbers)
        elif line.startswith("ROW "):
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
            if not match:
                raise CannotRun(f"DEF line {number}: unparsed row: {line}")
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        elif line.startswith("COMPONENTS "):
            break
    if "dbu" not in design or "die" not in design or not design["rows"]:
        raise CannotRun("the DEF lacks its units, die area or rows")

    placement = re.compile(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for number, text in section(lines, "COMPONENTS"):
        match = placement.match(text)
        if not match:
            raise CannotRun(f"DEF line {number}: unplaced or unparsed component: {text[:120]}")
        name, master, status, x, y, orientation = match.groups()
        design["components"][unescape(name)] = {
            "master": master, "status": status, "x": int(x), "y": int(y), "orientation": orientation,
        }

    for number, text in section(lines, "PINS"):
        head = re.match(r"^- (\S+) \+ NET (\S+)", text)
        if not head:
            raise CannotRun(f"DEF line {number}: unparsed pin: {text[:120]}")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        shapes = []
        for port in text.split("+ PORT")[1:]:
            where = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not where or not layers:
                raise CannotRun(f"DEF line {number}: pin {head.group(1)} has an unplaced or unparsed port")
            location = (int(where.group(2)), int(where.group(3)))
            for layer, *corners in layers:
                shapes.append((layer, transform(tuple(map(int, corners)), location, where.group(4))))
        if not shapes:
            raise CannotRun(f"DEF line {number}: pin {head.group(1)} has no placed shape")
        design["pins"][unescape(head.group(1))] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    for number, text in section(lines, "NETS"):
        head = re.match(r"^- (\S+)", text)
        if not head:
            raise CannotRun(f"DEF line {number}: unparsed net: {text[:120]}")
        body = text.split(" + ", 1)[0]
        design["nets"][unescape(head.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)
        ]
    return design


# Report each check as it runs
class Checker:
    def __init__(self):
        self.failed = []

    def run(self, name, function, *args):
        print(f"check {name}: running", flush=True)
        try:
            faults, notes = function(*args)
        except CannotRun as error:
            faults, notes = [f"cannot run: {error}"], []
        for note in notes:
            print(f"  {note}")
        for fault in faults[:12]:
            print(f"  FAIL {fault}")
        if len(faults) > 12:
            print(f"  FAIL ... and {len(faults) - 12} more")
        print(f"check {name}: {'FAIL' if faults else 'pass'}", flush=True)
        if faults:
            self.failed.append(name)


def micron(design, value):
    return value / design["dbu"]


def cell_box(design, macros, name):
    component = design["components"][name]
    master = macros[component["master"]]
    size = (round(master["width"] * design["dbu"]), round(master["height"] * design["dbu"]))
    if component["orientation"] in ("W", "E", "FW", "FE"):
        size = size[::-1]
    return (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotRun(f"no LEF site {site}")
        width, height = (round(size * design["dbu"]) for size in sites[site])
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def srams(design, macros):
    found = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            found[name] = component
    return found


def corners(settings, name):
    try:
        values = [float(value) for value in setting(settings, name).split()]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise CannotRun(f"setting {name} is not a lower-left and upper-right corner in um: {settings[name]}")
    return values


def check_settings(settings):
    faults = []
    if abs(setting(settings, "utilization", float) - UTILIZATION) > 1e-6:
        faults.append(f"utilization is {settings['utilization']}, the plan has {UTILIZATION}")
    die = corners(settings, "die_area")
    core = corners(settings, "core_area")
    if not (die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]):
        faults.append(f"core_area {settings['core_area']} reaches outside die_area {settings['die_area']}")
    if setting(settings, "macro_orientation") != "R0":
        faults.append(f"macro_orientation is {settings['macro_orientation']}, not R0")
    for name in ("utilization_tolerance", "macro_channel", "macro_halo"):
        if setting(settings, name, float) <= 0:
            faults.append(f"{name} is {settings[name]}")
    notes = [f"die {settings['die_area']} um, core {settings['core_area']} um",
             f"utilization {settings['utilization']} within {settings['utilization_tolerance']}, "
             f"channel {settings['macro_channel']} um, halo {settings['macro_halo']} um"]
    return faults, notes


def check_utilization(design, macros, sites, settings):
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if missing:
        raise CannotRun(f"no LEF size for {', '.join(missing[:5])}")
    core = core_box(design, sites)
    core_area = micron(design, core[2] - core[0]) * micron(design, core[3] - core[1])
    areas = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0}
    for component in design["components"].values():
        master = macros[component["master"]]
        kind = "SRAMs" if master["class"].startswith("BLOCK") else "taps" if "WELLTAP" in master["class"] or "ENDCAP" in master["class"] else "cells"
        areas[kind] += master["width"] * master["height"]
    used = sum(areas.values()) / core_area
    tolerance = setting(settings, "utilization_tolerance", float)
    notes = [", ".join(f"{kind} {area:.1f} um2" for kind, area in areas.items()) + f" over a core of {core_area:.1f} um2",
             f"utilization {100 * used:.2f}% against {100 * UTILIZATION:.0f}% +- {100 * tolerance:.1f}%"]
    faults = []
    if abs(used - UTILIZATION) > tolerance:
        faults.append(f"utilization {100 * used:.2f}% is off {100 * UTILIZATION:.0f}% by more than {100 * tolerance:.1f}%")
    return faults, notes


def check_outline(design, sites, settings):
    row_sites = {row[0] for row in design["rows"]}
    if len(row_sites) != 1 or not row_sites <= set(sites):
        raise CannotRun(f"the rows use the sites {', '.join(sorted(row_sites))}, not one site of the LEF")
    site_width, row_height = sites[row_sites.pop()]
    step_x = round(site_width * design["dbu"])
    step_y = round(row_height * design["dbu"])
    die = design["die"]
    core = core_box(design, sites)
    faults = []

    # Hold both outlines to the settings
    for label, box, name in (("die", die, "die_area"), ("core", core, "core_area")):
        wanted = tuple(round(value * design["dbu"]) for value in corners(settings, name))
        if box != wanted:
            faults.append(f"{label} corners {' '.join(f'{micron(design, v):.3f}' for v in box)} um "
                          f"differ from {name} {settings[name]}")
    if not (die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]):
        faults.append("the rows reach outside the die")

    # Keep the core corners on the site and row grid of the die
    for x in (core[0], core[2]):
        if (x - die[0]) % step_x:
            faults.append(f"core edge at x {micron(design, x):.3f} um is off the site grid ({site_width} um)")
    for y in (core[1], core[3]):
        if (y - die[1]) % step_y:
            faults.append(f"core edge at y {micron(design, y):.3f} um is off the row grid ({row_height} um)")

    # Hold the die to 1.3 tall to 1 wide within one row and one site
    width = micron(design, die[2] - die[0])
    height = micron(design, die[3] - die[1])
    slack = row_height + ASPECT_RATIO * site_width
    if abs(height - ASPECT_RATIO * width) > slack:
        faults.append(f"die is {width:.3f} x {height:.3f} um, {height / width:.4f} tall to 1 wide, "
                      f"{abs(height - ASPECT_RATIO * width):.3f} um of height off {ASPECT_RATIO} "
                      f"against one placement step of {slack:.3f} um")
    notes = [f"die {width:.3f} x {height:.3f} um ({width * height:.1f} um2), {height / width:.4f} tall to 1 wide",
             f"core {micron(design, core[2] - core[0]):.3f} x {micron(design, core[3] - core[1]):.3f} um "
             f"from {micron(design, core[0]):.3f} {micron(design, core[1]):.3f}, "
             f"{(core[2] - core[0]) // step_x} sites by {(core[3] - core[1]) // step_y} rows"]
    return faults, notes


def check_columns(design, macros, sites, settings):
    faults = []
    notes = []
    core = core_box(design, sites)
    found = srams(design, macros)
    if len(found) != sum(len(names) for names in COLUMNS.values()):
        faults.append(f"{len(found)} SRAMs in the DEF, the plan has {sum(len(n) for n in COLUMNS.values())}")
    step_x = round(setting(settings, "macro_x_step", float) * design["dbu"])
    channel = round(setting(settings, "macro_channel", float) * design["dbu"])
    columns = {}
    for column, names in COLUMNS.items():
        boxes = []
        for name in names:
            matching = [inst for inst in found if name in inst.split(".")]
            if len(matching) != 1:
                faults.append(f"{name}: {len(matching)} SRAM instances match")
                continue
            box = cell_box(design, macros, matching[0])
            boxes.append((name, box))
            notes.append(f"{column:5s} {matching[0]:28s} at {micron(design, box[0]):8.3f} {micron(design, box[1]):8.3f} "
                         f"{found[matching[0]]['orientation']}")
            if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
                faults.append(f"{name} is not inside the core")
        for (upper, upper_box), (lower, lower_box) in zip(boxes, boxes[1:]):
            if lower_box[3] > upper_box[1]:
                faults.append(f"{lower} is not south of {upper} in the {column} column")
        if boxes and len({box[0] for _, box in boxes}) != 1:
            faults.append(f"the {column} column's SRAMs do not share a west edge: "
                          + ", ".join(f"{name} at {micron(design, box[0]):.3f}" for name, box in boxes))
        columns[column] = boxes
    edge = columns.get("edge", [])
    inner = columns.get("inner", [])
    for name, box in edge:
        if not 0 <= core[2] - box[2] < step_x:
            faults.append(f"{name} in the edge column is {micron(design, core[2] - box[2]):.3f} um off the core's east edge")
    if edge and inner:
        edge_west = min(box[0] for _, box in edge)
        for name, box in inner:
            if box[2] > edge_west - channel:
                faults.append(f"{name} in the inner column leaves no pin channel before the edge column")
    return faults, notes


def check_orientation(design, macros):
    faults = []
    for name, component in sorted(srams(design, macros).items()):
        if component["orientation"] != SRAM_ORIENTATION:
            faults.append(f"{name} has orientation {component['orientation']}, not {SRAM_ORIENTATION} (R0)")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {component['status']}, not FIXED")
    return faults, [f"{len(srams(design, macros))} SRAMs"]


def check_keepouts(design, macros, sites, settings):
    faults = []
    core = core_box(design, sites)
    channel = round(setting(settings, "macro_channel", float) * design["dbu"])
    halo = round(setting(settings, "macro_halo", float) * design["dbu"])
    found = srams(design, macros)
    zones = []
    for name in found:
        box = cell_box(design, macros, name)
        zones.append((f"halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for column, names in COLUMNS.items():
        west = [cell_box(design, macros, inst)[0] for inst in found if set(names) & set(inst.split("."))]
        if west:
            zones.append((f"pin channel of the {column} column", (min(west) - channel, core[1], min(west), core[3])))
    cells = [name for name, component in design["components"].items() if name not in found]
    # Sort the cells by x once so that each zone scans only its own stretch
    cells.sort(key=lambda name: design["components"][name]["x"])
    starts = [design["components"][name]["x"] for name in cells]
    widest = round(max(macros[design["components"][name]["master"]]["width"] for name in cells) * design["dbu"])
    notes = []
    for zone, box in zones:
        inside = []
        for index in range(bisect.bisect_left(starts, box[0] - widest), bisect.bisect_left(starts, box[2])):
            if overlap(cell_box(design, macros, cells[index]), box):
                inside.append(cells[index])
        notes.append(f"{zone}: {micron(design, box[0]):.3f} {micron(design, box[1]):.3f} "
                     f"{micron(design, box[2]):.3f} {micron(design, box[3]):.3f}, {len(inside)} cells")
        for name in inside:
            faults.append(f"standard cell {name} ({design['components'][name]['master']}) lies in the {zone}")
    return faults, notes


def bus_bits(pins, name):
    bits = []
    for pin in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    if not bits:
        return [name] if name in pins else []
    return [pin for _, pin in sorted(bits, reverse=True)]


def matches(patterns, name):
    base = name.split("[")[0]
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), base) for pattern in patterns)


def pin_side(design, pin):
    die = design["die"]
    sides = set()
    for _, rect in pin["shapes"]:
        if rect[0] <= die[0]:
            sides.add("west")
        if rect[2] >= die[2]:
            sides.add("east")
        if rect[1] <= die[1]:
            sides.add("south")
        if rect[3] >= die[3]:
            sides.add("north")
    return sides


def check_pins(design):
    faults = []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    west = []
    for name in WEST_ORDER:
        bits = bus_bits(signals, name)
        if not bits:
            faults.append(f"no port {name}")
        west.extend(bits)
    for name in west:
        if pin_side(design, signals[name]) != {"west"}:
            faults.append(f"{name} is not on the west edge")
    height = {name: min(rect[1] for _, rect in signals[name]["shapes"]) for name in west}
    for upper, lower in zip(west, west[1:]):
        if height[lower] >= height[upper]:
            faults.append(f"west pin {lower} is out of order: not south of {upper}")
    for side, patterns in (("north", NORTH_PORTS), ("south", SOUTH_PORTS)):
        for pattern in patterns:
            if not any(matches([pattern], name) for name in signals):
                faults.append(f"no port matches {pattern}")
        for name, pin in signals.items():
            if matches(patterns, name) and pin_side(design, pin) != {side}:
                faults.append(f"{name} is not on the {side} edge")
    for name in signals:
        if name not in west and not matches(NORTH_PORTS + SOUTH_PORTS, name):
            faults.append(f"port {name} has no edge in the plan")
    return faults, [f"{len(west)} west pins north to south, {len(signals) - len(west)} north and south"]


def layer_range(value):
    match = re.fullmatch(r"(M\d+)-(M\d+)", value.strip())
    if not match:
        raise CannotRun(f"unparsed layer range {value}")
    low, high = (int(layer[1:]) for layer in match.groups())
    return [f"M{index}" for index in range(low, high + 1)]


def check_layers(design, settings):
    faults = []
    for name, pin in design["pins"].items():
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if not layers <= set(SUPPLY_LAYERS):
                faults.append(f"supply pin {name} is on {', '.join(sorted(layers - set(SUPPLY_LAYERS)))}")
        elif not layers <= set(SIGNAL_LAYERS):
            faults.append(f"signal pin {name} is on {', '.join(sorted(layers - set(SIGNAL_LAYERS)))}")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        tops = [{layer for layer, _ in pin["shapes"]} for pin in supplies.values() if pin["use"] == use]
        if not tops:
            faults.append(f"no {use.lower()} pin")
        elif not all(SUPPLY_LAYERS[-1] in layers for layers in tops):
            faults.append(f"a {use.lower()} pin has no {SUPPLY_LAYERS[-1]} shape")
    for name in ("signal_layers", "clock_layers"):
        outside = set(layer_range(setting(settings, name))) - set(SIGNAL_LAYERS)
        if outside:
            faults.append(f"{name} {settings[name]} reach {', '.join(sorted(outside))}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if setting(settings, name) not in SIGNAL_LAYERS:
            faults.append(f"{name} {settings[name]} is not a signal layer")
    notes = [f"signals on {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}, supply pins "
             + ", ".join(f"{name} on {'/'.join(sorted({layer for layer, _ in pin['shapes']}))}" for name, pin in supplies.items())]
    return faults, notes


def check_scan_flops(design, registers):
    faults = []
    count = 0
    for name, component in design["components"].items():
        if component["master"] in registers:
            count += 1
            if not component["master"].startswith(SCAN_FLOP):
                faults.append(f"register {name} is a {component['master']}, not a scan flop")
    if not count:
        faults.append("no register in the DEF")
    return faults, [f"{count} registers"]


class Netlist:
    """Drivers and loads of the DEF's nets, by the LEF's pin directions."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[inst, pin] = net
                if inst == "PIN":
                    outward = design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    master = macros[design["components"][inst]["master"]]
                    outward = master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT"
                if outward:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def follow(self, inst):
        """The output net of a buffer, inverter or clock gate."""
        outputs = [pin for pin, (direction, use) in self.macros[self.master(inst)]["pins"].items()
                   if direction == "OUTPUT" and use == "SIGNAL"]
        return self.net_of.get((inst, outputs[0])) if len(outputs) == 1 else None

    def passes(self, inst):
        return re.match(r"(BUF|INV|HB)", self.master(inst)) is not None

    def clock_of(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin
            if self.passes(inst):
                net = self.net_of.get((inst, "A"))
            elif self.master(inst).startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            else:
                return None
        return None

    def next_in_chain(self, net):
        """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif self.passes(inst) and self.follow(inst):
                    todo.append(self.follow(inst))
        return found


def check_chains(design, macros, stitched_only=False):
    netlist = Netlist(design, macros)
    flops = [name for name, c in design["components"].items() if c["master"].startswith(SCAN_FLOP)]
    stitched = [name for name in flops if (name, "SI") in netlist.net_of]
    if not stitched:
        if stitched_only:
            return [f"no SI pin of the {len(flops)} scan flops is connected"], []
        return [], [f"no SI pin of the {len(flops)} scan flops is connected yet: the chain rules wait for stitching"]
    faults = []
    notes = []
    on_chain = {}
    for index in range(SCAN_CHAINS):
        start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            faults.append(f"scan_in[{index}] drives nothing")
            continue
        chain = []
        net = start
        while True:
            reached = netlist.next_in_chain(net)
            if len(reached) != 1:
                faults.append(f"chain {index} forks or breaks after {chain[-1] if chain else f'scan_in[{index}]'}: "
                              f"{len(reached)} scan inputs follow")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if inst in on_chain:
                faults.append(f"{inst} is on chains {on_chain[inst]} and {index}")
                break
            on_chain[inst] = index
            chain.append(inst)
            net = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
        if not chain:
            continue
        clocks = {netlist.clock_of(flop) for flop in chain}
        if None in clocks or not clocks <= set(CLOCK_PORTS):
            faults.append(f"chain {index} has flops whose clock does not trace to {' or '.join(CLOCK_PORTS)}")
        elif len(clocks) > 1:
            faults.append(f"chain {index} crosses from {' to '.join(sorted(clocks))}")
        if SYNC_FIRST_STAGE.search(chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        notes.append(f"chain {index}: {len(chain)} flops on {'/'.join(sorted(c for c in clocks if c))}")
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", choices=sorted(PLANS), default="six_sram", help="the level's SRAM columns")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--full-scan", action="store_true",
                        help="check only that every register is a scan flop on a stitched chain, as in a finished layout")
    args = parser.parse_args()

    global COLUMNS
    COLUMNS = PLANS[args.plan]
    checker = Checker()
    print(f"floorplan: reading {args.settings} and {args.def_file}, plan {args.plan}", flush=True)
    try:
        settings = read_settings(args.settings)
        flavours = setting(settings, "vt_flavours").split()
        sram_masters = setting(settings, "sram_masters").split()
        lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
        lefs += [os.path.join(args.platform, "lef", f"{master}.lef") for master in sram_masters]
        macros, sites = read_lef(lefs)
        liberty = []
        for vt in flavours:
            found = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no sequential Liberty file for {vt}VT")
            liberty.append(found[0])
        registers = read_registers(liberty)
        design = read_def(args.def_file)
    except CannotRun as error:
        print(f"check inputs: FAIL cannot run: {error}")
        print("floorplan: FAILED")
        return 1
    print(f"floorplan: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets", flush=True)

    if args.full_scan:
        checker.run("scan flops", check_scan_flops, design, registers)
        checker.run("scan chains", check_chains, design, macros, True)
        if checker.failed:
            print(f"full-scan: FAIL {', '.join(checker.failed)}")
            return 1
        print("full-scan: every register is a scan flop on a chain")
        return 0

    checker.run("settings", check_settings, settings)
    checker.run("utilization", check_utilization, design, macros, sites, settings)
    checker.run("outline", check_outline, design, sites, settings)
    checker.run("columns", check_columns, design, macros, sites, settings)
    checker.run("orientation", check_orientation, design, macros)
    checker.run("keep-outs", check_keepouts, design, macros, sites, settings)
    checker.run("pin sides", check_pins, design)
    checker.run("layers", check_layers, design, settings)
    checker.run("scan flops", check_scan_flops, design, registers)
    checker.run("scan chains", check_chains, design, macros)

    if checker.failed:
        print(f"floorplan: FAILED {', '.join(checker.failed)}")
        return 1
    print("floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
