#!/usr/bin/env python3
"""Compare the ECO stage's own timing report with sign-off's slacks."""

import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="the ECO report: scene, setup_ps and hold_ps by tab")
parser.add_argument("--signoff", required=True, help="sign-off's report.json")
parser.add_argument("--limit-ps", type=float, default=1.0)
parser.add_argument("--summary", help="table of both readings, written as tab-separated text")
args = parser.parse_args()

# Read both reports
with open(args.eco) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows:
    sys.exit(f"eco_agreement: {args.eco} has no rows")
eco = {}
for row in rows:
    try:
        eco[row["scene"]] = {"setup": float(row["setup_ps"]), "hold": float(row["hold_ps"])}
    except (KeyError, TypeError, ValueError):
        sys.exit(f"eco_agreement: unparsed row in {args.eco}: {row}")
with open(args.signoff) as handle:
    figures = json.load(handle)["figures"]

# Judge setup and hold at every corner, in both modes
failed = 0
lines = ["mode\tcheck\tcorner\teco_ps\tsignoff_ps\tdifference_ps\tverdict"]
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        for corner in ("SS", "TT", "FF"):
            scene = f"{mode}_{corner}"
            figure = f"{check}_slack_{mode}_{corner}_ns"
            if scene not in eco or figure not in figures:
                print(f"eco_agreement: FAIL {mode} {check} {corner}: missing from "
                      f"{args.eco if scene not in eco else args.signoff}")
                failed += 1
                continue
            ours = eco[scene][check]
            theirs = figures[figure] * 1000.0
            difference = ours - theirs
            verdict = "pass" if abs(difference) <= args.limit_ps else "FAIL"
            if verdict == "FAIL":
                failed += 1
            lines.append(f"{mode}\t{check}\t{corner}\t{ours:.2f}\t{theirs:.2f}\t{difference:+.2f}\t{verdict}")
            print(f"eco_agreement: {verdict:4} {mode} {check} {corner}: ECO {ours:.2f} ps, "
                  f"sign-off {theirs:.2f} ps, {difference:+.2f} ps")

if args.summary:
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
if failed:
    print(f"eco_agreement: FAIL, {failed} readings differ by more than {args.limit_ps} ps or are missing")
    sys.exit(1)
print(f"eco_agreement: PASS, every reading within {args.limit_ps} ps")
