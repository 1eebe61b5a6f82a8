#!/usr/bin/env python3
# Frozen-check exceptions of the ECO, from the logic stage's report

import argparse
import re
import sys

BEGIN = "# cells swept and registers added by the ECO's logic stage, written by make eco-except from its report"
END = "# end of the ECO's cells"


def swept_cells(report):
    """Names under 'cells removed from the database' in the report"""
    with open(report) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"cells removed from the database: (\d+)$", line)
        if match:
            count = int(match.group(1))
            names = [entry.split()[0] for entry in lines[index + 1:index + 1 + count]]
            if len(names) != count or any(not entry.startswith("  ") for entry in lines[index + 1:index + 1 + count]):
                sys.exit(f"eco-except: {report} lists fewer than {count} removed cells")
            return sorted(names)
    sys.exit(f"eco-except: {report} has no list of removed cells")


def added_registers(report):
    """Names under 'added registers' in the report, which runs up to the next heading"""
    with open(report) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("added registers"):
            names = []
            for entry in lines[index + 1:]:
                if not entry.startswith("  "):
                    break
                names.append(entry.split()[0])
            return sorted(names)
    sys.exit(f"eco-except: {report} has no list of added registers")


def block(names):
    rows = [", ".join(f'"{name}"' for name in names[start:start + 6]) for start in range(0, len(names), 6)]
    return "\n".join([BEGIN, "except = ["] + [f"    {row}," for row in rows] + ["]", END])


def main():
    parser = argparse.ArgumentParser(description="Write or check the except list of the ECO's frozen check.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list is not the report's")
    args = parser.parse_args()

    swept = swept_cells(args.report)
    added = added_registers(args.report)
    names = swept + added
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco-except: {args.config} needs one block from '{BEGIN}' to '{END}'")
    updated = pattern.sub(lambda match: block(names), text)
    if args.check:
        if updated != text:
            sys.exit(f"eco-except: FAIL, the except list of {args.config} is not the {len(swept)} cells swept and "
                     f"{len(added)} registers added in {args.report}; run make eco-except")
        print(f"eco-except: {args.config} lists the {len(swept)} cells swept and {len(added)} registers added in {args.report}")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"eco-except: {len(swept)} swept cells and {len(added)} added registers written to {args.config}")


if __name__ == "__main__":
    main()
