// Two clocks with one register crossing, for the crossing check.
module crossing_pair (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire [11:0] x,
    input  wire [11:0] y,
    output reg  [23:0] captured,
    output reg         cleared
);

    reg [11:0] x_a, y_a;

    always @(posedge clk_a) begin
        x_a <= x;
        y_a <= y;
    end

    wire [23:0] product = x_a * y_a;

    // With CROSSING_BAD the product is captured by clk_b straight from the
    // multiplier, so the crossing runs through many logic levels. Otherwise
    // it is registered on clk_a first, and the deep logic only reaches an
    // asynchronous reset, which the check must not count.
`ifdef CROSSING_BAD
    always @(posedge clk_b)
        captured <= product;

    always @(posedge clk_b)
        cleared <= 1'b0;
`else
    reg [23:0] product_a;

    always @(posedge clk_a)
        product_a <= product;

    always @(posedge clk_b)
        captured <= product_a;

    wire clear = ^product;

    always @(posedge clk_b or posedge clear)
        if (clear)
            cleared <= 1'b1;
        else
            cleared <= 1'b0;
`endif

endmodule
