#!/usr/bin/env python3
"""Find the nets of a flat netlist that carry the chain's credit_send.

credit_send is (freed_count != 0) && (below_count != 0 || credit_south),
a function of nine registers of u_chain. Every net in the fan-in of those
registers and of credit_north whose logic depends on these nine alone is
evaluated over all 512 register states with the cells' Liberty functions.
A net equal to credit_send or to its complement is a match, and a match
whose driving cell has no matching input is a root: gating the roots
gates every copy that buffers or inverts them. The roots and their
polarity are written as a table for the ECO script.
"""

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--output", required=True, help="table of the roots: net, polarity, driver, loads")
args = parser.parse_args()

STATE = [f"u_chain.freed_count[{bit}]" for bit in range(4)] + \
    [f"u_chain.below_count[{bit}]" for bit in range(4)] + ["u_chain.credit_south"]
ROWS = 1 << len(STATE)
MASK = (1 << ROWS) - 1


def variable_table(index):
    table = 0
    for row in range(ROWS):
        if row >> index & 1:
            table |= 1 << row
    return table


def credit_send_table():
    table = 0
    for row in range(ROWS):
        freed = row & 0xF
        below = row >> 4 & 0xF
        south = row >> 8 & 1
        if freed != 0 and (below != 0 or south):
            table |= 1 << row
    return table


# Read each cell's output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells.setdefault(name, {"sequential": sequential, "outputs": outputs})
    return cells


# Parse a Liberty function into a Python callable over truth tables
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|1|0", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            node = ("or", node, right)
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            node = ("xor", node, right)
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            node = ("and", node, right)
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], pins)
    left = evaluate(tree[1], pins)
    right = evaluate(tree[2], pins)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(tree_pins(child) for child in tree[1:]))


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the netlist's instances
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2).strip())
        instances[plain(name)] = (master, pins)
    return instances


cells = read_liberty(args.lib)
instances = read_netlist(args.netlist)
print(f"credit_send: {len(instances)} instances, {len(cells)} Liberty cells")

driver = {}
for name, (master, pins) in instances.items():
    info = cells.get(master)
    if info is None:
        continue
    for pin, net in pins.items():
        if pin in info["outputs"] or (info["sequential"] and pin in ("Q", "QN")):
            driver[net] = (name, pin)


def register(prefix):
    found = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
    if len(found) != 1:
        sys.exit(f"credit_send: expected one register {prefix}, found {found}")
    return found[0]


# Truth tables of the nine registers' outputs
known = {}
for index, prefix in enumerate(STATE):
    name = register(prefix)
    master, pins = instances[name]
    if "QN" in pins:
        known[pins["QN"]] = MASK ^ variable_table(index)
    elif "Q" in pins:
        known[pins["Q"]] = variable_table(index)
    else:
        sys.exit(f"credit_send: register {name} drives nothing")

# Cone of the credit registers' D pins, through combinational cells
cone_starts = []
for prefix in STATE + ["u_chain.credit_north"]:
    master, pins = instances[register(prefix)]
    cone_starts.append(pins["D"])
cone = set()
pending = list(cone_starts)
while pending:
    net = pending.pop()
    if net in cone or net in known:
        continue
    cone.add(net)
    source = driver.get(net)
    if source is None:
        continue
    name, _ = source
    master, pins = instances[name]
    if cells[master]["sequential"]:
        continue
    for pin, input_net in pins.items():
        if pin not in cells[master]["outputs"]:
            pending.append(input_net)

# Evaluate every cone net whose logic starts from the nine registers alone
tables = dict(known)
trees = {}


def table_of(net, depth=0):
    if net in tables:
        return tables[net]
    if depth > 64:
        return None
    source = driver.get(net)
    if source is None:
        tables[net] = None
        return None
    name, pin = source
    master, pins = instances[name]
    info = cells[master]
    if info["sequential"]:
        tables[net] = None
        return None
    key = (master, pin)
    if key not in trees:
        trees[key] = compile_function(info["outputs"][pin])
    tree = trees[key]
    inputs = {}
    for input_pin in tree_pins(tree):
        value = table_of(pins.get(input_pin, ""), depth + 1)
        if value is None:
            tables[net] = None
            return None
        inputs[input_pin] = value
    tables[net] = evaluate(tree, inputs)
    return tables[net]


target = credit_send_table()
matches = {}
for net in sorted(cone):
    table = table_of(net)
    if table == target:
        matches[net] = "true"
    elif table == MASK ^ target:
        matches[net] = "complement"

roots = []
for net, polarity in matches.items():
    name, pin = driver[net]
    master, pins = instances[name]
    fed_by_match = any(input_net in matches for input_pin, input_net in pins.items()
                       if input_pin not in cells[master]["outputs"])
    loads = sum(1 for other, (other_master, other_pins) in instances.items()
                for other_pin, other_net in other_pins.items()
                if other_net == net and other_pin not in cells.get(other_master, {"outputs": {}})["outputs"])
    print(f"credit_send: {net} is the {polarity}, driven by {name} ({master}), {loads} loads"
          + ("" if fed_by_match else ", root"))
    if not fed_by_match:
        roots.append({"net": net, "polarity": polarity, "driver": name, "loads": loads})

if not roots:
    sys.exit("credit_send: no net of the credit registers' fan-in carries credit_send")
with open(args.output, "w") as handle:
    for root in roots:
        handle.write(f"{root['net']}\t{root['polarity']}\t{root['driver']}\t{root['loads']}\n")
print(f"credit_send: {len(roots)} roots of {len(matches)} matching nets, written to {args.output}")
