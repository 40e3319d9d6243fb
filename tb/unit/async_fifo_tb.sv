// Receive lane FIFO with the read pointer converted in two steps and its fill from registered pointers, against the one-step forms.
`timescale 1ns / 1ps
`default_nettype none

module async_fifo_tb;

    localparam integer WORDS = 60000;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;

    always #3.333 wr_clk = ~wr_clk;
    always #5.556 rd_clk = ~rd_clk;

    reg         wr_rst = 1'b1;
    reg         rd_rst = 1'b1;
    reg         wr_en  = 1'b0;
    reg  [64:0] wr_data = 65'd0;
    reg         read_often = 1'b1;
    reg         rd_en = 1'b0;

    wire        full_one, full_two, empty_one, empty_two;
    wire [9:0]  fill_one, fill_two;
    wire [64:0] data_one, data_two;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(65), .DEPTH_LOG2(9)) one (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(full_one), .wr_fill(fill_one),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en),
        .rd_data(data_one), .rd_empty(empty_one), .rd_fill()
    );

    async_fifo #(.WIDTH(65), .DEPTH_LOG2(9), .READ_POINTER_STEPS(2)) two (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(full_two), .wr_fill(fill_two),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en),
        .rd_data(data_two), .rd_empty(empty_two), .rd_fill()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("async_fifo_tb: %0t: %0s", $time, what);
        end
    endtask

    // WRITER'S VIEW
    // The two-step pointer is the one-step pointer of the cycle before,
    // except in the first cycle after a hold, when both start from zero
    reg     [9:0] last_pointer;
    reg           held_last = 1'b1;
    integer       widest = 0;
    integer       steps_apart = 0;

    always @(negedge wr_clk) begin
        if (!held_last && two.rd_ptr_at_wr !== last_pointer)
            fail("two-step read pointer is not the one-step pointer a cycle late");
        if (!two.wr_hold && !held_last) begin
            if (fill_two < fill_one || fill_two > fill_one + 10'd1)
                fail("two-step fill is not the one-step fill or one above it");
            if (fill_two != fill_one)
                steps_apart = steps_apart + 1;
            if (fill_two > widest)
                widest = fill_two;
        end
        last_pointer = one.rd_ptr_at_wr;
        held_last    = two.wr_hold;
    end

    // WRITE-SIDE FILL
    // The two-step FIFO forms its fill from registered pointers and decodes
    // its full flag from the fill. Both must follow the one-cycle sum of its
    // own pointers.
    reg  [9:0] sum_used = 10'd0;
    reg        sum_known = 1'b0;
    integer    full_cycles = 0;

    always @(posedge wr_clk) begin
        sum_used  <= two.wr_hold ? 10'd0 : two.wr_ptr + {9'd0, wr_en & ~full_two} - two.rd_ptr_at_wr;
        sum_known <= sum_known | two.wr_hold;
    end

    always @(negedge wr_clk)
        if (sum_known) begin
            if (fill_two !== sum_used)
                fail("two-step fill is not the sum of its own pointers");
            if (full_two !== (two.wr_hold | (sum_used >= 10'd511)))
                fail("two-step full flag does not follow its fill");
            if (!two.wr_hold && full_two)
                full_cycles = full_cycles + 1;
        end

    // SCOREBOARD
    // Both FIFOs take the same writes while neither reads full, and must
    // give the same words in the same cycles
    reg [64:0] queue [0:1023];
    integer    head = 0;
    integer    tail = 0;

    always @(posedge wr_clk)
        if (wr_rst || two.wr_hold) begin
            tail <= 0;
            head <= 0;
        end else if (wr_en && !full_two) begin
            if (full_one)
                fail("one-step FIFO full while the two-step FIFO takes a word");
            queue[tail % 1024] <= wr_data;
            tail <= tail + 1;
        end

    always @(negedge rd_clk)
        if (!rd_rst) begin
            if (empty_one !== empty_two || (!empty_two && data_one !== data_two))
                fail("read sides differ");
            if (rd_en && !empty_two && !two.rd_hold) begin
                if (head < tail && data_two !== queue[head % 1024])
                    fail("word read out of order");
                head = head + 1;
            end
        end

    // STIMULUS
    integer seed = 5;
    integer count = 0;

    always @(posedge wr_clk) begin
        #0.2;
        wr_en   = (full_two || wr_rst) ? 1'b0 : ($unsigned($random(seed)) % 4 != 0);
        wr_data = {$random(seed), $random(seed), $random(seed)};
        if (wr_en)
            count = count + 1;
        if ($unsigned($random(seed)) % 3000 == 0)
            read_often = ~read_often;
    end

    always @(posedge rd_clk) begin
        #0.2;
        rd_en = read_often ? ($unsigned($random(seed)) % 8 != 0) : ($unsigned($random(seed)) % 4 == 0);
    end

    // Each side's reset alone now and then, in mid-traffic
    always @(posedge wr_clk)
        if (count > 100 && $unsigned($random(seed)) % 9000 == 0) begin
            wr_rst <= 1'b1;
            repeat (3) @(posedge wr_clk);
            wr_rst <= 1'b0;
        end

    always @(posedge rd_clk)
        if (count > 100 && $unsigned($random(seed)) % 6000 == 0) begin
            rd_rst <= 1'b1;
            repeat (3) @(posedge rd_clk);
            rd_rst <= 1'b0;
        end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        repeat (4) @(posedge rd_clk);
        wr_rst <= 1'b0;
        rd_rst <= 1'b0;
        wait (count >= WORDS);
        repeat (20) @(posedge rd_clk);
        $display("async_fifo_tb: %0d words written, widest fill %0d, %0d write cycles with the fills one apart, %0d full",
                 count, widest, steps_apart, full_cycles);
        if (widest < 100 || steps_apart == 0 || full_cycles == 0)
            fail("the fill never rose far enough to judge");
        if (errors == 0)
            $display("async_fifo_tb: PASS");
        else
            $display("async_fifo_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
