#!/usr/bin/env python3
"""Names and clock period inside the hand-off views, read back."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model_agreement as liberty  # noqa: E402

# Exit codes: a view carries another name or period, or a view is unreadable
WRONG = 1
BROKEN = 2

UNITS_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
PERIOD_TOLERANCE_PS = 0.001


class BrokenInput(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise BrokenInput(f"{path}: {error.strerror}")


def check_file_name(path, name):
    base = os.path.basename(path)
    if not (base.startswith(name + ".") or base.startswith(name + "_")):
        return [f"file name {base} does not start with {name}"]
    return []


# Timing view: library, cell and the clock pin's minimum period

def check_liberty(path, corner, name, period_ps, pin_name):
    library = liberty.parse_liberty(path)
    problems = []
    found = {"library": library.args[0] if library.args else None}
    if found["library"] != f"{name}_{corner}":
        problems.append(f"library {found['library']}, expected {name}_{corner}")
    unit = re.fullmatch(r"(\d+)(ps|ns|us)", library.attributes.get("time_unit", ""))
    if not unit:
        raise BrokenInput(f"{path}: unreadable time unit {library.attributes.get('time_unit')!r}")
    unit_ps = int(unit.group(1)) * UNITS_PS[unit.group(2)]
    cells = library.find("cell")
    found["cells"] = [cell.args[0] for cell in cells]
    if found["cells"] != [name]:
        problems.append(f"cells {' '.join(found['cells']) or 'none'}, expected {name} alone")
    pins = [pin for cell in cells for pin in cell.find("pin") if pin.args == [pin_name]]
    if len(pins) != 1:
        problems.append(f"{len(pins)} pins {pin_name}, expected one")
        return problems, found
    pin = pins[0]
    if pin.attributes.get("clock") != "true":
        problems.append(f"pin {pin_name} is not a clock")
    text = pin.attributes.get("min_period")
    if text is None:
        problems.append(f"pin {pin_name} has no min_period")
        return problems, found
    try:
        value_ps = float(text) * unit_ps
    except ValueError:
        raise BrokenInput(f"{path}: unreadable min_period {text!r}")
    found["min_period"] = f"{text} x {unit.group(0)}"
    if abs(value_ps - period_ps) > PERIOD_TOLERANCE_PS:
        problems.append(f"min_period {value_ps:g} ps on {pin_name}, expected {period_ps:g} ps")
    return problems, found


# Abstract: the one macro and the layout cell it names

def check_lef(path, name):
    lines = read_text(path).splitlines()
    macros = [line.split()[1] for line in lines if line.split()[:1] == ["MACRO"] and len(line.split()) > 1]
    problems = []
    if macros != [name]:
        problems.append(f"macros {' '.join(macros) or 'none'}, expected {name} alone")
    if f"END {name}" not in (line.strip() for line in lines):
        problems.append(f"no END {name}")
    foreign = [line.split()[1] for line in lines if line.split()[:1] == ["FOREIGN"] and len(line.split()) > 1]
    if foreign != [name]:
        problems.append(f"FOREIGN {' '.join(foreign) or 'none'}, expected {name}")
    return problems, {"macros": macros, "foreign": foreign}


# Layout: the top cell, read by KLayout

def check_gds(path, name):
    try:
        import klayout.db as db
    except ImportError:
        raise BrokenInput("the klayout module is not installed for this Python")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise BrokenInput(f"{path}: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    problems = [] if tops == [name] else [f"top cells {' '.join(tops) or 'none'}, expected {name} alone"]
    return problems, {"top cells": tops, "cells": layout.cells()}


# Netlist: the one module

def check_netlist(path, name):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", read_text(path), re.M)
    problems = [] if modules == [name] else [f"modules {' '.join(modules) or 'none'}, expected {name} alone"]
    return problems, {"modules": modules}


# Parasitics: the design of the header

def check_spef(path, name):
    designs = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                designs.append(line.split(None, 1)[1].strip().strip('"'))
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
    problems = [] if designs == [name] else [f"designs {' '.join(designs) or 'none'}, expected {name}"]
    return problems, {"design": designs}


# Constraints: the current design

def check_sdc(path, name):
    designs = [line.split()[1] for line in read_text(path).splitlines()
               if line.split()[:1] == ["current_design"] and len(line.split()) > 1]
    problems = [] if designs == [name] else [f"current_design {' '.join(designs) or 'none'}, expected {name}"]
    return problems, {"current_design": designs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the name that every view must carry")
    parser.add_argument("--min-period-ps", type=float, required=True, help="the clock's minimum period")
    parser.add_argument("--pin", default="clk", help="the clock pin")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    options = parser.parse_args()

    checks = [("liberty", path, lambda path, corner=corner: check_liberty(
                  path, corner, options.name, options.min_period_ps, options.pin))
              for corner, path in options.liberty]
    checks += [("lef", path, lambda path: check_lef(path, options.name)) for path in options.lef]
    checks += [("gds", path, lambda path: check_gds(path, options.name)) for path in options.gds]
    checks += [("netlist", path, lambda path: check_netlist(path, options.name)) for path in options.netlist]
    checks += [("spef", path, lambda path: check_spef(path, options.name)) for path in options.spef]
    checks += [("sdc", path, lambda path: check_sdc(path, options.name)) for path in options.sdc]
    kinds = {kind for kind, _, _ in checks}
    missing = sorted({"liberty", "lef", "gds", "netlist"} - kinds)
    if missing:
        raise BrokenInput(f"no {', '.join(missing)} view to read")

    print(f"view_names: every view must carry {options.name}, and {options.pin} a min_period of "
          f"{options.min_period_ps:g} ps")
    failures = 0
    broken = 0
    for kind, path, check in checks:
        try:
            if not os.path.isfile(path):
                raise BrokenInput(f"{path} is missing")
            problems, found = check(path)
        except (BrokenInput, liberty.BrokenInput) as error:
            print(f"BROKEN {kind} {path}: {error}")
            broken += 1
            continue
        problems = check_file_name(path, options.name) + problems
        summary = ", ".join(f"{key} {' '.join(map(str, value)) if isinstance(value, list) else value}"
                            for key, value in found.items())
        for problem in problems:
            print(f"FAIL {kind} {path}: {problem}")
        if not problems:
            print(f"view_names: {kind} {path}: {summary}")
        failures += bool(problems)

    if broken:
        print(f"view_names: FAIL, {broken} of {len(checks)} views could not be read")
        return BROKEN
    if failures:
        print(f"view_names: FAIL, {failures} of {len(checks)} views carry another name or period")
        return WRONG
    print(f"view_names: PASS, {len(checks)} views carry {options.name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenInput as error:
        print(f"view_names: FAIL, {error}")
        sys.exit(BROKEN)
    except Exception as error:  # noqa: BLE001
        print(f"view_names: FAIL, {type(error).__name__}: {error}")
        sys.exit(BROKEN)
