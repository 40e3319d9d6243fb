// Receive side of one backplane link: eight lanes, the shared word pipeline, deskew and the RX CDC FIFO into core_clk.
`default_nettype none

module link_rx_lanes #(
    parameter TAP_STEP        = 4,      // eye sweep step in DELAYF taps
    parameter DWELL_WORDS     = 8,      // words checked per sweep step
    parameter RETRAIN_ON_LOSS = 0,      // 1: retrain at once after a word lock loss, not only after a failed relock
    parameter LANE_STAGES     = 16'hAAAA   // register stages each way between lane l and the shared logic, bits 2l+1:2l, 1 to 3
) (
    input  wire        rx_eclk,
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire [7:0]  lane_pad,
    input  wire        realign,         // core_clk saw rx_clk stop

    output reg  [7:0]  lane_status,
    output wire        link_aligned,

    input  wire        core_clk,
    // async_fifo takes both resets asynchronously for its reset crossing
    /* verilator lint_off SYNCASYNCNET */
    input  wire        core_rst,
    /* verilator lint_on SYNCASYNCNET */
    output wire [64:0] rx_word,
    output wire        rx_valid,
    output wire        rx_aligned,
    output wire [7:0]  rx_lane_status,
    output wire [7:0]  rx_far_lane_status,
    output wire        rx_far_link_status,
    output wire        rx_far_retransmit,
    output wire        rx_far_deep,         // far end's deep-window bit on every lane
    output wire        rx_far_reported,     // every lane's far-end fields are from a good diagnostic word since its lock
    output reg         rx_error_event,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_hit
);

    // LOCAL RESET
    // The synchronous logic here, in each lane and in each shared unit runs
    // from a registered copy of rx_rst of its own, so each copy can be placed
    // beside its unit. The keep on each copy stops yosys merging the copies
    // of one clock into a single flop.
    // The synchronizer sits with the clock module, up to 61 columns from the
    // lanes, so rx_rst first passes one stage of kept copies, one for each
    // half of the lanes and one for the shared units, and the placer puts
    // each on the way to its own group. Everything here, the DDR cells and
    // the CDC FIFO's write side included, takes its reset from that stage,
    // so the order of release inside the link is that of rx_rst.
    // Register accesses cannot see the two cycles of reset at either edge.
    // reg_bridge also passes rx_rst through two flops before it raises
    // reg_req, and the request takes a register on the way, so its first
    // request after a release comes after every copy has fallen. At
    // assertion the bridge and the copies see the reset in the same cycle,
    // and an access already on the bus is dropped by both.
    reg [1:0] rx_rst_lanes;             // lanes 0 to 3 and lanes 4 to 7
    /* verilator lint_off SYNCASYNCNET */
    reg       rx_rst_shared;            // shared units and the CDC FIFO's write side
    /* verilator lint_on SYNCASYNCNET */

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : lane_resets
            (* keep *)
            always @(posedge rx_clk)
                rx_rst_lanes[half] <= rx_rst;
        end
    endgenerate

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_shared <= rx_rst;

    reg rx_rst_local;                   // status and error event
    reg rx_rst_path, rx_rst_train, rx_rst_deskew, rx_rst_regs;

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_local <= rx_rst_shared;

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_path <= rx_rst_shared;

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_train <= rx_rst_shared;

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_deskew <= rx_rst_shared;

    (* keep *)
    always @(posedge rx_clk)
        rx_rst_regs <= rx_rst_shared;

    // LANES
    wire         retrain;
    wire [575:0] lane_word;
    wire [7:0]   word_load, word_overrun;
    wire [7:0]   word_locked, framing_error, word_lock_lost;
    wire [7:0]   delay_load, delay_start, delay_busy, slip_forward, slip_back, hunt, trained;
    wire [4:0]   delay_count;
    wire         delay_down;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : lanes
            lane_rx #(.STAGES({30'd0, LANE_STAGES[2*l +: 2]})) lane (
                .eclk(rx_eclk), .clk(rx_clk), .rst(rx_rst_lanes[l / 4]), .pad(lane_pad[l]),
                .delay_load(delay_load[l]), .delay_start(delay_start[l]),
                .delay_count(delay_count), .delay_down(delay_down),
                .slip_forward(slip_forward[l]), .slip_back(slip_back[l]), .hunt(hunt[l]),
                .delay_busy(delay_busy[l]),
                .word(lane_word[72*l +: 72]), .word_load(word_load[l]),
                .word_locked(word_locked[l]), .framing_error(framing_error[l]),
                .word_lock_lost(word_lock_lost[l])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // The cycle in which each lane's staged word changes, for the testbench
    reg [7:0] word_complete;

    always @(posedge rx_clk)
        word_complete <= word_load;
`endif

    // WORD PIPELINE
    wire        read_valid;
    wire [2:0]  read_lane;
    wire [8:0]  read_head;
    wire        path_valid, path_control, path_sync, path_drop;
    wire [2:0]  path_lane;
    wire [7:0]  path_lane_bit;
    wire [63:0] path_payload;
    wire [7:0]  frame_locked, crc_error, scrambler_mismatch, frame_lock_lost;
    wire [23:0] far_diag;
    wire [7:0]  far_reported;
    wire [7:0]  far_deep;

    rx_word_path word_path (
        .clk(rx_clk), .rst(rx_rst_path),
        .lane_word(lane_word), .lane_load(word_load), .overrun(word_overrun),
        .lane_word_locked(word_locked), .lane_lock_lost(word_lock_lost), .lane_trained(trained),
        .read_valid(read_valid), .read_lane(read_lane), .read_head(read_head),
        .out_valid(path_valid), .out_lane(path_lane), .out_lane_bit(path_lane_bit), .out_payload(path_payload),
        .out_control(path_control), .out_sync(path_sync), .out_drop(path_drop),
        .frame_locked(frame_locked), .far_diag(far_diag), .far_reported(far_reported), .far_deep(far_deep),
        .crc_error(crc_error), .scrambler_mismatch(scrambler_mismatch), .frame_lock_lost(frame_lock_lost)
    );

    // EYE TRAINING
    wire [2:0] eye_lane;
    wire [6:0] eye_centre, eye_width;

    rx_eye_train #(
        .TAP_STEP(TAP_STEP), .DWELL_WORDS(DWELL_WORDS), .LANE_STAGES(LANE_STAGES)
    ) train (
        .clk(rx_clk), .rst(rx_rst_train),
        .retrain(retrain), .retrain_on_loss(RETRAIN_ON_LOSS != 0),
        .word_valid(read_valid), .word_lane(read_lane), .word_head(read_head),
        .lane_word_locked(word_locked), .lane_delay_busy(delay_busy),
        .delay_load(delay_load), .delay_start(delay_start), .delay_count(delay_count), .delay_down(delay_down),
        .slip_forward(slip_forward), .slip_back(slip_back), .hunt(hunt), .trained(trained),
        .eye_lane(eye_lane), .eye_centre(eye_centre), .eye_width(eye_width)
    );

    // DESKEW
    wire [64:0] stripe_word;
    wire        stripe_valid;
    wire        align_fault;
    wire [23:0] depth;
    reg         cdc_overflow;

    /* verilator lint_off PINCONNECTEMPTY */
    rx_deskew deskew (
        .clk(rx_clk), .rst(rx_rst_deskew),
        .in_valid(path_valid), .in_lane(path_lane), .in_lane_bit(path_lane_bit), .in_payload(path_payload),
        .in_control(path_control), .in_sync(path_sync), .in_drop(path_drop),
        .lane_locked(frame_locked), .stop(cdc_overflow | realign),
        .out_word(stripe_word), .out_valid(stripe_valid),
        .aligned(link_aligned), .fault(align_fault), .stripe_release(), .depth(depth)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // RX CDC FIFO
    // 71.64 M words/s at most against 90 M reads/s, so the core side reads
    // every word at once. The FIFO also reports full while either side is in
    // reset. Those words are dropped without a count, and only a real fill of
    // 511 words counts as an overflow.
    wire       cdc_empty;
    wire [9:0] cdc_fill;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(65), .DEPTH_LOG2(9), .READ_POINTER_STEPS(2)) cdc (
        .wr_clk(rx_clk), .wr_rst(rx_rst_shared),
        .wr_en(stripe_valid), .wr_data(stripe_word),
        .wr_full(), .wr_fill(cdc_fill),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_en(~cdc_empty), .rd_data(rx_word), .rd_empty(cdc_empty), .rd_fill()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign rx_valid = ~cdc_empty;

    always @(posedge rx_clk)
        cdc_overflow <= ~rx_rst_local & stripe_valid & (cdc_fill >= 10'd511);

    // STATUS
    reg [7:0] far_lane;
    reg       far_link;
    reg       far_retransmit;
    reg       far_all_reported;

    always @(posedge rx_clk)
        if (rx_rst_local) begin
            lane_status      <= 8'd0;
            far_lane         <= 8'd0;
            far_link         <= 1'b0;
            far_retransmit   <= 1'b0;
            far_all_reported <= 1'b0;
        end else begin
            lane_status      <= word_locked & frame_locked;
            far_lane         <= {far_diag[22], far_diag[19], far_diag[16], far_diag[13],
                                 far_diag[10], far_diag[7],  far_diag[4],  far_diag[1]};
            far_link         <= &{far_diag[21], far_diag[18], far_diag[15], far_diag[12],
                                  far_diag[9],  far_diag[6],  far_diag[3],  far_diag[0]};
            far_retransmit   <= &{far_diag[23], far_diag[20], far_diag[17], far_diag[14],
                                  far_diag[11], far_diag[8],  far_diag[5],  far_diag[2]};
            far_all_reported <= &far_reported;
        end

    sync_level #(.WIDTH(20)) status_sync (
        .clk(core_clk),
        .in({link_aligned, lane_status, far_lane, far_link, far_retransmit, far_all_reported}),
        .out({rx_aligned, rx_lane_status, rx_far_lane_status, rx_far_link_status, rx_far_retransmit, rx_far_reported})
    );

    // The deep-window bit has its own synchronizer, which the shipping image
    // leaves unconnected. The core takes it under the same 8-cycle rule.
    reg far_deep_all;

    always @(posedge rx_clk)
        if (rx_rst_local)
            far_deep_all <= 1'b0;
        else
            far_deep_all <= &far_deep;

    sync_level deep_sync (.clk(core_clk), .in(far_deep_all), .out(rx_far_deep));

    // ERROR EVENT
    // Events become toggles at least 16 rx_clk cycles apart, so each toggle
    // holds for over nine core_clk cycles before the synchronizer.
    reg       error_pending;
    reg       error_toggle;
    reg [3:0] error_guard;

    reg error_now;

    always @(posedge rx_clk)
        error_now <= |word_lock_lost | |frame_lock_lost | |crc_error | align_fault;

    always @(posedge rx_clk)
        if (rx_rst_local) begin
            error_pending <= 1'b0;
            error_toggle  <= 1'b0;
            error_guard   <= 4'd0;
        end else begin
            if (error_guard != 4'd0)
                error_guard <= error_guard - 4'd1;
            if (error_pending && error_guard == 4'd0) begin
                error_toggle  <= ~error_toggle;
                error_pending <= error_now;
                error_guard   <= 4'd15;
            end else if (error_now) begin
                error_pending <= 1'b1;
            end
        end

    wire error_level;
    reg  error_seen;

    sync_level error_sync (.clk(core_clk), .in(error_toggle), .out(error_level));

    always @(posedge core_clk)
        if (core_rst) begin
            error_seen     <= error_level;
            rx_error_event <= 1'b0;
        end else begin
            error_seen     <= error_level;
            rx_error_event <= error_level ^ error_seen;
        end

    // REGISTERS
    // The bridge sits with the management unit, across the device from plane
    // A's lanes, so the request takes one register on the way and the rxa and
    // rxb bridges wait LATENCY 5
    reg        stage_req, stage_write;
    reg [11:0] stage_addr;
    reg [31:0] stage_wdata;

    (* keep *)
    always @(posedge rx_clk) begin
        stage_req   <= reg_req;
        stage_write <= reg_write;
        stage_addr  <= reg_addr;
        stage_wdata <= reg_wdata;
    end

    rx_regs regs (
        .clk(rx_clk), .rst(rx_rst_regs),
        .reg_req(stage_req), .reg_write(stage_write), .reg_addr(stage_addr), .reg_wdata(stage_wdata),
        .reg_rdata(reg_rdata), .reg_hit(reg_hit),
        .word_locked_in(word_locked), .frame_locked_in(frame_locked), .trained_in(trained),
        .aligned_in(link_aligned), .depth_in(depth),
        .eye_lane(eye_lane), .eye_centre(eye_centre), .eye_width(eye_width),
        .align_lost(align_fault), .framing_error(framing_error), .crc_error(crc_error),
        .scrambler_mismatch(scrambler_mismatch), .word_lock_lost(word_lock_lost),
        .word_overrun(word_overrun),
        .retrain(retrain)
    );

endmodule

`default_nettype wire
