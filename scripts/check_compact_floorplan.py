#!/usr/bin/env python3
"""Floorplan and scan check of the compact derivative"""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import WEST_PORTS, SRAM_ORIENTS, Check, overlaps, read_def, read_lefs, read_settings  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_PITCH = 0.048
TOLERANCE = 1e-3
BUFFERS = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")


def snap(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def enlarged(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def die_goal(path):
    with open(path, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise SystemExit(f"check_compact_floorplan: {path} holds {len(goals)} die area goals with a maximum, not one")
    return float(goals[0]["max"])


def check_outline(check, die, settings, limit):
    """Judges the L against the outline that the settings hold; returns its sizes, or None."""
    check.section("outline")
    check.item("die polygon", len(die) == 6, f"{len(die)} vertices")
    if len(die) != 6:
        return None
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    inner = [p for p in die if p[0] not in (xs[0], xs[-1]) and p[1] not in (ys[0], ys[-1])]
    check.item("notch corner", len(inner) == 1, f"{len(inner)} inner corners")
    if len(inner) != 1:
        return None
    notch_x, notch_height = inner[0]
    check.item("notch at the south-east", (xs[-1], ys[0]) not in die,
               f"inner corner at ({notch_x:.3f}, {notch_height:.3f}) um")
    frozen = (float(settings["COMPACT_DIE_WIDTH"]), float(settings["COMPACT_DIE_HEIGHT"]))
    check.item("outline of the settings", abs(width - frozen[0]) < TOLERANCE and abs(height - frozen[1]) < TOLERANCE,
               f"{width:.3f} x {height:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
    floor = float(settings["COMPACT_HEIGHT_FLOOR"])
    check.item("height floor", height >= floor, f"{height:.3f} um against at least {floor:.2f} um")
    check.item("die goal", width * height <= limit, f"box {width * height:.0f} um2 against at most {limit:.0f} um2")
    aspect = float(settings["ASPECT_RATIO"])
    check.item("aspect ratio", abs(height / width - aspect) <= 0.02, f"height/width {height / width:.3f} against {aspect}")
    notch_width = snap(float(settings["NOTCH_WIDTH_SHARE"]) * width, SITE_WIDTH)
    notch_tall = snap(float(settings["NOTCH_HEIGHT_SHARE"]) * height, ROW_HEIGHT)
    check.item("notch size", abs(width - notch_x - notch_width) < TOLERANCE and abs(notch_height - notch_tall) < TOLERANCE,
               f"{width - notch_x:.3f} x {notch_height:.3f} um against {notch_width:.3f} x {notch_tall:.3f} um")
    on_grid = all(abs(x / SITE_WIDTH - round(x / SITE_WIDTH)) < 1e-6 and abs(y / ROW_HEIGHT - round(y / ROW_HEIGHT)) < 1e-6
                  for x, y in die)
    check.item("die on the placement grid", on_grid, f"every vertex on {SITE_WIDTH} x {ROW_HEIGHT} um")
    return width, height, notch_x, notch_height


def cell_area(components, masters, kinds):
    total = 0.0
    for master, *_ in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        info = masters.get(master)
        if info is None:
            raise SystemExit(f"check_compact_floorplan: no LEF for {master}")
        if info["class"].split()[0] in kinds or info["class"] in kinds:
            total += info["size"][0] * info["size"][1]
    return total


def check_pins(check, boxes, unplaced, settings, width, height, notch_x, notch_height):
    check.section("pins")
    check.item("every signal pin placed", bool(boxes) and not unplaced,
               f"{len(boxes)} placed, {len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

    def side_check(label, names, test):
        wrong = [name for name in names if not test(boxes[name][1])]
        check.item(label, bool(names) and not wrong,
                   f"{len(names)} pins" + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))

    def group(prefixes):
        return sorted(name for name in boxes if name.split("[")[0].startswith(prefixes))

    side_check("chain_in_* on the north edge", group(("chain_in_",)), lambda b: abs(b[3] - height) < TOLERANCE)
    side_check("chain_out_* on the south edge", group(("chain_out_",)), lambda b: abs(b[1]) < TOLERANCE and b[2] <= notch_x)
    setback = float(settings["NOTCH_PIN_SETBACK"])
    side_check("code_* on the notch's south-facing edge", group(("code_",)),
               lambda b: -TOLERANCE < b[1] - notch_height < setback + TOLERANCE and b[0] >= notch_x)
    side_check("result_* on the notch's east-facing edge", group(("result_",)),
               lambda b: -TOLERANCE < notch_x - b[2] < setback + TOLERANCE and b[3] <= notch_height)
    side_check("strap, reset, scan and clock pins on the west edge", group(WEST_PORTS), lambda b: abs(b[0]) < TOLERANCE)
    if "clk" in boxes:
        clock_y = (boxes["clk"][1][1] + boxes["clk"][1][3]) / 2
        middle = (notch_height + height) / 2
        check.item("clk at mid-height of the full-width part", abs(clock_y - middle) <= 0.05 * height,
                   f"y {clock_y:.2f} um against {middle:.2f} um")
    else:
        check.item("clk at mid-height of the full-width part", False, "no clk pin")
    share = float(settings["CHAIN_PIN_SHARE"])
    pairs = [("chain_in_valid", "chain_out_valid"), ("chain_in_credit", "chain_out_credit")]
    pairs += [(f"chain_in_data[{bit}]", f"chain_out_data[{bit}]") for bit in range(256)]
    mismatched, missing, outside = [], [], []
    for north, south in pairs:
        if north not in boxes or south not in boxes:
            missing.append(north if north not in boxes else south)
            continue
        north_layer, north_box = boxes[north]
        south_layer, south_box = boxes[south]
        if north_layer != south_layer or abs(north_box[0] - south_box[0]) > TOLERANCE or abs(north_box[2] - south_box[2]) > TOLERANCE:
            mismatched.append(north)
        if max(north_box[2], south_box[2]) > share * width + TOLERANCE:
            outside.append(north)
    check.item("chain bit i at the same x north and south", not mismatched and not missing,
               f"{len(pairs)} pairs" + (f", {len(mismatched)} apart, first {mismatched[0]}" if mismatched else "") +
               (f", {len(missing)} missing, first {missing[0]}" if missing else ""))
    check.item(f"chain pins within the west {share:.0%} of the width", not outside and not missing,
               f"limit x {share * width:.2f} um" + (f", {len(outside)} beyond, first {outside[0]}" if outside else ""))
    chain_layers = sorted({boxes[name][0] for name in group(("chain_",))})
    allowed = settings["CHAIN_PIN_LAYERS"].split()
    check.item("chain pin layers", bool(chain_layers) and set(chain_layers) <= set(allowed),
               f"{' '.join(chain_layers) or 'none'} within {' '.join(allowed)}")


def check_macros(check, design, masters, settings, box_of, width, height, notch_x, notch_height):
    """Judges the SRAMs' count, orientation, keep-outs and bands."""
    check.section("SRAMs")
    margin = float(settings["CORE_MARGIN"])
    halo = float(settings["MACRO_HALO"])
    corridor = float(settings["CHAIN_CORRIDOR"])
    srams = {name: component for name, component in design["components"].items()
             if masters.get(component[0], {}).get("class", "").startswith("BLOCK")}
    by_master = defaultdict(list)
    for name, (master, *_) in srams.items():
        by_master[master].append(name)
    planned = set(settings["COMPACT_MACROS"].split())
    unplanned = sorted(set(by_master) - planned)
    lanes = by_master.get("fakeram_256x128", [])
    stores = by_master.get("fakeram7_256x256", [])
    books = sorted(name for name in by_master.get("fakeram_256x64", []) if "codebook" in name)
    lists = [name for name in by_master.get("fakeram_256x64", []) if re.search(r"top.?k", name)]
    count_ok = (3 <= len(lanes) <= 9 and len(stores) == 1 and len(books) == 2 and len(lists) == 1 and not unplanned
                and len(by_master.get("fakeram_256x64", [])) == 3)
    check.item("count", count_ok, ", ".join(f"{len(names)} {master}" for master, names in sorted(by_master.items())) +
               (f"; no place is planned for {', '.join(unplanned)}" if unplanned else ""))
    turned = [f"{name} {orient}" for name, (master, status, x, y, orient) in srams.items() if orient not in SRAM_ORIENTS]
    check.item("orientation R0 or MY", not turned,
               f"{len(srams)} SRAMs" + (f", {len(turned)} turned, first {turned[0]}" if turned else ""))
    unplaced = [name for name, (master, status, *_) in srams.items() if status not in ("PLACED", "FIXED")]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return

    # Keep-outs
    check.section("keep-outs")
    boxes = {name: box_of(name) for name in srams}
    macro_left = margin + corridor
    in_corridor = [name for name, box in boxes.items() if box[0] - halo < macro_left - TOLERANCE]
    check.item("chain corridor free of SRAMs", not in_corridor,
               f"halos east of x {macro_left:.2f} um" + (f", {len(in_corridor)} inside, first {in_corridor[0]}" if in_corridor else ""))
    names = sorted(boxes)
    touching = [f"{a} and {b}" for index, a in enumerate(names) for b in names[index + 1:]
                if overlaps(enlarged(boxes[a], halo - TOLERANCE), enlarged(boxes[b], halo - TOLERANCE))]
    check.item("halos apart", not touching, f"{len(touching)} pairs meet" + (f", first {touching[0]}" if touching else ""))
    outside = [name for name, box in boxes.items()
               if box[0] < margin - TOLERANCE or box[1] < margin - TOLERANCE or box[2] > width - margin + TOLERANCE
               or box[3] > height - margin + TOLERANCE or overlaps(box, (notch_x - margin, 0.0, width, notch_height + margin))]
    check.item("inside the L core", not outside, f"{len(outside)} outside" + (f", first {outside[0]}" if outside else ""))
    crowded = []
    for name, (master, status, *_) in design["components"].items():
        if name in srams or not status or masters.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        cell = box_of(name)
        for sram, box in boxes.items():
            if overlaps(cell, enlarged(box, halo - TOLERANCE)):
                crowded.append(f"{name} by {sram}")
                break
    check.item("no cell in a halo", not crowded,
               f"halo {halo:.2f} um" + (f", {len(crowded)} cells inside, first {crowded[0]}" if crowded else ""))
    if not count_ok:
        print("  note  the bands are not judged, since the SRAMs are not those planned")
        return

    # Lane row over the notch, mirrored pairs
    check.section("bands")
    lane_boxes = sorted((boxes[name][0], name) for name in lanes)
    lane_names = [name for _, name in lane_boxes]
    lane_bottom = min(boxes[name][1] for name in lanes)
    lane_top = max(boxes[name][3] for name in lanes)
    row_y = notch_height + margin
    one_row = all(abs(boxes[name][1] - lane_bottom) < TOLERANCE for name in lanes)
    check.item("lane row just over the notch", one_row and row_y - TOLERANCE <= lane_bottom < row_y + PIN_PITCH,
               f"lane bottoms at {lane_bottom:.3f} um" + ("" if one_row else " and others") +
               f", the notch's core edge at {row_y:.3f} um")
    orients = [SRAM_ORIENTS.get(srams[name][4], srams[name][4]) for name in lane_names]
    wanted = ["MY" if index % 2 == 0 else "R0" for index in range(len(lane_names))]
    check.item("lane buffers in mirrored pairs", orients == wanted, f"{' '.join(orients)} from west to east")
    channel_limit = float(settings["LANE_CHANNEL_MAX"])
    channels = [boxes[lane_names[index + 1]][0] - boxes[lane_names[index]][2] for index in range(0, len(lane_names) - 1, 2)]
    check.item("lane channels", all(0 < channel <= channel_limit + SITE_WIDTH for channel in channels),
               f"{', '.join(f'{channel:.2f}' for channel in channels)} um against at most {channel_limit:.1f} um "
               "and a site")

    # LUT store against the north edge over the gap between the lane halves
    store = stores[0]
    store_box = boxes[store]
    core_top = height - margin
    check.item("LUT store against the north edge", core_top - PIN_PITCH - TOLERANCE <= store_box[3] <= core_top + TOLERANCE,
               f"top at {store_box[3]:.3f} um, the core's at {core_top:.3f} um")
    gap_index = 2 * ((len(lane_names) + 1) // 2 // 2)
    gap_west = boxes[lane_names[gap_index - 1]][2]
    gap_east = boxes[lane_names[gap_index]][0]
    gap_centre = (gap_west + gap_east) / 2
    store_centre = (store_box[0] + store_box[2]) / 2
    check.item("LUT store centred over the gap between the lane halves", abs(store_centre - gap_centre) <= SITE_WIDTH,
               f"centre x {store_centre:.3f} um, the gap's {gap_centre:.3f} um")
    check.item("LUT store's halo within the gap", store_box[0] - halo >= gap_west - TOLERANCE and
               store_box[2] + halo <= gap_east + TOLERANCE,
               f"{store_box[0] - halo:.2f} to {store_box[2] + halo:.2f} um in the gap of {gap_west:.2f} to {gap_east:.2f} um")
    check.item("LUT store over the lane row with both halos", store_box[1] - halo >= lane_top + halo - TOLERANCE,
               f"foot at {store_box[1]:.3f} um, the lane row's top at {lane_top:.3f} um")
    west_side = store_box[0] - macro_left - halo
    east_side = width - margin - store_box[2]
    facing = SRAM_ORIENTS.get(srams[store][4], srams[store][4])
    wanted_facing = "R0" if west_side >= east_side else "MY"
    check.item("LUT store's pins toward the larger half", facing == wanted_facing,
               f"{facing} with {west_side:.2f} um of array band west and {east_side:.2f} um east, {wanted_facing} wanted")

    # Codebooks in the south-west corner, the top-k store against the notch
    book_boxes = sorted((boxes[name][0], name) for name in books)
    book_orients = [SRAM_ORIENTS.get(srams[name][4], srams[name][4]) for _, name in book_boxes]
    low = all(margin - TOLERANCE <= boxes[name][1] < margin + PIN_PITCH for name in books)
    check.item("codebooks as a mirrored pair in the south-west corner", low and book_orients == ["MY", "R0"] and
               abs(book_boxes[0][0] - halo - macro_left) < SITE_WIDTH,
               f"{' '.join(book_orients)} at x {', '.join(f'{x:.2f}' for x, _ in book_boxes)} um")
    list_box = boxes[lists[0]]
    list_orient = SRAM_ORIENTS.get(srams[lists[0]][4], srams[lists[0]][4])
    check.item("top-k store against the notch's east-facing edge, pins west",
               abs(list_box[2] - (notch_x - margin)) < SITE_WIDTH and list_orient == "R0",
               f"{list_orient}, east edge at {list_box[2]:.3f} um, the core's at {notch_x - margin:.3f} um")


def check_scan(check, design, settings):
    check.section("scan chains")
    chain_count = int(settings["SCAN_CHAINS"])
    pin_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_of[inst][pin] = net
            loads[net].append((inst, pin))
    components = design["components"]
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in components.items() if re.match(r"^(DFF|SDFL)", master)]
    check.item("every flop a scan flop", bool(flops) and not plain,
               f"{len(flops)} scan flops" + (f", {len(plain)} plain, first {plain[0]}" if plain else ""))

    def follow(net, seen):
        """Yields the SI pins that a net reaches, through buffers and inverters."""
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            if inst in flops and pin == "SI":
                yield inst
            elif pin == "A" and BUFFERS.match(components[inst][0]) and inst not in seen:
                seen.add(inst)
                output = pin_of[inst].get("Y")
                if output:
                    yield from follow(output, seen)

    def reaches_port(net, port, seen):
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and pin == "A" and BUFFERS.match(components[inst][0]) and inst not in seen:
                seen.add(inst)
                output = pin_of[inst].get("Y")
                if output and reaches_port(output, port, seen):
                    return True
        return False

    on_chain = {}
    lengths = []
    broken = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        firsts = list(follow(net, set())) if net else []
        if len(firsts) != 1:
            broken.append(f"{port} reaches {len(firsts)} SI pins")
            lengths.append(0)
            continue
        flop = firsts[0]
        length = 0
        last = None
        while flop is not None:
            if flop in on_chain:
                broken.append(f"chain {index} meets chain {on_chain[flop]} at {flop}")
                break
            on_chain[flop] = index
            length += 1
            last = flop
            output = pin_of[flop].get("QN")
            following = list(follow(output, set())) if output else []
            if len(following) > 1:
                broken.append(f"chain {index} forks after {flop}")
                break
            flop = following[0] if following else None
        lengths.append(length)
        out_port = f"scan_out[{index}]"
        if last is None or not reaches_port(pin_of[last].get("QN"), out_port, set()):
            broken.append(f"chain {index} does not end at {out_port}")
        elif re.search(r"sync[^.]*(_0|\[0\]|_first|stage1)", last, re.IGNORECASE):
            broken.append(f"chain {index} ends on the synchronizer stage {last}")
    check.item(f"{chain_count} chains from scan_in to scan_out", not broken,
               f"lengths {min(lengths)} to {max(lengths)}" +
               (f"; {broken[0]}" + (f" and {len(broken) - 1} more" if len(broken) > 1 else "") if broken else ""))
    check.item("equal length within one", min(lengths) > 0 and max(lengths) - min(lengths) <= 1, f"{min(lengths)} to {max(lengths)}")
    check.item("every scan flop on a chain", bool(flops) and len(flops) == len(on_chain), f"{len(on_chain)} of {len(flops)} on chains")
    enable = design["pins"].get("scan_en", {}).get("net")
    reached = {}
    buffers = set()
    pending = [(enable, 0)] if enable else []
    while pending:
        net, inversions = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst][0]
            if pin == "SE":
                reached[inst] = inversions % 2
            elif pin == "A" and BUFFERS.match(master) and inst not in buffers:
                buffers.add(inst)
                output = pin_of[inst].get("Y")
                if output:
                    pending.append((output, inversions + ("INV" in master)))
    loose = len(flops - set(reached))
    inverted = sum(1 for odd in reached.values() if odd)
    check.item("scan_en reaches every SE through buffers", bool(flops) and loose == 0 and inverted == 0,
               f"{len(set(reached) & flops)} scan flops, {len(buffers)} buffers and inverters in its tree" +
               (f", {loose} not reached" if loose else "") + (f", {inverted} inverted" if inverted else ""))
    direct = sum(1 for inst, pin in loads.get(enable, []) if inst != "PIN")
    check.item("scan_en buffered as a tree", len(buffers) > 0 and direct <= 64, f"the port drives {direct} pins directly")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", required=True, help="floorplan with the synthesized netlist, for the sizing")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, then the derivative's")
    parser.add_argument("--limits", required=True, help="the derivative's locked limits, with the die goal")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points around CORE_UTILIZATION")
    args = parser.parse_args()

    check = Check()
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    limit = die_goal(args.limits)
    masters, routing_layers = read_lefs(args.lef)
    print(f"check_compact_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]

    def um(value):
        return value / units

    def box_of(name):
        master, status, x, y, orient = design["components"][name]
        if master not in masters:
            raise SystemExit(f"check_compact_floorplan: no LEF for {master}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (um(x), um(y), um(x) + width, um(y) + height)

    outline = check_outline(check, [(um(x), um(y)) for x, y in design["die"]], settings, limit)
    if outline is None:
        print("check_compact_floorplan: FAIL, the die is no L, so nothing else can be judged")
        return 1
    width, height, notch_x, notch_height = outline

    # Utilization over the L-shaped core
    check.section("utilization")
    margin = float(settings["CORE_MARGIN"])
    core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * notch_height
    target = float(settings["CORE_UTILIZATION"])
    floorplan = read_def(args.floorplan_def)
    cells = cell_area(floorplan["components"], masters, ("CORE",))
    macros = cell_area(floorplan["components"], masters, ("BLOCK",))
    growth = float(settings["COMPACT_CELL_GROWTH"])
    sized = 100.0 * (cells * (1 + growth / 100) + macros) / core_area
    check.item("floorplan sizing", cells > 0 and abs(sized - target) <= args.utilization_tolerance,
               f"synthesized cells {cells:.0f} um2 grown by {growth:.1f}% and macros {macros:.0f} um2 over the L core "
               f"{core_area:.0f} um2: {sized:.2f}% against {target:.0f}% +/- {args.utilization_tolerance:.1f}")
    placed = cell_area(design["components"], masters, ("CORE", "BLOCK", "CORE WELLTAP"))
    print(f"  note  placed cells, taps and macros, without fill and decap cells, fill {100.0 * placed / core_area:.2f}% "
          "of the L core")

    # Notch keep-out
    check.section("notch keep-out")
    notch = (notch_x, 0.0, width, notch_height)
    rows_in = [row[0] for row in design["rows"]
               if overlaps((um(row[1]), um(row[2]), um(row[1]) + row[3] * um(row[4]), um(row[2]) + ROW_HEIGHT), notch)]
    check.item("no rows", not rows_in, f"{len(rows_in)} rows in the notch")
    cells_in = [name for name, (master, status, *_) in design["components"].items() if status and overlaps(box_of(name), notch)]
    check.item("no cells", not cells_in, f"{len(cells_in)} placed cells in the notch" + (f", first {cells_in[0]}" if cells_in else ""))
    grid_in = [wire for wire in design["special_wires"] if overlaps(wire[1:], notch)]
    check.item("no power grid", not grid_in, f"{len(grid_in)} supply wires in the notch")
    for layer in routing_layers:
        covered = any(blockage_layer == layer and um(box[0]) <= notch[0] + TOLERANCE and um(box[1]) <= notch[1] + TOLERANCE
                      and um(box[2]) >= notch[2] - TOLERANCE and um(box[3]) >= notch[3] - TOLERANCE
                      for blockage_layer, box in design["blockages"])
        check.item(f"routing blockage on {layer}", covered, "covers the notch" if covered else "the notch is open")

    # Pins
    def pin_box(pin):
        x, y, orient = pin["place"]
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if orient in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        if orient in ("S", "FS", "W", "FW"):
            x0, y0, x1, y1 = -x1, -y1, -x0, -y0
        return layer, (um(x + x0), um(y + y0), um(x + x1), um(y + y1))

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if not pin["place"] or not pin["shapes"]]
    boxes = {name: pin_box(pin) for name, pin in signal_pins.items() if name not in unplaced}
    check_pins(check, boxes, unplaced, settings, width, height, notch_x, notch_height)

    check_macros(check, design, masters, settings, box_of, width, height, notch_x, notch_height)
    check_scan(check, design, settings)

    # Routing layers
    check.section("routing layers")
    order = {layer: index for index, layer in enumerate(routing_layers)}
    limit_index = order.get("M7", -1)
    check.item("signal layers in the settings", order.get(settings["SIGNAL_LAYERS"].split("-")[-1], 99) <= limit_index,
               settings["SIGNAL_LAYERS"])
    check.item("clock layers in the settings", order.get(settings["CLOCK_LAYERS"].split("-")[-1], 99) <= limit_index,
               settings["CLOCK_LAYERS"])
    high_pins = [name for name, (layer, _) in boxes.items() if order.get(layer, 99) > limit_index]
    check.item("signal pins on M7 or below", not high_pins, f"{len(high_pins)} above" + (f", first {high_pins[0]}" if high_pins else ""))
    high_nets = sorted({net for layer, nets in design["routed_layers"].items() if order.get(layer, -1) > limit_index for net in nets})
    check.item("signal wires on M7 or below", not high_nets,
               f"{len(high_nets)} nets above M7" + (f", first {high_nets[0]}" if high_nets else "") +
               ("" if design["routed_layers"] else " (the layout has no signal wires yet)"))

    print(f"check_compact_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
