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
    parameter LANE_STAGES   = 16'hAAAA  // register stages each way to lane l in bits 2l+1:2l, 1 to 3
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
    // 8 x 88 bits of LUT RAM, read in stage 1 and written back from the
    // register of stage 5, so the write lands four cycles after the read. A
    // lane's next word comes at least 9 cycles after its last. An entry
    // without its valid bit reads as zero, which is S_LOAD: a reset or a
    // retrain command clears the bits. The RAM is split into four groups of
    // 22 bits, each with its own copies of the read and write addresses.
    localparam STATE_BITS = 88;
    localparam GROUPS     = 4;
    localparam GROUP_BITS = STATE_BITS / GROUPS;

    reg  [7:0]            state_valid;
    reg  [7:0]            cleared;          // cleared since the lane's word was read

    // HOLD-OFF
    // A command's effect comes back through the lane's stages 7 + 2S cycles
    // after its word entered, later than the lane's next word can. Each
    // lane's counter is loaded with 2 + 2S as its command leaves, and a word
    // whose counter still runs at the state read is passed over, with no
    // write-back and no command. A retrain clears hunt on every lane, so it
    // loads every counter.
    reg [31:0] holdoff;                 // lane l in bits 4l+3:4l

    function [3:0] hold_cycles(input integer lane);
        hold_cycles = 4'd2 + 4'd2 * {2'b00, LANE_STAGES[2*lane +: 2]};
    endfunction

    // STAGE 0: INPUT REGISTERS
    // The lane number and the staged flags are registered here, beside the
    // RAM, because the word path's read copy sits with the arbiter. t1_lane
    // serves the flags, the hold-off counters and the lanes carried on, and
    // each RAM group reads with a lane copy of its own. The copies are kept
    // so that yosys does not merge them back into one flop that drives the
    // address of every RAM cell.
    reg        t1_valid;
    reg  [2:0] t1_lane;
    reg  [8:0] t1_head;
    reg  [7:0] t1_locked, t1_busy;

    always @(posedge clk) begin
        t1_valid  <= word_valid & ~rst;
        t1_head   <= word_head;
        t1_locked <= lane_word_locked;
        t1_busy   <= lane_delay_busy;
    end

    (* keep *)
    always @(posedge clk)
        t1_lane <= word_lane;

    // STAGE 1: STATE READ
    wire [STATE_BITS-1:0] t2_state;
    reg  [2:0]            t2_lane;
    reg                   t2_valid, t2_skip, t2_locked, t2_busy;
    reg  [8:0]            t2_head;

    always @(posedge clk) begin
        t2_valid  <= t1_valid & ~rst;
        t2_lane   <= t1_lane;
        t2_skip   <= holdoff[4*t1_lane +: 4] != 4'd0;
        t2_locked <= t1_locked[t1_lane];
        t2_busy   <= t1_busy[t1_lane];
        t2_head   <= t1_head;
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

    reg  [STATE_BITS-1:0] t3_state;
    reg  [2:0]  t3_lane;
    reg         t3_valid, t3_skip;
    reg         t3_locked, t3_busy, t3_hunt, t3_trained;
    reg         t3_bad_early, t3_bad_here, t3_bad_late;   // measurement including this word
    reg  [7:0]  t3_in;                  // one-hot state, S_LOAD to S_RELOCK
    reg         t3_done;                // S_DONE
    integer     n;
    reg         t3_count_end, t3_sweep_end, t3_far_tap, t3_at_centre, t3_above_centre;
    reg  [8:0]  t3_remaining_down;
    reg  [6:0]  t3_run_middle, t3_run_end, t3_left_centre, t3_right_centre;
    reg  [4:0]  t3_distance;
    reg         t3_far;
    reg  [3:0]  t3_unwind, t3_shift_up, t3_shift_down;
    reg         t3_shift_zero;
    reg  [7:0]  t3_near_up, t3_near_below;
    reg  [6:0]  t3_tap_hunt, t3_tap_step, t3_tap_back, t3_tap_ahead, t3_width_step;
    reg  [4:0]  t3_near_moves;
    reg  [2:0]  t3_tries_next;
    reg         t3_near_down;
    reg         t3_eye_found, t3_left_open, t3_pick_run, t3_pick_right, t3_tries_done;

    always @(posedge clk) begin
        t3_valid          <= t2_valid & ~rst;
        t3_skip           <= t2_skip;
        t3_lane           <= t2_lane;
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
        t3_done           <= t2_state[3];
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
        t3_distance       <= distance[4:0];
        t3_far            <= far;
        t3_unwind         <= shift - target;
        t3_shift_up       <= shift + 4'd1;
        t3_shift_down     <= shift - 4'd1;
        t3_shift_zero     <= shift == 4'd0;
        t3_near_up        <= near_up;
        t3_near_below     <= near_below;
        t3_tap_hunt       <= tap + 7'd16;
        t3_tap_step       <= tap + STEP;
        t3_tap_back       <= tap - 7'd31;
        t3_tap_ahead      <= tap + 7'd31;
        t3_width_step     <= run_width + STEP;
        t3_near_down      <= near_down;
        t3_near_moves     <= near_moves;
        t3_tries_next     <= tries_next;
        t3_eye_found      <= t2_state[38] & t2_state[39] & (run_width >= MIN_EYE_TAPS);
        t3_left_open      <= t2_state[38] & ~t2_state[39] & ~t2_state[40];
        t3_pick_run       <= t2_state[38] & ~t2_state[39];
        t3_pick_right     <= t2_state[38] & (~t2_state[40] | (run_width > left_width));
        t3_tries_done     <= tries == NEAR_TRIES;
    end

    // STAGE 3: DECISION
    // Each branch of the state machine becomes one action term, and every
    // field and command of the next step gets its select from an OR of those
    // terms. The fields themselves are built in stage 4 from the selects.
    wire       s_in_run  = t3_state[38];
    wire       s_left    = t3_state[40];
    wire       s_shift3  = t3_state[72];

    wire       busy      = t3_busy;
    wire       locked    = t3_locked;
    wire       count_end = t3_count_end;
    wire       bad_here  = t3_bad_here;
    wire       in_load   = t3_in[S_LOAD[2:0]];
    wire       in_hunt   = t3_in[S_HUNT[2:0]];
    wire       in_settle = t3_in[S_SETTLE[2:0]];
    wire       in_dwell  = t3_in[S_DWELL[2:0]];
    wire       in_pick   = t3_in[S_PICK[2:0]];
    wire       in_centre = t3_in[S_CENTRE[2:0]];
    wire       in_unwind = t3_in[S_UNWIND[2:0]];
    wire       in_relock = t3_in[S_RELOCK[2:0]];

    // Load: DELAYF back to tap 0, then word lock there
    wire hunt_busy    = in_hunt & busy;
    wire hunt_locked  = in_hunt & ~busy & locked;
    // Without lock the sweep starts further up, in case the first tap sits
    // on an edge
    wire hunt_restart = in_hunt & ~busy & ~locked & count_end & t3_far_tap;
    wire hunt_move    = in_hunt & ~busy & ~locked & count_end & ~t3_far_tap;

    wire settle_busy  = in_settle & busy;
    wire settle_end   = in_settle & ~busy & count_end;

    // A tap passes when the current alignment saw no invalid field. When
    // only a neighbouring alignment is clean the sampling point has crossed
    // a data edge: follow it and count the tap as an edge.
    wire dwell_end    = in_dwell & count_end;
    wire run_extend   = dwell_end & ~bad_here & s_in_run;
    wire run_begin    = dwell_end & ~bad_here & ~s_in_run;
    wire edge_seen    = dwell_end & bad_here;
    wire edge_forward = edge_seen & ~t3_bad_late;
    wire edge_back    = edge_seen & t3_bad_late & ~t3_bad_early;
    wire eye_found    = edge_seen & t3_eye_found;
    wire left_found   = edge_seen & ~t3_eye_found & t3_left_open;
    wire dwell_pick   = dwell_end & ~(bad_here & t3_eye_found) & t3_sweep_end;
    wire dwell_step   = dwell_end & ~(bad_here & t3_eye_found) & ~t3_sweep_end;

    // No complete eye: take the wider run at either end
    wire pick_run     = in_pick & t3_pick_run;
    wire pick_right   = in_pick & ~t3_pick_run & t3_pick_right;
    wire pick_left    = in_pick & ~t3_pick_run & ~t3_pick_right & s_left;
    wire pick_none    = in_pick & ~t3_pick_run & ~t3_pick_right & ~s_left;

    wire centre_done  = in_centre & ~busy & t3_at_centre;
    wire centre_move  = in_centre & ~busy & ~t3_at_centre;

    // Undo the slips made since the chosen run began, one per word, so that
    // the relock finds the word boundary at once
    wire unwind_done  = in_unwind & t3_shift_zero;
    wire unwind_up    = in_unwind & ~t3_shift_zero & s_shift3;
    wire unwind_down  = in_unwind & ~t3_shift_zero & ~s_shift3;

    // Word lock at the trained tap, then at taps near it, before a full
    // training
    wire relock_busy  = in_relock & busy;
    wire relock_found = in_relock & ~busy & locked;
    wire relock_fail  = in_relock & ~busy & ~locked & count_end & t3_tries_done;
    wire relock_move  = in_relock & ~busy & ~locked & count_end & ~t3_tries_done;

    wire lock_lost    = t3_done & ~locked;

    wire to_load      = hunt_restart | pick_none | relock_fail | (lock_lost & retrain_on_loss);
    wire to_hunt      = in_load;
    wire to_settle    = hunt_locked | dwell_step;
    wire to_dwell     = settle_end;
    wire to_pick      = dwell_pick;
    wire to_centre    = eye_found | (in_pick & ~pick_none);
    wire to_unwind    = centre_done;
    wire to_relock    = unwind_done | (lock_lost & ~retrain_on_loss);
    wire to_done      = relock_found;

    wire rem_hunt     = in_load | hunt_busy | hunt_move | unwind_done | relock_busy | relock_move | lock_lost;
    wire rem_settle   = hunt_locked | settle_busy | dwell_step;

    reg  [STATE_BITS-1:0] t4_state;
    reg  [2:0]  t4_lane;
    reg  [7:0]  t4_lane_bit;
    reg         t4_state_write;
    reg  [3:0]  t4_state_value;
    reg         t4_rem_hunt, t4_rem_settle, t4_rem_dwell, t4_count_end;
    reg  [8:0]  t4_remaining_down;
    reg         t4_tap_keep, t4_tap_hunt_sel, t4_tap_step_sel, t4_tap_centre_sel, t4_tap_near_sel;
    reg  [6:0]  t4_tap_hunt, t4_tap_step, t4_tap_centre, t4_near_tap;
    reg         t4_centre_middle, t4_centre_right, t4_centre_left;
    reg  [6:0]  t4_run_middle, t4_right_centre, t4_left_centre, t4_run_end, t4_width_step;
    reg         t4_width_run, t4_width_left;
    reg         t4_bad_write, t4_bad_keep;
    reg  [2:0]  t4_bad;
    reg         t4_edge_set, t4_edge_keep, t4_run_set, t4_run_keep, t4_left_set, t4_left_keep;
    reg         t4_run_begin, t4_run_extend, t4_left_found;
    reg         t4_shift_up_sel, t4_shift_down_sel, t4_shift_unwind_sel, t4_shift_keep;
    reg  [3:0]  t4_shift_up, t4_shift_down, t4_unwind;
    reg         t4_target_run, t4_target_left;
    reg         t4_tries_up, t4_tries_keep;
    reg  [2:0]  t4_tries_next;
    reg         t4_count_hunt, t4_count_step, t4_count_centre, t4_count_near;
    reg  [4:0]  t4_centre_moves, t4_near_moves;
    reg         t4_hunt, t4_hunt_change, t4_trained;
    reg         t4_load, t4_start, t4_down, t4_forward, t4_back;

    always @(posedge clk) begin
        t4_state            <= t3_state;
        t4_lane             <= t3_lane;
        t4_lane_bit         <= (t3_valid & ~t3_skip & ~rst) ? 8'd1 << t3_lane : 8'd0;

        t4_state_write      <= to_load | to_hunt | to_settle | to_dwell | to_pick |
                               to_centre | to_unwind | to_relock | to_done;
        t4_state_value      <= ({4{to_hunt}}   & S_HUNT)   | ({4{to_settle}} & S_SETTLE) |
                               ({4{to_dwell}}  & S_DWELL)  | ({4{to_pick}}   & S_PICK)   |
                               ({4{to_centre}} & S_CENTRE) | ({4{to_unwind}} & S_UNWIND) |
                               ({4{to_relock}} & S_RELOCK) | ({4{to_done}}   & S_DONE);

        t4_rem_hunt         <= rem_hunt;
        t4_rem_settle       <= rem_settle;
        t4_rem_dwell        <= settle_end;
        t4_count_end        <= count_end;
        t4_remaining_down   <= t3_remaining_down;

        t4_tap_keep         <= ~(in_load | hunt_move | dwell_step | centre_move | relock_move);
        t4_tap_hunt_sel     <= hunt_move;
        t4_tap_step_sel     <= dwell_step;
        t4_tap_centre_sel   <= centre_move;
        t4_tap_near_sel     <= relock_move;
        t4_tap_hunt         <= t3_tap_hunt;
        t4_tap_step         <= t3_tap_step;
        t4_tap_centre       <= !t3_far ? t3_state[26:20] : t3_above_centre ? t3_tap_back : t3_tap_ahead;
        t4_near_tap         <= t3_near_down ? (t3_near_below[7] ? 7'd0 : t3_near_below[6:0])
                                            : (t3_near_up[7] ? LAST_TAP : t3_near_up[6:0]);

        t4_centre_middle    <= eye_found | pick_run;
        t4_centre_right     <= pick_right;
        t4_centre_left      <= pick_left;
        t4_width_run        <= eye_found | pick_run | pick_right;
        t4_width_left       <= pick_left;
        t4_run_middle       <= t3_run_middle;
        t4_right_centre     <= t3_right_centre;
        t4_left_centre      <= t3_left_centre;
        t4_run_end          <= t3_run_end;
        t4_width_step       <= t3_width_step;

        t4_bad_write        <= in_dwell;
        t4_bad_keep         <= ~in_dwell & ~settle_end;
        t4_bad              <= {t3_bad_late, t3_bad_here, t3_bad_early};

        t4_edge_set         <= edge_seen;
        t4_edge_keep        <= ~in_load;
        t4_run_set          <= run_begin;
        t4_run_keep         <= ~in_load & ~edge_seen;
        t4_left_set         <= left_found;
        t4_left_keep        <= ~in_load;
        t4_run_begin        <= run_begin;
        t4_run_extend       <= run_extend;
        t4_left_found       <= left_found;

        t4_shift_up_sel     <= edge_forward | unwind_up;
        t4_shift_down_sel   <= edge_back | unwind_down;
        t4_shift_unwind_sel <= centre_done;
        t4_shift_keep       <= ~(in_load | edge_forward | unwind_up | edge_back | unwind_down | centre_done);
        t4_shift_up         <= t3_shift_up;
        t4_shift_down       <= t3_shift_down;
        t4_unwind           <= t3_unwind;

        t4_target_run       <= eye_found | (in_pick & ~pick_left);
        t4_target_left      <= pick_left;

        t4_tries_up         <= relock_move;
        t4_tries_keep       <= ~(in_load | unwind_done | lock_lost | relock_move);
        t4_tries_next       <= t3_tries_next;

        t4_count_hunt       <= hunt_move;
        t4_count_step       <= dwell_step;
        t4_count_centre     <= centre_move;
        t4_count_near       <= relock_move;
        t4_centre_moves     <= t3_far ? 5'd31 : t3_distance;
        t4_near_moves       <= t3_near_moves;

        t4_hunt             <= in_load | unwind_done | (t3_hunt & ~hunt_locked);
        t4_hunt_change      <= (in_load | unwind_done) & ~t3_hunt | hunt_locked & t3_hunt;
        t4_trained          <= relock_found | (t3_trained & ~in_load & ~lock_lost);
        t4_load             <= in_load;
        t4_start            <= hunt_move | dwell_step | centre_move | relock_move;
        t4_down             <= (centre_move & t3_above_centre) | (relock_move & t3_near_down);
        t4_forward          <= edge_forward | unwind_up;
        t4_back             <= edge_back | unwind_down;
    end

    // STAGE 4: NEXT STATE
    // Every field is an AND-OR of its selects, which are exclusive
    wire [STATE_BITS-1:0] old = t4_state;
    wire                  rem_default = ~(t4_rem_hunt | t4_rem_settle | t4_rem_dwell);
    reg  [STATE_BITS-1:0] next;
    reg  [4:0]            count;

    always @(*) begin
        next = old;

        next[3:0]   = t4_state_write ? t4_state_value : old[3:0];
        next[12:4]  = ({9{t4_rem_hunt}}   & HUNT_COUNT)   | ({9{t4_rem_settle}} & SETTLE_COUNT) |
                      ({9{t4_rem_dwell}}  & DWELL_COUNT)  |
                      ({9{rem_default}}   & (t4_count_end ? old[12:4] : t4_remaining_down));
        next[19:13] = ({7{t4_tap_hunt_sel}}   & t4_tap_hunt)   | ({7{t4_tap_step_sel}} & t4_tap_step) |
                      ({7{t4_tap_centre_sel}} & t4_tap_centre) | ({7{t4_tap_near_sel}} & t4_near_tap) |
                      ({7{t4_tap_keep}}       & old[19:13]);
        next[26:20] = ({7{t4_centre_middle}} & t4_run_middle) | ({7{t4_centre_right}} & t4_right_centre) |
                      ({7{t4_centre_left}}   & t4_left_centre) |
                      ({7{~(t4_centre_middle | t4_centre_right | t4_centre_left)}} & old[26:20]);
        next[33:27] = ({7{t4_width_run}} & old[54:48]) | ({7{t4_width_left}} & old[68:62]) |
                      ({7{~(t4_width_run | t4_width_left)}} & old[33:27]);
        next[36:34] = ({3{t4_bad_write}} & t4_bad) | ({3{t4_bad_keep}} & old[36:34]);
        next[37]    = t4_edge_set | (t4_edge_keep & old[37]);
        next[38]    = t4_run_set  | (t4_run_keep & old[38]);
        next[39]    = t4_run_begin ? old[37] : old[39];
        next[40]    = t4_left_set | (t4_left_keep & old[40]);
        next[47:41] = t4_run_begin ? old[19:13] : old[47:41];
        next[54:48] = ({7{t4_run_extend}} & t4_width_step) | ({7{~t4_run_extend & ~t4_run_begin}} & old[54:48]);
        next[61:55] = t4_left_found ? t4_run_end : old[61:55];
        next[68:62] = t4_left_found ? old[54:48] : old[68:62];
        next[72:69] = ({4{t4_shift_up_sel}}     & t4_shift_up)   | ({4{t4_shift_down_sel}} & t4_shift_down) |
                      ({4{t4_shift_unwind_sel}} & t4_unwind)     | ({4{t4_shift_keep}}     & old[72:69]);
        next[76:73] = t4_run_begin ? old[72:69] : old[76:73];
        next[80:77] = t4_left_found ? old[76:73] : old[80:77];
        next[84:81] = ({4{t4_target_run}} & old[76:73]) | ({4{t4_target_left}} & old[80:77]) |
                      ({4{~(t4_target_run | t4_target_left)}} & old[84:81]);
        next[87:85] = ({3{t4_tries_up}} & t4_tries_next) | ({3{t4_tries_keep}} & old[87:85]);

        count = ({5{t4_count_hunt}}   & 5'd16)           | ({5{t4_count_step}} & STEP[4:0]) |
                ({5{t4_count_centre}} & t4_centre_moves) | ({5{t4_count_near}} & t4_near_moves);
    end

    // The lane's own bits decide its write-back, so the command flops do not
    // wait on a multiplexer of the cleared bits. A word passed over by the
    // hold-off has no lane bit.
    wire [7:0] write_lane = t4_lane_bit & ~cleared;
    wire       write_back = |write_lane;
    wire       command    = t4_load | t4_start | t4_forward | t4_back | t4_hunt_change;

    reg  [STATE_BITS-1:0] t5_state;
    reg  [2:0]            t5_lane;
    reg                   t5_write;

    always @(posedge clk) begin
        t5_state <= next;
        t5_lane  <= t4_lane;
        t5_write <= write_back;
    end

    // STATE RAM GROUPS
    // Each group reads with its own copy of the stage 0 lane and writes with
    // its own copies of the stage 5 lane and write enable. The copies are
    // kept for the same reason as t1_lane.
    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : state_groups
            reg [GROUP_BITS-1:0] lane_state [0:7];
            reg [2:0]            read_address, write_address;
            reg                  write_enable;
            reg [GROUP_BITS-1:0] read_data;

            (* keep *)
            always @(posedge clk) begin
                read_address  <= word_lane;
                write_address <= t4_lane;
                write_enable  <= write_back;
            end

            always @(posedge clk)
                read_data <= state_valid[read_address] ? lane_state[read_address] : {GROUP_BITS{1'b0}};

            always @(posedge clk)
                if (write_enable)
                    lane_state[write_address] <= t5_state[GROUP_BITS*g +: GROUP_BITS];

            assign t2_state[GROUP_BITS*g +: GROUP_BITS] = read_data;
        end
    endgenerate

    // RESULTS
    // Centre and width per lane in a RAM of their own, for register reads,
    // written with the lane state and valid from the same edge
    reg [13:0] results [0:7];
    reg [7:0]  results_valid;

    always @(posedge clk)
        if (t5_write)
            results[t5_lane] <= {t5_state[33:27], t5_state[26:20]};

    assign eye_centre = results_valid[eye_lane] ? results[eye_lane][6:0]  : 7'd0;
    assign eye_width  = results_valid[eye_lane] ? results[eye_lane][13:7] : 7'd0;

    // LANE FLAGS AND COMMANDS
    // The decisions are registered once here and reach the eight lanes'
    // flags and commands a cycle later, because the lanes sit far apart. A
    // retrain or reset in that cycle still wins, and the cleared bit shows
    // one in the cycle before.
    reg  [7:0] t5_lane_write;
    reg        t5_hunt, t5_trained, t5_load, t5_start, t5_forward, t5_back, t5_down, t5_command;
    reg  [4:0] t5_count;

    always @(posedge clk) begin
        t5_lane_write <= write_lane;
        t5_hunt       <= t4_hunt;
        t5_trained    <= t4_trained;
        t5_load       <= t4_load;
        t5_start      <= t4_start;
        t5_forward    <= t4_forward;
        t5_back       <= t4_back;
        t5_count      <= count;
        t5_down       <= t4_down;
        t5_command    <= command;
    end

    integer l;

    always @(posedge clk) begin
        delay_load   <= 8'd0;
        delay_start  <= 8'd0;
        slip_forward <= 8'd0;
        slip_back    <= 8'd0;
        delay_count  <= t5_count;
        delay_down   <= t5_down;
        for (l = 0; l < 8; l = l + 1)
            if (rst) begin
                state_valid[l]   <= 1'b0;
                results_valid[l] <= 1'b0;
                cleared[l]       <= 1'b1;
                hunt[l]          <= 1'b0;
                trained[l]       <= 1'b0;
                holdoff[4*l +: 4] <= 4'd0;
            end else if (retrain) begin
                state_valid[l]   <= 1'b0;
                results_valid[l] <= 1'b0;
                cleared[l]       <= 1'b1;
                hunt[l]          <= 1'b0;
                trained[l]       <= 1'b0;
                holdoff[4*l +: 4] <= hold_cycles(l);
            end else begin
                if (t1_valid && t1_lane == l[2:0])
                    cleared[l] <= 1'b0;
                if (write_lane[l])
                    state_valid[l] <= 1'b1;
                if (t5_lane_write[l] && !cleared[l] && t5_command)
                    holdoff[4*l +: 4] <= hold_cycles(l);
                else if (holdoff[4*l +: 4] != 4'd0)
                    holdoff[4*l +: 4] <= holdoff[4*l +: 4] - 4'd1;
                if (t5_lane_write[l] && !cleared[l]) begin
                    results_valid[l] <= 1'b1;
                    hunt[l]          <= t5_hunt;
                    trained[l]       <= t5_trained;
                    delay_load[l]    <= t5_load;
                    delay_start[l]   <= t5_start;
                    slip_forward[l]  <= t5_forward;
                    slip_back[l]     <= t5_back;
                end
            end
    end

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
    // STATE AND LOOP CHECKS
    // A lane's entry must be written back before the lane's next read, and a
    // word that entered within 1 + 2S cycles of a command leaving for its
    // lane must not be judged. Both are watched from the RAM's own read and
    // write and from the command outputs, not from the hold-off counters.
    reg        t4_valid, t5_valid;      // write-back slot of every word, judged or not
    reg  [7:0] in_flight;               // read, write-back slot not yet passed
    reg  [7:0] inside_loop;             // last word entered inside a command's loop
    reg  [4:0] since_command [0:7];
    reg  [4:0] entered_after [0:7];
    reg  [7:0] hunt_before;
    integer    c;

    initial
        for (c = 0; c < 8; c = c + 1)
            if (LANE_STAGES[2*c +: 2] == 2'd0)
                $error("rx_eye_train %m: lane %0d has no register stages", c);

    always @(posedge clk) begin
        t4_valid <= t3_valid & ~rst;
        t5_valid <= t4_valid & ~rst;
    end

    always @(posedge clk) begin
        hunt_before <= hunt;
        for (c = 0; c < 8; c = c + 1)
            if (rst) begin
                in_flight[c]     <= 1'b0;
                inside_loop[c]   <= 1'b0;
                since_command[c] <= 5'd31;
            end else begin
                if (t1_valid && t1_lane == c[2:0]) begin
                    if (in_flight[c])
                        $error("rx_eye_train %m: lane %0d read again before its last state was written back", c);
                    in_flight[c] <= 1'b1;
                end else if (t5_valid && t5_lane == c[2:0]) begin
                    in_flight[c] <= 1'b0;
                end

                if (word_valid && word_lane == c[2:0]) begin
                    inside_loop[c]   <= since_command[c] < 5'd1 + 5'd2 * {3'b000, LANE_STAGES[2*c +: 2]};
                    entered_after[c] <= since_command[c];
                end
                if (t5_write && t5_lane == c[2:0] && inside_loop[c])
                    $error("rx_eye_train %m: lane %0d judged a word that entered %0d cycles after a command, inside the loop of %0d",
                           c, entered_after[c], 1 + 2 * LANE_STAGES[2*c +: 2]);

                if (delay_load[c] || delay_start[c] || slip_forward[c] || slip_back[c] || hunt[c] != hunt_before[c])
                    since_command[c] <= 5'd1;
                else if (since_command[c] != 5'd31)
                    since_command[c] <= since_command[c] + 5'd1;
            end
    end
`end_keywords
`endif

endmodule

`default_nettype wire
