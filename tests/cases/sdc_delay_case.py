#!/usr/bin/env python3
"""Copy of written constraints with one port's input delay shifted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--side", choices=("min", "max"), required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to the delay")
    options = parser.parse_args()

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
