# Abeam-CAL picture of the units

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order, with the first parts of the instance names that they hold
UNITS = [
    ("lane 0 (u_lane0)", "#e6194b", ("u_lane0",)),
    ("lane 1 (u_lane1)", "#f58231", ("u_lane1",)),
    ("estimator (u_est)", "#3cb44b", ("u_est",)),
    ("history (u_history)", "#4363d8", ("u_history",)),
    ("AHB and registers", "#911eb4", ("u_ahb", "u_bridge", "u_csr")),
    ("slot control and code", "#f032e6", ("u_slot", "u_pn")),
    ("other logic", "#9a6324", ()),
    ("spare cells", "#00c8c8", ()),
    ("clock tree", "#222222", ()),
    ("SRAMs", "#a9a9a9", ()),
]
NAMES = [unit[0] for unit in UNITS]
OTHER = NAMES.index("other logic")
SPARE = NAMES.index("spare cells")
CLOCK_TREE = NAMES.index("clock tree")
SRAM = NAMES.index("SRAMs")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Nets wider than this (resets, scan enable) and scan inputs say nothing of where a cell belongs.
MAX_FANOUT = 32
UNNAMED_ROUNDS = 30


def fail(message):
    sys.exit(f"picture: {message}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    units = 0
    die = None
    components = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if match:
                    components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                                     match.group(5))
            elif section == "nets":
                if line.startswith("    - "):
                    net = {"pins": [], "open": True, "clock": False}
                    nets.append(net)
                if net and net["open"]:
                    head = line.split("+", 1)[0].split(";", 1)[0]
                    net["pins"] += [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if "USE CLOCK" in line:
                        net["clock"] = True
                    if "+" in line or ";" in line:
                        net["open"] = False
    if not units or not die or not components or not nets:
        fail(f"cannot read the units, die, components and nets of {path}")
    return units, die, components, nets


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block's cells coloured by unit, with a legend.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=760)
    parser.add_argument("--start", help="DEF of the layout that an ECO started from; cells it lacks are drawn as added")
    parser.add_argument("--used", help="spare report of an ECO; the spare cells that it took are drawn apart")
    parser.add_argument("--prefix", default="", help="instance path of abeam_cal in the design, such as u_cal.")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components, nets = read_def(args.def_file)
    print(f"picture: read {args.def_file}, {len(components)} components and {len(nets)} nets", flush=True)

    # Name each cell's unit from its instance name, an SRAM by the unit around it
    unit_of = {}
    parent_of = {}
    for name, (master, x, y, orientation) in components.items():
        if SKIPPED.match(master):
            continue
        plain = name[len(args.prefix):] if args.prefix and name.startswith(args.prefix) else name
        first = plain.split(".", 1)[0] if "." in plain else ""
        named = next((index for index, unit in enumerate(UNITS) if first in unit[2]), None)
        if master.startswith("fakeram"):
            unit_of[name] = SRAM
            parent_of[name] = named
        elif name.startswith(("clkbuf", "clkload")):
            unit_of[name] = CLOCK_TREE
        elif name.startswith("spare_"):
            unit_of[name] = SPARE
        elif named is not None:
            unit_of[name] = named
        elif first.startswith("u_"):
            unit_of[name] = OTHER
        else:
            unit_of[name] = None

    # Give each unnamed cell the unit that most of its neighbours on small nets have
    neighbours = collections.defaultdict(list)
    for net in nets:
        cells = [instance for instance, pin in net["pins"] if instance in unit_of and pin not in ("SI", "SE")]
        if net["clock"] or len(cells) > MAX_FANOUT:
            continue
        for cell in cells:
            neighbours[cell] += [other for other in cells if other != cell]
    for _ in range(UNNAMED_ROUNDS):
        found = {}
        for cell, unit in unit_of.items():
            if unit is not None:
                continue
            votes = collections.Counter()
            for other in neighbours[cell]:
                other_unit = parent_of.get(other) if unit_of.get(other) == SRAM else unit_of.get(other)
                if other_unit is not None and other_unit not in (CLOCK_TREE, SPARE):
                    votes[other_unit] += 1
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
    # Mark the cells that an ECO added
    if args.start:
        _, _, start_components, _ = read_def(args.start)
        UNITS.append(("added by the ECO", "#00c8c8", ()))
        added = len(UNITS) - 1
        for name in unit_of:
            if name not in start_components:
                unit_of[name] = added
        print(f"picture: {sum(unit == added for unit in unit_of.values())} cells are not in {args.start}", flush=True)
    # Mark the spare cells that an ECO took
    if args.used:
        with open(args.used) as handle:
            taken = [line.split("\t")[2] for line in handle if not line.startswith(("#", "signal")) and line.strip()]
        missing = [name for name in taken if name not in unit_of]
        if not taken or missing:
            sys.exit(f"picture: {args.used} names no spare cell of the layout, or unknown ones: {missing[:3]}")
        UNITS.append(("spares taken by the ECO", "#ffe119", ()))
        for name in taken:
            unit_of[name] = len(UNITS) - 1
        print(f"picture: {len(taken)} spare cells taken by the ECO", flush=True)
    counts = collections.Counter(OTHER if unit is None else unit for unit in unit_of.values())
    print(f"picture: {sum(unit is None for unit in unit_of.values())} cells without a named neighbour")
    print("picture: cells by unit: " + ", ".join(f"{UNITS[index][0]} {counts[index]}" for index in range(len(UNITS))), flush=True)

    # Draw the die, each cell on its unit's layer, and the legend to the east
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("abeam_cal")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    x0, y0, x1, y1 = die
    top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
    for name, unit in unit_of.items():
        master, x, y, orientation = components[name]
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        # Draw spare cells at least 2 um wide, so that a cluster shows at the picture's scale
        if unit is not None and unit >= SPARE and unit != CLOCK_TREE and unit != SRAM:
            box = box.enlarged(max(0, units - width // 2), max(0, units - height // 2))
        top.shapes(layers[OTHER if unit is None else unit]).insert(box)

    row = (y1 - y0) // 22
    left = x1 + row
    generator = db.TextGenerator.default_generator()

    # Name each SRAM along its long side
    for name, unit in unit_of.items():
        if unit != SRAM:
            continue
        master, x, y, orientation = components[name]
        width, height = (round(value * units) for value in sizes[master])
        glyphs = generator.text(name.split(".")[-2].removeprefix("u_"), layout.dbu, row * layout.dbu * 0.6)
        box = glyphs.bbox()
        top.shapes(text).insert(glyphs.transformed(db.Trans(db.Trans.R90, x + width // 2 + box.height() // 2,
                                                              y + height // 2 - box.width() // 2)))
    for index, (label, colour, _) in enumerate(UNITS):
        bottom = y1 - (index + 1) * row * 3 // 2
        top.shapes(layers[index]).insert(db.Box(left, bottom, left + row, bottom + row))
        glyphs = generator.text(label, layout.dbu, row * layout.dbu * 0.8)
        top.shapes(text).insert(glyphs.moved(left + row * 3 // 2, bottom + row // 10))
    caption = generator.text(f"{(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um", layout.dbu, row * layout.dbu * 0.7)
    top.shapes(text).insert(caption.moved(left, y0 + row // 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (label, colour, _) in enumerate(UNITS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("101/0", 0x000000), ("100/0", 0x000000)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 0 if source == "101/0" else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    total = top.bbox()
    height = round(args.width * total.height() / total.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
