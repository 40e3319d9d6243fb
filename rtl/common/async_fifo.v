// Dual-clock FIFO with Gray-coded pointers and first-word fall-through output.
`default_nettype none

module async_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_LOG2 = 9,
    parameter FILL_FROM_OUTPUT = 0,     // writer's fill counts the words in the output registers too
    parameter EBR_OUTPUT_REGISTER = 0,  // 512 words in DP16KD with their output registers
    parameter READ_POINTER_STEPS = 1    // registered steps of the writer's Gray-to-binary conversion, 1 or 2 (2 needs DEPTH_LOG2 of 6 or more)
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [DEPTH_LOG2:0]   wr_fill,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_empty,
    output wire [DEPTH_LOG2:0]   rd_fill
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam P     = DEPTH_LOG2 + 1;

    function [P-1:0] to_gray(input [P-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [P-1:0] from_gray(input [P-1:0] gray);
        integer i;
        begin
            from_gray[P-1] = gray[P-1];
            for (i = P - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ gray[i];
        end
    endfunction

    reg  [P-1:0] wr_gray;
    reg  [P-1:0] rd_gray;

    // RESET CROSSING
    // Each side holds its pointers at zero while either side is in reset, so
    // the FIFO restarts empty only when both have left reset. The keep on
    // each block stops yosys merging the chains of FIFOs that share a reset.
    (* async_reg = "true" *) reg [1:0] rd_rst_at_wr;
    (* async_reg = "true" *) reg [1:0] wr_rst_at_rd;

    (* keep *)
    always @(posedge wr_clk or posedge rd_rst)
        if (rd_rst)
            rd_rst_at_wr <= 2'b11;
        else
            rd_rst_at_wr <= {rd_rst_at_wr[0], 1'b0};

    (* keep *)
    always @(posedge rd_clk or posedge wr_rst)
        if (wr_rst)
            wr_rst_at_rd <= 2'b11;
        else
            wr_rst_at_rd <= {wr_rst_at_rd[0], 1'b0};

    // LOCAL HOLDS
    // Each side holds from a flop of its own, so the far synchronizer drives
    // one flop input here and the hold starts and ends a cycle after the
    // reset. This is safe because both sides hold their pointers at zero
    // from early in the reset, so either side may leave its hold first, and
    // a word written in the extra cycle at the start is flushed before its
    // pointer can cross.
    reg wr_hold;
    reg rd_hold;

    (* keep *)
    always @(posedge wr_clk)
        wr_hold <= wr_rst | rd_rst_at_wr[1];

    (* keep *)
    always @(posedge rd_clk)
        rd_hold <= rd_rst | wr_rst_at_rd[1];

    // WRITE SIDE
    reg  [P-1:0] wr_ptr;
    (* async_reg = "true" *) reg [P-1:0] rd_gray_meta;
    (* async_reg = "true" *) reg [P-1:0] rd_gray_sync;
    wire [P-1:0] rd_ptr_converted;
    reg  [P-1:0] rd_ptr_at_wr;
    reg  [P-1:0] wr_used;

    wire wr_accept = wr_en & ~wr_full;

    // TWO-STEP CONVERSION
    // Each binary bit is the parity of its Gray bit and all above it. The
    // first step registers that parity inside each block of three bits, and
    // the second adds the parities of the whole blocks above, so no bit has
    // more than four inputs in either step at 10 bits. Split into two plain
    // halves, abc built each half as a chain of one gate per bit. The
    // writer sees each read a cycle later, so its fill can only read high.
    generate
        if (READ_POINTER_STEPS == 1) begin : one_step
            assign rd_ptr_converted = from_gray(rd_gray_sync);
        end else begin : two_steps
            reg [P-1:0] block_parity;
            reg [P-1:0] parity_now;
            reg [P-1:0] converted;
            integer     i, n;

            always @(*)
                for (i = 0; i < P; i = i + 1) begin
                    parity_now[i] = 1'b0;
                    for (n = i; n <= P - 1 - 3 * ((P - 1 - i) / 3); n = n + 1)
                        parity_now[i] = parity_now[i] ^ rd_gray_sync[n];
                    converted[i] = block_parity[i];
                    for (n = P - 3 * ((P - 1 - i) / 3); n < P; n = n + 3)
                        converted[i] = converted[i] ^ block_parity[n];
                end

            always @(posedge wr_clk)
                block_parity <= wr_hold ? {P{1'b0}} : parity_now;

            assign rd_ptr_converted = converted;
        end
    endgenerate

    always @(posedge wr_clk) begin
        if (wr_hold) begin
            wr_ptr       <= {P{1'b0}};
            wr_gray      <= {P{1'b0}};
            rd_gray_meta <= {P{1'b0}};
            rd_gray_sync <= {P{1'b0}};
            rd_ptr_at_wr <= {P{1'b0}};
        end else begin
            if (wr_accept) begin
                wr_ptr  <= wr_ptr + 1'b1;
                wr_gray <= to_gray(wr_ptr + 1'b1);
            end
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_ptr_at_wr <= rd_ptr_converted;
        end
    end

    // WRITE-SIDE FILL
    // Full is judged one word early because wr_used lags wr_ptr by a cycle
    generate
        if (READ_POINTER_STEPS == 1) begin : fill_one_step
            always @(posedge wr_clk)
                wr_used <= wr_hold ? {P{1'b0}} : wr_ptr + {{(P-1){1'b0}}, wr_accept} - rd_ptr_at_wr;

            assign wr_full = wr_hold | (wr_used >= DEPTH - 1);
        end else begin : fill_from_registers
            // Both fills, with a write in this cycle (from a registered
            // wr_ptr + 1) and without, are subtracted in parallel, and
            // wr_accept only picks one. The full flag is decoded from the
            // registered fill on bits, with no carry, so no loop passes
            // through a carry chain. It has the value of the one-step form's
            // flag in every cycle and adds no staleness.
            reg  [P-1:0] wr_ptr_ahead;  // wr_ptr + 1

            wire [P-1:0] used_idle  = wr_ptr - rd_ptr_at_wr;
            wire [P-1:0] used_write = wr_ptr_ahead - rd_ptr_at_wr;

            always @(posedge wr_clk)
                if (wr_hold) begin
                    wr_ptr_ahead <= {{(P-1){1'b0}}, 1'b1};
                    wr_used      <= {P{1'b0}};
                end else if (wr_accept) begin
                    wr_ptr_ahead <= wr_ptr_ahead + 1'b1;
                    wr_used      <= used_write;
                end else begin
                    wr_used      <= used_idle;
                end

            // DEPTH - 1 or more. The two kept terms stop abc chaining the
            // AND of the nine low bits into four LUTs in a row.
            (* keep *) wire ones_low  = &wr_used[3:0];
            (* keep *) wire ones_high = &wr_used[P-3:4];

            assign wr_full = wr_hold | wr_used[P-1] | (wr_used[P-2] & ones_low & ones_high);
        end
    endgenerate

    assign wr_fill = wr_used;

    // READ SIDE
    reg  [P-1:0] rd_ptr;
    (* async_reg = "true" *) reg [P-1:0] wr_gray_meta;
    (* async_reg = "true" *) reg [P-1:0] wr_gray_sync;
    reg  [P-1:0] wr_ptr_at_rd;
    reg          ram_valid;
    reg          out_valid;
    reg  [WIDTH-1:0] out_data;
    reg  [P-1:0] rd_taken;              // words that have left the output

    // The RAM read register feeds a fabric output register, so the EBR's
    // clock-to-out never meets the reader's logic in the same cycle
    wire stored = (rd_ptr != wr_ptr_at_rd);
    wire move   = ram_valid & (~out_valid | rd_en);
    wire fetch  = ~rd_hold & stored & (~ram_valid | move);

    always @(posedge rd_clk) begin
        if (rd_hold) begin
            rd_ptr       <= {P{1'b0}};
            rd_gray      <= {P{1'b0}};
            wr_gray_meta <= {P{1'b0}};
            wr_gray_sync <= {P{1'b0}};
            wr_ptr_at_rd <= {P{1'b0}};
            ram_valid    <= 1'b0;
            out_valid    <= 1'b0;
            rd_taken     <= {P{1'b0}};
        end else begin
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            if (rd_en && out_valid)
                rd_taken <= rd_taken + 1'b1;

            // With FILL_FROM_OUTPUT the writer sees a word as held until it
            // leaves the output register, so its fill bounds every word held
            if (FILL_FROM_OUTPUT == 0) begin
                if (fetch)
                    rd_gray <= to_gray(rd_ptr + 1'b1);
            end else if (rd_en && out_valid) begin
                rd_gray <= to_gray(rd_taken + 1'b1);
            end
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            wr_ptr_at_rd <= from_gray(wr_gray_sync);
            if (fetch)
                ram_valid <= 1'b1;
            else if (move)
                ram_valid <= 1'b0;
            if (move)
                out_valid <= 1'b1;
            else if (rd_en)
                out_valid <= 1'b0;
        end
    end

    generate
        if (EBR_OUTPUT_REGISTER == 0) begin : inferred
            reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] ram_data;

            always @(posedge wr_clk)
                if (wr_accept)
                    mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (fetch)
                    ram_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];

            always @(posedge rd_clk)
                if (move)
                    out_data <= ram_data;
        end else begin : block_ram
            // yosys infers no EBR output register, so the RAM is placed by
            // hand, 512 words deep: the read register follows fetch and the
            // output register move, as ram_data and out_data do above. The
            // EBR's slow clock-to-out then never starts a path into the
            // fabric. Each EBR runs as 1,024 x 18 with port A writing and
            // port B reading, because the timing database times the low half
            // of a 36-bit read from the write port's clock.
            localparam BLOCKS = (WIDTH + 17) / 18;

            wire [18*BLOCKS-1:0] write_word = {{(18*BLOCKS-WIDTH){1'b0}}, wr_data};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [18*BLOCKS-1:0] read_word;     // the bits above WIDTH stay zero
            /* verilator lint_on UNUSEDSIGNAL */
            wire [9:0] write_address = {1'b0, wr_ptr[8:0]};
            wire [9:0] read_address  = {1'b0, rd_ptr[8:0]};
            genvar block;

            for (block = 0; block < BLOCKS; block = block + 1) begin : blocks
                wire [17:0] din = write_word[18*block +: 18];
                wire [17:0] dout;

                DP16KD #(
                    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) ram (
                    .CLKA(wr_clk), .CEA(wr_accept), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0),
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
                    .CLKB(rd_clk), .CEB(fetch), .OCEB(move), .WEB(1'b0), .RSTB(1'b0),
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

                assign read_word[18*block +: 18] = dout;
            end

            always @(*)
                out_data = read_word[WIDTH-1:0];
        end
    endgenerate

    assign rd_data  = out_data;
    assign rd_empty = ~out_valid;
    assign rd_fill  = wr_ptr_at_rd - rd_ptr + {{(P-1){1'b0}}, ram_valid} + {{(P-1){1'b0}}, out_valid};

endmodule

`default_nettype wire
