// One group of the queue buffer: 1,024 even and 1,024 odd words of 72 bits in eight EBRs, with its own input stage.
`default_nettype none

module queue_group #(
    parameter GROUP = 0                 // holds buffer addresses GROUP * 1,024 up
) (
    input  wire         clk,

    input  wire         wr_en,
    input  wire         wr_odd,
    input  wire [12:0]  wr_addr,
    input  wire [71:0]  wr_data,

    input  wire         rd_en,
    input  wire [12:0]  rd_addr,
    output wire [143:0] rd_pair         // odd word, even word, three cycles after rd_en, zero unless this group was read
);

    // INPUT STAGE
    // Every group keeps its own copy of the addresses, the data and the
    // enables, so the copy can sit beside its EBRs. The keep stops yosys
    // from merging the five copies back into one.
    wire hit_write = wr_addr[12:10] == GROUP;
    wire hit_read  = rd_addr[12:10] == GROUP;

    reg        write_even;
    reg        write_odd;
    reg [9:0]  write_address;
    reg [71:0] write_word;
    reg        read_enable;
    reg [9:0]  read_address;
    reg        read_hit;

    (* keep *)
    always @(posedge clk) begin
        write_even    <= wr_en && hit_write && !wr_odd;
        write_odd     <= wr_en && hit_write && wr_odd;
        write_address <= wr_addr[9:0];
        write_word    <= wr_data;
        read_enable   <= rd_en && hit_read;
        read_address  <= rd_addr[9:0];
        read_hit      <= hit_read;
    end

    // GROUP SELECT
    // The select follows every address, read or not, as the buffer's one
    // did. It reaches the outputs as a kept flop per EBR, whose kept gates
    // zero the EBR's outputs while another group is selected, so no select
    // net leaves an EBR and the readers only OR the five groups.
    reg latch_hit;

    always @(posedge clk)
        latch_hit <= read_hit;

    // BLOCKS
`ifndef SYNTHESIS
    wire [143:0] raw_pair;              // ungated outputs, for the buffer's simulation check
`endif

    // yosys infers no EBR output register, so the blocks are placed by hand
    // as 1,024 x 18 with port A writing and port B reading, as in
    // async_fifo. The output register is the group's read stage, so no
    // path starts from the slow clock-to-out of an EBR read latch.
    genvar block;
    generate
        for (block = 0; block < 8; block = block + 1) begin : blocks
            wire        enable = block < 4 ? write_even : write_odd;
            wire [17:0] din    = write_word[18 * (block % 4) +: 18];
            wire [17:0] dout;
            reg         out_hit;

            (* keep *)
            always @(posedge clk)
                out_hit <= latch_hit;

            (* keep *) wire [17:0] gated = dout & {18{out_hit}};

            DP16KD #(
                .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) ram (
                .CLKA(clk), .CEA(enable), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]),
                .ADA10(write_address[6]), .ADA9(write_address[5]), .ADA8(write_address[4]),
                .ADA7(write_address[3]), .ADA6(write_address[2]), .ADA5(write_address[1]),
                .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
                .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
                .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
                .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
                .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
                .CLKB(clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]),
                .ADB10(read_address[6]), .ADB9(read_address[5]), .ADB8(read_address[4]),
                .ADB7(read_address[3]), .ADB6(read_address[2]), .ADB5(read_address[1]),
                .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]),
                .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]),
                .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]),
                .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
            );

            assign rd_pair[18 * block +: 18] = gated;

`ifndef SYNTHESIS
            assign raw_pair[18 * block +: 18] = dout;

            reg out_reference;
            reg reference_valid = 1'b0;

            always @(posedge clk) begin
                out_reference   <= latch_hit;
                reference_valid <= 1'b1;
            end

            always @(posedge clk)
                if (reference_valid && out_hit !== out_reference) begin
                    $display("%m: the out_hit copy differs from its reference");
                    $stop;
                end
`endif
        end
    endgenerate

endmodule

`default_nettype wire
