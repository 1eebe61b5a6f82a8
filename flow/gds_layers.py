# Abeam-CAL GDS comparison by layer

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyt):
    """Layer names by (layer, datatype), from the layer map of the kit's technology file"""
    with open(lyt) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"gds-layers: no layer map in {lyt}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds-layers: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds-layers: {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Cells of the kit's libraries and the SRAMs, as opposed to the via cells of the routing
LIBRARY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$|^fakeram")


def library_cells(layout):
    return [cell.cell_index() for cell in layout.each_cell() if LIBRARY_CELL.search(cell.name)]


def placements(layout, top):
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if LIBRARY_CELL.search(name):
            found.append((name, str(instance.dcplx_trans)))
    return sorted(found)


def wiring(layout, top, layer, datatype):
    """Shapes of a layer in the top cell and its via cells, leaving the library cells out"""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(library_cells(layout))
    region = db.Region(shapes)
    return region, region.count()


def main():
    parser = argparse.ArgumentParser(description="Compare the top cell of two GDS files layer by layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the kit's layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyt)
    base, base_top = read(args.base)
    eco, eco_top = read(args.eco)
    print(f"gds-layers: {args.base} ({base_top.name}) against {args.eco} ({eco_top.name})")

    # Compare the wiring, layer by layer
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()}
                  | {(info.layer, info.datatype) for info in eco.layer_infos()})
    rows = []
    changed = []
    for layer, datatype in keys:
        regions = []
        counts = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            region, count = wiring(layout, top, layer, datatype)
            regions.append(region)
            counts.append(count)
        difference = (regions[0] ^ regions[1]).area() * base.dbu * base.dbu
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        state = "changed" if difference > 0 or counts[0] != counts[1] else "same"
        if state == "changed":
            changed.append(name)
        rows.append((name, f"{layer}/{datatype}", counts[0], counts[1], difference, state))

    # Compare the placed cells
    same_cells = placements(base, base_top) == placements(eco, eco_top)

    with open(args.out, "w") as handle:
        handle.write("layer\tgds\tshapes_base\tshapes_eco\txor_area_um2\tstate\n")
        for name, number, before, after, difference, state in rows:
            handle.write(f"{name}\t{number}\t{before}\t{after}\t{difference:.4f}\t{state}\n")
        handle.write(f"# placed cells: {'same' if same_cells else 'DIFFER'}\n")
        handle.write(f"# changed layers: {' '.join(changed) if changed else 'none'}\n")
    print(f"gds-layers: placed cells {'same' if same_cells else 'DIFFER'}")
    print(f"gds-layers: changed layers: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
