#!/usr/bin/env python3
"""Chain pin table"""

import argparse
import re
import sys

# Port directions by edge
DIRECTIONS = {"chain_in": "INPUT", "chain_out": "OUTPUT"}

# The credit goes north, against the data
CREDIT_DIRECTIONS = {"chain_in": "OUTPUT", "chain_out": "INPUT"}

# Shape transforms of the DEF orientations
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    print(f"pin_table: FAIL {text}", file=sys.stderr)


def read_pins(path):
    """Units, die outline and the pins of a DEF, read up to END PINS."""
    units = None
    die = None
    statements = []
    section = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    text = line
                    while ";" not in text:
                        text += next(handle)
                    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                elif words[:1] == ["PINS"]:
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                statements.append(statement.strip())
                statement = ""
    if units is None or die is None:
        sys.exit(f"pin_table: FAIL no UNITS or DIEAREA in {path}")
    if not section or not ended:
        sys.exit(f"pin_table: FAIL no complete PINS section in {path}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    for text in statements:
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            sys.exit(f"pin_table: FAIL unparsed PINS statement: {text[:80]}")
        name = match.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            "shapes": [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in shapes],
        }
    return units, die, pins


def pin_box(name, pin):
    """Layer and absolute box of a pin with exactly one shape, or None."""
    if pin["place"] is None:
        fail(f"{name} is not placed")
        return None
    if len(pin["shapes"]) != 1:
        fail(f"{name} has {len(pin['shapes'])} shapes, the table takes exactly one")
        return None
    x, y, orient = pin["place"]
    if orient not in ORIENTS:
        fail(f"{name} has the unknown orientation {orient}")
        return None
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    corners = [ORIENTS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def on_edge(die, box, top):
    """True if the box stands on a horizontal die edge at the die's top or bottom."""
    level = max(y for _, y in die) if top else min(y for _, y in die)
    if (box[3] if top else box[1]) != level:
        return False
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ay == by == level and min(ax, bx) <= box[0] and box[2] <= max(ax, bx):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--data-width", type=int, default=256)
    parser.add_argument("--output")
    args = parser.parse_args()

    print(f"pin_table: reading the PINS section of {args.def_file}", file=sys.stderr)
    units, die, pins = read_pins(args.def_file)
    print(f"pin_table: {len(pins)} pins, die outline of {len(die)} corners", file=sys.stderr)

    # Pair every north pin with its south pin
    pairs = [("valid", DIRECTIONS)]
    pairs += [(f"data[{bit}]", DIRECTIONS) for bit in range(args.data_width)]
    pairs += [("credit", CREDIT_DIRECTIONS)]
    failures = 0
    rows = []
    for suffix, directions in pairs:
        north = f"chain_in_{suffix}"
        south = f"chain_out_{suffix}"
        found = []
        for name, top in ((north, True), (south, False)):
            if name not in pins:
                fail(f"no pin {name}")
                failures += 1
                continue
            prefix = "chain_in" if top else "chain_out"
            if pins[name]["direction"] != directions[prefix]:
                fail(f"{name} is {pins[name]['direction']}, expected {directions[prefix]}")
                failures += 1
            placed = pin_box(name, pins[name])
            if placed is None:
                failures += 1
                continue
            layer, box = placed
            if not on_edge(die, box, top):
                fail(f"{name} is not on the {'north' if top else 'south'} edge of the die")
                failures += 1
            found.append((name, layer, box))
        if len(found) != 2:
            continue

        # Check the two pins meet when instances abut
        (_, north_layer, north_box), (_, south_layer, south_box) = found
        if north_layer != south_layer:
            fail(f"{north} is on {north_layer}, {south} on {south_layer}")
            failures += 1
        if (north_box[0], north_box[2]) != (south_box[0], south_box[2]):
            fail(f"{south} spans x {south_box[0] / units:.3f} to {south_box[2] / units:.3f} um, "
                 f"{north} {north_box[0] / units:.3f} to {north_box[2] / units:.3f} um")
            failures += 1
        centre = (north_box[0] + north_box[2]) / 2
        rows.append((north, south, centre / units, north_layer, (north_box[2] - north_box[0]) / units,
                     (north_box[3] - north_box[1]) / units))

    # Check no two pairs overlap on one layer
    rows.sort(key=lambda row: (row[3], row[2]))
    for west, east in zip(rows, rows[1:]):
        if west[3] == east[3] and east[2] - east[4] / 2 < west[2] + west[4] / 2:
            fail(f"{west[0]} and {east[0]} overlap on {west[3]} at x {west[2]:.3f} and {east[2]:.3f} um")
            failures += 1

    # Refuse chain pins that the table would leave out
    expected = {f"{side}_{suffix}" for suffix, _ in pairs for side in ("chain_in", "chain_out")}
    for name in sorted(pins):
        if name.startswith("chain_") and name not in expected:
            fail(f"{name} is not among the {len(expected)} chain pins of a {args.data_width}-bit chain")
            failures += 1

    if failures:
        print(f"pin_table: FAIL, {failures} of the checks above failed, no table written", file=sys.stderr)
        return 1

    # Write the table from west to east
    rows.sort(key=lambda row: row[2])
    head = ("North port", "South port", "x (um)", "Layer", "Width (um)")
    cells = [(f"``{north}``", f"``{south}``", f"{x:.3f}", layer, f"{width:.3f}")
             for north, south, x, layer, width, _ in rows]
    widths = [max(len(text) for text in column) for column in zip(head, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/pin_table.py from {args.def_file}", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    layers = sorted({row[3] for row in rows})
    lengths = sorted({row[5] for row in rows})
    print(f"pin_table: PASS, {len(rows)} pairs line up, x {rows[0][2]:.3f} to {rows[-1][2]:.3f} um, "
          f"on {', '.join(layers)}, {', '.join(f'{length:.3f}' for length in lengths)} um deep", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
