#!/usr/bin/env python3
"""Longest chain of logic cells between two groups of flops in a synthesized netlist."""
import argparse
import functools
import json
import re
import sys

# Each cell on the chain counts one, as nextpnr counts logic steps: a PFUMX
# or L6MUX21 behind a LUT4 is a step of its own.
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON after synth_ecp5")
    parser.add_argument("start", help="regular expression on the names of the launching flops")
    parser.add_argument("end", help="regular expression on the names of the capturing flops")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = max(modules.values(), key=lambda module: len(module["cells"]))
    cells = top["cells"]
    start, end = re.compile(args.start), re.compile(args.end)

    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    def inputs(name):
        cell = cells[name]
        directions = cell["port_directions"]
        return [bit for port, bits in cell["connections"].items() if directions.get(port) == "input"
                for bit in bits if isinstance(bit, int)]

    sys.setrecursionlimit(100000)

    @functools.lru_cache(maxsize=None)
    def depth(bit):
        # Cells from a launching flop to this bit, -1 where none reaches it
        name = driver.get(bit)
        if name is None:
            return -1
        kind = cells[name]["type"]
        if kind == "TRELLIS_FF":
            return 0 if start.search(name) else -1
        if kind not in LOGIC:
            return -1
        best = max((depth(b) for b in inputs(name)), default=-1)
        return best + 1 if best >= 0 else -1

    worst, sink = -1, None
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not end.search(name):
            continue
        for port in ("DI", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and depth(bit) > worst:
                    worst, sink = depth(bit), (name, bit)
    if sink is None or worst < 0:
        sys.exit(f"logic_depth: no path from {args.start} to {args.end} in {args.netlist}")

    print(f"{worst} logic cells into {sink[0]}")
    bit = sink[1]
    while driver.get(bit) and cells[driver[bit]]["type"] in LOGIC:
        name = driver[bit]
        print(f"    {cells[name]['type']:8s} {name}")
        bit = max((b for b in inputs(name) if depth(b) >= 0), key=depth)
    print(f"    {'from':8s} {driver[bit]}")


if __name__ == "__main__":
    main()
