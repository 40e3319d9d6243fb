#!/bin/sh
# Usage: sh tests/queue/free_list_check.sh BUILD_DIR
set -u
build=${1:?build directory}
mkdir -p "$build" || exit 2
for tool in iverilog vvp sed grep; do
    command -v "$tool" >/dev/null 2>&1 || { echo "free_list_check: FAIL, $tool not found"; exit 2; }
done

# The free list as built must match the unsplit list in every cycle
iverilog -g2012 -o "$build/free_list" tests/queue/free_list_bench.v rtl/queue/queue_free_list.v rtl/queue/queue_ram.v \
    || { echo "free_list_check: FAIL, compile"; exit 1; }
vvp -n "$build/free_list" > "$build/free_list.out" 2>&1
if grep -q "ERROR" "$build/free_list.out" || ! grep -q "free_list_bench: PASS" "$build/free_list.out"; then
    echo "free_list_check: FAIL, see $build/free_list.out"; exit 1
fi

# A copy that forgets the forwarded ring index must be caught
sed 's/out_page\[out_read + {1.b0, pop}\]/out_page[out_read]/' rtl/queue/queue_free_list.v > "$build/free_list_bad.v"
if cmp -s rtl/queue/queue_free_list.v "$build/free_list_bad.v"; then
    echo "free_list_check: FAIL, the planted fault found no line"; exit 1
fi
iverilog -g2012 -o "$build/free_list_bad" tests/queue/free_list_bench.v "$build/free_list_bad.v" rtl/queue/queue_ram.v \
    || { echo "free_list_check: FAIL, compile of the planted copy"; exit 1; }
vvp -n "$build/free_list_bad" > "$build/free_list_bad.out" 2>&1
grep -q "ERROR" "$build/free_list_bad.out" || { echo "free_list_check: FAIL, the planted fault passed"; exit 1; }

echo "free_list_check: PASS"
