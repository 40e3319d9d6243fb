#!/bin/sh
# Out-of-context synthesis, placement and routing of mgmt_top and plane_failover.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/mgmt/ooc"
seed="${SEED:-1}"
mkdir -p "$build"
cd "$root"
export TMPDIR=/tmp

# SYNTHESIS
common="rtl/common/sync_level.v"
mgmt="rtl/mgmt/mgmt_top.v rtl/mgmt/spi_slave.v rtl/mgmt/reg_hub.v rtl/mgmt/reg_bridge.v"
mgmt="$mgmt rtl/mgmt/clock_monitor.v rtl/mgmt/mdio_master.v rtl/mgmt/lane_copy.v"

yosys -q -l "$build/mgmt_top_synth.log" \
    -p "read_verilog -DSYNTHESIS $common $mgmt" \
    -p "synth_ecp5 -top mgmt_top -json $build/mgmt_top.json" \
    -p "tee -q -o $build/mgmt_top_stat.txt stat"

yosys -q -l "$build/plane_failover_synth.log" \
    -p "read_verilog -DSYNTHESIS $common rtl/mgmt/plane_failover.v" \
    -p "synth_ecp5 -top plane_failover -json $build/plane_failover.json" \
    -p "tee -q -o $build/plane_failover_stat.txt stat"

# PLACE AND ROUTE
# Targets are a third above each clock: mgmt 50, core 90, gtx and rxc 125,
# lanes 150 MHz. Domain clocks enter mgmt_top as bits of dom_clk.
cat > "$build/mgmt_top_clocks.py" <<'PY'
ctx.addClock("mgmt_clk", 67)
ctx.addClock("dom_clk[1]", 120)
for bit in range(2, 7):
    ctx.addClock(f"dom_clk[{bit}]", 167)
for bit in range(7, 11):
    ctx.addClock(f"dom_clk[{bit}]", 200)
PY

cat > "$build/plane_failover_clocks.py" <<'PY'
ctx.addClock("core_clk", 120)
PY

for unit in mgmt_top plane_failover; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$build/$unit.json" --pre-pack "$build/${unit}_clocks.py" \
        --placer static --seed "$seed" --timing-allow-fail \
        --report "$build/${unit}_report.json" -l "$build/${unit}_pnr.log" -q
done

# RESULTS
python3 - "$build" <<'PY'
import json
import sys

build = sys.argv[1]
targets = {
    "mgmt_top": {"mgmt_clk": 67.0, "dom_clk[1]": 120.0, "dom_clk[2]": 167.0, "dom_clk[3]": 167.0,
                 "dom_clk[4]": 167.0, "dom_clk[5]": 167.0, "dom_clk[6]": 167.0, "dom_clk[7]": 200.0,
                 "dom_clk[8]": 200.0, "dom_clk[9]": 200.0, "dom_clk[10]": 200.0},
    "plane_failover": {"core_clk": 120.0},
}
missed = []
for unit, clocks in targets.items():
    with open(f"{build}/{unit}_report.json") as handle:
        report = json.load(handle)
    fmax = {name.replace("$glbnet$", ""): figures for name, figures in report.get("fmax", {}).items()}
    if not fmax:
        sys.exit(f"ooc_mgmt: no fmax section in the {unit} report")
    for clock, target in clocks.items():
        if clock not in fmax:
            sys.exit(f"ooc_mgmt: clock {clock} missing from the {unit} report")
        achieved = fmax[clock]["achieved"]
        status = "met" if achieved >= target else "MISSED"
        print(f"{unit} {clock}: {achieved:.1f} MHz against {target:.0f} MHz, {status}")
        if achieved < target:
            missed.append(f"{unit} {clock}")
    used = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if cell not in used:
            sys.exit(f"ooc_mgmt: {cell} missing from the {unit} utilization")
        print(f"{unit} {cell}: {used[cell]['used']}")
if missed:
    sys.exit("ooc_mgmt: timing target missed for " + ", ".join(missed))
PY
