# Abeam-CAL ECO signal search

import argparse
import re
import sys

from eco_netlist import Library, Netlist, leaf_pattern, register_key

# Signals are Python expressions on whole signatures: q("reg") and qn("reg") give a register's output
# and its complement, port("name") an input port, and ~ & | ^ combine them.
# A line that starts with "let" names a part of later signals, which is not searched for.
SIGNAL = re.compile(r"^\s*(let\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(.+?)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Find the nets of a netlist that carry given functions of its registers.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--signals", required=True, help="file of NAME = EXPRESSION lines")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found, by signal and polarity")
    args = parser.parse_args()

    library = Library(args.lef)
    library.read_functions(args.liberty)
    netlist = Netlist(args.netlist, library)
    print(f"eco: {len(netlist.cells)} cells, {len(netlist.registers)} registers")
    value = netlist.signatures(args.patterns)
    mask = (1 << args.patterns) - 1

    # Give each register its output's patterns, as the netlist's leaves have them
    def register_output(name, inverted):
        if name not in netlist.registers:
            sys.exit(f"eco: no register {name}")
        master, pins = netlist.cells[netlist.registers[name]]
        outputs = [pin for pin in pins if library.is_output(master, pin)]
        if len(outputs) != 1:
            sys.exit(f"eco: register {name} has outputs {outputs}")
        pattern = leaf_pattern(f"register {register_key(netlist.registers[name])} {outputs[0]}", args.patterns, 0)
        if outputs[0] == "QN":
            inverted = not inverted
        return (~pattern if inverted else pattern) & mask

    def port(name):
        if netlist.ports.get(name) != "input":
            sys.exit(f"eco: no input port {name}")
        return leaf_pattern(f"port {name}", args.patterns, 0)

    scope = {"q": lambda name: register_output(name, False), "qn": lambda name: register_output(name, True),
             "port": port}

    # Index the nets by value, skipping constants
    by_value = {}
    for net, pattern in value.items():
        if pattern in (0, mask) or net.startswith("1'b"):
            continue
        by_value.setdefault(pattern, []).append(net)

    lines = []
    missing = 0
    with open(args.signals) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = SIGNAL.match(line)
            if not match:
                sys.exit(f"eco: {args.signals}:{number}: cannot read {line.strip()!r}")
            part, name, expression = match.groups()
            target = eval(expression, {"__builtins__": {}}, scope) & mask
            scope[name] = target
            if part:
                continue
            if target in (0, mask):
                sys.exit(f"eco: signal {name} is constant over the patterns")
            true = sorted(by_value.get(target, []))
            false = sorted(by_value.get(~target & mask, []))
            print(f"eco: signal {name}: {len(true)} nets, {len(false)} nets of its complement")
            if not true and not false:
                missing += 1
            lines.append(f"set eco_found({name}) {{{{{' '.join(true)}}} {{{' '.join(false)}}}}}")
    with open(args.out, "w") as handle:
        handle.write("# Nets by signal, written by flow/eco_find.py: {nets of the signal} {nets of its complement}\n")
        handle.write("\n".join(lines) + "\n")
    if missing:
        sys.exit(f"eco: {missing} signals are carried by no net")


if __name__ == "__main__":
    main()
