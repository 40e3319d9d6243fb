#!/bin/sh
# usage: flow/synth.sh IMAGE OUTDIR   (IMAGE is shipping or upgrade)
set -eu
image=$1
out=$2
mkdir -p "$out"
export TMPDIR=/tmp

# The upgrade image takes the deepened window unless REPLAY_WORDS and
# WINDOW_WORDS say otherwise (1024 and 1024 for the earlier window)
case "$image" in
    shipping) retransmit=0; replay_words=1024 ;;
    upgrade)  retransmit=1; replay_words=${REPLAY_WORDS:-1536} ;;
    *) echo "synth.sh: unknown image $image" >&2; exit 2 ;;
esac
if [ "$replay_words" -gt 1024 ]; then
    window_words=${WINDOW_WORDS:-1127}
else
    window_words=${WINDOW_WORDS:-$replay_words}
fi

sources=$(ls rtl/*/*.v | sort | tr '\n' ' ')

yosys -l "$out/synth.log" -q -p "
    read_verilog -DSYNTHESIS $sources
    chparam -set RETRANSMIT $retransmit -set REPLAY_WORDS $replay_words -set WINDOW_WORDS $window_words linecard_top
    synth_ecp5 -top linecard_top -json $out/linecard.json
    tee -q -o $out/utilization.txt stat
"

grep -q "LUT4" "$out/utilization.txt"
