#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys
import time

CHAINS = 16
SCAN_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>.)",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind:
            yield kind, match.group(kind)


def read_netlist(path, top):
    """Return the instances and assigns of module top, with every connection as a list of bits."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))

    instances = {}
    assigns = []
    position = 0
    count = len(stream)

    def expect(value):
        nonlocal position
        if position >= count or stream[position][1] != value:
            found = stream[position][1] if position < count else "end of file"
            raise NetlistError(f"expected '{value}', found '{found}' (token {position})")
        position += 1

    def bits():
        nonlocal position
        kind, value = stream[position]
        if value == "{":
            position += 1
            result = []
            while stream[position][1] != "}":
                result += bits()
                if stream[position][1] == ",":
                    position += 1
            position += 1
            return result
        if value == ")":
            return []
        position += 1
        if kind == "number":
            return [value]
        if kind == "escaped":
            return [value]
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection (token {position})")
        if position < count and stream[position][1] == "[":
            high = int(stream[position + 1][1])
            if stream[position + 2][1] == ":":
                low = int(stream[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{value}[{high}]"]
        return [value]

    # Find the top module
    while position < count:
        if stream[position][1] == "module" and stream[position + 1][1] == top:
            break
        position += 1
    else:
        raise NetlistError(f"module {top} not found in {path}")
    while stream[position][1] != ";":
        position += 1
    position += 1

    # Read its statements
    while position < count:
        kind, value = stream[position]
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            while stream[position][1] != ";":
                position += 1
            position += 1
        elif value == "assign":
            position += 1
            left = bits()
            expect("=")
            right = bits()
            expect(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            assigns += zip(left, right)
        elif kind == "name":
            cell = value
            name = stream[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while stream[position][1] != ")":
                expect(".")
                pin = stream[position][1]
                position += 1
                expect("(")
                pins[pin] = bits()
                expect(")")
                if stream[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            instances[name] = (cell, pins)
        else:
            raise NetlistError(f"unexpected '{value}' at module level (token {position})")
    return instances, assigns


def single(pins, pin, name):
    connection = pins.get(pin, [])
    if len(connection) != 1:
        raise NetlistError(f"{name} pin {pin} has {len(connection)} bits connected")
    return connection[0]


def trace(instances, assigns):
    """Follow every chain from scan_in[i] to scan_out[i] and return one record a chain."""
    loads = {}
    scan_cells = set()

    def add_load(net, load):
        loads.setdefault(net, []).append(load)

    # Index the loads that a scan path can pass
    for name, (cell, pins) in instances.items():
        if SCAN_CELL.match(cell):
            scan_cells.add(name)
            add_load(single(pins, "SI", name), ("flop", name, 0))
        elif not pins.get("Y"):
            # A gate with its output open, such as a spare, drives no chain
            continue
        elif BUFFER_CELL.match(cell):
            add_load(single(pins, "A", name), ("gate", single(pins, "Y", name), 0))
        elif INVERTER_CELL.match(cell):
            add_load(single(pins, "A", name), ("gate", single(pins, "Y", name), 1))
    for left, right in assigns:
        add_load(right, ("gate", left, 0))

    def endpoints(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                raise NetlistError(f"loop of buffers through net {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), inversions))
            for kind, target, inverts in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", target, inversions))
                else:
                    pending.append((target, inversions + inverts))
        return found

    chains = []
    owner = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        while True:
            found = endpoints(net)
            if not found:
                where = f"after {flops[-1]}" if flops else "at its input"
                raise NetlistError(f"chain {chain} stops {where}: net {net} reaches no SI pin or scan_out")
            if len(found) > 1:
                names = ", ".join(f"{kind} {target}" for kind, target, _ in found[:4])
                raise NetlistError(f"chain {chain} forks at net {net} into {names}")
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in owner:
                raise NetlistError(f"chain {chain} reaches {target}, already on chain {owner[target]}")
            owner[target] = chain
            flops.append(target)
            net = single(instances[target][1], "QN", target)
        inversions = len(flops) + inverters
        chains.append({
            "chain": chain,
            "length": len(flops),
            "inverters": inverters,
            "inverts": inversions % 2,
            "first": flops[0] if flops else "",
            "last": flops[-1] if flops else "",
            "flops": flops,
        })
        print(f"scan_chains: chain {chain:2d} traced, {len(flops)} flops", flush=True)
    unchained = sorted(scan_cells - set(owner))
    return chains, unchained


def write_include(path, chains, netlist):
    parities = "".join(str(chain["inverts"]) for chain in reversed(chains))
    with open(path, "w") as handle:
        handle.write("// Scan chains of the netlist under test\n")
        handle.write(f"// Generated by scripts/scan_chains.py from {netlist}\n\n")
        handle.write("function automatic int chain_length(int chain);\n")
        handle.write("  case (chain)\n")
        for chain in chains:
            handle.write(f"    {chain['chain']}: chain_length = {chain['length']};\n")
        handle.write("    default: chain_length = 0;\n")
        handle.write("  endcase\n")
        handle.write("endfunction\n\n")
        handle.write(f"localparam bit [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{parities};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pqs")
    parser.add_argument("--include", help="write the chain lengths and parities as SystemVerilog")
    parser.add_argument("--json", help="write every chain's flops in order")
    arguments = parser.parse_args()

    started = time.time()
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    try:
        instances, assigns = read_netlist(arguments.netlist, arguments.top)
        scan_cells = sum(1 for cell, _ in instances.values() if SCAN_CELL.match(cell))
        print(f"scan_chains: {len(instances)} instances, {scan_cells} scan flops, "
              f"{len(assigns)} assigns ({time.time() - started:.1f} s)", flush=True)
        chains, unchained = trace(instances, assigns)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Report the chains
    print()
    print(f"{'chain':>5}  {'length':>6}  {'inverters':>9}  {'parity':>10}  first and last flop")
    for chain in chains:
        parity = "inverting" if chain["inverts"] else "true"
        print(f"{chain['chain']:5d}  {chain['length']:6d}  {chain['inverters']:9d}  {parity:>10}  "
              f"{chain['first']} ... {chain['last']}")
    print()

    lengths = [chain["length"] for chain in chains]
    failures = []
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if min(lengths) == 0:
        failures.append("a chain holds no flop")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    print(f"scan_chains: {sum(lengths)} of {scan_cells} scan flops on {CHAINS} chains, "
          f"lengths {min(lengths)} to {max(lengths)}")

    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    if failures:
        return 1

    if arguments.include:
        write_include(arguments.include, chains, arguments.netlist)
        print(f"scan_chains: wrote {arguments.include}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "chains": chains}, handle, indent=1)
        print(f"scan_chains: wrote {arguments.json}")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
