#!/usr/bin/env python3
# Output port removal for the equivalence check

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: remove_ports.py NETLIST OUTPUT PORT...", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # Find the top module's header, the first one in the file
    header = re.search(r"\bmodule\s+(\S+)\s*\(([^;]*)\)\s*;", text)
    if not header:
        print(f"remove_ports: no module header in {source}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(2).split(",")]
    if any(" " in name or "[" in name for name in names):
        print(f"remove_ports: {source} has an ANSI header, which is not handled", file=sys.stderr)
        return 1
    missing = ports - set(names)
    if missing:
        print(f"remove_ports: {source} has no port {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in ports]
    start, end = header.span(2)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Turn each removed output's declaration into a wire
    for port in sorted(ports):
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            print(f"remove_ports: no output declaration of {port} in {source}", file=sys.stderr)
            return 1
        print(f"remove_ports: {port} is now an inner wire")

    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
