// A Gray count on a fast clock synchronized into a slow one.
module gray_pair (
    input  wire       clk_fast,
    input  wire       clk_slow,
    input  wire       step,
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

    always @(posedge clk_slow) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
        seen      <= gray_sync;
    end

endmodule
