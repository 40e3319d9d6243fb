#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import colour, write_png  # noqa: E402

# DEVICE REGIONS
# Columns follow the floorplan: lanes at the edges, link cores inside them,
# queue and ports in the centre. Rows split the 96 rows in three bands.
COLUMN_BANDS = ((0, 21, "left edge"), (22, 49, "left"), (50, 76, "centre"), (77, 104, "right"),
                (105, 200, "right edge"))
ROW_BANDS = ((0, 31, "top"), (32, 63, "middle"), (64, 200, "bottom"))
BOX = 8
SCALE = 4
PLACEMENT_SUFFIX = re.compile(r"\$(CCU2_COMB|DPRAM_COMB|RAMW_BLOCK|RAMW_SLICE|tr_io|IOL|buffer)\d*$")
LOG_LINE = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


class InputError(Exception):
    pass


def region_of(x, y):
    column = next(name for low, high, name in COLUMN_BANDS if low <= x <= high)
    row = next(name for low, high, name in ROW_BANDS if low <= y <= high)
    return f"{row} {column}"


def unit_of(cell, depth):
    parts = cell.split(".")
    if len(parts) == 1:
        return "(top level)" if not cell.startswith("$") else "(unnamed)"
    return ".".join(parts[:-1][:depth])


# READERS
# Each reader stops on the first line it cannot parse, naming file and line

def read_log(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    iterations = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = LOG_LINE.search(line)
            if match:
                number, wires, overused, overuse = map(int, match.groups())
                iterations[number] = {"wires": wires, "overused": overused, "overuse": overuse}
    if not iterations:
        raise InputError(f"{path}: no router2 iteration line")
    numbers = sorted(iterations)
    if numbers != list(range(1, numbers[-1] + 1)):
        raise InputError(f"{path}: router2 iterations are not numbered 1 to {numbers[-1]}")
    return iterations


def read_grid(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    grid = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(",")
            if fields and fields[-1] == "":
                fields.pop()
            try:
                grid.append([int(field) for field in fields])
            except ValueError:
                raise InputError(f"{path}:{number}: not a row of integers: {line.strip()[:60]}")
    if not grid or len({len(row) for row in grid}) != 1 or not grid[0]:
        raise InputError(f"{path}: not a rectangular grid")
    return grid


def read_nets(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name, _, count = line.rstrip("\n").rpartition(",")
            if not name or not count.isdigit():
                raise InputError(f"{path}:{number}: not a net and a count: {line.strip()[:60]}")
            nets[name] = int(count)
    return nets


def read_wire_types(path):
    """Overused wires by wire type, from router2's histogram of nets per wire."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    types = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split(",") for line in handle]
    if not rows:
        raise InputError(f"{path}: empty")
    header = [field for field in rows[0] if field]
    if header[0] != "type" or any(field != f"bound={index}" for index, field in enumerate(header[1:])):
        raise InputError(f"{path}:1: not a wire type header")
    for number, fields in enumerate(rows[1:], 2):
        if fields and fields[-1] == "":
            fields.pop()
        if len(fields) < 2 or len(fields) > len(header) or not all(field.isdigit() for field in fields[1:]):
            raise InputError(f"{path}:{number}: not a wire type row")
        types[fields[0]] = sum(int(count) for count in fields[3:])
    return types


def read_placement(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    cells = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["x", "y", "cell", "type"]:
            raise InputError(f"{path}:1: not a placement header (x,y,cell,type)")
        for number, row in enumerate(reader, 2):
            if None in row or not row["x"].isdigit() or not row["y"].isdigit():
                raise InputError(f"{path}:{number}: not a placement row")
            cells.append((int(row["x"]), int(row["y"]), row["cell"], row["type"]))
    if not cells:
        raise InputError(f"{path}: no placed cell")
    return cells


def read_netlist(path, names, locations):
    """Fan-out and placed bounding box of each named net, from the synthesized netlist."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    tops = [module for module in design.get("modules", {}).values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise InputError(f"{path}: no single top module")
    top = tops[0]

    # Every name of a bit, as nextpnr spells a net
    bit_of = {}
    for netname, entry in top["netnames"].items():
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                position = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                bit_of[netname if len(bits) == 1 else f"{netname}[{position}]"] = bit
    wanted = {bit_of[name]: name for name in names if name in bit_of}

    pins = collections.defaultdict(list)
    for cell_name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if bit in wanted:
                    pins[wanted[bit]].append((cell_name, directions.get(port, "input")))

    result = {}
    for name in names:
        if name not in bit_of:
            result[name] = None
            continue
        sinks = sum(1 for _, direction in pins[name] if direction == "input")
        places = [locations[cell] for cell, _ in pins[name] if cell in locations]
        box = None
        if places:
            box = (min(x for x, _ in places), min(y for _, y in places),
                   max(x for x, _ in places), max(y for _, y in places))
        result[name] = {"sinks": sinks, "box": box}
    return result


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Where router2's overused wires sit, when, and whose cells are there.")
    parser.add_argument("prefix", help="the --router2-heatmap prefix of the run")
    parser.add_argument("placement", help="placement.csv written before routing")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--first", type=int, help="first iteration of the window (default: fewest overused wires)")
    parser.add_argument("--last", type=int, help="last iteration of the window (default: last logged)")
    parser.add_argument("--netlist", help="synthesized JSON netlist, for the fan-out and extent of the nets")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in a unit name")
    parser.add_argument("--top", type=int, default=12, help="rows per table")
    parser.add_argument("--picture", help="PNG of the window's overuse over the placement")
    args = parser.parse_args()

    try:
        report(args)
    except InputError as error:
        sys.exit(f"route_heatmap: {error}")


def report(args):
    log = read_log(args.log)
    last_logged = max(log)

    # Router2 writes an iteration's maps before its log line, so a run stopped
    # in between leaves one more set of maps, which is left out
    directory, stem = os.path.split(args.prefix)
    pattern = re.compile(re.escape(stem) + r"_congestion_by_coordinate_(\d+)\.csv$")
    written = sorted(int(match.group(1)) for match in map(pattern.match, os.listdir(directory or "."))
                     if match)
    if not written:
        raise InputError(f"{args.prefix}: no heat map written")
    extra = [number for number in written if number > last_logged]

    grids, nets, types = {}, {}, {}
    for number in range(1, last_logged + 1):
        grids[number] = read_grid(f"{args.prefix}_congestion_by_coordinate_{number}.csv")
        nets[number] = read_nets(f"{args.prefix}_congestion_by_net_{number}.csv")
        types[number] = read_wire_types(f"{args.prefix}_congestion_by_wiretype_{number}.csv")
        counted = sum(types[number].values())
        if counted != log[number]["overused"]:
            raise InputError(f"iteration {number}: {counted} overused wires in the wire type map, "
                             f"{log[number]['overused']} in the log")
    width, height = len(grids[1]), len(grids[1][0])
    if any(len(grid) != width or len(grid[0]) != height for grid in grids.values()):
        raise InputError(f"{args.prefix}: heat maps of different sizes")

    first = args.first or min(log, key=lambda number: (log[number]["overused"], number))
    last = args.last or last_logged
    if not 1 <= first <= last <= last_logged:
        raise InputError(f"window {first} to {last} is outside iterations 1 to {last_logged}")
    window = range(first, last + 1)

    cells = read_placement(args.placement)
    tiles = collections.defaultdict(list)
    for x, y, cell, kind in cells:
        tiles[(x, y)].append((cell, kind))

    print(f"route_heatmap: iterations 1 to {last_logged} logged with heat maps"
          + (f", iteration {extra[0]} written but not logged and left out" if extra else ""))
    best = min(log, key=lambda number: (log[number]["overused"], number))
    print(f"fewest overused wires: {log[best]['overused']} at iteration {best}; "
          f"last: {log[last_logged]['overused']} at iteration {last_logged}")
    print(f"window: iterations {first} to {last} ({len(window)})")

    # OVERUSE BY ITERATION AND REGION
    by_region = {}
    for number in range(1, last_logged + 1):
        totals = collections.Counter()
        for x, column in enumerate(grids[number]):
            for y, value in enumerate(column):
                if value:
                    totals[region_of(x, y)] += value
        by_region[number] = totals
    shown = sorted(set(range(1, last_logged + 1, max(1, last_logged // 20))) | {best, first, last_logged})
    print()
    print("overused wires by iteration, and the regions holding most of the overuse")
    for number in shown:
        totals = by_region[number]
        whole = sum(totals.values()) or 1
        places = ", ".join(f"{name} {100 * value / whole:.0f} %" for name, value in totals.most_common(3))
        print(f"  {number:5d} {log[number]['overused']:7d}  {places or '-'}")

    # PERSISTENT TILES
    heat = [[0] * height for _ in range(width)]
    present = [[0] * height for _ in range(width)]
    for number in window:
        for x, column in enumerate(grids[number]):
            for y, value in enumerate(column):
                if value:
                    heat[x][y] += value
                    present[x][y] += 1
    total = sum(map(sum, heat))
    print()
    print(f"window overuse by region (summed {total}):")
    window_regions = collections.Counter()
    for x in range(width):
        for y in range(height):
            if heat[x][y]:
                window_regions[region_of(x, y)] += heat[x][y]
    for name, value in window_regions.most_common():
        print(f"  {name:20s} {value:8d} {100 * value / max(total, 1):5.1f} %")

    def since(x, y):
        number = last
        while number >= first and grids[number][x][y]:
            number -= 1
        return number + 1 if number < last else None

    hot = sorted(((present[x][y], heat[x][y], x, y) for x in range(width) for y in range(height) if present[x][y]),
                 reverse=True)[:args.top]
    print()
    print(f"tiles overused in most iterations of the window (of {len(window)}):")
    print(f"  {'x':>4s} {'y':>4s} {'region':20s} {'iterations':>10s} {'overuse':>8s} {'unbroken since':>14s}  cells placed")
    for count, value, x, y in hot:
        start = since(x, y)
        placed = collections.Counter(unit_of(cell, args.depth) for cell, _ in tiles.get((x, y), []))
        names = ", ".join(f"{unit} {n}" for unit, n in placed.most_common(3)) or "none (routing only)"
        print(f"  {x:4d} {y:4d} {region_of(x, y):20s} {count:10d} {value:8d} {start if start else '-':>14}  {names}")

    # HOTTEST BOX
    best_box = (0, 0, 0)
    for x in range(width - BOX + 1):
        for y in range(height - BOX + 1):
            value = sum(heat[i][j] for i in range(x, x + BOX) for j in range(y, y + BOX))
            if value > best_box[0]:
                best_box = (value, x, y)
    share, box_x, box_y = best_box
    print()
    print(f"hottest {BOX} x {BOX} tiles: X {box_x} to {box_x + BOX - 1}, Y {box_y} to {box_y + BOX - 1} "
          f"({region_of(box_x + BOX // 2, box_y + BOX // 2)}), {share} of {total} "
          f"({100 * share / max(total, 1):.0f} %)")
    per_iteration = []
    for number in window:
        inside = sum(grids[number][i][j] for i in range(box_x, box_x + BOX) for j in range(box_y, box_y + BOX))
        whole = sum(map(sum, grids[number]))
        per_iteration.append((number, inside, whole))
    step = max(1, len(per_iteration) // 8)
    print("  iteration: overuse in box / whole device")
    print("  " + "  ".join(f"{number}: {inside}/{whole}" for number, inside, whole in per_iteration[::step]))

    units = collections.Counter()
    kinds = collections.Counter()
    for i in range(box_x, box_x + BOX):
        for j in range(box_y, box_y + BOX):
            for cell, kind in tiles.get((i, j), []):
                units[unit_of(cell, args.depth)] += 1
                kinds[kind] += 1
    print(f"  cells placed in the box: {sum(units.values())} ("
          + ", ".join(f"{kind} {n}" for kind, n in kinds.most_common()) + ")")
    for name, count in units.most_common(args.top):
        print(f"    {count:5d} {name}")

    # WIRE TYPES
    wire_types = collections.Counter()
    for number in window:
        wire_types.update(types[number])
    print()
    print("overused wires by wire type, summed over the window:")
    for name, count in wire_types.most_common(args.top):
        print(f"  {count:8d} {name}")

    # NETS
    summed = collections.Counter()
    persistence = collections.Counter()
    for number in window:
        summed.update(nets[number])
        persistence.update(nets[number].keys())
    ranked = [name for name, _ in summed.most_common(args.top)]
    ranked += [name for name, _ in persistence.most_common(args.top) if name not in ranked]
    candidates = list(dict.fromkeys(ranked + [name for name, _ in summed.most_common(400)]))
    extent = {}
    if args.netlist:
        locations = {}
        for x, y, cell, _ in cells:
            locations.setdefault(PLACEMENT_SUFFIX.sub("", cell), (x, y))
        extent = read_netlist(args.netlist, candidates, locations)
    print()
    print(f"nets with the most overused wires in the window (overuse summed, iterations with overuse of {len(window)})")
    for name in ranked:
        line = f"  {summed[name]:7d} {persistence[name]:5d}  {name}"
        if args.netlist:
            entry = extent.get(name)
            if entry is None:
                line += "  (not in the netlist)"
            else:
                box = entry["box"]
                where = f"X {box[0]}..{box[2]} Y {box[1]}..{box[3]}" if box else "not placed"
                line += f"  sinks {entry['sinks']}, {where}"
        print(line)

    # Without per-wire net data, a net is taken to pass a tile when the tile
    # lies inside the box of its placed pins
    if args.netlist:
        print()
        print("overused nets whose placed pins enclose each persistent tile (overuse summed in the window)")
        for _, _, x, y in hot:
            passing = [name for name in candidates if extent.get(name) and extent[name]["box"]
                       and extent[name]["box"][0] <= x <= extent[name]["box"][2]
                       and extent[name]["box"][1] <= y <= extent[name]["box"][3]]
            units = collections.Counter()
            for name in passing:
                units[unit_of(name, args.depth)] += summed[name]
            print(f"  ({x}, {y}): " + (", ".join(f"{unit} {value}" for unit, value in units.most_common(4))
                                      or "no listed net"))
            for name in passing[:3]:
                print(f"      {summed[name]:5d} {name} (sinks {extent[name]['sinks']})")

    # PICTURE
    if args.picture:
        peak = max(max(column) for column in heat) or 1
        pixels = bytearray(width * SCALE * height * SCALE * 3)
        for x in range(width):
            for y in range(height):
                if heat[x][y]:
                    level = min(1.0, 2 * heat[x][y] / peak)
                    rgb = (255, int(200 * (1 - level)), int(200 * (1 - level)))
                elif (x, y) in tiles:
                    units_here = collections.Counter(colour(cell) for cell, _ in tiles[(x, y)])
                    base = units_here.most_common(1)[0][0]
                    rgb = tuple(255 - (255 - part) // 3 for part in base)
                else:
                    rgb = (255, 255, 255)
                if (x in (box_x - 1, box_x + BOX) and box_y - 1 <= y <= box_y + BOX) or \
                   (y in (box_y - 1, box_y + BOX) and box_x - 1 <= x <= box_x + BOX):
                    rgb = (0, 0, 0)
                for i in range(SCALE):
                    for j in range(SCALE):
                        offset = (((y * SCALE + j) * width * SCALE) + x * SCALE + i) * 3
                        pixels[offset:offset + 3] = bytes(rgb)
        write_png(args.picture, width * SCALE, height * SCALE, pixels)
        print()
        print(f"route_heatmap: picture of iterations {first} to {last} written to {args.picture}")


if __name__ == "__main__":
    main()
