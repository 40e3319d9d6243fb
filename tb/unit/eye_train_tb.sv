// Unit testbench of the eye training controller with lanes at 1 to 3 stages and reads at the shortest spacing.
`timescale 1ns / 1ps
`default_nettype none

module eye_train_tb;

    // Lanes 0 to 7 at 1, 2, 3, 2, 1, 3, 2 and 2 stages
    localparam [15:0] LANE_STAGES = {2'd2, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd2, 2'd1};
    localparam int    CYCLES      = 400000;
    localparam int    LOCK_WORDS  = 4;          // good words to word lock in the lane model

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3.333 clk = ~clk;

    reg        retrain = 1'b0;
    reg        word_valid = 1'b0;
    reg  [2:0] word_lane = 3'd0;
    reg  [8:0] word_head = 9'd0;
    wire [7:0] lane_word_locked, lane_delay_busy;
    wire [7:0] delay_load, delay_start, slip_forward, slip_back, hunt, trained;
    wire [4:0] delay_count;
    wire       delay_down;
    reg  [2:0] eye_lane = 3'd0;
    wire [6:0] eye_centre, eye_width;

    rx_eye_train #(.LANE_STAGES(LANE_STAGES)) dut (
        .clk(clk), .rst(rst), .retrain(retrain), .retrain_on_loss(1'b0),
        .word_valid(word_valid), .word_lane(word_lane), .word_head(word_head),
        .lane_word_locked(lane_word_locked), .lane_delay_busy(lane_delay_busy),
        .delay_load(delay_load), .delay_start(delay_start), .delay_count(delay_count), .delay_down(delay_down),
        .slip_forward(slip_forward), .slip_back(slip_back), .hunt(hunt), .trained(trained),
        .eye_lane(eye_lane), .eye_centre(eye_centre), .eye_width(eye_width)
    );

    // LANE MODELS
    // Each lane takes the commands through its own stages, runs a delay
    // sequencer of 4 cycles per tap, and sends busy and word lock back
    // through the same number of stages. Lane 2's eye is closed below tap 44,
    // so its hunt gives up at taps 0, 16 and 32.
    int open_low  [8] = '{12, 20, 44, 8, 30, 24, 16, 28};
    int open_high [8] = '{70, 84, 104, 60, 96, 80, 72, 90};

    reg  [10:0] command_stage [8][4];
    reg  [1:0]  state_stage   [8][4];
    int         tap [8];
    int         busy_cycles [8];
    int         good_words [8];
    reg  [7:0]  locked;
    reg  [7:0]  drop_lock = 8'd0;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lanes
            localparam int S = LANE_STAGES[2*g +: 2];
            wire [10:0] command = command_stage[g][S - 1];
            wire        command_load  = command[10];
            wire        command_start = command[9];
            wire [4:0]  command_count = command[8:4];
            wire        command_down  = command[3];
            wire        command_hunt  = command[0];

            always @(posedge clk) begin
                command_stage[g][0] <= {delay_load[g], delay_start[g], delay_count, delay_down,
                                        slip_forward[g], slip_back[g], hunt[g]};
                for (int s = 1; s < 4; s++)
                    command_stage[g][s] <= command_stage[g][s - 1];

                if (rst) begin
                    tap[g]         <= 0;
                    busy_cycles[g] <= 5;
                end else if (command_load) begin
                    tap[g]         <= 0;
                    busy_cycles[g] <= 5;
                end else if (command_start && command_count != 5'd0) begin
                    tap[g]         <= command_down ? (tap[g] < command_count ? 0 : tap[g] - command_count)
                                                   : (tap[g] + command_count > 127 ? 127 : tap[g] + command_count);
                    busy_cycles[g] <= 4 * command_count;
                end else if (busy_cycles[g] != 0) begin
                    busy_cycles[g] <= busy_cycles[g] - 1;
                end
                if (!command_hunt || drop_lock[g])
                    locked[g] <= 1'b0;

                state_stage[g][0] <= {busy_cycles[g] != 0, locked[g]};
                for (int s = 1; s < 4; s++)
                    state_stage[g][s] <= state_stage[g][s - 1];
            end

            assign lane_delay_busy[g]  = state_stage[g][S - 1][1];
            assign lane_word_locked[g] = state_stage[g][S - 1][0];
        end
    endgenerate

    function automatic bit is_open(input int lane, input int at);
        return at >= open_low[lane] && at <= open_high[lane];
    endfunction

    // WORD READS
    // Every lane is read again 9 to 24 cycles after its last read, one lane a
    // cycle, so the controller sees the shortest spacing of the arbiter and
    // the next word of a skipped one
    int next_read [8];
    int spacing_choices [9] = '{9, 10, 11, 12, 13, 16, 17, 23, 24};
    int cycle = 0;
    int reads [8];
    int shortest = 99;
    int last_read [8];

    initial
        for (int l = 0; l < 8; l++) begin
            next_read[l] = 20 + 2 * l;
            last_read[l] = -100;
            reads[l] = 0;
        end

    always @(posedge clk) begin
        int chosen;
        reg [3:0] head;
        cycle <= cycle + 1;
        word_valid <= 1'b0;
        chosen = -1;
        if (!rst)
            for (int l = 0; l < 8; l++)
                if (chosen < 0 && next_read[l] <= cycle)
                    chosen = l;
        if (chosen >= 0) begin
            int l;
            l = chosen;
            if (cycle - last_read[l] < shortest)
                shortest = cycle - last_read[l];
            last_read[l] = cycle;
            next_read[l] = cycle + spacing_choices[$urandom_range(0, 8)];
            reads[l]++;
            head = $urandom;
            if (is_open(l, tap[l]) && busy_cycles[l] == 0)
                head[2:1] = head[2] ? 2'b10 : 2'b01;
            word_valid <= 1'b1;
            word_lane  <= l[2:0];
            word_head  <= {2'd0, 3'd0, head};
            if (is_open(l, tap[l]) && busy_cycles[l] == 0 && command_hunt_of(l) && !drop_lock[l]) begin
                good_words[l] = good_words[l] + 1;
                if (good_words[l] >= LOCK_WORDS)
                    locked[l] <= 1'b1;
            end else begin
                good_words[l] = 0;
                locked[l] <= 1'b0;
            end
        end
    end

    function automatic bit command_hunt_of(input int lane);
        case (lane)
            0: return lanes[0].command_hunt;
            1: return lanes[1].command_hunt;
            2: return lanes[2].command_hunt;
            3: return lanes[3].command_hunt;
            4: return lanes[4].command_hunt;
            5: return lanes[5].command_hunt;
            6: return lanes[6].command_hunt;
            default: return lanes[7].command_hunt;
        endcase
    endfunction

    // SEQUENCE
    // Training from reset, a lock loss on lane 5 with its eye kept (relock at
    // the trained tap), then a retrain command, and each time every lane
    // must end trained with its centre inside its open taps
    int errors = 0;
    int passed_over = 0;

    // Words that reach the state read while their lane's hold-off runs
    always @(posedge clk)
        if (dut.t2_valid && dut.t2_skip)
            passed_over++;

    task automatic wait_trained(input string what);
        int start = cycle;
        while (trained != 8'hFF && cycle - start < CYCLES)
            @(posedge clk);
        if (trained != 8'hFF) begin
            $display("eye_train_tb: FAIL lanes %b not trained %0d cycles after %s", trained, CYCLES, what);
            errors++;
        end else begin
            $display("eye_train_tb: every lane trained %0d cycles after %s", cycle - start, what);
        end
        for (int l = 0; l < 8; l++) begin
            eye_lane = l[2:0];
            @(posedge clk);
            #1;
            if (!is_open(l, eye_centre)) begin
                $display("eye_train_tb: FAIL lane %0d centre %0d outside taps %0d to %0d after %s",
                         l, eye_centre, open_low[l], open_high[l], what);
                errors++;
            end
        end
    endtask

    initial begin
        for (int l = 0; l < 8; l++) good_words[l] = 0;
        locked = 8'd0;
        repeat (20) @(posedge clk);
        rst <= 1'b0;
        wait_trained("reset");

        drop_lock[5] <= 1'b1;
        repeat (80) @(posedge clk);
        if (trained[5]) begin
            $display("eye_train_tb: FAIL lane 5 still trained after its lock was lost");
            errors++;
        end
        drop_lock[5] <= 1'b0;
        wait_trained("lane 5's lock loss");

        @(posedge clk);
        retrain <= 1'b1;
        @(posedge clk);
        retrain <= 1'b0;
        repeat (4) @(posedge clk);
        wait_trained("the retrain command");

        $display("eye_train_tb: shortest re-read %0d cycles, reads per lane %0d %0d %0d %0d %0d %0d %0d %0d",
                 shortest, reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6], reads[7]);
        $display("eye_train_tb: %0d words passed over by the hold-off", passed_over);
        if (passed_over == 0) begin
            $display("eye_train_tb: FAIL the hold-off passed over no word");
            errors++;
        end
        if (shortest > 9) begin
            $display("eye_train_tb: FAIL no lane was read again 9 cycles after its last read");
            errors++;
        end
        if (errors == 0)
            $display("eye_train_tb: PASS");
        else
            $display("eye_train_tb: FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
