#!/usr/bin/env python3
"""Copy of an RTL file with one register's reset assignment taken out."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--assignment", required=True, help="the reset assignment, as it stands on its line")
options = parser.parse_args()

# Drop the one line that holds the assignment
with open(options.source) as handle:
    lines = handle.readlines()
matches = [number for number, line in enumerate(lines) if line.strip() == options.assignment]
if len(matches) != 1:
    sys.exit(f"unreset_register: expected one '{options.assignment}' in {options.source}, found {len(matches)}")
del lines[matches[0]]

with open(options.output, "w") as handle:
    handle.writelines(lines)
print(f"unreset_register: wrote {options.output} without '{options.assignment}'")
