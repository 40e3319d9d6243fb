// Queue buffer: 10,240 words of 72 bits as even and odd banks in five groups of eight EBRs.
`default_nettype none

module queue_buffer (
    input  wire         clk,

    input  wire         wr_en,
    input  wire         wr_odd,             // the odd bank takes the word
    input  wire [12:0]  wr_addr,
    input  wire [71:0]  wr_data,

    input  wire         rd_en,
    input  wire [12:0]  rd_addr,
    output reg  [143:0] rd_pair             // odd word, even word, three cycles after rd_en
);

    localparam GROUPS = 5;

    wire [143:0] group_pair [0:GROUPS-1];

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            queue_group #(
                .GROUP (g)
            ) ram (
                .clk     (clk),
                .wr_en   (wr_en),
                .wr_odd  (wr_odd),
                .wr_addr (wr_addr),
                .wr_data (wr_data),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_pair (group_pair[g])
            );
        end
    endgenerate

    // GROUP SELECT
    // The select follows the read through the group's input stage and its
    // two EBR registers, and is one-hot when it meets the outputs.
    reg [2:0]        read_group;
    reg [2:0]        latch_group;
    reg [GROUPS-1:0] out_group;

    always @(posedge clk) begin
        read_group  <= rd_addr[12:10];
        latch_group <= read_group;
        out_group   <= {{(GROUPS-1){1'b0}}, 1'b1} << latch_group;
    end

    integer i;

    always @* begin
        rd_pair = 144'd0;
        for (i = 0; i < GROUPS; i = i + 1)
            if (out_group[i])
                rd_pair = rd_pair | group_pair[i];
    end

endmodule

`default_nettype wire
