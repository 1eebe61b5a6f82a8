# Abeam-CAL GDS merge

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and every LEF given here
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    # Leave out the DEF's placement blockages, which the layer map names no layer for and the mask does not need
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Fill the cells from their GDS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"gds: merged {path}")

    # Keep only what the top cell uses, and check that each cell has a layout
    for other in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(other, -1)
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.bbox().empty())
    unexpected = [name for name in empty if not allowed.search(name)]
    if empty:
        print(f"gds: cells without layout: {' '.join(empty)}")
    if unexpected:
        sys.exit(f"gds: no layout for {' '.join(unexpected)}")

    # Copy the block's pin shapes to drawn metal, since the design rule deck reads only the drawing datatype
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(layout.layer(info.layer, DRAWING_DATATYPE)).insert(shapes)
    print(f"gds: copied {copied} pin shapes to drawn metal")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
