#!/usr/bin/env python3
# Registers that the equivalence checker found different in an ECO

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Read the checker's report of an ECO and list what differs.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of eqcheck")
    parser.add_argument("--differing", required=True, help="list of names to extend")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco proof: no report from the checker ({error})")
        return 2
    verdict = report.get("verdict")
    print(f"eco proof: eqcheck verdict {verdict}, exit {args.status}")
    if args.status == 0 and verdict == "EQUIVALENT":
        return 0
    if args.status != 1 or verdict != "NOT-EQUIVALENT":
        print(f"eco proof: no answer: {report.get('why', '')}")
        return 2

    # Points are named REGISTER$SUFFIX:PIN or PORT; the ECO copies whole cones by register or port
    points = [entry.get("golden", "") for entry in report.get("diagnosis", {}).get("failing", [])]
    points += [entry.get("golden", "") for entry in report.get("comparison", {}).get("differences", [])]
    names = set()
    for point in points:
        name = point.rsplit(":", 1)[0] if ":" in point else point
        name = name.split("$")[0]
        if name:
            names.add(name)
    with open(args.differing) as handle:
        known = {line.strip() for line in handle if line.strip()}
    new = sorted(names - known)
    if not new:
        print(f"eco proof: the checker found differences but none outside the {len(known)} cones already copied whole")
        return 2
    with open(args.differing, "a") as handle:
        for name in new:
            handle.write(name + "\n")
    print(f"eco proof: {len(new)} more registers and ports to copy whole: {' '.join(new[:8])}{' ...' if len(new) > 8 else ''}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
