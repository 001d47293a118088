#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict

WEST_PORTS = ("clk", "rst_n", "inst_id", "scan_en", "scan_in", "scan_out")
SRAM_ORIENTS = {"N": "R0", "FN": "MY"}


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"  {'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def section(self, title):
        print(title)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    routing_layers = []
    for path in paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in routing_layers:
                    routing_layers.append(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0)}
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters, routing_layers


def def_statements(path):
    """Yields (section, statement words) for each statement ending in ';'."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None and not words:
                head = stripped.split()[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                    continue
            if stripped.startswith("END ") or stripped == "END":
                section = None
                words = []
                continue
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_wires": [], "die": [], "units": 1000.0, "routed_layers": defaultdict(set)}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7]) if words[6] == "DO" else 1
                step = float(words[11]) if "STEP" in words else 0.0
                design["rows"].append((words[1], x, y, count, step, words[5]))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            status, x, y, orient = None, 0.0, 0.0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            design["components"][name] = (master, status, x, y, orient)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            pin = {"net": words[4] if words[2] == "+" and words[3] == "NET" else name,
                   "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
            index = 0
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [float(words[index + k]) for k in (3, 4, 7, 8)]
                    pin["shapes"].append((words[index + 1], numbers))
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                index += 1
            design["pins"][name] = pin
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    design["routed_layers"][words[position + 1]].add(name)
        elif section == "SPECIALNETS" and words[0] == "-":
            layer = None
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    width = float(words[index + 2])
                    points = []
                    cursor = index + 3
                    while cursor < len(words) and words[cursor] not in ("NEW", ";", "+"):
                        if words[cursor] == "(":
                            x = words[cursor + 1]
                            y = words[cursor + 2]
                            last = points[-1] if points else (0.0, 0.0)
                            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                            cursor += 4
                        elif words[cursor] == "+" or words[cursor] == "SHAPE":
                            cursor += 2
                        else:
                            cursor += 1
                    if points:
                        xs = [p[0] for p in points]
                        ys = [p[1] for p in points]
                        half = width / 2
                        design["special_wires"].append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
                    index = cursor
                    continue
                index += 1
        elif section == "BLOCKAGES" and words[0] == "-":
            if words[1] == "LAYER":
                layer = words[2]
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                design["blockages"].append((layer, numbers[-4:]))
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", help="floorplan with the synthesized netlist, for the sizing")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before-scan", action="store_true", help="leave out the chains, for a layout not yet stitched")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    masters, routing_layers = read_lefs(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]

    def um(value):
        return value / units

    def component_box(name):
        master, status, x, y, orient = design["components"][name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (um(x), um(y), um(x) + width, um(y) + height)

    # Outline
    check.section("outline")
    die = [(um(x), um(y)) for x, y in design["die"]]
    check.item("die polygon", len(die) == 6, f"{len(die)} vertices")
    if len(die) != 6:
        print("check_floorplan: the die is no L, so nothing else can be judged")
        return 1
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    inner = [p for p in die if p[0] not in (xs[0], xs[-1]) and p[1] not in (ys[0], ys[-1])]
    check.item("notch corner", len(inner) == 1, "one inner corner" if len(inner) == 1 else f"{len(inner)} inner corners")
    if len(inner) != 1:
        return 1
    notch_x, notch_height = inner[0]
    south_east = (xs[-1], ys[0]) not in die
    check.item("notch at the south-east", south_east, f"inner corner at ({notch_x:.3f}, {notch_height:.3f}) um")
    notch = (notch_x, 0.0, width, notch_height)
    aspect = float(settings["ASPECT_RATIO"])
    width_share = float(settings["NOTCH_WIDTH_SHARE"])
    height_share = float(settings["NOTCH_HEIGHT_SHARE"])
    check.item("aspect ratio", abs(height / width - aspect) <= 0.02,
               f"{width:.3f} x {height:.3f} um, height/width {height / width:.3f} against {aspect}")
    check.item("notch width", abs((width - notch_x) / width - width_share) <= 0.01,
               f"{width - notch_x:.3f} um, {(width - notch_x) / width:.3f} of the width against {width_share}")
    check.item("notch height", abs(notch_height / height - height_share) <= 0.01,
               f"{notch_height:.3f} um, {notch_height / height:.3f} of the height against {height_share}")
    site_width, row_height = 0.054, 0.27
    on_grid = all(abs(x / site_width - round(x / site_width)) < 1e-6 and abs(y / row_height - round(y / row_height)) < 1e-6
                  for x, y in die)
    check.item("die on the placement grid", on_grid, f"every vertex on {site_width} x {row_height} um")

    # Utilization over the L-shaped core
    check.section("utilization")
    margin = float(settings["CORE_MARGIN"])
    core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * notch_height
    target = float(settings["CORE_UTILIZATION"])

    def area_of(components, kinds):
        total = 0.0
        for master, status, *_ in components.values():
            if master.startswith(("FILLER", "DECAP")):
                continue
            info = masters.get(master)
            if info is None:
                raise SystemExit(f"check_floorplan: no LEF for {master}")
            if info["class"].split()[0] in kinds or info["class"] in kinds:
                total += info["size"][0] * info["size"][1]
        return total

    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        cells = area_of(floorplan["components"], ("CORE",))
        macros = area_of(floorplan["components"], ("BLOCK",))
        growth = float(settings["LAYOUT_CELL_GROWTH"])
        sized = 100.0 * (cells * (1 + growth / 100) + macros) / core_area
        check.item("floorplan sizing", abs(sized - target) <= 1.0,
                   f"synthesized cells {cells:.0f} um2 grown by {growth:.0f}% and macros {macros:.0f} um2 "
                   f"over the L core {core_area:.0f} um2: {sized:.1f}% against {target:.0f}%")
    else:
        check.item("floorplan sizing", False, "no floorplan DEF given, so the sizing from synthesis is not judged")
    placed = area_of(design["components"], ("CORE", "BLOCK", "CORE WELLTAP"))
    print(f"  note  placed cells, taps and macros, without fill and decap cells, fill {100.0 * placed / core_area:.1f}% of the L core")

    # Notch keep-out
    check.section("notch keep-out")
    rows_in = [row[0] for row in design["rows"]
               if overlaps((um(row[1]), um(row[2]), um(row[1]) + row[3] * um(row[4]), um(row[2]) + row_height), notch)]
    check.item("no rows", not rows_in, f"{len(rows_in)} rows in the notch" + (f", first {rows_in[0]}" if rows_in else ""))
    cells_in = [name for name, (master, status, *_) in design["components"].items()
                if status and overlaps(component_box(name), notch)]
    check.item("no cells", not cells_in, f"{len(cells_in)} placed cells in the notch" + (f", first {cells_in[0]}" if cells_in else ""))
    grid_in = [wire for wire in design["special_wires"] if overlaps(wire[1:], notch)]
    check.item("no power grid", not grid_in, f"{len(grid_in)} supply wires in the notch")
    for layer in routing_layers:
        covered = any(blockage_layer == layer and
                      um(box[0]) <= notch[0] + 1e-3 and um(box[1]) <= notch[1] + 1e-3 and
                      um(box[2]) >= notch[2] - 1e-3 and um(box[3]) >= notch[3] - 1e-3
                      for blockage_layer, box in design["blockages"])
        check.item(f"routing blockage on {layer}", covered, "covers the notch" if covered else "the notch is open")

    # Pins
    check.section("pins")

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
    check.item("every signal pin placed", not unplaced, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    boxes = {name: pin_box(pin) for name, pin in signal_pins.items() if name not in unplaced}
    tolerance = 1e-3

    def side_check(label, names, test):
        wrong = [name for name in names if not test(boxes[name][1])]
        check.item(label, bool(names) and not wrong,
                   f"{len(names)} pins" + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))

    def group(prefixes):
        return sorted(name for name in boxes if name.split("[")[0].startswith(prefixes))

    side_check("chain_in_* on the north edge", group(("chain_in_",)), lambda b: abs(b[3] - height) < tolerance)
    side_check("chain_out_* on the south edge", group(("chain_out_",)), lambda b: abs(b[1]) < tolerance and b[2] <= notch_x)
    setback = float(settings["NOTCH_PIN_SETBACK"])
    side_check("code_* on the notch's south-facing edge", group(("code_",)),
               lambda b: -tolerance < b[1] - notch_height < setback + tolerance and b[0] >= notch_x)
    side_check("result_* on the notch's east-facing edge", group(("result_",)),
               lambda b: -tolerance < notch_x - b[2] < setback + tolerance and b[3] <= notch_height)
    side_check("strap, reset, scan and clock pins on the west edge", group(WEST_PORTS), lambda b: abs(b[0]) < tolerance)
    if "clk" in boxes:
        clock_y = (boxes["clk"][1][1] + boxes["clk"][1][3]) / 2
        middle = (notch_height + height) / 2
        check.item("clk at mid-height of the full-width part", abs(clock_y - middle) <= 0.05 * height,
                   f"y {clock_y:.2f} um against {middle:.2f} um")
    share = float(settings["CHAIN_PIN_SHARE"])
    pairs = [("chain_in_valid", "chain_out_valid"), ("chain_in_credit", "chain_out_credit")]
    pairs += [(f"chain_in_data[{bit}]", f"chain_out_data[{bit}]") for bit in range(256)]
    mismatched = []
    missing = []
    outside = []
    for north, south in pairs:
        if north not in boxes or south not in boxes:
            missing.append(north if north not in boxes else south)
            continue
        north_layer, north_box = boxes[north]
        south_layer, south_box = boxes[south]
        if north_layer != south_layer or abs(north_box[0] - south_box[0]) > tolerance or abs(north_box[2] - south_box[2]) > tolerance:
            mismatched.append(north)
        if north_box[2] > share * width + tolerance:
            outside.append(north)
    check.item("chain bit i at the same x north and south", not mismatched and not missing,
               f"{len(pairs)} pairs" + (f", {len(mismatched)} apart, first {mismatched[0]}" if mismatched else "") +
               (f", {len(missing)} missing, first {missing[0]}" if missing else ""))
    check.item(f"chain pins within the west {share:.0%} of the width", not outside,
               f"limit x {share * width:.2f} um" + (f", {len(outside)} beyond, first {outside[0]}" if outside else ""))
    chain_layers = sorted({boxes[name][0] for name in group(("chain_",))})
    allowed = settings["CHAIN_PIN_LAYERS"].split()
    check.item("chain pin layers", set(chain_layers) <= set(allowed), f"{' '.join(chain_layers)} within {' '.join(allowed)}")

    # SRAMs
    check.section("SRAMs")
    srams = {name: design["components"][name] for name, (master, *_) in design["components"].items()
             if masters.get(master, {}).get("class", "").startswith("BLOCK")}
    counts = defaultdict(int)
    for master, *_ in srams.values():
        counts[master] += 1
    lanes = counts.get("fakeram_256x128", 0)
    check.item("count", 3 <= lanes <= 9 and counts.get("fakeram7_64x256") == 4 and counts.get("fakeram_256x64") == 3,
               ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    turned = [f"{name} {orient}" for name, (master, status, x, y, orient) in srams.items() if orient not in SRAM_ORIENTS]
    unplaced_srams = [name for name, (master, status, *_) in srams.items() if status not in ("PLACED", "FIXED")]
    check.item("orientation R0 or MY", not turned, f"{len(srams)} SRAMs" + (f", {len(turned)} turned, first {turned[0]}" if turned else ""))
    check.item("placed", not unplaced_srams, f"{len(unplaced_srams)} unplaced")

    # Scan chains
    check.section("scan chains")
    chain_count = int(settings["SCAN_CHAINS"])
    if args.before_scan:
        print("  note  the layout is not stitched yet: the chains are not judged")
    else:
        pin_of = defaultdict(dict)
        net_of_pin = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                pin_of[inst][pin] = net
                net_of_pin[(inst, pin)] = net
        loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                loads[net].append((inst, pin))
        flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
        plain = [name for name, (master, *_) in design["components"].items() if re.match(r"^(DFF|SDFL)", master)]
        check.item("every flop a scan flop", not plain, f"{len(flops)} scan flops" + (f", {len(plain)} plain, first {plain[0]}" if plain else ""))

        def follow(net, seen):
            """Yields the SI pins that a net reaches, through buffers and inverters."""
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    continue
                master = design["components"][inst][0]
                if inst in flops and pin == "SI":
                    yield inst
                elif pin == "A" and re.match(r"^(BUF|INV|CKINV|CKBUF|HB)", master) and inst not in seen:
                    seen.add(inst)
                    output = pin_of[inst].get("Y")
                    if output:
                        yield from follow(output, seen)

        def reaches_port(net, port, seen):
            for inst, pin in loads.get(net, []):
                if inst == "PIN" and pin == port:
                    return True
                if inst != "PIN" and pin == "A" and re.match(r"^(BUF|INV|CKINV|CKBUF|HB)", design["components"][inst][0]) and inst not in seen:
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
            out_net = design["pins"].get(out_port, {}).get("net")
            if last is None or not reaches_port(pin_of[last].get("QN"), out_port, set()):
                broken.append(f"chain {index} does not end at {out_port}")
            elif re.search(r"sync[^.]*(_0|\[0\]|_first|stage1)", last, re.IGNORECASE):
                broken.append(f"chain {index} ends on the synchronizer stage {last}")
        check.item(f"{chain_count} chains from scan_in to scan_out", not broken,
                   f"lengths {min(lengths)} to {max(lengths)}" + (f"; {broken[0]}" + (f" and {len(broken) - 1} more" if len(broken) > 1 else "") if broken else ""))
        check.item("equal length within one", min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                   f"{min(lengths)} to {max(lengths)}")
        missing = len(flops) - len(on_chain)
        check.item("every scan flop on a chain", missing == 0, f"{len(on_chain)} of {len(flops)} on chains")
        enable = design["pins"].get("scan_en", {}).get("net")
        reached = {}
        buffers = set()
        pending = [(enable, 0)] if enable else []
        while pending:
            net, inversions = pending.pop()
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    continue
                master = design["components"][inst][0]
                if pin == "SE":
                    reached[inst] = inversions % 2
                elif pin == "A" and re.match(r"^(BUF|INV|CKINV|CKBUF|HB)", master) and inst not in buffers:
                    buffers.add(inst)
                    output = pin_of[inst].get("Y")
                    if output:
                        pending.append((output, inversions + ("INV" in master)))
        loose = len(flops - set(reached))
        inverted = sum(1 for inst, odd in reached.items() if odd)
        check.item("scan_en reaches every SE through buffers", loose == 0 and inverted == 0,
                   f"{len(set(reached) & flops)} scan flops, {len(buffers)} buffers and inverters in its tree" +
                   (f", {loose} not reached" if loose else "") + (f", {inverted} inverted" if inverted else ""))
        direct = sum(1 for inst, pin in loads.get(enable, []) if inst != "PIN")
        check.item("scan_en buffered as a tree", len(buffers) > 0 and direct <= 64,
                   f"the port drives {direct} pins directly")

    # Routing layers
    check.section("routing layers")
    top_signal = settings["SIGNAL_LAYERS"].split("-")[-1]
    top_clock = settings["CLOCK_LAYERS"].split("-")[-1]
    order = {layer: index for index, layer in enumerate(routing_layers)}
    limit = order.get("M7", -1)
    check.item("signal layers in the settings", order.get(top_signal, 99) <= limit, f"{settings['SIGNAL_LAYERS']}")
    check.item("clock layers in the settings", order.get(top_clock, 99) <= limit, f"{settings['CLOCK_LAYERS']}")
    high_pins = [name for name, (layer, _) in boxes.items() if order.get(layer, 99) > limit]
    check.item("signal pins on M7 or below", not high_pins, f"{len(high_pins)} above" + (f", first {high_pins[0]}" if high_pins else ""))
    high_nets = sorted({net for layer, nets in design["routed_layers"].items() if order.get(layer, -1) > limit for net in nets})
    check.item("signal wires on M7 or below", not high_nets,
               f"{len(high_nets)} nets above M7" + (f", first {high_nets[0]}" if high_nets else "") +
               ("" if design["routed_layers"] else " (the layout has no signal wires yet)"))

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
