// Port receive FIFO into core_clk, with reassembly of 32-bit entries into 64-bit packet words.
`default_nettype none

module mac_rx_fifo (
    input  wire        rxc,
    input  wire        rxc_rst,
    input  wire        fifo_write,
    input  wire [35:0] fifo_data,
    output wire        fifo_full,
    output wire [9:0]  fifo_fill,

    input  wire        core_clk,
    input  wire        core_rst,
    output reg         up_valid,
    input  wire        up_ready,
    output reg  [63:0] up_data,
    output reg         up_sop,
    output reg         up_eop,
    output reg  [2:0]  up_bytes,
    output reg         up_error,
    output reg         abort
);

    localparam [1:0] KIND_MIDDLE = 2'b00;
    localparam [1:0] KIND_START  = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;

    wire        fifo_empty;
    wire [35:0] fifo_entry;
    wire        fifo_take;

    async_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (9)
    ) cdc_fifo (
        .wr_clk   (rxc),
        .wr_rst   (rxc_rst),
        .wr_en    (fifo_write),
        .wr_data  (fifo_data),
        .wr_full  (fifo_full),
        .wr_fill  (fifo_fill),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_en    (fifo_take),
        .rd_data  (fifo_entry),
        .rd_empty (fifo_empty),
        .rd_fill  ()
    );

    // RECEIVE DOMAIN RESET
    // The FIFO flushes when rxc_rst rises, so a packet already started here
    // is ended with error. Assertion is asynchronous like the FIFO's own. The
    // keep, as on every reset chain, stops yosys merging it with another one
    // (here the FIFO's).
    (* async_reg = "true" *) reg [1:0] rxc_rst_at_core;

    (* keep *)
    always @(posedge core_clk or posedge rxc_rst)
        if (rxc_rst)
            rxc_rst_at_core <= 2'b11;
        else
            rxc_rst_at_core <= {rxc_rst_at_core[0], 1'b0};

    wire writer_reset = rxc_rst_at_core[1];

    // OUTPUT STAGE
    // The EBR output goes straight into a register, the reassembly works
    // from that register.
    reg         stage_valid;
    reg  [35:0] stage_entry;
    reg         entry_take;

    wire entry_empty = ~stage_valid;
    wire [35:0] entry = stage_entry;

    assign fifo_take = ~fifo_empty & (~stage_valid | entry_take);

    always @(posedge core_clk)
        if (core_rst || writer_reset) begin
            stage_valid <= 1'b0;
            stage_entry <= 36'd0;
        end else if (fifo_take) begin
            stage_valid <= 1'b1;
            stage_entry <= fifo_entry;
        end else if (entry_take) begin
            stage_valid <= 1'b0;
        end

    // REASSEMBLY
    reg        in_packet;
    reg        first;
    reg        upper_valid;
    reg [31:0] upper;

    wire [1:0]  kind     = entry[35:34];
    wire [1:0]  count    = entry[33:32];
    wire [31:0] word     = entry[31:0];
    wire        out_free = ~up_valid | up_ready;

    always @* begin
        entry_take = 1'b0;
        if (!core_rst && !writer_reset && !entry_empty) begin
            if (!in_packet)
                entry_take = 1'b1;
            else if (kind == KIND_MIDDLE && !upper_valid)
                entry_take = 1'b1;
            else if (kind != KIND_START)
                entry_take = out_free;
        end
    end

    always @(posedge core_clk) begin
        abort <= 1'b0;
        if (core_rst) begin
            up_valid    <= 1'b0;
            up_data     <= 64'd0;
            up_sop      <= 1'b0;
            up_eop      <= 1'b0;
            up_bytes    <= 3'd0;
            up_error    <= 1'b0;
            in_packet   <= 1'b0;
            first       <= 1'b0;
            upper_valid <= 1'b0;
            upper       <= 32'd0;
        end else begin
            if (up_ready)
                up_valid <= 1'b0;

            if (in_packet && out_free && (writer_reset || (!entry_empty && kind == KIND_START))) begin
                // Packet cut by a receive reset, end it with error
                up_valid    <= 1'b1;
                up_data     <= {upper, 32'd0};
                up_sop      <= first;
                up_eop      <= 1'b1;
                up_bytes    <= 3'd0;
                up_error    <= 1'b1;
                in_packet   <= 1'b0;
                upper_valid <= 1'b0;
                abort       <= 1'b1;
            end else if (entry_take) begin
                if (!in_packet) begin
                    if (kind == KIND_START) begin
                        in_packet   <= 1'b1;
                        first       <= 1'b1;
                        upper       <= word;
                        upper_valid <= 1'b1;
                    end
                end else if (kind == KIND_MIDDLE && !upper_valid) begin
                    upper       <= word;
                    upper_valid <= 1'b1;
                end else begin
                    up_valid    <= 1'b1;
                    up_data     <= upper_valid ? {upper, word} : {word, 32'd0};
                    up_sop      <= first;
                    up_eop      <= (kind != KIND_MIDDLE);
                    up_bytes    <= (kind != KIND_END) ? 3'd0 :
                                   upper_valid ? {count != 2'd0, count} : {count == 2'd0, count};
                    up_error    <= (kind != KIND_MIDDLE) & (kind != KIND_END);
                    first       <= 1'b0;
                    upper_valid <= 1'b0;
                    if (kind != KIND_MIDDLE)
                        in_packet <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
