#!/usr/bin/env python3
# Bad layout for the full-scan check: one flop taken off its chain

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pick the tenth flop of chain 1 and the flop after it
    with open(args.chains) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:]]
    chain = [row[2] for row in rows if row[0] == "1"]
    if len(chain) < 12:
        sys.exit("off-chain: chain 1 is too short")
    flop, after = chain[10], chain[11]

    # Find the nets on the flop's SI and the next flop's SI
    text = open(args.def_file).read()
    escape = lambda name: re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    si_of = lambda name: re.compile(r"\( " + escape(name) + r" SI \)")
    nets = list(re.finditer(r"^ *- (\S+)(.*?);$", text, re.M | re.S))
    into = [m for m in nets if si_of(flop).search(m.group(2).split(" + ", 1)[0])]
    out_of = [m for m in nets if si_of(after).search(m.group(2).split(" + ", 1)[0])]
    if len(into) != 1 or len(out_of) != 1:
        sys.exit(f"off-chain: found {len(into)} and {len(out_of)} nets on the SI pins of {flop} and {after}")

    # Join the next flop's SI to the net before the flop, and leave the flop's SI open
    token = f"( {after.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} SI )"
    edits = {
        into[0].start(): si_of(flop).sub(token, into[0].group(0), count=1),
        out_of[0].start(): si_of(after).sub("", out_of[0].group(0), count=1),
    }
    ends = {into[0].start(): into[0].end(), out_of[0].start(): out_of[0].end()}
    result = []
    position = 0
    for start in sorted(edits):
        result.append(text[position:start])
        result.append(edits[start])
        position = ends[start]
    result.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(result))
    print(f"off-chain: {flop} taken off chain 1, {after} now follows the flop before it")


if __name__ == "__main__":
    main()
