#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing, from nextpnr's detailed net timings."""
import argparse
import json
import os
import re
import sys


# SOURCES OF A NETLIST BIT
# Output port of a clocked cell and the port of the clock that launches it
CLOCKED_OUTPUTS = {
    "TRELLIS_FF": lambda port: ("CLK", "CLKMUX"),
    "DP16KD": lambda port: ("CLKA", "CLKAMUX") if port.startswith("DOA") else
                           ("CLKB", "CLKBMUX") if port.startswith("DOB") else None,
    # 36 bits wide, port A only writes and every output bit is read on port B
    "DP16KD_36": lambda port: ("CLKB", "CLKBMUX") if port.startswith("DO") else None,
    "PDPW16KD": lambda port: ("CLKR", "CLKRMUX") if port.startswith("DO") else None,
    "IDDRX1F": lambda port: ("SCLK", None) if port.startswith("Q") else None,
    "IDDRX2F": lambda port: ("SCLK", None) if port.startswith("Q") else None,
}
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "CCU2D", "INV", "$_TBUF_"}
# Status outputs that no clock launches
ASYNCHRONOUS_OUTPUTS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK"), ("DELAYF", "CFLAG"), ("DELAYG", "CFLAG")}
CONSTANTS = {"0", "1", "x", "z"}


class Netlist:
    def __init__(self, data):
        tops = [module for module in data["modules"].values()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top modules")
        self.module = tops[0]
        self.cells = self.module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(port, [])):
                        self.drivers[bit] = ("cell", name, port, index)
        # The input buffer of a bidirectional pin reads the pad, not the
        # tristate driver that shares its netlist bit
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.drivers[bit] = ("pin", name)
        self.memo = {}

    def port_bit(self, cell_name, port):
        """The netlist bit at a routed cell's input, or None."""
        # nextpnr splits a LUT RAM into one cell per bit, whose WD input
        # takes that bit of the word
        ram = re.fullmatch(r"(.*)\$DPRAM_COMB(\d)", cell_name)
        if ram and port == "WD":
            cell_name, port = ram.group(1), f"DI{ram.group(2)}"
        elif ram:
            cell_name = ram.group(1)
        cell = self.cells.get(cell_name)
        if cell is None or (ram and cell["type"] != "TRELLIS_DPR16X4"):
            return None
        connections = cell["connections"]
        # nextpnr moves a flop's data input to the M pin when no LUT of its
        # slice feeds it
        if cell["type"] == "TRELLIS_FF" and port == "M" and "M" not in connections:
            port = "DI"
        match = re.fullmatch(r"(\D+)(\d+)", port)
        if port in connections and len(connections[port]) == 1:
            return connections[port][0]
        if match and match.group(1) in connections:
            bits = connections[match.group(1)]
            if int(match.group(2)) < len(bits):
                return bits[int(match.group(2))]
        return None

    def cell_edge(self, cell, mux):
        return "negedge" if mux and cell["parameters"].get(mux, "").strip() == "INV" else "posedge"

    def step(self, bit):
        """The sources a bit reaches at once, and the bits whose sources it takes."""
        if isinstance(bit, str) and bit in CONSTANTS:
            return set(), []
        driver = self.drivers.get(bit)
        if driver is None:
            return {("unknown", f"bit {bit} has no driver")}, []
        if driver[0] == "pin":
            return {("pin", driver[1])}, []
        _, name, port, _ = driver
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "DP16KD" and int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36:
            kind = "DP16KD_36"
        if kind in CLOCKED_OUTPUTS:
            clock = CLOCKED_OUTPUTS[kind](port)
            if clock is None or clock[0] not in cell["connections"]:
                return {("unknown", f"{kind} output {port} of {name}")}, []
            return {("clock", cell["connections"][clock[0]][0], self.cell_edge(cell, clock[1]))}, []
        inputs = [(input_port, bits) for input_port, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(input_port) == "input"]
        if (kind, port) in ASYNCHRONOUS_OUTPUTS:
            return {("pin", f"{name}.{port}")}, []
        if kind in COMBINATIONAL:
            return set(), [bit for _, bits in inputs for bit in bits]
        if kind == "TRELLIS_DPR16X4" and port.startswith("DO"):
            # The read is asynchronous, so the word comes from the write clock
            # and the read address from its own source
            write_clock = ("clock", cell["connections"]["WCK"][0], self.cell_edge(cell, "WCKMUX"))
            return {write_clock}, [bit for input_port, bits in inputs if input_port.startswith("RAD") for bit in bits]
        if kind in ("DELAYF", "DELAYG") and port == "Z":
            return set(), list(cell["connections"]["A"])
        return {("unknown", f"{kind} output {port} of {name}")}, []

    def sources(self, bit):
        """Every clock, pin or unknown driver whose paths reach a bit."""
        stack = [(bit, False)]
        pending = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaves, inputs = self.step(current)
            if not expanded and inputs:
                pending.add(current)
                stack.append((current, True))
                stack.extend((item, False) for item in inputs if item not in self.memo and item not in pending)
                continue
            result = set(leaves)
            for item in inputs:
                if item in self.memo:
                    result |= self.memo[item]
                else:
                    result.add(("unknown", f"combinational loop through bit {item}"))
            self.memo[current] = frozenset(result)
            pending.discard(current)
        return self.memo[bit]


# CROSSINGS OF THE REPORT
def async_reset_flops(netlist):
    flops = set()
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC":
                flops.add(name)
    return flops


def register_inputs(report):
    """Every timed register input with its arrivals.

    nextpnr lists one arrival at a register input for each launching clock,
    but names only the launching clock of the first arrival of each net. The
    other launching clocks are traced in the netlist and checked against
    these counts.
    """
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for index, end in enumerate(net["endpoints"]):
            key = (end["cell"], end["port"])
            entry = arrivals.setdefault(key, {"capture": end["event"], "first_launch": net["event"],
                                              "captures": set(), "delays": [], "named": None,
                                              "driver": net["driver"], "net": net["net"]})
            entry["captures"].add(end["event"])
            entry["delays"].append(max(end["delay"]))
            if index == 0:
                entry["named"] = max(end["delay"])
    for entry in arrivals.values():
        entry["count"] = len(entry["delays"])
    return arrivals


def clock_names(report, netlist):
    """The routed clock net of each netlist clock bit, from the timed flops."""
    names, conflicts = {}, set()

    def record(cell_name, event):
        cell = netlist.cells.get(cell_name)
        if event == "<async>" or cell is None or cell["type"] != "TRELLIS_FF":
            return
        bit = cell["connections"]["CLK"][0]
        clock = event.split(" ", 1)[1]
        if names.setdefault(bit, clock) != clock:
            conflicts.add(bit)

    for net in report["detailed_net_timings"]:
        record(net["driver"], net["event"])
        for end in net["endpoints"]:
            record(end["cell"], end["event"])
    return names, conflicts


def traced_events(bit, netlist, names, conflicts):
    """The launch events that reach a netlist bit, or the reason they are not known."""
    events = set()
    for source in netlist.sources(bit):
        if source[0] == "unknown":
            return None, source[1]
        if source[0] == "pin":
            events.add("<async>")
        elif source[1] in conflicts or source[1] not in names:
            return None, f"clock bit {source[1]} has no single routed clock net"
        else:
            events.add(f"{source[2]} {names[source[1]]}")
    return events, None


def launching_clocks(entry, cell, port, netlist, names, conflicts):
    """The launch events of a register input, or the reason they are not known."""
    bit = netlist.port_bit(cell, port)
    if bit is None:
        return None, f"{cell}.{port} is not in the netlist"
    events, reason = traced_events(bit, netlist, names, conflicts)
    if events is None:
        return None, reason
    first = entry["first_launch"]
    if first not in events:
        return None, f"the report launches it from {first}, which the netlist does not reach"
    if entry["count"] > len(events) * len(entry["captures"]):
        return None, f"{entry['count']} arrivals in the report against {len(events)} launching clocks traced"
    return events, None


def check(report_path, netlist_path, periods, clock_name, output):
    with open(report_path) as handle:
        report = json.load(handle)
    with open(netlist_path) as handle:
        data = json.load(handle)
    if "detailed_net_timings" not in report:
        return [f"{report_path} has no detailed net timings"], []
    try:
        netlist = Netlist(data)
    except (KeyError, ValueError) as error:
        return [f"{netlist_path} is not a usable netlist ({error})"], []
    resets = async_reset_flops(data)
    flops = {end["cell"] for net in report["detailed_net_timings"] for end in net["endpoints"]
             if re.search(r"_TRELLIS_FF_Q(_\d+)?$", end["cell"])}
    missing = {flop for flop in flops if flop not in netlist.cells}
    if not flops or missing:
        return [f"{netlist_path} does not match the routed design ({len(missing)} of {len(flops)} flip-flops missing)"], []
    names, conflicts = clock_names(report, netlist)

    def period(event):
        return periods.get(clock_name(event.split(" ", 1)[1]))

    def label(event):
        if " " not in event:
            return event
        return f"{event.split(' ', 1)[0]} {clock_name(event.split(' ', 1)[1])}"

    problems, worst, untraced = [], {}, 0

    def record(kind, capture, launch, delay, bound, where):
        key = (kind, capture, launch)
        if key not in worst or delay > worst[key][0]:
            worst[key] = (delay, bound, where)

    for (cell, port), entry in register_inputs(report).items():
        capture, delays = entry["capture"], entry["delays"]
        where = f"{entry['driver']} -> {cell}.{port}, net {entry['net']}"
        # An input that nextpnr times from its own clock alone must trace to
        # that clock, or the netlist holds a crossing that nextpnr does not time
        if entry["count"] == 1 and entry["first_launch"] == capture:
            bit = netlist.port_bit(cell, port)
            if bit is None:
                untraced += 1
                continue
            events, reason = traced_events(bit, netlist, names, conflicts)
            if events is None or events - {capture}:
                reached = reason or ", ".join(sorted(label(event) for event in events - {capture}))
                problems.append(f"input {cell}.{port} on {label(capture)} is timed from its own clock only, "
                                f"but its netlist trace gives {reached}")
                record("untimed", capture, reached, max(delays), None, where)
            continue
        if "<async>" in capture:
            record("to a pin", capture, label(entry["first_launch"]), max(delays), None, where)
            continue
        if port == "LSR" and cell in resets:
            record("reset assertion", capture, label(entry["first_launch"]), max(delays), None, where)
            continue
        events, reason = launching_clocks(entry, cell, port, netlist, names, conflicts)
        if events is None:
            problems.append(f"crossing into {label(capture)} at {cell}.{port}: launching clock not "
                            f"determined ({reason})")
            record("undetermined", capture, label(entry["first_launch"]), max(delays), None, where)
            continue

        # The arrival that the report names is judged on its own clock, and
        # the others together on the fastest of the clocks that remain
        groups = [(events, delays)]
        if entry["named"] is not None:
            rest = list(delays)
            rest.remove(entry["named"])
            groups = [({entry["first_launch"]}, [entry["named"]])]
            if rest:
                groups.append((events - {entry["first_launch"]}, rest))
        for launches, group in groups:
            if launches == {capture}:
                continue
            if launches == {"<async>"} and len(group) == 1:
                record("from a pin", capture, "<async>", group[0], None, where)
                continue
            launch = ", ".join(sorted(label(event) for event in launches))
            clocked = [event for event in launches if event != "<async>"] + [capture]
            unknown = sorted({label(event) for event in clocked if period(event) is None})
            if unknown:
                problems.append(f"crossing into {label(capture)} at {cell}.{port}: "
                                f"{', '.join(unknown)} has no known period")
                record("data", capture, launch, max(group), None, where)
                continue
            bound = min(period(event) for event in clocked)
            if max(group) > bound:
                problems.append(f"crossing into {label(capture)}: {max(group):.2f} ns "
                                f"exceeds the {bound:.2f} ns bound ({where}, from {launch})")
            record("data", capture, launch, max(group), bound, where)

    if not any(kind == "data" for kind, _, _ in worst):
        problems.append("no clock-domain crossing found in the net timings")
    rows = [(kind, launch, capture, delay, bound, where)
            for (kind, capture, launch), (delay, bound, where) in sorted(worst.items())]
    with open(output, "w") as handle:
        for kind, launch, capture, delay, bound, where in rows:
            if kind == "data":
                limit = f"{bound:.2f} ns" if bound else "unknown"
            elif kind == "undetermined":
                limit = "unknown, launching clock not determined"
            elif kind == "untimed":
                limit = "unknown, not timed by nextpnr"
            else:
                limit = "none, asynchronous" if kind == "reset assertion" else "I/O budget"
            handle.write(f"{kind} into {label(capture)}: {delay:.2f} ns from {launch}, bound {limit}, {where}\n")
        handle.write(f"{untraced} inputs timed from their own clock alone are not in the netlist and were "
                     f"taken as the report gives them\n")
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
