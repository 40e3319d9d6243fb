// Reset synchronizer with asynchronous assertion and a stretched synchronous release.
`default_nettype none

module reset_sync #(
    parameter STRETCH = 16              // cycles held after arst falls
) (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    reg [1:0] meta;
    reg [4:0] count;
    // The released reset also presets the reset crossings of the FIFOs on
    // the far side, which take it asynchronously
    /* verilator lint_off SYNCASYNCNET */
    reg       hold;
    /* verilator lint_on SYNCASYNCNET */

    // The keep on each block stops yosys merging two synchronizers of one
    // clock and reset
    (* keep *)
    always @(posedge clk or posedge arst)
        if (arst)
            meta <= 2'b11;
        else
            meta <= {meta[0], 1'b0};

    // The stretch lets a slower clock on the far side of a FIFO see the reset
    (* keep *)
    always @(posedge clk or posedge arst)
        if (arst) begin
            count <= 5'd0;
            hold  <= 1'b1;
        end else if (meta[1]) begin
            count <= 5'd0;
            hold  <= 1'b1;
        end else if (count != STRETCH - 1) begin
            count <= count + 5'd1;
        end else begin
            hold  <= 1'b0;
        end

    assign rst = hold;

endmodule

`default_nettype wire
