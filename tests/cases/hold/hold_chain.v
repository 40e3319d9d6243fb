// Shift register on one clock, for the hold analysis check.
module hold_chain (input wire clk, input wire d, output wire q);

    // With HOLD_BAD defined the clock runs on fabric routing, so the clock
    // skew between neighbouring stages exceeds their data delay
`ifdef HOLD_BAD
    (* noglobal *) wire chain_clk;
`else
    wire chain_clk;
`endif

    (* keep *) LUT4 #(.INIT(16'hAAAA)) clock_buffer (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain_clk));

    reg [255:0] chain;

    always @(posedge chain_clk)
        chain <= {chain[254:0], d};

    assign q = chain[255];

endmodule
