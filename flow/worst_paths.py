#!/usr/bin/env python3
"""Worst routed path of every clock in nextpnr reports, as a Markdown table."""
import argparse
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from timing_summary import TARGETS, clock_name  # noqa: E402


def short(cell):
    # Keep the instance path and the register name, drop the mapped cell suffix
    return re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|TRELLIS_RAMW|DPR16X4C)\S*$", "", cell)


def clock_of(edge):
    return clock_name(edge.split()[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=report.json")
    parser.add_argument("--all", action="store_true", help="list met clocks too")
    args = parser.parse_args()

    rows = []
    for item in args.reports:
        label, path = item.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        fmax = {clock_name(net): value["achieved"] for net, value in report["fmax"].items()}
        if not fmax:
            sys.exit(f"{path}: no clock in fmax")
        for critical in report["critical_paths"]:
            launch, capture = clock_of(critical["from"]), clock_of(critical["to"])
            if launch != capture or launch == "<async>":
                continue
            if launch not in TARGETS:
                sys.exit(f"{path}: clock {launch} has no target")
            achieved = fmax.get(launch)
            if achieved is None:
                sys.exit(f"{path}: no fmax for {launch}")
            if achieved >= TARGETS[launch] and not args.all:
                continue
            steps = critical["path"]
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            total = sum(step["delay"] for step in steps)
            levels = sum(1 for step in steps if step["type"] == "logic")
            start, end = steps[0]["from"], steps[-1]["to"]
            rows.append((launch, label, achieved, TARGETS[launch], total, routing, levels,
                         short(start["cell"]), tuple(start["loc"]), short(end["cell"]), tuple(end["loc"])))

    print("| Clock | Run | MHz | Target | Path ns | Routing ns | LUT levels | From | At | To | At |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for row in sorted(rows, key=lambda row: (row[0], row[2])):
        clock, label, achieved, target, total, routing, levels, source, source_at, sink, sink_at = row
        print(f"| {clock} | {label} | {achieved:.1f} | {target:.0f} | {total:.2f} | {routing:.2f} | {levels} | "
              f"{source} | {source_at[0]},{source_at[1]} | {sink} | {sink_at[0]},{sink_at[1]} |")


if __name__ == "__main__":
    main()
