// Eye training controller shared by the eight receive lanes of a link, advanced by each word that passes.
`default_nettype none

module rx_eye_train #(
    parameter TAP_STEP      = 4,        // taps between measurements
    parameter DWELL_WORDS   = 8,        // words checked at each measurement
    parameter SETTLE_WORDS  = 1,        // words ignored after a tap move
    parameter HALF_UI_TAPS  = 33,       // 833 ps at 25 ps per tap
    parameter MIN_EYE_TAPS  = 16,       // narrower passing runs are taken as noise
    parameter HUNT_WORDS    = 300,      // word lock time-out, the word lock budget
    parameter NEAR_TRIES    = 4,        // taps around the centre tried by a relock
    // read only by the simulation check of the busy loop
    /* verilator lint_off UNUSEDPARAM */
    parameter LANE_STAGES   = 16'hAAAA  // register stages each way to lane l in bits 2l+1:2l
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        retrain,         // pulse: train every lane again
    input  wire        retrain_on_loss, // level: full training, not a relock, after word lock loss

    // words from the first stage of the word pipeline
    input  wire        word_valid,
    input  wire [2:0]  word_lane,
    input  wire [8:0]  word_head,       // {offset, window[69:63]} of the lane's gearbox
    input  wire [7:0]  lane_word_locked,    // staged in the lane, like the word
    input  wire [7:0]  lane_delay_busy,

    // lane commands, one bit per lane, staged again in the lane
    output reg  [7:0]  delay_load,
    output reg  [7:0]  delay_start,
    output reg  [4:0]  delay_count,
    output reg         delay_down,
    output reg  [7:0]  slip_forward,
    output reg  [7:0]  slip_back,
    output reg  [7:0]  hunt,
    output reg  [7:0]  trained,

    // training results
    input  wire [2:0]  eye_lane,
    output wire [6:0]  eye_centre,
    output wire [6:0]  eye_width
);

    localparam [6:0] LAST_TAP = 7'd127;

    localparam [3:0] S_LOAD   = 4'd0,
                     S_HUNT   = 4'd1,
                     S_SETTLE = 4'd2,
                     S_DWELL  = 4'd3,
                     S_PICK   = 4'd4,
                     S_CENTRE = 4'd5,
                     S_UNWIND = 4'd6,
                     S_RELOCK = 4'd7,
                     S_DONE   = 4'd8;

    localparam [8:0] HUNT_COUNT   = HUNT_WORDS - 1;
    localparam [8:0] SETTLE_COUNT = SETTLE_WORDS - 1;
    localparam [8:0] DWELL_COUNT  = DWELL_WORDS - 1;
    localparam [6:0] STEP         = TAP_STEP;

    // LANE STATE
    // 8 x 88 bits of LUT RAM, read with the word in stage 1 and written back
    // from a register a cycle after stage 3, so three cycles after the read.
    // A lane's next word is read 9 cycles after its last at the earliest. An
    // entry without its valid bit reads as zero, which is S_LOAD: a reset or
    // a retrain command clears the bits.
    localparam STATE_BITS = 88;

    reg  [STATE_BITS-1:0] lane_state [0:7];
    reg  [7:0]            state_valid;
    reg  [7:0]            cleared;          // cleared since the lane's word was read

    // STAGE 1: STATE READ
    reg  [STATE_BITS-1:0] t2_state;
    reg  [2:0]            t2_lane;
    reg                   t2_valid, t2_locked, t2_busy;
    reg  [8:0]            t2_head;

    always @(posedge clk) begin
        t2_valid    <= word_valid & ~rst;
        t2_lane     <= word_lane;
        t2_state    <= state_valid[word_lane] ? lane_state[word_lane] : {STATE_BITS{1'b0}};
        t2_locked   <= lane_word_locked[word_lane];
        t2_busy     <= lane_delay_busy[word_lane];
        t2_head     <= word_head;
    end

    // STAGE 2: DERIVED VALUES
    // Bits 66:63 of the word, then the framing field at the current
    // alignment and one bit either side
    reg  [3:0] head;

    always @(*)
        case (t2_head[8:7])
            2'd0:    head = t2_head[3:0];
            2'd1:    head = t2_head[4:1];
            2'd2:    head = t2_head[5:2];
            default: head = t2_head[6:3];
        endcase

    wire       t2_ok_early = head[3] ^ head[2];
    wire       t2_ok_here  = head[2] ^ head[1];
    wire       t2_ok_late  = head[1] ^ head[0];

    // Fields: 3:0 state, 12:4 words left, 19:13 tap, 26:20 centre, 33:27
    // eye width, 36:34 bad flags (early, here, late), 40:37 edge seen, in
    // run, run bounded, have left, 47:41 run start, 54:48 run width, 61:55
    // left end, 68:62 left width, 72:69 shift, 76:73 run shift, 80:77 left
    // shift, 84:81 target shift, 87:85 relock tries.
    wire [8:0] remaining   = t2_state[12:4];
    wire [6:0] tap         = t2_state[19:13];
    wire [6:0] centre      = t2_state[26:20];
    wire [6:0] run_start   = t2_state[47:41];
    wire [6:0] run_width   = t2_state[54:48];
    wire [6:0] left_end    = t2_state[61:55];
    wire [6:0] left_width  = t2_state[68:62];
    wire [3:0] shift       = t2_state[72:69];
    wire [3:0] target      = t2_state[84:81];
    wire [2:0] tries       = t2_state[87:85];

    // Centre of a run that touches one end of the sweep: half a UI from the
    // edge that was seen, clamped to the delay line
    wire [7:0] left_sum    = {1'b0, left_end} + TAP_STEP - HALF_UI_TAPS;
    wire [7:0] right_sum   = {1'b0, run_start} - TAP_STEP + HALF_UI_TAPS;
    // A move toward the centre is at most 31 taps, so the new tap is the
    // centre itself unless it is further away
    wire [7:0] above_by    = {1'b0, tap} - {1'b0, centre};
    wire [6:0] below_by    = centre - tap;
    wire       above       = ~above_by[7] & (tap != centre);
    wire [6:0] distance    = above_by[7] ? below_by : above_by[6:0];
    wire       far         = |distance[6:5];

    // Relock tries step out from the centre: +1, -1, +2, -2 steps, each a
    // move from the last try. The tap is tracked with the clamp of the delay
    // line, which ignores moves past either end.
    wire [2:0] tries_next  = tries + 3'd1;
    wire       near_down   = ~tries_next[0];
    wire [4:0] near_moves  = tries_next == 3'd1 ? STEP[4:0] :
                             tries_next == 3'd2 ? 5'd2 * STEP[4:0] :
                             tries_next == 3'd3 ? 5'd3 * STEP[4:0] : 5'd4 * STEP[4:0];
    wire [7:0] near_up     = {1'b0, tap} + {3'b000, near_moves};
    wire [7:0] near_below  = {1'b0, tap} - {3'b000, near_moves};
    wire [6:0] near_tap    = near_down ? (near_below[7] ? 7'd0 : near_below[6:0])
                                       : (near_up[7] ? LAST_TAP : near_up[6:0]);

    reg  [STATE_BITS-1:0] t3_state;
    reg  [2:0]  t3_lane;
    reg  [7:0]  t3_lane_bit;
    reg         t3_locked, t3_busy, t3_hunt, t3_trained;
    reg         t3_bad_early, t3_bad_here, t3_bad_late;   // measurement including this word
    reg  [7:0]  t3_in;                  // one-hot state, S_LOAD to S_RELOCK
    integer     n;
    reg         t3_count_end, t3_sweep_end, t3_far_tap, t3_at_centre, t3_above_centre;
    reg  [8:0]  t3_remaining_down;
    reg  [6:0]  t3_run_middle, t3_run_end, t3_left_centre, t3_right_centre;
    reg  [4:0]  t3_centre_moves;
    reg  [3:0]  t3_unwind;
    reg  [6:0]  t3_near_tap;
    reg  [6:0]  t3_tap_hunt, t3_tap_step, t3_tap_centre, t3_width_step;
    reg  [4:0]  t3_near_moves;
    reg         t3_near_down;
    reg         t3_eye_found, t3_left_open, t3_pick_run, t3_pick_right, t3_tries_done;

    always @(posedge clk) begin
        t3_lane           <= t2_lane;
        t3_lane_bit       <= (t2_valid & ~rst) ? 8'd1 << t2_lane : 8'd0;
        t3_hunt           <= hunt[t2_lane];
        t3_trained        <= trained[t2_lane];
        t3_state          <= t2_state;
        t3_locked         <= t2_locked;
        t3_busy           <= t2_busy;
        t3_bad_early      <= t2_state[34] | ~t2_ok_early;
        t3_bad_here       <= t2_state[35] | ~t2_ok_here;
        t3_bad_late       <= t2_state[36] | ~t2_ok_late;
        for (n = 0; n < 8; n = n + 1)
            t3_in[n] <= t2_state[3:0] == n[3:0];
        t3_count_end      <= remaining == 9'd0;
        t3_remaining_down <= remaining - 9'd1;
        t3_sweep_end      <= tap > LAST_TAP - STEP;
        t3_far_tap        <= tap > LAST_TAP - 7'd32;
        t3_run_middle     <= run_start + {1'b0, run_width[6:1]};
        t3_run_end        <= run_start + run_width;
        t3_left_centre    <= left_sum[7] ? 7'd0 : left_sum[6:0];
        t3_right_centre   <= right_sum[7] ? LAST_TAP : right_sum[6:0];
        t3_at_centre      <= tap == centre;
        t3_above_centre   <= above;
        t3_centre_moves   <= far ? 5'd31 : distance[4:0];
        t3_unwind         <= shift - target;
        t3_near_tap       <= near_tap;
        t3_tap_hunt       <= tap + 7'd16;
        t3_tap_step       <= tap + STEP;
        t3_tap_centre     <= !far ? centre : above ? tap - 7'd31 : tap + 7'd31;
        t3_width_step     <= run_width + STEP;
        t3_near_down      <= near_down;
        t3_near_moves     <= near_moves;
        t3_eye_found      <= t2_state[38] & t2_state[39] & (run_width >= MIN_EYE_TAPS);
        t3_left_open      <= t2_state[38] & ~t2_state[39] & ~t2_state[40];
        t3_pick_run       <= t2_state[38] & ~t2_state[39];
        t3_pick_right     <= t2_state[38] & (~t2_state[40] | (run_width > left_width));
        t3_tries_done     <= tries == NEAR_TRIES;
    end

    // STAGE 3: NEXT STATE, COMMANDS, WRITE-BACK
    wire [8:0] s_rem     = t3_state[12:4];
    wire [6:0] s_tap     = t3_state[19:13];
    wire       s_edge    = t3_state[37];
    wire       s_in_run  = t3_state[38];
    wire       s_left    = t3_state[40];
    wire [6:0] s_width   = t3_state[54:48];
    wire [3:0] s_shift   = t3_state[72:69];

    wire bad_early = t3_bad_early;
    wire bad_here  = t3_bad_here;
    wire bad_late  = t3_bad_late;

    reg [STATE_BITS-1:0] next;
    reg       next_hunt, next_trained;
    reg       load, start, down, forward, back;
    reg [4:0] count;

    // next-state fields
    `define T_STATE   next[3:0]
    `define T_REM     next[12:4]
    `define T_TAP     next[19:13]
    `define T_CENTRE  next[26:20]
    `define T_WIDTH   next[33:27]
    `define T_BAD     next[36:34]
    `define T_EDGE    next[37]
    `define T_IN_RUN  next[38]
    `define T_BOUNDED next[39]
    `define T_LEFT    next[40]
    `define T_RSTART  next[47:41]
    `define T_RWIDTH  next[54:48]
    `define T_LEND    next[61:55]
    `define T_LWIDTH  next[68:62]
    `define T_SHIFT   next[72:69]
    `define T_RSHIFT  next[76:73]
    `define T_LSHIFT  next[80:77]
    `define T_TARGET  next[84:81]
    `define T_TRIES   next[87:85]

    always @(*) begin
        next         = t3_state;
        `T_REM       = t3_count_end ? s_rem : t3_remaining_down;
        next_hunt    = t3_hunt;
        next_trained = t3_trained;
        load         = 1'b0;
        start        = 1'b0;
        down         = 1'b0;
        count        = 5'd0;
        forward      = 1'b0;
        back         = 1'b0;

        // One-hot state flags decoded in stage 2, so no branch needs the
        // priority of the one before it. S_DONE takes the default.
        (* parallel_case *)
        case (1'b1)
            t3_in[S_LOAD[2:0]]: begin
                // DELAYF back to tap 0, then word lock there
                load         = 1'b1;
                next_hunt    = 1'b1;
                next_trained = 1'b0;
                `T_TAP       = 7'd0;
                `T_SHIFT     = 4'd0;
                `T_EDGE      = 1'b0;
                `T_IN_RUN    = 1'b0;
                `T_LEFT      = 1'b0;
                `T_TRIES     = 3'd0;
                `T_REM       = HUNT_COUNT;
                `T_STATE     = S_HUNT;
            end

            t3_in[S_HUNT[2:0]]:
                // Without lock the sweep starts further up, in case the first
                // tap sits on an edge
                if (t3_busy) begin
                    `T_REM = HUNT_COUNT;
                end else if (t3_locked) begin
                    next_hunt = 1'b0;
                    `T_REM    = SETTLE_COUNT;
                    `T_STATE  = S_SETTLE;
                end else if (t3_count_end) begin
                    if (t3_far_tap) begin
                        `T_STATE = S_LOAD;
                    end else begin
                        start  = 1'b1;
                        count  = 5'd16;
                        `T_TAP = t3_tap_hunt;
                        `T_REM = HUNT_COUNT;
                    end
                end

            t3_in[S_SETTLE[2:0]]:
                if (t3_busy) begin
                    `T_REM = SETTLE_COUNT;
                end else if (t3_count_end) begin
                    `T_REM   = DWELL_COUNT;
                    `T_BAD   = 3'b000;
                    `T_STATE = S_DWELL;
                end

            t3_in[S_DWELL[2:0]]: begin
                `T_BAD = {bad_late, bad_here, bad_early};
                if (t3_count_end) begin
                    // A tap passes when the current alignment saw no invalid
                    // field. When only a neighbouring alignment is clean the
                    // sampling point has crossed a data edge: follow it and
                    // count the tap as an edge.
                    if (!bad_here) begin
                        `T_RWIDTH = t3_width_step;
                        if (!s_in_run) begin
                            `T_IN_RUN  = 1'b1;
                            `T_RSTART  = s_tap;
                            `T_RWIDTH  = 7'd0;
                            `T_BOUNDED = s_edge;
                            `T_RSHIFT  = s_shift;
                        end
                    end else begin
                        forward   = ~bad_late;
                        back      = bad_late & ~bad_early;
                        if (!bad_late)
                            `T_SHIFT = s_shift + 4'd1;
                        else if (!bad_early)
                            `T_SHIFT = s_shift - 4'd1;
                        `T_EDGE   = 1'b1;
                        `T_IN_RUN = 1'b0;
                        if (t3_eye_found) begin
                            `T_CENTRE = t3_run_middle;
                            `T_WIDTH  = s_width;
                            `T_TARGET = t3_state[76:73];
                        end else if (t3_left_open) begin
                            `T_LEFT   = 1'b1;
                            `T_LEND   = t3_run_end;
                            `T_LWIDTH = s_width;
                            `T_LSHIFT = t3_state[76:73];
                        end
                    end
                    if (bad_here && t3_eye_found) begin
                        `T_STATE = S_CENTRE;
                    end else if (t3_sweep_end) begin
                        `T_STATE = S_PICK;
                    end else begin
                        start    = 1'b1;
                        count    = STEP[4:0];
                        `T_TAP   = t3_tap_step;
                        `T_REM   = SETTLE_COUNT;
                        `T_STATE = S_SETTLE;
                    end
                end
            end

            t3_in[S_PICK[2:0]]: begin
                // No complete eye: take the wider run at either end
                `T_STATE = S_CENTRE;
                `T_TARGET = t3_state[76:73];
                if (t3_pick_run) begin
                    `T_CENTRE = t3_run_middle;
                    `T_WIDTH  = s_width;
                end else if (t3_pick_right) begin
                    `T_CENTRE = t3_right_centre;
                    `T_WIDTH  = s_width;
                end else if (s_left) begin
                    `T_CENTRE = t3_left_centre;
                    `T_WIDTH  = t3_state[68:62];
                    `T_TARGET = t3_state[80:77];
                end else begin
                    `T_STATE = S_LOAD;
                end
            end

            t3_in[S_CENTRE[2:0]]:
                if (!t3_busy) begin
                    if (t3_at_centre) begin
                        `T_SHIFT = t3_unwind;
                        `T_STATE = S_UNWIND;
                    end else begin
                        start  = 1'b1;
                        count  = t3_centre_moves;
                        down   = t3_above_centre;
                        `T_TAP = t3_tap_centre;
                    end
                end

            t3_in[S_UNWIND[2:0]]:
                // Undo the slips made since the chosen run began, one per
                // word, so that the relock finds the word boundary at once
                if (s_shift == 4'd0) begin
                    next_hunt = 1'b1;
                    `T_REM    = HUNT_COUNT;
                    `T_TRIES  = 3'd0;
                    `T_STATE  = S_RELOCK;
                end else begin
                    back     = ~s_shift[3];
                    forward  = s_shift[3];
                    `T_SHIFT = s_shift[3] ? s_shift + 4'd1 : s_shift - 4'd1;
                end

            t3_in[S_RELOCK[2:0]]:
                // Word lock at the trained tap, then at taps near it, before
                // a full training
                if (t3_busy) begin
                    `T_REM = HUNT_COUNT;
                end else if (t3_locked) begin
                    next_trained = 1'b1;
                    `T_STATE     = S_DONE;
                end else if (t3_count_end) begin
                    if (t3_tries_done) begin
                        `T_STATE = S_LOAD;
                    end else begin
                        start    = 1'b1;
                        count    = t3_near_moves;
                        down     = t3_near_down;
                        `T_TAP   = t3_near_tap;
                        `T_TRIES = t3_state[87:85] + 3'd1;
                        `T_REM   = HUNT_COUNT;
                    end
                end

            default:
                if (!t3_locked) begin
                    next_trained = 1'b0;
                    `T_REM       = HUNT_COUNT;
                    `T_TRIES     = 3'd0;
                    `T_STATE     = retrain_on_loss ? S_LOAD : S_RELOCK;
                end
        endcase
    end

    `undef T_STATE
    `undef T_REM
    `undef T_TAP
    `undef T_CENTRE
    `undef T_WIDTH
    `undef T_BAD
    `undef T_EDGE
    `undef T_IN_RUN
    `undef T_BOUNDED
    `undef T_LEFT
    `undef T_RSTART
    `undef T_RWIDTH
    `undef T_LEND
    `undef T_LWIDTH
    `undef T_SHIFT
    `undef T_RSHIFT
    `undef T_LSHIFT
    `undef T_TARGET
    `undef T_TRIES

    // The lane's own bits decide its write-back, so the command flops do not
    // wait on a multiplexer of the cleared bits
    wire [7:0] write_lane = t3_lane_bit & ~cleared;
    wire       write_back = |write_lane;

    reg  [STATE_BITS-1:0] t4_state;
    reg  [2:0]            t4_lane;
    reg                   t4_write;

    always @(posedge clk) begin
        t4_state <= next;
        t4_lane  <= t3_lane;
        t4_write <= write_back;
        if (t4_write)
            lane_state[t4_lane] <= t4_state;
    end

    // RESULTS
    // Centre and width per lane in a RAM of their own, for register reads,
    // written with the lane state and valid from the same edge
    reg [13:0] results [0:7];
    reg [7:0]  results_valid;

    always @(posedge clk)
        if (t4_write)
            results[t4_lane] <= {t4_state[33:27], t4_state[26:20]};

    assign eye_centre = results_valid[eye_lane] ? results[eye_lane][6:0]  : 7'd0;
    assign eye_width  = results_valid[eye_lane] ? results[eye_lane][13:7] : 7'd0;

    // LANE FLAGS AND COMMANDS
    // The decisions are registered once here and reach the eight lanes'
    // flags and commands a cycle later, because the lanes sit far apart. A
    // retrain or reset in that cycle still wins, and the cleared bit shows
    // one in the cycle before.
    reg  [7:0] t4_lane_write;
    reg        t4_hunt, t4_trained, t4_load, t4_start, t4_forward, t4_back, t4_down;
    reg  [4:0] t4_count;

    always @(posedge clk) begin
        t4_lane_write <= write_lane;
        t4_hunt       <= next_hunt;
        t4_trained    <= next_trained;
        t4_load       <= load;
        t4_start      <= start;
        t4_forward    <= forward;
        t4_back       <= back;
        t4_count      <= count;
        t4_down       <= down;
    end

`ifndef SYNTHESIS
    // BUSY LOOP CHECK
    // A command decided on a lane's word reaches the lane's flops 4 + S
    // cycles after the read, the lane raises busy a cycle later and the flag
    // comes back through S stages. Every next read of the lane must come at
    // least 5 + 2S cycles after the last, or it may miss the move.
`begin_keywords "1800-2017"
    reg     [4:0] since_read [0:7];
    integer       c;

    always @(posedge clk)
        for (c = 0; c < 8; c = c + 1)
            if (rst) begin
                since_read[c] <= 5'd31;
            end else if (word_valid && word_lane == c[2:0]) begin
                if (since_read[c] < 5'd5 + 5'd2 * LANE_STAGES[2*c +: 2])
                    $error("rx_eye_train %m: lane %0d read again %0d cycles after its last read, inside the busy loop of %0d",
                           c, since_read[c], 5 + 2 * LANE_STAGES[2*c +: 2]);
                since_read[c] <= 5'd1;
            end else if (since_read[c] != 5'd31) begin
                since_read[c] <= since_read[c] + 5'd1;
            end
`end_keywords
`endif

    integer l;

    always @(posedge clk) begin
        delay_load   <= 8'd0;
        delay_start  <= 8'd0;
        slip_forward <= 8'd0;
        slip_back    <= 8'd0;
        delay_count  <= t4_count;
        delay_down   <= t4_down;
        for (l = 0; l < 8; l = l + 1)
            if (rst || retrain) begin
                state_valid[l]   <= 1'b0;
                results_valid[l] <= 1'b0;
                cleared[l]       <= 1'b1;
                hunt[l]          <= 1'b0;
                trained[l]       <= 1'b0;
            end else begin
                if (word_valid && word_lane == l[2:0])
                    cleared[l] <= 1'b0;
                if (write_lane[l])
                    state_valid[l] <= 1'b1;
                if (t4_lane_write[l] && !cleared[l]) begin
                    results_valid[l] <= 1'b1;
                    hunt[l]          <= t4_hunt;
                    trained[l]       <= t4_trained;
                    delay_load[l]    <= t4_load;
                    delay_start[l]   <= t4_start;
                    slip_forward[l]  <= t4_forward;
                    slip_back[l]     <= t4_back;
                end
            end
    end

endmodule

`default_nettype wire
