#!/usr/bin/env python3
"""Copy of written constraints with one port's input delay shifted."""

import argparse
import re
import sys


def worst_port(expected, constraints):
    """Input port that starts the worst reported setup path of a clock group."""
    with open(constraints) as handle:
        text = handle.read()
    starts = []
    with open(expected) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"sdc_delay_case: {expected}: unparsed line {line.strip()}")
            check, group, start, _, slack = fields
            if check == "setup" and group != "path delay":
                starts.append((float(slack), start))
    for _, start in sorted(starts):
        if re.search(r"^set_input_delay .*\[get_ports \{" + re.escape(start) + r"\}\]$", text, re.M):
            return start
    sys.exit(f"sdc_delay_case: no reported setup path of {expected} starts at an input port of {constraints}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", help="port whose delay is shifted")
    parser.add_argument("--expected", help="expected slacks: shift the port that starts the worst reported setup path")
    parser.add_argument("--side", choices=("min", "max"), required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to the delay")
    options = parser.parse_args()
    if options.expected:
        options.port = worst_port(options.expected, options.input)
    if not options.port:
        sys.exit("sdc_delay_case: give --port or --expected")

    pattern = re.compile(r"^set_input_delay (\S+) (.* -" + options.side + r" .*\[get_ports \{"
                         + re.escape(options.port) + r"\}\])$")
    changed = 0
    lines = []
    with open(options.input) as handle:
        for line in handle.read().splitlines():
            match = pattern.match(line)
            if match:
                line = f"set_input_delay {float(match.group(1)) + options.shift:.4f} {match.group(2)}"
                changed += 1
            lines.append(line)
    if changed != 1:
        sys.exit(f"sdc_delay_case: {changed} -{options.side} input delays of {options.port} in {options.input}, expected one")

    header = f"# Written by tests/cases/sdc_delay_case.py: {options.port} -{options.side} input delay {options.shift:+g} ps"
    with open(options.output, "w") as handle:
        handle.write("\n".join([header] + lines) + "\n")
    print(f"sdc_delay_case: {options.output}: -{options.side} input delay of {options.port} shifted by {options.shift:+g} ps")


if __name__ == "__main__":
    main()
