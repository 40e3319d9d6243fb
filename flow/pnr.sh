#!/bin/sh
# usage: flow/pnr.sh NETLIST OUTDIR SEED
set -eu
netlist=$1
out=$2
seed=$3
mkdir -p "$out"

export PLACEMENT_CSV="$out/placement.csv"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf constraints/linecard.lpf \
    --placer static --router router2 --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --pre-route flow/dump_placement.py \
    --textcfg "$out/linecard.config" \
    --log "$out/pnr.log" || status=$?

# The picture is drawn for a failed run too, since it shows where the failure sits
python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png"
[ "$status" -eq 0 ] || exit "$status"
ecppack --compress "$out/linecard.config" "$out/linecard.bit"
