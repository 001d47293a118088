#!/usr/bin/env python3
"""Spare gate reach from placed cells"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import read_lefs  # noqa: E402

KINDS = ("NAND2", "NOR2", "INV", "AOI22", "OAI21")
KIND_MASTER = re.compile(r"^(NAND2|NOR2|INV|AOI22|OAI21)x\d+[a-z]*_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Component options that carry no place: those of one word, and those that
# run to the next option
WORD_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT")
LIST_OPTIONS = ("HALO", "ROUTEHALO", "PROPERTY")


class ParseError(Exception):
    pass


def statements(handle, first_line):
    """Yields (line number, words) of each statement ending in ';' up to END COMPONENTS."""
    words = []
    start = None
    for number, line in enumerate(handle, first_line):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if text == "END COMPONENTS":
            if words:
                raise ParseError(f"line {start}: statement not ended before END COMPONENTS")
            return
        if not words:
            start = number
        words.extend(text.split())
        if words[-1] == ";":
            yield start, words[:-1]
            words = []
    raise ParseError("the file ends inside COMPONENTS")


def parse_component(number, words):
    """Returns the name, master and place (x, y, orient, or None if unplaced) of one component."""
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"line {number}: not a component: {' '.join(words)[:80]}")
    name, master = words[1], words[2]
    place = None
    placed = False
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ParseError(f"line {number}: unexpected '{words[index]}' in {name}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            fields = words[index + 2:index + 7]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTS:
                raise ParseError(f"line {number}: bad {keyword} of {name}")
            try:
                place = (float(fields[1]), float(fields[2]), fields[4])
            except ValueError:
                raise ParseError(f"line {number}: bad {keyword} of {name}") from None
            placed = True
            index += 7
        elif keyword == "UNPLACED":
            placed = True
            index += 2
        elif keyword in WORD_OPTIONS:
            if index + 2 >= len(words) or words[index + 2] == "+":
                raise ParseError(f"line {number}: '+ {keyword}' of {name} has no value")
            index += 3
        elif keyword in LIST_OPTIONS:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ParseError(f"line {number}: unknown option '+ {keyword}' in {name}")
    if not placed:
        raise ParseError(f"line {number}: {name} has no placement status")
    return name, master, place


def read_components(path):
    """Returns the DEF units and each component's (name, master, place)."""
    units = None
    declared = None
    components = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                    raise ParseError(f"line {number}: bad UNITS statement")
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise ParseError(f"line {number}: bad COMPONENTS statement")
                declared = int(words[1])
                for start, statement in statements(handle, number + 1):
                    components.append(parse_component(start, statement))
                break
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS statement ahead of COMPONENTS")
    if declared is None:
        raise ParseError("no COMPONENTS section")
    if len(components) != declared:
        raise ParseError(f"read {len(components)} components against {declared} declared")
    return units, components


def centre(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


class Buckets:
    """Points in square buckets, for the nearest point to a cell."""

    def __init__(self, points, size):
        self.size = size
        self.count = len(points)
        self.buckets = {}
        for point in points:
            key = (math.floor(point[0] / size), math.floor(point[1] / size))
            self.buckets.setdefault(key, []).append(point)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.span = (min(columns), max(columns), min(rows), max(rows)) if self.buckets else None

    def nearest(self, x, y):
        column = math.floor(x / self.size)
        row = math.floor(y / self.size)
        low_column, high_column, low_row, high_row = self.span
        most = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = math.inf

        # Search ring by ring; every point beyond ring r is over r buckets away
        for reach in range(most + 1):
            for i in range(column - reach, column + reach + 1):
                edge = abs(i - column) == reach
                for j in (range(row - reach, row + reach + 1) if edge else (row - reach, row + reach)):
                    for point in self.buckets.get((i, j), ()):
                        distance = math.hypot(x - point[0], y - point[1])
                        if distance < best:
                            best = distance
            if best <= reach * self.size:
                break
        return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=15.0, help="largest distance to a spare of each kind, um")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spare cells")
    parser.add_argument("--summary", help="CSV of the figures")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    print(f"spare_reach: reading {args.def_file}")
    try:
        units, components = read_components(args.def_file)
    except (ParseError, ValueError) as error:
        print(f"spare_reach: FAIL, cannot read {args.def_file}: {error}")
        return 1
    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        print(f"spare_reach: FAIL, no LEF for {len(unknown)} masters, first {unknown[0]}")
        return 1

    # Sort the cells into spare gates by kind and logic cells
    spares = {kind: [] for kind in KINDS}
    logic = []
    ties = 0
    for name, master, place in components:
        kind_class = masters[master]["class"]
        if not kind_class.startswith("CORE") or kind_class in PHYSICAL_CLASSES or PHYSICAL_MASTERS.match(master):
            continue
        if place is None:
            print(f"spare_reach: FAIL, {name} ({master}) is unplaced")
            return 1
        point = centre(place, masters[master]["size"], units)
        if name.startswith(args.prefix):
            match = KIND_MASTER.match(master)
            if match:
                spares[match.group(1)].append(point)
            elif kind_class == "CORE TIELOW":
                ties += 1
            else:
                print(f"spare_reach: FAIL, spare {name} is a {master}, of no spare kind")
                return 1
        else:
            logic.append((name, point))
    total = sum(len(points) for points in spares.values())
    print(f"spare_reach: {len(components)} components, {len(logic)} logic cells, {total} spare gates, "
          f"{ties} spare ties")
    if not logic:
        print("spare_reach: FAIL, no logic cell")
        return 1
    if not total:
        print(f"spare_reach: FAIL, no spare gate named {args.prefix}*")
        return 1

    # Measure each logic cell's distance to the nearest spare, of any kind and of each
    failures = 0
    rows = []
    sets = [("any", [point for points in spares.values() for point in points])]
    sets += [(kind, spares[kind]) for kind in KINDS]
    for label, points in sets:
        if not points:
            print(f"  FAIL  {label:5}: no spare of this kind")
            failures += 1
            rows.append((label, "0", "", "", "", f"{args.limit:.1f}", "FAIL"))
            continue
        buckets = Buckets(points, args.limit)
        worst = 0.0
        worst_name = ""
        over = 0
        for name, (x, y) in logic:
            distance = buckets.nearest(x, y)
            if distance > args.limit:
                over += 1
            if distance > worst:
                worst = distance
                worst_name = name
        ok = worst <= args.limit
        if not ok:
            failures += 1
        print(f"  {'PASS' if ok else 'FAIL'}  {label:5}: {len(points):4} spares, farthest cell {worst:5.1f} um "
              f"({worst_name}), {over} cells over {args.limit:.1f} um")
        rows.append((label, str(len(points)), f"{worst:.2f}", worst_name, str(over), f"{args.limit:.1f}",
                     "PASS" if ok else "FAIL"))

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("kind,spares,farthest_um,cell,cells_over,limit_um,result\n")
            for row in rows:
                handle.write(",".join(row) + "\n")
    print(f"spare_reach: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
