#!/usr/bin/env python3
"""Deepest combinational path between two groups of flops in a synthesized ECP5 netlist."""
import argparse
import collections
import json
import re
import sys

# Each cell on a path counts one level. A carry cell (CCU2C) counts one per
# cell, so a chain of n cells is n levels, which is fewer than nextpnr's
# logic steps for the same chain. Block RAM outputs and flops start paths.
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "TRELLIS_DPR16X4": (("RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"), ("DO[0]", "DO[1]", "DO[2]", "DO[3]")),
}
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened design")
    parser.add_argument("--from", dest="source", required=True, help="regular expression on the launching flop's net")
    parser.add_argument("--to", dest="sink", required=True, help="regular expression on the capturing flop's Q net")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"logic_depth: expected one top module in {args.netlist}, found {len(tops)}")
    top = tops[0]

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            rank = (name.count("$"), len(name))
            if isinstance(bit, int) and (bit not in names or rank < (names[bit].count("$"), len(names[bit]))):
                names[bit] = name

    drivers = {}
    loads = collections.defaultdict(list)
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                pin = port if len(bits) == 1 else f"{port}[{index}]"
                if direction == "output":
                    drivers[bit] = (cell_name, kind, pin)
                else:
                    loads[bit].append((cell_name, kind, pin))

    source = re.compile(args.source)
    sink = re.compile(args.sink)
    starts = {bit for bit, (cell, kind, pin) in drivers.items()
              if kind == "TRELLIS_FF" and pin == "Q" and source.search(names.get(bit, ""))}
    # An input port counts as a launching flop, as in an out-of-context run
    for name, port in top["ports"].items():
        if port["direction"] == "input" and source.search(name):
            starts.update(bit for bit in port["bits"] if isinstance(bit, int))
    if not starts:
        sys.exit(f"logic_depth: no flop output or input port matches {args.source}")
    ends = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        if sink.search(names.get(q, "")):
            ends[cell_name] = names.get(q, cell_name)
    if not ends:
        sys.exit(f"logic_depth: no flop output matches {args.sink}")

    # Longest path forward from the launching flops, cell by cell
    depth = {bit: 0 for bit in starts}
    previous = {}
    frontier = collections.deque(starts)
    while frontier:
        bit = frontier.popleft()
        for cell_name, kind, pin in loads.get(bit, ()):
            if kind not in COMBINATIONAL or pin not in COMBINATIONAL[kind][0]:
                continue
            for port in COMBINATIONAL[kind][1]:
                bits = top["cells"][cell_name]["connections"].get(port.split("[")[0], [])
                index = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
                if index >= len(bits) or not isinstance(bits[index], int):
                    continue
                out = bits[index]
                if depth[bit] + 1 > depth.get(out, -1):
                    if depth[bit] + 1 > 200:
                        sys.exit("logic_depth: combinational loop")
                    depth[out] = depth[bit] + 1
                    previous[out] = bit
                    frontier.append(out)

    best = None
    for cell_name, register in ends.items():
        cell = top["cells"][cell_name]
        for port in FLOP_INPUTS:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and bit in depth and (best is None or depth[bit] > best[0]):
                    best = (depth[bit], bit, register, port)
    if best is None:
        sys.exit(f"logic_depth: no path from {args.source} to {args.sink}")
    levels, bit, register, port = best
    chain = [bit]
    while chain[-1] in previous:
        chain.append(previous[chain[-1]])
    print(f"{levels} levels from {names.get(chain[-1], '?')} to {register} ({port})")
    for step in reversed(chain[:-1]):
        cell, kind, pin = drivers[step]
        print(f"  {kind:16s} {names.get(step, '?')}")


if __name__ == "__main__":
    main()
