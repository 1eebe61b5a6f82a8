#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without the scan outputs and with no open scan input.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--scan-source", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Take the ports off the module header and keep their nets as wires
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"equiv: {args.netlist} has no port {name}")
        ports.remove(name)
        text, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?){re.escape(name)};", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {name}")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # Join every open scan input to one scan input port
    # The chains are stitched later, and with scan_en held low no scan input reaches a register.
    joined = 0

    def join(match):
        nonlocal joined
        if ".SI(" in match.group(0):
            return match.group(0)
        joined += 1
        return match.group(0).replace("(.", f"(.SI({args.scan_source}),\n    .", 1)

    text = re.sub(r"^\s*SDF\w+\s+\S+\s*\(.*?\);", join, text, flags=re.S | re.M)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"equiv: removed {', '.join(args.remove_port) or 'no port'}, joined {joined} open scan inputs to {args.scan_source}")


if __name__ == "__main__":
    main()
