#!/bin/sh
# usage: flow/synth.sh IMAGE OUTDIR   (IMAGE is shipping or upgrade)
set -eu
image=$1
out=$2
mkdir -p "$out"
export TMPDIR=/tmp

case "$image" in
    shipping) retransmit=0 ;;
    upgrade)  retransmit=1 ;;
    *) echo "synth.sh: unknown image $image" >&2; exit 2 ;;
esac
replay_words=${REPLAY_WORDS:-1024}

sources=$(ls rtl/*/*.v | sort | tr '\n' ' ')

yosys -l "$out/synth.log" -q -p "
    read_verilog -DSYNTHESIS $sources
    chparam -set RETRANSMIT $retransmit -set REPLAY_WORDS $replay_words linecard_top
    synth_ecp5 -top linecard_top -json $out/linecard.json
    tee -q -o $out/utilization.txt stat
"

grep -q "LUT4" "$out/utilization.txt"
