// Lane register block counters under random events and register reads, every event read back exactly once.
`timescale 1ns / 1ps
`default_nettype none

module lane_regs_tb;

    localparam integer CYCLES  = 80000;
    localparam integer LATENCY = 4;         // reg_req to reg_rdata
    localparam integer SATURATED = 20;      // counter that starts near saturation

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3.333 clk = ~clk;

    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    wire [31:0] reg_rdata;
    wire        reg_hit;

    reg         align_lost = 1'b0;
    reg  [7:0]  framing_error = 8'd0, crc_error = 8'd0, scrambler_mismatch = 8'd0, word_lock_lost = 8'd0;

    /* verilator lint_off PINCONNECTEMPTY */
    rx_regs dut (
        .clk(clk), .rst(rst),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(32'd0),
        .reg_rdata(reg_rdata), .reg_hit(reg_hit),
        .word_locked_in(8'hFF), .frame_locked_in(8'hFF), .trained_in(8'hFF), .aligned_in(1'b1),
        .depth_in(24'd0), .eye_lane(), .eye_centre(7'd0), .eye_width(7'd0),
        .align_lost(align_lost), .framing_error(framing_error), .crc_error(crc_error),
        .scrambler_mismatch(scrambler_mismatch), .word_lock_lost(word_lock_lost),
        .word_overrun(8'd0), .retrain()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("lane_regs_tb: %0t: %0s", $time, what);
        end
    endtask

    // ADDRESSES
    // Counter c of the 33: alignment losses at 12'h001, else group 2 + c / 8, lane c % 8
    function [11:0] address_of(input integer counter, input peek);
        address_of = (counter == 32) ? 12'h001 : (12'h010 + 12'(counter));
        if (peek)
            address_of = address_of | 12'h100;
    endfunction

    // EVENTS
    // Each counter gets a pulse at most every 16 cycles, as a lane's word
    // events do, and the bench counts what it sent
    integer sent [0:32];
    longint taken [0:32];
    longint base [0:32];
    integer quiet [0:32];
    integer total_sent = 0;
    longint total_taken = 0;
    reg     sending = 1'b1;
    reg     [32:0] pulse;
    integer c, seed = 11;

    initial
        for (c = 0; c < 33; c = c + 1) begin
            sent[c]  = 0;
            taken[c] = 0;
            base[c]  = 0;
            quiet[c] = 0;
        end

    always @(posedge clk) begin
        #0.2;
        for (c = 0; c < 33; c = c + 1) begin
            pulse[c] = 1'b0;
            if (quiet[c] > 0)
                quiet[c] = quiet[c] - 1;
            else if (sending && !rst && $unsigned($random(seed)) % 10 == 0) begin
                pulse[c] = 1'b1;
                quiet[c] = 15;
                sent[c]  = sent[c] + 1;
                total_sent = total_sent + 1;
            end
        end
        {align_lost, word_lock_lost, scrambler_mismatch, crc_error, framing_error} = pulse;
    end

    // REQUESTS
    // A request at least seven cycles after the last: counter reads that
    // clear, peeks, and writes or reads elsewhere that only visit a counter
    integer gap = 0;
    integer counter_asked = 0;
    integer asked [0:LATENCY];
    reg     cleared [0:LATENCY];
    integer k, reads = 0;
    reg     draining = 1'b0;
    integer drained = 0;

    initial
        for (k = 0; k <= LATENCY; k = k + 1) begin
            asked[k]   = -1;
            cleared[k] = 1'b0;
        end

    always @(posedge clk) begin
        #0.2;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        for (k = LATENCY; k > 0; k = k - 1) begin
            asked[k]   = asked[k-1];
            cleared[k] = cleared[k-1];
        end
        asked[0]   = -1;
        cleared[0] = 1'b0;
        if (gap > 0)
            gap = gap - 1;
        else if (draining) begin
            if (drained < 33) begin
                gap        = 9;
                reg_req    = 1'b1;
                reg_addr   = address_of(drained, 1'b0);
                asked[0]   = drained;
                cleared[0] = 1'b1;
                drained    = drained + 1;
            end
        end else if (!rst && $unsigned($random(seed)) % 3 == 0) begin
            gap           = 6 + $unsigned($random(seed)) % 4;
            counter_asked = $unsigned($random(seed)) % 33;
            reg_req       = 1'b1;
            case ($unsigned($random(seed)) % 6)
                0: begin
                    reg_addr = address_of(counter_asked, 1'b1);
                    asked[0] = counter_asked;
                end
                1: begin
                    reg_write = 1'b1;
                    reg_addr  = address_of(counter_asked, 1'b0);
                end
                2:
                    reg_addr = 12'h000;
                default: begin
                    reg_addr   = address_of(counter_asked, counter_asked == SATURATED);
                    asked[0]   = counter_asked;
                    cleared[0] = counter_asked != SATURATED;
                end
            endcase
        end
    end

    // ANSWERS
    // A clearing read takes every event counted so far; its value is added
    // to the counter's total, and in the end each total must equal what was sent
    always @(negedge clk)
        if (!rst && asked[LATENCY] >= 0) begin
            if (!reg_hit)
                fail("counter read without a hit");
            if (cleared[LATENCY]) begin
                taken[asked[LATENCY]] = taken[asked[LATENCY]] + reg_rdata;
                total_taken = total_taken + reg_rdata;
            end else if (asked[LATENCY] != SATURATED &&
                         reg_rdata + taken[asked[LATENCY]] > base[asked[LATENCY]] + sent[asked[LATENCY]])
                fail("a peek shows more events than were sent");
            reads = reads + 1;
        end

    // START VALUES
    // A few counters start below a long carry of the upper increment or
    // near saturation, loaded into the RAM, its valid bits and the block's
    // own forwarding model while the reset ends. The saturating counter is
    // only peeked until the final read, which must find it saturated.
    task preload(input integer counter, input [31:0] value);
        begin
            dut.counter_ram[counter] = value;
`ifndef SYNTHESIS
            dut.model_value[counter] = value;
`endif
            base[counter] = value;
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(negedge clk);
        for (c = 0; c < 33; c = c + 1)
            preload(c, 32'd0);
        preload(5, 32'h0003_FFF0);
        preload(13, 32'hFFFB_FFF0);
        preload(27, 32'h7FFF_FFF8);
        preload(SATURATED, 32'hFFFF_FFE8);
        dut.counter_valid = {33{1'b1}};
        repeat (CYCLES) @(posedge clk);
        sending <= 1'b0;
        repeat (200) @(posedge clk);

        // Drain every counter with a clearing read, one at a time
        draining <= 1'b1;
        wait (drained == 33);
        repeat (20) @(posedge clk);

        for (c = 0; c < 33; c = c + 1)
            if (c == SATURATED ? taken[c] != 64'hFFFF_FFFF : taken[c] != base[c] + sent[c]) begin
                $display("lane_regs_tb: counter %0d read back %0d from %0d and %0d events", c, taken[c], base[c], sent[c]);
                fail("events lost or counted twice");
            end
        $display("lane_regs_tb: %0d events sent, %0d read back, %0d counter reads", total_sent, total_taken, reads);
        if (reads < CYCLES / 40 || total_sent < CYCLES)
            fail("too little traffic to judge");
        if (errors == 0)
            $display("lane_regs_tb: PASS");
        else
            $display("lane_regs_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
