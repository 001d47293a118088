#!/usr/bin/env python3
"""Model agreement of the block's Liberty views with its routed timing."""

import argparse
import bisect
import datetime
import re
import sys

LIMIT_PS = 10.0

# Exit codes: the arcs disagree, or the comparison could not be made whole
DISAGREE = 1
BROKEN = 2

CONSTRAINT_TYPES = {"setup_rising": ("setup", "max"), "hold_rising": ("hold", "min")}
CLOCK_TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
CLOCK_PIN_CHECKS = {"min_pulse_width", "minimum_period"}

METHOD = """\
The routed block is timed at each corner with the parasitics that its view
was written from, the model constraints, zero slew at every port and no
external load, which is the point at which the view's tables are read.
Setup and hold come from the worst register check of each input that
switches at the clock edge, with the derates and without uncertainty, and
with the strap's three-period bound taken back, since an arc cannot carry
it. Clock to output, input to output and the clock latency at the
registers are timed without derates, as the view's delay arcs carry none.
The view is read as a timer reads it: each table at zero slew, an output's
load as its own pin capacitance (the block's net) and nothing more, and of
parallel delay arcs the smallest for the early side and the largest for
the late. Each difference is the view's value less the block's, and no
difference may exceed {limit:g} ps."""


class BrokenInput(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise BrokenInput(f"line {line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            where = tokens[index][1] if index < len(tokens) else "end"
            found = tokens[index][0] if index < len(tokens) else "nothing"
            raise BrokenInput(f"{path} line {where}: expected {value!r}, found {found!r}")
        index += 1

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            value = []
            while tokens[index][0] != ";":
                value.append(unquote(tokens[index][0]))
                index += 1
            index += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                args.append(unquote(tokens[index][0]))
            index += 1
        index += 1
        if tokens[index][0] == ";":
            index += 1
            parent.attributes.setdefault(name, []).append(args)
            return
        expect("{")
        group = Group(name, args, line)
        while tokens[index][0] != "}":
            statement(group)
        index += 1
        parent.groups.append(group)

    root = Group("root", [], 0)
    try:
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise BrokenInput(f"{path}: the file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise BrokenInput(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise BrokenInput(f"{where}: unreadable numbers {text!r}")


def interpolate(axis, point):
    """Index and weight of the segment that holds point, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return low, (point - axis[low]) / (axis[low + 1] - axis[low])


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        name = group.args[0] if group.args else ""
        if name == "scalar":
            self.variables = []
            self.axes = []
        elif name in templates:
            template = templates[name]
            self.variables = [template.attributes[f"variable_{n}"]
                              for n in (1, 2) if f"variable_{n}" in template.attributes]
            self.axes = [numbers(self.index(group, template, n), where) for n in (1, 2)[:len(self.variables)]]
        else:
            raise BrokenInput(f"{where}: unknown table template {name!r}")
        rows = group.attributes.get("values")
        if not rows:
            raise BrokenInput(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        shape = [len(axis) for axis in self.axes]
        if len(self.axes) == 2 and [len(self.values), len(self.values[0])] != shape:
            raise BrokenInput(f"{where}: {len(self.values)} rows of {len(self.values[0])} against axes {shape}")
        if len(self.axes) == 1 and [len(self.values[0])] != shape and [len(self.values)] != shape:
            raise BrokenInput(f"{where}: {len(self.values[0])} values against an axis of {shape[0]}")
        if not self.axes and len(self.values) * len(self.values[0]) != 1:
            raise BrokenInput(f"{where}: scalar table with several values")

    @staticmethod
    def index(group, template, number):
        key = f"index_{number}"
        given = group.attributes.get(key) or template.attributes.get(key)
        if not given:
            raise BrokenInput(f"table without {key}")
        return given[0][0]

    def value(self, conditions):
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise BrokenInput(f"{self.where}: no condition for table variable {variable}")
            points.append(conditions[variable])
        if not self.axes:
            return self.values[0][0]
        flat = [value for row in self.values for value in row]
        if len(self.axes) == 1:
            low, weight = interpolate(self.axes[0], points[0])
            return flat[low] + weight * (flat[low + 1] - flat[low]) if len(flat) > 1 else flat[0]
        row, row_weight = interpolate(self.axes[0], points[0])
        column, column_weight = interpolate(self.axes[1], points[1])
        width = len(self.axes[1])

        def at(i, j):
            return flat[i * width + j]

        if len(self.axes[0]) == 1:
            return at(0, column) + column_weight * (at(0, column + 1) - at(0, column))
        if width == 1:
            return at(row, 0) + row_weight * (at(row + 1, 0) - at(row, 0))
        top = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
        bottom = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
        return top + row_weight * (bottom - top)


def model_arcs(path, slew, load):
    """Arcs of the view's one cell: {(kind, port, related, edge, side): ps}, pins, uncompared groups."""
    library = parse_liberty(path)
    time_unit = library.attributes.get("time_unit", "")
    if time_unit != "1ps":
        raise BrokenInput(f"{path}: time unit {time_unit!r}, expected 1ps")
    capacitance_unit = library.attributes.get("capacitive_load_unit", [[""]])[0]
    if capacitance_unit != ["1", "fF"]:
        raise BrokenInput(f"{path}: capacitance unit {capacitance_unit!r}, expected 1 fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise BrokenInput(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "pg_pin"):
            raise BrokenInput(f"{path} line {group.line}: unexpected group {group.kind} in the cell")
    pins = []
    names = set()
    for group in cell.groups:
        if group.kind == "pg_pin":
            names.add(group.args[0])
            continue
        if group.kind == "pin":
            pins.append(group)
        else:
            for member in group.groups:
                if member.kind != "pin":
                    raise BrokenInput(f"{path} line {member.line}: unexpected group {member.kind} in a bus")
                pins.append(member)
            if group.find("timing"):
                raise BrokenInput(f"{path} line {group.line}: timing on a whole bus is not read")
    found = {}
    uncompared = {}
    for pin in pins:
        if len(pin.args) != 1:
            raise BrokenInput(f"{path} line {pin.line}: a pin group with {len(pin.args)} names")
        name = pin.args[0]
        names.add(name)
        for timing in pin.groups:
            where = f"{path} line {timing.line}"
            if timing.kind != "timing":
                raise BrokenInput(f"{where}: unexpected group {timing.kind} in pin {name}")
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            tables = {group.kind: Table(group, templates, where) for group in timing.groups}
            if timing_type in CLOCK_PIN_CHECKS:
                uncompared[timing_type] = uncompared.get(timing_type, 0) + 1
                continue
            if timing_type in CONSTRAINT_TYPES:
                kind, side = CONSTRAINT_TYPES[timing_type]
                entries = [(kind, [side], edge, f"{edge}_constraint") for edge in ("rise", "fall")]
            elif timing_type in CLOCK_TREE_TYPES:
                entries = [("clock_tree", [CLOCK_TREE_TYPES[timing_type]], edge, f"cell_{edge}")
                           for edge in ("rise", "fall")]
            elif timing_type in ("rising_edge", "combinational"):
                kind = "delay" if timing_type == "rising_edge" else "comb"
                entries = [(kind, ["min", "max"], edge, f"cell_{edge}") for edge in ("rise", "fall")]
            else:
                raise BrokenInput(f"{where}: timing type {timing_type} is not compared")
            known = {entry[3] for entry in entries} | {"rise_transition", "fall_transition"}
            for table in tables:
                if table not in known:
                    raise BrokenInput(f"{where}: unexpected table {table}")
            for kind, sides, edge, table in entries:
                if table not in tables:
                    continue
                # A timer reads the load of an output arc as the pin's own
                # capacitance, which holds the block's net, plus what the top adds.
                own = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")))
                conditions = {
                    "related_pin_transition": slew,
                    "constrained_pin_transition": slew,
                    "input_net_transition": slew,
                    "total_output_net_capacitance": own + load,
                }
                value = tables[table].value(conditions)
                for side in sides:
                    found.setdefault((kind, name, related, edge, side), []).append(value)
    # Parallel arcs are read as a timer reads them: the early side takes the
    # smallest delay, and the late side and every check the largest value.
    arcs = {key: (min(values) if key[4] == "min" and key[0] in ("delay", "comb", "clock_tree") else max(values))
            for key, values in found.items()}
    return arcs, names, uncompared


# Block timing

def block_timing(path):
    header = {}
    ports = {}
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# kind"):
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise BrokenInput(f"{path} line {number}: unreadable line {line!r}")
            kind, port, related, edge, side, value = fields
            if kind == "port":
                ports[port] = value
                continue
            if kind not in ("setup", "hold", "delay", "clock_tree", "comb"):
                raise BrokenInput(f"{path} line {number}: unknown kind {kind}")
            key = (kind, port, related, edge, side)
            if key in values:
                raise BrokenInput(f"{path} line {number}: {key} is given twice")
            if value == "none":
                values[key] = None
            else:
                try:
                    values[key] = float(value)
                except ValueError:
                    raise BrokenInput(f"{path} line {number}: unreadable value {value!r}")
    for key in ("corner", "period", "input_slew", "output_load"):
        if key not in header:
            raise BrokenInput(f"{path}: no {key} in the header")
    if not ports or not values:
        raise BrokenInput(f"{path}: no ports or no timing")
    return header, ports, values


# Comparison

def arc_name(key):
    kind, port, related, edge, side = key
    if kind in ("setup", "hold"):
        return f"{kind} {edge}"
    if kind == "comb":
        return f"from {related} {side} {edge}"
    return f"{kind.replace('_', ' ')} {side} {edge}"


def compare(corner, model_path, timing_path, limit):
    print(f"model_agreement: {corner}: reading {timing_path}")
    header, ports, measured = block_timing(timing_path)
    if header["corner"] != corner:
        raise BrokenInput(f"{timing_path}: timed at {header['corner']}, not {corner}")
    slew = float(header["input_slew"])
    load = float(header["output_load"])
    print(f"model_agreement: {corner}: reading {model_path}")
    arcs, pins, uncompared = model_arcs(model_path, slew, load)
    problems = []
    for port in sorted(set(ports) - pins):
        problems.append(f"{port}: port of the block without a pin in the view")
    for pin in sorted(pins - set(ports)):
        problems.append(f"{pin}: pin of the view that the block does not have")
    differences = {}
    for key, block_value in sorted(measured.items()):
        model_value = arcs.get(key)
        if block_value is None:
            if model_value is not None:
                problems.append(f"{key[1]}: {arc_name(key)} arc in the view, where the block has no timed path")
            continue
        if model_value is None:
            problems.append(f"{key[1]}: {arc_name(key)} missing from the view (block {block_value:.2f} ps)")
            continue
        differences[key] = (model_value, block_value, model_value - block_value)
    for key in sorted(set(arcs) - set(measured)):
        problems.append(f"{key[1]}: {arc_name(key)} arc in the view that the block timing does not name")
    over = {key: entry for key, entry in differences.items() if abs(entry[2]) > limit}
    print(f"model_agreement: {corner}: {len(differences)} arcs compared, {len(over)} over {limit:g} ps, "
          f"{len(problems)} missing or unmatched")
    return {
        "corner": corner,
        "model": model_path,
        "timing": timing_path,
        "header": header,
        "ports": ports,
        "differences": differences,
        "over": over,
        "problems": problems,
        "uncompared": uncompared,
    }


def port_worst(result):
    worst = {}
    for key, entry in result["differences"].items():
        port = key[1]
        if port not in worst or abs(entry[2]) > abs(worst[port][1][2]):
            worst[port] = (key, entry)
    return worst


def corner_worst(result):
    entries = list(result["differences"].items())
    if not entries:
        return None
    return max(entries, key=lambda item: abs(item[1][2]))


def table(header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(results, limit, notes):
    lines = ["Model agreement", "===============", ""]
    lines.append(f"Measured {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')} by scripts/model_agreement.py.")
    lines.append("")
    lines += METHOD.format(limit=limit).splitlines()
    lines.append("")
    summary = []
    for result in results:
        worst = corner_worst(result)
        if worst:
            key, (model_value, block_value, difference) = worst
            where = f"{key[1]} {arc_name(key)}"
            figure = f"{difference:+.2f}"
        else:
            where, figure = "none", "none"
        verdict = "pass" if not result["over"] and not result["problems"] and worst else "FAIL"
        summary.append([result["corner"], len(result["differences"]), figure, where,
                        len(result["problems"]), verdict])
    lines += table(["Corner", "Arcs", "Worst, ps", "Port and arc", "Missing", "Result"], summary)
    lines.append("")
    lines.append("Inputs")
    lines.append("------")
    lines.append("")
    for result in results:
        header = result["header"]
        lines.append(f"- {result['corner']}: view {result['model']}, parasitics {header.get('spef', '?')}, "
                     f"layout {header.get('def', '?')}, constraints {header.get('sdc', '?')}")
    for note in notes:
        lines.append(f"- {note}")
    for result in results:
        if result["uncompared"]:
            counts = ", ".join(f"{count} {kind}" for kind, count in sorted(result["uncompared"].items()))
            lines.append(f"- {result['corner']}: not port arcs, so not compared: {counts}")
    problems = [(result["corner"], problem) for result in results for problem in result["problems"]]
    over = [(result["corner"], key, entry) for result in results for key, entry in sorted(result["over"].items())]
    if over or problems:
        lines += ["", "Failures", "--------", ""]
        for corner, key, (model_value, block_value, difference) in over:
            lines.append(f"- {corner} {key[1]} {arc_name(key)}: view {model_value:.2f} ps, "
                         f"block {block_value:.2f} ps, {difference:+.2f} ps")
        for corner, problem in problems:
            lines.append(f"- {corner} {problem}")
    lines += ["", "Ports", "-----", "",
              "The worst difference of each port's arcs, view less block, in ps.", ""]
    worst = {result["corner"]: port_worst(result) for result in results}
    ports = sorted({port for result in results for port in result["ports"]})
    rows = []
    for port in ports:
        row = [port]
        for result in results:
            entry = worst[result["corner"]].get(port)
            row.append(f"{entry[1][2]:+.2f} {arc_name(entry[0])}" if entry else "no arc")
        rows.append(row)
    lines += table(["Port"] + [result["corner"] for result in results], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", nargs=3, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "TIMING"),
                        help="a corner, its view and the block timing from model_agreement.tcl")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest allowed difference, ps")
    parser.add_argument("--output", help="text for the run record")
    parser.add_argument("--note", action="append", default=[], help="a line for the inputs of the record")
    options = parser.parse_args()

    print("model_agreement: method")
    for line in METHOD.format(limit=options.limit).splitlines():
        print(f"  {line}")

    results = [compare(corner, model, timing, options.limit) for corner, model, timing in options.compare]

    for result in results:
        for port, (key, (model_value, block_value, difference)) in sorted(port_worst(result).items()):
            print(f"{result['corner']}  {port:24s} {difference:+8.2f} ps  {arc_name(key)}")
    for result in results:
        for key, (model_value, block_value, difference) in sorted(result["over"].items()):
            print(f"FAIL {result['corner']} {key[1]} {arc_name(key)}: view {model_value:.2f} ps, "
                  f"block {block_value:.2f} ps, {difference:+.2f} ps")
        for problem in result["problems"]:
            print(f"MISSING {result['corner']} {problem}")
    for result in results:
        worst = corner_worst(result)
        if worst:
            key, (model_value, block_value, difference) = worst
            print(f"model_agreement: {result['corner']} worst {difference:+.2f} ps at {key[1]} {arc_name(key)}")
        else:
            print(f"model_agreement: {result['corner']} has no arc to compare")

    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(report(results, options.limit, options.note)) + "\n")
        print(f"model_agreement: wrote {options.output}")

    if any(result["problems"] or not result["differences"] for result in results):
        print("model_agreement: FAIL, arcs missing or unmatched")
        return BROKEN
    if any(result["over"] for result in results):
        print(f"model_agreement: FAIL, arcs differ by more than {options.limit:g} ps")
        return DISAGREE
    print(f"model_agreement: PASS, every arc within {options.limit:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenInput as error:
        print(f"model_agreement: FAIL, {error}")
        sys.exit(BROKEN)
    except Exception as error:  # noqa: BLE001
        print(f"model_agreement: FAIL, {type(error).__name__}: {error}")
        sys.exit(BROKEN)
