#!/usr/bin/env python3
"""Column of mixed releases"""

import argparse
import pathlib
import re
import shutil
import sys


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mixed_column: {where}: '{old.strip()}' found {text.count(old)} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="sources with the credit hold")
    parser.add_argument("--old", required=True, help="sources of the same variant without it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--old-at", type=int, required=True, help="column position of the instance without the hold")
    options = parser.parse_args()
    new = pathlib.Path(options.new)
    old = pathlib.Path(options.old)
    output = pathlib.Path(options.output)

    # Copy the sources with the hold
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(new, output)

    # The chain without the hold and a top that takes it, under new names
    chain = (old / "rtl/pqs_chain.sv").read_text()
    if "hold_count" in chain:
        sys.exit(f"mixed_column: {old}/rtl/pqs_chain.sv has the credit hold")
    chain = replace_once(chain, "module pqs_chain ", "module pqs_chain_nohold ", "pqs_chain.sv")
    (output / "rtl/pqs_chain_nohold.sv").write_text(chain)
    top = (old / "rtl/pqs.sv").read_text()
    top = replace_once(top, "module pqs #(", "module pqs_nohold #(", "pqs.sv")
    top = replace_once(top, "  pqs_chain u_chain (", "  pqs_chain_nohold u_chain (", "pqs.sv")
    (output / "rtl/pqs_nohold.sv").write_text(top)

    # Instantiate the top without the hold at one position of the column
    bench_path = output / "tb/pqs_column_tb.sv"
    bench = bench_path.read_text()
    match = re.search(r"^    pqs dut \(\n.*?^    \);\n", bench, re.M | re.S)
    if not match or bench.count("    pqs dut (") != 1:
        sys.exit("mixed_column: no single instance of pqs in the column bench")
    body = match.group(0)
    old_body = body.replace("    pqs dut (", "    pqs_nohold dut (", 1)
    mixed = (f"    if (i == {options.old_at}) begin : old_release\n"
             + "".join("  " + line for line in old_body.splitlines(keepends=True))
             + "    end else begin : new_release\n"
             + "".join("  " + line for line in body.splitlines(keepends=True))
             + "    end\n")
    bench_path.write_text(bench[:match.start()] + mixed + bench[match.end():])

    # Move the file list to the copy and add the two files
    files_path = output / "tb/pqs_column_tb.f"
    files = files_path.read_text().replace(f"{new}/", f"{output}/")
    if f"{new}/" in files or f"{output}/rtl/pqs.sv\n" not in files:
        sys.exit(f"mixed_column: {files_path} does not name the copy's pqs.sv")
    files = files.replace(f"{output}/rtl/pqs.sv\n",
                          f"{output}/rtl/pqs.sv\n{output}/rtl/pqs_chain_nohold.sv\n{output}/rtl/pqs_nohold.sv\n")
    files_path.write_text(files)
    print(f"mixed_column: {output}, the instance at position {options.old_at} without the credit hold")


if __name__ == "__main__":
    main()
