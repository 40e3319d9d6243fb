#!/usr/bin/env python3
"""Count the flops of every reset copy, reset crossing and FIFO hold in a synthesized netlist."""
import argparse
import collections
import json
import os
import re
import sys

# yosys keeps the source range of the always block on every flop made from
# it, also after techmap, so flops are counted per block. A block that yosys
# merged across instances shows fewer flops than instances times bits.
SOURCE = re.compile(r"^(.*\.v):(\d+)\.\d+-\d+\.\d+$")


def block_line(path, register):
    """Line of the always block that assigns register."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    assign = re.compile(rf"^\s*{re.escape(register)}\s*(\[[^]]*\])?\s*<=")
    for number, line in enumerate(lines):
        if assign.match(line):
            for back in range(number, -1, -1):
                if re.match(r"^\s*always\b", lines[back]):
                    return back + 1
            break
    sys.exit(f"reset_copies: no always block assigns {register} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened design")
    parser.add_argument("rules", help="lines of: source file, register, flops the netlist must hold for its block, "
                                      "and optionally the one image the line holds for")
    parser.add_argument("--image", help="image of the netlist, which selects the lines that name an image")
    args = parser.parse_args()

    rules = []
    with open(args.rules) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) not in (3, 4) or not fields[2].isdigit():
                sys.exit(f"{args.rules}:{number}: expected a file, a register, a flop count and an optional image, "
                         f"got '{line}'")
            if not os.path.exists(fields[0]):
                sys.exit(f"{args.rules}:{number}: no file {fields[0]}")
            if len(fields) == 4:
                if args.image is None:
                    sys.exit(f"{args.rules}:{number}: the line holds for image {fields[3]}, and no --image was given")
                if fields[3] != args.image:
                    continue
            rules.append((fields[0], fields[1], int(fields[2])))
    if not rules:
        sys.exit(f"reset_copies: no rules in {args.rules}")

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    flops = collections.Counter()
    total = 0
    for module in modules.values():
        for cell in module["cells"].values():
            if cell["type"] != "TRELLIS_FF":
                continue
            total += 1
            for part in cell.get("attributes", {}).get("src", "").split("|"):
                match = SOURCE.match(part)
                if match:
                    flops[(os.path.normpath(match.group(1)), int(match.group(2)))] += 1
    if total == 0:
        sys.exit(f"reset_copies: no TRELLIS_FF in {args.netlist}")

    errors = 0
    for path, register, expected in rules:
        line = block_line(path, register)
        found = flops[(os.path.normpath(path), line)]
        status = "ok" if found == expected else "WRONG"
        print(f"{found:5d} flops, expected {expected:5d}  {status:5s}  {path}:{line} {register}")
        if found != expected:
            errors += 1
    if errors:
        sys.exit(f"reset_copies: {errors} of {len(rules)} blocks do not hold one flop per instance and bit")
    print(f"reset_copies: all {len(rules)} blocks hold one flop per instance and bit")


if __name__ == "__main__":
    main()
