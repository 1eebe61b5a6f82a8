# Abeam-CAL ECO wiring splice

import argparse
import os
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "GROUPS")
UNNAMED = ("BLOCKAGES", "FILLS")
TOP_LEVEL = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY")
SECTION_START = re.compile(r"^(\w+)\s+(\d+)\s*;$")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


class DefError(Exception):
    pass


class Section:
    def __init__(self, name, count, first):
        self.name = name
        self.count = count
        self.first = first
        self.last = None
        self.entries = {}


class Def:
    """The lines of a DEF file, with the line spans of its sections and of their entries"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as file:
                data = file.read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        self.lines = data.splitlines(keepends=True)
        self.text = [line.decode("latin-1").strip() for line in self.lines]
        self.sections = {}
        self.top_level = []
        self.parse()

    def fail(self, number, message):
        raise DefError(f"{self.path}, line {number + 1}: {message}: {self.text[number][:100]}")

    def parse(self):
        section = None
        entry = None
        ended = False
        for number, line in enumerate(self.text):
            if section is None:
                match = SECTION_START.match(line)
                if not line:
                    continue
                if ended:
                    self.fail(number, "line after END DESIGN")
                if match and match.group(1) in SECTIONS:
                    if match.group(1) in self.sections:
                        self.fail(number, "second section of this name")
                    section = Section(match.group(1), int(match.group(2)), number)
                    self.sections[section.name] = section
                elif line == "END DESIGN":
                    ended = True
                elif line.split()[0] in TOP_LEVEL:
                    self.top_level.append(number)
                else:
                    self.fail(number, "unparsed line")
            elif entry is not None:
                if line.endswith(";"):
                    entry[1] = number
                    entry = None
            elif line == f"END {section.name}":
                if len(section.entries) != section.count:
                    self.fail(number, f"{len(section.entries)} entries where the header of {section.name} says {section.count}")
                section.last = number
                section = None
            elif line.startswith("- "):
                fields = line.split()
                if section.name in UNNAMED:
                    name = f"{section.name.lower()} {len(section.entries) + 1}"
                elif len(fields) < 2:
                    self.fail(number, "entry without a name")
                else:
                    name = fields[1]
                if name in section.entries:
                    self.fail(number, f"second entry for {name} in {section.name}")
                entry = [number, number]
                section.entries[name] = entry
                if line.endswith(";"):
                    entry = None
            elif line:
                self.fail(number, f"unparsed line in {section.name}")
        if section is not None:
            raise DefError(f"{self.path}: section {section.name} has no END")
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN, so the file is cut short")
        if "NETS" not in self.sections:
            raise DefError(f"{self.path}: no NETS section")

    def entries(self, section):
        return self.sections[section].entries if section in self.sections else {}

    def entry_text(self, section, name):
        first, last = self.sections[section].entries[name]
        return " ".join(" ".join(self.text[first:last + 1]).split())

    def net_parts(self, name):
        """Split a NETS entry into its connections with their attributes, and its wiring"""
        text = self.entry_text("NETS", name).rstrip(";").rstrip()
        match = WIRING.search(text)
        if not match:
            return text, ""
        return text[:match.start()].rstrip(), text[match.start():]

    def outside_nets(self):
        """Give the lines of the header, the rows and every section but the nets"""
        numbers = list(self.top_level)
        for section in self.sections.values():
            if section.name not in ("SPECIALNETS", "NETS"):
                numbers.extend(range(section.first, section.last + 1))
        return [self.text[number] for number in sorted(numbers)]

    def lines_without(self, names):
        """Give the lines of the file outside the NETS entries of the named nets"""
        skipped = set()
        for name in names:
            first, last = self.sections["NETS"].entries[name]
            skipped.update(range(first, last + 1))
        return [line for number, line in enumerate(self.lines) if number not in skipped]


def read_names(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read the net list {path}: {error.strerror}")
    names = list(dict.fromkeys(line.strip() for line in lines if line.strip()))
    if not names:
        raise DefError(f"the net list {path} names no net")
    return names


def listing(names, limit=10):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def check_listed(names, *layouts):
    for layout in layouts:
        missing = [name for name in names if name not in layout.entries("NETS")]
        if missing:
            raise DefError(f"{len(missing)} listed nets are not in {layout.path}: {listing(missing)}")


def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    names = read_names(args.nets)
    check_listed(names, patched, routed)
    print(f"eco_splice: {len(names)} listed nets of {len(patched.entries('NETS'))} in {args.patched}")

    # Check that the routing session changed nothing that the splice leaves behind
    for patched_line, routed_line in zip(patched.outside_nets(), routed.outside_nets()):
        if patched_line != routed_line:
            raise DefError(f"{args.routed} differs from {args.patched} outside the nets: {routed_line[:100]}")
    if len(patched.outside_nets()) != len(routed.outside_nets()):
        raise DefError(f"{args.routed} has other sections or rows than {args.patched}")
    for name in patched.entries("SPECIALNETS"):
        if name not in routed.entries("SPECIALNETS") or \
                routed.entry_text("SPECIALNETS", name) != patched.entry_text("SPECIALNETS", name):
            raise DefError(f"the special net {name} differs between {args.patched} and {args.routed}")

    # Check that each routed entry keeps the patched connections and has wiring
    for name in names:
        patched_connections, _ = patched.net_parts(name)
        routed_connections, wiring = routed.net_parts(name)
        if routed_connections != patched_connections:
            raise DefError(f"{name} has other connections or attributes in {args.routed} than in {args.patched}")
        if not wiring and patched_connections.count("(") > 1:
            raise DefError(f"{name} has no wiring in {args.routed}")

    # Replace the listed entries
    starts = {patched.sections["NETS"].entries[name][0]: name for name in names}
    output = []
    number = 0
    while number < len(patched.lines):
        if number in starts:
            first, last = routed.sections["NETS"].entries[starts[number]]
            output.extend(routed.lines[first:last + 1])
            number = patched.sections["NETS"].entries[starts[number]][1] + 1
        else:
            output.append(patched.lines[number])
            number += 1
    partial = args.out + ".partial"
    with open(partial, "wb") as file:
        file.writelines(output)

    # Read the result back and compare it with both inputs
    final = Def(partial)
    if final.lines_without(names) != patched.lines_without(names):
        raise DefError(f"{partial} differs from {args.patched} outside the listed nets")
    for name in names:
        if final.entry_text("NETS", name) != routed.entry_text("NETS", name):
            raise DefError(f"the entry of {name} in {partial} differs from {args.routed}")
    os.replace(partial, args.out)
    print(f"eco_splice: wrote {args.out}, with the entries of the listed nets from {args.routed} "
          f"and every other line as in {args.patched}")


def check(args):
    base = Def(args.base)
    final = Def(args.final)
    names = read_names(args.nets)
    listed = set(names)
    check_listed(names, final)
    faults = []

    # Compare every section but the nets entry by entry
    for section in SECTIONS:
        if section == "NETS":
            continue
        base_entries = base.entries(section)
        final_entries = final.entries(section)
        gone = [name for name in base_entries if name not in final_entries]
        new = [name for name in final_entries if name not in base_entries]
        changed = [name for name in base_entries if name in final_entries
                   and base.entry_text(section, name) != final.entry_text(section, name)]
        if gone or new or changed:
            faults.append(f"{section}: {len(changed)} entries differ, {len(gone)} gone, {len(new)} new: "
                          f"{listing(changed + gone + new)}")
    if [base.text[number] for number in base.top_level] != [final.text[number] for number in final.top_level]:
        faults.append("the header, rows or tracks differ")

    # Compare the nets, their connections and their wiring apart
    base_nets = base.entries("NETS")
    final_nets = final.entries("NETS")
    # A listed net may be new, made by the ECO
    gone = [name for name in base_nets if name not in final_nets]
    new = [name for name in final_nets if name not in base_nets]
    unlisted_new = [name for name in new if name not in listed]
    if gone or unlisted_new:
        faults.append(f"NETS: {len(gone)} nets gone, {len(unlisted_new)} unlisted new: {listing(gone + unlisted_new)}")
    if new:
        print(f"eco_check: {len(new)} listed nets are new: {listing(new)}")
    wiring = []
    connections = []
    for name in base_nets:
        if name not in final_nets:
            continue
        base_connections, base_wiring = base.net_parts(name)
        final_connections, final_wiring = final.net_parts(name)
        if base_wiring != final_wiring:
            wiring.append(name)
        if base_connections != final_connections:
            connections.append(name)
    unlisted_wiring = [name for name in wiring if name not in listed]
    unlisted_connections = [name for name in connections if name not in listed]
    print(f"eco_check: {len(base_nets)} nets, wiring differs on {len(wiring)} "
          f"({len(wiring) - len(unlisted_wiring)} listed, {len(unlisted_wiring)} unlisted), "
          f"connections on {len(connections)} ({len(connections) - len(unlisted_connections)} listed, "
          f"{len(unlisted_connections)} unlisted)")
    for name in sorted(wiring):
        notes = ["listed" if name in listed else "UNLISTED"]
        if name in connections:
            notes.append("connections differ")
        print(f"eco_check:   {name}  {', '.join(notes)}")
    same = [name for name in names if name not in wiring and name in base_nets]
    if same:
        print(f"eco_check: {len(same)} listed nets have the base's wiring: {listing(same)}")
    if unlisted_wiring:
        faults.append(f"the wiring of {len(unlisted_wiring)} unlisted nets differs: {listing(unlisted_wiring)}")
    if unlisted_connections:
        faults.append(f"the connections of {len(unlisted_connections)} unlisted nets differ: {listing(unlisted_connections)}")

    for fault in faults:
        print(f"eco_check: FAIL, {fault}")
    if faults:
        sys.exit(1)
    print(f"eco_check: PASS, only listed nets differ between {args.base} and {args.final}")


def main():
    parser = argparse.ArgumentParser(description="Splice the routed entries of an ECO's nets into its patched DEF, "
                                                 "or compare the nets of two DEFs.")
    parser.add_argument("--check", nargs=3, metavar=("BASE_DEF", "FINAL_DEF", "NETS"),
                        help="list the nets whose wiring differs, and fail on any difference outside the listed nets")
    parser.add_argument("--patched", help="patched DEF")
    parser.add_argument("--routed", help="DEF of the routing stage")
    parser.add_argument("--nets", help="listed nets, one a line")
    parser.add_argument("--out", help="final DEF")
    args = parser.parse_args()
    try:
        if args.check:
            args.base, args.final, args.nets = args.check
            check(args)
        elif args.patched and args.routed and args.nets and args.out:
            splice(args)
        else:
            parser.error("give --patched, --routed, --nets and --out, or --check")
    except DefError as error:
        print(f"{'eco_check' if args.check else 'eco_splice'}: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
