// Saturating statistics counter, cleared by a read.
`default_nettype none

module mac_counter #(
    parameter ADD_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [ADD_WIDTH-1:0] add,
    input  wire                 read,           // value is returned in this cycle
    output reg  [31:0]          value
);

    // Increments are registered on entry, so the event logic far away never
    // reaches the adder in one cycle. The clear is applied one cycle after
    // the read to keep the address decode out of the counter path. It
    // restarts from the two increments that the returned value does not yet
    // hold, so no event is lost.
    reg                 cleared;
    reg [ADD_WIDTH-1:0] add_in;
    reg [ADD_WIDTH-1:0] add_at_read;

    wire [32:0]        sum         = {1'b0, value} + {{(33-ADD_WIDTH){1'b0}}, add_in};
    wire [ADD_WIDTH:0] restart_sum = {1'b0, add_at_read} + {1'b0, add_in};

    always @(posedge clk)
        if (rst) begin
            cleared     <= 1'b0;
            add_in      <= {ADD_WIDTH{1'b0}};
            add_at_read <= {ADD_WIDTH{1'b0}};
            value       <= 32'd0;
        end else begin
            cleared     <= read;
            add_in      <= add;
            add_at_read <= add_in;
            if (cleared)
                value <= {{(31-ADD_WIDTH){1'b0}}, restart_sum};
            else if (sum[32])
                value <= 32'hFFFF_FFFF;
            else
                value <= sum[31:0];
        end

endmodule

`default_nettype wire
