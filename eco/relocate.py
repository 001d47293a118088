#!/usr/bin/env python3
"""Point a patched copy's design.json and file lists at the copy."""

import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder that holds the patched rtl/, tb/, model/ and design.json")
args = parser.parse_args()

copy = pathlib.Path(args.copy)
prefix = copy.as_posix().rstrip("/") + "/"
moved = ("rtl/", "tb/", "model/")


def relocate(path):
    inside = path.startswith(moved) or path + "/" in moved
    return prefix + path if inside else path


# Rewrite the design description
design_path = copy / "design.json"
design = json.loads(design_path.read_text())
design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
design["model"] = relocate(design["model"])
bench = design["bench"]
bench["files"] = [relocate(path) for path in bench["files"]]
bench["inc"] = [relocate(path) for path in bench["inc"]]
design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"relocate: {design_path}")

# Rewrite the simulator's file lists
for listing in sorted((copy / "tb").glob("*.f")):
    lines = []
    for line in listing.read_text().splitlines():
        match = re.match(r"(\+incdir\+)?(.*)", line)
        lines.append((match.group(1) or "") + relocate(match.group(2)))
    listing.write_text("\n".join(lines) + "\n")
    print(f"relocate: {listing}")
