#!/usr/bin/env python3
"""Lockstep of abeam_cal against an earlier release."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "abeam_cal"
KNOWN_BOUNDS = {"SLOTS", "NUM_CHANNELS"}
HCLK_OUTPUTS = {"ahb_hrdata", "ahb_hreadyout", "ahb_hresp", "irq"}


def fail(text):
    print(f"lockstep: FAIL, {text}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def source_files(sources):
    """The Verilog files of RTL folders and files, in order."""
    files = []
    for source in map(Path, sources):
        files += sorted(source.glob("*.v")) if source.is_dir() else [source]
    return files


def read_modules(sources):
    modules = {}
    for path in source_files(sources):
        text = strip_comments(path.read_text())
        names = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if len(names) != 1:
            fail(f"{path} declares {len(names)} modules, not one")
        if names[0] in modules:
            fail(f"{path} and {modules[names[0]][0]} both declare {names[0]}")
        if path.name in {other.name for other, _ in modules.values()}:
            fail(f"two files are named {path.name}")
        modules[names[0]] = (path, text)
    if TOP not in modules:
        fail(f"no module {TOP} in {sources[0] if len(sources) == 1 else f'{len(sources)} files'}")
    return modules


def check_sums(sources, sums, name):
    """Hold the RTL files to a list of their sha256 sums, by file name."""
    expected = {}
    for line in Path(sums).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            digest, path = line.split()
            expected[Path(path).name] = digest
    found = {path.name: path for path in source_files(sources)}
    for file in sorted(expected.keys() - found.keys()):
        fail(f"{file} of {name} is missing")
    for file in sorted(found.keys() - expected.keys()):
        fail(f"{found[file]} is not a file of {name}")
    for file, path in sorted(found.items()):
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != expected[file]:
            fail(f"{path} is not {name}'s: sha256 {digest[:16]}, {sums} has {expected[file][:16]}")
    print(f"lockstep: {len(found)} files are {name}'s, by {sums}")


# Instances of known modules, outside generate loops
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)


def leave_out_level_tops(modules, folder):
    """Drop the modules that hold TOP, such as a level's top, which the bench takes from its own file."""
    holders = [name for name, (_, text) in modules.items()
               if name != TOP and any(match.group(1) == TOP for match in INSTANCE.finditer(text))]
    for name in holders:
        print(f"lockstep: {name} of {folder} holds {TOP} and is left out")
        del modules[name]


def find_paths(modules, targets):
    paths = {name: [] for name in targets}

    def walk(name, path):
        if name in paths:
            paths[name].append(path)
        text = modules[name][1]
        for match in INSTANCE.finditer(text):
            kind, instance = match.groups()
            if kind in modules and kind != "module":
                walk(kind, f"{path}.{instance}" if path else instance)

    walk(TOP, "")
    for name, found in paths.items():
        if not found:
            fail(f"no instance of {name} under {TOP}")
    return paths


# Scopes and register declarations, in the order of the text
EVENT = re.compile(
    r"\bfor\s*\((?P<loop>[^)]*)\)\s*begin\s*:\s*(?P<loop_name>\w+)"
    r"|\bbegin\b(?:\s*:\s*(?P<block_name>\w+))?"
    r"|\bend\b"
    r"|(?P<decl>\b(?:output\s+)?reg\b(?P<body>[^;]*?))(?=;|,\s*(?:input|output|inout)\b|\)\s*;)",
    re.S)
LOOP = re.compile(r"^\s*(\w+)\s*=\s*([^;]+?)\s*;\s*\1\s*<\s*([^;]+?)\s*;")


def registers(name, text):
    """Registers of a module that a clocked block assigns, with their generate scopes."""
    found = []
    stack = []
    for match in EVENT.finditer(text):
        token = match.group(0)
        if match.group("loop") is not None:
            loop = LOOP.match(match.group("loop"))
            if not loop:
                fail(f"{name} line {line_of(text, match.start())}: cannot read the loop '{match.group('loop')}'")
            stack.append(("loop", match.group("loop_name"), loop.group(2), loop.group(3)))
        elif token.startswith("begin"):
            stack.append(("block", match.group("block_name"), None, None))
        elif token == "end":
            if not stack:
                fail(f"{name} line {line_of(text, match.start())}: end without begin")
            stack.pop()
        else:
            body = match.group("body")
            if "=" in body:
                fail(f"{name} line {line_of(text, match.start())}: cannot read the declaration 'reg{body}'")
            body = re.sub(r"^\s*signed\b", "", body)
            body = re.sub(r"^\s*\[[^\]]*\]", "", body)
            for item in body.split(","):
                item = item.strip()
                if not re.fullmatch(r"\w+", item):
                    fail(f"{name} line {line_of(text, match.start())}: cannot read the register '{item}'")
                scope = []
                for kind, label, start, bound in stack:
                    if kind == "loop":
                        scope.append((label, start, bound))
                    elif label:
                        scope.append((label, None, None))
                    else:
                        fail(f"{name} line {line_of(text, match.start())}: {item} lies in an unnamed block")
                found.append((item, tuple(scope)))
    if stack:
        fail(f"{name}: {len(stack)} blocks left open")

    # Keep the ones that a nonblocking assignment writes
    clocked = []
    for item, scope in found:
        if re.search(r"(?:^|[;)]|\bbegin|\belse)\s*" + item + r"\s*(?:\[[^\]]*\])?\s*<=", text, flags=re.M):
            clocked.append((item, scope))
    return clocked


def rename_modules(modules, prefix, only, out_dir):
    """Copy the sources with the module names in `only` prefixed."""
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, (path, _) in modules.items():
        text = path.read_text()
        for old in only:
            text = re.sub(r"(^\s*module\s+)" + old + r"\b", r"\g<1>" + prefix + old, text, flags=re.M)
            text = re.sub(r"(^\s*)" + old + r"(\s*(?:#|\w+\s*\())", r"\g<1>" + prefix + old + r"\2", text, flags=re.M)
        code = strip_comments(text)
        for old in only:
            if re.search(r"\b" + old + r"\b", code):
                fail(f"{path.name} uses {old} where it cannot be renamed")
        (out_dir / path.name).write_text(text)


def top_ports(text):
    header = re.search(r"module\s+" + TOP + r"\s*#\s*\((.*?)\)\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        fail(f"cannot read the header of {TOP}")
    parameters = re.findall(r"parameter\s+(\w+)\s*=\s*([^,\s]+)", header.group(1))
    ports = []
    for declaration in header.group(2).split(","):
        port = re.fullmatch(r"\s*(input|output)\s+wire\s*(\[[^\]]*\])?\s*(\w+)\s*", declaration)
        if not port:
            fail(f"cannot read the port '{declaration.strip()}' of {TOP}")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return parameters, ports


def loop_bound(text, where):
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    if not names <= KNOWN_BOUNDS:
        fail(f"{where}: the bound '{text}' names {', '.join(sorted(names - KNOWN_BOUNDS))}")
    return text


def compare_lines(path, item, scope, number):
    """Comparison of one register, inside generate loops for its scope."""
    lines = []
    indices = []
    parts = []
    indent = "  "
    for depth, (label, start, bound) in enumerate(scope):
        if start is None:
            parts.append(label)
            continue
        index = f"i{depth}"
        lines.append(f"{indent}for (genvar {index} = {start}; {index} < {loop_bound(bound, path + '.' + label)}; "
                     f"{index}++) begin : compare_{number}_{depth}")
        indent += "  "
        indices.append(index)
        parts.append(f"{label}[{index}]")
    local = ".".join(parts + [item])
    scope_path = f"{path}.{local}" if path else local
    shown = re.sub(r"\[i\d+\]", "[%0d]", scope_path)
    name = f'$sformatf("{shown}", {", ".join(indices)})' if indices else f'"{shown}"'
    lines.append(f"{indent}always @(negedge clk) begin")
    lines.append(f"{indent}  compared++;")
    lines.append(f"{indent}  if (u_new.{scope_path} !== u_old.{scope_path})")
    lines.append(f"{indent}    differ({name}, $sformatf(\"%h\", u_new.{scope_path}), $sformatf(\"%h\", u_old.{scope_path}));")
    lines.append(f"{indent}end")
    for _ in indices:
        indent = indent[:-2]
        lines.append(f"{indent}end")
    return lines


def register_name(register):
    item, scope = register
    return ".".join([label for label, _, _ in scope] + [item])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", nargs="+", required=True, help="RTL folders or files of the design under check")
    parser.add_argument("--old", nargs="+", required=True, help="RTL folders or files of the earlier release")
    parser.add_argument("--modules", nargs="+", required=True, help="modules whose registers are compared")
    parser.add_argument("--shared", nargs="*", default=[],
                        help="modules whose registers are compared only where both designs have them")
    parser.add_argument("--new-name", default="release 3.0", help="name of the design under check")
    parser.add_argument("--old-name", default="release 2.1", help="name of the earlier release")
    parser.add_argument("--new-prefix", default="r30_", help="prefix of the design's top")
    parser.add_argument("--old-prefix", default="r21_", help="prefix of every module of the release")
    parser.add_argument("--old-sums", help="sha256 sums that the release's files must have")
    parser.add_argument("--first-port", action="store_true",
                        help="also report the first mismatching output with the cycle of its clock")
    parser.add_argument("--out", required=True, help="folder of the renamed copies and the wrapper")
    args = parser.parse_args()
    new, old = args.new_name, args.old_name

    if args.old_sums:
        check_sums(args.old, args.old_sums, old)
    new_modules = read_modules(args.new)
    old_modules = read_modules(args.old)
    new_source = args.new[0] if len(args.new) == 1 else f"the {len(args.new)} files of {new}"
    old_source = args.old[0] if len(args.old) == 1 else f"the {len(args.old)} files of {old}"
    leave_out_level_tops(new_modules, new_source)
    leave_out_level_tops(old_modules, old_source)
    out = Path(args.out)

    # Rename the designs
    print(f"lockstep: renaming {TOP} of {new_source} and {len(old_modules)} modules of {old_source}")
    rename_modules(new_modules, args.new_prefix, [TOP], out / "new")
    rename_modules(old_modules, args.old_prefix, list(old_modules), out / "old")

    # Find the registers of the release and their places in both designs
    compared = args.modules + args.shared
    old_paths = find_paths(old_modules, compared)
    new_paths = find_paths(new_modules, compared)
    checks = []
    total = 0
    for name in compared:
        if name not in new_modules:
            fail(f"no module {name} in {new_source}")
        if new_paths[name] != old_paths[name]:
            fail(f"{name} stands at {new_paths[name]} in {new} and at {old_paths[name]} in {old}")
        old_registers = registers(name, old_modules[name][1])
        new_registers = set(registers(name, new_modules[name][1]))
        if not old_registers:
            fail(f"no register found in {name} of {old}")
        left_out = []
        if name in args.shared:
            left_out = sorted(register_name(register) for register in old_registers if register not in new_registers)
            old_registers = [register for register in old_registers if register in new_registers]
        for register in old_registers:
            if register not in new_registers:
                fail(f"{new} has no register {'.'.join(s[0] for s in register[1] + ((register[0],),))} in {name}")
        extra = sorted(item for item, _ in new_registers - set(old_registers))
        if name in args.shared:
            extra = sorted(register_name(register) for register in new_registers - set(old_registers))
        print(f"lockstep: {name}: {len(old_registers)} registers of {old} at "
              f"{', '.join(p or TOP for p in old_paths[name])}"
              + (f", not compared: {', '.join(extra)} ({new} only)" if extra else "")
              + (f" and {', '.join(left_out)} ({old} only)" if left_out else ""))
        for path in old_paths[name]:
            for item, scope in old_registers:
                checks.extend(compare_lines(path, item, scope, total))
                total += 1

    # Write the wrapper
    parameters, ports = top_ports(new_modules[TOP][1])
    if [name for name, _ in parameters] != ["NUM_CHANNELS"]:
        fail(f"{TOP} has parameters {parameters}, not NUM_CHANNELS alone")
    if ("input", "", "clk") not in ports or ("input", "", "hclk") not in ports:
        fail(f"{TOP} has no clk and hclk inputs")
    outputs = [port for port in ports if port[0] == "output"]
    port_list = ",\n".join(f"  {direction} wire {width + ' ' if width else ''}{name}"
                           for direction, width, name in ports)
    lines = [
        f"// Abeam-CAL lockstep of {new} against {old}",
        "",
        "`timescale 1ns / 1ps",
        "",
        f"module {TOP} #(",
        f"  parameter NUM_CHANNELS = {parameters[0][1]}",
        ") (",
        port_list,
        ");",
        "",
        "  localparam SLOTS = NUM_CHANNELS / 2;",
        "",
    ]
    for _, width, name in outputs:
        lines.append(f"  wire {width + ' ' if width else ''}old_{name};")
    lines.append("")
    for prefix, instance, target in ((args.new_prefix, "u_new", ""), (args.old_prefix, "u_old", "old_")):
        connections = ",\n".join(
            f"    .{name} ({target + name if direction == 'output' else name})" for direction, _, name in ports)
        lines += [f"  {prefix}{TOP} #(.NUM_CHANNELS(NUM_CHANNELS)) {instance} (", connections, "  );", ""]
    lines += [
        "  int cycle = 0;",
        "  int compared = 0;",
        "  int mismatches = 0;",
        "  int registers = " + str(total) + ";",
        "  int outputs = " + str(len(outputs)) + ";",
        "",
        "  // Report a mismatch, the first ten in full",
        "  function automatic void differ(string name, string new_value, string old_value);",
        "    mismatches++;",
        "    if (mismatches == 1)",
        f"      $error(\"lockstep: first mismatch in cycle %0d at %0t: %s is %s in {new} and %s in {old}\",",
        "             cycle, $time, name, new_value, old_value);",
        "    else if (mismatches <= 10)",
        f"      $display(\"lockstep: mismatch in cycle %0d: %s is %s in {new} and %s in {old}\",",
        "               cycle, name, new_value, old_value);",
        "  endfunction",
        "",
    ]
    if args.first_port:
        lines += [
            "  int hclk_cycle = 0;",
            "  int port_mismatches = 0;",
            "",
            "  // Report the first mismatching output on its own, with the cycle of its clock",
            "  function automatic void port_differ(string name, string clock, int count, string new_value,",
            "                                      string old_value);",
            "    port_mismatches++;",
            "    if (port_mismatches == 1)",
            f"      $error(\"lockstep: first port mismatch in %s cycle %0d at %0t: %s is %s in {new} and %s in {old}\",",
            "             clock, count, $time, name, new_value, old_value);",
            "    differ(name, new_value, old_value);",
            "  endfunction",
            "",
        ]
    lines += [
        "  initial begin",
        f"    $display(\"lockstep: comparing %0d outputs and %0d registers with {old} in every cycle\", outputs,",
        "             registers);",
        f"    $display(\"lockstep: {new} at %0d channels, {old} at %0d\", u_new.NUM_CHANNELS,",
        "             u_old.NUM_CHANNELS);",
        "  end",
        "",
        "  // Compare the outputs in the middle of each cycle of their clock",
        "  always @(negedge clk) begin",
        "    cycle++;",
    ]
    names = [name for _, _, name in outputs]
    if not HCLK_OUTPUTS <= set(names):
        fail(f"{TOP} lacks the outputs {', '.join(sorted(HCLK_OUTPUTS - set(names)))} of hclk")
    for clock in ("clk", "hclk"):
        if clock == "hclk":
            lines += ["  end", "", "  always @(negedge hclk) begin"]
            if args.first_port:
                lines += ["    hclk_cycle++;"]
        for _, _, name in outputs:
            if (name in HCLK_OUTPUTS) != (clock == "hclk"):
                continue
            values = f"$sformatf(\"%h\", {name}), $sformatf(\"%h\", old_{name})"
            count = "cycle" if clock == "clk" else "hclk_cycle"
            report = (f"port_differ(\"output {name}\", \"{clock}\", {count}, {values});" if args.first_port
                      else f"differ(\"output {name}\", {values});")
            lines += ["    compared++;",
                      f"    if ({name} !== old_{name})",
                      f"      {report}"]
    lines += ["  end", "", "  // Compare the registers"]
    lines += checks
    lines += ["", "endmodule", ""]
    (out / "lockstep.sv").write_text("\n".join(lines))
    print(f"lockstep: {out / 'lockstep.sv'} compares {len(outputs)} outputs and {total} registers")


if __name__ == "__main__":
    main()
