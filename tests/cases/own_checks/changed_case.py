#!/usr/bin/env python3
# Bad input for the ECO case check: one op's data changed in a copy of a case

import argparse
import os
import shutil
import sys

ID = 0x0000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the cases of the patched copy")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # copy the case
    source = os.path.join(args.eco, args.case)
    target = os.path.join(args.out, args.case)
    if not os.path.isfile(os.path.join(source, "ops.hex")):
        sys.exit(f"changed-case: no case {source}")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # Flip bit 0 of the expected data of the first read that is not of ID
    path = os.path.join(target, "ops.hex")
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        word = int(line, 16)
        if (word >> 88) & 0xFF == 0x02 and (word >> 72) & 0xFFFF != ID:
            lines[number - 1] = f"{word ^ (1 << 32):032x}"
            break
    else:
        sys.exit(f"changed-case: {path} has no read to change")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"changed-case: {path} line {number}, read of {(word >> 72) & 0xFFFF:04x} "
          f"expects {((word >> 32) ^ 1) & 0xFFFFFFFF:08x}")


if __name__ == "__main__":
    main()
