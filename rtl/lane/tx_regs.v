// Status and counters of the transmit lanes on the tx domain register bus.
`default_nettype none

module tx_regs (
    input  wire         clk,
    input  wire         rst,

    // read data and hit follow reg_req by exactly four cycles
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    output reg  [31:0]  reg_rdata,
    output reg          reg_hit,

    input  wire         framing_running,
    input  wire         retransmit_sent,
    input  wire         skip_word,          // a skip word took a payload position this cycle
    input  wire [5:0]   cdc_fill            // TX CDC FIFO fill at the lane side, saturated
);

    // REQUEST
    reg        request;
    reg        request_write;
    reg [11:0] request_addr;

    always @(posedge clk)
        if (rst) begin
            request       <= 1'b0;
            request_write <= 1'b0;
            request_addr  <= 12'd0;
        end else begin
            request       <= reg_req;
            request_write <= reg_write;
            request_addr  <= reg_addr;
        end

    // DECODE
    // 12'h000 status, 12'h001 skip words, 12'h002 CDC peak
    reg       decoded_hit;
    reg [2:0] decoded_read;             // one-hot: status, skip words, peak

    always @(posedge clk)
        if (rst) begin
            decoded_hit  <= 1'b0;
            decoded_read <= 3'd0;
        end else begin
            decoded_hit  <= request & (request_addr[11:2] == 10'd0) & (request_addr[1:0] != 2'd3);
            decoded_read <= {3{request & ~request_write & (request_addr[11:2] == 10'd0)}} &
                            {request_addr[1:0] == 2'd2, request_addr[1:0] == 2'd1, request_addr[1:0] == 2'd0};
        end

    // SKIP WORDS
    // Saturating count. A clearing read takes the count and restarts it
    // from the word of the same cycle, so no word is lost.
    reg  [31:0] skip_count;
    wire [32:0] skip_sum = {1'b0, skip_count} + {32'd0, skip_word};

    always @(posedge clk)
        if (rst)
            skip_count <= 32'd0;
        else if (decoded_read[1])
            skip_count <= {31'd0, skip_word};
        else if (!skip_sum[32])
            skip_count <= skip_sum[31:0];

    // CDC PEAK
    // The fill is registered on entry, so the compare starts beside the
    // peak. A clearing read reloads the peak with the fill it has just taken
    reg [5:0] peak;
    reg [5:0] fill_in;

    always @(posedge clk)
        fill_in <= rst ? 6'd0 : cdc_fill;

    always @(posedge clk)
        if (rst)
            peak <= 6'd0;
        else if (decoded_read[2] || fill_in > peak)
            peak <= fill_in;

    // READ DATA
    reg [31:0] selected;
    reg        selected_hit;

    always @(posedge clk)
        if (rst) begin
            selected     <= 32'd0;
            selected_hit <= 1'b0;
            reg_rdata    <= 32'd0;
            reg_hit      <= 1'b0;
        end else begin
            selected_hit <= decoded_hit;
            selected     <= ({32{decoded_read[0]}} & {30'd0, retransmit_sent, framing_running}) |
                            ({32{decoded_read[1]}} & skip_count) |
                            ({32{decoded_read[2]}} & {26'd0, peak});
            reg_hit      <= selected_hit;
            reg_rdata    <= selected;
        end

endmodule

`default_nettype wire
