#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, standard cells and any macro that has one")
    parser.add_argument("--tech", required=True, help="KLayout technology with the platform's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cell layouts that the DEF's instances resolve to
    cells = db.Layout()
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        cells.read(path)
    known = {cell.name for cell in cells.each_cell()}

    # Read the DEF with the platform's layer map, cells from their layouts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = [cells]
    options.lefdef_config = lefdef
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Macros without a layout stay as empty cells under their own names, so
    # that the checks take them as black boxes
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).name in macros and layout.cell(index).name not in known})
    for name in empty:
        print(f"merge_gds: no layout for {name}, kept as an empty cell")
        cell = layout.cell(name)
        cell.clear_shapes()
        cell.clear_insts()

    # Drop cells that nothing uses and write the stream
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.output)
    print(f"merge_gds: wrote {args.output} with {top.child_instances()} instances")


if __name__ == "__main__":
    main()
