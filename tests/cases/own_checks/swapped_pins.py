#!/usr/bin/env python3
# Bad input of pin-order: a DEF with the places of two neighbouring west pins swapped

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--first", default="rx0_i[15]")
parser.add_argument("--second", default="rx0_i[14]")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
places = {}
for name in (args.first, args.second):
    found = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ FIXED \( (-?\d+ -?\d+) \)", text, re.M | re.S)
    if not found:
        sys.exit(f"swapped-pins: no placed pin {name} in {args.def_path}")
    places[name] = found
first, second = places[args.first], places[args.second]
if first.start(1) > second.start(1):
    first, second = second, first
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
with open(args.out, "w") as handle:
    handle.write(text)
print(f"swapped-pins: {args.first} and {args.second} swapped in {args.out}")
