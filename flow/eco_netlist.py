# Abeam-CAL netlist reader and simulator

import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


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
