#!/usr/bin/env python3
"""Block LEF with the die outline of the final layout."""

import argparse
import re
import sys


def die_polygon(def_path):
    """Die outline of a DEF in microns, and the DEF's database units."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                statement = line
                while ";" not in statement:
                    statement += next(handle)
                if units is None:
                    sys.exit(f"lef_outline: {def_path} gives DIEAREA before UNITS")
                points = [(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points, units
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"lef_outline: no DIEAREA in {def_path}")


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cut_away(polygon):
    """Rectangles of the bounding box that the outline leaves out."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    strips = []
    for y0, y1 in zip(ys, ys[1:]):
        run = None
        for x0, x1 in zip(xs, xs[1:]):
            if inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                run = None
                continue
            if run is None:
                run = [x0, y0, x1, y1]
                strips.append(run)
            else:
                run[2] = x1
    rectangles = []
    for strip in strips:
        for rectangle in rectangles:
            if rectangle[0] == strip[0] and rectangle[2] == strip[2] and rectangle[3] == strip[1]:
                rectangle[3] = strip[3]
                break
        else:
            rectangles.append(list(strip))
    return rectangles


def subtract(rectangle, hole):
    """Parts of a rectangle outside a hole, as rectangles."""
    x0, y0, x1, y1 = rectangle
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rectangle]
    parts = []
    if k0 > y0:
        parts.append((x0, y0, x1, k0))
    if k1 < y1:
        parts.append((x0, k1, x1, y1))
    low, high = max(y0, k0), min(y1, k1)
    if h0 > x0:
        parts.append((x0, low, h0, high))
    if h1 < x1:
        parts.append((h1, low, x1, high))
    return parts


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_shapes(lines):
    """Pin rectangles by layer, with the pin's name."""
    shapes = []
    pin = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            shapes.append((pin, layer, tuple(float(value) for value in words[1:5])))
    return shapes


def corridors(shapes, notches, reach):
    """Strips from each pin near a notch edge to that edge, on the pin's layer."""
    strips = []
    for pin, layer, (x0, y0, x1, y1) in shapes:
        for h0, k0, h1, k1 in notches:
            if h0 - reach <= x1 <= h0 and k0 <= y0 and y1 <= k1 + reach and y0 < k1:
                strips.append((pin, layer, (x0, y0, h0, y1)))
            elif k1 <= y0 <= k1 + reach and h0 <= x0 and x1 <= h1:
                strips.append((pin, layer, (x0, k1, x1, y1)))
    return strips


def clear_obstructions(lines, start, holes_by_layer):
    """Cuts the holes out of the obstructions that start at lines[start]."""
    end = lines.index("  END", start)
    kept = []
    layer = None
    removed = 0
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            kept.append(line)
            continue
        if words[:1] != ["RECT"]:
            if words[:1] == ["POLYGON"]:
                sys.exit(f"lef_outline: an obstruction polygon on {layer}, which this script cannot cut")
            kept.append(line)
            continue
        rectangle = tuple(float(value) for value in words[1:5])
        parts = [rectangle]
        for hole in holes_by_layer.get(layer, []) + holes_by_layer.get("*", []):
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if parts != [rectangle]:
            removed += 1
        kept.extend("     RECT  " + " ".join(number(value) for value in part) + " ;" for part in parts)
    # Drop the layers that the notch held alone
    kept = [line for number, line in enumerate(kept)
            if line.split()[:1] != ["LAYER"] or (number + 1 < len(kept) and kept[number + 1].split()[:1] != ["LAYER"])]
    lines[start + 1:end] = kept
    return removed


def check_cleared(lines, start, holes_by_layer):
    end = lines.index("  END", start)
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rectangle = tuple(float(value) for value in words[1:5])
            for hole in holes_by_layer.get(layer, []) + holes_by_layer.get("*", []):
                if overlaps(rectangle, hole):
                    sys.exit(f"lef_outline: an obstruction on {layer} still covers {hole}")


def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
                layers.append(name)
            elif words[:1] == ["END"]:
                name = None
    if not layers:
        sys.exit(f"lef_outline: no routing layer in {tech_lef}")
    return layers


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--lef", required=True, help="block LEF as the flow writes it")
    parser.add_argument("--notch-layers", nargs="*", default=[],
                        help="routing layers to block over the notch; default none, so the notch stays free for the top")
    parser.add_argument("--macro", help="name of the macro in the output; default the flow's own")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Read the outline and find what it cuts away
    polygon, units = die_polygon(options.def_path)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    if min(xs) != 0 or min(ys) != 0:
        sys.exit(f"lef_outline: the die starts at ({min(xs)}, {min(ys)}), not at the origin")
    notches = cut_away(polygon)
    print(f"lef_outline: die of {len(polygon)} corners, {number(max(xs))} by {number(max(ys))} um, "
          f"{len(notches)} cut-away rectangles")
    for rectangle in notches:
        print("lef_outline: cut away " + " ".join(number(value) for value in rectangle))

    with open(options.lef) as handle:
        lines = handle.read().splitlines()

    # Check that the LEF is of the same die
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"lef_outline: {options.lef} holds {len(macros)} macros, expected one")
    sizes = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    if len(sizes) != 1 or abs(float(sizes[0][1]) - max(xs)) > 1 / units or abs(float(sizes[0][3]) - max(ys)) > 1 / units:
        sys.exit(f"lef_outline: the LEF's SIZE does not match the die of {options.def_path}")

    # Clear the notch on every layer, since the abstract blocks the whole
    # bounding box, and the strips from the notch edge to the pins on it
    holes = {"*": list(notches)}
    strips = corridors(pin_shapes(lines), notches, 0.5)
    for pin, layer, strip in strips:
        holes.setdefault(layer, []).append(strip)
    if "  OBS" in lines:
        start = lines.index("  OBS")
        removed = clear_obstructions(lines, start, holes)
        check_cleared(lines, start, holes)
        print(f"lef_outline: cut {removed} obstructions back from the notch and from {len(strips)} pins on its edges")

    # Block the notch on the layers asked for, then give the outline. The
    # notch is the network stop's, so by default no layer is blocked there.
    # OVERLAP goes last, because a reader whose technology lacks that layer
    # drops the shapes that follow it.
    layers = routing_layers(options.tech_lef)
    unknown = sorted(set(options.notch_layers) - set(layers))
    if unknown:
        sys.exit(f"lef_outline: {' '.join(unknown)} not routing layers of {options.tech_lef}")
    layers = [layer for layer in layers if layer in options.notch_layers]
    added = []
    for layer in layers:
        added.append(f"    LAYER {layer} ;")
        for rectangle in notches:
            added.append("     RECT  " + " ".join(number(value) for value in rectangle) + " ;")
    added.append("    LAYER OVERLAP ;")
    added.append("     POLYGON  " + " ".join(f"{number(x)} {number(y)}" for x, y in polygon) + " ;")

    if "  OBS" in lines:
        end = lines.index("  END", lines.index("  OBS"))
        lines[end:end] = added
    else:
        end = lines.index(f"END {macros[0]}")
        lines[end:end] = ["  OBS"] + added + ["  END"]

    # Rename the macro and the layout cell that it names, for a speed grade
    # whose views are named apart
    name = options.macro or macros[0]
    if name != macros[0]:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            sys.exit(f"lef_outline: {name!r} is not a plain macro name")
        renames = {f"MACRO {macros[0]}": f"MACRO {name}", f"END {macros[0]}": f"END {name}"}
        foreign = re.compile(r"(\s*FOREIGN\s+)" + re.escape(macros[0]) + r"(\s)")
        renamed = 0
        for index, line in enumerate(lines):
            if line in renames:
                lines[index] = renames[line]
                renamed += 1
            elif foreign.match(line):
                lines[index] = foreign.sub(r"\g<1>" + name + r"\2", line, count=1)
                renamed += 1
        if renamed != 3:
            sys.exit(f"lef_outline: renamed {renamed} MACRO, FOREIGN and END lines of {macros[0]}, expected 3")
        print(f"lef_outline: macro {macros[0]} renamed {name}")

    header = f"# Notch and outline from the DIEAREA of {options.def_path}, added by scripts/lef_outline.py"
    lines.insert(1 if lines and lines[0].startswith("#") else 0, header)

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lef_outline: wrote {options.output} with the L outline as OVERLAP and the notch blocked on "
          f"{' '.join(layers) if layers else 'no layer'}")


if __name__ == "__main__":
    main()
