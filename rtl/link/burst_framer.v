// Burst framer: prefetches granted bursts and frames them with burst and idle control words.
`default_nettype none

module burst_framer #(
    parameter PREFETCH_BURSTS = 3,      // bursts granted and not yet started
    parameter RETRANSMIT      = 0       // 1: bursts leave through the replay buffer
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        grant_valid,
    input  wire [4:0]  grant_channel,
    output wire        request_room,
    output reg         start_valid,
    output reg  [4:0]  start_channel,

    input  wire        bq_valid,
    input  wire [63:0] bq_data,
    input  wire        bq_sop,
    input  wire        bq_eop,
    input  wire [2:0]  bq_bytes,
    input  wire        bq_last,

    input  wire [31:0] xon_send,
    input  wire [31:0] channel_live,    // port on this plane and channel ready
    input  wire [3:0]  port_here,       // port on this plane

    output reg  [64:0] tx_word,
    output wire        tx_valid,
    input  wire        tx_ready,
    input  wire        lanes_supplied,  // TX CDC FIFO and output buffer at or above the low mark

    output reg  [31:0] up_open,         // packet partly fetched, per channel
    output wire [3:0]  port_up_open,
    output reg         dropped_packet,  // last burst of a packet dropped, shipping image

    // REPLAY BUFFER SIDE (upgrade image)
    input  wire        copy_pop,        // take the head burst
    input  wire        copy_read,       // read its next word, data one cycle later
    input  wire [1:0]  copy_waiting,    // bursts in the replay buffer never sent
    output wire        bursts_coming,   // bursts granted and not yet taken from the prefetch buffer
    output wire        head_valid,
    output wire [15:0] head_entry,      // channel, SOP, EOP, bytes, length
    output wire [63:0] copy_data
);

    localparam [23:0] CRC_INIT = 24'hFFFFFF;

    // Idle control words held in the pipeline at reset, calendar entries 0, 1, 0
    localparam [63:0] IDLE_ENTRY0 = 64'h8100_0000_0000_0000;
    localparam [63:0] IDLE_ENTRY1 = 64'h8000_0000_0000_0000;

    // Where no whole burst is ready but one is on its way, the sequencer
    // waits instead of writing an idle control word while the lanes hold
    // enough words. The whole pipeline holds, so no word is written then.
    // With nothing granted it writes idle control words up to the FIFO's
    // limit, so that a backlog starts from a full FIFO.
    wire idle_wait;

    assign tx_valid = ~rst & ~idle_wait;
    wire advance = tx_ready & ~rst & ~idle_wait;

    // BURSTS IN FLIGHT FROM THE QUEUE
    reg [4:0] flight_channel [0:3];
    reg [1:0] flight_wr;
    reg [1:0] flight_rd;
    reg [2:0] in_flight;

    wire       word_in     = bq_valid & (in_flight != 3'd0);
    wire       flight_pop  = word_in & bq_last;
    wire [4:0] flight_head = flight_channel[flight_rd];

    always @(posedge clk)
        if (grant_valid)
            flight_channel[flight_wr] <= grant_channel;

    always @(posedge clk)
        if (rst) begin
            in_flight <= 3'd0;
            flight_wr <= 2'd0;
            flight_rd <= 2'd0;
        end else begin
            if (grant_valid)
                flight_wr <= flight_wr + 2'd1;
            if (flight_pop)
                flight_rd <= flight_rd + 2'd1;
            in_flight <= in_flight + {2'd0, grant_valid} - {2'd0, flight_pop};
        end

    // PREFETCH WRITE
    // Unused bytes of a packet's last word are cleared, as the link format requires.
    reg [63:0] byte_mask;
    integer b;

    always @* begin
        for (b = 0; b < 8; b = b + 1)
            byte_mask[63 - 8 * b -: 8] = (!bq_eop || bq_bytes == 3'd0 || b < bq_bytes) ? 8'hFF : 8'h00;
    end

    reg [9:0] wr_ptr;
    reg [9:0] rd_ptr;
    reg [5:0] burst_length;
    reg       burst_sop;

    always @(posedge clk)
        if (rst) begin
            wr_ptr       <= 10'd0;
            burst_length <= 6'd0;
            burst_sop    <= 1'b0;
        end else if (word_in) begin
            wr_ptr       <= wr_ptr + 10'd1;
            burst_length <= bq_last ? 6'd0 : burst_length + 6'd1;
            if (burst_length == 6'd0)
                burst_sop <= bq_sop;
        end

    wire [63:0] prefetch_q;

    prefetch_buffer #(
        .WIDTH      (64),
        .DEPTH_LOG2 (9)
    ) buffer (
        .clk     (clk),
        .wr_en   (word_in),
        .wr_addr (wr_ptr[8:0]),
        .wr_data (bq_data & byte_mask),
        .rd_en   ((RETRANSMIT != 0) ? copy_read : advance),
        .rd_addr (rd_ptr[8:0]),
        .rd_data (prefetch_q)
    );

    // WHOLE BURSTS READY
    // channel, SOP, EOP, bytes, length
    reg [15:0] ready_entry [0:3];
    reg [1:0]  ready_wr;
    reg [1:0]  ready_rd;
    reg [2:0]  ready_count;
    wire       ready_pop;

    always @(posedge clk)
        if (flight_pop)
            ready_entry[ready_wr] <= {flight_head, (burst_length == 6'd0) ? bq_sop : burst_sop,
                                      bq_eop, bq_bytes, burst_length + 6'd1};

    always @(posedge clk)
        if (rst) begin
            ready_wr    <= 2'd0;
            ready_rd    <= 2'd0;
            ready_count <= 3'd0;
        end else begin
            if (flight_pop)
                ready_wr <= ready_wr + 2'd1;
            if (ready_pop)
                ready_rd <= ready_rd + 2'd1;
            ready_count <= ready_count + {2'd0, flight_pop} - {2'd0, ready_pop};
        end

    wire [15:0] head         = ready_entry[ready_rd];
    wire [4:0]  head_channel = head[15:11];
    wire        head_sop     = head[10];
    wire        head_eop     = head[9];
    wire [2:0]  head_bytes   = head[8:6];
    wire [5:0]  head_length  = head[5:0];

    // REQUEST ROOM
    // Bursts granted and not yet started are bounded, which bounds the XOFF
    // skid and the requests at the queue. The buffer keeps room for the
    // burst being sent and every granted burst at their longest.
    wire [9:0] fill = wr_ptr - rd_ptr;
    wire [3:0] waiting = {1'b0, in_flight} + {1'b0, ready_count}
                       + ((RETRANSMIT != 0) ? {2'd0, copy_waiting} : 4'd0);

    assign request_room = (waiting < PREFETCH_BURSTS) && (fill <= 10'd448);
    assign bursts_coming = (in_flight != 3'd0) || (ready_count != 3'd0);

    // SEQUENCER
    reg        in_burst;
    reg [1:0]  send_port;

    assign head_valid = ready_count != 3'd0;
    assign head_entry = head;
    assign copy_data  = prefetch_q;

    generate
        if (RETRANSMIT == 0) begin : shipping
            // The output register must hold a whole idle word from reset on, so
            // tx_valid can stay high; its CRC24 comes from a constant-input instance.
            wire [23:0] reset_crc;

            crc24 reset_word_crc (
                .crc_in  (CRC_INIT),
                .data    (IDLE_ENTRY0),
                .crc_out (reset_crc)
            );

            reg [5:0]  words_left;
            reg        calendar;                // entry of the next control word
            reg [3:0]  eop_format;              // for the burst now being sent
            reg        p1_control;
            reg [39:0] p1_high;                 // control word bits 63:24

            // A burst of a port that has left the plane is dropped unsent, also
            // while tx_ready is low, so it can never follow newer packets of its
            // channel that went out on the other plane
            wire head_here = port_here[head_channel[4:3]];
            wire drop_next  = !in_burst && (ready_count != 3'd0) && !head_here;
            wire burst_next = (ready_count != 3'd0) && head_here;

            assign ready_pop = (advance && !in_burst && burst_next) || drop_next;
            assign idle_wait = lanes_supplied && bursts_coming && !in_burst && !burst_next;

            reg [15:0] xon_field;
            integer k;

            always @* begin
                for (k = 0; k < 16; k = k + 1)
                    xon_field[15 - k] = xon_send[k + 16 * calendar];
            end

            wire [39:0] control_high = {1'b1, burst_next, burst_next & head_sop, eop_format,
                                        ~calendar, xon_field, 3'b000,
                                        burst_next ? head_channel : 5'd0, 8'h00};

            always @(posedge clk)
                if (rst) begin
                    in_burst   <= 1'b0;
                    words_left <= 6'd0;
                    rd_ptr     <= 10'd0;
                    calendar   <= 1'b1;
                    eop_format <= 4'b0000;
                    send_port  <= 2'd0;
                    p1_control <= 1'b1;
                    p1_high    <= IDLE_ENTRY0[63:24];
                end else begin
                    if (drop_next)
                        rd_ptr <= rd_ptr + {4'd0, head_length};
                    if (advance) begin
                        if (in_burst) begin
                            rd_ptr     <= rd_ptr + 10'd1;
                            words_left <= words_left - 6'd1;
                            if (words_left == 6'd1)
                                in_burst <= 1'b0;
                            p1_control <= 1'b0;
                        end else begin
                            p1_control <= 1'b1;
                            p1_high    <= control_high;
                            calendar   <= ~calendar;
                            if (burst_next) begin
                                in_burst   <= 1'b1;
                                words_left <= head_length;
                                send_port  <= head_channel[4:3];
                                eop_format <= head_eop ? {1'b1, head_bytes} : 4'b0000;
                            end else begin
                                eop_format <= 4'b0000;
                            end
                        end
                    end
                end

            always @(posedge clk)
                if (rst) begin
                    start_valid    <= 1'b0;
                    start_channel  <= 5'd0;
                    dropped_packet <= 1'b0;
                end else begin
                    start_valid    <= ready_pop;
                    start_channel  <= head_channel;
                    dropped_packet <= drop_next && head_eop;
                end

            // WORD PIPELINE AND CRC24
            reg        p2_control;
            reg [63:0] p2_word;
            reg [23:0] crc_state;
            wire [23:0] crc_next;

            crc24 word_crc (
                .crc_in  (crc_state),
                .data    (p2_word),
                .crc_out (crc_next)
            );

            always @(posedge clk)
                if (rst) begin
                    p2_control <= 1'b1;
                    p2_word    <= IDLE_ENTRY1;
                    crc_state  <= CRC_INIT;
                    tx_word    <= {1'b1, IDLE_ENTRY0[63:24], ~reset_crc};
                end else if (advance) begin
                    p2_control <= p1_control;
                    p2_word    <= p1_control ? {p1_high, 24'h000000} : prefetch_q;
                    crc_state  <= p2_control ? CRC_INIT : crc_next;
                    tx_word    <= p2_control ? {1'b1, p2_word[63:24], ~crc_next} : {1'b0, p2_word};
                end

            wire unused_copy = &{1'b0, copy_pop};
        end else begin : replay
            // The transmit pointer of the replay unit frames the bursts
            assign ready_pop = copy_pop;
            assign idle_wait = 1'b0;

            always @(posedge clk)
                if (rst)
                    rd_ptr <= 10'd0;
                else if (copy_read)
                    rd_ptr <= rd_ptr + 10'd1;

            always @(posedge clk)
                if (rst) begin
                    start_valid   <= 1'b0;
                    start_channel <= 5'd0;
                end else begin
                    start_valid   <= ready_pop;
                    start_channel <= head_channel;
                end

            // The replay unit drops the bursts of a port that left the plane
            wire unused_head = &{1'b0, xon_send, head_sop, head_eop, head_bytes, head_length, port_here,
                                 lanes_supplied};

            always @(posedge clk) begin
                in_burst       <= 1'b0;
                send_port      <= 2'd0;
                tx_word        <= 65'd0;
                dropped_packet <= 1'b0;
            end
        end
    endgenerate

    // UPSTREAM PACKET STATE
    // A channel whose port left the plane, or whose queue dropped the packet,
    // has no packet partly sent here. The queue keeps chan_ready high until
    // the last burst of an open packet is granted, and from then on the
    // burst counts as pending.
    reg [31:0] up_open_next;
    reg [2:0]  port_pending [0:3];
    integer p;

    always @* begin
        up_open_next = up_open;
        if (word_in) begin
            if (bq_eop)
                up_open_next[flight_head] = 1'b0;
            else if (bq_sop)
                up_open_next[flight_head] = 1'b1;
        end
        up_open_next = up_open_next & channel_live;
    end

    always @(posedge clk)
        if (rst)
            up_open <= 32'd0;
        else
            up_open <= up_open_next;

    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (rst)
                port_pending[p] <= 3'd0;
            else
                port_pending[p] <= port_pending[p]
                                 + {2'd0, grant_valid && grant_channel[4:3] == p[1:0]}
                                 - {2'd0, ready_pop && head_channel[4:3] == p[1:0]};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : port_state
            assign port_up_open[g] = (|up_open[8 * g +: 8]) || (port_pending[g] != 3'd0)
                                  || (in_burst && send_port == g);
        end
    endgenerate

endmodule

`default_nettype wire
