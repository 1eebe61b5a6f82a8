#!/usr/bin/env python3
# Abeam-CAL LEF comparison

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.properties = {}
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = set()

    def layers(self):
        return sorted({layer for layer, _ in self.shapes}, key=layer_key)


# Order layers as the kit stacks them: implants, then M1, V1, M2 and so on
def layer_key(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return (0, 0, name)
    return (1, 2 * int(match.group(2)) + (match.group(1) == "V"), name)


def number(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise LefError(f"{where}: '{token}' is not a number")


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
        self.tokens = re.findall(r'"[^"]*"|[^\s"]+', re.sub(r"#[^\n]*", "", text))
        self.index = 0

    def next(self, what):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path} ends inside {what}")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self, what):
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    # Read shapes up to END, each as (layer, kind, coordinates)
    def geometry(self, what):
        shapes = set()
        layer = None
        while True:
            word = self.next(what)
            if word == "END":
                return shapes
            words = self.statement(what)
            if word == "LAYER":
                layer = words[0]
                continue
            if word not in ("RECT", "POLYGON", "VIA"):
                continue
            if layer is None and word != "VIA":
                raise LefError(f"{what} of {self.path} has a {word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if word == "VIA":
                shapes.add((words[-1], ("VIA",) + tuple(number(value, what) for value in words[:-1] if value not in "()")))
                continue
            values = tuple(number(value, what) for value in words if value not in "()")
            if word == "RECT":
                if len(values) != 4:
                    raise LefError(f"{what} of {self.path} has a RECT of {len(values)} numbers")
                x0, y0, x1, y1 = values
                values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.add((layer, (word,) + values))

    def pin(self, name):
        pin = Pin(name)
        what = f"pin {name}"
        while True:
            word = self.next(what)
            if word == "END":
                if self.next(what) != name:
                    raise LefError(f"{what} of {self.path} has no END {name}")
                return pin
            if word == "PORT":
                pin.shapes |= self.geometry(what)
                continue
            words = self.statement(what)
            if word == "DIRECTION":
                pin.direction = words[0]
            elif word == "USE":
                pin.use = words[0]

    def macro(self, name):
        macro = Macro(name)
        what = f"macro {name}"
        while True:
            word = self.next(what)
            if word == "END":
                if self.next(what) != name:
                    raise LefError(f"{what} of {self.path} has no END {name}")
                return macro
            if word == "PIN":
                pin_name = self.next(what)
                if pin_name in macro.pins:
                    raise LefError(f"{what} of {self.path} has pin {pin_name} twice")
                macro.pins[pin_name] = self.pin(pin_name)
                continue
            if word == "OBS":
                for shape in self.geometry(f"the obstructions of {name}"):
                    macro.obstructions.setdefault(shape[0], set()).add(shape)
                continue
            words = self.statement(what)
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{what} of {self.path} has the SIZE '{' '.join(words)}'")
                macro.size = (number(words[0], what), number(words[2], what))
            elif word in ("CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                macro.properties[word] = " ".join(words)
            elif word == "FOREIGN":
                macro.properties[word] = " ".join(words[1:])

    def macros(self):
        macros = {}
        while self.index < len(self.tokens):
            word = self.next("the library")
            if word == "MACRO":
                name = self.next("the library")
                macros[name] = self.macro(name)
        return macros


def read_macro(path, name):
    macros = Reader(path).macros()
    if name:
        if name not in macros:
            raise LefError(f"{path} holds no macro {name}")
        macro = macros[name]
    elif len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros ({' '.join(macros) or 'none'}), name one with --macro")
    else:
        macro = next(iter(macros.values()))
    if macro.size is None:
        raise LefError(f"macro {macro.name} of {path} has no SIZE")
    if not macro.pins:
        raise LefError(f"macro {macro.name} of {path} has no pins")
    return macro


def text_of(shape):
    layer, (kind, *values) = shape
    return f"{layer} {kind} {' '.join(format(value, 'f') for value in values)}"


def size_text(size):
    return f"{size[0]:f} x {size[1]:f}"


# Every difference of the LEF from the reference, one line each
def differences(reference, lef, limit):
    found = []

    def listed(shapes):
        shapes = sorted(shapes, key=lambda shape: (layer_key(shape[0]), shape[1]))
        more = f" and {len(shapes) - limit} more" if len(shapes) > limit else ""
        return ", ".join(text_of(shape) for shape in shapes[:limit]) + more

    if reference.size != lef.size:
        found.append(f"SIZE is {size_text(lef.size)} um where the reference has {size_text(reference.size)} um")
    for key in sorted(set(reference.properties) | set(lef.properties)):
        ours, theirs = lef.properties.get(key, "none"), reference.properties.get(key, "none")
        if ours != theirs:
            found.append(f"{key} is '{ours}' where the reference has '{theirs}'")

    # Pins
    for name in sorted(set(reference.pins) - set(lef.pins)):
        found.append(f"pin {name} of the reference is missing")
    for name in sorted(set(lef.pins) - set(reference.pins)):
        found.append(f"pin {name} is not in the reference")
    for name in sorted(set(reference.pins) & set(lef.pins)):
        ours, theirs = lef.pins[name], reference.pins[name]
        for key in ("direction", "use"):
            if getattr(ours, key) != getattr(theirs, key):
                found.append(f"pin {name} is {key} {getattr(ours, key)} where the reference has {getattr(theirs, key)}")
        if ours.layers() != theirs.layers():
            found.append(f"pin {name} is on {' '.join(ours.layers())} where the reference has {' '.join(theirs.layers())}")
        if ours.shapes != theirs.shapes:
            found.append(f"pin {name} has the shapes {listed(ours.shapes - theirs.shapes)} "
                         f"where the reference has {listed(theirs.shapes - ours.shapes)}")

    # Obstructions, layer by layer
    for layer in sorted(set(reference.obstructions) | set(lef.obstructions), key=layer_key):
        ours, theirs = lef.obstructions.get(layer, set()), reference.obstructions.get(layer, set())
        if not theirs:
            found.append(f"{layer} is obstructed, where the reference leaves it free: {listed(ours)}")
        elif not ours:
            found.append(f"{layer} is free, where the reference obstructs {listed(theirs)}")
        elif ours != theirs:
            found.append(f"{layer} obstruction {listed(ours - theirs)} where the reference has {listed(theirs - ours)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="List every difference of a block's LEF from a reference LEF, as an SoC "
                                     "sees the block: SIZE, pins and obstructions.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-macro", help="macro of the reference, if it holds several")
    parser.add_argument("--macro", help="macro of the LEF, if it holds several")
    parser.add_argument("--shapes-listed", type=int, default=4, help="shapes shown in a line at most")
    parser.add_argument("--report", help="file for the same lines as the output")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(f"lef-compare: {line}", flush=True)
        lines.append(line)

    def finish(status):
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("".join(f"{line}\n" for line in lines))
        return status

    try:
        reference = read_macro(args.reference, args.reference_macro)
        lef = read_macro(args.lef, args.macro)
    except LefError as error:
        say(f"FAIL, {error}")
        return finish(2)

    # Describe both
    for what, path, macro in (("reference", args.reference, reference), ("LEF", args.lef, lef)):
        pins = macro.pins.values()
        signal = sum(pin.use not in ("POWER", "GROUND") for pin in pins)
        layers = sorted({layer for pin in pins for layer in pin.layers()}, key=layer_key)
        obstructed = sorted(macro.obstructions, key=layer_key)
        say(f"{what} {path}: macro {macro.name}, {size_text(macro.size)} um, {signal} signal and "
            f"{len(macro.pins) - signal} supply pins on {' '.join(layers)}, obstructions on {' '.join(obstructed) or 'no layer'}")

    found = differences(reference, lef, args.shapes_listed)
    for line in found:
        say(f"difference: {line}")
    if found:
        say(f"FAIL, {len(found)} difference{'s' if len(found) > 1 else ''} of {args.lef} from {args.reference}")
        return finish(1)
    shapes = sum(len(pin.shapes) for pin in lef.pins.values())
    say(f"PASS, {lef.name} matches {reference.name} in SIZE, {len(lef.pins)} pins with {shapes} shapes, "
        f"and the obstructions on {' '.join(sorted(lef.obstructions, key=layer_key)) or 'no layer'}")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
