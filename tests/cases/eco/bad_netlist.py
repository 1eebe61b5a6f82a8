# Abeam-CAL ECO check's bad netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Feed the first flop of a netlist from its own QN, which the ECO check must see.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Find the first flop with both D and QN connected
    pattern = re.compile(r"\n\s*(DFFHQN|SDFH)\w*\s+(\S+)\s*\((.*?)\);", re.DOTALL)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if pins.get("D", "").strip() and pins.get("QN", "").strip():
            break
    else:
        sys.exit("bad_netlist: no flop with D and QN in the netlist")

    # Connect its D to its QN
    body = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", match.group(3), count=1)
    with open(args.out, "w") as file:
        file.write(text[:match.start(3)] + body + text[match.end(3):])
    print(f"bad_netlist: {match.group(2)} now takes D from its own QN")


if __name__ == "__main__":
    main()
