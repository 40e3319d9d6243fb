// Simple dual-port block RAM of the replay buffer and the descriptor ring.
`default_nettype none

module retx_memory #(
    parameter WIDTH = 72,
    parameter DEPTH = 1024,
    parameter ADDR  = 10
) (
    input  wire             clk,

    input  wire             wr_en,
    input  wire [ADDR-1:0]  wr_addr,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_en,
    input  wire [ADDR-1:0]  rd_addr,
    output reg  [WIDTH-1:0] rd_data
);

    // A word read in the cycle of its write is never used, so the
    // collision behaviour of the block RAM does not matter.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clk)
        if (wr_en)
            memory[wr_addr] <= wr_data;

    always @(posedge clk)
        if (rd_en)
            rd_data <= memory[rd_addr];

endmodule

`default_nettype wire
