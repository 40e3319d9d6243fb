// Transmit MAC: preamble, padding, FCS, inter-frame gap and counters.
`default_nettype none

module mac_tx #(
    parameter PORT        = 0,
    parameter MIN_PAYLOAD = 60,         // bytes before the FCS
    parameter GAP_BYTES   = 12
) (
    input  wire        gtx_clk,
    input  wire        gtx_rst,

    input  wire        fifo_empty,
    input  wire [31:0] fifo_data,
    input  wire        fifo_last,
    input  wire [1:0]  fifo_count,
    output reg         fifo_read,      // registered, the entry stays visible for one cycle after it is taken

    output reg         tx_en,
    output reg         tx_er,
    output reg  [7:0]  tx_data,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_hit
);

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_PREAMBLE = 3'd1;
    localparam [2:0] S_DATA     = 3'd2;
    localparam [2:0] S_PAD      = 3'd3;
    localparam [2:0] S_FCS      = 3'd4;
    localparam [2:0] S_ABORT    = 3'd5;
    localparam [2:0] S_GAP      = 3'd6;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [10:0] length;                 // bytes sent after the SFD, FCS excluded
    reg  [31:0] crc;
    reg  [31:0] current;
    reg  [2:0]  current_left;
    reg         current_last;

    wire [7:0]  send_byte = (state == S_PAD) ? 8'h00 : current[31:24];
    wire [31:0] crc_next;

    mac_crc32 crc_step (
        .crc      (crc),
        .data     (send_byte),
        .crc_next (crc_next)
    );

    wire [2:0] fifo_bytes = fifo_last ? {fifo_count == 2'd0, fifo_count} : 3'd4;
    wire       short      = (length < MIN_PAYLOAD - 1);

    reg        event_frame;
    reg        event_underrun;
    reg [11:0] frame_bytes;             // length is stable for four cycles before the event

    always @(posedge gtx_clk)
        frame_bytes <= {1'b0, length} + 12'd4;

    always @(posedge gtx_clk) begin
        fifo_read      <= 1'b0;
        event_frame    <= 1'b0;
        event_underrun <= 1'b0;

        if (gtx_rst) begin
            state        <= S_IDLE;
            step         <= 4'd0;
            length       <= 11'd0;
            crc          <= 32'hFFFF_FFFF;
            current      <= 32'd0;
            current_left <= 3'd0;
            current_last <= 1'b0;
            tx_en        <= 1'b0;
            tx_er        <= 1'b0;
            tx_data      <= 8'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    tx_en   <= 1'b0;
                    tx_er   <= 1'b0;
                    tx_data <= 8'd0;
                    step    <= 4'd0;
                    if (!fifo_empty && !fifo_read)
                        state <= S_PREAMBLE;
                end

                // SEVEN PREAMBLE BYTES AND SFD
                S_PREAMBLE: begin
                    tx_en   <= 1'b1;
                    tx_data <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    step    <= step + 4'd1;
                    crc     <= 32'hFFFF_FFFF;
                    length  <= 11'd0;
                    if (step == 4'd7) begin
                        if (fifo_empty) begin
                            state <= S_ABORT;
                        end else begin
                            fifo_read    <= 1'b1;
                            current      <= fifo_data;
                            current_left <= fifo_bytes;
                            current_last <= fifo_last;
                            state        <= S_DATA;
                        end
                    end
                end

                // PACKET BYTES
                S_DATA: begin
                    tx_en        <= 1'b1;
                    tx_data      <= send_byte;
                    crc          <= crc_next;
                    length       <= length + 11'd1;
                    current      <= {current[23:0], 8'h00};
                    current_left <= current_left - 3'd1;
                    step         <= 4'd0;
                    if (current_left == 3'd1) begin
                        if (current_last) begin
                            state <= short ? S_PAD : S_FCS;
                        end else if (fifo_empty || fifo_read) begin
                            state <= S_ABORT;
                        end else begin
                            fifo_read    <= 1'b1;
                            current      <= fifo_data;
                            current_left <= fifo_bytes;
                            current_last <= fifo_last;
                        end
                    end
                end

                S_PAD: begin
                    tx_en   <= 1'b1;
                    tx_data <= send_byte;
                    crc     <= crc_next;
                    length  <= length + 11'd1;
                    if (!short)
                        state <= S_FCS;
                end

                // FCS, LEAST SIGNIFICANT BYTE FIRST
                S_FCS: begin
                    tx_en   <= 1'b1;
                    tx_data <= ~crc[7:0];
                    crc     <= {8'h00, crc[31:8]};
                    step    <= step + 4'd1;
                    if (step == 4'd3) begin
                        event_frame <= 1'b1;
                        step        <= 4'd0;
                        state       <= S_GAP;
                    end
                end

                // UNDERRUN
                // The rest of the frame went with the FIFO restart, so its
                // length is unknown. Error bytes fill the frame up to 64 bytes
                // after the SFD, at least one, so the far end sees an errored
                // frame and not a collision fragment.
                S_ABORT: begin
                    tx_en   <= 1'b1;
                    tx_er   <= 1'b1;
                    tx_data <= 8'h00;
                    length  <= length + 11'd1;
                    step    <= 4'd0;
                    if (length >= MIN_PAYLOAD + 3) begin
                        event_underrun <= 1'b1;
                        state          <= S_GAP;
                    end
                end

                // The idle state adds the last gap byte
                default: begin
                    tx_en   <= 1'b0;
                    tx_er   <= 1'b0;
                    tx_data <= 8'd0;
                    step    <= step + 4'd1;
                    if (step == GAP_BYTES - 2)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // COUNTERS
    localparam [5:0] TX_FRAMES    = 6'h00;
    localparam [5:0] TX_BYTES     = 6'h01;
    localparam [5:0] TX_UNDERRUNS = 6'h02;

    wire        in_range = (reg_addr[11:6] == PORT) & (reg_addr[5:2] == 4'd0) & (reg_addr[1:0] != 2'd3);
    wire        reg_read = reg_req & ~reg_write & in_range;

    // A sent frame adds to TX_FRAMES and, one cycle later, to TX_BYTES.
    // The gap state that follows sends no event.
    reg bytes_due;

    always @(posedge gtx_clk)
        bytes_due <= ~gtx_rst & event_frame;

    wire [3:0]  event_slot = bytes_due ? {2'd0, TX_BYTES[1:0]}
                           : event_frame ? {2'd0, TX_FRAMES[1:0]} : {2'd0, TX_UNDERRUNS[1:0]};
    wire [31:0] count_value;
    wire        count_valid;

    mac_counter_bank #(.SLOTS(3), .ADD_WIDTH(12)) counters (
        .clk        (gtx_clk),
        .rst        (gtx_rst),
        .add        (bytes_due | event_frame | event_underrun),
        .add_slot   (event_slot),
        .add_amount (bytes_due ? frame_bytes : 12'd1),
        .read       (reg_read),
        .read_slot  ({2'd0, reg_addr[1:0]}),
        .read_value (count_value),
        .read_valid (count_valid)
    );

`ifndef SYNTHESIS
    always @(posedge gtx_clk)
        if (!gtx_rst && {1'b0, bytes_due} + event_frame + event_underrun > 2'd1) begin
            $display("mac_tx: two counter events in one cycle");
            $stop;
        end
`endif

    // REGISTER READ
    // The bank serves a read in the cycle after its request, so the hit
    // waits a cycle with it and the bridge LATENCY is 3. An empty slot clears
    // the read register, so the RAM word passes with no gate of its own.
    reg read_served;
    reg hit_due;

    always @(posedge gtx_clk)
        if (gtx_rst) begin
            read_served <= 1'b0;
            hit_due     <= 1'b0;
            reg_hit     <= 1'b0;
        end else begin
            read_served <= reg_read;
            hit_due     <= reg_req & in_range;
            reg_hit     <= hit_due;
        end

    always @(posedge gtx_clk)
        if (gtx_rst || !read_served || !count_valid)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= count_value;

    // Every register is read-only, writes are taken and ignored
    wire unused = &{1'b0, reg_wdata};

endmodule

`default_nettype wire
