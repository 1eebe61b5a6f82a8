#!/usr/bin/env python3
# Abeam-CAL bus write landing check

import argparse
import re
import sys

OFFSETS = ("k-1", "k", "k+1", "k+2")
CLEARS = ("m", "m+1")

RECORD_CLOCKS = re.compile(r"^# bench: (clk period [0-9.]+ ns, hclk period [0-9.]+ ns at phase [0-9.]+ ns)$")
RECORD_FREE = re.compile(r"^\s*(\d+)\s+(\d+)\s+([0-9a-f]{4})\s+(\d+)-(\d+)\s+-\s+free$")
RECORD_EXACT = re.compile(r"^\s*(\d+)\s+(\d+)\s+([0-9a-f]{4})\s+(\d+)\s+(\d+)\s+(k|k[+-]\d+)$")
RECORD_CLEAR_FREE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(IRQ_STATUS|ZERO_FILL)\s+(\d+)-(\d+)\s+-\s+free$")
RECORD_CLEAR_EXACT = re.compile(r"^\s*(\d+)\s+(\d+)\s+(IRQ_STATUS|ZERO_FILL)\s+(\d+)\s+(\d+)\s+(m|m[+-]\d+)$")
PRINTED_RUN = re.compile(r"^run: test \S+, seed -?\d+, (clk period [0-9.]+ ns, hclk period [0-9.]+ ns at phase [0-9.]+ ns)$")
PRINTED_START = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) at line 0$")
PRINTED_NEAR = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) from line (-?\d+), "
                          r"chirp round slot 0 at line (\d+), (k|k[+-]\d+)$")
PRINTED_AWAY = re.compile(r"^landing: CHAN_EN ([0-9a-fxz]{4}) from line (-?\d+), no chirp within \d+ cycles$")
PRINTED_TOTAL = re.compile(r"^landing: (\d+) changes of CHAN_EN, (\d+) chirps$")
PRINTED_CLEAR_NEAR = re.compile(r"^landing: (IRQ_STATUS|ZERO_FILL) write from line (-?\d+), "
                                r"fill mark at line (\d+), (m|m[+-]\d+)$")
PRINTED_CLEAR_AWAY = re.compile(r"^landing: (IRQ_STATUS|ZERO_FILL) write from line (-?\d+), "
                                r"no fill mark within \d+ cycles$")
PRINTED_CLEAR_TOTAL = re.compile(r"^landing: (\d+) writes of IRQ_STATUS and ZERO_FILL, (\d+) fill marks$")


class CheckError(Exception):
    pass


def offset_name(offset, base="k"):
    return base if offset == 0 else f"{base}{offset:+d}"


def read_record(path):
    """Return the bench clocks, the recorded CHAN_EN writes (index, op cycle, value, first,
    last, chirp, offset) and the recorded W1C writes (index, op cycle, register, first,
    last, mark, offset)."""
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"no record: {error}")
    clocks = None
    writes = []
    clears = []
    for number, line in enumerate(text, 1):
        if RECORD_CLOCKS.match(line):
            clocks = RECORD_CLOCKS.match(line).group(1)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        free = RECORD_FREE.match(line)
        exact = RECORD_EXACT.match(line)
        clear_free = RECORD_CLEAR_FREE.match(line)
        clear_exact = RECORD_CLEAR_EXACT.match(line)
        if free:
            index, cycle, value, first, last = free.groups()
            writes.append((int(index), int(cycle), value, int(first), int(last), None, "free"))
        elif exact:
            index, cycle, value, landing, chirp, offset = exact.groups()
            if offset_name(int(landing) - int(chirp)) != offset:
                raise CheckError(f"{path}:{number}: landing {landing} is not {offset} of chirp {chirp}")
            writes.append((int(index), int(cycle), value, int(landing), int(landing), int(chirp), offset))
        elif clear_free:
            index, cycle, register, first, last = clear_free.groups()
            clears.append((int(index), int(cycle), register, int(first), int(last), None, "free"))
        elif clear_exact:
            index, cycle, register, landing, mark, offset = clear_exact.groups()
            if offset_name(int(landing) - 1 - int(mark), "m") != offset:
                raise CheckError(f"{path}:{number}: landing {landing} is not {offset} of the fill mark {mark}")
            clears.append((int(index), int(cycle), register, int(landing), int(landing), int(mark), offset))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if clocks is None:
        raise CheckError(f"{path} names no bench clocks")
    if not writes:
        raise CheckError(f"{path} records no write")
    return clocks, writes, clears


def read_log(path):
    """Return the run's clocks, the start value, the printed CHAN_EN changes (value, line,
    chirp, offset) and the printed W1C writes (register, line, mark, offset)."""
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"no simulation log: {error}")
    clocks = None
    changes = []
    clears = []
    start = None
    total = None
    cleared = None
    for number, line in enumerate(text, 1):
        if PRINTED_RUN.match(line):
            clocks = PRINTED_RUN.match(line).group(1)
        if not line.startswith("landing:"):
            continue
        near = PRINTED_NEAR.match(line)
        away = PRINTED_AWAY.match(line)
        clear_near = PRINTED_CLEAR_NEAR.match(line)
        clear_away = PRINTED_CLEAR_AWAY.match(line)
        if PRINTED_START.match(line):
            start = PRINTED_START.match(line).group(1)
        elif near:
            value, landing, chirp, offset = near.groups()
            changes.append((value, int(landing), int(chirp), offset))
        elif away:
            value, landing = away.groups()
            changes.append((value, int(landing), None, "free"))
        elif clear_near:
            register, landing, mark, offset = clear_near.groups()
            clears.append((register, int(landing), int(mark), offset))
        elif clear_away:
            register, landing = clear_away.groups()
            clears.append((register, int(landing), None, "free"))
        elif PRINTED_TOTAL.match(line):
            total = int(PRINTED_TOTAL.match(line).group(1))
        elif PRINTED_CLEAR_TOTAL.match(line):
            cleared = int(PRINTED_CLEAR_TOTAL.match(line).group(1))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if clocks is None:
        raise CheckError(f"{path} has no run line with the bench clocks")
    if start is None:
        raise CheckError(f"{path} has no CHAN_EN value at line 0")
    if total is None or cleared is None:
        raise CheckError(f"{path} has no count of the landings, so the run did not end")
    if total != len(changes):
        raise CheckError(f"{path} counts {total} changes but prints {len(changes)}")
    if cleared != len(clears):
        raise CheckError(f"{path} counts {cleared} W1C writes but prints {len(clears)}")
    return clocks, start, changes, clears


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


def compare_clears(clears, seen):
    """Pair the printed W1C writes with the recorded ones in order and return the faults."""
    faults = []
    if len(seen) != len(clears):
        faults.append(f"the RTL takes {len(seen)} writes of IRQ_STATUS and ZERO_FILL, the record has {len(clears)}")
    for clear, write in zip(clears, seen):
        index, cycle, register, first, last, mark, offset = clear
        seen_register, landing, seen_mark, seen_offset = write
        where = f"line {landing} ({seen_offset})" if seen_mark is not None else f"line {landing}, away from fill marks"
        if seen_register != register:
            faults.append(f"W1C write {index} (op {cycle}) reaches {seen_register}, recorded {register}")
        elif offset == "free":
            if not first <= landing <= last:
                faults.append(f"W1C write {index} (op {cycle}) lands in {where}, recorded {first}-{last}")
            else:
                print(f"landing-check: W1C write {index} (op {cycle}, {register}) lands in line {landing}, "
                      f"inside {first}-{last}")
        elif landing != first or seen_mark != mark or seen_offset != offset:
            faults.append(f"W1C write {index} (op {cycle}) lands in {where}, recorded line {first} ({offset})")
        else:
            print(f"landing-check: W1C write {index} (op {cycle}, {register}) lands in line {landing}, "
                  f"{offset} of the fill mark at line {mark}, as recorded")
    return faults


def main():
    parser = argparse.ArgumentParser(description="compare the bus write landings of a run with the recorded ones")
    parser.add_argument("--record", required=True, help="landings.txt of the case")
    parser.add_argument("--log", required=True, help="log of the wrapper run")
    parser.add_argument("--offsets", choices=("chirp", "fill"), default="chirp",
                        help="the exact landings that the case must hold: around a chirp, or at fill marks")
    args = parser.parse_args()
    try:
        clocks, writes, clears = read_record(args.record)
        run_clocks, start, changes, seen = read_log(args.log)
        print(f"landing-check: {len(writes)} recorded CHAN_EN writes and {len(clears)} W1C writes, "
              f"{len(changes)} changes and {len(seen)} W1C writes in {args.log}, CHAN_EN {start} at line 0")
        faults = []
        if run_clocks != clocks:
            faults.append(f"the run has {run_clocks}, the record was made for {clocks}")
        faults += compare(writes, changes)
        faults += compare_clears(clears, seen)
        if args.offsets == "chirp":
            covered = {write[6] for write in writes}
            faults += [f"no write is recorded to land at {offset}" for offset in OFFSETS if offset not in covered]
        else:
            covered = {clear[6] for clear in clears}
            faults += [f"no W1C write is recorded to land at {offset}" for offset in CLEARS if offset not in covered]
    except CheckError as error:
        print(f"landing-check: FAIL, {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"landing-check: FAIL, {fault}")
        return 1
    exact = sum(1 for write in writes + clears if write[6] != "free")
    named = OFFSETS if args.offsets == "chirp" else CLEARS
    print(f"landing-check: PASS, {clocks}: {exact} writes land at {', '.join(named[:-1])} and {named[-1]} "
          f"as recorded, {len(writes) + len(clears) - exact} more inside their windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
