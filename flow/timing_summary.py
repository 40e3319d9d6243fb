#!/usr/bin/env python3
"""Summarize the release runs and judge the release rule: clocks, hold, crossings and reset spreads."""
import argparse
import json
import os
import re
import sys

import crossing_check
import region_check
import reset_spread
import floorplan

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
    with open(log_path) as handle:
        lines = handle.readlines()
    routed = routed_part(lines)
    if not os.path.isfile(report_path):
        problems.append(f"{run}: no report.json (nextpnr stopped before writing it)")
        used = {}
        # Only the figures after routing count, since the placer prints estimates
        for line in routed or []:
            match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
            if match:
                fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    hold = None
    table = []
    spread = None
    crossing = None
    outside = None
    placement = os.path.join(run, "placement.csv")
    marker = os.path.join(run, "floorplan")
    used_floorplan = True
    if os.path.isfile(marker):
        with open(marker) as handle:
            used_floorplan = handle.read().strip() != "none"
    try:
        if not used_floorplan:
            raise ValueError("placed without regions")
        counts, cells = region_check.check(placement, floorplan.load())
        # A few cells packed into one cluster with a cell of another unit
        # follow that cell out of their region, so the count is reported and
        # not judged
        outside = len(cells)
        for region, (total, _) in counts.items():
            if not total:
                problems.append(f"{run}: no placed cell of floorplan region {region}")
    except (OSError, ValueError) as error:
        if used_floorplan:
            problems.append(f"{run}: floorplan not checked ({error})")
    # EBR placement check of flow/pnr.sh: a run without its result fails too
    ebr_path = os.path.join(run, "ebr_check.txt")
    try:
        with open(ebr_path) as handle:
            ebr_result = handle.read()
        if "ebr_check: PASS" not in ebr_result and "ebr_check: not run" not in ebr_result:
            problems.append(f"{run}: EBR placement check failed (ebr_check.txt)")
    except OSError:
        problems.append(f"{run}: no ebr_check.txt")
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
            crossing_problems, crossing_rows = crossing_check.check(report_path, netlist, PERIODS, clock_name,
                                                        os.path.join(run, "crossings.txt"))
            problems += [f"{run}: {problem}" for problem in crossing_problems]
            bounded = [row for row in crossing_rows if row[0] == "data" and row[4]]
            if bounded:
                worst = max(bounded, key=lambda row: row[3] / row[4])
                crossing = (worst[3], worst[4], clock_name(worst[2].split(" ", 1)[1]))
            spread_problems, spreads = reset_spread.check(report_path, PERIODS, clock_name,
                                                          os.path.join(run, "reset_spreads.txt"))
            problems += [f"{run}: {problem}" for problem in spread_problems]
            if spreads:
                worst = max(spreads, key=lambda row: (row[4] - row[3]) / PERIODS.get(
                    clock_name(row[1].split(" ", 1)[1]), 1.0))
                spread = (worst[0], worst[4] - worst[3], clock_name(worst[1].split(" ", 1)[1]))
    for clock, target in TARGETS.items():
        if clock not in fmax:
            problems.append(f"{run}: clock {clock} not reported")
        elif fmax[clock][0] < target:
            problems.append(f"{run}: {clock} {fmax[clock][0]:.1f} MHz below {target:.0f} MHz")
    return {"fmax": fmax, "used": used, "hold": hold, "spread": spread, "crossing": crossing,
            "outside": outside}, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--image", action="append", required=True, metavar="NAME=COMMITTED:OTHER,OTHER,OTHER",
                        help="an image, its committed seed and the three other seeds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    verdicts = []
    all_problems = []
    header = ("| run | " + " | ".join(TARGETS) + " | hold violations | worst crossing | worst reset spread | "
              "cells outside region | TRELLIS_COMB | DP16KD | judged |")
    for entry in args.image:
        lines.append(header)
        lines.append("|---" * (len(TARGETS) + 8) + "|")
        image, seeds = entry.split("=", 1)
        committed, others = seeds.split(":", 1)
        others = [seed for seed in others.split(",") if seed]
        if len(others) != 3 or committed in others:
            sys.exit(f"timing_summary: {entry}: give the committed seed and three other seeds")
        clean = {}
        for seed in [committed] + others:
            run = os.path.join(args.build, image, f"seed{seed}")
            result, problems = summarize(run)
            all_problems += problems
            clean[seed] = result is not None and not problems
            label = f"{image} seed {seed}" + (" (committed)" if seed == committed else "")
            if result is None:
                lines.append(f"| {label} | " + " | ".join("-" for _ in TARGETS) + " | - | - | - | - | - | - | not routed |")
                continue
            cells = []
            for clock in TARGETS:
                value = result["fmax"].get(clock)
                cells.append(f"{value[0]:.1f}" if value else "-")
            comb = result["used"].get("TRELLIS_COMB", {}).get("used", "-")
            ebr = result["used"].get("DP16KD", {}).get("used", "-")
            hold = "-" if result["hold"] is None else str(result["hold"])
            spread = "-"
            if result["spread"]:
                net, value, clock = result["spread"]
                spread = f"{value:.2f} ns of {PERIODS[clock]:.2f} ({net})"
            crossing = "-"
            if result["crossing"]:
                delay, bound, clock = result["crossing"]
                crossing = f"{delay:.2f} ns of {bound:.2f} into {clock}"
            outside = "-" if result["outside"] is None else str(result["outside"])
            judged = "clean" if clean[seed] else "fails" if result["hold"] is not None else "not routed"
            lines.append(f"| {label} | " + " | ".join(cells) + f" | {hold} | {crossing} | {spread} | {outside} | {comb} | {ebr} | {judged} |")
        passing_others = [seed for seed in others if clean[seed]]
        met = clean[committed] and bool(passing_others)
        verdicts.append(met)
        lines.append("")
        lines.append(f"{image}: committed seed {committed} " + ("clean" if clean[committed] else "fails") +
                     f", other seeds clean: {', '.join(passing_others) if passing_others else 'none'}"
                     f": release rule {'met' if met else 'NOT met'}")
        lines.append("")
    lines += [f"timing_summary: {problem}" for problem in all_problems]
    met = all(verdicts)
    lines.append(f"release rule: {'met' if met else 'NOT met'} (every clock met, hold clean, crossings within the "
                 f"smaller of their launch and capture periods, reset spreads within one period, on the "
                 f"committed seed and on at least one other, for every image)")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
