#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing, from nextpnr's detailed net timings."""
import argparse
import json
import os
import re
import sys



def async_reset_flops(netlist):
    flops = set()
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC":
                flops.add(name)
    return flops


def crossing_endpoints(report):
    """Each register input that a path from another clock reaches.

    nextpnr lists, for every register input, the arrival from each launching
    clock, but names only the first launching clock of each net. An input
    with more than one arrival, or whose one arrival comes from another clock,
    takes a crossing. Its worst arrival is checked against the capture period,
    which also bounds any same-clock arrival at that input.
    """
    arrivals = {}
    for net in report["detailed_net_timings"]:
        first_launch = net["event"]
        for end in net["endpoints"]:
            key = (end["cell"], end["port"])
            entry = arrivals.setdefault(key, {"capture": end["event"], "launch": first_launch,
                                              "count": 0, "worst": 0.0, "driver": net["driver"]})
            entry["count"] += 1
            entry["worst"] = max(entry["worst"], max(end["delay"]))
    crossing = {}
    for key, entry in arrivals.items():
        if entry["count"] > 1 or entry["launch"] != entry["capture"]:
            crossing[key] = entry
    return crossing


def check(report_path, netlist_path, periods, clock_name, output):
    with open(report_path) as handle:
        report = json.load(handle)
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    if "detailed_net_timings" not in report:
        return [f"{report_path} has no detailed net timings"], []
    resets = async_reset_flops(netlist)
    cells = set()
    for module in netlist["modules"].values():
        cells.update(module["cells"])
    flops = {end["cell"] for net in report["detailed_net_timings"] for end in net["endpoints"]
             if re.search(r"_TRELLIS_FF_Q(_\d+)?$", end["cell"])}
    missing = flops - cells
    if not flops or missing:
        return [f"{netlist_path} does not match the routed design ({len(missing)} of {len(flops)} flip-flops missing)"], []
    worst = {}
    for (cell, port), entry in crossing_endpoints(report).items():
        capture, launch = entry["capture"], entry["launch"]
        if launch == capture:
            launch = "several clocks"
        if "<async>" in capture:
            kind = "to a pin"
        elif port == "LSR" and cell in resets:
            kind = "reset assertion"
        elif "<async>" in launch and entry["count"] == 1:
            kind = "from a pin"
        else:
            kind = "data"
        key = (kind, capture)
        if entry["worst"] > worst.get(key, (0.0,))[0]:
            worst[key] = (entry["worst"], launch, entry["driver"], cell, port)
    def label(event):
        if " " not in event or event == "several clocks":
            return event
        return f"{event.split(' ', 1)[0]} {clock_name(event.split(' ', 1)[1])}"

    problems, rows = [], []
    if not any(kind == "data" for kind, _ in worst):
        problems.append("no clock-domain crossing found in the net timings")
    for (kind, capture), (delay, launch, driver, cell, port) in sorted(worst.items()):
        bound = None
        if kind == "data":
            clock = clock_name(capture.split(" ", 1)[1])
            bound = periods.get(clock)
            if bound is None:
                problems.append(f"crossing into {capture}: capture clock {clock} has no known period")
            elif delay > bound:
                problems.append(f"crossing into {clock}: {delay:.2f} ns exceeds the {bound:.2f} ns period "
                                f"({driver} -> {cell}.{port}, from {label(launch)})")
        rows.append((kind, launch, capture, delay, bound, f"{driver} -> {cell}.{port}"))
    with open(output, "w") as handle:
        for kind, launch, capture, delay, bound, where in rows:
            if kind == "data":
                limit = f"{bound:.2f} ns" if bound else "unknown"
            else:
                limit = "none, asynchronous" if kind == "reset assertion" else "I/O budget"
            handle.write(f"{kind} into {label(capture)}: {delay:.2f} ns from {label(launch)}, "
                         f"bound {limit}, {where}\n")
    return problems, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    periods = dict((item.split("=")[0], float(item.split("=")[1])) for item in args.period)

    def plain(net):
        return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", net))

    problems, _ = check(args.report, args.netlist, periods, plain, args.output)
    if os.path.isfile(args.output):
        with open(args.output) as handle:
            sys.stdout.write(handle.read())
    for problem in problems:
        print(f"crossing_check: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
