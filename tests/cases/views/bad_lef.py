#!/usr/bin/env python3
# Bad inputs of the LEF comparison

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"bad_lef: {message}")


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad_lef: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Derive bad copies of a LEF for the LEF comparison.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", default="rx0_i[3]", help="pin to move")
    parser.add_argument("--step", type=float, default=0.864, help="distance to move it along its edge (um)")
    parser.add_argument("--obstruction", default="M5", help="layer whose obstruction to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)

    # Rename the macro, which the comparison must pass
    macro = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    if not macro:
        fail(f"{args.lef} holds no macro")
    name = macro.group(1)
    write(args.out, "lef_copy.lef", re.sub(rf"^(\s*(?:MACRO|END|FOREIGN)) {re.escape(name)}\b", rf"\1 {name}_copy",
                                            text, flags=re.M))

    # Move the pin's first shape along its edge: up on the west and east edges, right on the others
    pin = re.search(rf"^\s*PIN {re.escape(args.pin)}$.*?^(\s*RECT\s+)([^;]+);", text, re.M | re.S)
    if not pin:
        fail(f"no shape of pin {args.pin}")
    x0, y0, x1, y1 = map(float, pin.group(2).split())
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail("no SIZE")
    if x0 == 0 or abs(x1 - float(size.group(1))) < 1e-6:
        y0, y1 = y0 + args.step, y1 + args.step
    else:
        x0, x1 = x0 + args.step, x1 + args.step
    moved = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x0, y0, x1, y1))
    write(args.out, "lef_moved.lef", text[:pin.start(2)] + moved + " " + text[pin.end(2):])

    # Drop the obstruction of one layer
    obstruction = re.search(rf"^(\s*OBS\s*\n(?:.*\n)*?)(\s*LAYER {re.escape(args.obstruction)} ;\n(?:\s*RECT [^;]+;\n)+)", text, re.M)
    if not obstruction:
        fail(f"no obstruction on {args.obstruction}")
    write(args.out, "lef_no_obstruction.lef", text[:obstruction.start(2)] + text[obstruction.end(2):])

    # Cut the file inside the macro
    write(args.out, "lef_truncated.lef", text[:len(text) // 2])


if __name__ == "__main__":
    main()
