#!/bin/sh
# usage: flow/crossing_selftest.sh OUTDIR
# The crossing check must fail on a capture through deep logic and pass on a
# registered crossing whose deep logic only reaches an asynchronous reset. It
# must fail on a Gray count from a fast clock whose bits arrive later than the
# fast period but within the slow one, also where the synchronizer mixes in a
# value of its own clock, pass on the same count placed close to its
# synchronizer, and refuse a crossing whose launching flop it cannot trace,
# whose netlist disagrees with the clock that the report names, or that the
# report does not time at all.
# CROSSING_CHECK names another copy of the check to run instead.
set -u
out=${1:-build/crossing}
check=${CROSSING_CHECK:-flow/crossing_check.py}
cases=tests/cases/crossing
mkdir -p "$out"
status=0

synthesize() {
    if ! yosys -q -p "read_verilog $3 $cases/$1.v; synth_ecp5 -nodsp -top $1 -json $out/$2.json" \
            > "$out/$2.synth.log" 2>&1; then
        echo "crossing_selftest: synthesis of the $2 case failed"
        exit 1
    fi
}

# The static placer can stall on a small case, so each route has a time limit
route() {
    FLOORPLAN=$4 timeout 300 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$2.json" \
        --lpf $cases/$1.lpf --lpf-allow-unconstrained --placer static --seed 1 \
        --timing-allow-fail --report "$out/$3.report.json" --detailed-timing-report \
        ${4:+--pre-place flow/floorplan.py} --log "$out/$3.log" > /dev/null 2>&1
    if ! grep -q "Routing complete" "$out/$3.log"; then
        echo "crossing_selftest: the $3 case did not route"
        exit 1
    fi
}

# Runs the check on a case and compares its exit status with the one expected
judge() {
    rc=0
    python3 "$check" "$out/$2.report.json" "$out/$1.json" $4 \
        --output "$out/$2.crossings.txt" > "$out/$2.check.log" 2>&1 || rc=$?
    echo "crossing_selftest: $2 case: exit $rc"
    sed 's/^/    /' "$out/$2.check.log"
    if [ "$rc" -ne "$3" ]; then status=1; fi
}

# DEEP CAPTURE
synthesize crossing_pair good ""
synthesize crossing_pair bad -DCROSSING_BAD
for case in good bad; do
    route crossing_pair $case $case ""
done
judge good good 0 "--period clk_a=20.0 --period clk_b=5.0"
if ! grep -q "^reset assertion into posedge clk_b" "$out/good.crossings.txt"; then
    echo "crossing_selftest: the good case shows no reset assertion into clk_b"
    status=1
fi
judge bad bad 1 "--period clk_a=20.0 --period clk_b=5.0"

# FAST GRAY COUNT INTO A SLOW CLOCK
# The same netlist placed twice: its synchronizer beside the count, and in the
# far corner of the device, where the bits arrive in about 8.8 ns
gray_periods="--period clk_fast=6.667 --period clk_slow=11.111"
synthesize gray_pair gray ""
for placement in near far; do
    route gray_pair gray gray_$placement $cases/gray_$placement.json
done
judge gray gray_near 0 "$gray_periods"
judge gray gray_far 1 "$gray_periods"
if ! grep -q "exceeds the 6.67 ns bound" "$out/gray_far.check.log"; then
    echo "crossing_selftest: the far Gray count is not held to the 6.67 ns fast period"
    status=1
fi
# Its arrival must stay within the slow period, so that only the launch
# period catches it
far=$(sed -n 's/^data into posedge clk_slow: \([0-9.]*\) ns from posedge clk_fast,.*/\1/p' "$out/gray_far.crossings.txt")
if [ -z "$far" ] || ! awk -v delay="$far" 'BEGIN { exit !(delay > 6.667 && delay < 11.111) }'; then
    echo "crossing_selftest: the far Gray count arrives in '${far}' ns, not between 6.67 and 11.11 ns"
    status=1
fi

# TWO LAUNCHING CLOCKS AT ONE INPUT
# The first stage selects between the count and its own later stage. Placed
# far, the count's arrival must fail on the fast period. Placed with the
# count beside the first stage and the later stage far, only the slow
# clock's own arrivals are long, and those nextpnr times against its period.
synthesize gray_pair gray_select -DGRAY_SELECT
route gray_pair gray_select gray_select_far $cases/gray_far.json
route gray_pair gray_select gray_select_split $cases/gray_select_split.json
judge gray_select gray_select_far 1 "$gray_periods"
if ! grep -q "exceeds the 6.67 ns bound" "$out/gray_select_far.check.log"; then
    echo "crossing_selftest: the far selected Gray count is not held to the 6.67 ns fast period"
    status=1
fi
judge gray_select gray_select_split 0 "$gray_periods"

# UNTRACEABLE LAUNCH
# The Gray flops become a cell type that the check does not know
python3 -c "
import json, sys
netlist = json.load(open(sys.argv[1]))
for cell_name, cell in netlist['modules']['gray_pair']['cells'].items():
    if cell_name.startswith('gray_TRELLIS_FF'):
        cell['type'] = 'UNKNOWN_FF'
json.dump(netlist, open(sys.argv[2], 'w'))
" "$out/gray.json" "$out/gray_unknown.json"
cp "$out/gray_near.report.json" "$out/gray_unknown.report.json"
judge gray_unknown gray_unknown 1 "$gray_periods"
if ! grep -q "launching clock not determined" "$out/gray_unknown.check.log"; then
    echo "crossing_selftest: the untraceable launch was not refused as undetermined"
    status=1
fi

# The Gray flops move to the slow clock, so the netlist no longer agrees
# with the clock that the report names
python3 -c "
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist['modules']['gray_pair']['cells']
slow = cells['seen_TRELLIS_FF_Q']['connections']['CLK']
for cell_name, cell in cells.items():
    if cell_name.startswith('gray_TRELLIS_FF'):
        cell['connections']['CLK'] = slow
json.dump(netlist, open(sys.argv[2], 'w'))
" "$out/gray.json" "$out/gray_moved.json"
cp "$out/gray_near.report.json" "$out/gray_moved.report.json"
judge gray_moved gray_moved 1 "$gray_periods"
if ! grep -q "launching clock not determined" "$out/gray_moved.check.log"; then
    echo "crossing_selftest: the netlist that disagrees with the report was not refused"
    status=1
fi

# One synchronizer output flop takes its input from the Gray count in the
# netlist only, so the netlist holds a crossing that the report does not time
python3 -c "
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist['modules']['gray_pair']['cells']
cells['gray_sync_TRELLIS_FF_Q']['connections']['DI'] = cells['gray_TRELLIS_FF_Q']['connections']['Q']
json.dump(netlist, open(sys.argv[2], 'w'))
" "$out/gray.json" "$out/gray_untimed.json"
cp "$out/gray_near.report.json" "$out/gray_untimed.report.json"
judge gray_untimed gray_untimed 1 "$gray_periods"
if ! grep -q "is timed from its own clock only, but its netlist trace gives posedge clk_fast" \
        "$out/gray_untimed.check.log"; then
    echo "crossing_selftest: the crossing that the report does not time was not found"
    status=1
fi

[ "$status" -eq 0 ] && echo "crossing_selftest: PASS" || echo "crossing_selftest: FAIL"
exit "$status"
