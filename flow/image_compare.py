#!/usr/bin/env python3
"""Compare the pins, I/O standards, banks, PLL settings and clock constraints of packed images."""
import argparse
import json
import re
import sys

# Global buffers (DCCA) are left out: which of the equal global lines a clock
# takes is the placer's choice and does not change the clock plan.
CLOCK_CELLS = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")
BEL = re.compile(r"^X(\d+)/Y(\d+)/PIO([A-D])$")
CONSTRAINT = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
PROMOTED = re.compile(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)")


def read_sites(iodb_path, package):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    return {(loc["row"], loc["col"], loc["pio"]): (pin, banks.get((loc["row"], loc["col"], loc["pio"])))
            for pin, loc in iodb["packages"][package].items()}


def summarize(packed_path, log_path, sites):
    """What the packer produced: every I/O cell, every clock cell and every clock constraint."""
    with open(packed_path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"image_compare: {packed_path} has {len(tops)} top modules")
    summary = {"pins": {}, "clock_cells": {}, "constraints": {}, "edge_clocks": []}
    for name, cell in tops[0]["cells"].items():
        attributes = cell.get("attributes", {})
        parameters = cell.get("parameters", {})
        if cell["type"] == "TRELLIS_IO":
            bel = attributes.get("BEL", "")
            match = BEL.match(bel)
            if not match:
                sys.exit(f"image_compare: I/O cell {name} has no pin site (BEL '{bel}')")
            pin, bank = sites.get((int(match.group(2)), int(match.group(1)), match.group(3)), (None, None))
            if pin is None:
                sys.exit(f"image_compare: I/O cell {name} sits at {bel}, which is no package pin")
            settings = {key: value for key, value in {**parameters, **attributes}.items()
                        if key not in ("src", "BEL", "hdlname")}
            summary["pins"][name] = {"pin": pin, "bank": bank, "settings": settings}
        elif cell["type"] in CLOCK_CELLS:
            settings = {key: value for key, value in {**parameters, **attributes}.items()
                        if key not in ("src", "hdlname")}
            summary["clock_cells"][name] = {"type": cell["type"], "settings": settings}
    with open(log_path) as handle:
        for line in handle:
            match = CONSTRAINT.search(line)
            if match:
                summary["constraints"][match.group(1)] = float(match.group(2))
            match = DERIVED.search(line)
            if match:
                summary["constraints"][match.group(2)] = float(match.group(1))
            match = PROMOTED.search(line)
            if match:
                summary["edge_clocks"].append([match.group(1), int(match.group(2)), int(match.group(3))])
    summary["edge_clocks"].sort()
    for part in ("pins", "clock_cells", "constraints", "edge_clocks"):
        if not summary[part]:
            sys.exit(f"image_compare: no {part.replace('_', ' ')} found in {packed_path} and {log_path}")
    return summary


def differences(first, second):
    found = []
    for part in ("pins", "clock_cells", "constraints"):
        for name in sorted(set(first[part]) | set(second[part])):
            if name not in first[part] or name not in second[part]:
                found.append(f"{part}: {name} is in one image only")
            elif first[part][name] != second[part][name]:
                found.append(f"{part}: {name} differs: {first[part][name]} against {second[part][name]}")
    if first["edge_clocks"] != second["edge_clocks"]:
        found.append(f"edge clocks differ: {first['edge_clocks']} against {second['edge_clocks']}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA381")
    parser.add_argument("--summary", help="write the first image's summary here")
    parser.add_argument("first", nargs=2, metavar=("PACKED_JSON", "PACK_LOG"))
    parser.add_argument("second", nargs=2, metavar=("PACKED_JSON", "PACK_LOG"))
    args = parser.parse_args()
    sites = read_sites(args.iodb, args.package)
    first = summarize(*args.first, sites)
    second = summarize(*args.second, sites)
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(first, handle, indent=1, sort_keys=True)
    found = differences(first, second)
    for line in found:
        print(f"image_compare: {line}")
    print(f"image_compare: {len(first['pins'])} I/O cells, {len(first['clock_cells'])} clock cells, "
          f"{len(first['constraints'])} clock constraints, {len(first['edge_clocks'])} edge clocks compared, "
          f"{len(found)} differences")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
