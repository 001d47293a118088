#!/usr/bin/env python3
"""Agreement of the block's Liberty views with its routed timing, in context."""

import argparse
import datetime
import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_top  # noqa: E402
import model_agreement as liberty  # noqa: E402

LIMIT_PS = 10.0

# Exit codes: the arcs disagree, or the comparison could not be made whole
DISAGREE = 1
BROKEN = 2

KINDS = ("setup", "hold", "delay", "comb", "clock_tree")

METHOD = """\
The routed block and its view are timed in the same timer with the same
clock, the functional derates and no uncertainty, and every data input
switches at the clock edge while no output has a delay. The block is read
from the hand-off netlist and sign-off's parasitics, the view as one
instance in a wrapper. Each arc is measured under three conditions: the
specified driver on every input and the specified load on every output
(spec), the smallest slew and no external load (low), which are the first
points of the view's tables, and each pin's largest slew and the load that
brings an output to the largest capacitance of its tables (high). Setup and
hold come from the worst register check of each input, clock to output
from the worst path to each output, both with the driver's own delay on
both sides. The clock latency at the registers is timed without derates,
as the view's clock tree arcs hold it, under the low and high conditions
alone, since the timer puts a driver's delay on the clock net. It is read
from the view's tables at the slew of the view's clock pin. Each
difference is the view's value less the block's, and none may exceed
{limit:g} ps.

The chain is timed as the column times it: two abutted copies, once flat
with each copy's parasitics and the joined halves of the nets between
them, once as two instances of the view, setup at SS and hold at FF with
the column's constraints. The slack of the path through every chain pin
of the receiving copy is compared, within the same limit."""


class BrokenInput(Exception):
    pass


# Conditions

def port_spec(limits, mode, port):
    """The first port entry of the limits that matches a port in a mode."""
    for entry in limits.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port.split("[")[0], entry["name"]) or fnmatch.fnmatchcase(port, entry["name"]):
            return entry
    raise BrokenInput(f"no port entry of the limits matches {port} in mode {mode}")


def view_pins(path):
    """Direction, capacitance and largest index of each slew and load, by pin."""
    library = liberty.parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise BrokenInput(f"{path}: expected one cell, found {len(cells)}")
    groups = []
    for group in cells[0].groups:
        if group.kind == "pin":
            groups.append(group)
        elif group.kind == "bus":
            groups.extend(member for member in group.groups if member.kind == "pin")
    pins = {}
    for pin in groups:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise BrokenInput(f"{path} line {pin.line}: pin {name} of direction {direction}")
        entry = {"direction": direction, "capacitance": float(pin.attributes.get("capacitance", "0")),
                 "slew": 0.0, "load": 0.0}
        for timing in pin.find("timing"):
            for table in timing.groups:
                if not table.args or table.args[0] == "scalar":
                    continue
                if table.args[0] not in templates:
                    raise BrokenInput(f"{path} line {table.line}: unknown table template {table.args[0]}")
                template = templates[table.args[0]]
                for number in (1, 2):
                    variable = template.attributes.get(f"variable_{number}")
                    if not variable:
                        continue
                    axis = liberty.numbers(liberty.Table.index(table, template, number), f"{path} line {table.line}")
                    if variable in ("constrained_pin_transition", "input_net_transition") and direction == "input":
                        entry["slew"] = max(entry["slew"], max(axis))
                    elif variable == "related_pin_transition":
                        related = timing.attributes.get("related_pin", name)
                        pins.setdefault(related, {}).setdefault("related_slew", 0.0)
                        pins[related]["related_slew"] = max(pins[related]["related_slew"], max(axis))
                    elif variable == "total_output_net_capacitance":
                        entry["load"] = max(entry["load"], max(axis))
        pins[name] = {**pins.get(name, {}), **entry}
    for name, entry in pins.items():
        if "direction" not in entry:
            raise BrokenInput(f"{path}: a table relates to {name}, which is no pin")
        entry["slew"] = max(entry["slew"], entry.get("related_slew", 0.0))
    return pins


def write_conditions(options):
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    pins = view_pins(options.view)
    inputs = sorted(name for name, entry in pins.items() if entry["direction"] == "input")
    outputs = sorted(name for name, entry in pins.items() if entry["direction"] == "output")
    drivers = {port_spec(limits, options.mode, port).get("driver") for port in inputs}
    if len(drivers) != 1 or None in drivers:
        raise BrokenInput(f"the limits name {len(drivers)} drivers for the inputs, and one is applied")
    driver = drivers.pop()
    lines = ["# kind\tcondition\tport\tvalue"]
    lines.append("condition\tlow\t-\t-")
    lines += [f"slew\tlow\t{port}\t0" for port in inputs]
    lines += [f"load\tlow\t{port}\t0" for port in outputs]
    # A pin without tables has no arc to compare, and takes the view's
    # largest slew or load
    high_slew = max(entry["slew"] for entry in pins.values())
    high_load = max(entry["load"] for entry in pins.values())
    if high_slew <= 0 or high_load <= 0:
        raise BrokenInput(f"{options.view}: no slew or no load index")
    lines.append("condition\thigh\t-\t-")
    for port in inputs:
        lines.append(f"slew\thigh\t{port}\t{pins[port]['slew'] or high_slew:g}")
    for port in outputs:
        load = (pins[port]["load"] or high_load) - pins[port]["capacitance"]
        if load <= 0:
            raise BrokenInput(f"{options.view}: output {port} has no load index past its own capacitance")
        lines.append(f"load\thigh\t{port}\t{load:.4f}")
    lines.append(f"condition\tspec\t-\t{driver}")
    for port in outputs:
        load = port_spec(limits, options.mode, port).get("load_ff")
        if load is None:
            raise BrokenInput(f"the limits give {port} no load")
        lines.append(f"load\tspec\t{port}\t{load:g}")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"context_agreement: wrote {options.output}: {len(inputs)} inputs, {len(outputs)} outputs, "
          f"slew 0 to {high_slew:g} ps, total load up to {high_load:g} fF, driver {driver}")
    return 0


# One instance of the view in a wrapper of the block's ports

def write_wrapper(options):
    ports = flat_top.read_ports(options.netlist, options.block)
    lines = [f"// Generated by scripts/context_agreement.py from {options.netlist}; do not edit",
             f"module {options.top} ({', '.join(ports)});"]
    lines += [flat_top.declaration(direction, width, name) for name, (direction, width) in ports.items()]
    lines.append(f"  {options.block} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"context_agreement: wrote {options.output} with {len(ports)} ports")
    return 0


# Timing files

def read_timing(path, scope):
    header = {}
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if fields[0] == "chain" and len(fields) == 5:
                key = tuple(fields[1:4])
                value = fields[4]
            elif len(fields) == 7 and fields[1] in KINDS + ("slew",):
                key = tuple(fields[:6])
                value = fields[6]
            else:
                raise BrokenInput(f"{path} line {number}: unreadable line {line!r}")
            if key in values:
                raise BrokenInput(f"{path} line {number}: {key} is given twice")
            try:
                values[key] = None if value == "none" else float(value)
            except ValueError:
                raise BrokenInput(f"{path} line {number}: unreadable value {value!r}")
    if header.get("scope") != scope:
        raise BrokenInput(f"{path}: timed as {header.get('scope')}, not {scope}")
    if not values:
        raise BrokenInput(f"{path}: no timing")
    return header, values


def view_clock_tree(view, slews, conditions):
    """The view's clock tree arcs at the slew of its clock pin, by condition."""
    found = {}
    for (condition, edge), slew in slews.items():
        if condition not in conditions:
            continue
        arcs, _, _ = liberty.model_arcs(view, slew, 0.0)
        for side in ("min", "max"):
            key = ("clock_tree", "clk", "clk", edge, side)
            if key not in arcs:
                raise BrokenInput(f"{view}: no {side} clock tree arc for a {edge} edge")
            found[(condition,) + key] = arcs[key]
    return found


def arc_name(key):
    condition, kind, port, related, edge, side = key
    if kind in ("setup", "hold"):
        return f"{condition} {kind} {edge}"
    if kind == "comb":
        return f"{condition} from {related} {side} {edge}"
    return f"{condition} {kind.replace('_', ' ')} {side} {edge}"


def compare_arcs(corner, view, block_path, view_path, limit):
    block_header, block = read_timing(block_path, "block")
    view_header, model = read_timing(view_path, "view")
    for header, path in ((block_header, block_path), (view_header, view_path)):
        if header.get("corner") != corner:
            raise BrokenInput(f"{path}: timed at {header.get('corner')}, not {corner}")
    slews = {(key[0], key[4]): value for key, value in model.items() if key[1] == "slew"}
    if any(value is None for value in slews.values()):
        raise BrokenInput(f"{view_path}: no slew at the view's clock pin")
    model.update(view_clock_tree(view, slews, {key[0] for key in block if key[1] == "clock_tree"}))
    problems = []
    differences = {}
    for key in sorted(set(block) | set(model)):
        if key[1] == "slew":
            continue
        if key not in model:
            problems.append(f"{key[2]}: {arc_name(key)} timed in the block, not in the view")
            continue
        if key not in block:
            problems.append(f"{key[2]}: {arc_name(key)} timed in the view, not in the block")
            continue
        if block[key] is None and model[key] is None:
            continue
        if block[key] is None or model[key] is None:
            side = "view" if model[key] is None else "block"
            problems.append(f"{key[2]}: {arc_name(key)} has no path in the {side}")
            continue
        differences[key] = (model[key], block[key], model[key] - block[key])
    over = {key: entry for key, entry in differences.items() if abs(entry[2]) > limit}
    print(f"context_agreement: {corner}: {len(differences)} arcs compared, {len(over)} over {limit:g} ps, "
          f"{len(problems)} missing or unmatched")
    return {"corner": corner, "differences": differences, "over": over, "problems": problems}


def compare_chain(corner, check, flat_path, view_path, limit):
    flat_header, flat = read_timing(flat_path, "flat_pair")
    view_header, model = read_timing(view_path, "view_pair")
    for header, path in ((flat_header, flat_path), (view_header, view_path)):
        if header.get("corner") != corner or header.get("check") != check:
            raise BrokenInput(f"{path}: {header.get('check')} at {header.get('corner')}, not {check} at {corner}")
    problems = []
    groups = {}
    for key in sorted(set(flat) | set(model)):
        pin = key[2]
        if key not in flat or key not in model:
            problems.append(f"{pin}: {check} path timed in one pair only")
            continue
        if flat[key] is None or model[key] is None:
            problems.append(f"{pin}: no {check} path in the {'view' if model[key] is None else 'flat'} pair")
            continue
        difference = model[key] - flat[key]
        group = groups.setdefault(key[1], {"paths": 0, "flat": None, "view": None, "worst": (0.0, pin)})
        group["paths"] += 1
        group["flat"] = flat[key] if group["flat"] is None else min(group["flat"], flat[key])
        group["view"] = model[key] if group["view"] is None else min(group["view"], model[key])
        if abs(difference) >= abs(group["worst"][0]):
            group["worst"] = (difference, pin)
    if not groups:
        problems.append(f"no chain path at {corner}")
    over = [(name, group) for name, group in groups.items() if abs(group["worst"][0]) > limit]
    print(f"context_agreement: chain {check} at {corner}: {sum(group['paths'] for group in groups.values())} paths, "
          f"{len(over)} groups over {limit:g} ps, {len(problems)} missing")
    return {"corner": corner, "check": check, "groups": groups, "over": over, "problems": problems}


def report(arcs, chains, limit, notes):
    lines = ["Model agreement in context", "==========================", ""]
    lines.append(f"Measured {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')} by scripts/context_agreement.py.")
    lines.append("")
    lines += METHOD.format(limit=limit).splitlines()
    lines += ["", "Port arcs", "---------", ""]
    rows = []
    for result in arcs:
        for condition in ("spec", "low", "high"):
            entries = [(key, entry) for key, entry in result["differences"].items() if key[0] == condition]
            if not entries:
                rows.append([result["corner"], condition, 0, "none", "none", "FAIL"])
                continue
            key, (model_value, block_value, difference) = max(entries, key=lambda item: abs(item[1][2]))
            failed = any(other[0] == condition for other in result["over"]) or result["problems"]
            rows.append([result["corner"], condition, len(entries), f"{difference:+.2f}",
                         f"{key[2]} {arc_name(key).split(' ', 1)[1]}", "FAIL" if failed else "pass"])
    lines += liberty.table(["Corner", "Condition", "Arcs", "Worst, ps", "Port and arc", "Result"], rows)
    lines += ["", "Chain", "-----", ""]
    rows = []
    for result in chains:
        for name, group in sorted(result["groups"].items()):
            difference, pin = group["worst"]
            rows.append([f"{result['check']} {result['corner']}", name, group["paths"], f"{group['flat']:+.1f}",
                         f"{group['view']:+.1f}", f"{difference:+.2f}", pin,
                         "FAIL" if abs(difference) > limit else "pass"])
    lines += liberty.table(["Check", "Group", "Paths", "Flat, ps", "Views, ps", "Worst, ps", "At", "Result"], rows)
    lines += ["", "The flat and view columns give each group's worst slack, and the worst",
              "difference is the views' slack less the flat one on one path."]
    if notes:
        lines += ["", "Inputs", "------", ""] + [f"- {note}" for note in notes]
    failures = []
    for result in arcs:
        for key, (model_value, block_value, difference) in sorted(result["over"].items()):
            failures.append(f"{result['corner']} {key[2]} {arc_name(key)}: view {model_value:.2f} ps, "
                            f"block {block_value:.2f} ps, {difference:+.2f} ps")
        failures += [f"{result['corner']} {problem}" for problem in result["problems"]]
    for result in chains:
        for name, group in result["over"]:
            failures.append(f"{result['check']} {result['corner']} chain {name} at {group['worst'][1]}: "
                            f"{group['worst'][0]:+.2f} ps")
        failures += [f"{result['check']} {result['corner']} {problem}" for problem in result["problems"]]
    if failures:
        lines += ["", "Failures", "--------", ""] + [f"- {failure}" for failure in failures]
    return lines


def compare(options):
    print("context_agreement: method")
    for line in METHOD.format(limit=options.limit).splitlines():
        print(f"  {line}")
    arcs = [compare_arcs(corner, view, block, model, options.limit) for corner, view, block, model in options.arcs]
    chains = [compare_chain(corner, check, flat, model, options.limit)
              for corner, check, flat, model in options.chain]
    for result in arcs:
        for key, (model_value, block_value, difference) in sorted(result["over"].items()):
            print(f"FAIL {result['corner']} {key[2]} {arc_name(key)}: view {model_value:.2f} ps, "
                  f"block {block_value:.2f} ps, {difference:+.2f} ps")
        for problem in result["problems"]:
            print(f"MISSING {result['corner']} {problem}")
        for condition in ("spec", "low", "high"):
            entries = [(key, entry) for key, entry in result["differences"].items() if key[0] == condition]
            if entries:
                key, (model_value, block_value, difference) = max(entries, key=lambda item: abs(item[1][2]))
                print(f"context_agreement: {result['corner']} {condition} worst {difference:+.2f} ps at {key[2]} "
                      f"{arc_name(key)} (view {model_value:.2f}, block {block_value:.2f})")
            else:
                result["problems"].append(f"no arc in condition {condition}")
                print(f"MISSING {result['corner']} no arc in condition {condition}")
    for result in chains:
        for name, group in sorted(result["groups"].items()):
            difference, pin = group["worst"]
            verdict = "FAIL" if abs(difference) > options.limit else "pass"
            print(f"context_agreement: chain {result['check']} {result['corner']} {name}: flat {group['flat']:+.1f} ps, "
                  f"views {group['view']:+.1f} ps, worst {difference:+.2f} ps at {pin} {verdict}")
        for problem in result["problems"]:
            print(f"MISSING chain {result['check']} {result['corner']} {problem}")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(report(arcs, chains, options.limit, options.note)) + "\n")
        print(f"context_agreement: wrote {options.output}")
    if any(result["problems"] for result in arcs + chains):
        print("context_agreement: FAIL, arcs or chain paths missing or unmatched")
        return BROKEN
    if any(result["over"] for result in arcs + chains):
        print(f"context_agreement: FAIL, differences over {options.limit:g} ps")
        return DISAGREE
    print(f"context_agreement: PASS, every arc and chain path within {options.limit:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    conditions = commands.add_parser("conditions", help="write the conditions of a view")
    conditions.add_argument("--view", required=True)
    conditions.add_argument("--limits", required=True, help="the specification's limits, for drivers and loads")
    conditions.add_argument("--mode", default="func")
    conditions.add_argument("--output", required=True)
    wrapper = commands.add_parser("wrapper", help="write a top with one instance of the block")
    wrapper.add_argument("--netlist", required=True, help="final netlist of the block")
    wrapper.add_argument("--block", default="pqs")
    wrapper.add_argument("--top", default="pqs_context")
    wrapper.add_argument("--output", required=True)
    check = commands.add_parser("compare", help="compare the views with the block")
    check.add_argument("--arcs", nargs=4, action="append", default=[], metavar=("CORNER", "VIEW", "BLOCK", "TIMING"),
                       help="a corner, its view, the block's timing and the view's timing")
    check.add_argument("--chain", nargs=4, action="append", default=[], metavar=("CORNER", "CHECK", "FLAT", "VIEWS"),
                       help="a corner, setup or hold, the flat pair's timing and the views' pair's")
    check.add_argument("--limit", type=float, default=LIMIT_PS, help="largest allowed difference, ps")
    check.add_argument("--output", help="text for the run record")
    check.add_argument("--note", action="append", default=[], help="a line for the inputs of the record")
    options = parser.parse_args()
    if options.command == "conditions":
        return write_conditions(options)
    if options.command == "wrapper":
        return write_wrapper(options)
    if not options.arcs and not options.chain:
        raise BrokenInput("nothing to compare")
    return compare(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BrokenInput, liberty.BrokenInput) as error:
        print(f"context_agreement: FAIL, {error}")
        sys.exit(BROKEN)
    except Exception as error:  # noqa: BLE001
        print(f"context_agreement: FAIL, {type(error).__name__}: {error}")
        sys.exit(BROKEN)
