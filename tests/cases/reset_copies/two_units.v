// Two FIFOs on one pair of clocks and resets, and two reset synchronizers on one clock, for the reset copy check.
`default_nettype none

module two_units (
    input  wire       wr_clk,
    input  wire       rd_clk,
    input  wire       arst,
    input  wire [1:0] wr_en,
    input  wire [7:0] wr_data,
    input  wire [1:0] rd_en,
    output wire [7:0] rd_data,
    output wire [1:0] rd_empty,
    output wire [1:0] wr_full,
    output wire [1:0] rd_rst
);

    wire wr_rst;

    reset_sync wr_reset (.clk(wr_clk), .arst(arst), .rst(wr_rst));

    genvar unit;
    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : units
            reset_sync rd_reset (.clk(rd_clk), .arst(arst), .rst(rd_rst[unit]));

            /* verilator lint_off PINCONNECTEMPTY */
            async_fifo #(.WIDTH(4), .DEPTH_LOG2(2)) fifo (
                .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en[unit]),
                .wr_data(wr_data[4*unit +: 4]), .wr_full(wr_full[unit]), .wr_fill(),
                .rd_clk(rd_clk), .rd_rst(rd_rst[0]), .rd_en(rd_en[unit]),
                .rd_data(rd_data[4*unit +: 4]), .rd_empty(rd_empty[unit]), .rd_fill()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

endmodule

`default_nettype wire
