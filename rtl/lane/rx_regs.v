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

    output reg          retrain
);

    // STATUS
    // Registered here once, because the lanes sit far apart
    reg [7:0]  word_locked, frame_locked, trained;
    reg        aligned;
    reg [23:0] depth;

    always @(posedge clk) begin
        word_locked  <= word_locked_in;
        frame_locked <= frame_locked_in;
        trained      <= trained_in;
        aligned      <= aligned_in;
        depth        <= depth_in;
    end

    // REQUEST
    // The bridge samples the answer four cycles after reg_req: entry register,
    // decode, counter read or field select, sum and answer.
    reg        request, writing;
    reg [11:0] address;
    reg        control_bit;

    always @(posedge clk) begin
        request     <= reg_req & ~rst;
        writing     <= reg_write;
        address     <= reg_addr;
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

    reg        decoded, decoded_hit, decoded_count, decoded_clear;
    reg [2:0]  decoded_lane;
    wire       count_read  = request & ~writing & listed & is_count & ~rst;
    wire [5:0] count_index = (group == 3'd0) ? 6'd32 : {1'b0, group[1:0] ^ 2'b10, index};
    reg        pick_status, pick_eye, pick_depth;

    always @(posedge clk) begin
        retrain       <= request & writing & listed & ~peek & (group == 3'd0) & (index == 3'd2) & control_bit & ~rst;
        decoded       <= request & ~rst;
        decoded_hit   <= listed;
        decoded_count <= count_read;
        decoded_clear <= ~peek;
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
        selected_data  <= ({32{pick_status}} & {trained, 7'd0, aligned, frame_locked, word_locked})
                        | ({32{pick_eye}}    & {16'd0, trained[decoded_lane], eye_width, 1'b0, eye_centre})
                        | ({32{pick_depth}}  & {29'd0, depth[3*decoded_lane +: 3]});
    end

    // COUNTER EVENTS
    // Events gather in a 3-bit count per counter until the counter's turn in
    // the read-modify-write pipeline. A scan visits the 33 counters in turn
    // and yields to a register read, so a counter is visited at least every
    // 42 cycles and sees at most three events in that time.
    localparam COUNTERS = 33;

    reg  [COUNTERS-1:0] events;

    always @(posedge clk)
        events <= rst ? {COUNTERS{1'b0}} :
                  {align_lost, word_lock_lost, scrambler_mismatch, crc_error, framing_error};

    reg  [2:0]  pending [0:COUNTERS-1];
    reg  [5:0]  scan;

    // STAGE 1: COUNTER READ
    // Thirty-three 32-bit counters in LUT RAM, index {kind, lane} with kinds
    // sync header, CRC32, scrambler and word lock, then alignment losses at
    // 32. The slot's index is registered in the decode cycle, from the
    // register read or else the scan. A reset does not reach the RAM, so an
    // entry reads as zero until its valid bit has been set by a write.
    reg  [31:0] counter_ram [0:COUNTERS-1];
    reg  [COUNTERS-1:0] counter_valid;
    reg  [5:0]  take_index;

    wire        host_slot  = decoded_count;

    always @(posedge clk)
        if (rst) begin
            scan       <= 6'd0;
            take_index <= 6'd0;
        end else if (count_read) begin
            take_index <= count_index;
        end else begin
            take_index <= scan;
            scan       <= (scan == COUNTERS - 1) ? 6'd0 : scan + 6'd1;
        end

    reg  [31:0] fetched, last_write;
    reg  [2:0]  fetched_add;
    reg  [5:0]  fetched_index;
    reg         fetched_valid, fetched_entry, fetched_forward, fetched_host, fetched_clear;

    // STAGE 2: SUM AND WRITE-BACK
    // A slot that follows one of the same counter takes the value just
    // written, which the RAM read of stage 1 did not see yet.
    wire [31:0] value      = fetched_forward ? last_write : fetched_entry ? fetched : 32'd0;
    wire [32:0] sum        = {1'b0, value} + {30'd0, fetched_add};
    wire [31:0] total      = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    wire [31:0] write_data = (fetched_host & fetched_clear) ? 32'd0 : total;

    always @(posedge clk) begin
        fetched_valid   <= ~rst;
        fetched         <= counter_ram[take_index];
        fetched_entry   <= counter_valid[take_index];
        fetched_forward <= fetched_valid & ~rst & (fetched_index == take_index);
        fetched_add     <= pending[take_index];
        fetched_index   <= take_index;
        fetched_host    <= host_slot;
        fetched_clear   <= decoded_clear;
        last_write      <= write_data;
    end

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : counts
            always @(posedge clk)
                if (rst)
                    pending[k] <= 3'd0;
                else if (take_index == k)
                    pending[k] <= {2'b00, events[k]};
                else if (events[k] && pending[k] != 3'd7)
                    pending[k] <= pending[k] + 3'd1;
        end
    endgenerate

    always @(posedge clk)
        if (fetched_valid)
            counter_ram[fetched_index] <= write_data;

    always @(posedge clk)
        if (rst)
            counter_valid <= {COUNTERS{1'b0}};
        else if (fetched_valid)
            counter_valid[fetched_index] <= 1'b1;

    // ANSWER
    always @(posedge clk)
        if (rst) begin
            reg_rdata <= 32'd0;
            reg_hit   <= 1'b0;
        end else begin
            reg_hit   <= selected & selected_hit;
            reg_rdata <= fetched_host ? total : selected_data;
        end

endmodule

`default_nettype wire
