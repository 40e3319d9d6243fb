// A Gray count on a fast clock synchronized into a slow one.
module gray_pair (
    input  wire       clk_fast,
    input  wire       clk_slow,
    input  wire       step,
    input  wire       select,
    output reg  [3:0] seen
);

    // GRAY COUNT
    reg [3:0] count;
    reg [3:0] gray;

    always @(posedge clk_fast)
        if (step) begin
            count <= count + 4'd1;
            gray  <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
        end

    // SYNCHRONIZER
    (* async_reg = "true" *) reg [3:0] gray_meta;
    (* async_reg = "true" *) reg [3:0] gray_sync;

    // With GRAY_SELECT the first stage also takes a value of its own clock,
    // so each of its inputs has two launching clocks
    reg select_slow;

    always @(posedge clk_slow) begin
        select_slow <= select;
`ifdef GRAY_SELECT
        gray_meta   <= select_slow ? gray : gray_sync;
`else
        gray_meta   <= gray;
`endif
        gray_sync   <= gray_meta;
        seen        <= gray_sync;
    end

endmodule
