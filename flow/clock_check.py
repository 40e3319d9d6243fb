#!/usr/bin/env python3
"""Check that every edge clock, its ECLKSYNCB and its CLKDIVF sit where the clock plan puts them."""
import json
import re
import sys

# Bank and index of every promoted edge clock
EDGE_CLOCKS = {("txa_eclk", 6, 1), ("txa_eclk", 7, 1), ("rxa_eclk", 7, 0),
               ("txb_eclk", 2, 0), ("txb_eclk", 3, 0), ("rxb_eclk", 3, 1)}

# Sites of the clock cells. nextpnr's packer chooses these from the edge clock
# index and overrides a BEL attribute on ECLKSYNCB, so they are checked here.
CLOCK_SITES = {
    "clocks.txa_bridge": "X0/Y46/ECLKBRIDGECS1", "clocks.txa_sync": "X0/Y46/BRGECLKSYNC1",
    "clocks.txa_div": "X0/Y46/CLKDIV1", "clocks.rxa_sync": "X0/Y46/ECLKSYNC0_BK7",
    "clocks.rxa_div": "X0/Y46/CLKDIV0",
    "clocks.txb_bridge": "X126/Y46/ECLKBRIDGECS0", "clocks.txb_sync": "X126/Y46/BRGECLKSYNC0",
    "clocks.txb_div": "X126/Y46/CLKDIV0", "clocks.rxb_sync": "X126/Y47/ECLKSYNC1_BK3",
    "clocks.rxb_div": "X126/Y46/CLKDIV1",
    "clocks.core_pll": "X124/Y94/EHXPLL_LR", "clocks.mac_pll": "X1/Y4/EHXPLL_UL",
    "clocks.txa_pll": "X2/Y94/EHXPLL_LL", "clocks.txb_pll": "X125/Y4/EHXPLL_UR",
}

PROMOTED = re.compile(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_check.py PACK_LOG PACKED_JSON")
    errors = []
    with open(sys.argv[1]) as handle:
        found = {(m.group(1), int(m.group(2)), int(m.group(3))) for m in map(PROMOTED.search, handle) if m}
    for name, bank, index in sorted(EDGE_CLOCKS - found):
        errors.append(f"edge clock {name} not promoted to bank {bank} ECLK{index}")
    for name, bank, index in sorted(found - EDGE_CLOCKS):
        errors.append(f"edge clock {name} promoted to bank {bank} ECLK{index}, outside the clock plan")
    with open(sys.argv[2]) as handle:
        netlist = json.load(handle)
    cells = {}
    for module in netlist["modules"].values():
        cells.update(module.get("cells", {}))
    for name, site in sorted(CLOCK_SITES.items()):
        if name not in cells:
            errors.append(f"clock cell {name} not found")
            continue
        bel = cells[name].get("attributes", {}).get("BEL")
        if bel != site:
            errors.append(f"clock cell {name} at {bel}, the clock plan puts it at {site}")
    for error in errors:
        print(f"clock_check: {error}")
    print(f"clock_check: {len(found)} edge clocks, {len(CLOCK_SITES)} clock cells checked, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
