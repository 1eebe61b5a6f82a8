# Abeam-CAL GDS read-back

import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    sys.exit(f"views: {message}")


def lef_macro(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{path} holds no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body.group(1), re.M)
    if not size:
        fail(f"the macro {macro} of {path} has no SIZE")

    # Layers of each pin's first port, by use
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
        layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(2), re.M)))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    if not pins:
        fail(f"the macro {macro} of {path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


# Names of the kit's layers by layer and datatype, from the technology's LEF/DEF map and the layer properties
def kit_layers(lyt, lyp):
    names = {}
    try:
        technology = tree.parse(lyt).getroot()
        properties = tree.parse(lyp).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"cannot read the kit's layer files: {error}")
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map.text or ""):
            names[(int(layer), int(datatype))] = name
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            names.setdefault(key, " ".join((entry.findtext("name") or "").split()[3:]) or f"{key[0]}/{key[1]}")
    if not names:
        fail(f"no layers in {lyt} and {lyp}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Read the block's GDS back against its LEF and the kit's layer map.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--top", default="abeam_cal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    size, pins = lef_macro(args.lef, args.top)
    names = kit_layers(args.lyt, args.lyp)
    by_name = {name: key for key, name in names.items()}
    print(f"views: read {args.lef}, {args.top} of {size[0]:.3f} x {size[1]:.3f} um with {len(pins)} pins, "
          f"and {len(names)} layers of the kit's map", flush=True)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    faults = []

    # One top cell, named as the block, as large as the LEF
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"the top cells are {' '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}; faults: {'; '.join(faults)}")
    box = top.dbbox()
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - size[0]) > 1e-6 or abs(box.height() - size[1]) > 1e-6:
        faults.append(f"{args.top} spans ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um, "
                      f"where the LEF has {size[0]:.3f} x {size[1]:.3f}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    print(f"views: read {args.gds}, top cell {' '.join(tops)}, {layout.cells()} cells, "
          f"{box.width():.3f} x {box.height():.3f} um, cells without shapes: {' '.join(empty) or 'none'}", flush=True)

    # Every layer known to the kit's map
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            used[(info.layer, info.datatype)] = shapes
    for key, shapes in sorted(used.items()):
        if key not in names:
            faults.append(f"layer {key[0]}/{key[1]} ({shapes} shapes) is not in the kit's layer map")

    # The metals drawn, and each LEF pin layer's pin shapes and labels in the top cell
    for metal in [f"M{level}" for level in range(1, 10)]:
        if used.get(by_name.get(metal), 0) == 0:
            faults.append(f"no shapes on {metal} ({'/'.join(map(str, by_name.get(metal, ('?', '?'))))})")
    labels = {}
    pin_layers = {}
    for name, (use, layers) in pins.items():
        for layer in layers:
            pin_layers.setdefault(layer, []).append(name)
    for layer, names_on_layer in sorted(pin_layers.items()):
        pin_key = by_name.get(f"{layer}.PIN")
        label_key = by_name.get(f"{layer}.LABEL")
        if pin_key is None or label_key is None:
            faults.append(f"the kit's map has no pin or label layer for {layer}")
            continue
        pin_shapes = top.shapes(layout.layer(*pin_key)).size()
        texts = {shape.text_string for shape in top.shapes(layout.layer(*label_key)).each(db.Shapes.STexts)}
        missing = sorted(set(names_on_layer) - texts)
        if pin_shapes < len(names_on_layer) or missing:
            faults.append(f"{layer} has {pin_shapes} pin shapes for the {len(names_on_layer)} pins that the LEF puts there"
                          f"{', no label for ' + ' '.join(missing[:5]) if missing else ''}")
        labels[layer] = (len(names_on_layer), pin_shapes, len(texts))

    for fault in faults:
        print(f"views: GDS fault: {fault}")
    if faults:
        fail(f"{len(faults)} faults in {args.gds}")

    with open(args.report, "w") as handle:
        handle.write(f"{'gds':<30} {args.gds}\n")
        handle.write(f"{'top':<30} {args.top}\n")
        handle.write(f"{'size_um':<30} {box.width():.3f} {box.height():.3f}\n")
        handle.write(f"{'layers':<30} {len(used)}\n")
        for layer, (count, pin_shapes, texts) in sorted(labels.items()):
            handle.write(f"{'pins_' + layer:<30} {count} {pin_shapes} {texts}\n")
    summary = ", ".join(f"{layer} {count} pins" for layer, (count, _, _) in sorted(labels.items()))
    print(f"views: read back {args.gds}, one top cell {args.top} of the LEF's size, {len(used)} layers all in the kit's map, "
          f"M1 to M9 drawn, pin shapes and labels for {summary}")


if __name__ == "__main__":
    main()
