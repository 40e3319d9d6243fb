// Link core of one plane: scheduler, framer with its prefetch buffer, deframer and counters.
`default_nettype none

module link_core #(
    parameter PLANE = 0                 // 0 plane A, 1 plane B
) (
    input  wire        clk,
    input  wire        rst,

    // TX AND RX LANES
    output wire [64:0] tx_word,
    output wire        tx_valid,
    input  wire        tx_ready,

    input  wire [64:0] rx_word,
    input  wire        rx_valid,
    input  wire        rx_aligned,
    input  wire        rx_error_event,
    input  wire [7:0]  rx_lane_status,
    input  wire [7:0]  rx_far_lane_status,
    input  wire        rx_far_link_status,
    input  wire        rx_far_retransmit,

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
    wire [31:0] open_channel;
    reg  [31:0] near_xon;
    integer c;

    always @(posedge clk)
        for (c = 0; c < 32; c = c + 1)
            near_xon[c] <= !rst && accept_q[c / 8] && !port_tx_xoff_q[c / 8]
                         && (!holdoff_q[c / 8] || open_channel[c]);

    // FRAMER
    burst_framer framer (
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
        .tx_word       (tx_word),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .up_open       (up_open),
        .port_up_open  (port_up_open)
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
    wire cut_burst;
    wire framing_error;

    burst_deframer deframer (
        .clk              (clk),
        .rst              (rst),
        .rx_word          (rx_word),
        .rx_valid         (rx_valid),
        .rx_aligned       (rx_aligned),
        .accept           (accept_q),
        .far_xon          (far_xon),
        .dn_valid         (dn_valid),
        .dn_data          (dn_data),
        .dn_sop           (dn_sop),
        .dn_eop           (dn_eop),
        .dn_bytes         (dn_bytes),
        .dn_error         (dn_error),
        .dn_port          (dn_port),
        .open_channel     (open_channel),
        .port_dn_open     (port_dn_open),
        .discarding       (discarding),
        .burst_accepted   (burst_accepted),
        .crc_error        (crc_error),
        .open_packet_drop (open_packet_drop),
        .wrong_plane_drop (wrong_plane_drop),
        .burst_ignored    (burst_ignored),
        .length_drop      (length_drop),
        .error_ended      (error_ended),
        .packet_aborted   (packet_aborted),
        .cut_burst        (cut_burst),
        .framing_error    (framing_error)
    );

    // COUNTERS
    reg xoff_held;

    always @(posedge clk)
        if (rst)
            xoff_held <= 1'b0;
        else
            xoff_held <= |(chan_ready_q & ~far_xon & plane_channels);

    localparam COUNTERS = 12;

    // Offsets 16'h10 to 16'h1B in this order, two bits each. PACKETS_TRUNCATED
    // (16'h19) never counts, since the shipping format has no restart.
    wire [2*COUNTERS-1:0] count_add = {
        {1'b0, framing_error}, {1'b0, cut_burst}, 2'd0,
        {1'b0, length_drop}, {1'b0, burst_ignored},
        {1'b0, packet_aborted} + {1'b0, error_ended},
        {1'b0, wrong_plane_drop}, {1'b0, open_packet_drop}, {1'b0, xoff_held},
        {1'b0, crc_error}, {1'b0, burst_accepted}, {1'b0, start_valid}};

    wire       in_range = reg_addr[11:8] == ((PLANE != 0) ? 4'h5 : 4'h4);
    wire [7:0] offset   = reg_addr[7:0];
    wire       read_req = reg_req && !reg_write && in_range;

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
    // Retransmit registers (16'h04, 16'h20 to 16'h2D) and LINK_CONTROL read
    // as zero in this image, and writes to them are ignored.
    wire [31:0] link_status = {8'd0, rx_lane_status, rx_far_lane_status,
                               1'b0, discarding, 3'b000,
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
            8'h01, 8'h04: value = 32'd0;
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
            8'h18, 8'h19, 8'h1A, 8'h1B:
                   value = count_value[32 * offset[3:0] +: 32];
            8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26,
            8'h27, 8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D:
                   value = 32'd0;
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

    // Write data and the lane error event have no user in the shipping
    // format, because no register here is writable and CRC24 finds every
    // lane error that reaches a burst.
    wire unused = &{1'b0, reg_wdata, rx_error_event};

endmodule

`default_nettype wire
