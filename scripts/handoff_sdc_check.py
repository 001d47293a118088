#!/usr/bin/env python3
"""Hand-off constraints against sign-off's own timing of the block."""

import argparse
import re
import sys

LIMIT_PS = 0.5

# Exit codes: the slacks differ, or the comparison could not be made whole
DISAGREE = 1
BROKEN = 2

CHECKS = {"setup": "max", "hold": "min"}


class BrokenInput(Exception):
    pass


# Sign-off's path reports, in ns

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s+(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)\s+\((.+)\)$")
TIME_ROW = re.compile(rf"^\s+(?:{NUMBER}\s+)?{NUMBER}\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                      r"clock network delay \((?:ideal|propagated)\)|clock uncertainty|clock reconvergence pessimism|"
                      r"input external delay|output external delay|max_delay|min_delay|"
                      r"library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|"
                      r"time borrowed from endpoint|data check (?:setup|hold) time)$")
ARRIVAL = re.compile(rf"^\s+({NUMBER})\s+data arrival time$")
REQUIRED = re.compile(rf"^\s+({NUMBER})\s+data required time$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
CLOCKING = re.compile(r"^\s+\((?:rising|falling) edge-triggered \S+(?: \S+)* clocked by \S+\)$|^\s+\((?:input|output) port(?: clocked by \S+)?\)$")


def read_report(path, check):
    """Paths of one report: [{group, start, end, slack_ps}]."""
    paths = []
    current = None
    last_pin = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if line.startswith("Startpoint: "):
            if current is not None:
                raise BrokenInput(f"{where}: a new path before the slack of the last")
            current = {"start": line.split()[1]}
            continue
        if current is None:
            if line.strip() == "No paths found.":
                continue
            raise BrokenInput(f"{where}: unparsed line outside a path: {line!r}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            kind = line.split()[2]
            if kind != CHECKS[check]:
                raise BrokenInput(f"{where}: a {kind} path in the {check} report")
        elif line.split()[:2] == ["Fanout", "Cap"] or CLOCKING.match(line) or TIME_ROW.match(line):
            pass
        elif PIN_ROW.match(line):
            last_pin = PIN_ROW.match(line).group(1)
        elif ARRIVAL.match(line):
            if "end_pin" not in current:
                current["end_pin"] = last_pin
        elif REQUIRED.match(line):
            pass
        elif SLACK.match(line):
            missing = [key for key in ("start", "end", "group", "end_pin") if not current.get(key)]
            if missing:
                raise BrokenInput(f"{where}: a path without {', '.join(missing)}")
            current["slack_ps"] = float(SLACK.match(line).group(1)) * 1000.0
            paths.append(current)
            current = None
        else:
            raise BrokenInput(f"{where}: unparsed line {line!r}")
    if current is not None:
        raise BrokenInput(f"{path}: the last path has no slack")
    if not paths:
        raise BrokenInput(f"{path}: no path")
    return paths


def write_paths(options):
    with open(options.output, "w") as handle:
        handle.write("# check\tgroup\tstartpoint\tendpoint\tslack_ps\n")
        for check, report in (("setup", options.setup), ("hold", options.hold)):
            paths = read_report(report, check)
            for path in paths:
                handle.write(f"{check}\t{path['group']}\t{path['start']}\t{path['end_pin']}\t{path['slack_ps']:.1f}\n")
            worst = min(path["slack_ps"] for path in paths)
            handle.write(f"# worst {check} {worst:.1f}\n")
            print(f"handoff_sdc_check: {report}: {len(paths)} paths, worst {check} {worst:+.1f} ps")
    print(f"handoff_sdc_check: wrote {options.output}")
    return 0


# Comparison

def read_expected(path):
    paths = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"# worst (setup|hold) (\S+)$", line)
            if match:
                worst[match.group(1)] = float(match.group(2))
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise BrokenInput(f"{path} line {number}: unreadable line {line!r}")
            check, group, start, end, slack = fields
            key = (check, start, end)
            paths[key] = min(paths.get(key, float(slack)), float(slack))
    if set(worst) != set(CHECKS):
        raise BrokenInput(f"{path}: no worst slack for {', '.join(sorted(set(CHECKS) - set(worst)))}")
    return worst, paths


def read_measured(path):
    header = {}
    paths = {}
    worst = {}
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
            if len(fields) != 6 or fields[0] not in ("worst", "path") or fields[1] not in CHECKS:
                raise BrokenInput(f"{path} line {number}: unreadable line {line!r}")
            kind, check, group, start, end, slack = fields
            if slack == "none":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise BrokenInput(f"{path} line {number}: unreadable slack {slack!r}")
            if kind == "worst":
                worst[check] = value
            else:
                paths[(check, start, end)] = value
    for key in ("corner", "mode", "sdc"):
        if key not in header:
            raise BrokenInput(f"{path}: no {key} in the header")
    if set(worst) != set(CHECKS) or None in worst.values():
        raise BrokenInput(f"{path}: no worst slack for every check")
    return header, worst, paths


def compare(options):
    failures = []
    rows = []
    for corner, expected_file, measured_file in options.compare:
        expected_worst, expected_paths = read_expected(expected_file)
        header, measured_worst, measured_paths = read_measured(measured_file)
        if header["corner"] != corner:
            raise BrokenInput(f"{measured_file}: timed at {header['corner']}, not {corner}")
        label = f"{header['mode']} {corner}"
        for check in CHECKS:
            difference = measured_worst[check] - expected_worst[check]
            rows.append((label, check, expected_worst[check], measured_worst[check], difference))
            if abs(difference) > options.limit:
                failures.append(f"{label} worst {check}: sign-off {expected_worst[check]:+.1f} ps, "
                                f"hand-off {measured_worst[check]:+.1f} ps, {difference:+.1f} ps")
        largest = 0.0
        for key, slack in sorted(expected_paths.items()):
            check, start, end = key
            if key not in measured_paths:
                failures.append(f"{label} {check} {start} -> {end}: not timed")
                continue
            if measured_paths[key] is None:
                failures.append(f"{label} {check} {start} -> {end}: no path with the hand-off files")
                continue
            difference = measured_paths[key] - slack
            largest = max(largest, abs(difference))
            if abs(difference) > options.limit:
                failures.append(f"{label} {check} {start} -> {end}: sign-off {slack:+.1f} ps, "
                                f"hand-off {measured_paths[key]:+.1f} ps, {difference:+.1f} ps")
        print(f"handoff_sdc_check: {label}: {len(expected_paths)} reported paths, "
              f"largest difference {largest:.2f} ps")
    print(f"{'Mode and corner':16s} {'Check':6s} {'Sign-off':>9s} {'Hand-off':>9s} {'Difference':>11s}")
    for label, check, expected, measured, difference in rows:
        print(f"{label:16s} {check:6s} {expected:+9.1f} {measured:+9.1f} {difference:+11.2f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"handoff_sdc_check: FAIL, {len(failures)} slacks differ by more than {options.limit:g} ps or are missing")
        return DISAGREE
    print(f"handoff_sdc_check: PASS, every slack within {options.limit:g} ps of sign-off")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="list the paths of sign-off's setup and hold reports")
    paths.add_argument("--setup", required=True)
    paths.add_argument("--hold", required=True)
    paths.add_argument("--output", required=True)
    check = commands.add_parser("compare", help="compare the hand-off timing with sign-off's")
    check.add_argument("--compare", nargs=3, action="append", required=True,
                       metavar=("CORNER", "EXPECTED", "MEASURED"))
    check.add_argument("--limit", type=float, default=LIMIT_PS, help="largest allowed difference, ps")
    options = parser.parse_args()
    return write_paths(options) if options.command == "paths" else compare(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenInput as error:
        print(f"handoff_sdc_check: FAIL, {error}")
        sys.exit(BROKEN)
    except Exception as error:  # noqa: BLE001
        print(f"handoff_sdc_check: FAIL, {type(error).__name__}: {error}")
        sys.exit(BROKEN)
