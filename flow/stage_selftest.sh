#!/bin/sh
# usage: flow/stage_selftest.sh WORKDIR
set -eu
work=$1
rm -rf "$work"
mkdir -p "$work"
stage="python3 ${STAGE_SCRIPT:-flow/stage.py}"
fail() { echo "stage_selftest: $1"; exit 1; }

# A finished stage is kept, a changed input reruns it
echo one > "$work/input"
$stage "$work/a.stamp" --out "$work/a.out" "$work/input" -- sh -c "cat $work/input >> $work/a.out"
$stage "$work/a.stamp" --out "$work/a.out" "$work/input" -- sh -c "cat $work/input >> $work/a.out"
[ "$(wc -l < "$work/a.out")" -eq 1 ] || fail "an unchanged stage ran again"
touch "$work/input"
$stage "$work/a.stamp" --out "$work/a.out" "$work/input" -- sh -c "cat $work/input >> $work/a.out"
[ "$(wc -l < "$work/a.out")" -eq 1 ] || fail "a new date alone ran the stage again"
echo two > "$work/input"
$stage "$work/a.stamp" --out "$work/a.out" "$work/input" -- sh -c "cat $work/input >> $work/a.out"
[ "$(wc -l < "$work/a.out")" -eq 2 ] || fail "a changed input did not run the stage again"

# A failing stage is not kept, unless its status is part of its result
if $stage "$work/b.stamp" "$work/input" -- sh -c "echo x >> $work/b.out; exit 3"; then fail "a failing stage passed"; fi
[ ! -f "$work/b.stamp" ] || fail "a failing stage was stamped"
$stage "$work/c.stamp" --keep-status "$work/input" -- sh -c "echo x >> $work/c.out; exit 3"
$stage "$work/c.stamp" --keep-status "$work/input" -- sh -c "echo x >> $work/c.out; exit 3" > "$work/c.log"
grep -q "exit status 3 kept" "$work/c.log" || fail "a recorded status was not kept"
[ "$(wc -l < "$work/c.out")" -eq 1 ] || fail "a stage with a recorded status ran again"

# A stage ended by a signal is never kept
if $stage "$work/d.stamp" --keep-status "$work/input" -- sh -c 'kill -TERM $$'; then fail "a stage ended by a signal passed"; fi
[ ! -f "$work/d.stamp" ] || fail "a stage ended by a signal was stamped"
if $stage "$work/e.stamp" "$work/missing" -- true 2> "$work/e.log"; then fail "a missing input passed"; fi
grep -q "missing input" "$work/e.log" || fail "a missing input was not named"
# The test runner keeps a finished test's result for the same binary and seed
if [ -z "${STAGE_SCRIPT:-}" ]; then
    printf '#!/bin/sh\necho run >> %s/runs\necho "tb_top: ${1#+test=} PASS (seed ${2#+seed=}, sim 1.0 us)"\n' "$work" > "$work/tb_top"
    chmod +x "$work/tb_top"
    printf 'test_one 1\ntest_two 2\n' > "$work/list"
    python3 tb/run_tests.py --binary "$work/tb_top" --list "$work/list" --logs "$work/logs" --jobs 1 --resume > /dev/null
    python3 tb/run_tests.py --binary "$work/tb_top" --list "$work/list" --logs "$work/logs" --jobs 1 --resume > "$work/kept.out"
    [ "$(grep -c kept "$work/kept.out")" -eq 2 ] && [ "$(wc -l < "$work/runs")" -eq 2 ] || fail "a finished test ran again"
    printf 'test_two 3\n' > "$work/list"
    python3 tb/run_tests.py --binary "$work/tb_top" --list "$work/list" --logs "$work/logs" --jobs 1 --resume > /dev/null
    [ "$(wc -l < "$work/runs")" -eq 3 ] || fail "a test on a new seed was kept"
    echo "# changed" >> "$work/tb_top"
    python3 tb/run_tests.py --binary "$work/tb_top" --list "$work/list" --logs "$work/logs" --jobs 1 --resume > /dev/null
    [ "$(wc -l < "$work/runs")" -eq 4 ] || fail "a test of a changed binary was kept"
fi
echo "stage_selftest: PASS"
