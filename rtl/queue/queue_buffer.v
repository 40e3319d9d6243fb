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

    // GROUP SELECT
    // The select follows the read through the group's input stage and its
    // two EBR registers, and is one-hot when it meets the outputs. Each
    // reader has a kept copy of out_group and a select of its own, so the
    // select sits beside that reader's data registers and not between the
    // groups.
    reg [2:0] read_group;
    reg [2:0] latch_group;

    always @(posedge clk) begin
        read_group  <= rd_addr[12:10];
        latch_group <= read_group;
    end

    genvar r;
    generate
        for (r = 0; r < READERS; r = r + 1) begin : reader
            reg [GROUPS-1:0] out_group;
            reg [143:0]      pair;
            integer          i;

            (* keep *)
            always @(posedge clk)
                out_group <= {{(GROUPS-1){1'b0}}, 1'b1} << latch_group;

            always @* begin
                pair = 144'd0;
                for (i = 0; i < GROUPS; i = i + 1)
                    if (out_group[i])
                        pair = pair | group_pair[i];
            end

            assign rd_pair[144 * r +: 144] = pair;

`ifndef SYNTHESIS
            reg [GROUPS-1:0] out_group_reference;
            reg              reference_valid = 1'b0;

            always @(posedge clk) begin
                out_group_reference <= {{(GROUPS-1){1'b0}}, 1'b1} << latch_group;
                reference_valid     <= 1'b1;
            end

            always @(posedge clk)
                if (reference_valid && out_group !== out_group_reference) begin
                    $display("%m: the out_group copy differs from its reference");
                    $stop;
                end
`endif
        end
    endgenerate

endmodule

`default_nettype wire
