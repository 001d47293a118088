#!/usr/bin/env python3
"""List the flops of the shortest scan chains, where new flops may join."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chains as scripts/scan_chains.py --json writes them")
parser.add_argument("--output", required=True, help="table of flop and chain")
args = parser.parse_args()

with open(args.chains) as handle:
    chains = json.load(handle)["chains"]
if not chains:
    sys.exit("scan_slots: no chain")
shortest = min(chain["length"] for chain in chains)
open_chains = [chain for chain in chains if chain["length"] == shortest]

# Flops of the chains at the shortest length, each with its chain
with open(args.output, "w") as handle:
    for chain in open_chains:
        for flop in chain["flops"]:
            handle.write(f"{flop.lstrip(chr(92))}\t{chain['chain']}\n")
print(f"scan_slots: {len(open_chains)} chains of {shortest} flops can take one more each")
