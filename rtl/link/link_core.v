// Link core of one plane: scheduler, framer with its prefetch buffer, deframer and counters.
`default_nettype none

module link_core #(
    parameter PLANE        = 0,         // 0 plane A, 1 plane B
    parameter RETRANSMIT   = 0,         // 1 for the upgrade image
    parameter REPLAY_WORDS = 1024,
    parameter WINDOW_WORDS = 1024
) (
    input  wire        clk,
    input  wire        rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        core_rst,        // copied per sub-block in the replay unit, upgrade only
    /* verilator lint_on UNUSEDSIGNAL */

    // TX AND RX LANES
    output wire [64:0] tx_word,
    output wire        tx_valid,
    input  wire        tx_ready,
    input  wire [9:0]  tx_fill,         // TX CDC FIFO fill at the write side

    input  wire [64:0] rx_word,
    input  wire        rx_valid,
    input  wire        rx_aligned,
    input  wire        rx_error_event,
    input  wire [7:0]  rx_lane_status,
    input  wire [7:0]  rx_far_lane_status,
    input  wire        rx_far_link_status,
    input  wire        rx_far_retransmit,
    input  wire        rx_far_deep,
    input  wire        rx_far_reported,

    // CHANNEL QUEUE
    input  wire [31:0] chan_ready,
    output wire        burst_req_valid,
    output wire [4:0]  burst_req_channel,
    input  wire        burst_req_ready,
    input  wire        bq_valid,
    input  wire [63:0] bq_data,
    input  wire        bq_sop,
    input  wire        bq_eop,
    input  wire [2:0]  bq_bytes,
    input  wire        bq_last,

    // PORT TX FIFOS
    output wire        dn_valid,
    output wire [63:0] dn_data,
    output wire        dn_sop,
    output wire        dn_eop,
    output wire [2:0]  dn_bytes,
    output wire        dn_error,
    output wire [1:0]  dn_port,
    input  wire [3:0]  port_tx_xoff,

    // PLANE CONTROL
    input  wire [3:0]  port_plane,
    input  wire [3:0]  accept,
    input  wire [3:0]  holdoff,
    output wire [3:0]  port_up_open,
    output wire [3:0]  port_dn_open,

    // RETRANSMISSION (upgrade image)
    input  wire        plane_failed,
    output wire        retransmit_enable,
    output wire        retx_active,
    output wire        retx_heard,      // retransmit control word from the far end, one cycle
    output wire        restart_done,
    output wire        ack_timeout,
    output wire [10:0] window_packets,

    // REGISTER BUS
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_hit
);

    // INPUT REGISTERS
    reg [31:0] chan_ready_q;
    reg [3:0]  port_plane_q;
    reg [3:0]  accept_q;
    reg [3:0]  holdoff_q;
    reg [3:0]  port_tx_xoff_q;
    reg        bq_valid_q;
    reg [63:0] bq_data_q;
    reg        bq_sop_q;
    reg        bq_eop_q;
    reg [2:0]  bq_bytes_q;
    reg        bq_last_q;

    always @(posedge clk)
        if (rst) begin
            chan_ready_q   <= 32'd0;
            port_plane_q   <= 4'b1100;
            accept_q       <= 4'd0;
            holdoff_q      <= 4'd0;
            port_tx_xoff_q <= 4'hF;
            bq_valid_q     <= 1'b0;
            bq_data_q      <= 64'd0;
            bq_sop_q       <= 1'b0;
            bq_eop_q       <= 1'b0;
            bq_bytes_q     <= 3'd0;
            bq_last_q      <= 1'b0;
        end else begin
            chan_ready_q   <= chan_ready;
            port_plane_q   <= port_plane;
            accept_q       <= accept;
            holdoff_q      <= holdoff;
            port_tx_xoff_q <= port_tx_xoff;
            bq_valid_q     <= bq_valid;
            bq_data_q      <= bq_data;
            bq_sop_q       <= bq_sop;
            bq_eop_q       <= bq_eop;
            bq_bytes_q     <= bq_bytes;
            bq_last_q      <= bq_last;
        end

    wire [3:0]  on_plane = (PLANE != 0) ? port_plane_q : ~port_plane_q;
    wire [31:0] plane_channels = {{8{on_plane[3]}}, {8{on_plane[2]}}, {8{on_plane[1]}}, {8{on_plane[0]}}};

    // SCHEDULER
    wire [31:0] far_xon;
    wire [31:0] up_open;
    wire        request_room;
    wire        start_valid;
    wire [4:0]  start_channel;
    wire        grant_valid;
    wire [4:0]  grant_channel;

    link_scheduler #(
        .PLANE (PLANE)
    ) scheduler (
        .clk               (clk),
        .rst               (rst),
        .chan_ready        (chan_ready_q),
        .far_xon           (far_xon),
        .port_plane        (port_plane_q),
        .holdoff           (holdoff_q),
        .up_open           (up_open),
        .request_room      (request_room),
        .start_valid       (start_valid),
        .start_channel     (start_channel),
        .burst_req_valid   (burst_req_valid),
        .burst_req_channel (burst_req_channel),
        .burst_req_ready   (burst_req_ready),
        .grant_valid       (grant_valid),
        .grant_channel     (grant_channel)
    );

    // FLOW CONTROL SENT
    // Under hold-off the channel of the port's open packet stays XON, so a
    // move back always sees that packet end. FIFO XOFF has no such exception.
    // XON waits for the deframer's guarded accept (port_taken), because a far
    // end may start a packet as soon as it hears XON and the deframer refuses
    // the port until its guard ends. accept_q still turns XON off in the
    // cycle after a port leaves, as port_taken follows it a cycle late.
    wire [31:0] open_channel;
    wire [3:0]  port_taken;
    reg  [31:0] near_xon;
    integer c;

    always @(posedge clk)
        for (c = 0; c < 32; c = c + 1)
            near_xon[c] <= !rst && accept_q[c / 8] && port_taken[c / 8] && !port_tx_xoff_q[c / 8]
                         && (!holdoff_q[c / 8] || open_channel[c]);

    // OUTPUT BUFFER
    // tx_ready is decoded from the CDC FIFO's fill in the lane block, so it
    // steers only this two-word buffer. The framer and the replay unit see
    // room from the buffer's own count, which adds one cycle to the core
    // transmit pipeline and none to the words admitted into the FIFO.
    wire [64:0] send_word;
    wire        send_valid;
    reg  [64:0] skid_even;
    reg  [64:0] skid_odd;
    reg         skid_write;
    reg         skid_read;
    reg  [1:0]  skid_count;             // 0 to 2 words

    wire send_room = !skid_count[1];
    wire skid_push = send_valid && send_room;
    wire skid_pop  = tx_ready && skid_count != 2'd0;

    always @(posedge clk) begin
        if (skid_push && !skid_write)
            skid_even <= send_word;
        if (skid_push && skid_write)
            skid_odd <= send_word;
    end

    always @(posedge clk)
        if (rst) begin
            skid_write <= 1'b0;
            skid_read  <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (skid_push)
                skid_write <= !skid_write;
            if (skid_pop)
                skid_read <= !skid_read;
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
        end

    assign tx_word  = skid_read ? skid_odd : skid_even;
    assign tx_valid = skid_count != 2'd0;

    // LOW MARK
    // The framer writes an idle control word only below this many words in
    // the TX CDC FIFO and this buffer. The fill lags the lanes' reads, and a
    // word written after the wait needs a few lane cycles to become
    // readable, which the mark covers.
    //
    // The mark is set for the meta-frame's framing words, not for that
    // latency alone. Ahead of them the FIFO takes words only for reads 16 or
    // more lane cycles away, so the words of the last stripes must already be
    // in it when its limit starts to fall. At 13 words the lanes ran dry
    // there once in a while.
    localparam [9:0] LOW_MARK = 10'd22;

    // tx_fill + skid_count >= LOW_MARK, as a select of three compares on the
    // fill so that no adder sits in front of the pipeline enables
    wire lanes_supplied = skid_count[1] ? tx_fill >= LOW_MARK - 10'd2
                        : skid_count[0] ? tx_fill >= LOW_MARK - 10'd1
                        : tx_fill >= LOW_MARK;

    // FRAMER
    wire [64:0] framer_word;
    wire        framer_valid;
    wire        copy_pop;
    wire        copy_read;
    wire [1:0]  copy_waiting;
    wire        bursts_coming;
    wire        head_valid;
    wire [15:0] head_entry;
    wire [63:0] copy_data;
    wire [3:0]  framer_up_open;
    wire        framer_dropped;

    burst_framer #(
        .RETRANSMIT (RETRANSMIT)
    ) framer (
        .clk           (clk),
        .rst           (rst),
        .grant_valid   (grant_valid),
        .grant_channel (grant_channel),
        .request_room  (request_room),
        .start_valid   (start_valid),
        .start_channel (start_channel),
        .bq_valid      (bq_valid_q),
        .bq_data       (bq_data_q),
        .bq_sop        (bq_sop_q),
        .bq_eop        (bq_eop_q),
        .bq_bytes      (bq_bytes_q),
        .bq_last       (bq_last_q),
        .xon_send      (near_xon),
        .channel_live  (chan_ready_q & plane_channels),
        .port_here     (accept_q),
        .tx_word       (framer_word),
        .tx_valid      (framer_valid),
        .tx_ready      (send_room),
        .lanes_supplied (lanes_supplied),
        .up_open       (up_open),
        .port_up_open  (framer_up_open),
        .dropped_packet (framer_dropped),
        .copy_pop      (copy_pop),
        .copy_read     (copy_read),
        .copy_waiting  (copy_waiting),
        .bursts_coming (bursts_coming),
        .head_valid    (head_valid),
        .head_entry    (head_entry),
        .copy_data     (copy_data)
    );

    // DEFRAMER
    wire discarding;
    wire burst_accepted;
    wire crc_error;
    wire open_packet_drop;
    wire wrong_plane_drop;
    wire burst_ignored;
    wire length_drop;
    wire error_ended;
    wire packet_aborted;
    wire [3:0]  deframer_dn_open;
    wire        seq_active;
    wire        seq_hold;
    wire        seq_clear;
    wire        abort_all;
    wire [10:0] expected;
    wire        rx_fault;
    wire        seq_gap;
    wire        duplicate;
    wire [5:0]  dropped_words;
    wire        retx_valid;
    wire [15:0] retx_fields;
    wire [1:0]  retx_answered;
    wire        burst_shown;
    wire cut_burst;
    wire framing_error;

    burst_deframer #(
        .RETRANSMIT (RETRANSMIT)
    ) deframer (
        .clk              (clk),
        .rst              (rst),
        .rx_word          (rx_word),
        .rx_valid         (rx_valid),
        .rx_aligned       (rx_aligned),
        .accept           (accept_q),
        .port_taken       (port_taken),
        .far_xon          (far_xon),
        .dn_valid         (dn_valid),
        .dn_data          (dn_data),
        .dn_sop           (dn_sop),
        .dn_eop           (dn_eop),
        .dn_bytes         (dn_bytes),
        .dn_error         (dn_error),
        .dn_port          (dn_port),
        .open_channel     (open_channel),
        .port_dn_open     (deframer_dn_open),
        .discarding       (discarding),
        .burst_accepted   (burst_accepted),
        .crc_error        (crc_error),
        .open_packet_drop (open_packet_drop),
        .wrong_plane_drop (wrong_plane_drop),
        .burst_ignored    (burst_ignored),
        .length_drop      (length_drop),
        .error_ended      (error_ended),
        .packet_aborted   (packet_aborted),
        .seq_active       (seq_active),
        .seq_hold         (seq_hold),
        .seq_clear        (seq_clear),
        .abort_all        (abort_all),
        .expected         (expected),
        .rx_fault         (rx_fault),
        .seq_gap          (seq_gap),
        .duplicate        (duplicate),
        .dropped_words    (dropped_words),
        .retx_valid       (retx_valid),
        .retx_fields      (retx_fields),
        .retx_answered    (retx_answered),
        .burst_shown      (burst_shown),
        .cut_burst        (cut_burst),
        .framing_error    (framing_error)
    );

    // RETRANSMISSION
    wire        in_range   = reg_addr[11:8] == ((PLANE != 0) ? 4'h5 : 4'h4);
    wire [7:0]  offset     = reg_addr[7:0];
    wire        read_req   = reg_req && !reg_write && in_range;
    wire        write_req  = reg_req && reg_write && in_range;
    wire        burst_sent;
    wire [2:0]  retx_status;
    wire        retx_discarding;
    wire [31:0] retx_value;
    wire        retx_known;
    reg         link_control;

    generate
        if (RETRANSMIT != 0) begin : replay
            wire [64:0] retx_word;
            wire        retx_word_valid;
            wire [3:0]  port_window;
            wire        replay_due;

            always @(posedge clk)
                if (rst)
                    link_control <= 1'b1;
                else if (write_req && offset == 8'h01)
                    link_control <= reg_wdata[0];

            retx_link #(
                .REPLAY_WORDS (REPLAY_WORDS),
                .WINDOW_WORDS (WINDOW_WORDS)
            ) retx (
                .clk            (clk),
                .rst            (core_rst),
                .enable         (link_control),
                .far_retransmit (rx_far_retransmit),
                .far_deep       (rx_far_deep),
                .far_reported   (rx_far_reported),
                .far_link       (rx_far_link_status),
                .rx_aligned     (rx_aligned),
                .plane_failed   (plane_failed),
                .port_here      (accept_q),
                .xon_send       (near_xon),
                .head_valid     (head_valid),
                .head_entry     (head_entry),
                .copy_data      (copy_data),
                .fetch_open     (up_open),
                .copy_pop       (copy_pop),
                .copy_read      (copy_read),
                .copy_waiting   (copy_waiting),
                .bursts_coming  (bursts_coming),
                .burst_start    (burst_sent),
                .expected       (expected),
                .rx_fault       (rx_fault),
                .seq_gap        (seq_gap),
                .duplicate      (duplicate),
                .dropped_words  (dropped_words),
                .burst_accepted (burst_accepted),
                .cut_burst      (cut_burst),
                .burst_shown    (burst_shown),
                .retx_valid     (retx_valid),
                .retx_fields    (retx_fields),
                .retx_answered  (retx_answered),
                .seq_active     (seq_active),
                .seq_hold       (seq_hold),
                .seq_clear      (seq_clear),
                .abort_all      (abort_all),
                .tx_word        (retx_word),
                .tx_valid       (retx_word_valid),
                .tx_ready       (send_room),
                .lanes_supplied (lanes_supplied),
                .port_window    (port_window),
                .active         (retx_active),
                .restart_done   (restart_done),
                .ack_timeout    (ack_timeout),
                .window_packets (window_packets),
                .discarding     (retx_discarding),
                .replay_due     (replay_due),
                .status         (retx_status),
                .ecc_inject     ((write_req && offset == 8'h05) ? reg_wdata[3:0] : 4'd0),
                .reg_read       (read_req),
                .reg_offset     (offset),
                .reg_value      (retx_value),
                .reg_known      (retx_known)
            );

            assign send_word    = retx_word;
            assign send_valid   = retx_word_valid;
            assign port_up_open = framer_up_open | port_window;
            assign port_dn_open = deframer_dn_open | {4{rx_fault | replay_due}};
            assign retx_heard   = retx_valid && retx_active;
        end else begin : shipping
            always @(posedge clk)
                link_control <= 1'b0;

            assign copy_pop        = 1'b0;
            assign copy_read       = 1'b0;
            assign copy_waiting    = 2'd0;
            assign burst_sent      = 1'b0;
            assign seq_active      = 1'b0;
            assign seq_hold        = 1'b0;
            assign seq_clear       = 1'b0;
            assign abort_all       = 1'b0;
            assign retx_active     = 1'b0;
            assign retx_heard      = 1'b0;
            assign restart_done    = 1'b0;
            assign ack_timeout     = 1'b0;
            assign window_packets  = {10'd0, framer_dropped};
            assign retx_discarding = 1'b0;
            assign retx_status     = 3'd0;
            assign retx_value      = 32'd0;
            assign retx_known      = 1'b0;
            assign send_word       = framer_word;
            assign send_valid      = framer_valid;
            assign port_up_open    = framer_up_open;
            assign port_dn_open    = deframer_dn_open;

            wire unused_replay = &{1'b0, head_valid, head_entry, copy_data, expected, rx_fault, seq_gap,
                                   duplicate, dropped_words, retx_valid, retx_fields, retx_answered,
                                   write_req, rx_far_reported, bursts_coming, rx_far_deep, burst_shown};
        end
    endgenerate

    assign retransmit_enable = link_control;

    // COUNTERS
    reg xoff_held;

    always @(posedge clk)
        if (rst)
            xoff_held <= 1'b0;
        else
            xoff_held <= |(chan_ready_q & ~far_xon & plane_channels);

    localparam COUNTERS = 12;

    // Offsets 16'h10 to 16'h1B in this order, two bits each. In the upgrade
    // image a burst is sent by the transmit pointer, not the prefetch buffer.
    wire burst_counted = (RETRANSMIT != 0) ? burst_sent : start_valid;

    wire [2*COUNTERS-1:0] count_add = {
        {1'b0, framing_error}, {1'b0, cut_burst}, 2'd0,
        {1'b0, length_drop}, {1'b0, burst_ignored},
        {1'b0, packet_aborted} + {1'b0, error_ended},
        {1'b0, wrong_plane_drop}, {1'b0, open_packet_drop}, {1'b0, xoff_held},
        {1'b0, crc_error}, {1'b0, burst_accepted}, {1'b0, burst_counted}};

    wire [32*COUNTERS-1:0] count_value;

    // A read returns the count before this cycle's events, which are kept
    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : counters
            reg  [31:0] count;
            wire [1:0]  add = count_add[2 * n +: 2];
            wire [32:0] sum = {1'b0, count} + {31'd0, add};

            always @(posedge clk)
                if (rst)
                    count <= 32'd0;
                else if (read_req && offset == 8'h10 + n)
                    count <= {30'd0, add};
                else
                    count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];

            assign count_value[32 * n +: 32] = count;
        end
    endgenerate

    // REGISTER READ
    // Retransmit registers (16'h04, 16'h05, 16'h20 to 16'h2D) and
    // LINK_CONTROL read as zero in the shipping image, and writes to them
    // are ignored.
    wire        discard_state = (RETRANSMIT != 0 && retx_active) ? retx_discarding : discarding;
    wire [31:0] link_status = {8'd0, rx_lane_status, rx_far_lane_status,
                               1'b0, discard_state, retx_status,
                               rx_far_retransmit, rx_far_link_status, rx_aligned};

    reg        hit;
    reg [31:0] value;

    always @* begin
        hit   = in_range;
        value = 32'd0;
        case (offset)
            8'h00: value = link_status;
            8'h02: value = far_xon;
            8'h03: value = near_xon;
            8'h01, 8'h04, 8'h05:
                   value = (offset == 8'h01) ? {31'd0, link_control} : retx_value;
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
            8'h18, 8'h19, 8'h1A, 8'h1B:
                   value = (RETRANSMIT != 0 && offset == 8'h19) ? retx_value : count_value[32 * offset[3:0] +: 32];
            8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26,
            8'h27, 8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D:
                   value = retx_value;
            default: hit = 1'b0;
        endcase
    end

    always @(posedge clk)
        if (rst) begin
            reg_hit   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_hit   <= reg_req && hit;
            reg_rdata <= (reg_req && hit && !reg_write) ? value : 32'd0;
        end

    // The lane error event has no user, because CRC24 and the loss of
    // alignment find every lane error that reaches a burst.
    wire unused = &{1'b0, reg_wdata, rx_error_event, plane_failed, retx_known, framer_valid, framer_word,
                    framer_dropped};

endmodule

`default_nettype wire
