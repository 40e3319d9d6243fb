#!/bin/sh
# Out-of-context synthesis, placement and routing of link_tx_lanes.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
seeds="${SEEDS:-${SEED:-1}}"
retransmit="${RETRANSMIT:-1}"
build="$root/build/lane_tx/ooc"
mkdir -p "$build"
cd "$root"
export TMPDIR="${TMPDIR:-/tmp}"

# SYNTHESIS
# nextpnr places ODDRX2F only beside a top-level pad, which an out-of-context
# run does not have. It is swapped for a fabric stand-in with four flops on
# SCLK, so the paths into the DDR register are still timed.
cat > "$build/ooc_oddrx2f.v" <<'V'
module ooc_oddrx2f #(parameter GSR = "ENABLED")
    (input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3, output Q);
  reg [3:0] held;
  always @(posedge SCLK) held <= {D3, D2, D1, D0};
  assign Q = ^held;
endmodule
V

# chparam leaves the top under a derived name, and synth_ecp5 -top after
# hierarchy -chparam fails an assertion in this yosys, so the derived top is
# renamed back before synthesis.
yosys -q -l "$build/yosys.log" -p "
    read_verilog -DSYNTHESIS rtl/common/async_fifo.v rtl/common/sync_level.v
    read_verilog -DSYNTHESIS rtl/lane/link_tx_lanes.v rtl/lane/tx_word_builder.v rtl/lane/tx_crc32_groups.v
    read_verilog -DSYNTHESIS rtl/lane/lane_tx.v rtl/lane/tx_regs.v
    chparam -set RETRANSMIT $retransmit link_tx_lanes
    hierarchy -auto-top
    rename -top link_tx_lanes
    read_verilog $build/ooc_oddrx2f.v
    chtype -map ODDRX2F ooc_oddrx2f
    synth_ecp5 -top link_tx_lanes
    tee -q -o $build/utilisation.txt stat
    write_json $build/link_tx_lanes.json"

# LANE COPIES
# Every lane must keep its own flip-flops for the schedule, and yosys merges
# identical flip-flops unless told not to
python3 - "$build/link_tx_lanes.json" <<'PY'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["link_tx_lanes"]
flop_outputs = {bit for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF"
                for bit in cell["connections"]["Q"] if isinstance(bit, int)}
copies = ["take", "chunk_first", "fill_select", "load"]
merged = []
for name in copies:
    lanes = []
    for lane in range(8):
        net = module["netnames"].get(f"lanes[{lane}].transmitter.{name}")
        if net is None:
            sys.exit(f"ooc_lane_tx: lanes[{lane}].transmitter.{name} missing from the netlist")
        lanes.append(net["bits"])
    for index in range(len(lanes[0])):
        bits = {lane_bits[index] for lane_bits in lanes}
        if len(bits) != 8 or not bits <= flop_outputs:
            merged.append(f"{name}[{index}]")
if merged:
    sys.exit("ooc_lane_tx: schedule copies merged: " + ", ".join(merged))
print(f"schedule copies: {len(copies)} signals, one flip-flop per bit in each of the 8 lanes")
PY

# PLACE AND ROUTE
# One netlist, every seed side by side. Targets are a third above the
# clocks: tx_clk 150 MHz, core_clk 90 MHz.
cat > "$build/clocks.py" <<PY
ctx.addClock("tx_clk", 200)
ctx.addClock("core_clk", 120)
PY

for seed in $seeds; do
    mkdir -p "$build/seed$seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$build/link_tx_lanes.json" --pre-pack "$build/clocks.py" \
        --placer static --seed "$seed" --timing-allow-fail \
        --report "$build/seed$seed/report.json" -l "$build/seed$seed/nextpnr.log" -q &
done
wait

# RESULTS
status=0
for seed in $seeds; do
python3 - "$build/seed$seed" "$seed" <<'PY' || status=1
import json, re, sys
build, seed = sys.argv[1], sys.argv[2]
targets = {"tx_clk": 200.0, "core_clk": 120.0}
try:
    with open(f"{build}/report.json") as f:
        report = json.load(f)
except (OSError, ValueError) as error:
    sys.exit(f"ooc_lane_tx: seed {seed}: no nextpnr report ({error})")
fmax = report.get("fmax")
if not fmax:
    sys.exit(f"ooc_lane_tx: seed {seed}: no fmax section in the nextpnr report")
missed = []
for clock, target in targets.items():
    found = [v for k, v in fmax.items() if re.fullmatch(rf"{clock}(\$.*)?", k)]
    if not found:
        sys.exit(f"ooc_lane_tx: seed {seed}: clock {clock} missing from the nextpnr report")
    achieved = min(entry["achieved"] for entry in found)
    status = "met" if achieved >= target else "MISSED"
    print(f"seed {seed} {clock}: {achieved:.1f} MHz against {target:.0f} MHz, {status}")
    if achieved < target:
        missed.append(clock)
util = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    if cell not in util:
        sys.exit(f"ooc_lane_tx: seed {seed}: {cell} missing from the utilisation report")
    print(f"seed {seed} {cell}: {util[cell]['used']}")
if missed:
    sys.exit(f"ooc_lane_tx: seed {seed}: timing target missed for " + ", ".join(missed))
PY
done
exit $status
