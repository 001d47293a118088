#!/usr/bin/env python3
"""Hand-off copies of the block's views under the name of a speed grade."""

import argparse
import os
import re
import shutil
import struct
import sys

# GDS record types
LIBRARY_END = 0x04
STRUCTURE_NAME = 0x06
REFERENCE_NAME = 0x12


class RenameError(Exception):
    pass


def replace_output(path):
    """Moves a finished output into place, so that a failed step leaves none."""
    os.replace(path + ".part", path)


def check_names(old, new):
    for name in (old, new):
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            raise RenameError(f"{name!r} is not a plain identifier")


# Netlist: the top module's declaration

def rename_netlist(options):
    with open(options.input) as handle:
        text = handle.read()
    declared = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if declared.count(options.old) != 1:
        raise RenameError(f"{options.input} declares module {options.old} {declared.count(options.old)} times")
    if options.new != options.old and options.new in declared:
        raise RenameError(f"{options.input} already declares a module {options.new}")
    if re.search(r"^\s*" + re.escape(options.old) + r"\s+[\\\w]", text, re.M):
        raise RenameError(f"{options.input} instantiates {options.old}, so it is not the top")
    text, count = re.subn(r"^(\s*module\s+)" + re.escape(options.old) + r"(?=\s*[(;#])",
                          r"\g<1>" + options.new, text, count=1, flags=re.M)
    with open(options.output + ".part", "w") as handle:
        handle.write(text)
    replace_output(options.output)
    print(f"rename_views: wrote {options.output}, module {options.old} as {options.new}, "
          f"{len(declared)} modules in all")


# Parasitics: the header's design name

def rename_spef(options):
    wanted = f'*DESIGN "{options.old}"'.encode()
    with open(options.input, "rb") as source, open(options.output + ".part", "wb") as target:
        found = 0
        for line in source:
            if line.startswith(b"*DESIGN "):
                if line.rstrip(b"\r\n") != wanted:
                    raise RenameError(f"{options.input}: {line.strip().decode()} is not {wanted.decode()}")
                line = f'*DESIGN "{options.new}"\n'.encode()
                found += 1
            target.write(line)
            if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                break
        if found != 1:
            raise RenameError(f"{options.input} has {found} *DESIGN lines in its header")
        shutil.copyfileobj(source, target, 1 << 24)
    replace_output(options.output)
    print(f"rename_views: wrote {options.output}, design {options.old} as {options.new}")


# Layout: the top cell's structure name

def gds_string(text):
    data = text.encode()
    if len(data) % 2:
        data += b"\0"
    return data


def rename_gds(options):
    with open(options.input, "rb") as handle:
        data = handle.read()
    old = gds_string(options.old)
    new = gds_string(options.new)
    defined = {}
    referenced = set()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise RenameError(f"{options.input}: record of {length} bytes at {offset}")
        if kind == STRUCTURE_NAME:
            defined.setdefault(data[offset + 4:offset + length], []).append(offset)
        elif kind == REFERENCE_NAME:
            referenced.add(data[offset + 4:offset + length])
        offset += length
        if kind == LIBRARY_END:
            break
    else:
        raise RenameError(f"{options.input} ends without ENDLIB")
    places = defined.get(old, [])
    if len(places) != 1:
        raise RenameError(f"{options.input} defines {options.old} {len(places)} times")
    if old in referenced:
        raise RenameError(f"{options.input} references {options.old}, so it is not the top cell")
    if new != old and new in defined:
        raise RenameError(f"{options.input} already defines a cell {options.new}")
    place = places[0]
    record = struct.pack(">HBB", 4 + len(new), STRUCTURE_NAME, 6) + new
    with open(options.output + ".part", "wb") as handle:
        handle.write(data[:place])
        handle.write(record)
        handle.write(data[place + 4 + len(old):])
    replace_output(options.output)
    print(f"rename_views: wrote {options.output}, top cell {options.old} as {options.new}, "
          f"{len(defined)} cells in all")


# Timing view: the clock pin's minimum period

UNITS_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}


def period_text(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def add_min_period(options):
    with open(options.input) as handle:
        lines = handle.read().splitlines()
    units = [re.fullmatch(r'\s*time_unit\s*:\s*"?(\d+)(ps|ns|us)"?\s*;', line) for line in lines]
    units = [match for match in units if match]
    if len(units) != 1:
        raise RenameError(f"{options.input} gives {len(units)} time units")
    unit_ps = int(units[0].group(1)) * UNITS_PS[units[0].group(2)]
    heads = [number for number, line in enumerate(lines)
             if re.fullmatch(r'\s*pin\s*\(\s*"?' + re.escape(options.pin) + r'"?\s*\)\s*\{', line)]
    if len(heads) != 1:
        raise RenameError(f"{options.input} has {len(heads)} groups of pin {options.pin}")

    # Find the pin's own attributes, ahead of its first nested group
    head = heads[0]
    body = []
    for line in lines[head + 1:]:
        if "{" in line or "}" in line:
            break
        body.append(line.strip())
    if not any(re.fullmatch(r"clock\s*:\s*true\s*;", line) for line in body):
        raise RenameError(f"{options.input}: pin {options.pin} is not a clock")
    if any(line.startswith("min_period") for line in body):
        raise RenameError(f"{options.input}: pin {options.pin} already has a min_period")

    # Insert the period below the clock attribute, in the library's unit
    value = period_text(options.period_ps / unit_ps)
    indent = re.match(r"\s*", lines[head + 1]).group(0)
    place = head + 1 + next(number for number, line in enumerate(body) if line.startswith("clock"))
    lines.insert(place + 1, f"{indent}min_period : {value};")

    # Raise the writer's own minimum period checks on the pin, which a timer
    # reads ahead of min_period, to the grade's period. The writer derives
    # them from the block's paths at the corner, so they lie under the period
    # that the grade is signed off at.
    raised = 0
    for number, line in enumerate(lines):
        if not re.fullmatch(r"\s*timing_type\s*:\s*minimum_period\s*;", line):
            continue
        related = [re.search(r'related_pin\s*:\s*"?([^";]+)"?', text) for text in lines[max(0, number - 3):number]]
        if not any(match and match.group(1) == options.pin for match in related):
            continue
        found = 0
        for place in range(number + 1, min(number + 9, len(lines))):
            match = re.fullmatch(r'(\s*values\(")([0-9.]+)("\);)', lines[place])
            if match:
                found += 1
                if float(match.group(2)) < options.period_ps / unit_ps:
                    lines[place] = match.group(1) + value + match.group(3)
        if found != 2:
            raise RenameError(f"{options.input}: a minimum_period check on {options.pin} has {found} values, not 2")
        raised += 1
    with open(options.output + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    replace_output(options.output)
    print(f"rename_views: wrote {options.output}, min_period {value} on {options.pin} "
          f"({options.period_ps:g} ps, time unit {units[0].group(1)}{units[0].group(2)}), "
          f"{raised} minimum period checks held to it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("netlist", "rename the netlist's top module"),
                       ("spef", "rename the parasitics' design"),
                       ("gds", "rename the layout's top cell")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--input", required=True)
        command.add_argument("--old", required=True, help="the signed-off name")
        command.add_argument("--new", required=True, help="the views' name")
        command.add_argument("--output", required=True)
    period = commands.add_parser("min-period", help="state the clock pin's minimum period in a timing view")
    period.add_argument("--input", required=True)
    period.add_argument("--pin", default="clk")
    period.add_argument("--period-ps", type=float, required=True)
    period.add_argument("--output", required=True)
    options = parser.parse_args()

    if options.command == "min-period":
        if options.period_ps <= 0:
            raise RenameError(f"a period of {options.period_ps:g} ps")
        add_min_period(options)
        return 0
    check_names(options.old, options.new)
    {"netlist": rename_netlist, "spef": rename_spef, "gds": rename_gds}[options.command](options)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RenameError, OSError) as error:
        print(f"rename_views: FAIL, {error}")
        sys.exit(1)
