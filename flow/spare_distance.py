# Abeam-CAL distance from the logic to the spare cells

import argparse
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
# Cells that hold no logic: fill, decap, taps and ties
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")


def sizes(lefs):
    found = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Largest distance from a logic cell to the nearest spare cell of each kind.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size = sizes(args.lef)
    units = None
    logic = []
    spares = {}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare-distance: cannot read the component line {line.strip()!r}")
                name, master, x, y, orientation = match.groups()
                if master not in size:
                    sys.exit(f"spare-distance: cell {master} is in no LEF")
                width, height = size[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centre = (int(x) / units + width / 2, int(y) / units + height / 2)
                kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
                if name.startswith(args.prefix):
                    if not NO_LOGIC.match(master):
                        spares.setdefault(kind, []).append(centre)
                elif not NO_LOGIC.match(master) and not master.startswith("fakeram"):
                    logic.append(centre)
    if units is None:
        sys.exit("spare-distance: no UNITS line in the DEF")
    if not spares:
        sys.exit(f"spare-distance: no spare cells named {args.prefix}* in the DEF")
    if not logic:
        sys.exit("spare-distance: no logic cells in the DEF")

    # Manhattan distance from each logic cell to the nearest spare of each kind
    cells = numpy.array(logic)
    rows = []
    for kind in sorted(spares):
        places = numpy.array(spares[kind])
        nearest = numpy.full(len(cells), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(cells - place).sum(axis=1))
        rows.append((kind, len(places), numpy.percentile(nearest, 50), numpy.percentile(nearest, 95), nearest.max()))

    with open(args.out, "w") as handle:
        handle.write(f"# {len(logic)} logic cells, {sum(len(places) for places in spares.values())} spare gates and flops\n")
        handle.write("kind\tspares\tmedian_um\tp95_um\tlargest_um\n")
        for kind, count, median, high, largest in rows:
            handle.write(f"{kind}\t{count}\t{median:.1f}\t{high:.1f}\t{largest:.1f}\n")
    for kind, count, median, high, largest in rows:
        print(f"spare-distance: {kind:8s} {count:3d} spares, median {median:5.1f} um, 95% {high:5.1f} um, largest {largest:5.1f} um")


if __name__ == "__main__":
    main()
