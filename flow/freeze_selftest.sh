#!/bin/sh
# usage: flow/freeze_selftest.sh OUTDIR
# The freeze check on the small case of tests/cases/freeze: a freeze file of
# the unchanged case must pass, and a changed constraint, a changed cell, a freeze
# file from another yosys and a missing freeze file must each fail.
set -u
out=${1:-build/freeze_selftest}
case_dir=tests/cases/freeze
rm -rf "$out"
mkdir -p "$out"

digest=$(sh flow/logic_print.sh "$case_dir" "$out/base" demo_top) || {
    echo "freeze_selftest: the unchanged case did not elaborate"; exit 1; }
printf 'commit 0000000000000000000000000000000000000000\ndigest %s\nyosys %s\n' "$digest" "$(yosys -V)" > "$out/freeze.txt"
sed 's/^yosys .*/yosys Yosys 0.0/' "$out/freeze.txt" > "$out/freeze_other_yosys.txt"

make_copy() {
    mkdir -p "$out/$1"
    cp -r "$case_dir/rtl" "$case_dir/constraints" "$out/$1/"
}
make_copy pin
sed -i 's/90 MHZ/125 MHZ/' "$out/pin/constraints/linecard.lpf"
make_copy cell
sed -i 's/8.h0f/8'"'"'h3f/' "$out/cell/rtl/demo/demo_top.v"
for name in pin cell; do
    if cmp -s "$out/$name/constraints/linecard.lpf" "$case_dir/constraints/linecard.lpf" &&
       cmp -s "$out/$name/rtl/demo/demo_top.v" "$case_dir/rtl/demo/demo_top.v"; then
        echo "freeze_selftest: the $name edit changed nothing"; exit 1
    fi
done

status=0
expect() {
    want=$1; shift
    name=$1; shift
    sh flow/freeze_check.sh "$@" > "$out/$name.out" 2>&1
    rc=$?
    if [ "$want" = pass ] && [ $rc -eq 0 ]; then result=pass
    elif [ "$want" = fail ] && [ $rc -ne 0 ]; then result=fail
    else result=wrong; status=1; fi
    echo "freeze_selftest: $name exit $rc (expected $want)"
}
expect pass unchanged "$out/freeze.txt" "$case_dir" "$out/unchanged" demo_top
expect fail pin "$out/freeze.txt" "$out/pin" "$out/pin/out" demo_top
expect fail cell "$out/freeze.txt" "$out/cell" "$out/cell/out" demo_top
expect fail other_yosys "$out/freeze_other_yosys.txt" "$case_dir" "$out/other" demo_top
expect fail missing "$out/no_such_freeze.txt" "$case_dir" "$out/missing" demo_top

for name in pin cell; do
    grep -q "differ from commit" "$out/$name.out" || { echo "freeze_selftest: $name failed for another reason"; status=1; }
done
grep -q "was written by Yosys 0.0" "$out/other_yosys.out" || { echo "freeze_selftest: other_yosys failed for another reason"; status=1; }
grep -q "is not frozen" "$out/missing.out" || { echo "freeze_selftest: missing failed for another reason"; status=1; }

[ "$status" -eq 0 ] && echo "freeze_selftest: PASS" || echo "freeze_selftest: FAIL"
exit "$status"
