#!/usr/bin/env python3
"""Summarize routed runs: clock frequencies, hold, clock-crossing delays and utilization."""
import glob
import json
import os
import re
import sys

import crossing_check

TARGETS = {"core_clk": 90.0, "gtx_clk": 125.0, "mgmt_clk": 50.0, "txa_clk": 150.0, "txb_clk": 150.0,
           "rxa_clk": 150.0, "rxb_clk": 150.0, "rgmii_rxc[0]": 125.0, "rgmii_rxc[1]": 125.0,
           "rgmii_rxc[2]": 125.0, "rgmii_rxc[3]": 125.0}


# The top level gathers the domain clocks into dom_clk for the register bridges,
# and the netlist keeps that name for most of them
DOMAIN_CLOCKS = ["mgmt_clk", "core_clk", "gtx_clk", "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]",
                 "rgmii_rxc[3]", "txa_clk", "txb_clk", "rxa_clk", "rxb_clk"]


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    match = re.fullmatch(r"dom_clk\[(\d+)\]", name)
    return DOMAIN_CLOCKS[int(match.group(1))] if match else name


PERIODS = {clock: 1000.0 / mhz for clock, mhz in TARGETS.items()}
CROSSING = re.compile(r"Max delay (<async>|posedge \S+|negedge \S+)\s+-> (<async>|posedge \S+|negedge \S+)\s*: ([\d.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def routed_part(lines):
    """The lines after the router finished, or None if it did not."""
    for index, line in enumerate(lines):
        if "Routing complete" in line:
            return lines[index:]
    return None


def crossings(lines):
    """Routed worst delay of each clock pair, checked against the capture period."""
    table, problems = [], []
    for line in lines:
        match = CROSSING.search(line)
        if not match:
            continue
        launch, capture, delay = match.group(1), match.group(2), float(match.group(3))
        if capture == "<async>" or launch == "<async>":
            # Paths to and from pins belong to the I/O timing budgets
            table.append((launch, capture, delay, None))
            continue
        clock = clock_name(capture.split(" ", 1)[1])
        if clock not in PERIODS:
            problems.append(f"crossing {launch} -> {capture}: capture clock {clock} has no known period")
            continue
        table.append((launch, capture, delay, PERIODS[clock]))
        if delay > PERIODS[clock]:
            problems.append(f"crossing {launch} -> {capture}: {delay:.2f} ns exceeds the {PERIODS[clock]:.2f} ns period")
    return table, problems


def summarize(run):
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "pnr.log")
    if not os.path.isfile(log_path):
        return None, [f"{run}: no pnr.log"]
    problems = []
    fmax = {}
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        for net, figures in report.get("fmax", {}).items():
            fmax[clock_name(net)] = (figures["achieved"], figures["constraint"])
        used = report.get("utilization", {})
    else:
        problems.append(f"{run}: no report.json (nextpnr stopped before writing it)")
        used = {}
        with open(log_path) as handle:
            for line in handle:
                match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
                if match:
                    fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    with open(log_path) as handle:
        lines = handle.readlines()
    routed = routed_part(lines)
    hold = None
    table = []
    if routed is None:
        problems.append(f"{run}: routing did not complete, so hold and crossings are not known")
    else:
        if not any("Max frequency for clock" in line for line in routed):
            problems.append(f"{run}: no timing report after routing")
        counts = [int(match.group(1)) for match in map(HOLD.search, routed) if match]
        # nextpnr prints the count only when it is not zero
        hold = counts[-1] if counts else 0
        if hold:
            problems.append(f"{run}: {hold} hold violations")
        # nextpnr's worst path of a clock pair is often a reset assertion into a
        # synchronizer, so each crossing is timed from the net delays instead
        table, _ = crossings(routed)
        if not table:
            problems.append(f"{run}: no clock-crossing delays reported after routing")
        netlist = os.path.join(os.path.dirname(os.path.normpath(run)), "linecard.json")
        if not os.path.isfile(report_path) or not os.path.isfile(netlist):
            problems.append(f"{run}: crossings not checked, report.json or {netlist} missing")
        else:
            crossing_problems, _ = crossing_check.check(report_path, netlist, PERIODS, clock_name,
                                                        os.path.join(run, "crossings.txt"))
            problems += [f"{run}: {problem}" for problem in crossing_problems]
    for clock, target in TARGETS.items():
        if clock not in fmax:
            problems.append(f"{run}: clock {clock} not reported")
        elif fmax[clock][0] < target:
            problems.append(f"{run}: {clock} {fmax[clock][0]:.1f} MHz below {target:.0f} MHz")
    return {"fmax": fmax, "used": used, "hold": hold}, problems


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    runs = sorted(glob.glob(os.path.join(build, "shipping", "seed*")) + glob.glob(os.path.join(build, "upgrade", "seed*")))
    runs = [run for run in runs if os.path.isdir(run)]
    if not runs:
        sys.exit("timing_summary: no runs found")
    all_problems = []
    print("| run | " + " | ".join(TARGETS) + " | hold violations | LUT4 | EBR |")
    print("|---" * (len(TARGETS) + 4) + "|")
    for run in runs:
        result, problems = summarize(run)
        all_problems += problems
        if result is None:
            continue
        cells = []
        for clock in TARGETS:
            value = result["fmax"].get(clock)
            cells.append(f"{value[0]:.1f}" if value else "-")
        comb = result["used"].get("TRELLIS_COMB", {}).get("used", "-")
        ebr = result["used"].get("DP16KD", {}).get("used", "-")
        hold = "-" if result["hold"] is None else str(result["hold"])
        print(f"| {os.path.relpath(run, build)} | " + " | ".join(cells) + f" | {hold} | {comb} | {ebr} |")
    for problem in all_problems:
        print(f"timing_summary: {problem}")
    sys.exit(1 if all_problems else 0)


if __name__ == "__main__":
    main()
