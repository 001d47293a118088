#!/usr/bin/env python3
"""Copies of the hand-off views, each with one name or the clock period wrong."""

import argparse
import os
import re
import sys


def substitute(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"view_names_case: no {what} to change")
    return changed


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"view_names_case: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the views' own name")
    parser.add_argument("--other", required=True, help="the name that the bad copies carry instead")
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output-dir", required=True)
    options = parser.parse_args()
    name = re.escape(options.name)
    other = options.other
    prefix = os.path.join(options.output_dir, options.name)
    os.makedirs(options.output_dir, exist_ok=True)

    # Move the clock's period at SS by 0.1 ps
    slow, typical, fast = (open(path).read() for path in options.liberty)
    write(f"{prefix}_SS.lib", substitute(
        slow, r"^(\s*min_period : )([0-9.]+);",
        lambda match: f"{match.group(1)}{float(match.group(2)) + 0.1:g};", "min_period"))

    # Give TT the library name of SS, and FF the cell of the other name
    write(f"{prefix}_TT.lib", substitute(typical, r"^library \(" + name + r"_TT\)", f"library ({options.name}_SS)",
                                         "library name"))
    write(f"{prefix}_FF.lib", substitute(fast, r'^(\s*cell \(")' + name + r'("\))', r"\g<1>" + other + r"\2",
                                         "cell name"))

    # Leave the abstract, netlist, parasitics and constraints under the other name
    text = open(options.lef).read()
    for pattern in (r"^MACRO " + name + "$", r"^(\s*FOREIGN )" + name + r"(\s)", r"^END " + name + "$"):
        text = substitute(text, pattern, lambda match: match.group(0).replace(options.name, other), pattern)
    write(f"{prefix}.lef", text)
    write(f"{prefix}.v", substitute(open(options.netlist).read(), r"^module " + name + r"(?=\s*\()",
                                    f"module {other}", "module"))
    with open(options.spef) as handle:
        header = [next(handle) for _ in range(8)]
    write(f"{prefix}_SS.spef", substitute("".join(header), r'^\*DESIGN "' + name + '"$', f'*DESIGN "{other}"',
                                          "design"))
    write(f"{prefix}_func_SS.sdc", substitute(open(options.sdc).read(), r"^current_design " + name + "$",
                                              f"current_design {other}", "current design"))

    # Draw a layout whose one top cell has the other name
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(other)
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(f"{prefix}.gds")
    print(f"view_names_case: wrote {prefix}.gds with the top cell {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
