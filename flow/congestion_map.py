#!/usr/bin/env python3
# Abeam-CAL congestion map

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Signal layers with their direction and the platform's track pitch (um)
TRACKS = {
    "M2": ("H", 0.270 / 7), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}
# Bins of the map: upper bound of the usage and colour
BINS = [(0.25, "#f0f0f0"), (0.50, "#c6dbef"), (0.70, "#6baed6"), (0.85, "#fd8d3c"), (1.00, "#e31a1c"), (99.0, "#67000d")]
SRAM = re.compile(r"^fakeram")


def fail(message):
    print(f"congestion: FAIL, {message}")
    sys.exit(1)


def read_lefs(paths):
    """Size of each macro and the signal layers that its obstructions cover."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
            layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
            if size:
                macros[name] = (float(size.group(1)), float(size.group(2)), layers & set(TRACKS))
    return macros


def read_def(path):
    """Database units, die, SRAM boxes and the nets with a pin on each SRAM."""
    units = 0
    die = None
    srams = {}
    nets = collections.defaultdict(set)
    section = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA.*$", text, re.M).group(0))]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orientation in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if SRAM.match(master):
            srams[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if "\nNETS " not in text:
        fail(f"{path} has no NETS section")
    for block in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")[1:]:
        name = block.split()[0]
        head = block.split("+", 1)[0]
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
            instance = instance.replace("\\", "")
            if instance in srams:
                nets[instance].add(name)
    if not units or len(die) != 4 or not srams:
        fail(f"cannot read the units, die and SRAMs of {path}")
    return units, die, srams, nets


def read_guides(path, units):
    """Each net's guide boxes in um, by layer."""
    guides = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in TRACKS:
                guides.append((fields[4], *(int(value) / units for value in fields[:4])))
    if not guides:
        fail(f"no guide on a signal layer in {path}")
    return guides


def main():
    parser = argparse.ArgumentParser(description="Map the global route's use of the signal tracks and sum it over the SRAM channels.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--channel", type=float, default=10.0, help="width of the pin channel west of each SRAM column (um)")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="picture (.png); the summary goes beside it as .txt")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    units, die, srams, sram_nets = read_def(args.def_file)
    guides = read_guides(args.guides, units)
    print(f"congestion: {len(guides)} guide boxes, {len(srams)} SRAMs in {args.def_file}", flush=True)

    # Gcells: the guides' own grid, from their smallest box
    gcell = min(min(box[3] - box[1], box[4] - box[2]) for box in guides)
    x0, y0, x1, y1 = (value / units for value in die)
    columns = int((x1 - x0) / gcell + 0.999)
    rows = int((y1 - y0) / gcell + 0.999)

    # Tracks of each direction in each gcell, less the layers that an SRAM obstructs
    capacity = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
    blocked = [[set() for _ in range(columns)] for _ in range(rows)]
    boxes = {}
    for name, (master, x, y, orientation) in srams.items():
        if master not in macros:
            fail(f"no LEF of {master}")
        width, height, layers = macros[master]
        left, bottom = x / units, y / units
        boxes[name] = (left, bottom, left + width, bottom + height)
        for row in range(int((bottom - y0) / gcell), min(rows, int((bottom + height - y0) / gcell + 0.999))):
            for column in range(int((left - x0) / gcell), min(columns, int((left + width - x0) / gcell + 0.999))):
                blocked[row][column] |= layers
    for row in range(rows):
        for column in range(columns):
            for layer, (direction, pitch) in TRACKS.items():
                if layer not in blocked[row][column]:
                    capacity[direction][row][column] += gcell / pitch

    # Demand: each guide that runs along its layer takes one track in every gcell it crosses
    demand = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}
    for layer, left, bottom, right, top in guides:
        direction = TRACKS[layer][0]
        span = right - left if direction == "H" else top - bottom
        if span < 1.5 * gcell:
            continue
        for row in range(int((bottom - y0) / gcell + 0.01), min(rows, int((top - y0) / gcell + 0.01))):
            for column in range(int((left - x0) / gcell + 0.01), min(columns, int((right - x0) / gcell + 0.01))):
                demand[direction][row][column] += 1

    def usage(row, column):
        return max((demand[d][row][column] / capacity[d][row][column]) if capacity[d][row][column] else
                   (99.0 if demand[d][row][column] else 0.0) for d in "HV")

    def region_usage(box):
        left, bottom, right, top = box
        values = [usage(row, column)
                  for row in range(max(0, int((bottom - y0) / gcell)), min(rows, int((top - y0) / gcell)))
                  for column in range(max(0, int((left - x0) / gcell)), min(columns, int((right - x0) / gcell)))]
        if not values:
            return 0.0, 0.0
        return sum(values) / len(values), max(values)

    # Columns of SRAMs by west edge, their pin channels and the gaps between their SRAMs
    by_column = collections.defaultdict(list)
    for name, box in boxes.items():
        by_column[round(box[0], 1)].append(name)
    lines = [f"Global-route track use, {args.title}" if args.title else "Global-route track use",
             f"gcell {gcell:.3f} um, {columns} x {rows} gcells; use = tracks taken by guides along their layer over the",
             "free tracks of that direction (M2 to M7, less the layers that an SRAM obstructs), the larger of H and V",
             ""]
    everything = [usage(row, column) for row in range(rows) for column in range(columns)]
    over = sum(value > 1.0 for value in everything)
    lines.append(f"die: mean {sum(everything) / len(everything):.2f}, gcells above 0.85: "
                 f"{sum(value > 0.85 for value in everything)}, above 1.00: {over}")
    for west in sorted(by_column):
        names = sorted(by_column[west], key=lambda name: -boxes[name][1])
        channel = (west - args.channel, y0, west, y1)
        mean, worst = region_usage(channel)
        nets = set().union(*(sram_nets[name] for name in names))
        lines.append(f"column at x {west:.3f} um ({', '.join(name.split('.')[-2] for name in names)}): "
                     f"{len(nets)} nets on its SRAMs; pin channel mean {mean:.2f}, worst {worst:.2f}")
        for upper, lower in zip(names, names[1:]):
            gap = (west, boxes[lower][3], max(boxes[upper][2], boxes[lower][2]), boxes[upper][1])
            mean, worst = region_usage(gap)
            lines.append(f"  gap {upper.split('.')[-2]} to {lower.split('.')[-2]}, y {gap[1]:.1f} to {gap[3]:.1f} um: "
                         f"mean {mean:.2f}, worst {worst:.2f}")
    report = "\n".join(lines) + "\n"
    with open(re.sub(r"\.png$", "", args.out) + ".txt", "w") as handle:
        handle.write(report)
    print(report, end="", flush=True)

    # Draw each gcell in the colour of its bin, the SRAMs as outlines
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    outline = layout.layer(100, 0)
    for row in range(rows):
        for column in range(columns):
            value = usage(row, column)
            index = next(index for index, (upper, _) in enumerate(BINS) if value <= upper)
            left = x0 + column * gcell
            bottom = y0 + row * gcell
            top.shapes(layers[index]).insert(db.DBox(left, bottom, left + gcell, bottom + gcell))
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    for box in boxes.values():
        top.shapes(outline).insert(db.DBox(*box))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, colour) in enumerate(BINS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.fill_color = node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(760 * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, 760, height)
    print(f"congestion: {args.out} written; bins up to " + ", ".join(f"{upper:.2f}" for upper, _ in BINS[:-1]) + " and above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
