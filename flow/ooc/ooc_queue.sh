#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/queue/ooc
mkdir -p "$out"
export TMPDIR=/tmp

units=${UNITS:-chan_queue classifier queue_side}

# SYNTHESIS
case " $units " in *" chan_queue "*)
yosys -q -l "$out/chan_queue_synth.log" \
    -p "read_verilog -DSYNTHESIS $root/rtl/common/*.v $root/rtl/queue/*.v" \
    -p "synth_ecp5 -top chan_queue -json $out/chan_queue.json" \
    -p "tee -o $out/chan_queue_stat.txt stat"
;; esac

case " $units " in *" classifier "*)
yosys -q -l "$out/classifier_synth.log" \
    -p "read_verilog -DSYNTHESIS $root/rtl/common/*.v $root/rtl/classify/*.v" \
    -p "synth_ecp5 -top classifier -json $out/classifier.json" \
    -p "tee -o $out/classifier_stat.txt stat"
;; esac

# The four classifiers and the queue together, so that the handshake
# between them is timed as well
cat > "$out/queue_side.v" <<'VERILOG'
`default_nettype none
module queue_side (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   in_valid,
    output wire [3:0]   in_ready,
    input  wire [255:0] in_data,
    input  wire [3:0]   in_sop,
    input  wire [3:0]   in_eop,
    input  wire [11:0]  in_bytes,
    input  wire [3:0]   in_error,
    output wire [31:0]  chan_ready,
    input  wire [1:0]   burst_req_valid,
    input  wire [9:0]   burst_req_channel,
    output wire [1:0]   burst_req_ready,
    output wire [1:0]   bq_valid,
    output wire [127:0] bq_data,
    output wire [1:0]   bq_sop,
    output wire [1:0]   bq_eop,
    output wire [5:0]   bq_bytes,
    output wire [1:0]   bq_last,
    input  wire [3:0]   drop_port_req,
    output wire [3:0]   drop_port_done,
    output wire         drop_port_packet,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_hit
);
    wire [3:0]   cl_valid, cl_ready, cl_sop, cl_eop, cl_error, cl_hit;
    wire [255:0] cl_data;
    wire [11:0]  cl_bytes;
    wire [19:0]  cl_channel;
    wire [127:0] cl_rdata;
    wire [31:0]  queue_rdata;
    wire         queue_hit;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : ports
            classifier #(.PORT(port)) classify (
                .clk(clk), .rst(rst),
                .in_valid(in_valid[port]), .in_ready(in_ready[port]), .in_data(in_data[64*port +: 64]),
                .in_sop(in_sop[port]), .in_eop(in_eop[port]), .in_bytes(in_bytes[3*port +: 3]),
                .in_error(in_error[port]),
                .out_valid(cl_valid[port]), .out_ready(cl_ready[port]), .out_data(cl_data[64*port +: 64]),
                .out_sop(cl_sop[port]), .out_eop(cl_eop[port]), .out_bytes(cl_bytes[3*port +: 3]),
                .out_error(cl_error[port]), .out_channel(cl_channel[5*port +: 5]),
                .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
                .reg_rdata(cl_rdata[32*port +: 32]), .reg_hit(cl_hit[port]));
        end
    endgenerate

    wire        queue_req, queue_write;
    wire [11:0] queue_addr;
    wire [31:0] queue_wdata;

    reg_stage #(.BASE(12'h100), .LOW(8)) queue_stage (
        .clk(clk), .rst(rst), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .unit_req(queue_req), .unit_write(queue_write),
        .unit_addr(queue_addr), .unit_wdata(queue_wdata));

    chan_queue queue (
        .clk(clk), .rst(rst),
        .in_valid(cl_valid), .in_ready(cl_ready), .in_data(cl_data), .in_sop(cl_sop), .in_eop(cl_eop),
        .in_bytes(cl_bytes), .in_error(cl_error), .in_channel(cl_channel),
        .chan_ready(chan_ready),
        .burst_req_valid(burst_req_valid), .burst_req_channel(burst_req_channel),
        .burst_req_ready(burst_req_ready),
        .bq_valid(bq_valid), .bq_data(bq_data), .bq_sop(bq_sop), .bq_eop(bq_eop),
        .bq_bytes(bq_bytes), .bq_last(bq_last),
        .drop_port_req(drop_port_req), .drop_port_done(drop_port_done), .drop_port_packet(drop_port_packet),
        .reg_req(queue_req), .reg_write(queue_write), .reg_addr(queue_addr), .reg_wdata(queue_wdata),
        .reg_rdata(queue_rdata), .reg_hit(queue_hit), .bus_req(reg_req), .bus_addr(reg_addr));

    assign reg_rdata = queue_rdata | cl_rdata[0 +: 32] | cl_rdata[32 +: 32] | cl_rdata[64 +: 32] | cl_rdata[96 +: 32];
    assign reg_hit   = queue_hit | (|cl_hit);
endmodule
`default_nettype wire
VERILOG

case " $units " in *" queue_side "*)
yosys -q -l "$out/queue_side_synth.log" \
    -p "read_verilog -DSYNTHESIS $root/rtl/common/*.v $root/rtl/queue/*.v $root/rtl/classify/*.v $out/queue_side.v" \
    -p "synth_ecp5 -top queue_side -json $out/queue_side.json" \
    -p "tee -o $out/queue_side_stat.txt stat"
;; esac

# PLACE AND ROUTE
# Out of context, with failures allowed so that every seed reports its
# figure. The static placer does not converge on chan_queue, so heap is the
# default. The seeds run side by side on JOBS slots.
freq=${FREQ:-120}
seeds=${SEEDS:-1 2 3 4}
placer=${PLACER:-heap}
jobs=${JOBS:-4}

for unit in $units; do
    for seed in $seeds; do
        echo "$unit $seed"
    done
done | xargs -P "$jobs" -L 1 sh -c '
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$0/$3.json" --out-of-context --freq "$1" --placer "$2" --seed "$4" \
        --report "$0/$3_seed$4_report.json" --timing-allow-fail \
        -l "$0/$3_seed$4_pnr.log" -q' "$out" "$freq" "$placer"

# RESULTS
python3 - "$out" "$freq" "$units" $seeds <<'PY'
import json, sys
out, target, units, seeds = sys.argv[1], float(sys.argv[2]), sys.argv[3].split(), sys.argv[4:]
missed = []
print("unit        " + "".join(f"  seed {s:>2}" for s in seeds))
for unit in units:
    row = []
    for seed in seeds:
        path = f"{out}/{unit}_seed{seed}_report.json"
        try:
            with open(path) as f:
                report = json.load(f)
        except (OSError, ValueError) as error:
            sys.exit(f"ooc_queue: no report for {unit} seed {seed}: {error}")
        fmax = report.get("fmax", {})
        found = [v["achieved"] for k, v in fmax.items() if k == "clk" or k.startswith("clk$")]
        if not found:
            sys.exit(f"ooc_queue: clock clk missing from {path}")
        achieved = min(found)
        row.append(achieved)
        if achieved < target:
            missed.append(f"{unit} seed {seed}")
    print(f"{unit:<12}" + "".join(f"{mhz:10.2f}" for mhz in row))
print(f"target {target:.0f} MHz: " + ("met on every seed" if not missed else "MISSED on " + ", ".join(missed)))
if missed:
    sys.exit(1)
PY
