#!/usr/bin/env python3
"""Outline of the compact derivative"""

import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import def_statements, read_lefs, read_settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def netlist_areas(path, masters):
    """Returns the cell and macro areas of a synthesized netlist, in um2."""
    cells = 0.0
    macros = 0.0
    count = 0
    unknown = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = masters.get(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                macros += width * height
            else:
                cells += width * height
                count += 1
    if unknown:
        raise SystemExit(f"compact_outline: no LEF for {len(unknown)} masters in {path}, first {sorted(unknown)[0]}")
    if count == 0:
        raise SystemExit(f"compact_outline: no cells found in {path}")
    return cells, macros, count


def placed_cells(path, masters):
    """Returns the area of the placed cells and taps of a layout, fill and decap left out."""
    area = 0.0
    for section, words in def_statements(path):
        if section != "COMPONENTS" or words[0] != "-":
            continue
        name = words[2]
        if name.startswith(("FILLER", "DECAP")):
            continue
        master = masters.get(name)
        if master is None:
            raise SystemExit(f"compact_outline: no LEF for {name} in {path}")
        if not master["class"].startswith("BLOCK"):
            area += master["size"][0] * master["size"][1]
    if area == 0.0:
        raise SystemExit(f"compact_outline: no placed cells in {path}")
    return area


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-6)) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the derivative's synthesized netlist")
    parser.add_argument("--grade-netlist", required=True, help="the grade's synthesized netlist")
    parser.add_argument("--grade-def", required=True, help="the grade's final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, then the derivative's")
    parser.add_argument("--height-floor", type=float, required=True, help="least die height, um")
    parser.add_argument("--limits", required=True, help="the derivative's locked limits, with the die goal")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points around the target")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise SystemExit(f"compact_outline: {args.limits} holds {len(goals)} die area goals with a maximum, not one")
    die_limit = float(goals[0]["max"])

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    masters, _ = read_lefs(args.lef)
    utilization = float(settings["CORE_UTILIZATION"]) / 100.0
    aspect = float(settings["ASPECT_RATIO"])
    notch_width_share = float(settings["NOTCH_WIDTH_SHARE"])
    notch_height_share = float(settings["NOTCH_HEIGHT_SHARE"])
    margin = float(settings["CORE_MARGIN"])

    # Growth of the cell area from synthesis to the grade's final layout
    print(f"compact_outline: reading {args.grade_netlist} and {args.grade_def}")
    grade_cells, _, grade_count = netlist_areas(args.grade_netlist, masters)
    grade_placed = placed_cells(args.grade_def, masters)
    growth = grade_placed / grade_cells
    print(f"compact_outline: grade, {grade_count} cells of {grade_cells:.0f} um2 synthesized, "
          f"{grade_placed:.0f} um2 placed with taps, growth {growth:.4f}")

    # Cells and SRAMs of the derivative
    print(f"compact_outline: reading {args.netlist}")
    cells, srams, count = netlist_areas(args.netlist, masters)
    placed = cells * growth
    target = (placed + srams) / utilization
    print(f"compact_outline: derivative, {count} cells of {cells:.0f} um2 synthesized, {placed:.0f} um2 after "
          f"layout, SRAMs {srams:.0f} um2, core target {target:.0f} um2")

    # Solve (W - 2m)(aspect W - 2m) - a b aspect W^2 = target for W
    quad_a = aspect * (1.0 - notch_width_share * notch_height_share)
    quad_b = -2.0 * margin * (1.0 + aspect)
    quad_c = 4.0 * margin * margin - target
    width = (-quad_b + math.sqrt(quad_b * quad_b - 4.0 * quad_a * quad_c)) / (2.0 * quad_a)
    width = snap(width, SITE_WIDTH)
    sized_height = snap(aspect * width, ROW_HEIGHT)
    height = max(sized_height, snap(args.height_floor, ROW_HEIGHT))
    print(f"compact_outline: sizing gives {width:.3f} x {sized_height:.3f} um, height floor "
          f"{args.height_floor:.2f} um" + (", which sets the height" if height > sized_height else ""))

    # Notch, core and utilization
    notch_width = snap(notch_width_share * width, SITE_WIDTH)
    notch_height = snap(notch_height_share * height, ROW_HEIGHT)
    core = (width - 2 * margin) * (height - 2 * margin) - notch_width * notch_height
    box = width * height
    predicted = 100.0 * (placed + srams) / core
    print(f"compact_outline: W {width:.3f} um, H {height:.3f} um, box {box:.0f} um2 against at most {die_limit:.0f}")
    print(f"compact_outline: notch {notch_width:.3f} x {notch_height:.3f} um, L core {core:.0f} um2, "
          f"predicted utilization {predicted:.2f}%")

    # Compare with the growth and outline that the settings hold
    if settings.get("COMPACT_CELL_GROWTH"):
        held = float(settings["COMPACT_CELL_GROWTH"])
        print(f"compact_outline: the settings hold a growth of {held:.2f}%, "
              + ("the same" if abs(held - 100.0 * (growth - 1.0)) < 0.005 else f"not {100.0 * (growth - 1.0):.2f}%"))
    frozen = (settings.get("COMPACT_DIE_WIDTH", ""), settings.get("COMPACT_DIE_HEIGHT", ""))
    if all(frozen):
        same = abs(float(frozen[0]) - width) < 1e-3 and abs(float(frozen[1]) - height) < 1e-3
        print(f"compact_outline: the settings hold {frozen[0]} x {frozen[1]} um, "
              + ("the same" if same else "not this outline"))

    failures = 0
    if box > die_limit:
        print(f"compact_outline: FAIL, the box of {box:.0f} um2 is over the die goal of {die_limit:.0f} um2")
        failures += 1
    if abs(predicted - 100.0 * utilization) > args.utilization_tolerance:
        print(f"compact_outline: FAIL, {predicted:.2f}% is outside {100.0 * utilization:.0f}% "
              f"+/- {args.utilization_tolerance:.1f}")
        failures += 1
    print(f"compact_outline: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
