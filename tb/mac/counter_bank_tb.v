`timescale 1ns / 1ps
`default_nettype none

module counter_bank_tb;

    localparam SLOTS = 4;
    localparam CYCLES = 100000;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         add = 1'b0;
    reg  [3:0]  add_slot = 4'd0;
    reg  [11:0] add_amount = 12'd0;
    reg         read = 1'b0;
    reg  [3:0]  read_slot = 4'd0;
    wire [31:0] read_value;
    wire        read_valid;

    always #4 clk = ~clk;

    mac_counter_bank #(.SLOTS(SLOTS), .ADD_WIDTH(12)) dut (
        .clk        (clk),
        .rst        (rst),
        .add        (add),
        .add_slot   (add_slot),
        .add_amount (add_amount),
        .read       (read),
        .read_slot  (read_slot),
        .read_value (read_value),
        .read_valid (read_valid)
    );

    // REFERENCE
    // An add lands at the end of its third cycle and a read is served in the
    // cycle after its request. A read served in the landing cycle returns the
    // value before the add, and the slot keeps only that add.
    reg [31:0] expected [0:SLOTS-1];
    reg        land_pipe   [0:1];
    reg [3:0]  slot_pipe   [0:1];
    reg [11:0] amount_pipe [0:1];
    reg        serve_ref;
    reg [3:0]  serve_slot_ref;
    reg        served      [1:3];       // reads served 1 to 3 cycles ago
    reg [3:0]  served_slot [1:3];

    integer errors = 0;
    integer reads_checked = 0;
    integer races [0:3];                // landings with a read of their slot served 0 to 3 cycles before
    integer nonzero = 0;
    integer saturated = 0;
    integer k;

    function [31:0] saturate(input [31:0] base, input [11:0] amount);
        reg [32:0] sum;
        begin
            sum = {1'b0, base} + {21'd0, amount};
            saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    initial begin
        for (k = 0; k < SLOTS; k = k + 1)
            expected[k] = 32'd0;
        for (k = 0; k < 2; k = k + 1) begin
            land_pipe[k]   = 1'b0;
            slot_pipe[k]   = 4'd0;
            amount_pipe[k] = 12'd0;
        end
        for (k = 1; k < 4; k = k + 1) begin
            served[k]      = 1'b0;
            served_slot[k] = 4'd0;
        end
        for (k = 0; k < 4; k = k + 1)
            races[k] = 0;
        serve_ref      = 1'b0;
        serve_slot_ref = 4'd0;
    end

    wire [31:0] returned = read_valid ? read_value : 32'd0;

    always @(posedge clk) begin
        if (rst) begin
            serve_ref <= 1'b0;
            for (k = 0; k < 2; k = k + 1)
                land_pipe[k] <= 1'b0;
            for (k = 1; k < 4; k = k + 1)
                served[k] <= 1'b0;
        end else begin
            // Check the read served in this cycle
            if (serve_ref) begin
                reads_checked = reads_checked + 1;
                if (returned != expected[serve_slot_ref]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("counter_bank_tb: slot %0d read %h, expected %h at %0t",
                                 serve_slot_ref, returned, expected[serve_slot_ref], $time);
                end
                if (returned != 32'd0)
                    nonzero = nonzero + 1;
                if (returned == 32'hFFFF_FFFF)
                    saturated = saturated + 1;
            end

            // Landing add, then the clear of the read
            if (land_pipe[1]) begin
                if (serve_ref && serve_slot_ref == slot_pipe[1]) begin
                    expected[slot_pipe[1]] = {20'd0, amount_pipe[1]};
                    races[0] = races[0] + 1;
                end else begin
                    expected[slot_pipe[1]] = saturate(expected[slot_pipe[1]], amount_pipe[1]);
                end
                for (k = 1; k < 4; k = k + 1)
                    if (served[k] && served_slot[k] == slot_pipe[1])
                        races[k] = races[k] + 1;
            end
            if (serve_ref && !(land_pipe[1] && slot_pipe[1] == serve_slot_ref))
                expected[serve_slot_ref] = 32'd0;

            served[3]      <= served[2];
            served_slot[3] <= served_slot[2];
            served[2]      <= served[1];
            served_slot[2] <= served_slot[1];
            served[1]      <= serve_ref;
            served_slot[1] <= serve_slot_ref;
            land_pipe[1]   <= land_pipe[0];
            slot_pipe[1]   <= slot_pipe[0];
            amount_pipe[1] <= amount_pipe[0];
            land_pipe[0]   <= add;
            slot_pipe[0]   <= add_slot;
            amount_pipe[0] <= add_amount;
            serve_ref      <= read;
            serve_slot_ref <= read_slot;
        end
    end

    // STIMULUS
    // Adds to one slot never come in consecutive cycles, as the bank
    // requires. Large amounts and preloaded near-full slots reach saturation.
    integer cycle;
    integer seed = 7;
    reg [3:0] last_slot;
    reg       last_add;

    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task preload(input [3:0] slot, input [31:0] value);
        begin
            dut.count[slot] = value;
            dut.valid[slot] = 1'b1;
            expected[slot]  = value;
        end
    endtask

    initial begin
        repeat (4) step;
        rst = 1'b0;
        last_add = 1'b0;
        last_slot = 4'd0;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            add        = ($random(seed) & 1) != 0;
            add_slot   = $unsigned($random(seed)) % SLOTS;
            if (last_add && add_slot == last_slot)
                add_slot = (add_slot + 1) % SLOTS;
            add_amount = (($random(seed) & 7) == 0) ? 12'hFFF : $unsigned($random(seed)) % 8 + 1;
            read       = ($unsigned($random(seed)) % 3) == 0;
            read_slot  = $unsigned($random(seed)) % SLOTS;
            last_add   = add;
            last_slot  = add_slot;

            // Every 5,000 cycles a quiet slot is set near full
            if (cycle % 5000 == 2500) begin
                add  = 1'b0;
                read = 1'b0;
                repeat (4) step;
                preload(cycle / 5000 % SLOTS, 32'hFFFF_FFFE);
                last_add = 1'b0;
            end
            step;
        end

        add  = 1'b0;
        read = 1'b0;
        repeat (4) step;
        for (k = 0; k < SLOTS; k = k + 1) begin
            read      = 1'b1;
            read_slot = k;
            step;
        end
        read = 1'b0;
        repeat (4) step;

        $display("counter_bank_tb: %0d reads checked, %0d nonzero, %0d saturated, landings with a read of their slot 0/1/2/3 cycles before: %0d %0d %0d %0d",
                 reads_checked, nonzero, saturated, races[0], races[1], races[2], races[3]);
        if (errors == 0 && races[0] > 100 && races[1] > 100 && races[2] > 100 && races[3] > 100
            && saturated > 0 && nonzero > 1000)
            $display("counter_bank_tb: PASS");
        else
            $display("counter_bank_tb: FAIL (%0d mismatches)", errors);
        $finish;
    end

endmodule

`default_nettype wire
