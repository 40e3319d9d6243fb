#!/bin/sh
# usage: flow/ebr_selftest.sh OUTDIR
# The EBRs of tests/cases/ebr must stay on the sites that flow/ebr_place.py
# binds, and flow/ebr_check.py must fail the same case placed freely, a
# placement with an EBR that no rule names, and a missing or broken input.
# Plane B's transmit FIFO must take row 46.
set -u
out=${1:-build/ebr_selftest}
case=tests/cases/ebr
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.check
status=0

expect() {
    # expect EXIT LABEL TEXT: the last check must have exited with EXIT and printed TEXT
    if [ "$rc" -eq "$1" ] && grep -q "$3" "$out/$2.check"; then
        echo "ebr_selftest: $2: exit $rc as expected"
    else
        echo "ebr_selftest: $2: exit $rc, expected $1 with '$3'"
        sed 's/^/    /' "$out/$2.check"
        status=1
    fi
}

# SYNTHESIS
for spare in 0 1; do
    if ! yosys -q -p "read_verilog $case/ebr_case.v; chparam -set SPARE $spare ebr_case; synth_ecp5 -top ebr_case -json $out/case$spare.json" \
            > "$out/synth$spare.log" 2>&1; then
        echo "ebr_selftest: synthesis failed, see $out/synth$spare.log"
        exit 1
    fi
done

# PLACE
place() {
    # place NETLIST NAME [SCRIPT]
    PLACEMENT_CSV=$out/$2.placement.csv EBR_ASSIGNMENT=$out/$2.assignment.csv nextpnr-ecp5 --85k \
        --package CABGA381 --speed 8 --json "$1" --placer static --seed 1 ${3:+--pre-place "$3"} \
        --pre-route flow/dump_placement.py --log "$out/$2.log" > "$out/$2.out" 2>&1
}
place "$out/case0.json" bound flow/ebr_place.py || { echo "ebr_selftest: placement with bound EBRs failed"; exit 1; }
place "$out/case0.json" free || { echo "ebr_selftest: free placement failed"; exit 1; }

# An EBR under no rule must stop the placement before it starts
if place "$out/case1.json" spare flow/ebr_place.py; then
    echo "ebr_selftest: spare: placed although spare.table_ram matches no rule"
    status=1
elif grep -q "no placement rule for EBR spare.table_ram" "$out/spare.out"; then
    echo "ebr_selftest: spare: placement refused as expected"
else
    echo "ebr_selftest: spare: placement failed for another reason, see $out/spare.out"
    status=1
fi

# CHECK
check() {
    # check LABEL PLACEMENT ASSIGNMENT
    rc=0
    python3 flow/ebr_check.py "$2" "$3" > "$out/$1.check" 2>&1 || rc=$?
}
check bound "$out/bound.placement.csv" "$out/bound.assignment.csv"
expect 0 bound "14 EBRs placed, 14 assigned, 0 moved"

check free "$out/free.placement.csv" "$out/bound.assignment.csv"
expect 1 free "moved from"

sed 's/^queue\.buffer\.odd_bank\.part\[2\]/queue.spare_bank.part[2]/; s/,queue\.buffer\.odd_bank\.part\[2\]/,queue.spare_bank.part[2]/' \
    "$out/bound.placement.csv" > "$out/unmatched.placement.csv"
sed 's/^queue\.buffer\.odd_bank\.part\[2\]/queue.spare_bank.part[2]/' "$out/bound.assignment.csv" > "$out/unmatched.assignment.csv"
check unmatched "$out/unmatched.placement.csv" "$out/unmatched.assignment.csv"
expect 1 unmatched "queue.spare_bank.part\[2\].ram.mem.0.0 matches no placement rule"

check missing "$out/absent.placement.csv" "$out/bound.assignment.csv"
expect 2 missing "is missing"

sed '3s/,[^,]*$//' "$out/bound.placement.csv" > "$out/short.placement.csv"
check short "$out/short.placement.csv" "$out/bound.assignment.csv"
expect 2 short "cannot parse"

# PLANE B TRANSMIT ROW
# The four EBRs of plane B's transmit FIFO must share row 46 within four EBR
# columns of the edge, ahead of the receive FIFO. The names are those of the
# synthesized line card.
rc=0
python3 - > "$out/rows.check" 2>&1 <<'PY' || rc=$?
import sys
sys.path.insert(0, "flow")
from ebr_place import assign
names = [f"rx_lanes_b.cdc.inferred.mem.0.{n}" for n in range(2)]
names += [f"tx_lanes_b.cdc.block_ram.blocks[{n}].ram" for n in range(4)]
transmit = sorted((x, y) for name, (_, x, y) in assign(names).items() if name.startswith("tx_lanes_b."))
print("plane B transmit FIFO at " + " ".join(f"({x},{y})" for x, y in transmit))
columns = [x for x, _ in transmit]
if {y for _, y in transmit} != {46} or max(columns) - min(columns) > 6:
    sys.exit("plane B transmit FIFO not kept in row 46")
print("plane B transmit FIFO in row 46")
PY
expect 0 rows "transmit FIFO in row 46"

[ "$status" -eq 0 ] && echo "ebr_selftest: PASS" || echo "ebr_selftest: FAIL"
exit "$status"
