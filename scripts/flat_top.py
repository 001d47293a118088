#!/usr/bin/env python3
"""Abutted pair netlist"""

import argparse
import re
import sys

SIDES = ("north", "south")

# Nets that cross the abutment: north instance's port, south instance's port
JOINS = [
    ("chain_out_data", "chain_in_data", "chain_data"),
    ("chain_out_valid", "chain_in_valid", "chain_valid"),
    ("chain_out_credit", "chain_in_credit", "chain_credit"),
]
# The credit is driven by the south instance and goes north
SOUTH_DRIVEN = {"chain_credit"}
SHARED = "clk"


def read_ports(path, module):
    """Ports of the module as {name: (direction, width)}, in header order."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"flat_top: no module {module} in {path}")
    end = text.find(");", start.end())
    order = [name.strip() for name in text[start.end():end].split(",")]
    body = text[end:text.find("endmodule", end)]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    missing = [name for name in order if name not in ports]
    if missing:
        sys.exit(f"flat_top: no direction found for {', '.join(missing)}")
    return {name: ports[name] for name in order}


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)] if width > 1 else [name]


def top_nets(ports):
    """Each net of the pair's top as (name, top port direction or None, [(instance, block port bit)])."""
    nets = []
    joined = set()
    for north, south, net in JOINS:
        joined.update((("north", north), ("south", south)))
        width = ports[north][1]
        for north_bit, south_bit, net_bit in zip(bits(north, width), bits(south, width), bits(net, width)):
            nets.append((net_bit, None, [("u_north", north_bit), ("u_south", south_bit)]))
    nets.append((SHARED, "I", [("u_north", SHARED), ("u_south", SHARED)]))
    for side in SIDES:
        for name, (direction, width) in ports.items():
            if name == SHARED or (side, name) in joined:
                continue
            for bit in bits(name, width):
                nets.append((f"{side}_{bit}", "I" if direction == "input" else "O", [(f"u_{side}", bit)]))
    return nets


def read_spef_nets(path, wanted):
    """Header lines, name map and the D_NET sections of the wanted nets."""
    header, names, sections = [], {}, {}
    part = "header"
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                part = "names"
            elif line.startswith("*PORTS"):
                part = "ports"
            elif line.startswith("*D_NET"):
                part = "nets"
                index = line.split()[1]
                name = names.get(index, index)
                section = [] if name in wanted else None
                if section is not None:
                    sections[name] = (index, section)
            elif part == "header":
                if line.startswith("*SPEF") or re.match(r"\*(DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\b", line):
                    header.append(line.rstrip("\n"))
            elif part == "names":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            elif section is not None:
                if line.startswith("*END"):
                    section = None
                elif line.strip():
                    section.append(line.split())
    return header, names, sections


def join_half(net, index, section, names, prefix, shared, nodes, pins, caps, resistors):
    """Adds one instance's half of a net. Its port node becomes the shared node."""
    def node(name):
        if name == net:
            return shared
        if name.startswith(index + ":"):
            return nodes.setdefault((prefix, name), str(len(nodes) + 2))
        if (prefix, name) in pins:
            return pins[(prefix, name)][0]
        return None

    part = None
    for fields in section:
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
        elif part == "*CONN" and fields[0] == "*I":
            instance, _, pin = fields[1].rpartition(":")
            pins[(prefix, fields[1])] = (f"{prefix}/{names.get(instance, instance)}:{pin}", fields[2:])
        elif part == "*CAP":
            own = [end for end in map(node, fields[1:-1]) if end is not None]
            if not own:
                sys.exit(f"flat_top: capacitor {' '.join(fields)} of {prefix}/{net} joins none of its nodes")
            # Ground coupling capacitance, as the timer does by default
            caps[own[0]] = caps.get(own[0], 0.0) + float(fields[-1])
        elif part == "*RES":
            ends = [node(name) for name in fields[1:3]]
            if None in ends:
                sys.exit(f"flat_top: resistor {' '.join(fields)} of {prefix}/{net} leaves the net")
            resistors.append((*ends, fields[3]))


def write_joined_spef(spef, ports, top, output):
    """Parasitics of every net of the pair's top, with the halves of each joined at the pin."""
    nets = top_nets(ports)
    wanted = {bit for _, _, halves in nets for _, bit in halves}
    header, names, sections = read_spef_nets(spef, wanted)
    lines = [header[0], f'*DESIGN "{top}"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"'] + header[1:]
    written = 0
    for net, direction, halves in nets:
        present = [(prefix, bit) for prefix, bit in halves if bit in sections]
        if len(present) < len(halves) and (present or not direction):
            sys.exit(f"flat_top: {spef} has no parasitics for {', '.join(bit for _, bit in halves if bit not in sections)}")
        if not present:
            continue
        shared = net if direction else "1"
        nodes, pins, caps, resistors = {}, {}, {}, []
        for prefix, bit in present:
            index, section = sections[bit]
            join_half(bit, index, section, names, prefix, shared, nodes, pins, caps, resistors)
        names_of = {name: name for name, _ in pins.values()}
        if direction:
            names_of[net] = net

        def label(end):
            return names_of.get(end, f"{net}:{end}")

        lines.append(f"*D_NET {net} {sum(caps.values()):.6g}")
        lines.append("*CONN")
        if direction:
            lines.append(f"*P {net} {direction}")
        lines += [f"*I {name} {' '.join(rest)}" for name, rest in pins.values()]
        lines.append("*CAP")
        lines += [f"{number} {label(end)} {value:.6g}" for number, (end, value) in enumerate(sorted(caps.items()), 1)]
        lines.append("*RES")
        lines += [f"{number} {label(a)} {label(b)} {ohms}" for number, (a, b, ohms) in enumerate(resistors, 1)]
        lines.append("*END")
        written += 1
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flat_top: wrote {output} with {written} of the top's {len(nets)} nets from {spef}")


def declaration(direction, width, name):
    bus = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {direction} {bus}{name};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--block", default="pqs")
    parser.add_argument("--top", default="pqs_pair")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("BLOCK_SPEF", "JOINED_SPEF"),
                        help="write the top's nets from the block's parasitics")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.block)
    print(f"flat_top: {args.block} has {len(ports)} ports in {args.netlist}")

    # Check the chain ports face each other across the abutment
    if SHARED not in ports:
        sys.exit(f"flat_top: {args.block} has no port {SHARED}")
    for north, south, net in JOINS:
        for name in (north, south):
            if name not in ports:
                sys.exit(f"flat_top: {args.block} has no port {name}")
        driver, load = (south, north) if net in SOUTH_DRIVEN else (north, south)
        if ports[driver][0] != "output" or ports[load][0] != "input":
            sys.exit(f"flat_top: {driver} must be an output and {load} an input")
        if ports[north][1] != ports[south][1]:
            sys.exit(f"flat_top: {north} and {south} differ in width")

    # Connect each instance's ports to a joined net or to a top port
    joined = {"north": {north: net for north, _, net in JOINS},
              "south": {south: net for _, south, net in JOINS}}
    top_ports = [("input", 1, SHARED)]
    connections = {side: [] for side in SIDES}
    for side in SIDES:
        for name, (direction, width) in ports.items():
            if name == SHARED:
                signal = SHARED
            elif name in joined[side]:
                signal = joined[side][name]
            else:
                signal = f"{side}_{name}"
                top_ports.append((direction, width, signal))
            connections[side].append(f".{name}({signal})")

    # Write the pair
    lines = [f"// Generated by scripts/flat_top.py from {args.netlist}; do not edit",
             f"module {args.top} ({', '.join(name for _, _, name in top_ports)});"]
    lines += [declaration(*port) for port in top_ports]
    lines += [declaration("wire", ports[north][1], net) for north, _, net in JOINS]
    for side in SIDES:
        lines.append(f"  {args.block} u_{side} (")
        lines.append(",\n".join(f"    {item}" for item in connections[side]))
        lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flat_top: wrote {args.output} with {len(top_ports)} ports and "
          f"{sum(ports[north][1] for north, _, _ in JOINS)} nets across the abutment")

    # Join the halves of each net
    for spef, joined_spef in args.spef:
        write_joined_spef(spef, ports, args.top, joined_spef)


if __name__ == "__main__":
    main()
