// Registered copy of the core register request for one unit.
`default_nettype none

module reg_stage #(
    parameter [11:0] BASE = 12'h000,
    parameter        LOW  = 8               // address bits below the unit's range
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         unit_req,
    output reg         unit_write,
    output reg  [11:0] unit_addr,
    output reg  [31:0] unit_wdata
);

    // Each copy loads only on its own unit's accesses. The load enable keeps
    // synthesis from merging the copies, which would bring back the one
    // register that fans out across the device.
    wire here = reg_req && reg_addr[11:LOW] == BASE[11:LOW];

    always @(posedge clk)
        if (rst)
            unit_req <= 1'b0;
        else
            unit_req <= here;

    always @(posedge clk)
        if (here) begin
            unit_write <= reg_write;
            unit_addr  <= reg_addr;
            unit_wdata <= reg_wdata;
        end

endmodule

`default_nettype wire
