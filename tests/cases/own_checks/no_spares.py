# Copy of a DEF without its spare cells

import argparse

parser = argparse.ArgumentParser(description="Write a DEF without the components named spare_*.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

removed = 0
with open(args.def_file) as source, open(args.out, "w") as target:
    for line in source:
        if line.lstrip().startswith("- spare_") and "PLACED" in line:
            removed += 1
            continue
        target.write(line)
print(f"no-spares: {removed} spare cells left out")
if removed == 0:
    raise SystemExit("no-spares: the DEF has no spare cells")
