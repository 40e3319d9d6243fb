#!/bin/sh
# usage: flow/freeze_write.sh FREEZE_FILE [COMMIT]
# Writes the freeze file of the shipping image from a clean checkout of
# COMMIT (HEAD by default).
set -eu
freeze=$1
commit=$(git rev-parse "${2:-HEAD}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git archive "$commit" rtl constraints | tar -x -C "$work"
mkdir -p "$work/out"
digest=$(sh flow/logic_print.sh "$work" "$work/out")
{
    echo "# Shipping image freeze, written by flow/freeze_write.sh and checked by make shipping-frozen"
    echo "commit $commit"
    echo "digest $digest"
    echo "yosys $(yosys -V)"
} > "$freeze"
cat "$freeze"
