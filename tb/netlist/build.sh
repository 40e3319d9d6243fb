#!/bin/sh
# usage: tb/netlist/build.sh IMAGE RETRANSMIT OUTDIR NETLIST_JSON OPT [REPLAY_WORDS]
set -eu
image=$1
retransmit=$2
out=$3
json=$4
opt=$5
replay_words=${6:-1024}
cells=/usr/local/share/yosys/ecp5/cells_sim.v
rm -rf "$out/verilated"
mkdir -p "$out"

# NETLIST AND WRAPPER
TMPDIR=/tmp yosys -q -p "read_json $json; rename linecard_top linecard_netlist; write_verilog -noattr $out/netlist.v"
python3 tb/netlist_wrapper.py --netlist "$json" --retransmit "$retransmit" \
    --output "$out/wrapper.v" tb/tb_top.sv $(ls tb/tests/*.svh | sort)

# yosys declares DP16KD as a blackbox only, so its cell models are used
# without that module and tb/netlist/DP16KD.v stands in
awk '/^\(\* blackbox \*\)$/ { held = $0; next } /^module DP16KD\(/ { skip = 1; held = "" }
    { if (held != "") print held; held = "" } !skip { print } /^endmodule/ { skip = 0 }' \
    "$cells" > "$out/cells_sim.v"
! grep -q "^module DP16KD" "$out/cells_sim.v"

# VERILATE AND COMPILE
start=$(date +%s)
prims=$(ls sim/ecp5/*.v | grep -v "sim/ecp5/DP16KD.v" | sort)
verilator --cc --exe --main --timing -O3 --x-assign fast --x-initial unique --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -GRETRANSMIT="$retransmit" -GREPLAY_WORDS="$replay_words" \
    --top-module tb_top -Itb -I/usr/local/share/yosys/ecp5 -Mdir "$out/verilated" -o tb_top \
    -CFLAGS "-O1 -std=c++17 -I$(pwd)/model/include" \
    tb/tb_top.sv "$out/wrapper.v" "$out/netlist.v" "$out/cells_sim.v" \
    $prims tb/netlist/DP16KD.v tb/netlist/tbuf.v $(ls tb/*.cpp | sort) \
    model/src/coding.cpp model/src/endpoint.cpp model/src/channel.cpp > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; exit 1; }
sh tb/reuse_objects.sh "$out/verilated" "$out/obj" >> "$out/build.log"
jobs=""
case "${MAKEFLAGS:-}" in *jobserver*) ;; *) jobs=-j${TB_BUILD_JOBS:-2} ;; esac
make -C "$out/obj" -f Vtb_top.mk $jobs OPT_FAST="$opt" OPT_SLOW="$opt" >> "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; exit 1; }
test -x "$out/obj/tb_top"
echo "netlist $image: built in $(( $(date +%s) - start )) s"
