#!/usr/bin/env python3
# Bad inputs of the view read-backs

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"bad_views: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad_views: wrote {path}", flush=True)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: '{old}' is found {text.count(old)} times, not once")
    return text.replace(old, new)


# Span of a braced group that starts at a match
def group_span(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    fail("a group has no end")


def liberty_pin(text, name):
    match = re.search(rf'^\s*pin\s*\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if not match:
        fail(f"no pin {name} in the model")
    return group_span(text, match.start())


def timing_groups(text, start, end, timing_type):
    spans = []
    for match in re.finditer(r"^\s*timing\s*\(\)\s*\{", text[start:end], re.M):
        span = group_span(text, start + match.start())
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[span[0]:span[1]]):
            spans.append(span)
    if not spans:
        fail(f"no {timing_type} group at {start}")
    return spans


# LEF: a renamed pin, two west pins swapped, a shorter SIZE, a file cut short
def lef_cases(views, name, out):
    text = read(os.path.join(views, f"{name}.lef"))
    renamed = re.sub(r"^(\s*(?:PIN|END)) cx_valid$", r"\1 cx_ready", text, flags=re.M)
    if renamed.count("cx_ready") != 2:
        fail("lef_renamed: no pin cx_valid")
    write(out, "lef_renamed.lef", renamed)

    shapes = []
    for name in ("rx0_q[9]", "rx0_q[8]"):
        match = re.search(rf"^\s*PIN {re.escape(name)}$.*?^\s*RECT\s+([^;]+);", text, re.M | re.S)
        if not match:
            fail(f"lef_swapped: no shape of {name}")
        shapes.append(match)
    first, second = sorted(shapes, key=lambda match: match.start(1))
    write(out, "lef_swapped.lef", text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
          + first.group(1) + text[second.end(1):])

    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail("lef_size: no SIZE")
    shorter = f"{size.group(0).split('SIZE')[0]}SIZE {size.group(1)} BY {float(size.group(2)) - 1.08:g} ;"
    write(out, "lef_size.lef", text[:size.start()] + shorter + text[size.end():])
    write(out, "lef_truncated.lef", text[:len(text) // 2])


# Interface: a renamed port and two rows in the wrong order
def interface_cases(interface, out):
    text = read(interface)
    write(out, "interface_renamed.rst", replace_once(text, "``rx_first``  ", "``rx_start``  ", "interface_renamed"))
    rows = re.findall(r"^west    ``cx0_[iq]\[15:0\]``.*\n", text, re.M)
    if len(rows) != 2:
        fail("interface_order: no rows of cx0_i and cx0_q")
    write(out, "interface_order.rst", text.replace(rows[0] + rows[1], rows[1] + rows[0]))


# Model at SS: a renamed pin, a setup far beyond the budget, a missing hold arc
def model_cases(views, name, out):
    text = read(os.path.join(views, f"{name}_SS.lib"))
    write(out, "model_renamed.lib", replace_once(text, 'pin("cx_first")', 'pin("cx_start")', "model_renamed"))

    start, end = liberty_pin(text, "rx_valid")
    for span_start, span_end in reversed(timing_groups(text, start, end, "setup_rising")):
        group = re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda number: f"{float(number.group(0)) + 2000:.2f}",
                       text[span_start:span_end])
        text = text[:span_start] + group + text[span_end:]
    write(out, "model_setup.lib", text)

    text = read(os.path.join(views, f"{name}_SS.lib"))
    start, end = liberty_pin(text, "rx_chirp")
    for span_start, span_end in reversed(timing_groups(text, start, end, "hold_rising")):
        text = text[:span_start] + text[span_end:]
    write(out, "model_no_hold.lib", text)


# Model at FF with the clock-to-output of cx_valid doubled, near the slow corner's, as a session with both corners gives it
def fast_model_cases(views, name, out):
    text = read(os.path.join(views, f"{name}_FF.lib"))
    start, end = liberty_pin(text, "cx_valid")

    def doubled(table):
        values = re.sub(r"-?\d+\.?\d*", lambda number: f"{2 * float(number.group(0)):.2f}", table.group(2))
        return table.group(1) + values + table.group(3)

    for span_start, span_end in reversed(timing_groups(text, start, end, "rising_edge")):
        group, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)", doubled,
                               text[span_start:span_end])
        if count != 2:
            fail(f"model_slow_ff: {count} delay tables in a clock-to-output group of cx_valid, not 2")
        text = text[:span_start] + group + text[span_end:]
    write(out, "model_slow_ff.lib", text)


# Netlist: a cell that no library holds, a renamed port
def netlist_cases(views, name, out):
    text = read(os.path.join(views, f"{name}.v"))
    match = re.search(r"^ BUFx2_ASAP7_75t_R (\S+) \(", text, re.M)
    if not match:
        fail("netlist_unresolved: no BUFx2_ASAP7_75t_R")
    write(out, "netlist_unresolved.v", text[:match.start()] + match.group(0).replace("_75t_R", "_75t_Q") + text[match.end():])
    write(out, "netlist_port.v", re.sub(r"\birq\b", "irq_n", text))


# Constraints: a changed budget in the view, clk at another grade's period, and a command that the read-back cannot read
def constraint_cases(views, name, period, out):
    text = read(os.path.join(views, f"{name}_func.sdc"))
    budget = re.search(r"^set_input_delay 400\.0000 -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{rx0_i\[3\]\}\]$", text, re.M)
    if not budget:
        fail("sdc_budget: no budget of rx0_i[3]")
    write(out, "sdc_budget.sdc", text[:budget.start()] + budget.group(0).replace("400.0000", "300.0000", 1) + text[budget.end():])
    clock = re.search(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
    if not clock:
        fail("sdc_period: no clock clk")
    if abs(float(clock.group(1)) - period) < 0.5:
        fail(f"sdc_period: the other period of {period:g} ps is the view's own")
    write(out, "sdc_period.sdc", text[:clock.start(1)] + f"{period:.4f}" + text[clock.end(1):])
    write(out, "constraints_unknown.sdc", read("constraints/func.sdc") + "\nset_clock_groups -asynchronous -group clk -group hclk\n")


# Parasitics at SS without the first net
def parasitics_cases(views, name, out):
    text = read(os.path.join(views, f"{name}_SS.spef"))
    match = re.search(r"^\*D_NET .*?^\*END\n", text, re.M | re.S)
    if not match:
        fail("spef_missing: no net")
    write(out, "spef_missing.spef", text[:match.start()] + text[match.end():])


# GDS: a small layout with the LEF's outline, pins and labels and a shape on each metal, and its faults
def gds_cases(views, name, lyt, out):
    import klayout.db as db

    lef = read(os.path.join(views, f"{name}.lef"))
    layers = dict((layer_name, (int(layer), int(datatype)))
                  for layer_name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", read(lyt)))
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    width, height = float(size.group(1)), float(size.group(2))

    def layout_of(top_name=name):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell(top_name)
        top.shapes(layout.layer(*layers["DIEAREA"])).insert(db.DBox(0, 0, width, height))
        for level in range(1, 10):
            top.shapes(layout.layer(*layers[f"M{level}"])).insert(db.DBox(1, 1, 2, 2))
        for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", lef, re.M | re.S):
            for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]+;\n)+)", pin.group(2)):
                for index, rect in enumerate(re.findall(r"RECT\s+([^;]+);", rects)):
                    box = db.DBox(*map(float, rect.split()))
                    top.shapes(layout.layer(*layers[f"{layer}.PIN"])).insert(box)
                    if index == 0:
                        top.shapes(layout.layer(*layers[f"{layer}.LABEL"])).insert(db.DText(pin.group(1), box.center().x, box.center().y))
        return layout, top

    def save(layout, name):
        path = os.path.join(out, name)
        layout.write(path)
        print(f"bad_views: wrote {path}", flush=True)

    layout, top = layout_of()
    save(layout, "gds_good.gds")
    save(layout_of(f"{name}_top")[0], "gds_renamed.gds")
    layout, top = layout_of()
    layout.create_cell("spare")
    save(layout, "gds_two_tops.gds")
    layout, top = layout_of()
    top.shapes(layout.layer(63, 63)).insert(db.DBox(3, 3, 4, 4))
    save(layout, "gds_layer.gds")
    layout, top = layout_of()
    top.shapes(layout.layer(*layers["M1"])).insert(db.DBox(width - 1, height - 1, width + 2, height + 2))
    save(layout, "gds_size.gds")
    layout, top = layout_of()
    top.shapes(layout.layer(*layers["M4.LABEL"])).clear()
    save(layout, "gds_no_labels.gds")
    with open(os.path.join(out, "gds_good.gds"), "rb") as handle:
        whole = handle.read()
    with open(os.path.join(out, "gds_truncated.gds"), "wb") as handle:
        handle.write(whole[:len(whole) // 2])
    print(f"bad_views: wrote {os.path.join(out, 'gds_truncated.gds')}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Derive bad inputs of the view read-backs from the good views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True, help="name of the views, the level's top")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--other-period", type=float, required=True, help="clk period of another speed grade (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lef_cases(args.views, args.name, args.out)
    interface_cases(args.interface, args.out)
    model_cases(args.views, args.name, args.out)
    fast_model_cases(args.views, args.name, args.out)
    netlist_cases(args.views, args.name, args.out)
    constraint_cases(args.views, args.name, args.other_period, args.out)
    parasitics_cases(args.views, args.name, args.out)
    gds_cases(args.views, args.name, args.lyt, args.out)


if __name__ == "__main__":
    main()
