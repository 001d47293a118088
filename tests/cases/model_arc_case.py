#!/usr/bin/env python3
"""Copy of a timing view with one pin's arcs of one type shifted or taken out."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"[^"]*"')
TABLES = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(")


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit("model_arc_case: a group is not closed")


def shift_values(lines, shift):
    """Add shift to every number in the delay and constraint tables of a timing group."""
    out = []
    in_table = False
    for line in lines:
        if TABLES.match(line):
            in_table = True
        elif in_table and "}" in line:
            in_table = False
        elif in_table:
            line = QUOTED.sub(lambda quoted: NUMBER.sub(
                lambda match: f"{float(match.group(0)) + shift:g}", quoted.group(0)), line)
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the groups to change")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift", type=float, help="ps added to every value of the arcs")
    action.add_argument("--remove", action="store_true", help="take the arcs out")
    options = parser.parse_args()

    with open(options.input) as handle:
        lines = handle.read().splitlines()

    # Find the pin
    opening = f'pin("{options.pin}")'
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(opening)]
    if len(starts) != 1:
        sys.exit(f"model_arc_case: {len(starts)} groups {opening} in {options.input}")
    pin_start = starts[0]
    pin_end = group_end(lines, pin_start)

    # Change each timing group of the type, last first so that indices hold
    groups = []
    index = pin_start + 1
    while index < pin_end:
        if lines[index].strip().startswith("timing()"):
            end = group_end(lines, index)
            if any(line.split() == ["timing_type", ":", f"{options.type};"] for line in lines[index:end]):
                groups.append((index, end))
            index = end
        index += 1
    if not groups:
        sys.exit(f"model_arc_case: pin {options.pin} has no {options.type} arc")
    for start, end in reversed(groups):
        if options.remove:
            del lines[start:end + 1]
        else:
            lines[start:end + 1] = shift_values(lines[start:end + 1], options.shift)

    verb = "removed" if options.remove else f"shifted by {options.shift:g} ps"
    header = f"/* Written by tests/cases/model_arc_case.py: {options.pin} {options.type} {verb} */"
    with open(options.output, "w") as handle:
        handle.write("\n".join([header] + lines) + "\n")
    print(f"model_arc_case: {options.output}: {len(groups)} {options.type} groups of {options.pin} {verb}")


if __name__ == "__main__":
    main()
