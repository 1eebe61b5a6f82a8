#!/usr/bin/env python3
"""Abeam-CAL setup slack by path class"""

import argparse
import fnmatch
import sys

# Classes in the order they are tried: the first whose rule matches a path takes it
CLASSES = [
    ("port paths", lambda start, end, cell: "/" not in start or "/" not in end),
    ("clock-gate enables", lambda start, end, cell: cell.startswith("ICG")),
    ("filter products and gain multiply", lambda start, end, cell: match(end, "u_lane*.u_filter.*", "u_lane*.u_gain.*")),
    ("correlator adders", lambda start, end, cell: match(end, "u_lane*.u_corr.*")),
    ("coefficient bus, history writes and code", lambda start, end, cell: match(start, "u_lane*.u_coef.*", "u_history.*", "u_pn.*", "u_csr.code*")
        or match(end, "u_lane*.u_coef.*", "u_history.*", "u_pn.*")),
    ("estimator MAC, CORDIC and SRAM reads", lambda start, end, cell: match(end, "u_est.*")),
    ("slot control and other", lambda start, end, cell: True),
]


PREFIX = ""


def match(name, *patterns):
    return any(fnmatch.fnmatchcase(name, PREFIX + pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="endpoints under the limit, as flow/slack_endpoints.tcl writes them")
    parser.add_argument("--title", default="")
    parser.add_argument("--limit", type=float, required=True, help="the slack limit (ps) of the list")
    parser.add_argument("--prefix", default="", help="instance path of abeam_cal in the design, such as u_cal.")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    rows = {name: [] for name, _ in CLASSES}
    with open(args.tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint", "endpoint_cell"]:
            sys.exit(f"slack-classes: FAIL, unknown header in {args.tsv}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"slack-classes: FAIL, {args.tsv} line {number} has {len(fields)} fields")
            slack = float(fields[0])
            for name, rule in CLASSES:
                if rule(fields[1], fields[2], fields[3]):
                    rows[name].append(slack)
                    break

    if args.title:
        print(args.title)
    # Count and sum the failing endpoints, and give the worst slack even where it is met
    print(f"{'class':44s} {'failing':>8s} {'worst ps':>9s} {'TNS ps':>9s}")
    every = []
    for name, _ in CLASSES:
        slacks = rows[name]
        every.extend(slacks)
        failing = [slack for slack in slacks if slack < 0]
        worst = f"{min(slacks):.1f}" if slacks else f">{args.limit:g}"
        print(f"{name:44s} {len(failing):8d} {worst:>9s} {sum(failing):9.1f}")
    failing = [slack for slack in every if slack < 0]
    worst = f"{min(every):.1f}" if every else f">{args.limit:g}"
    print(f"{'all':44s} {len(failing):8d} {worst:>9s} {sum(failing):9.1f}")


if __name__ == "__main__":
    main()
