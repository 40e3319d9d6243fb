// Status, counters and control of the receive lanes on the rx domain register bus.
`default_nettype none

module rx_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,          // only bit 0 of RX_CONTROL is defined
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]  reg_rdata,
    output reg          reg_hit,

    input  wire [7:0]   word_locked_in,
    input  wire [7:0]   frame_locked_in,
    input  wire [7:0]   trained_in,
    input  wire         aligned_in,
    input  wire [23:0]  depth_in,           // lane l in bits 3l+2:3l

    output wire [2:0]   eye_lane,
    input  wire [6:0]   eye_centre,
    input  wire [6:0]   eye_width,

    // event pulses
    input  wire         align_lost,
    input  wire [7:0]   framing_error,
    input  wire [7:0]   crc_error,
    input  wire [7:0]   scrambler_mismatch,
    input  wire [7:0]   word_lock_lost,
    input  wire [7:0]   word_overrun,

    output reg          retrain
);

    // STATUS
    // Registered here once, because the lanes sit far apart
    reg [7:0]  word_locked, frame_locked, trained;
    reg        aligned;
    reg [23:0] depth;
    reg        overrun_seen;            // sticky until the domain reset

    always @(posedge clk) begin
        word_locked  <= word_locked_in;
        frame_locked <= frame_locked_in;
        trained      <= trained_in;
        aligned      <= aligned_in;
        depth        <= depth_in;
    end

    always @(posedge clk)
        overrun_seen <= ~rst & (overrun_seen | (|word_overrun));

    // REQUEST
    // The bridge samples the answer four cycles after reg_req: entry register,
    // decode, counter read or field select, sum and answer.
    // The counter index is formed from the incoming address, so the gather
    // stage starts from a register
    function [5:0] counter_of(input [5:0] a);
        counter_of = (a[5:3] == 3'd0) ? 6'd32 : {1'b0, a[4:3] ^ 2'b10, a[2:0]};
    endfunction

    wire [5:0] request_next = counter_of(reg_addr[5:0]);

    reg        request, writing;
    reg [11:0] address;
    reg [5:0]  count_index;
    reg        control_bit;

    always @(posedge clk) begin
        request     <= reg_req & ~rst;
        writing     <= reg_write;
        address     <= reg_addr;
        count_index <= request_next;
        control_bit <= reg_wdata[0];
    end

    // DECODE
    // 12'h000 status, 12'h001 alignment losses, 12'h002 control, then groups
    // of eight lane registers from 12'h008 up to 12'h037. 12'h100 + n is a
    // peek alias of n that clears nothing and takes no write.
    wire       peek     = address[11:8] == 4'h1;
    wire       in_range = (address[11:8] == 4'h0 | peek) & (address[7:6] == 2'd0);
    wire [2:0] group    = address[5:3];
    wire [2:0] index    = address[2:0];
    wire       listed   = in_range & (group == 3'd0 ? index <= 3'd2 : group != 3'd7);
    wire       is_count = (group == 3'd0 & index == 3'd1) | (group >= 3'd2 & group <= 3'd5);

    reg        decoded, decoded_hit;
    reg [2:0]  decoded_lane;
    wire       count_read  = request & ~writing & listed & is_count & ~rst;
    reg        pick_status, pick_eye, pick_depth;

    always @(posedge clk) begin
        retrain       <= request & writing & listed & ~peek & (group == 3'd0) & (index == 3'd2) & control_bit & ~rst;
        decoded       <= request & ~rst;
        decoded_hit   <= listed;
        decoded_lane  <= index;
        pick_status   <= request & ~writing & listed & (group == 3'd0) & (index == 3'd0);
        pick_eye      <= request & ~writing & listed & (group == 3'd1);
        pick_depth    <= request & ~writing & listed & (group == 3'd6);
    end

    // FIELD SELECT
    assign eye_lane = decoded_lane;

    reg        selected, selected_hit;
    reg [31:0] selected_data;

    always @(posedge clk) begin
        selected       <= decoded & ~rst;
        selected_hit   <= decoded_hit;
        selected_data  <= ({32{pick_status}} & {trained, 6'd0, overrun_seen, aligned, frame_locked, word_locked})
                        | ({32{pick_eye}}    & {16'd0, trained[decoded_lane], eye_width, 1'b0, eye_centre})
                        | ({32{pick_depth}}  & {29'd0, depth[3*decoded_lane +: 3]});
    end

    // COUNTER EVENTS
    // Events gather in a 3-bit count per counter until the counter's turn in
    // the read-modify-write pipeline. A scan visits the 33 counters in turn
    // and yields one slot to each register request, which comes at least
    // seven cycles after the last, so a counter is visited at least every 42
    // cycles and sees at most three events in that time.
    localparam COUNTERS = 33;

    reg  [COUNTERS-1:0] events;

    always @(posedge clk)
        events <= rst ? {COUNTERS{1'b0}} :
                  {align_lost, word_lock_lost, scrambler_mismatch, crc_error, framing_error};

    // COUNTER PIPELINE
    // Thirty-three 32-bit counters in LUT RAM, index {kind, lane} with kinds
    // sync header, CRC32, scrambler and word lock, then alignment losses at
    // 32. A slot passes four stages: gather and RAM read (the decode cycle),
    // forward, sum (the answer) and write. A register request takes the slot of its
    // decode cycle for the counter its address names, whatever the access,
    // and only a counter read is answered or cleared from it. Any other
    // access just visits that counter.
    //
    // A reset does not reach the RAM, so an entry reads as zero until its
    // valid bit has been set by a write.
    // An EBR's clock-to-out would leave no time for the read stage
    (* ram_style = "distributed" *)
    reg  [31:0]         counter_ram [0:COUNTERS-1];
    reg  [COUNTERS-1:0] counter_valid;
    reg  [2:0]          pending [0:COUNTERS-1];
    reg  [5:0]          scan;
    reg  [COUNTERS-1:0] scan_bit;           // one-hot copy of scan

    // STAGE 1: GATHER
    // The pending counts and valid bits are gathered over two cycles: here
    // within groups of eight by the low index bits, in the forward stage
    // across the groups. The slot's pending count is taken at the end of this cycle.
    // The slot, the request's counter or else the scan's, is registered a
    // cycle ahead from the incoming request, so the gather multiplexers take
    // their select straight from a flop. The check below holds it to
    // request ? count_index : scan in every test.
    // The scan's next counter is kept in a register of its own, so that the
    // next slot and its early compares below have no increment in front.
    reg  [5:0]  slot_index;
    reg  [5:0]  scan_next;

    always @(posedge clk)
        if (rst) begin
            scan      <= 6'd0;
            scan_next <= 6'd1;
            scan_bit  <= {{(COUNTERS-1){1'b0}}, 1'b1};
        end else if (!request) begin
            scan      <= scan_next;
            scan_next <= (scan_next == COUNTERS - 1) ? 6'd0 : scan_next + 6'd1;
            scan_bit  <= {scan_bit[COUNTERS-2:0], scan_bit[COUNTERS-1]};
        end

    wire [5:0]  slot_next = reg_req ? request_next : request ? scan : scan_next;

    // The slot index has three copies with the same value: the gather
    // select, the RAM address and the valid bit select. Each block is kept,
    // because yosys merged an unkept copy into the RAM address and every
    // gather and compare then hung on that net.
    reg  [5:0]  read_index, valid_index;

    (* keep *)
    always @(posedge clk)
        slot_index <= rst ? 6'd0 : slot_next;

    (* keep *)
    always @(posedge clk)
        read_index <= rst ? 6'd0 : slot_next;

    (* keep *)
    always @(posedge clk)
        valid_index <= rst ? 6'd0 : slot_next;

`ifndef SYNTHESIS
    // $error needs the SystemVerilog keywords
`begin_keywords "1800-2017"
    always @(posedge clk)
        if (!rst && slot_index != (request ? count_index : scan))
            $error("rx_regs %m: slot %0d where the request or scan gives %0d", slot_index,
                   request ? count_index : scan);

    // The registered next scan counter is defined only from the first reset
    reg reset_seen = 1'b0;

    always @(posedge clk)
        reset_seen <= reset_seen | rst;

    always @(posedge clk)
        if (reset_seen && !rst && scan_next != ((scan == COUNTERS - 1) ? 6'd0 : scan + 6'd1))
            $error("rx_regs %m: next scan %0d does not follow scan %0d", scan_next, scan);
`end_keywords
`endif

    reg  [2:0]  gather_add [0:4];
    reg  [2:0]  gather_group;
    reg  [31:0] read_value;
    reg         read_slot, read_host, read_clear;
    integer     g;

    always @(posedge clk) begin
        for (g = 0; g < 4; g = g + 1)
            gather_add[g] <= pending[8*g + {29'd0, slot_index[2:0]}];
        gather_add[4]   <= pending[32];
        gather_group    <= slot_index[5:3];
        read_slot       <= ~rst;
        read_host       <= count_read;
        read_clear      <= count_read & ~peek;
    end

    // The RAM is read in this stage, a cycle ahead of the forwarding choice
    always @(posedge clk)
        read_value <= counter_ram[read_index];

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : counts
            wire take = request ? count_index == k : scan_bit[k];

            always @(posedge clk)
                if (rst)
                    pending[k] <= 3'd0;
                else if (take)
                    pending[k] <= {2'b00, events[k]};
                else if (events[k] && pending[k] != 3'd7)
                    pending[k] <= pending[k] + 3'd1;
        end
    endgenerate

    // STAGE 2: FORWARD
    // A slot's write lands at the end of stage 4, three cycles after the RAM
    // read of the next slot, so a slot of the same counter one, two or three
    // slots behind it misses the write in the RAM. Three behind, it takes the
    // value just written from the landed register, and two behind, the value
    // about to be written from the write register. One behind, it takes the
    // other slot's value and pending count as they enter stage 3 and adds its
    // own count to them, so that stage 3 has no forwarding multiplexer in
    // front of its adder. The entry's valid bit misses the same writes, but
    // every slot that misses one forwards instead. The counter compares and
    // the valid bit are taken in stage 1, against the slots then one stage
    // further on, and leave one-hot selects, so this stage is an AND-OR
    // behind registers.
    // Each byte of the AND-OR takes its selects from kept copies of its own,
    // because one set of selects for all 32 bits spread over 8 to 10 columns
    // and took 3.3 ns of routing in a whole-device route.
    reg  [31:0] sum_value, write_value, landed_value;
    reg  [3:0]  sum_add;
    reg  [5:0]  sum_index, write_index;
    reg         sum_slot, sum_host, sum_clear;
    reg         write_slot;
    reg         add_forward;

    (* keep *)
    reg  [5:0]  compare_index;

    // Every slot's three compares are made a cycle early against the slots
    // then one stage nearer and registered, so only the valid select stands
    // in front of the selects. A scan slot compares the scan's next counter
    // and a request slot the counter of the incoming address, in flops of
    // their own, so the request's compares do not wait for the scan choice.
    // The check below holds them to the compares of the slot index.
    wire [5:0]  scan_slot_next = request ? scan : scan_next;
    reg         near_scan, far_scan, landed_scan;
    reg         near_request, far_request, landed_request;

    always @(posedge clk) begin
        near_scan      <= ~rst & (scan_slot_next == slot_index);
        far_scan       <= ~rst & read_slot & (scan_slot_next == compare_index);
        landed_scan    <= ~rst & sum_slot & (scan_slot_next == sum_index);
        near_request   <= ~rst & (request_next == slot_index);
        far_request    <= ~rst & read_slot & (request_next == compare_index);
        landed_request <= ~rst & sum_slot & (request_next == sum_index);
    end

    wire near_hit   = ~rst & (request ? near_request : near_scan);
    wire far_hit    = ~rst & (request ? far_request : far_scan);
    wire landed_hit = ~rst & (request ? landed_request : landed_scan);
    wire entry_hit  = counter_valid[valid_index];

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
    always @(posedge clk)
        if (reset_seen && !rst && {near_hit, far_hit, landed_hit} !=
                    {read_slot & (compare_index == slot_index), sum_slot & (sum_index == slot_index),
                     write_slot & (write_index == slot_index)})
            $error("rx_regs %m: early slot compares %b differ from this cycle's", {near_hit, far_hit, landed_hit});
`end_keywords
`endif

    always @(posedge clk)
        compare_index <= slot_index;

    (* keep *)
    always @(posedge clk)
        add_forward <= near_hit & ~(read_host & read_clear);

    wire [31:0] start_value;
    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bytes
            reg take_sum, take_write, take_landed, take_read;

            (* keep *)
            always @(posedge clk) begin
                take_sum    <= near_hit & ~(read_host & read_clear);
                take_write  <= ~near_hit & far_hit;
                take_landed <= ~near_hit & ~far_hit & landed_hit;
                take_read   <= ~near_hit & ~far_hit & ~landed_hit & entry_hit;
            end

            assign start_value[8*b +: 8] = ({8{take_sum}}    & sum_value[8*b +: 8])
                                         | ({8{take_write}}  & write_value[8*b +: 8])
                                         | ({8{take_landed}} & landed_value[8*b +: 8])
                                         | ({8{take_read}}   & read_value[8*b +: 8]);
        end
    endgenerate

    // The upper 28 bits are also incremented here, in four blocks of seven,
    // so that stage 3 only picks each block by the carry of a 4-bit add and
    // the carry outs of the blocks below it, which are registered as one
    // flag per block. All four carry outs together are the saturation term.
    wire [27:0] upper_next;
    wire [3:0]  block_full;
    reg  [27:0] sum_upper_next;
    reg  [4:0]  sum_upper_below;        // bit j: every block below block j is all ones

    generate
        for (b = 0; b < 4; b = b + 1) begin : blocks
            assign {block_full[b], upper_next[7*b +: 7]} = {1'b0, start_value[4 + 7*b +: 7]} + 8'd1;
        end
    endgenerate

    always @(posedge clk) begin
        sum_value       <= start_value;
        sum_upper_next  <= upper_next;
        sum_upper_below <= {&block_full[3:0], &block_full[2:0], &block_full[1:0], block_full[0], 1'b1};
        sum_add         <= {1'b0, gather_add[gather_group]} + (add_forward ? sum_add : 4'd0);
        sum_index       <= compare_index;
        sum_slot        <= read_slot & ~rst;
        sum_host        <= read_host;
        sum_clear       <= read_clear;
    end

    // STAGE 3: SUM AND ANSWER
    wire [4:0]  sum_low   = {1'b0, sum_value[3:0]} + {1'b0, sum_add};
    wire        saturate  = sum_low[4] & sum_upper_below[4];
    wire [27:0] sum_upper;

    generate
        for (b = 0; b < 4; b = b + 1) begin : picks
            assign sum_upper[7*b +: 7] = (sum_low[4] & sum_upper_below[b]) ? sum_upper_next[7*b +: 7]
                                                                           : sum_value[4 + 7*b +: 7];
        end
    endgenerate

    wire [31:0] sum       = {sum_upper, sum_low[3:0]};
    wire [31:0] total     = saturate ? 32'hFFFF_FFFF : sum;

    always @(posedge clk) begin
        write_value <= (sum_host & sum_clear) ? 32'd0 : total;
        write_index <= sum_index;
        write_slot  <= sum_slot & ~rst;
    end

`ifndef SYNTHESIS
    // FORWARDING CHECK
    // A plain copy of every counter, updated by each slot in stage 3 with no
    // pipeline, gives the value that each sum must start from. The slot's own
    // count goes along beside sum_add, which in a forwarded slot also holds
    // the count of the slot ahead.
`begin_keywords "1800-2017"
    reg  [31:0] model_value [0:COUNTERS-1];
    reg  [3:0]  model_add;
    reg  [32:0] model_sum;
    reg  [31:0] model_total;
    integer     c;

    always @(*) begin
        model_sum   = {1'b0, model_value[sum_index]} + {29'd0, model_add};
        model_total = model_sum[32] ? 32'hFFFF_FFFF : model_sum[31:0];
    end

    always @(posedge clk) begin
        model_add <= {1'b0, gather_add[gather_group]};
        if (rst) begin
            for (c = 0; c < COUNTERS; c = c + 1)
                model_value[c] <= 32'd0;
        end else if (sum_slot) begin
            if (total != model_total)
                $error("rx_regs %m: counter %0d sums to %0d where its last value and count give %0d",
                       sum_index, total, model_total);
            model_value[sum_index] <= (sum_host & sum_clear) ? 32'd0 : model_total;
        end
    end
`end_keywords
`endif

    // STAGE 4: WRITE
    always @(posedge clk) begin
        if (write_slot)
            counter_ram[write_index] <= write_value;
        landed_value <= write_value;
    end

    always @(posedge clk)
        if (rst)
            counter_valid <= {COUNTERS{1'b0}};
        else if (write_slot)
            counter_valid[write_index] <= 1'b1;

    // ANSWER
    always @(posedge clk)
        if (rst) begin
            reg_rdata <= 32'd0;
            reg_hit   <= 1'b0;
        end else begin
            reg_hit   <= selected & selected_hit;
            reg_rdata <= sum_host ? total : selected_data;
        end

endmodule

`default_nettype wire
