#!/usr/bin/env python3
"""Vt mix and utilization check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Check, def_statements, read_lefs, read_settings  # noqa: E402

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def declared_components(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    return None


def read_placement(path):
    """Returns the DEF units, the die polygon and the master of each component."""
    units = None
    die = []
    components = {}
    for section, words in def_statements(path):
        if section == "COMPONENTS":
            if words[0] == "-":
                components[words[1]] = words[2]
        elif components:
            break
        elif section is None and words[0] == "UNITS":
            units = float(words[3])
        elif section is None and words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
            die = list(zip(numbers[0::2], numbers[1::2]))
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share of the cells, in percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points around CORE_UTILIZATION")
    parser.add_argument("--summary", help="CSV of the figures")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    masters, _ = read_lefs(args.lef)
    print(f"check_targets: reading {args.def_file}")
    units, die_points, components = read_placement(args.def_file)
    declared = declared_components(args.def_file)
    if units is None or declared is None or len(components) != declared:
        print(f"check_targets: FAIL, read {len(components)} components against {declared} declared, units {units}")
        return 1
    print(f"check_targets: {len(components)} components")
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        print(f"check_targets: FAIL, no LEF for {len(unknown)} masters, first {unknown[0]}")
        return 1
    rows = []

    # Count cells by Vt
    check.section("Vt mix")
    counts = {name: 0 for name in VT_NAMES.values()}
    physical = {name: 0 for name in VT_NAMES.values()}
    macros = 0
    unnamed = []
    for name, master in components.items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            unnamed.append(master)
            continue
        vt = VT_NAMES[match.group(1)]
        if kind in PHYSICAL_CLASSES:
            physical[vt] += 1
        else:
            counts[vt] += 1
    check.item("every cell named by its Vt", not unnamed,
               f"{len(components) - macros - len(unnamed)} cells, {macros} macros" +
               (f", {len(unnamed)} others, first {unnamed[0]}" if unnamed else ""))
    cells = sum(counts.values())
    fillers = sum(physical.values())
    print(f"  note  the shares count the {cells} logic cells; the {fillers} fill, decap and tap cells are left out")
    for vt, count in counts.items():
        share = 100.0 * count / cells if cells else 0.0
        print(f"  note  {vt}: {count} cells, {share:.2f}% (with fill, decap and taps "
              f"{count + physical[vt]}, {100.0 * (count + physical[vt]) / max(1, cells + fillers):.2f}%)")
        if vt != "SLVT":
            rows.append((f"{vt} share", f"{share:.2f}", "", ""))
    slvt = 100.0 * counts["SLVT"] / cells if cells else 100.0
    within = cells > 0 and slvt <= args.slvt_limit
    check.item("SLVT share", within,
               f"{counts['SLVT']} of {cells} cells, {slvt:.2f}% against at most {args.slvt_limit:.0f}%")
    rows.append(("SLVT share", f"{slvt:.2f}", f"{args.slvt_limit:.0f}", "PASS" if within else "FAIL"))

    # Utilization over the L-shaped core, as the floorplan check computes it
    check.section("utilization")
    die = [(x / units, y / units) for x, y in die_points]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner = [point for point in die if point[0] not in (xs[0], xs[-1]) and point[1] not in (ys[0], ys[-1])]
    if len(die) != 6 or len(inner) != 1:
        check.item("utilization", False, f"the die has {len(die)} vertices and {len(inner)} inner corners, so no L core")
        rows.append(("utilization", "", settings["CORE_UTILIZATION"], "FAIL"))
    else:
        width, height = xs[-1] - xs[0], ys[-1] - ys[0]
        notch_x, notch_height = inner[0]
        margin = float(settings["CORE_MARGIN"])
        core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * notch_height
        target = float(settings["CORE_UTILIZATION"])
        placed = 0.0
        for master in components.values():
            if master.startswith(("FILLER", "DECAP")):
                continue
            kind = masters[master]["class"]
            if kind.split()[0] in ("CORE", "BLOCK") or kind == "CORE WELLTAP":
                size = masters[master]["size"]
                placed += size[0] * size[1]
        utilization = 100.0 * placed / core_area
        within = abs(utilization - target) <= args.utilization_tolerance
        check.item("utilization", within,
                   f"cells, taps and macros {placed:.0f} um2 over the L core {core_area:.0f} um2: "
                   f"{utilization:.2f}% against {target:.0f}% +/- {args.utilization_tolerance:.1f}")
        rows.append(("utilization", f"{utilization:.2f}", f"{target:.0f} +/- {args.utilization_tolerance:.1f}",
                     "PASS" if within else "FAIL"))

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("item,value_pct,limit_pct,result\n")
            for row in rows:
                handle.write(",".join(row) + "\n")
    print(f"check_targets: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
