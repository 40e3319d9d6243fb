import os
import re

# EBR SITES
# The LFE5U-85F has its 208 EBRs in four rows of 52, one site per (x, y).
# The pre-place run compares this table with the chip database and stops on
# any difference, and flow/ebr_check.py uses it without nextpnr.
ROWS = (22, 46, 70, 82)
COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
           49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
           96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
CENTRE = 63     # device columns run from 0 to 126
TOP_ROW = 22    # nearest the RGMII pins of banks 0 and 1
INNER = 22      # link cores start this many columns in from the edge


def lower_first(x, y):
    return y == TOP_ROW


def top_first(x, y):
    return y != TOP_ROW


# SITE ORDERS
# Each returns a sort key, and a group takes the free sites in key order
ORDERS = {
    "left": lambda x, y: (lower_first(x, y), x, y),
    "right": lambda x, y: (lower_first(x, y), -x, y),
    "right_row46": lambda x, y: (y != 46, lower_first(x, y), -x, y),
    "left_inner": lambda x, y: (lower_first(x, y), x < INNER, x, y),
    "right_inner": lambda x, y: (lower_first(x, y), x > 126 - INNER, -x, y),
    "centre": lambda x, y: (lower_first(x, y), abs(x - CENTRE), x, y),
    "top_left": lambda x, y: (top_first(x, y), x > CENTRE, abs(x - CENTRE), y),
    "top_right": lambda x, y: (top_first(x, y), x < CENTRE, abs(x - CENTRE), y),
    "nearest_centre": lambda x, y: (abs(x - CENTRE), y, x),
}

# ASSIGNMENT RULES
# First match wins, and groups take their sites in this order. The patterns
# stop at the instance that owns the memory, so added register stages and new
# memory splits inside it keep their rule. A link core's EBRs stay on its own
# side but clear of the edge columns, because the upgrade's replay logic
# packed beside edge EBRs left router2 unable to converge.
# Plane B's transmit FIFO takes row 46 alone, the EBR row nearest its pins
# below the ports' row 22, so that its read address reaches all four EBRs
# within a few columns. Spread over rows 46 to 82, the address was routed 42
# rows to the farthest one.
RULES = (
    ("lanes_a", r"^(rx_lanes_a|tx_lanes_a)\.", "left"),
    ("tx_lanes_b", r"^tx_lanes_b\.", "right_row46"),
    ("lanes_b", r"^rx_lanes_b\.", "right"),
    ("link_a", r"^link_a\.", "left_inner"),
    ("link_b", r"^link_b\.", "right_inner"),
    ("queue_tables", r"^queue\.(free_list|link_table)\.", "centre"),
    ("queue_buffer", r"^queue\.buffer\.", "centre"),
    ("ports_bank0", r"^ports\[[01]\]\.(mac|classify)\.", "top_left"),
    ("ports_bank1", r"^ports\[[23]\]\.(mac|classify)\.", "top_right"),
    ("management", r"^mgmt\.copy\.", "nearest_centre"),
)


class PlacementError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rule_of(name):
    for rule, pattern, _ in RULES:
        if re.search(pattern, name):
            return rule
    return None


def assign(names):
    """Map each EBR cell name to (rule, x, y)."""
    unmatched = sorted(name for name in names if rule_of(name) is None)
    if unmatched:
        raise PlacementError("no placement rule for EBR " + ", ".join(unmatched))

    free = {(x, y) for x in COLUMNS for y in ROWS}
    result = {}
    for rule, _, order in RULES:
        members = sorted((name for name in names if rule_of(name) == rule), key=natural)
        sites = sorted(free, key=lambda site: ORDERS[order](*site))
        if len(members) > len(sites):
            raise PlacementError(f"rule {rule} has {len(members)} EBRs and {len(sites)} free sites")
        for name, site in zip(members, sites):
            result[name] = (rule, site[0], site[1])
            free.discard(site)
    return result


def write_assignment(path, assignment):
    with open(path, "w") as handle:
        handle.write("cell,rule,x,y\n")
        for name in sorted(assignment, key=natural):
            rule, x, y = assignment[name]
            handle.write(f"{name},{rule},{x},{y}\n")


def apply(ctx):
    # Site table against the chip database
    bels = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            bels[(loc.x, loc.y)] = bel
    expected = {(x, y) for x in COLUMNS for y in ROWS}
    if set(bels) != expected:
        raise PlacementError(f"ebr_place: the device has {len(bels)} EBR sites that differ from the table")

    # A plain loop, since nextpnr's cell map iterator cannot feed a comprehension
    cells = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "DP16KD":
            cells[name] = cell
    assignment = assign(list(cells))

    # Bind before the placer starts
    for name, (rule, x, y) in assignment.items():
        cell = cells[name]
        if cell.bel is not None:
            raise PlacementError(f"ebr_place: {name} is already bound to {cell.bel}")
        ctx.bindBel(bels[(x, y)], cell, STRENGTH_USER)

    counts = {}
    for rule, _, _ in assignment.values():
        counts[rule] = counts.get(rule, 0) + 1
    print("ebr_place: " + ", ".join(f"{rule} {counts.get(rule, 0)}" for rule, _, _ in RULES))

    path = os.environ.get("EBR_ASSIGNMENT")
    if path:
        write_assignment(path, assignment)


def print_map(netlist):
    import json
    with open(netlist) as handle:
        design = json.load(handle)
    names = [name for module in design["modules"].values()
             for name, cell in module["cells"].items() if cell["type"] == "DP16KD"]
    assignment = assign(names)
    for rule, _, _ in RULES:
        sites = [(x, y) for member, x, y in assignment.values() if member == rule]
        columns = sorted({x for x, _ in sites})
        rows = sorted({y for _, y in sites})
        print(f"{rule}: {len(sites)} EBRs, columns {' '.join(map(str, columns)) or '-'}, "
              f"rows {' '.join(map(str, rows)) or '-'}")


if "ctx" in globals():
    apply(ctx)
elif __name__ == "__main__":
    import sys
    print_map(sys.argv[1])
