// Word path arbiter and pair selects against the single-cycle round robin and one select register.
`timescale 1ns / 1ps
`default_nettype none

module word_path_tb;

    localparam integer CYCLES = 60000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3.333 clk = ~clk;

    reg  [575:0] lane_word = 576'd0;
    reg  [7:0]   lane_load = 8'd0;
    reg  [7:0]   lane_word_locked = 8'hFF;
    reg  [7:0]   lane_lock_lost = 8'd0;
    reg  [7:0]   lane_trained = 8'hFF;

    /* verilator lint_off PINCONNECTEMPTY */
    wire       read_valid;
    wire [2:0] read_lane;
    wire [8:0] read_head;
    wire [7:0] overrun;

    rx_word_path dut (
        .clk(clk), .rst(rst),
        .lane_word(lane_word), .lane_load(lane_load), .overrun(overrun),
        .lane_word_locked(lane_word_locked), .lane_lock_lost(lane_lock_lost), .lane_trained(lane_trained),
        .read_valid(read_valid), .read_lane(read_lane), .read_head(read_head),
        .out_valid(), .out_lane(), .out_lane_bit(), .out_payload(),
        .out_control(), .out_sync(), .out_drop(),
        .frame_locked(), .far_diag(), .far_reported(),
        .crc_error(), .scrambler_mismatch(), .frame_lock_lost()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // REFERENCE ARBITER
    // The search over the pending bits and the last grant's mask in one cycle
    reg  [7:0] ref_requested, ref_above, ref_grant;
    reg  [2:0] ref_number;
    reg  [7:0] upper_below, waiting_below, first;
    wire [7:0] upper = ref_requested & ref_above;
    integer    j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            upper_below[j]   = |(upper & ((8'd1 << j) - 8'd1));
            waiting_below[j] = |(ref_requested & ((8'd1 << j) - 8'd1));
        end
        first = |upper ? upper & ~upper_below : ref_requested & ~waiting_below;
    end

    always @(posedge clk)
        if (rst) begin
            ref_requested <= 8'd0;
            ref_grant     <= 8'd0;
            ref_number    <= 3'd0;
            ref_above     <= 8'hFF;
        end else begin
            ref_requested <= (ref_requested & ~ref_grant) | lane_load;
            ref_grant     <= first & ~ref_grant;
            ref_number    <= {|(first & 8'hF0), |(first & 8'hCC), |(first & 8'hAA)};
            ref_above     <= |upper ? upper_below : |ref_requested ? waiting_below : ref_above;
        end

    // REFERENCE SELECT
    // One select register over all eight lanes and the word registered behind it
    reg  [7:0]  ref_select;
    reg  [66:0] ref_window;
    reg  [71:0] ref_read;
    integer     k;

    always @(*) begin
        ref_read = 72'd0;
        for (k = 0; k < 8; k = k + 1)
            if (ref_select[k])
                ref_read = ref_read | lane_word[72*k +: 72];
    end

    always @(posedge clk) begin
        ref_select <= rst ? 8'd0 : ref_grant;
        ref_window <= ref_read[66:0];
    end

    // COMPARE
    integer errors = 0;
    integer grants = 0;
    integer collisions = 0;
    integer longest = 0;
    integer shortest_return = 99;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("word_path_tb: %0t: %0s", $time, what);
        end
    endtask

    always @(negedge clk)
        if (!rst) begin
            if (dut.grant !== ref_grant)
                fail("grant differs from the single-cycle round robin");
            if (dut.grant_number !== ref_number)
                fail("grant number differs");
            if (read_valid && read_lane !== dut.grant_lane)
                fail("read lane differs from the state read's lane");
            if (read_head !== ref_read[71:63])
                fail("read head differs from the single select");
            if (dut.s2_word !== ref_window)
                fail("stage 2 word differs from the single select");
        end

    // SERVICE
    // Every word is granted within 8 cycles of its pending bit, which rises a
    // cycle after the load pulse
    integer waited [0:7];
    integer since  [0:7];
    integer l;

    always @(posedge clk)
        for (l = 0; l < 8; l = l + 1)
            if (rst) begin
                waited[l] = -1;
                since[l]  = 99;
            end else begin
                if (since[l] < 99)
                    since[l] = since[l] + 1;
                if (waited[l] >= 0)
                    waited[l] = waited[l] + 1;
                if (ref_grant[l]) begin
                    grants = grants + 1;
                    if (waited[l] - 1 > longest)
                        longest = waited[l] - 1;
                    if (waited[l] - 1 > 8)
                        fail("a word waited more than 8 cycles for its grant");
                    if (since[l] < shortest_return)
                        shortest_return = since[l];
                    waited[l] = -1;
                    since[l]  = 0;
                end
                if (lane_load[l])
                    waited[l] = 0;
            end

    // STIMULUS
    // Each lane loads every 16 or 17 cycles in a run, with pauses between runs.
    // Runs start on a few common phases so that many lanes load in one cycle.
    integer next_load [0:7];
    integer cycle;
    integer seed = 11;
    integer spacing;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        for (l = 0; l < 8; l = l + 1)
            next_load[l] = 4 + ($unsigned($random(seed)) % 3);
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;

            // The staged word changes at the end of its load cycle
            for (l = 0; l < 8; l = l + 1)
                if (lane_load[l])
                    lane_word[72*l +: 72] = {$random(seed), $random(seed), $random(seed)};

            lane_load = 8'd0;
            for (l = 0; l < 8; l = l + 1)
                if (next_load[l] == 0) begin
                    lane_load[l] = 1'b1;
                    spacing = ($unsigned($random(seed)) % 50 == 0) ? 17 + ($unsigned($random(seed)) % 60)
                                                                    : 16 + ($unsigned($random(seed)) % 2);
                    next_load[l] = spacing - 1;
                end else begin
                    next_load[l] = next_load[l] - 1;
                end
            if ($countones(lane_load) > 1)
                collisions = collisions + 1;

            // A reset in mid-traffic now and then
            if ($unsigned($random(seed)) % 15000 == 0)
                rst = 1'b1;
            else
                rst = 1'b0;
        end

        $display("word_path_tb: %0d grants, %0d cycles with more than one load, longest wait %0d, shortest return %0d",
                 grants, collisions, longest, shortest_return);
        if (grants < CYCLES / 10)
            fail("too few grants to judge");
        if (errors == 0)
            $display("word_path_tb: PASS");
        else
            $display("word_path_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
