// Queue buffer: 10,240 words of 72 bits as even and odd banks in five groups of eight EBRs.
`default_nettype none

module queue_buffer #(
    parameter READERS = 2
) (
    input  wire         clk,

    input  wire         wr_en,
    input  wire         wr_odd,             // the odd bank takes the word
    input  wire [12:0]  wr_addr,
    input  wire [71:0]  wr_data,

    input  wire         rd_en,
    input  wire [12:0]  rd_addr,
    output wire [144*READERS-1:0] rd_pair   // per reader: odd word, even word, three cycles after rd_en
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

    // READ DATA
    // Only the group whose address came last drives its outputs, so each
    // reader ORs the five groups with no select of its own.
    genvar r;
    generate
        for (r = 0; r < READERS; r = r + 1) begin : reader
            assign rd_pair[144 * r +: 144] = group_pair[0] | group_pair[1] | group_pair[2]
                                           | group_pair[3] | group_pair[4];
        end
    endgenerate

`ifndef SYNTHESIS
    // The multiplexer that the gates replace, from the groups' raw outputs
    reg [2:0]        read_group;
    reg [2:0]        latch_group;
    reg [GROUPS-1:0] out_group;
    reg [2:0]        reference_valid = 3'd0;
    reg [143:0]      reference_pair;

    always @(posedge clk) begin
        read_group      <= rd_addr[12:10];
        latch_group     <= read_group;
        out_group       <= {{(GROUPS-1){1'b0}}, 1'b1} << latch_group;
        reference_valid <= {reference_valid[1:0], 1'b1};
    end

    always @* begin
        reference_pair = 144'd0;
        if (out_group[0]) reference_pair = reference_pair | group[0].ram.raw_pair;
        if (out_group[1]) reference_pair = reference_pair | group[1].ram.raw_pair;
        if (out_group[2]) reference_pair = reference_pair | group[2].ram.raw_pair;
        if (out_group[3]) reference_pair = reference_pair | group[3].ram.raw_pair;
        if (out_group[4]) reference_pair = reference_pair | group[4].ram.raw_pair;
    end

    always @(posedge clk)
        if (reference_valid[2] && ^out_group !== 1'bx && rd_pair[143:0] !== reference_pair) begin
            $display("%m: the gated read data differs from the group multiplexer");
            $stop;
        end
`endif

endmodule

`default_nettype wire
