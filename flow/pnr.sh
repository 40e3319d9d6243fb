#!/bin/sh
# usage: flow/pnr.sh NETLIST OUTDIR SEED
# flow/ebr_place.py binds every EBR to its site before placement, and
# flow/ebr_check.py then fails the run on any EBR that the placer moved.
# PNR_EBR_PLACE= leaves the EBRs to the placer and skips the check.
# PNR_FLOORPLAN=flow/floorplan.py adds the plane regions. Without it the
# rest of the design is placed freely, as in the release runs.
set -eu
netlist=$1
out=$2
seed=$3
ebr_place=${PNR_EBR_PLACE-flow/ebr_place.py}
floorplan=${PNR_FLOORPLAN:-}
mkdir -p "$out"
rm -f "$out/linecard.config" "$out/linecard.bit" "$out/report.json" "$out/placement.csv" \
    "$out/ebr_assignment.csv" "$out/ebr_check.txt"
echo "${floorplan:-none}" > "$out/floorplan"

# PLACE AND ROUTE
# The EBR script goes first, so the regions skip the EBRs it has bound
export PLACEMENT_CSV="$out/placement.csv"
export EBR_ASSIGNMENT="$out/ebr_assignment.csv"
status=0
# A placement that router2 cannot converge keeps it iterating without end,
# so each run has a time limit (PNR_TIME_LIMIT seconds) and a run stopped by
# it counts as not routed
timeout "${PNR_TIME_LIMIT:-3000}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf constraints/linecard.lpf \
    --placer static --router router2 --seed "$seed" \
    ${ebr_place:+--pre-place "$ebr_place"} \
    ${floorplan:+--pre-place "$floorplan"} \
    --report "$out/report.json" --detailed-timing-report \
    --pre-route flow/dump_placement.py \
    --textcfg "$out/linecard.config" \
    --log "$out/pnr.log" || status=$?

# EBR CHECK
if [ -n "$ebr_place" ]; then
    python3 flow/ebr_check.py "$out/placement.csv" "$out/ebr_assignment.csv" > "$out/ebr_check.txt" 2>&1 || status=1
    cat "$out/ebr_check.txt"
else
    echo "ebr_check: not run, the EBRs were placed freely (PNR_EBR_PLACE empty)" | tee "$out/ebr_check.txt"
fi

# The picture is drawn for a failed run too, since it shows where the failure sits
python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png" ${floorplan:+--floorplan}

# PACK
# nextpnr writes the configuration of every routed run, also one that misses
# a clock, so each routed run is packed. The exit status stays nextpnr's,
# or 1 when the EBR check fails.
if [ -f "$out/linecard.config" ]; then
    ecppack --compress "$out/linecard.config" "$out/linecard.bit"
fi
exit "$status"
