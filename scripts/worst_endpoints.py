#!/usr/bin/env python3
"""Worst endpoints of a sign-off run, grouped by unit."""

import argparse
import collections
import re
import sys

SRAM_PATTERN = re.compile(r"\.u_ram/")


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    parts = pin.split("/")[0].split(".")
    if parts[0].startswith("g_lane"):
        inner = [part for part in parts[2:-1] if part.startswith("u_")]
        return "g_lane[*].u_lane" + ("." + inner[0] if inner else "")
    if parts[0].startswith("u_"):
        return parts[0]
    return "top"


def limit_of(side, end, start):
    if SRAM_PATTERN.search(end):
        return "SRAM input {} (typical view, derated)".format("setup" if side == "max" else "hold")
    if SRAM_PATTERN.search(start):
        return "SRAM read access (typical view, derated)"
    if "/" not in start or "/" not in end:
        return "port budget"
    if end.endswith("/SI"):
        return "scan shift, flop to flop: clock skew between the two"
    if side == "max":
        return "logic between registers"
    return "short path between registers"


def read_slacks(path, side):
    slacks = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("worst_endpoints: cannot read {}: {}".format(path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit("worst_endpoints: {}:{}: unparsed slack line".format(path, number))
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit("worst_endpoints: {}:{}: slack is not a number".format(path, number))
            slacks.append((slack_ps, fields[5], fields[6], fields[2]))
    if not slacks:
        sys.exit("worst_endpoints: {} has no {} slack".format(path, side))
    return sorted(slacks)


def print_table(title, slacks, side, count):
    print(title)
    print()
    worst = slacks[:count]
    by_unit = collections.Counter(unit_of(end) for _, end, _, _ in worst)
    print("  {:>8}  {:<28}  {:<52}  {}".format("slack ps", "unit", "limited by", "endpoint / startpoint"))
    for slack_ps, end, start, _ in worst:
        print("  {:8.1f}  {:<28}  {:<52}  {} / {}".format(
            slack_ps, unit_of(end), limit_of(side, end, start), end, start))
    print()
    print("  by unit: " + ", ".join("{} {}".format(unit, number) for unit, number in by_unit.most_common()))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="timing facts of the setup corner")
    parser.add_argument("--hold", required=True, help="timing facts of the hold corner")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    setup = read_slacks(args.setup, "max")
    hold = read_slacks(args.hold, "min")
    print_table("Worst {} setup endpoints ({})".format(args.count, args.setup), setup, "max", args.count)
    print_table("Worst {} hold endpoints ({})".format(args.count, args.hold), hold, "min", args.count)


if __name__ == "__main__":
    main()
