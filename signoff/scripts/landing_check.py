#!/usr/bin/env python3
# Abeam-CAL CHAN_EN landing check

import argparse
import re
import sys

OFFSETS = ("k-1", "k", "k+1", "k+2")

RECORD_FREE = re.compile(r"^\s*(\d+)\s+(\d+)\s+([0-9a-f]{4})\s+(\d+)-(\d+)\s+-\s+free$")
RECORD_EXACT = re.compile(r"^\s*(\d+)\s+(\d+)\s+([0-9a-f]{4})\s+(\d+)\s+(\d+)\s+(k|k[+-]\d+)$")
PRINTED_START = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) at line 0$")
PRINTED_NEAR = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) from line (-?\d+), "
                          r"chirp round slot 0 at line (\d+), (k|k[+-]\d+)$")
PRINTED_AWAY = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) from line (-?\d+), no chirp within \d+ cycles$")
PRINTED_TOTAL = re.compile(r"^landing: (\d+) changes of CHAN_EN, (\d+) chirps$")


class CheckError(Exception):
    pass


def offset_name(offset):
    return "k" if offset == 0 else f"k{offset:+d}"


def read_record(path):
    """Return the recorded writes: (index, op cycle, value, first, last, chirp, offset)."""
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"no record: {error}")
    writes = []
    for number, line in enumerate(text, 1):
        if not line.strip() or line.startswith("#"):
            continue
        free = RECORD_FREE.match(line)
        exact = RECORD_EXACT.match(line)
        if free:
            index, cycle, value, first, last = free.groups()
            writes.append((int(index), int(cycle), value, int(first), int(last), None, "free"))
        elif exact:
            index, cycle, value, landing, chirp, offset = exact.groups()
            if offset_name(int(landing) - int(chirp)) != offset:
                raise CheckError(f"{path}:{number}: landing {landing} is not {offset} of chirp {chirp}")
            writes.append((int(index), int(cycle), value, int(landing), int(landing), int(chirp), offset))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not writes:
        raise CheckError(f"{path} records no write")
    return writes


def read_log(path):
    """Return the printed changes (value, line, chirp, offset), the start value and the total."""
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"no simulation log: {error}")
    changes = []
    start = None
    total = None
    for number, line in enumerate(text, 1):
        if not line.startswith("landing:"):
            continue
        near = PRINTED_NEAR.match(line)
        away = PRINTED_AWAY.match(line)
        if PRINTED_START.match(line):
            start = PRINTED_START.match(line).group(1)
        elif near:
            value, landing, chirp, offset = near.groups()
            changes.append((value, int(landing), int(chirp), offset))
        elif away:
            value, landing = away.groups()
            changes.append((value, int(landing), None, "free"))
        elif PRINTED_TOTAL.match(line):
            total = int(PRINTED_TOTAL.match(line).group(1))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if start is None:
        raise CheckError(f"{path} has no CHAN_EN value at line 0")
    if total is None:
        raise CheckError(f"{path} has no count of the changes, so the run did not end")
    if total != len(changes):
        raise CheckError(f"{path} counts {total} changes but prints {len(changes)}")
    return start, changes


def compare(writes, changes):
    """Pair the changes with the recorded writes in order and return the faults."""
    faults = []
    if len(changes) != len(writes):
        faults.append(f"the RTL changes CHAN_EN {len(changes)} times, the record has {len(writes)} writes")
    for write, change in zip(writes, changes):
        index, cycle, value, first, last, chirp, offset = write
        seen_value, landing, seen_chirp, seen_offset = change
        where = f"line {landing} ({seen_offset})" if seen_chirp is not None else f"line {landing}, away from chirps"
        if seen_value != value:
            faults.append(f"write {index} (op {cycle}) gives CHAN_EN {seen_value}, recorded {value}")
        elif offset == "free":
            if not first <= landing <= last or seen_chirp is not None:
                faults.append(f"write {index} (op {cycle}) lands in {where}, recorded {first}-{last} away from chirps")
            else:
                print(f"landing-check: write {index} (op {cycle}) lands in line {landing}, inside {first}-{last}")
        elif landing != first or seen_chirp != chirp or seen_offset != offset:
            faults.append(f"write {index} (op {cycle}) lands in {where}, recorded line {first} ({offset})")
        else:
            print(f"landing-check: write {index} (op {cycle}, CHAN_EN {value}) lands in line {landing}, "
                  f"{offset} of the chirp at line {chirp}, as recorded")
    return faults


def main():
    parser = argparse.ArgumentParser(description="compare the CHAN_EN landings of a run with the recorded ones")
    parser.add_argument("--record", required=True, help="landings.txt of the case")
    parser.add_argument("--log", required=True, help="log of the wrapper run")
    args = parser.parse_args()
    try:
        writes = read_record(args.record)
        start, changes = read_log(args.log)
        print(f"landing-check: {len(writes)} recorded writes, {len(changes)} changes in {args.log}, "
              f"CHAN_EN {start} at line 0")
        faults = compare(writes, changes)
        covered = {write[6] for write in writes}
        faults += [f"no write is recorded to land at {offset}" for offset in OFFSETS if offset not in covered]
    except CheckError as error:
        print(f"landing-check: FAIL, {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"landing-check: FAIL, {fault}")
        return 1
    exact = sum(1 for write in writes if write[6] != "free")
    print(f"landing-check: PASS, {exact} writes land at {', '.join(OFFSETS[:-1])} and {OFFSETS[-1]} as recorded, "
          f"{len(writes) - exact} more inside their windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
