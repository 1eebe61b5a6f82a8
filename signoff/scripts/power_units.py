#!/usr/bin/env python3
# Abeam-CAL power by unit

import argparse
import collections
import re
import sys

RUNS = ("workload", "partial", "idle")
TOLERANCE = 0.001

# Units by register name, first match wins
LANE_UNITS = [
    (r"sample_[iq]\[", "input registers"),
    (r"(u_delay\.|fill_event\[)", "delay line"),
    (r"u_filter\.", "filter"),
    (r"u_gain\.", "complex gain"),
    (r"(cx_[iq]\[|gen_tag\[|copied_tag\[|stale_tag\[|fill_tag\[|output_load|u_output_gate)", "output stage"),
    (r"u_corr\.", "correlators"),
    (r"u_coef\.", "coefficient bank"),
]
UNITS = [(rf"^u_lane{lane}\.{pattern}", f"lane {lane} {unit}") for lane in (0, 1) for pattern, unit in LANE_UNITS]
UNITS += [
    (r"^u_slot\.", "slot control"),
    (r"^u_pn\.", "code generator"),
    (r"^u_est\.u_seq\.", "estimator sequencer"),
    (r"^u_est\.u_mac\.", "estimator MAC"),
    (r"^u_est\.u_cordic\.", "estimator CORDIC"),
    (r"^u_est\.u_regfile\.", "estimator register file"),
    (r"^u_est\.", "estimator SRAM interface and control"),
    (r"^u_history\.", "history"),
    (r"^(u_csr|u_ahb|u_bridge)\.", "CSR and AHB bridge"),
    (r"^(u_cw_|u_rb_|rb_|keep_request_valid|cw_any|coef_status_load)", "coefficient write and read-back crossings"),
    (r"^(u_core_reset|u_fabric_reset)\.", "reset synchronizers"),
    (r"^spare_", "spare cells"),
]
UNIT_ORDER = [unit for _, unit in UNITS]
CLOCK_ABOVE = "clock tree above the gates"
CLOCK_BELOW = "clock tree below the gates"
CLOCK_GATES = "clock gates"
PORTS = "port buffers"
PHYSICAL = "taps, fill and decap"

# Storage read through a select: logic fed by only these registers (and by control) is their read side
STORAGE_UNITS = {f"lane {lane} {unit}" for lane in (0, 1) for unit in ("delay line", "coefficient bank")}
STORAGE_UNITS.add("estimator register file")
CONTROL_UNITS = {"slot control", "estimator sequencer"}


class CheckError(Exception):
    pass


def kind_of(master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        return "register"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    return "logic"


PREFIX = ""


def unit_by_name(name):
    plain = name.replace("\\", "")
    if PREFIX and plain.startswith(PREFIX):
        plain = plain[len(PREFIX):]
    for pattern, unit in UNITS:
        if re.search(pattern, plain):
            return unit
    return None


def read_connectivity(path):
    cells = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    drivers = {}
    loads = collections.defaultdict(list)
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            fields = [field.replace("\\", "") for field in fields]
            if fields[0] == "cell" and len(fields) == 3:
                cells[fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 5:
                _, cell, pin, direction, net = fields
                if direction == "OUTPUT":
                    outputs[cell].append(net)
                    drivers[net] = (cell, pin)
                elif direction == "INPUT":
                    inputs[cell].append((pin, net))
                    loads[net].append((cell, pin))
                else:
                    raise CheckError(f"{path}:{number}: pin direction {direction} is not handled")
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cells or not ports:
        raise CheckError(f"{path} holds no cells or no ports")
    return cells, inputs, outputs, drivers, loads, ports


def read_power(path):
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                power[fields[0].replace("\\", "")] = float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: no power figure: {line.strip()}")
    return power


def report_total(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^standard cells: ([0-9.eE+-]+) mW", text, re.M)
    if not match:
        raise CheckError(f"no standard-cell figure in {path}")
    return float(match.group(1))


class Design:
    pass


def attribute(connectivity, clocks):
    """Read the layout's connectivity and give each cell its shares of the units."""
    print(f"power-units: reading {connectivity}")
    cells, inputs, outputs, drivers, loads, ports = read_connectivity(connectivity)

    # Trace the clock trees from the clock ports, through buffers and gates
    clock_side = {}
    gate_of = {}
    frontier = []
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"no clock port {clock}")
        frontier.append((ports[clock][1], "above", None))
    sinks_of_gate = collections.defaultdict(list)
    seen_nets = set()
    while frontier:
        net, side, gate = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for cell, pin in loads.get(net, []):
            kind = kind_of(cells[cell])
            if kind == "logic":
                if cell in clock_side:
                    continue
                clock_side[cell] = side
                gate_of[cell] = gate
                frontier += [(out, side, gate) for out in outputs[cell]]
            elif kind == "gate" and pin == "CLK":
                if cell not in clock_side:
                    clock_side[cell] = "gate"
                    frontier += [(out, "below", cell) for out in outputs[cell]]
            elif kind in ("register", "sram") and gate is not None:
                sinks_of_gate[gate].append(cell)
    print(f"power-units: {sum(1 for side in clock_side.values() if side == 'above')} clock cells above the gates, "
          f"{sum(1 for side in clock_side.values() if side == 'below')} below, {len(sinks_of_gate)} gates with registers")

    # Name the unit of each register, SRAM and gate
    unit_of = {}
    unnamed = []
    for cell, master in cells.items():
        kind = kind_of(master)
        if kind in ("register", "sram", "gate"):
            unit = unit_by_name(cell)
            if unit is None and kind == "gate" and sinks_of_gate.get(cell):
                votes = collections.Counter(unit_by_name(sink) for sink in sinks_of_gate[cell])
                unit = votes.most_common(1)[0][0]
            if unit is None:
                unnamed.append(cell)
            unit_of[cell] = unit
    if unnamed:
        raise CheckError(f"{len(unnamed)} registers, SRAMs or gates match no unit, first {unnamed[:5]}")

    # Units that each logic cell's cone reaches, forward and back
    sys.setrecursionlimit(1000000)
    forward = {}

    def reach_forward(cell):
        if cell in forward:
            return forward[cell]
        forward[cell] = collections.Counter()
        total = collections.Counter()
        for net in outputs[cell]:
            for load, _ in loads.get(net, []):
                kind = kind_of(cells[load])
                if kind in ("register", "sram", "gate"):
                    total[unit_of[load]] += 1
                elif kind == "logic" and load not in clock_side:
                    for unit, share in reach_forward(load).items():
                        total[unit] += share
            if any(port_net == net for _, port_net in ports.values()):
                total[PORTS] += 1
        count = sum(total.values())
        forward[cell] = collections.Counter({unit: share / count for unit, share in total.items()}) if count else \
            collections.Counter({PORTS: 1.0})
        return forward[cell]

    backward = {}
    port_nets = {net for direction, net in ports.values() if direction == "INPUT"}

    def reach_backward(cell):
        if cell in backward:
            return backward[cell]
        backward[cell] = frozenset()
        found = set()
        for _, net in inputs[cell]:
            if net in port_nets:
                found.add(PORTS)
            driver = drivers.get(net)
            if driver is None:
                continue
            kind = kind_of(cells[driver[0]])
            if kind in ("register", "sram"):
                found.add(unit_of[driver[0]])
            elif kind == "logic" and driver[0] not in clock_side:
                found |= reach_backward(driver[0])
        backward[cell] = frozenset(found)
        return backward[cell]

    # Give each cell its share of units
    share_of = {}
    for cell, master in cells.items():
        kind = kind_of(master)
        if cell in clock_side:
            side = clock_side[cell]
            if side == "above":
                share_of[cell] = {CLOCK_ABOVE: 1.0}
            elif side == "below":
                share_of[cell] = {CLOCK_BELOW: 1.0}
            else:
                share_of[cell] = {CLOCK_GATES: 1.0}
        elif kind == "gate":
            share_of[cell] = {CLOCK_GATES: 1.0}
        elif kind in ("register", "sram"):
            share_of[cell] = {unit_of[cell]: 1.0}
        elif kind == "physical":
            share_of[cell] = {PHYSICAL: 1.0}
        else:
            sources = reach_backward(cell) - CONTROL_UNITS
            if len(sources) == 1 and next(iter(sources)) in STORAGE_UNITS:
                share_of[cell] = {next(iter(sources)): 1.0}
            else:
                share_of[cell] = dict(reach_forward(cell))

    design = Design()
    design.cells, design.inputs, design.outputs, design.drivers, design.loads, design.ports = \
        cells, inputs, outputs, drivers, loads, ports
    design.clock_side, design.gate_of, design.unit_of, design.share_of = clock_side, gate_of, unit_of, share_of
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    for run in RUNS:
        parser.add_argument(f"--{run}", nargs=2, metavar=("CELLS", "REPORT"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="instance path of abeam_cal in the design, such as u_cal.")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    design = attribute(args.connectivity, args.clocks)
    cells, clock_side, gate_of, unit_of, share_of = \
        design.cells, design.clock_side, design.gate_of, design.unit_of, design.share_of

    # Sum each run by unit, and the clock below the gates by the gated unit
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    below = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(float)
    for cell, shares in share_of.items():
        if kind_of(cells[cell]) == "sram":
            continue
        for unit, share in shares.items():
            counts[unit] += share
    for run in RUNS:
        cell_file, report = getattr(args, run)
        print(f"power-units: reading {cell_file}")
        power = read_power(cell_file)
        missing = set(cells) - set(power)
        if missing:
            raise CheckError(f"{cell_file} lacks {len(missing)} cells of the layout, first {sorted(missing)[:5]}")
        total = 0.0
        for cell, shares in share_of.items():
            if kind_of(cells[cell]) == "sram":
                continue
            milliwatts = 1000.0 * power[cell]
            total += milliwatts
            for unit, share in shares.items():
                table[unit][run] += share * milliwatts
            gate = cell if clock_side.get(cell) == "gate" or kind_of(cells[cell]) == "gate" else gate_of.get(cell)
            if gate is not None and clock_side.get(cell) in ("gate", "below"):
                below[unit_of[gate]][run] += milliwatts
        expected = report_total(report)
        print(f"power-units: {run} sums to {total:.4f} mW, report {report} gives {expected:.4f} mW")
        if abs(total - expected) > TOLERANCE * expected:
            raise CheckError(f"the cells of the {run} run add up to {total:.4f} mW, not the report's {expected:.4f} mW")

    # Write the table
    def row(name, figures, count):
        full, partial, idle = (figures[run] for run in RUNS)
        variable = full - idle
        share = 100.0 * (partial - idle) / variable if abs(variable) > 1e-6 else float("nan")
        excess = (partial - idle) - 0.5 * variable
        return name, count, full, partial, idle, variable, share, excess

    order = UNIT_ORDER + [PORTS, CLOCK_ABOVE, CLOCK_GATES, CLOCK_BELOW, PHYSICAL]
    unknown = set(table) - set(order)
    if unknown:
        raise CheckError(f"units without a row: {sorted(unknown)}")
    rows = [row(unit, table[unit], counts[unit]) for unit in order]
    header = f"{'unit':44} {'cells':>7} {'full':>7} {'partial':>7} {'idle':>7} {'variable':>8} {'share':>6} {'excess':>7}"
    lines = [
        "Standard-cell power of abeam_cal at TT by unit, in mW",
        "",
        f"cells:   {args.workload[0]}, {args.partial[0]}, {args.idle[0]}",
        f"reports: {args.workload[1]}, {args.partial[1]}, {args.idle[1]}",
        "",
        "A register, SRAM or clock gate belongs to the unit of its name. A logic cell is shared among the units",
        "of the registers and gates that its output cone reaches, except that logic fed only by a delay line, a",
        "coefficient bank or the register file (and by slot control or the sequencer) is that storage's read",
        "side. Clock buffers are split at the gates. full is the workload run (every channel), partial the",
        "partial run (half of them), variable is full minus idle, share is partial minus idle over variable, and excess is",
        "partial minus idle minus half the variable part.",
        "",
        header,
    ]
    sums = [0.0] * 6
    for name, count, *figures in rows:
        lines.append(f"{name:44} {count:7.0f} " + " ".join(f"{value:7.3f}" if index != 4 else (f"{value:5.1f}%" if value == value else "    - ")
                                                       for index, value in enumerate(figures)))
        for index in (0, 1, 2, 3, 5):
            sums[index] += figures[index]
    full, partial, idle = sums[0], sums[1], sums[2]
    lines.append(f"{'standard cells':44} {sum(counts.values()):7.0f} {full:7.3f} {partial:7.3f} {idle:7.3f} "
                 f"{full - idle:7.3f} {100 * (partial - idle) / (full - idle):5.1f}% {sums[5]:7.3f}")
    lines += ["", f"partial/full {100 * partial / full:.1f}%, idle/full {100 * idle / full:.1f}%", "",
              "Clock gates and the tree below them, by the unit that they clock", "",
              f"{'unit':44} {'':7} {'full':>7} {'partial':>7} {'idle':>7} {'variable':>8} {'share':>6} {'excess':>7}"]
    for unit in UNIT_ORDER:
        if unit in below:
            name, count, *figures = row(unit, below[unit], 0)
            lines.append(f"{name:44} {'':7} " + " ".join(f"{value:7.3f}" if index != 4 else (f"{value:5.1f}%" if value == value else "    - ")
                                                        for index, value in enumerate(figures)))
    lines += ["", "Largest excess", ""]
    for name, count, *figures in sorted(rows, key=lambda item: -item[7])[:8]:
        lines.append(f"{name:44} {figures[5]:7.3f} mW")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power-units: table written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"power-units: FAIL, {error}")
        sys.exit(1)
