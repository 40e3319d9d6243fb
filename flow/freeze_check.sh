#!/bin/sh
# usage: flow/freeze_check.sh FREEZE_FILE SOURCE_ROOT OUTDIR [TOP]
# Compares the digest of the shipping image's elaborated logic and pin
# constraints under SOURCE_ROOT (flow/logic_print.sh) with the one in
# FREEZE_FILE. The digest depends on the yosys version that wrote it, so a
# different version fails instead of comparing unlike digests.
set -u
freeze=$1
root=$2
out=$3
top=${4:-linecard_top}

[ -f "$freeze" ] || { echo "freeze_check: no freeze file $freeze, the shipping image is not frozen"; exit 1; }
frozen_commit=$(awk '$1 == "commit" { print $2 }' "$freeze")
frozen_digest=$(awk '$1 == "digest" { print $2 }' "$freeze")
frozen_yosys=$(sed -n 's/^yosys //p' "$freeze")
if [ -z "$frozen_commit" ] || [ -z "$frozen_digest" ] || [ -z "$frozen_yosys" ]; then
    echo "freeze_check: $freeze lacks a commit, digest or yosys line"; exit 1
fi

yosys_here=$(yosys -V) || { echo "freeze_check: yosys did not run"; exit 1; }
if [ "$yosys_here" != "$frozen_yosys" ]; then
    echo "freeze_check: $freeze was written by $frozen_yosys, this is $yosys_here"; exit 1
fi

digest=$(sh flow/logic_print.sh "$root" "$out" "$top") || { echo "freeze_check: the shipping image did not elaborate"; exit 1; }
echo "freeze_check: frozen at $frozen_commit: $frozen_digest"
echo "freeze_check: here:                $digest"
if [ "$digest" != "$frozen_digest" ]; then
    echo "freeze_check: the shipping image's logic or pins differ from commit $frozen_commit"; exit 1
fi
echo "freeze_check: PASS"
