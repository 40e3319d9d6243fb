// Receive MAC: preamble removal, FCS check and strip, length checks and counters.
`default_nettype none

module mac_rx #(
    parameter MIN_FRAME   = 64,         // bytes with FCS
    parameter MAX_FRAME   = 2000,
    parameter FIFO_DEPTH  = 512,
    parameter FILL_WIDTH  = 10
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  rx_dv,
    input  wire                  rx_er,
    input  wire [7:0]            rx_data,

    output reg                   fifo_write,
    output reg  [35:0]           fifo_data,
    input  wire                  fifo_full,
    input  wire [FILL_WIDTH-1:0] fifo_fill,

    input  wire                  reg_req,
    input  wire                  reg_write,
    input  wire [11:0]           reg_addr,
    input  wire [31:0]           reg_wdata,
    output reg  [31:0]           reg_rdata,
    output reg                   reg_hit
);

    // FIFO entry kinds in bits 35:34, bits 33:32 give the bytes of a good end (0 means 4)
    localparam [1:0] KIND_MIDDLE = 2'b00;
    localparam [1:0] KIND_START  = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;
    localparam [1:0] KIND_ABORT  = 2'b11;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_PREAMBLE = 3'd1;
    localparam [2:0] S_DATA     = 3'd2;
    localparam [2:0] S_CHECK    = 3'd3;
    localparam [2:0] S_CLOSE    = 3'd4;
    localparam [2:0] S_DISCARD  = 3'd5;

    // A data entry needs room for itself and the end entry that follows it,
    // and the room flag lags the FIFO fill by one cycle.
    localparam [FILL_WIDTH-1:0] DATA_LIMIT = FIFO_DEPTH - 3;

    // FRAME STATE
    reg  [2:0]  state;
    reg  [11:0] frame_length;           // bytes after SFD, stops a little past MAX_FRAME
    reg  [31:0] crc;
    reg  [31:0] delay_line;             // last four bytes, the FCS at the end
    reg  [2:0]  delay_count;
    reg  [23:0] partial;
    reg  [1:0]  partial_count;
    reg  [31:0] held;
    reg         held_valid;
    reg         opened;                 // start entry written
    reg         cut;                    // no further data entries for this frame
    reg         overflow;
    reg         er_seen;

    wire [31:0] crc_next;

    mac_crc32 crc_step (
        .crc      (crc),
        .data     (rx_data),
        .crc_next (crc_next)
    );

    wire frame_byte   = (state == S_DATA) & rx_dv;
    wire payload_byte = frame_byte & (delay_count == 3'd4);
    wire [7:0] payload = delay_line[31:24];

    // Length and FCS checks are registered, and the frame closes two cycles
    // after the end of carrier so that the checks are out of the write path.
    reg  giant;
    reg  runt;
    reg  crc_match;

    always @(posedge clk) begin
        giant     <= (frame_length > MAX_FRAME);
        runt      <= (frame_length < MIN_FRAME);
        crc_match <= (crc == CRC_RESIDUE);
    end

    wire good = ~er_seen & ~overflow & ~giant & ~runt & crc_match;

    reg  room;
    reg  write_held;                    // held word is followed by another byte, write it next cycle
    reg  store;                         // FIFO entry decided, written in the next cycle
    reg  [35:0] store_word;

    always @(posedge clk)
        room <= ~fifo_full & (fifo_fill < DATA_LIMIT);

    // End entry: the partial word when it holds bytes, else the held word
    wire [31:0] tail_word =
        (partial_count == 2'd1) ? {partial[7:0],  24'd0} :
        (partial_count == 2'd2) ? {partial[15:0], 16'd0} :
        (partial_count == 2'd3) ? {partial[23:0], 8'd0}  : held;

    // Event pulses for the counters
    reg frame_good;
    reg event_good;
    reg event_fcs;
    reg event_length;
    reg event_overflow;
    reg event_rx_er;
    reg event_preamble;
    reg event_sfd;
    reg [11:0] good_length;

    always @(posedge clk) begin
        store          <= 1'b0;
        write_held     <= 1'b0;
        event_good     <= 1'b0;
        event_fcs      <= 1'b0;
        event_length   <= 1'b0;
        event_overflow <= 1'b0;
        event_rx_er    <= 1'b0;
        event_preamble <= 1'b0;
        event_sfd      <= 1'b0;

        if (rst) begin
            state         <= S_DISCARD;
            frame_length  <= 12'd0;
            crc           <= 32'hFFFF_FFFF;
            delay_line    <= 32'd0;
            delay_count   <= 3'd0;
            partial       <= 24'd0;
            held          <= 32'd0;
            partial_count <= 2'd0;
            held_valid    <= 1'b0;
            opened        <= 1'b0;
            cut           <= 1'b0;
            overflow      <= 1'b0;
            er_seen       <= 1'b0;
        end else begin
            case (state)
                // PREAMBLE AND SFD
                S_IDLE, S_PREAMBLE: begin
                    frame_length  <= 12'd0;
                    crc           <= 32'hFFFF_FFFF;
                    delay_count   <= 3'd0;
                    partial_count <= 2'd0;
                    held_valid    <= 1'b0;
                    opened        <= 1'b0;
                    cut           <= 1'b0;
                    overflow      <= 1'b0;
                    er_seen       <= 1'b0;
                    // A bad preamble byte or a carrier that ends before its SFD
                    // is counted once and passes nothing to the FIFO
                    if (!rx_dv) begin
                        event_sfd <= state == S_PREAMBLE;
                        state     <= S_IDLE;
                    end else if (rx_er) begin
                        event_rx_er <= 1'b1;
                        state       <= S_DISCARD;
                    end else if (rx_data == 8'hD5) begin
                        state <= S_DATA;
                    end else if (rx_data == 8'h55) begin
                        state <= S_PREAMBLE;
                    end else begin
                        event_preamble <= 1'b1;
                        state          <= S_DISCARD;
                    end
                end

                // FRAME BYTES
                S_DATA: begin
                    if (rx_dv) begin
                        crc        <= crc_next;
                        delay_line <= {delay_line[23:0], rx_data};
                        if (delay_count != 3'd4)
                            delay_count <= delay_count + 3'd1;
                        if (!giant)
                            frame_length <= frame_length + 12'd1;
                        if (rx_er)
                            er_seen <= 1'b1;

                        if (payload_byte) begin
                            partial       <= {partial[15:0], payload};
                            partial_count <= partial_count + 2'd1;
                            if (partial_count == 2'd3) begin
                                held       <= {partial[23:0], payload};
                                held_valid <= 1'b1;
                            end else if (partial_count == 2'd0) begin
                                held_valid <= 1'b0;
                            end
                        end

                        if (giant)
                            cut <= 1'b1;

                        write_held <= payload_byte & (partial_count == 2'd0) & held_valid & ~cut & ~giant;
                    end else begin
                        state <= S_CHECK;
                    end
                end

                // END OF FRAME, CLOSE THE PACKET IF ONE WAS OPENED
                S_CHECK: begin
                    state          <= S_CLOSE;
                    frame_good     <= good;
                    event_good     <= good;
                    event_rx_er    <= er_seen;
                    event_length   <= ~er_seen & (giant | runt);
                    event_fcs      <= ~er_seen & ~giant & ~runt & ~crc_match;
                    event_overflow <= ~er_seen & ~giant & ~runt & crc_match & overflow;
                    good_length    <= frame_length;
                end

                S_CLOSE: begin
                    state <= S_IDLE;
                    if (frame_good) begin
                        store      <= 1'b1;
                        store_word <= {KIND_END, partial_count, tail_word};
                    end else if (opened) begin
                        store      <= 1'b1;
                        store_word <= {KIND_ABORT, 2'b00, tail_word};
                    end
                end

                // WAIT FOR THE END OF CARRIER
                default: begin
                    if (!rx_dv)
                        state <= S_IDLE;
                end
            endcase

            // Data entries, at least three cycles before the end entry
            if (write_held) begin
                if (room) begin
                    store      <= 1'b1;
                    store_word <= {opened ? KIND_MIDDLE : KIND_START, 2'b00, held};
                    opened     <= 1'b1;
                end else begin
                    cut      <= 1'b1;
                    overflow <= 1'b1;
                end
            end
        end
    end

    // FIFO WRITE STAGE
    // The entry is decided next to the frame logic and written to the FIFO
    // one cycle later, so the route to the EBR starts at a flop. Data entries
    // are at least four cycles apart and the FIFO fill counts a write two
    // cycles after it, so the room flag still covers every earlier entry.
    always @(posedge clk) begin
        fifo_write <= ~rst & store;
        fifo_data  <= store_word;
    end

    // IN-BAND STATUS
    // Between frames the PHY sends link, speed and duplex on RXD
    reg [3:0] inband_status;

    always @(posedge clk)
        if (rst)
            inband_status <= 4'd0;
        else if (!rx_dv && !rx_er)
            inband_status <= rx_data[3:0];

    // COUNTERS
    localparam [11:0] RX_FRAMES         = 12'h000;
    localparam [11:0] RX_BYTES          = 12'h001;
    localparam [11:0] RX_FCS_ERRORS     = 12'h002;
    localparam [11:0] RX_LENGTH_ERRORS  = 12'h003;
    localparam [11:0] RX_OVERFLOW_DROPS = 12'h004;
    localparam [11:0] RX_SYMBOL_ERRORS  = 12'h005;
    localparam [11:0] RX_STATUS         = 12'h006;
    localparam [11:0] RX_PREAMBLE_ERRORS = 12'h007;
    localparam [11:0] RX_SFD_MISSING    = 12'h008;

    wire listed   = (reg_addr[11:4] == 8'd0) & (reg_addr[3:0] <= RX_SFD_MISSING[3:0]);
    wire reg_read = reg_req & ~reg_write & listed;

    // A good frame adds to RX_FRAMES and, one cycle later, to RX_BYTES. The
    // close state between the two sends no event, so the bank sees at most
    // one update per cycle.
    reg bytes_due;

    always @(posedge clk)
        bytes_due <= ~rst & event_good;

    reg [3:0] event_slot;

    always @*
        if (bytes_due)
            event_slot = RX_BYTES[3:0];
        else if (event_good)
            event_slot = RX_FRAMES[3:0];
        else if (event_fcs)
            event_slot = RX_FCS_ERRORS[3:0];
        else if (event_length)
            event_slot = RX_LENGTH_ERRORS[3:0];
        else if (event_overflow)
            event_slot = RX_OVERFLOW_DROPS[3:0];
        else if (event_rx_er)
            event_slot = RX_SYMBOL_ERRORS[3:0];
        else if (event_preamble)
            event_slot = RX_PREAMBLE_ERRORS[3:0];
        else
            event_slot = RX_SFD_MISSING[3:0];

    wire event_any = bytes_due | event_good | event_fcs | event_length | event_overflow
                   | event_rx_er | event_preamble | event_sfd;

    wire [31:0] count_value;
    wire        count_valid;

    mac_counter_bank #(.SLOTS(9), .ADD_WIDTH(12)) counters (
        .clk        (clk),
        .rst        (rst),
        .add        (event_any),
        .add_slot   (event_slot),
        .add_amount (bytes_due ? good_length : 12'd1),
        .read       (reg_read),
        .read_slot  (reg_addr[3:0]),
        .read_value (count_value),
        .read_valid (count_valid)
    );

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && {3'd0, bytes_due} + event_good + event_fcs + event_length + event_overflow
                    + event_rx_er + event_preamble + event_sfd > 4'd1) begin
            $display("mac_rx: two counter events in one cycle");
            $stop;
        end
`endif

    // REGISTER READ
    // The bank serves a read in the cycle after its request, so the hit and
    // the status select wait a cycle with it and the bridge LATENCY is 3. An
    // empty slot clears the read register, so the RAM word passes with no
    // gate of its own. RX_STATUS has a slot that is never written, which
    // clears bits 31:4, and its low bits take the in-band status.
    reg read_served;
    reg status_served;
    reg hit_due;

    always @(posedge clk)
        if (rst) begin
            read_served   <= 1'b0;
            status_served <= 1'b0;
            hit_due       <= 1'b0;
            reg_hit       <= 1'b0;
        end else begin
            read_served   <= reg_read;
            status_served <= reg_read & (reg_addr[3:0] == RX_STATUS[3:0]);
            hit_due       <= reg_req & listed;
            reg_hit       <= hit_due;
        end

    always @(posedge clk)
        if (rst || !read_served || !count_valid)
            reg_rdata[31:4] <= 28'd0;
        else
            reg_rdata[31:4] <= count_value[31:4];

    always @(posedge clk)
        if (rst || !read_served || !(count_valid || status_served))
            reg_rdata[3:0] <= 4'd0;
        else
            reg_rdata[3:0] <= status_served ? inband_status : count_value[3:0];

    // Every register is read-only, writes are taken and ignored
    wire unused = &{1'b0, reg_wdata};

endmodule

`default_nettype wire
