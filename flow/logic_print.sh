#!/bin/sh
# usage: flow/logic_print.sh SOURCE_ROOT OUTDIR [TOP [PARAMETERS]]
# Prints a digest of the elaborated logic of TOP under SOURCE_ROOT/rtl with
# the constraint file. Source positions and the names yosys derives from them
# are left out, so moved lines and comments keep the digest, and any change
# of a cell, connection, parameter, initial value or pin constraint changes it.
# The names and the order that yosys gives its own objects depend on every
# file it reads, upgrade-only modules and dead logic included, so
# flow/logic_canon.py labels the netlist by its structure and public names.
set -eu
root=$1
out=$2
top=${3:-linecard_top}
parameters=${4:-"-set RETRANSMIT 0"}
mkdir -p "$out"
# yosys runs in SOURCE_ROOT, so the output folder is taken as an absolute path
out=$(cd "$out" && pwd)

sources=$(cd "$root" && ls rtl/*/*.v | sort | tr '\n' ' ')
( cd "$root" && TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "
    read_verilog -DSYNTHESIS $sources
    chparam $parameters $top
    hierarchy -top $top
    proc
    flatten
    opt_clean -purge
    attrmap -remove src
    rename -hide w:*\$func\$*
    rename -enumerate
    write_json $out/logic.json
" ) > /dev/null 2> "$out/elaborate.err" || { tail -20 "$out/elaborate.err" >&2; exit 1; }

grep -q '"modules"' "$out/logic.json"
grep -v -E '"(src|hdlname)":' "$out/logic.json" > "$out/logic.stripped.json"
if grep -q "\.v:[0-9]" "$out/logic.stripped.json"; then
    echo "logic_print: a source position is left in $out/logic.stripped.json" >&2
    exit 1
fi
lpf=$root/constraints/linecard.lpf
[ -f "$lpf" ] || lpf=/dev/null
python3 "$(dirname "$0")/logic_canon.py" "$out/logic.json" "$top" "$lpf"
