# Abeam-CAL ECO netlist difference

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)")
DRIVE = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def function_of(master):
    """Cell function without drive strength and threshold flavour"""
    match = DRIVE.match(master)
    return match.group(1) if match else master


def register_key(name):
    """Register name without the type suffix that synthesis appends"""
    return name.split("$")[0]


def leaf_pattern(text, width, seed):
    """Random values of a leaf, seeded by its name"""
    if text == "constant 1'b0":
        return 0
    if text == "constant 1'b1":
        return (1 << width) - 1
    generator = random.Random(f"{seed} {text}")
    # Half the patterns are even, the rest lean to 0 or 1 so that wide gates toggle too
    quarter = width // 4
    even = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return even | low << (2 * quarter) | high << (3 * quarter)


class Library:
    def __init__(self, paths):
        self.pins = {}
        self.blocks = set()
        self.compiled = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    self.pins[macro][pin]["use"] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_functions(self, paths):
        """Output functions of the cells, as Python expressions on whole signatures"""
        self.functions = {}
        cell = pin = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                for line in file:
                    match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")]*)', line) or re.match(r'\s*(function)\s*:\s*"([^"]*)"', line)
                    if not match:
                        continue
                    kind, value = match.groups()
                    if kind == "cell":
                        cell = value.strip()
                    elif kind == "pin":
                        pin = value.strip()
                    elif cell and pin:
                        expression = value.replace("!", "~").replace("*", "&").replace("+", "|")
                        expression = "-1" if expression.strip() == "1" else expression
                        self.functions.setdefault(cell, {})[pin] = expression

    def evaluate(self, master, pin, inputs, mask):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"eco: no function for {master} pin {pin} in the Liberty files")
            names = sorted(name for name, info in self.master(master).items() if info["direction"] == "INPUT")
            self.compiled[key] = (names, eval(f"lambda {', '.join(names) or 'unused=0'}: {self.functions[master][pin]}"))
        names, function = self.compiled[key]
        return function(*[inputs[name] for name in names]) & mask

    def master(self, name):
        if name not in self.pins:
            sys.exit(f"eco: cell {name} is in no LEF")
        return self.pins[name]

    def is_output(self, master, pin):
        return self.master(master)[pin]["direction"] == "OUTPUT"

    def is_clock(self, master, pin):
        return self.master(master)[pin]["use"] == "CLOCK" or pin in ("CLK", "clk")

    def is_register(self, master):
        return master in self.blocks or bool(SEQUENTIAL.match(master))

    def bus_width(self, master, pin):
        bits = [name for name in self.master(master) if name.startswith(pin + "[")]
        return len(bits)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        self.parse(path)
        self.index()

    def tokens(self, text):
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                sys.exit(f"eco: cannot read the netlist near {text[position:position + 60]!r}")
            position = match.end()
            if match.lastgroup == "space":
                continue
            value = match.group(match.lastgroup)
            if match.lastgroup == "escaped":
                value = value[1:]
            yield match.lastgroup, value

    def parse(self, path):
        with open(path) as file:
            self.stream = list(self.tokens(file.read()))
        self.at = 0
        modules = 0
        while self.at < len(self.stream):
            kind, value = self.next()
            if value == "module":
                modules += 1
                if modules > 1:
                    sys.exit("eco: the netlist must be flat, with one module")
                self.module()
        if modules == 0:
            sys.exit(f"eco: no module in {path}")

    def next(self):
        token = self.stream[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.stream[self.at][1]

    def expect(self, mark):
        kind, value = self.next()
        if value != mark:
            sys.exit(f"eco: netlist has {value!r} where {mark!r} was due")

    def module(self):
        self.next()
        while self.next()[1] != ";":
            pass
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    sys.exit("eco: assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(value)

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next()[1])
            self.expect(":")
            lsb = int(self.next()[1])
            self.expect("]")
            width = (msb, lsb)
        while True:
            kind, name = self.next()
            if width:
                self.ranges[name] = width
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction
            if self.next()[1] == ";":
                return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
        if kind == "number":
            return self.constant(value)
        if self.peek() == "[":
            self.next()
            index = int(self.next()[1])
            self.expect("]")
            return [f"{value}[{index}]"]
        return self.bits(value)

    def constant(self, text):
        if "'" not in text:
            sys.exit(f"eco: unsized constant {text} in the netlist")
        size, digits = text.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return [f"1'b{digit}" for digit in digits]

    def instance(self, master):
        kind, name = self.next()
        if self.peek() == "#":
            sys.exit(f"eco: parameterized instance {name} in the netlist")
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                sys.exit(f"eco: instance {name} connects by order, not by name")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1 and self.library.bus_width(master, pin) == 0:
                pins[pin] = bits[0]
            else:
                width = self.library.bus_width(master, pin)
                if width != len(bits):
                    sys.exit(f"eco: {name} pin {pin} has {len(bits)} bits for {width}")
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
        self.expect(";")
        self.library.master(master)
        self.cells[name] = (master, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                sys.exit(f"eco: assignment loop at {bit}")
        return bit

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.resolve(port)] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                bit = self.resolve(bit)
                pins[pin] = bit
                if self.library.is_output(master, pin):
                    if bit in self.driver:
                        sys.exit(f"eco: net {bit} has several drivers")
                    self.driver[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.registers = {register_key(name): name for name, (master, pins) in self.cells.items()
                          if self.library.is_register(master)}
        if len(self.registers) != sum(1 for master, pins in self.cells.values() if self.library.is_register(master)):
            sys.exit("eco: two registers share a name apart from their type suffix")

    def digests(self, value, balanced):
        """Digest of every net's cone, with registers, ports and macro pins as leaves

        A net whose simulated value is balanced is known by that value alone, so that cones of
        other structure but equal function match. Nets that are nearly constant keep their structure.
        """
        digest = {}
        for start in list(self.driver) + [bit for bit in self.loads if bit not in self.driver]:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in digest:
                    stack.pop()
                    continue
                text = self.leaf(bit)
                if text is None and balanced(value[bit]):
                    text = f"value {value[bit]:x}"
                if text is None:
                    master, pins = self.cells[self.driver[bit][1]]
                    inputs = [pins[pin] for pin in sorted(pins) if not self.library.is_output(master, pin)]
                    waiting = [net for net in inputs if net not in digest]
                    if waiting:
                        if len(stack) > 10 * len(self.cells) + 10:
                            sys.exit(f"eco: combinational loop through {bit}")
                        stack += waiting
                        continue
                    if function_of(master).startswith("BUF"):
                        digest[bit] = digest[inputs[0]]
                        stack.pop()
                        continue
                    output = self.driver[bit][2]
                    text = function_of(master) + ":" + output + "(" + ",".join(
                        f"{pin}={digest[pins[pin]]}" for pin in sorted(pins) if not self.library.is_output(master, pin)) + ")"
                digest[bit] = hashlib.sha1(text.encode()).hexdigest()[:20]
                stack.pop()
        return digest

    def signatures(self, width, seed=0):
        """Values of every net over random patterns of the leaves, the same leaves alike in both netlists"""
        mask = (1 << width) - 1
        value = {}
        for start in list(self.driver) + [bit for bit in self.loads if bit not in self.driver]:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in value:
                    stack.pop()
                    continue
                text = self.leaf(bit)
                if text is not None:
                    value[bit] = leaf_pattern(text, width, seed)
                    stack.pop()
                    continue
                name, output = self.driver[bit][1:]
                master, pins = self.cells[name]
                inputs = {pin: net for pin, net in pins.items() if not self.library.is_output(master, pin)}
                waiting = [net for net in inputs.values() if net not in value]
                if waiting:
                    stack += waiting
                    continue
                value[bit] = self.library.evaluate(master, output, {pin: value[net] for pin, net in inputs.items()}, mask)
                stack.pop()
        return value

    def leaf(self, bit):
        if bit.startswith("1'b"):
            return "constant " + bit
        if bit not in self.driver:
            return "undriven"
        source = self.driver[bit]
        if source[0] == "port":
            return "port " + source[1]
        master = self.cells[source[1]][0]
        if self.library.is_register(master):
            return f"register {register_key(source[1])} {source[2]}"
        return None

    def endpoints(self, digest, skip_ports):
        """Digests of register data pins, macro inputs and output ports"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.library.is_register(master):
                continue
            for pin, bit in pins.items():
                if not self.library.is_output(master, pin) and not self.library.is_clock(master, pin):
                    found[("pin", register_key(name), pin)] = digest.get(bit, "undriven")
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_ports):
                found[("port", port)] = digest.get(self.resolve(port), "undriven")
        return found

    def clock_source(self, name):
        """The port or clock gate output behind a register's clock pin, through buffers"""
        master, pins = self.cells[name]
        clocks = [pin for pin in pins if self.library.is_clock(master, pin) and not self.library.is_output(master, pin)]
        if not clocks:
            return None
        bit = pins[clocks[0]]
        for step in range(100):
            source = self.driver.get(bit)
            if source is None:
                return ("none", bit)
            if source[0] == "port":
                return ("port", source[1])
            driver_master, driver_pins = self.cells[source[1]]
            if self.library.is_register(driver_master):
                return ("gate", register_key(source[1]))
            if not function_of(driver_master).startswith("BUF"):
                return ("logic", source[1])
            bit = [net for pin, net in driver_pins.items() if not self.library.is_output(driver_master, pin)][0]
        sys.exit(f"eco: clock of {name} runs through over 100 buffers")


def check(database, eco, args):
    """Compare the endpoints of the changed database with the ECO netlist, on patterns of another seed"""
    database_value = database.signatures(args.patterns, seed=1)
    eco_value = eco.signatures(args.patterns, seed=1)
    expected = eco.endpoints(eco_value, args.skip_port)
    found = database.endpoints(database_value, args.skip_port)
    missing = sorted(key for key in expected if key not in found)
    differing = sorted(key for key in expected if key in found and found[key] != expected[key])
    print(f"eco: {len(expected)} endpoints of the ECO netlist checked in {args.patterns} patterns, "
          f"{len(missing)} missing, {len(differing)} differ")
    for key in (missing + differing)[:20]:
        print(f"eco: endpoint {' '.join(key[1:])} {'is missing' if key in missing else 'differs'}")
    if missing or differing:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the edits that take a routed netlist to a resynthesized one.")
    parser.add_argument("--release", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--balance", type=float, default=0.01,
                        help="least share of patterns at each value for a match by simulation alone")
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--check", help="netlist of the changed database, whose endpoints must match the ECO netlist's")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports that the layout drives")
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("--exact", help="registers and output ports, a name a line, whose cones are copied whole, "
                        "with no net of the database reused")
    args = parser.parse_args()

    library = Library(args.lef)
    library.read_functions(args.liberty)
    eco = Netlist(args.eco, library)
    if args.check:
        check(Netlist(args.check, library), eco, args)
        return
    release = Netlist(args.release, library)
    database = Netlist(args.database, library)
    print(f"eco: release netlist {len(release.cells)} cells, ECO netlist {len(eco.cells)} cells")
    release_value = release.signatures(args.patterns)
    eco_value = eco.signatures(args.patterns)
    least = int(args.balance * args.patterns)

    def balanced(value):
        ones = value.bit_count()
        return least <= ones <= args.patterns - least

    release_digest = release.digests(release_value, balanced)
    eco_digest = eco.digests(eco_value, balanced)
    database_value = database.signatures(args.patterns)
    database_digest = database.digests(database_value, balanced)

    # Compare the endpoints
    old = release.endpoints(release_digest, args.skip_port)
    new = eco.endpoints(eco_digest, args.skip_port)
    exact = set()
    if args.exact:
        with open(args.exact) as handle:
            exact = {line.strip() for line in handle if line.strip()}
    unknown = sorted(name for name in exact if name not in eco.registers and name not in eco.ports)
    if unknown:
        sys.exit(f"eco: {len(unknown)} names to copy whole are neither registers nor ports of the ECO netlist: {unknown[:5]}")
    changed = sorted(key for key in new if key in old and (new[key] != old[key] or key[1] in exact))
    added = sorted(key for key in new if key not in old)
    removed_registers = sorted(key for key in release.registers if key not in eco.registers)
    added_registers = sorted(key for key in eco.registers if key not in release.registers)
    for key in removed_registers + added_registers:
        for netlist in (release, eco):
            if key in netlist.registers and netlist.cells[netlist.registers[key]][0] in library.blocks:
                sys.exit(f"eco: macro {key} is added or removed, which the ECO flow does not do")
    for key in release.registers:
        if key not in removed_registers and release.registers[key] not in database.cells:
            sys.exit(f"eco: register {release.registers[key]} of the release netlist is not in the database")

    # Compare the clocks of the registers that stay
    clock_moves = []
    for key in sorted(eco.registers):
        source = eco.clock_source(eco.registers[key])
        if source is None:
            continue
        if source[0] not in ("port", "gate"):
            sys.exit(f"eco: the clock of {key} comes from {source}, neither a port nor a clock gate")
        if key in release.registers and release.clock_source(release.registers[key]) == source:
            continue
        clock_moves.append((key, source))

    # Nets of the database by digest, read from its own netlist
    # Repair renames nothing but may move an inversion past a named gate, so a gate's name alone
    # does not tell its function.
    anchors = {}
    for bit, source in database.driver.items():
        if source[0] != "cell" or bit not in database_digest:
            continue
        master = database.cells[source[1]][0]
        if not library.is_register(master) and not function_of(master).startswith("BUF"):
            anchors.setdefault(database_digest[bit], (source[1], source[2]))

    def anchor(bit):
        return anchors.get(eco_digest[bit])

    # Build each new cone from the leaves and the nets that can be reused
    def database_name(key):
        return release.registers.get(key) or eco.registers[key]

    gates = []
    common_reference = {}
    reused = {}

    # A cone copied whole keeps references of its own, so that no reused net of another cone enters it.
    whole = {}

    def build(start, copy_whole=False):
        reference = whole if copy_whole else common_reference
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in reference:
                stack.pop()
                continue
            if bit.startswith("1'b"):
                master = args.tie_high if bit.endswith("1") else args.tie_low
                net = f"eco_net_{len(gates)}"
                pin = [name for name in library.master(master) if library.is_output(master, name)][0]
                gates.append((f"eco_{len(gates)}", master, {pin: ("net", net)}, bit))
                reference[bit] = ("net", net)
                stack.pop()
                continue
            source = eco.driver.get(bit)
            if source is None:
                sys.exit(f"eco: net {bit} of the ECO netlist has no driver")
            if source[0] == "port":
                reference[bit] = ("port", source[1])
                stack.pop()
                continue
            master, pins = eco.cells[source[1]]
            if library.is_register(master):
                reference[bit] = ("pin", database_name(register_key(source[1])), source[2])
                stack.pop()
                continue
            if not copy_whole and anchor(bit):
                reference[bit] = ("pin",) + anchor(bit)
                reused[anchor(bit)[0]] = bit
                stack.pop()
                continue
            inputs = [pins[pin] for pin in pins if not library.is_output(master, pin)]
            waiting = [net for net in inputs if net not in reference]
            if waiting:
                stack += waiting
                continue
            if function_of(master).startswith("BUF"):
                reference[bit] = reference[inputs[0]]
                stack.pop()
                continue
            name = f"eco_{len(gates)}"
            connections = {}
            for pin, net in pins.items():
                if not library.is_output(master, pin):
                    connections[pin] = reference[net]
                elif net == bit or net not in reference:
                    reference[net] = ("net", f"eco_net_{len(gates)}_{pin}")
                    connections[pin] = reference[net]
            gates.append((name, master, connections, source[1]))
            stack.pop()

    endpoint_references = {}
    for key in changed + added:
        if key[0] == "pin":
            master, pins = eco.cells[eco.registers[key[1]]]
            bit = pins[key[2]]
        else:
            bit = eco.resolve(key[1])
        copy_whole = key[1] in exact
        build(bit, copy_whole)
        endpoint_references[key] = (whole if copy_whole else common_reference)[bit]

    # Write the edit list
    def tcl(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    with open(args.edits, "w") as file:
        file.write("# Abeam-CAL ECO edits\n\n")
        file.write("# create the new registers\n")
        for key in added_registers:
            name = eco.registers[key]
            file.write(f"eco_register {{{name}}} {eco.cells[name][0]}\n")
        file.write("\n# create the new gates\n")
        for name, master, connections, origin in gates:
            file.write(f"eco_gate {name} {master} ;# {origin}\n")
        file.write("\n# connect the new gates\n")
        for name, master, connections, origin in gates:
            for pin, item in connections.items():
                file.write(f"eco_join {name} {{{pin}}} {tcl(item)}\n")
        file.write("\n# reconnect the changed endpoints\n")
        for key in changed + added:
            item = endpoint_references[key]
            if key[0] == "pin":
                file.write(f"eco_endpoint {{{database_name(key[1])}}} {{{key[2]}}} {tcl(item)}\n")
            else:
                file.write(f"eco_output {{{key[1]}}} {tcl(item)}\n")
        file.write("\n# clock the new and moved registers\n")
        for key, source in clock_moves:
            target = database_name(source[1]) if source[0] == "gate" else source[1]
            file.write(f"eco_clock {{{database_name(key)}}} {source[0]} {{{target}}}\n")
        file.write("\n# remove the registers that the change drops\n")
        for key in removed_registers:
            file.write(f"eco_remove {{{release.registers[key]}}}\n")

    # Write the difference
    def describe(key):
        return f"{key[1]}/{key[2]}" if key[0] == "pin" else f"port {key[1]}"

    with open(args.report, "w") as file:
        file.write(f"release netlist   {args.release} ({len(release.cells)} cells)\n")
        file.write(f"ECO netlist       {args.eco} ({len(eco.cells)} cells)\n")
        file.write(f"endpoints changed {len(changed)}\n")
        file.write(f"endpoints added   {len(added)}\n")
        file.write(f"registers added   {len(added_registers)}\n")
        file.write(f"registers removed {len(removed_registers)}\n")
        file.write(f"clocks connected  {len(clock_moves)}\n")
        file.write(f"gates copied      {len(gates)}\n")
        file.write(f"gates reused      {len(reused)}\n")
        file.write(f"copied whole      {len(exact)} registers and ports, which the proof found different\n\n")
        for title, keys in (("changed endpoints", changed), ("added endpoints", added)):
            file.write(f"{title}:\n")
            for key in keys:
                file.write(f"  {describe(key)}\n")
        file.write("added registers (not on any scan chain):\n")
        for key in added_registers:
            file.write(f"  {eco.registers[key]}  {eco.cells[eco.registers[key]][0]}\n")
        file.write("cells of the database reused, with the net of the ECO netlist that each stands for:\n")
        for name, bit in sorted(reused.items()):
            file.write(f"  {name}  {bit}\n")
        file.write("removed registers:\n")
        for key in removed_registers:
            file.write(f"  {release.registers[key]}\n")
    print(f"eco: {len(changed)} endpoints changed, {len(added)} added, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed, {len(gates)} gates to copy, {len(reused)} reused")


if __name__ == "__main__":
    main()
