#!/bin/sh
# usage: flow/crossing_selftest.sh OUTDIR
# The crossing check must fail on a capture through deep logic and pass on a
# registered crossing whose deep logic only reaches an asynchronous reset.
set -u
out=${1:-build/crossing}
mkdir -p "$out"
status=0

for case in good bad; do
    define=""
    [ "$case" = bad ] && define="-DCROSSING_BAD"
    if ! yosys -q -p "read_verilog $define tests/cases/crossing/crossing_pair.v; synth_ecp5 -nodsp -top crossing_pair -json $out/$case.json" \
            > "$out/$case.synth.log" 2>&1; then
        echo "crossing_selftest: synthesis of the $case case failed"
        exit 1
    fi
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$case.json" \
        --lpf tests/cases/crossing/crossing_pair.lpf --lpf-allow-unconstrained --placer static --seed 1 \
        --timing-allow-fail --report "$out/$case.report.json" --detailed-timing-report \
        --log "$out/$case.log" > /dev/null 2>&1
    if ! grep -q "Routing complete" "$out/$case.log"; then
        echo "crossing_selftest: the $case case did not route"
        exit 1
    fi
    rc=0
    python3 flow/crossing_check.py "$out/$case.report.json" "$out/$case.json" --period clk_b=5.0 \
        --output "$out/$case.crossings.txt" > "$out/$case.check.log" 2>&1 || rc=$?
    echo "crossing_selftest: $case case: exit $rc"
    sed 's/^/    /' "$out/$case.check.log"
    if [ "$case" = good ] && [ "$rc" -ne 0 ]; then status=1; fi
    if [ "$case" = bad ] && [ "$rc" -ne 1 ]; then status=1; fi
    if [ "$case" = good ] && ! grep -q "^reset assertion into posedge clk_b" "$out/$case.crossings.txt"; then
        echo "crossing_selftest: the good case shows no reset assertion into clk_b"
        status=1
    fi
done

[ "$status" -eq 0 ] && echo "crossing_selftest: PASS" || echo "crossing_selftest: FAIL"
exit "$status"
