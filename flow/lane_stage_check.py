#!/usr/bin/env python3
"""Check that every receive lane keeps flops of its own for each of its stages, and the training controller its address copies, in a synthesized netlist."""
import argparse
import json
import sys

COMMAND_BITS = 11
OUT_BITS = 72
MAX_STAGES = 3
RAM_GROUPS = 4


def parse_unit(text):
    if "=" not in text:
        sys.exit(f"lane_stage_check: --unit {text} is not PREFIX=S,S,...")
    prefix, stages = text.split("=", 1)
    try:
        counts = [int(value) for value in stages.split(",")]
    except ValueError:
        sys.exit(f"lane_stage_check: --unit {text}: the stages are not numbers")
    if not counts or any(not 1 <= count <= MAX_STAGES for count in counts):
        sys.exit(f"lane_stage_check: --unit {text}: every lane needs 1 to {MAX_STAGES} stages")
    return prefix, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON of the flattened design")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--unit", action="append", required=True,
                        help="PREFIX=S,S,...: the instance path of a link's receive lanes and each lane's stage count")
    parser.add_argument("--train", action="store_true", help="also check the training controller's lane copies")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"lane_stage_check: no module {args.top} in {args.netlist}")
    netnames = modules[args.top]["netnames"]
    cells = modules[args.top]["cells"]

    flop_of = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"]["Q"]:
                flop_of[bit] = name
    if not flop_of:
        sys.exit(f"lane_stage_check: no TRELLIS_FF in {args.top}")

    owner = {}                  # flop name -> first signal bit that claimed it
    wrong = []
    checked = 0

    def claim(signal, width):
        """Every bit of signal from a flop of its own, not shared with any bit claimed before."""
        nonlocal checked
        if signal not in netnames:
            wrong.append(f"{signal}: not in the netlist")
            return 0
        bits = netnames[signal]["bits"]
        if len(bits) != width:
            wrong.append(f"{signal}: {len(bits)} bits, {width} expected")
        own = 0
        for index, bit in enumerate(bits):
            flop = flop_of.get(bit) if isinstance(bit, int) else None
            if flop is None:
                wrong.append(f"{signal}[{index}]: not driven by a flop")
            elif flop in owner:
                wrong.append(f"{signal}[{index}]: shares flop {flop} with {owner[flop]}")
            else:
                owner[flop] = f"{signal}[{index}]"
                own += 1
        checked += 1
        return own

    for text in args.unit:
        prefix, counts = parse_unit(text)
        for lane, count in enumerate(counts):
            base = f"{prefix}.lanes[{lane}].lane"
            own = 0
            for stage in range(1, count + 1):
                own += claim(f"{base}.command_stages[{stage}].stage", COMMAND_BITS)
                own += claim(f"{base}.out_stages[{stage}].stage", OUT_BITS)
            for stage in range(count + 1, MAX_STAGES + 1):
                for kind in ("command_stages", "out_stages"):
                    if f"{base}.{kind}[{stage}].stage" in netnames:
                        wrong.append(f"{base}.{kind}[{stage}]: a stage beyond the {count} expected")
            print(f"{base}: {count} stages, {own} of {count * (COMMAND_BITS + OUT_BITS)} stage flops its own")

        if args.train:
            train = f"{prefix}.train"
            own = claim(f"{train}.t1_lane", 3)
            for group in range(RAM_GROUPS):
                own += claim(f"{train}.state_groups[{group}].read_address", 3)
                own += claim(f"{train}.state_groups[{group}].write_address", 3)
                own += claim(f"{train}.state_groups[{group}].write_enable", 1)
            print(f"{train}: {own} of {3 + 7 * RAM_GROUPS} lane copy flops its own")

    if not checked:
        sys.exit("lane_stage_check: nothing checked")
    for line in wrong:
        print(f"WRONG  {line}")
    if wrong:
        sys.exit(f"lane_stage_check: {len(wrong)} bits or signals without flops of their own in {args.netlist}")
    print(f"lane_stage_check: {checked} signals, every bit from a flop of its own")


if __name__ == "__main__":
    main()
