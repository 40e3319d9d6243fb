#!/bin/sh
# usage: flow/hold_selftest.sh OUTDIR
# nextpnr-ecp5 must report the hold violations of the chain on a fabric clock
# and none on the same chain on a global clock.
set -u
out=${1:-build/hold}
mkdir -p "$out"
status=0

for case in good bad; do
    define=""
    [ "$case" = bad ] && define="-DHOLD_BAD"
    if ! yosys -q -p "read_verilog $define tests/cases/hold/hold_chain.v; synth_ecp5 -top hold_chain -json $out/$case.json" \
            > "$out/$case.synth.log" 2>&1; then
        echo "hold_selftest: synthesis of the $case case failed"
        exit 1
    fi
    rc=0
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$case.json" \
        --lpf tests/cases/hold/hold_chain.lpf --lpf-allow-unconstrained --placer static --seed 1 \
        --log "$out/$case.log" > /dev/null 2>&1 || rc=$?
    if ! grep -q "Routing complete" "$out/$case.log"; then
        echo "hold_selftest: the $case case did not route"
        exit 1
    fi
    violations=$(grep -oE "[0-9]+ Hold/min time violations" "$out/$case.log" | tail -1 | cut -d' ' -f1)
    echo "hold_selftest: $case case: exit $rc, ${violations:-no} hold violations reported"
    if [ "$case" = good ] && { [ "$rc" -ne 0 ] || [ -n "$violations" ]; }; then status=1; fi
    if [ "$case" = bad ] && { [ "$rc" -eq 0 ] || [ -z "$violations" ]; }; then status=1; fi
done

[ "$status" -eq 0 ] && echo "hold_selftest: PASS" || echo "hold_selftest: FAIL"
exit "$status"
