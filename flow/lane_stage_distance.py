#!/usr/bin/env python3
"""Distances between each receive lane and its link's shared logic in routed placements, and the lane stages they call for."""
import argparse
import csv
import math
import statistics
import sys

HOP_TILES = 22          # one register hop of routing at 150 MHz
PLANES = "ab"


def median_point(points):
    return statistics.median(x for x, _ in points), statistics.median(y for _, y in points)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_placement(path):
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"x", "y", "cell"} <= set(reader.fieldnames):
            sys.exit(f"lane_stage_distance: {path} has no x, y, cell columns")
        for row in reader:
            try:
                cells[row["cell"]] = (int(row["x"]), int(row["y"]))
            except ValueError:
                sys.exit(f"lane_stage_distance: {path}: unparsed line {row}")
    return cells


def group(cells, prefix, path):
    points = [point for name, point in cells.items() if name.startswith(prefix)]
    if not points:
        sys.exit(f"lane_stage_distance: {path} has no cell under {prefix}")
    return median_point(points)


def cells_under(cells, prefix, path):
    points = [point for name, point in cells.items() if name.startswith(prefix)]
    if not points:
        sys.exit(f"lane_stage_distance: {path} has no cell under {prefix}")
    return points


def measure(cells, path):
    """Per plane and lane: pin and gearbox distances to the word path's lane pair and to the controller."""
    result = {}
    for plane in PLANES:
        unit = f"rx_lanes_{plane}."
        controller = group(cells, unit + "train.", path)
        for lane in range(8):
            pin_name = f"p{plane}_rx_lane[{lane}]$tr_io$IOL"
            if pin_name not in cells:
                sys.exit(f"lane_stage_distance: {path} has no input cell {pin_name}")
            pin = cells[pin_name]
            gearbox = group(cells, unit + f"lanes[{lane}].lane.gearbox.", path)
            pair = group(cells, unit + f"word_path.pairs[{lane // 2}].", path)
            # The word offset selects every bit of the word ahead of the
            # first stage, so its flops reach every first stage flop
            offset = cells_under(cells, unit + f"lanes[{lane}].lane.gearbox.window_offset", path)
            first = cells_under(cells, unit + f"lanes[{lane}].lane.out_stages[1].stage", path)
            result[plane, lane] = {
                "gearbox_path": distance(gearbox, pair),
                "gearbox_train": distance(gearbox, controller),
                "pin_path": distance(pin, pair),
                "pin_train": distance(pin, controller),
                "offset_stage": max(distance(a, b) for a in offset for b in first),
            }
    return result


def stages_for(tiles):
    # From the pin to a shared register a signal takes S + 2 hops: between
    # the I/O cell and the lane's first or last flop, the S stages, and into
    # the shared unit
    return min(3, max(1, math.ceil(tiles / HOP_TILES) - 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placements", nargs="+", metavar="LABEL=placement.csv")
    parser.add_argument("--per-run", action="store_true", help="print every run's distances too")
    args = parser.parse_args()

    runs = []
    for item in args.placements:
        if "=" not in item:
            sys.exit(f"lane_stage_distance: {item} is not LABEL=placement.csv")
        label, path = item.split("=", 1)
        try:
            runs.append((label, measure(read_placement(path), path)))
        except OSError as error:
            sys.exit(f"lane_stage_distance: {error}")

    if args.per_run:
        for label, result in runs:
            for (plane, lane), value in sorted(result.items()):
                print(f"{label} {plane}{lane} " + " ".join(f"{k}={v:.0f}" for k, v in value.items()))
        print()

    print(f"Worst of {len(runs)} placements, Manhattan tiles, {HOP_TILES} tiles a hop")
    print()
    print("| Plane | Lane | Pin to word path pair | Pin to controller | Gearbox to word path pair | Gearbox to controller | Offset to first stage | S for the lane | S for the link |")
    print("|---|---|---|---|---|---|---|---|---|")
    for plane in PLANES:
        worst = {}
        for lane in range(8):
            worst[lane] = {key: max(result[plane, lane][key] for _, result in runs)
                           for key in runs[0][1][plane, lane]}
        lane_stages = {lane: stages_for(max(w["pin_path"], w["pin_train"])) for lane, w in worst.items()}
        link_stages = max(lane_stages.values())
        for lane, w in worst.items():
            print(f"| {plane.upper()} | {lane} | {w['pin_path']:.0f} | {w['pin_train']:.0f} | "
                  f"{w['gearbox_path']:.0f} | {w['gearbox_train']:.0f} | {w['offset_stage']:.0f} | "
                  f"{lane_stages[lane]} | {link_stages} |")


if __name__ == "__main__":
    main()
