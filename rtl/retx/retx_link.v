// Go-back-N retransmission of one link: replay buffer, descriptor ring, transmit pointer and request logic.
`default_nettype none

module retx_link #(
    parameter REPLAY_WORDS = 1024,      // replay buffer words
    parameter WINDOW_WORDS = 1024       // window limit against a far end with the deep-window bit
) (
    input  wire        clk,
    input  wire        rst,             // core_rst itself, see RESET COPIES

    // FORMAT AND PLANE
    input  wire        enable,          // LINK_CONTROL bit 0, advertised to the far end
    input  wire        far_retransmit,
    input  wire        far_deep,        // far end's deep-window bit
    input  wire        far_reported,    // every lane reported since its lock
    input  wire        far_link,        // far end's link status bit
    input  wire        rx_aligned,
    input  wire        plane_failed,
    input  wire [3:0]  port_here,       // port on this plane
    input  wire [31:0] xon_send,

    // FRAMER PREFETCH
    input  wire        head_valid,
    input  wire [15:0] head_entry,      // channel, SOP, EOP, bytes, length
    input  wire [63:0] copy_data,
    input  wire [31:0] fetch_open,      // channel's packet partly fetched from the queue
    output wire        copy_pop,
    output wire        copy_read,
    output wire [1:0]  copy_waiting,
    output reg         burst_start,     // a burst starts on the link, replays included

    // DEFRAMER
    input  wire [10:0] expected,
    input  wire        rx_fault,
    input  wire        seq_gap,
    input  wire        duplicate,
    input  wire [5:0]  dropped_words,
    input  wire        burst_accepted,
    input  wire        cut_burst,
    input  wire        burst_shown,     // a burst that shows burst E sent
    input  wire        retx_valid,
    input  wire [15:0] retx_fields,
    input  wire [1:0]  retx_answered,   // request number the far end last honoured
    output wire        seq_active,
    output wire        seq_hold,
    output wire        seq_clear,
    output wire        abort_all,

    // TX LANES
    output reg  [64:0] tx_word,
    output wire        tx_valid,
    input  wire        tx_ready,
    input  wire        lanes_supplied,  // TX CDC FIFO and output buffer at or above the low mark
    input  wire        bursts_coming,   // bursts granted and not yet admitted

    // PLANE CONTROL
    output reg  [3:0]  port_window,     // port has bursts in the window
    output wire        active,
    output reg         restart_done,
    output reg         ack_timeout,
    output reg  [10:0] window_packets,  // packets dropped at a failure, one-cycle value
    output wire        discarding,
    output wire        replay_due,      // a replay or the far end's held bursts may still come

    // STATUS AND REGISTERS
    output wire [2:0]  status,          // window full, in handshake, active
    input  wire [3:0]  ecc_inject,      // write strobe of ECC_INJECT
    input  wire        reg_read,        // read strobe with its offset
    input  wire [7:0]  reg_offset,
    output reg  [31:0] reg_value,       // read value of the offsets below, zero elsewhere
    output reg         reg_known
);

    localparam WORD_ADDR = (REPLAY_WORDS > 1024) ? 11 : 10;
    localparam [WORD_ADDR:0] WORDS = REPLAY_WORDS[WORD_ADDR:0];
    localparam [10:0] MAX_OUTSTANDING = 11'd1023;
    localparam [10:0] DEEP_LIMIT      = WINDOW_WORDS[10:0];
    localparam [10:0] PLAIN_LIMIT     = (WINDOW_WORDS > 1024) ? 11'd1024 : WINDOW_WORDS[10:0];
    localparam        LIMITED         = WINDOW_WORDS < REPLAY_WORDS;
    localparam [10:0] RING_LIMIT      = 11'd511;
    localparam [2:0]  STEADY_TIME     = 3'd7;       // far-end bit steady for 8 cycles
    localparam [9:0]  DRAIN_TIME      = 10'd720;    // restart drain after a reset
    localparam [9:0]  REQUEST_TIMEOUT = 10'd720;
    localparam [6:0]  ACK_INTERVAL    = 7'd90;
    localparam [14:0] ACK_STALL       = 15'd23040;
    localparam [23:0] CRC_INIT        = 24'hFFFFFF;

    localparam [63:0] IDLE_ENTRY0 = 64'h8100_0000_0000_0000;
    localparam [63:0] IDLE_ENTRY1 = 64'h8000_0000_0000_0000;

    localparam [1:0] INIT_IDLE    = 2'd0;
    localparam [1:0] INIT_DRAIN   = 2'd1;
    localparam [1:0] INIT_RAISED  = 2'd2;
    localparam [1:0] INIT_LOWERED = 2'd3;

    localparam [1:0] KIND_DATA  = 2'd0;
    localparam [1:0] KIND_BURST = 2'd1;     // burst or idle control word
    localparam [1:0] KIND_RETX  = 2'd2;

    localparam [2:0] ACK_IDLE   = 3'd0;
    localparam [2:0] ACK_CHECK  = 3'd1;     // window check, and the ring read of a lookup
    localparam [2:0] ACK_WAIT1  = 3'd2;
    localparam [2:0] ACK_WAIT2  = 3'd3;
    localparam [2:0] ACK_APPLY  = 3'd4;
    localparam [2:0] ACK_WAIT3  = 3'd5;

    // RESET COPIES
    // The unit spans many columns, so each sub-block takes its own copy of
    // the domain reset, kept apart so that the placer can put it beside its
    // loads. Each copy falls one cycle after core_rst, like the link core's
    // own copy, so the whole link core leaves reset in one cycle.
    reg pointer_rst;                    // transmit pointer and word pipeline
    reg window_rst;                     // capability, admission, window and acks
    reg request_rst;                    // receiver requests
    reg memory_rst;                     // buffer copy, descriptor write and read
    reg count_rst;                      // events and counters

    (* keep *)
    always @(posedge clk)
        pointer_rst <= rst;

    (* keep *)
    always @(posedge clk)
        window_rst <= rst;

    (* keep *)
    always @(posedge clk)
        request_rst <= rst;

    (* keep *)
    always @(posedge clk)
        memory_rst <= rst;

    (* keep *)
    always @(posedge clk)
        count_rst <= rst;

    // The transmit pointer waits for a startable burst instead of writing an
    // idle control word while the lanes hold enough words. The whole
    // pipeline holds, so no word is written then. Whether the slot is blocked
    // is registered a cycle ahead (slot_blocked), so only the fill and a few
    // flops sit in front of the pipeline enable.
    wire idle_wait;
    wire advance = tx_ready && !pointer_rst && !idle_wait;
    assign tx_valid = ~pointer_rst & ~idle_wait;

    function [WORD_ADDR-1:0] word_add;
        input [WORD_ADDR-1:0] address;
        input [6:0]           count;
        reg   [WORD_ADDR:0]   sum;
        begin
            sum = {1'b0, address} + {{(WORD_ADDR-6){1'b0}}, count};
            if (sum >= WORDS)
                sum = sum - WORDS;
            word_add = sum[WORD_ADDR-1:0];
        end
    endfunction

    function [WORD_ADDR:0] word_distance;
        input [WORD_ADDR-1:0] from;
        input [WORD_ADDR-1:0] to;
        begin
            word_distance = (to >= from) ? {1'b0, to} - {1'b0, from}
                                         : {1'b0, to} + WORDS - {1'b0, from};
        end
    endfunction

    // FAR-END CAPABILITY
    // A lane out of lock, or relocked without a good diagnostic word yet,
    // reads as a far end that does not advertise, so the bit is taken only
    // while every lane has reported since its lock. The bits cross from
    // the lane domain separately, so they must hold for 8 cycles.
    reg [2:0]  steady_count;
    reg        known;
    reg        far_capable;
    reg        far_deep_taken;
    reg        aligned_q;
    reg        far_previous;
    reg        deep_previous;

    wire       far_valid = rx_aligned && far_reported && far_retransmit == far_previous
                        && far_deep == deep_previous;

    always @(posedge clk)
        if (window_rst) begin
            steady_count   <= 3'd0;
            known          <= 1'b0;
            far_capable    <= 1'b0;
            far_deep_taken <= 1'b0;
            aligned_q      <= 1'b0;
            far_previous   <= 1'b0;
            deep_previous  <= 1'b0;
        end else begin
            aligned_q      <= rx_aligned;
            far_previous   <= far_retransmit;
            deep_previous  <= far_deep;
            if (!far_valid)
                steady_count <= 3'd0;
            else if (steady_count != STEADY_TIME)
                steady_count <= steady_count + 3'd1;
            if (far_valid && steady_count == STEADY_TIME) begin
                known          <= 1'b1;
                far_capable    <= far_retransmit;
                far_deep_taken <= far_deep;
            end
        end

    // STATE
    reg        active_q;
    reg [1:0]  initiator;
    reg        ack_out;
    reg [9:0]  since_reset;
    wire       handshake = initiator != INIT_IDLE || ack_out;

    reg [10:0] base;                    // oldest burst not acknowledged
    reg [10:0] next_seq;                // next burst admitted
    reg [10:0] described;               // bursts with descriptor and first word written
    reg [10:0] pointer;                 // next burst to start
    reg [10:0] sent_top;                // first burst never started
    reg [WORD_ADDR-1:0] write_addr;
    reg [WORD_ADDR-1:0] free_addr;      // first word of burst base
    reg [WORD_ADDR:0]   used;
    reg [10:0] eop_total;               // packet ends admitted
    reg [10:0] eop_base;                // packet ends before burst base
    reg        hold;
    reg [10:0] hold_seq;
    reg [1:0]  honoured_number;
    reg        in_burst;

    wire [10:0] outstanding = next_seq - base;
    wire [10:0] sent_span   = sent_top - base;
    wire [10:0] unsent      = next_seq - sent_top;

    assign active       = active_q;
    // Until the far end's capability is known after a reset nothing is
    // accepted, as in a restart handshake
    wire   format_wait  = enable && !known;
    reg    rx_tail;                     // receiver still in the retransmit format after a fallback
    wire   rx_format    = active_q || rx_tail;
    assign seq_active   = rx_format || format_wait;
    assign seq_hold     = (active_q && handshake) || format_wait;
    assign copy_waiting = (unsent > 11'd3) ? 2'd3 : unsent[1:0];

    // RECEIVER REQUEST STATE
    reg        discarding_q;
    reg [1:0]  request_number;
    reg        request_sent;
    reg [9:0]  request_timer;
    reg [4:0]  accepted_since;
    reg [6:0]  ack_timer;
    reg        urgent;

    assign discarding = discarding_q;

    wire       desc_writing;            // a new descriptor is on its way to the ring

    // RECEIVED RETRANSMIT CONTROL WORDS
    // The newest word waits while an earlier one is taken; acks are
    // cumulative and every word carries the whole state of the far end.
    reg        pending;
    reg [15:0] pending_fields;
    reg [2:0]  ack_state;
    reg [10:0] ack_value;
    reg        ack_request;
    reg [1:0]  ack_number;
    reg        ack_lookup;              // release point comes from the ring
    reg        ack_moves;               // the ack passes A, taken with the word
    reg        clear;                   // sequence state cleared, see RESTART below
    wire       apply_release;           // an ack moves A, see ACK, REQUEST AND RESTART
    reg        lookup_req;

    wire [10:0] field_ack     = pending_fields[15:5];
    wire        field_request = pending_fields[4];
    wire [1:0]  field_number  = pending_fields[3:2];
    wire        field_restart = pending_fields[1];
    wire        field_restack = pending_fields[0];

    // A word is taken only once the last admitted descriptor is in the ring,
    // so an ack of a burst still being copied never reads its old entry
    wire take_word = ack_state == ACK_IDLE && pending && active_q && !desc_writing && !clear;

    // A waiting request is replaced only by a word that carries a request or
    // a restart flag. A plain ack dropped here comes again within 1 us.
    wire keep_request = pending && field_request && !take_word
                     && !retx_fields[4] && !retx_fields[1] && !retx_fields[0];

    // Handshake of the taken word, as two four-phase handshakes
    reg        next_ack_out;
    reg [1:0]  next_initiator;
    always @* begin
        next_ack_out   = ack_out;
        next_initiator = initiator;
        if (field_restart && !ack_out)
            next_ack_out = 1'b1;
        else if (!field_restart && ack_out)
            next_ack_out = 1'b0;
        if (initiator == INIT_RAISED && field_restack)
            next_initiator = INIT_LOWERED;
        else if (initiator == INIT_LOWERED && !field_restack)
            next_initiator = INIT_IDLE;
    end

    wire still_handshake = next_initiator != INIT_IDLE || next_ack_out;
    wire flags_change    = take_word && (next_ack_out != ack_out
                                         || (next_initiator == INIT_LOWERED && initiator == INIT_RAISED));
    wire responder_clear = take_word && field_restart && !ack_out;
    wire resume          = take_word && handshake && !still_handshake;
    wire word_ack        = take_word && !still_handshake && !field_restart && !field_restack;

    // The window check of an ack runs in the cycle after its take, on the
    // distances from A registered at the take, which keeps the subtractions
    // off the ack state decision. An ack outside the window starts its
    // restart from that cycle.
    reg  [10:0] ack_offset;             // ack less A
    reg  [10:0] ack_span;               // N less A
    wire ack_in_window   = ack_offset <= ack_span;
    wire ack_outside     = ack_state == ACK_CHECK && !ack_in_window && !clear;

    // DESCRIPTOR READ PIPELINE
    // Stage rb copies the ring's read register into the fabric, so the block
    // RAM's clock-to-output does not precede the syndrome tree.
    wire [71:0] ring_q;
    reg         r1_pointer;
    reg         r1_ok;
    reg [10:0]  r1_seq;
    reg         rb_pointer;
    reg         rb_ok;
    reg [10:0]  rb_seq;
    reg [71:0]  rb_word;
    reg         r2_pointer;
    reg         r2_ok;
    reg [10:0]  r2_seq;
    reg [63:0]  r2_data;
    reg [7:0]   r2_syndrome;
    reg         d_pointer;
    reg         d_ok;
    reg [10:0]  d_seq;
    reg [63:0]  d_fields;
    reg         d_corrected;
    reg         d_fail;
    wire [7:0]  ring_syndrome;
    wire [63:0] ring_fixed;
    wire        ring_corrected;
    wire        ring_uncorrectable;

    wire [10:0] ring_seq = lookup_req ? ack_value : pointer;

    // Descriptor: start address, length, channel, SOP, EOP format, own number, packet ends before it
    wire [10:0] d_start     = d_fields[10:0];
    wire [5:0]  d_length    = d_fields[16:11];
    wire [4:0]  d_channel   = d_fields[21:17];
    wire        d_sop       = d_fields[22];
    wire [3:0]  d_eop       = d_fields[26:23];
    wire [10:0] d_eop_count = d_fields[48:38];
    wire        unused_fields = &{1'b0, d_fields[63:49], d_fields[37:27], d_start};

    // CLEAR OF THE SEQUENCE STATE
    wire        want          = enable && far_capable;
    wire        activate      = known && want && !active_q;
    // A fallback waits for the end of the burst in progress and then waits
    // for the far end to leave the retransmit format before sending again
    wire        leaving       = active_q && !want;
    wire        fall_back     = known && leaving && !in_burst;
    reg         fallback_wait;
    reg         failed_q;
    wire        plane_fail    = plane_failed && !failed_q && (active_q || fallback_wait);
    wire        start_fail;                             // uncorrectable descriptor at a burst start
    wire        lookup_fail   = ack_state == ACK_APPLY && ack_lookup && d_fail;
    wire        local_restart = activate || (active_q && (ack_outside || plane_fail || start_fail || lookup_fail));
    wire        drop_inactive = !active_q && (start_fail || plane_fail);
    wire        clear_now     = local_restart || responder_clear || fall_back || drop_inactive;

    // The sequence state is cleared in the cycle after its cause, which keeps
    // the wide fan-out of the clear off the ack and descriptor checks. The
    // causes above act once, and nothing in between can use the old window.
    reg         clear_failover;
    reg         clear_inactive;         // the receiver is not affected
    reg         clear_tail;             // the receiver stays for the far end's fallback
    reg         far_quiet;

    always @(posedge clk) begin
        clear          <= !window_rst && clear_now;
        clear_failover <= !window_rst && plane_fail;
        clear_inactive <= !window_rst && drop_inactive && !local_restart && !responder_clear && !fall_back;
        clear_tail     <= !window_rst && fall_back && !far_quiet;
    end

    // FALLBACK WAIT
    // The far end counts as fallen back once the link has been aligned for
    // 540 cycles with no retransmit control word from it. An unaligned link
    // shows nothing of the far end's format, so it starts the count again.
    // Until then the far end may still send in the retransmit format,
    // replays included, so the receiver keeps E and its discarding state
    // (rx_tail) and is cleared, with every open packet ended, only at that
    // cut. A far end quiet that long at this end's own fallback has nothing
    // left in flight, and the fallback's own clear is the cut. Bursts wait
    // for the cut and for 600 cycles from this end's fallback: the far end's
    // TX CDC FIFO can bring its last retransmit control word and our first
    // burst 41 cycles closer, and that burst must still reach the far end
    // after its own cut.
    // A core reset that takes the far end's bit as clear the first time
    // waits in the same way, with the cut still to come, because the far
    // end may have fallen back just before and may still run its tail.
    localparam [9:0] QUIET_TIME = 10'd540;   // six ack intervals
    localparam [9:0] WAIT_TIME  = 10'd600;   // quiet time and the TX CDC FIFO's 0.46 us
    reg [9:0] quiet_count;                   // aligned cycles since the far end's last retransmit control word
    reg [9:0] fallback_age;                  // cycles since this end's fallback
    reg       fallback_aged;
    reg       tail_cut;                      // receiver leaves the retransmit format
    reg       cut_due;                       // open packets still to be ended at the cut
    wire      reset_wait = !known && far_valid && steady_count == STEADY_TIME && !(enable && far_retransmit);
    wire      wait_start = fall_back || reset_wait;

    always @(posedge clk)
        if (window_rst) begin
            quiet_count   <= 10'd0;
            far_quiet     <= 1'b0;
            fallback_age  <= 10'd0;
            fallback_aged <= 1'b0;
            fallback_wait <= 1'b0;
            rx_tail       <= 1'b0;
            tail_cut      <= 1'b0;
            cut_due       <= 1'b0;
        end else begin
            if (retx_valid || !rx_aligned) begin
                quiet_count <= 10'd0;
                far_quiet   <= 1'b0;
            end else if (!far_quiet) begin
                quiet_count <= quiet_count + 10'd1;
                far_quiet   <= quiet_count == QUIET_TIME - 10'd1;
            end

            if (wait_start) begin
                fallback_age  <= 10'd0;
                fallback_aged <= 1'b0;
            end else if (!fallback_aged) begin
                fallback_age  <= fallback_age + 10'd1;
                fallback_aged <= fallback_age == WAIT_TIME - 10'd1;
            end

            if (wait_start)
                fallback_wait <= 1'b1;
            else if (active_q || (far_quiet && fallback_aged))
                fallback_wait <= 1'b0;

            // An activation clears both directions and ends the tail
            tail_cut <= cut_due && far_quiet && !activate;
            if (wait_start)
                cut_due <= !far_quiet;
            else if (far_quiet || activate)
                cut_due <= 1'b0;
            if (fall_back)
                rx_tail <= !far_quiet;
            else if (far_quiet || activate)
                rx_tail <= 1'b0;
        end

    // The receiver's clear: every clear but those that leave it as it is,
    // and the cut that ends the tail
    wire rx_clear = (clear && !clear_inactive && !clear_tail) || tail_cut;

    assign seq_clear = rx_clear;
    assign abort_all = rx_clear;

    always @(posedge clk)
        failed_q <= !window_rst && plane_failed;

    // ADMISSION INTO THE REPLAY BUFFER
    // The head of the prefetch queue and its truncation bit are registered,
    // which takes the queue's LUT RAM and the channel select out of the
    // admission cycle. No burst is admitted in the cycle after a pop or a
    // clear, the only cycles in which these copies can be stale.
    reg  [31:0] admit_open;             // channel's packet partly admitted
    reg  [31:0] truncating;             // rest of the channel's packet is dropped
    reg         head_ready;
    reg  [15:0] head_word;
    reg         head_truncated;
    reg         head_moved;             // port left the plane
    reg         cleared;

    always @(posedge clk) begin
        head_ready     <= !window_rst && head_valid;
        head_word      <= head_entry;
        head_truncated <= truncating[head_entry[15:11]] && !head_entry[10];
        head_moved     <= !port_here[head_entry[15:14]];
        cleared        <= !window_rst && clear;
    end

    wire [4:0]  head_channel = head_word[15:11];
    wire        head_sop     = head_word[10];
    wire        head_eop     = head_word[9];
    wire [2:0]  head_bytes   = head_word[8:6];
    wire [5:0]  head_length  = head_word[5:0];

    wire        drop_head = head_truncated || head_moved;
    wire        admit     = copy_pop && !drop_head;

    reg  [5:0]  copy_left;              // words still to read from the prefetch buffer
    reg         copy_void;              // the copy belongs to a dropped window
    reg  [WORD_ADDR-1:0] copy_addr;

    // The space and window checks use registered counts. Two bursts are never
    // admitted in consecutive cycles, so each check sees every earlier
    // admission, and an ack can only make it late to see more room.
    reg                 popped;
    reg                 window_room;
    reg                 ring_room;
    reg [WORD_ADDR:0]   free_words;

    always @(posedge clk) begin
        popped      <= copy_pop;
        window_room <= outstanding < MAX_OUTSTANDING;
        ring_room   <= outstanding < RING_LIMIT;
        free_words  <= WORDS - used;
    end

    // WINDOW LIMIT
    // The window, the words written and not yet acked, has a limit of its
    // own below the buffer's size. The deep limit applies only while the far
    // end advertises the deep-window bit, and it is raised only when the
    // sequence state is cleared, with the window empty. A far end that stops
    // advertising lowers it at once.
    reg                 window_deep;
    reg  [10:0]         window_free;
    wire [10:0]         window_limit = window_deep ? DEEP_LIMIT : PLAIN_LIMIT;
    wire [11:0]         used_wide    = {{(11-WORD_ADDR){1'b0}}, used};

    always @(posedge clk) begin
        if (window_rst || !far_deep_taken || WINDOW_WORDS <= 1024)
            window_deep <= 1'b0;
        else if (clear)
            window_deep <= 1'b1;
        window_free <= (used_wide > {1'b0, window_limit}) ? 11'd0 : window_limit - used_wide[10:0];
    end

    wire in_window = !LIMITED || !active_q || {5'd0, head_length} <= window_free;
    wire fits      = {{(WORD_ADDR-5){1'b0}}, head_length} <= free_words && in_window;
    wire room = active_q ? (!leaving && !handshake && !hold && window_room) : 1'b1;

    // A dropped burst writes nothing, so it needs no room and goes also
    // during the restart handshake that a failover starts
    assign copy_pop  = head_ready && known && copy_left <= 6'd1 && !popped && !cleared && !clear && !window_rst
                    && (drop_head || (room && ring_room && fits && ack_state == ACK_IDLE && !pending));
    assign copy_read = copy_pop || copy_left > 6'd1;

    // Copy stage 1: prefetch word on copy_data; stage B: fabric copy of the
    // word; stage 2: word and check bits to the buffer. Stage B keeps the
    // prefetch block RAM's clock-to-output off the check-bit tree.
    reg                 c1_valid;
    reg                 c1_void;
    reg [WORD_ADDR-1:0] c1_addr;
    reg                 cb_valid;
    reg [WORD_ADDR-1:0] cb_addr;
    reg [63:0]          cb_word;
    reg                 c2_valid;
    reg [WORD_ADDR-1:0] c2_addr;
    reg [71:0]          c2_word;
    wire [7:0]          copy_check;
    reg  [1:0]          inject_data;    // one or two bits of the next buffer word
    reg  [1:0]          inject_desc;    // one or two bits of the next descriptor

    secded_code copy_code (.data(cb_word), .check_in(8'd0), .check_out(copy_check));

    wire [71:0] copy_flip = inject_data[1] ? 72'h3 : inject_data[0] ? 72'h1 : 72'h0;

    always @(posedge clk)
        if (memory_rst) begin
            copy_left <= 6'd0;
            copy_void <= 1'b0;
            copy_addr <= {WORD_ADDR{1'b0}};
            c1_valid  <= 1'b0;
            c1_void   <= 1'b0;
            c1_addr   <= {WORD_ADDR{1'b0}};
            cb_valid  <= 1'b0;
            cb_addr   <= {WORD_ADDR{1'b0}};
            cb_word   <= 64'd0;
            c2_valid  <= 1'b0;
            c2_addr   <= {WORD_ADDR{1'b0}};
            c2_word   <= 72'd0;
        end else begin
            if (copy_pop) begin
                copy_left <= head_length;
                copy_void <= drop_head;
                copy_addr <= word_add(write_addr, 7'd1);
            end else if (copy_left != 6'd0) begin
                copy_left <= copy_left - 6'd1;
                if (copy_left > 6'd1)
                    copy_addr <= word_add(copy_addr, 7'd1);
                if (clear)
                    copy_void <= 1'b1;
            end
            c1_valid <= copy_read;
            c1_void  <= copy_pop ? drop_head : (copy_void || clear);
            c1_addr  <= copy_pop ? write_addr : copy_addr;
            cb_valid <= c1_valid && !c1_void && !clear;
            cb_addr  <= c1_addr;
            cb_word  <= copy_data;
            c2_valid <= cb_valid && !clear;
            c2_addr  <= cb_addr;
            c2_word  <= {copy_check, cb_word} ^ copy_flip;
        end

    wire buffer_write = c2_valid;

    // Descriptor of a new burst, written with the burst's first word
    reg         w1_valid;
    reg [63:0]  w1_fields;
    reg [8:0]   w1_index;
    reg         wb_valid;
    reg [63:0]  wb_fields;
    reg [8:0]   wb_index;
    reg         w2_valid;
    reg [71:0]  w2_word;
    reg [8:0]   w2_index;
    wire [7:0]  desc_check;
    wire [71:0] desc_flip = inject_desc[1] ? 72'h3 : inject_desc[0] ? 72'h1 : 72'h0;

    secded_code desc_code (.data(wb_fields), .check_in(8'd0), .check_out(desc_check));

    assign desc_writing = w1_valid || wb_valid || w2_valid;

    always @(posedge clk)
        if (memory_rst) begin
            w1_valid  <= 1'b0;
            w1_fields <= 64'd0;
            w1_index  <= 9'd0;
            wb_valid  <= 1'b0;
            wb_fields <= 64'd0;
            wb_index  <= 9'd0;
            w2_valid  <= 1'b0;
            w2_word   <= 72'd0;
            w2_index  <= 9'd0;
        end else begin
            w1_valid  <= admit;
            w1_fields <= {15'd0, eop_total, next_seq, head_eop ? {1'b1, head_bytes} : 4'b0000,
                          head_sop, head_channel, head_length,
                          {{(11-WORD_ADDR){1'b0}}, write_addr}};
            w1_index  <= next_seq[8:0];
            wb_valid  <= w1_valid && !clear;
            wb_fields <= w1_fields;
            wb_index  <= w1_index;
            w2_valid  <= wb_valid && !clear;
            w2_word   <= {desc_check, wb_fields} ^ desc_flip;
            w2_index  <= wb_index;
        end

    // ECC test injection
    always @(posedge clk)
        if (memory_rst) begin
            inject_data <= 2'd0;
            inject_desc <= 2'd0;
        end else begin
            if (ecc_inject[1:0] != 2'd0)
                inject_data <= ecc_inject[1:0];
            else if (cb_valid)
                inject_data <= 2'd0;
            if (ecc_inject[3:2] != 2'd0)
                inject_desc <= ecc_inject[3:2];
            else if (wb_valid)
                inject_desc <= 2'd0;
        end

    // MEMORIES
    wire [71:0] buffer_q;
    reg  [WORD_ADDR-1:0] read_addr;

    retx_memory #(.WIDTH(72), .DEPTH(REPLAY_WORDS), .ADDR(WORD_ADDR)) buffer (
        .clk     (clk),
        .wr_en   (buffer_write),
        .wr_addr (c2_addr),
        .wr_data (c2_word),
        .rd_en   (advance),
        .rd_addr (read_addr),
        .rd_data (buffer_q)
    );

    retx_memory #(.WIDTH(72), .DEPTH(512), .ADDR(9)) ring (
        .clk     (clk),
        .wr_en   (w2_valid),
        .wr_addr (w2_index),
        .wr_data (w2_word),
        .rd_en   (1'b1),
        .rd_addr (ring_seq[8:0]),
        .rd_data (ring_q)
    );

    secded_code ring_code (.data(rb_word[63:0]), .check_in(rb_word[71:64]), .check_out(ring_syndrome));

    secded_correct ring_correct (
        .data          (r2_data),
        .syndrome      (r2_syndrome),
        .data_out      (ring_fixed),
        .corrected     (ring_corrected),
        .uncorrectable (ring_uncorrectable)
    );

    // A descriptor counts only when it was read after it was written. The
    // burst may start while its copy is still running: the copy writes one
    // word per cycle without a stall, and the first data word is read at
    // least five cycles after its write, so a read never overtakes the copy.
    wire pointer_written = (pointer - base) < (described - base);

    always @(posedge clk)
        if (memory_rst || clear) begin
            r1_pointer  <= 1'b0;
            r1_ok       <= 1'b0;
            r1_seq      <= 11'd0;
            rb_pointer  <= 1'b0;
            rb_ok       <= 1'b0;
            rb_seq      <= 11'd0;
            rb_word     <= 72'd0;
            r2_pointer  <= 1'b0;
            r2_ok       <= 1'b0;
            r2_seq      <= 11'd0;
            r2_data     <= 64'd0;
            r2_syndrome <= 8'd0;
            d_pointer   <= 1'b0;
            d_ok        <= 1'b0;
            d_seq       <= 11'd0;
            d_fields    <= 64'd0;
            d_corrected <= 1'b0;
            d_fail      <= 1'b0;
        end else begin
            r1_pointer  <= !lookup_req;
            r1_ok       <= lookup_req || pointer_written;
            r1_seq      <= ring_seq;
            rb_pointer  <= r1_pointer;
            rb_ok       <= r1_ok;
            rb_seq      <= r1_seq;
            rb_word     <= ring_q;
            r2_pointer  <= rb_pointer;
            r2_ok       <= rb_ok;
            r2_seq      <= rb_seq;
            r2_data     <= rb_word[63:0];
            r2_syndrome <= ring_syndrome;
            d_pointer   <= r2_pointer;
            d_ok        <= r2_ok;
            d_seq       <= r2_seq;
            d_fields    <= ring_fixed;
            d_corrected <= ring_corrected;
            d_fail      <= ring_uncorrectable || ring_fixed[37:27] != r2_seq;
        end

    // TRANSMIT POINTER
    reg [10:0] current_seq;
    reg [WORD_ADDR-1:0] current_end;
    reg [5:0]  current_length;
    reg [5:0]  words_left;
    reg [3:0]  current_eop;
    reg        need_end;
    reg [3:0]  pending_eop;
    reg        calendar;                // entry of the next burst or idle control word
    reg        cut_pending;
    reg        honour_pending;
    reg [10:0] honour_seq;

    // An ack that covers the burst being sent, or passes the pointer, acts
    // through these registers one cycle after A moves. A burst that starts
    // in the cycle of the ack is judged by the pointer it starts from.
    reg        ack_cut;
    reg        ack_jump;
    reg [10:0] jump_seq;

    // Nothing sent from the requested burst on: bursts still waiting in the
    // buffer go out as they are, and no hold follows
    wire empty_replay = ack_value == sent_top;
    wire cut_now   = in_burst && (cut_pending || honour_pending || ack_cut);
    wire due       = active_q && (urgent || accepted_since >= 5'd16 || ack_timer >= ACK_INTERVAL - 7'd1);
    // No burst starts in the cycle a request for sent_top is applied, so the
    // empty-replay check never misses a burst starting then
    wire may_start = known && (!active_q || !handshake) && !ack_jump && !honour_pending
                  && !leaving && !fallback_wait && !(ack_state == ACK_APPLY && ack_request && empty_replay)
                  && pointer != described && d_pointer && d_ok && d_seq == pointer;

    reg [15:0] xon_field;
    integer k;

    always @* begin
        for (k = 0; k < 16; k = k + 1)
            xon_field[15 - k] = xon_send[k + 16 * calendar];
    end

    // Slot chosen for this cycle
    wire slot_cut   = cut_now;
    wire slot_data  = in_burst && !cut_now;
    wire slot_close = !in_burst && need_end && due;
    wire slot_retx  = !in_burst && !need_end && due;
    wire slot_burst = !in_burst && !slot_close && !slot_retx;
    wire starting   = advance && slot_burst && may_start && !d_fail && !clear;
    // A replay start moves the pointer at once, then waits for its descriptor
    wire wait_wanted = lanes_supplied && (bursts_coming || pointer != next_seq) && !honour_pending;

    // SLOT BLOCKED A CYCLE AHEAD
    // The next cycle's due and startability are taken from terms that are
    // sure to hold then. Where a term may change, the guess leans to
    // blocked, which costs one held cycle and never an idle control word.
    // The few cycles where it can lean the other way are listed in the
    // design notes (Transmit pointer wait).
    reg         slot_blocked;
    wire        retx_sent      = advance && slot_retx;
    wire        burst_next     = advance ? (slot_data && words_left != 6'd1) || starting : in_burst;
    wire        due_next       = active_q && !retx_sent
                              && (urgent || accepted_since >= 5'd16 || ack_timer >= ACK_INTERVAL - 7'd2);
    wire [10:0] described_next = described + {10'd0, w2_valid};
    wire        start_next     = known && (!active_q || !handshake) && !ack_jump && !honour_pending
                              && !leaving && !fallback_wait && !clear
                              && !(ack_state == ACK_APPLY && ack_moves)
                              && !((ack_state == ACK_CHECK || ack_state == ACK_WAIT3) && ack_request && empty_replay)
                              && pointer != described_next && r2_pointer && r2_ok && r2_seq == pointer;

    always @(posedge clk)
        if (pointer_rst)
            slot_blocked <= 1'b0;
        else
            slot_blocked <= !burst_next && !due_next && !start_next;

    assign idle_wait = wait_wanted && slot_blocked;
    assign start_fail = advance && slot_burst && may_start && d_fail && !clear;

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
    // REGISTERED WAIT AGAINST THE PRESENT SLOT
    // The guess may miss a stuck slot only in the cycle where a term of
    // may_start changes by itself: the capability falls, a handshake,
    // leave or fallback starts, the format changes, or the state is cleared.
    reg     check_known;
    reg     check_handshake;
    reg     check_leaving;
    reg     check_fallback;
    reg     check_active;
    integer check_held;                 // held cycles the present slot could have moved in

    wire slot_stuck = slot_burst && !may_start;
    wire check_changed = (check_known && !known) || (!check_handshake && handshake)
                      || (!check_leaving && leaving) || (!check_fallback && fallback_wait)
                      || check_active != active_q || clear;

    always @(posedge clk) begin
        check_known     <= known;
        check_handshake <= handshake;
        check_leaving   <= leaving;
        check_fallback  <= fallback_wait;
        check_active    <= active_q;
        if (pointer_rst)
            check_held <= 0;
        else if (tx_ready && wait_wanted) begin
            if (slot_stuck && !slot_blocked && !check_changed)
                $error("retx_link %m: slot stuck while slot_blocked is clear, an idle control word at the low mark");
            if (!slot_stuck && slot_blocked)
                check_held <= check_held + 1;
        end
    end

    final
        $display("retx_link %m: %0d cycles held by slot_blocked where the present slot could move", check_held);
`end_keywords
`endif

    wire [3:0]  slot_eop   = slot_cut ? 4'b0010 : need_end ? pending_eop : 4'b0000;
    wire [10:0] start_seq  = active_q ? pointer : 11'd0;
    wire [39:0] burst_high = {1'b1, starting, starting & d_sop, slot_eop, ~calendar, xon_field,
                              starting ? start_seq[10:8] : 3'b000, starting ? d_channel : 5'd0,
                              starting ? start_seq[7:0] : 8'h00};
    wire [39:0] retx_high  = {6'b010010, handshake ? 11'd0 : expected, discarding_q && !handshake,
                              request_number, initiator == INIT_DRAIN || initiator == INIT_RAISED, ack_out,
                              honoured_number, 16'd0};

    // The shipping format frees each burst once it has been read out
    wire self_release = !active_q && advance && slot_data && words_left == 6'd1;

    reg [1:0]  s1_kind;
    reg [39:0] s1_high;
    reg        s1_ends;                 // control word ends a burst with an EOP that ECC may turn to error

    always @(posedge clk)
        if (pointer_rst) begin
            in_burst       <= 1'b0;
            current_seq    <= 11'd0;
            current_end    <= {WORD_ADDR{1'b0}};
            current_length <= 6'd0;
            words_left     <= 6'd0;
            current_eop    <= 4'd0;
            need_end       <= 1'b0;
            pending_eop    <= 4'd0;
            calendar       <= 1'b1;
            read_addr      <= {WORD_ADDR{1'b0}};
            s1_kind        <= KIND_BURST;
            s1_high        <= IDLE_ENTRY0[63:24];
            s1_ends        <= 1'b0;
            burst_start    <= 1'b0;
        end else begin
            burst_start <= starting;
            if (advance) begin
                s1_ends <= 1'b0;
                if (slot_cut) begin
                    in_burst <= 1'b0;
                    need_end <= 1'b0;
                    s1_kind  <= KIND_BURST;
                    s1_high  <= burst_high;
                    calendar <= ~calendar;
                end else if (slot_data) begin
                    read_addr  <= word_add(read_addr, 7'd1);
                    words_left <= words_left - 6'd1;
                    if (words_left == 6'd1) begin
                        in_burst    <= 1'b0;
                        need_end    <= 1'b1;
                        pending_eop <= current_eop;
                    end
                    s1_kind <= KIND_DATA;
                end else if (slot_retx) begin
                    s1_kind <= KIND_RETX;
                    s1_high <= retx_high;
                end else begin
                    need_end <= 1'b0;
                    s1_kind  <= KIND_BURST;
                    s1_high  <= burst_high;
                    s1_ends  <= need_end;
                    calendar <= ~calendar;
                    if (starting) begin
                        in_burst       <= 1'b1;
                        current_seq    <= pointer;
                        current_end    <= word_add(d_start[WORD_ADDR-1:0], {1'b0, d_length});
                        current_length <= d_length;
                        words_left     <= d_length;
                        current_eop    <= d_eop;
                        read_addr      <= d_start[WORD_ADDR-1:0];
                    end
                end
            end
        end

    // The first data word is read in the slot after its control word, from
    // the start address loaded there
    always @(posedge clk)
        if (pointer_rst || clear)
            cut_pending <= clear && in_burst;
        else if (advance && slot_cut)
            cut_pending <= 1'b0;

    always @(posedge clk)
        if (pointer_rst || clear) begin
            ack_cut  <= 1'b0;
            ack_jump <= 1'b0;
            jump_seq <= 11'd0;
        end else if (apply_release) begin
            ack_cut  <= ack_cut || (in_burst && (current_seq - base) < (ack_value - base))
                     || (starting && (pointer - base) < (ack_value - base));
            ack_jump <= (pointer - base) < (ack_value - base);
            jump_seq <= ack_value;
        end else begin
            if (advance)
                ack_cut <= 1'b0;
            ack_jump <= 1'b0;
        end

    // WORD PIPELINE
    // Stage 1 is the buffer's read register, stage SB a fabric copy of it,
    // stage 2 the syndrome, stage 3 the corrected word, then CRC24 into
    // tx_word. Stage SB keeps the block RAM's slow clock-to-output off the
    // syndrome tree.
    reg [1:0]  sb_kind;
    reg [39:0] sb_high;
    reg        sb_ends;
    reg [71:0] sb_word;
    reg        s2_data;
    reg        s2_control;
    reg        s2_ends;
    reg [39:0] s2_high;
    reg [63:0] s2_word;
    reg [7:0]  s2_syndrome;
    reg        p_control;
    reg [63:0] p_word;
    reg        ecc_failed;              // an uncorrectable word in the burst being sent
    reg [23:0] crc_state;
    wire [23:0] crc_next;
    wire [23:0] reset_crc;
    wire [7:0]  buffer_syndrome;
    wire [63:0] buffer_fixed;
    wire        buffer_corrected;
    wire        buffer_uncorrectable;

    secded_code buffer_code (.data(sb_word[63:0]), .check_in(sb_word[71:64]), .check_out(buffer_syndrome));

    secded_correct buffer_correct (
        .data          (s2_word),
        .syndrome      (s2_syndrome),
        .data_out      (buffer_fixed),
        .corrected     (buffer_corrected),
        .uncorrectable (buffer_uncorrectable)
    );

    crc24 reset_word_crc (.crc_in(CRC_INIT), .data(IDLE_ENTRY0), .crc_out(reset_crc));
    crc24 word_crc (.crc_in(crc_state), .data(p_word), .crc_out(crc_next));

    wire ecc_corrected_word = advance && s2_data && buffer_corrected;
    wire ecc_failed_word    = advance && s2_data && buffer_uncorrectable;
    // A control word never shares stage 2 with a data word, so only the
    // registered flag can end its burst with the error code
    wire [3:0] s2_eop       = (s2_ends && ecc_failed) ? 4'b0001 : s2_high[36:33];

    always @(posedge clk)
        if (pointer_rst) begin
            sb_kind     <= KIND_BURST;
            sb_high     <= IDLE_ENTRY1[63:24];
            sb_ends     <= 1'b0;
            sb_word     <= 72'd0;
            s2_data     <= 1'b0;
            s2_control  <= 1'b1;
            s2_ends     <= 1'b0;
            s2_high     <= IDLE_ENTRY0[63:24];
            s2_word     <= 64'd0;
            s2_syndrome <= 8'd0;
            p_control   <= 1'b1;
            p_word      <= IDLE_ENTRY1;
            ecc_failed  <= 1'b0;
            crc_state   <= CRC_INIT;
            tx_word     <= {1'b1, IDLE_ENTRY0[63:24], ~reset_crc};
        end else if (advance) begin
            sb_kind     <= s1_kind;
            sb_high     <= s1_high;
            sb_ends     <= s1_ends;
            sb_word     <= buffer_q;

            s2_data     <= sb_kind == KIND_DATA;
            s2_control  <= sb_kind != KIND_DATA;
            s2_ends     <= sb_ends;
            s2_high     <= sb_high;
            s2_word     <= sb_word[63:0];
            s2_syndrome <= buffer_syndrome;

            p_control   <= s2_control;
            p_word      <= s2_control ? {s2_high[39:37], s2_eop, s2_high[32:0], 24'h000000} : buffer_fixed;
            if (s2_control && s2_high[39])
                ecc_failed <= 1'b0;
            else if (ecc_failed_word)
                ecc_failed <= 1'b1;

            crc_state   <= p_control ? CRC_INIT : crc_next;
            tx_word     <= p_control ? {1'b1, p_word[63:24], ~crc_next} : {1'b0, p_word};
        end

    // ACK, REQUEST AND RESTART
    wire        release_all  = field_ack == next_seq;
    wire [10:0] apply_base   = ack_value;
    wire [WORD_ADDR-1:0] apply_free = ack_lookup ? d_start[WORD_ADDR-1:0] : write_addr;
    wire [10:0] apply_eop    = ack_lookup ? d_eop_count : eop_total;
    wire        apply_moves  = ack_state == ACK_APPLY && !(ack_lookup && d_fail) && !clear;
    assign      apply_release = apply_moves && ack_moves;
    wire        honour       = apply_moves && ack_request && honoured_number != ack_number;
    wire        honour_passed = apply_release && honour_pending && (honour_seq - base) < (ack_value - base);
    wire [WORD_ADDR:0] apply_freed = (ack_lookup ? word_distance(free_addr, apply_free) : used);

    // Words freed by an ack leave the used count one cycle after A moves,
    // which keeps the ring read out of the count's adders, and so do the
    // words of the shipping format's release, which keeps the transmit
    // pointer out of them. The two never meet, because an ack moves A only
    // while retransmission is active. A late release only makes the space
    // check more cautious. Admission selects last, because it arrives late.
    reg  [WORD_ADDR:0] released;
    wire [WORD_ADDR:0] used_released = used - released;

    wire new_request_fault = rx_fault || seq_gap;
    wire align_rise        = rx_aligned && !aligned_q;
    wire timeout           = discarding_q && request_sent && rx_aligned && request_timer >= REQUEST_TIMEOUT - 10'd1;
    wire new_request       = !clear && active_q
                          && (resume || (!handshake && ((new_request_fault && !discarding_q) || align_rise || timeout)));

    always @(posedge clk)
        if (window_rst) begin
            active_q        <= 1'b0;
            initiator       <= INIT_IDLE;
            ack_out         <= 1'b0;
            since_reset     <= 10'd0;
            base            <= 11'd0;
            next_seq        <= 11'd0;
            described       <= 11'd0;
            pointer         <= 11'd0;
            sent_top        <= 11'd0;
            write_addr      <= {WORD_ADDR{1'b0}};
            free_addr       <= {WORD_ADDR{1'b0}};
            used            <= {(WORD_ADDR+1){1'b0}};
            eop_total       <= 11'd0;
            eop_base        <= 11'd0;
            hold            <= 1'b0;
            hold_seq        <= 11'd0;
            honoured_number <= 2'd0;
            honour_pending  <= 1'b0;
            honour_seq      <= 11'd0;
            pending         <= 1'b0;
            pending_fields  <= 16'd0;
            ack_state       <= ACK_IDLE;
            ack_value       <= 11'd0;
            ack_request     <= 1'b0;
            ack_number      <= 2'd0;
            ack_lookup      <= 1'b0;
            ack_moves       <= 1'b0;
            ack_offset      <= 11'd0;
            ack_span        <= 11'd0;
            released        <= {(WORD_ADDR+1){1'b0}};
            lookup_req      <= 1'b0;
        end else begin
            if (since_reset != DRAIN_TIME)
                since_reset <= since_reset + 10'd1;

            // received words
            if (retx_valid && active_q && !keep_request) begin
                pending        <= 1'b1;
                pending_fields <= retx_fields;
            end else if (take_word) begin
                pending        <= 1'b0;
            end

            lookup_req <= 1'b0;
            case (ack_state)
                ACK_IDLE:
                    if (take_word) begin
                        ack_out   <= next_ack_out;
                        initiator <= next_initiator;
                        ack_value   <= field_ack;
                        ack_request <= field_request;
                        ack_number  <= field_number;
                        ack_moves   <= field_ack != base;
                        ack_lookup  <= !release_all && field_ack != base;
                        ack_offset  <= field_ack - base;
                        ack_span    <= sent_span;
                        // The ring read of a lookup starts with the check
                        // and is dropped if the ack lies outside
                        if (word_ack) begin
                            ack_state  <= ACK_CHECK;
                            lookup_req <= !release_all && field_ack != base;
                        end
                    end
                ACK_CHECK:
                    if (!ack_in_window)
                        ack_state <= ACK_IDLE;
                    else if (ack_lookup)
                        ack_state <= ACK_WAIT1;
                    else
                        ack_state <= ACK_APPLY;
                ACK_WAIT1:  ack_state <= ACK_WAIT2;
                ACK_WAIT2:  ack_state <= ACK_WAIT3;
                ACK_WAIT3:  ack_state <= ACK_APPLY;
                default:    ack_state <= ACK_IDLE;
            endcase

            // The lookup result reaches d_* four cycles after lookup_req
            if (apply_release) begin
                base      <= apply_base;
                free_addr <= apply_free;
                eop_base  <= apply_eop;
            end
            if (apply_moves) begin
                hold <= (hold && (hold_seq - apply_base) < (next_seq - apply_base)) || (honour && !empty_replay);
                if (honour) begin
                    honoured_number <= ack_number;
                    if (!empty_replay) begin
                        hold_seq       <= ack_value;
                        honour_pending <= 1'b1;
                        honour_seq     <= ack_value;
                    end
                end else if (honour_passed) begin
                    honour_seq <= ack_value;
                end
            end

            // transmit pointer, whose replay start waits out an ack applied in this cycle
            if (advance && !in_burst && honour_pending && ack_state != ACK_APPLY) begin
                pointer        <= honour_seq;
                honour_pending <= 1'b0;
            end else if (advance && slot_cut && honour_pending && ack_state != ACK_APPLY) begin
                pointer        <= honour_seq;
                honour_pending <= 1'b0;
            end else if (ack_jump) begin
                pointer <= jump_seq;
            end else if (starting) begin
                pointer <= pointer + 11'd1;
                if (pointer == sent_top)
                    sent_top <= pointer + 11'd1;
            end

            // admission and writing
            if (admit) begin
                next_seq   <= next_seq + 11'd1;
                write_addr <= word_add(write_addr, {1'b0, head_length});
                if (head_eop)
                    eop_total <= eop_total + 11'd1;
            end
            if (w2_valid)
                described <= described + 11'd1;

            released <= apply_release ? apply_freed
                      : (self_release && !clear) ? {{(WORD_ADDR-5){1'b0}}, current_length}
                      : {(WORD_ADDR+1){1'b0}};
            used <= admit ? used_released + {{(WORD_ADDR-5){1'b0}}, head_length} : used_released;
            if (self_release) begin
                base      <= current_seq + 11'd1;
                free_addr <= current_end;
                if (current_eop != 4'b0000)
                    eop_base <= eop_base + 11'd1;
            end

            // format
            if (activate)
                active_q <= 1'b1;
            else if (fall_back)
                active_q <= 1'b0;

            if (local_restart) begin
                initiator <= (since_reset != DRAIN_TIME) ? INIT_DRAIN : INIT_RAISED;
            end else if (initiator == INIT_DRAIN && since_reset == DRAIN_TIME) begin
                initiator <= INIT_RAISED;
            end
            if (fall_back) begin
                initiator <= INIT_IDLE;
                ack_out   <= 1'b0;
            end

            if (clear) begin
                base            <= 11'd0;
                next_seq        <= 11'd0;
                described       <= 11'd0;
                pointer         <= 11'd0;
                sent_top        <= 11'd0;
                write_addr      <= {WORD_ADDR{1'b0}};
                free_addr       <= {WORD_ADDR{1'b0}};
                used            <= {(WORD_ADDR+1){1'b0}};
                eop_total       <= 11'd0;
                eop_base        <= 11'd0;
                hold            <= 1'b0;
                honoured_number <= 2'd0;
                honour_pending  <= 1'b0;
                ack_state       <= ACK_IDLE;
            end
        end

    // RECEIVER REQUESTS
    always @(posedge clk)
        if (request_rst) begin
            discarding_q    <= 1'b0;
            request_number  <= 2'd0;
            request_sent    <= 1'b0;
            request_timer   <= 10'd0;
            accepted_since  <= 5'd0;
            ack_timer       <= 7'd0;
            urgent          <= 1'b0;
        end else begin
            if (request_sent && rx_aligned && request_timer != 10'h3FF)
                request_timer <= request_timer + 10'd1;
            if (advance && slot_retx) begin
                urgent         <= 1'b0;
                accepted_since <= 5'd0;
                ack_timer      <= 7'd0;
                if (discarding_q && !handshake && !request_sent) begin
                    request_sent  <= 1'b1;
                    request_timer <= 10'd0;
                end
            end else begin
                if (ack_timer != 7'h7F)
                    ack_timer <= ack_timer + 7'd1;
                if (burst_accepted && active_q && accepted_since != 5'd16)
                    accepted_since <= accepted_since + 5'd1;
            end
            if (new_request || local_restart || flags_change)
                urgent <= 1'b1;
            if (new_request) begin
                discarding_q   <= 1'b1;
                request_number <= request_number + 2'd1;
                request_sent   <= 1'b0;
            end else if (burst_accepted && rx_format) begin
                discarding_q   <= 1'b0;
                request_sent   <= 1'b0;
            end

            if (clear)
                accepted_since <= 5'd0;
            if (rx_clear) begin
                discarding_q   <= 1'b0;
                request_number <= 2'd0;
                request_sent   <= 1'b0;
            end
        end

    // REPLAY WATCH
    // A replay starts at burst E once the far end honours a request, so a
    // request made on a receive error, a return of alignment or a resume is
    // watched until E is accepted or the far end is seen to have heard it
    // with no loss. A renewal after a clean answer is not watched, since a
    // replay that it starts follows a cut. Once a burst numbered from E on
    // shows that the far end has sent burst E, the watch lasts until E is
    // accepted (replay_owed), because the far end replays E only when it
    // hears a request.
    // The far end returns the number of the last request it honoured. A
    // change of that number to ours shows that it heard our request, and a
    // replay that it started then follows within the echo margin. A stale
    // match after three lost renewals is never a change, and the far end
    // takes that request as a repeat.
    // An answer to the request four back, which carries our number too, can
    // still arrive for one answer time after the request three back took
    // over, so no answer is taken as heard before then. A far end that heard
    // none of our later requests also keeps sending that number, so a change
    // counts only between two words with no receive error or outage between
    // them.
    localparam [6:0] ECHO_MARGIN = 7'd96;       // 1.07 us
    localparam [9:0] ANSWER_TIME = 10'd704;     // 7.82 us, below REQUEST_TIMEOUT
    reg  answer_wait;                   // watched request not yet answered
    reg  loss_seen;                     // receive error or cut since the watched request
    reg  replay_doubt;
    reg  replay_owed;                   // burst E sent and not yet accepted
    reg  [1:0] far_answered;            // answered number of the far end's last word
    reg        far_known;               // and no word lost since it
    reg  heard;                         // far end honoured our present request
    reg  [6:0] heard_time;              // aligned cycles since it was heard
    reg  [9:0] age_zero;                // cycles since the present request
    reg  [9:0] age_one;                 // and since the requests one, two and three back
    reg  [9:0] age_two;
    reg  [9:0] age_three;

    wire far_word      = retx_valid && active_q && !handshake && !retx_fields[1] && !retx_fields[0];
    wire word_loss     = rx_fault || seq_gap || !rx_aligned;
    wire echo          = far_word && !word_loss && far_known && retx_answered == request_number
                      && far_answered != request_number && age_three == ANSWER_TIME;
    wire answered      = request_sent && heard && heard_time == ECHO_MARGIN;
    wire loss          = rx_format && (rx_fault || seq_gap || cut_burst);
    wire renewal       = timeout && !align_rise && !resume;
    wire answer_next   = new_request ? !renewal || answer_wait || loss_seen || loss
                       : answer_wait && !answered;
    wire loss_next     = !new_request && (loss_seen || (loss && discarding_q));
    wire watch_ends    = rx_clear || (!new_request && burst_accepted && rx_format);

    // After a clear the far end has recorded request number 0
    always @(posedge clk)
        if (request_rst || rx_clear) begin
            far_answered <= 2'd0;
            far_known    <= 1'b1;
            heard        <= 1'b0;
        end else begin
            if (far_word)
                far_answered <= retx_answered;
            if (word_loss)
                far_known <= 1'b0;
            else if (far_word)
                far_known <= 1'b1;
            if (new_request)
                heard <= 1'b0;
            else if (echo)
                heard <= 1'b1;
        end

    always @(posedge clk)
        if (request_rst || rx_clear) begin
            age_zero  <= ANSWER_TIME;
            age_one   <= ANSWER_TIME;
            age_two   <= ANSWER_TIME;
            age_three <= ANSWER_TIME;
        end else if (new_request) begin
            age_zero  <= 10'd0;
            age_one   <= age_zero;
            age_two   <= age_one;
            age_three <= age_two;
        end else begin
            if (age_zero != ANSWER_TIME)
                age_zero <= age_zero + 10'd1;
            if (age_one != ANSWER_TIME)
                age_one <= age_one + 10'd1;
            if (age_two != ANSWER_TIME)
                age_two <= age_two + 10'd1;
            if (age_three != ANSWER_TIME)
                age_three <= age_three + 10'd1;
        end

    always @(posedge clk)
        if (request_rst || !heard || !rx_aligned)
            heard_time <= 7'd0;
        else if (heard_time != ECHO_MARGIN)
            heard_time <= heard_time + 7'd1;

    always @(posedge clk)
        if (request_rst || watch_ends) begin
            answer_wait  <= 1'b0;
            loss_seen    <= 1'b0;
            replay_doubt <= 1'b0;
        end else begin
            answer_wait  <= answer_next;
            loss_seen    <= loss_next;
            replay_doubt <= answer_next || loss_next;
        end

    // A burst shown in the cycle of an acceptance came after the accepted one
    always @(posedge clk)
        if (request_rst || rx_clear)
            replay_owed <= 1'b0;
        else if (burst_shown && rx_format && !handshake)
            replay_owed <= 1'b1;
        else if (watch_ends)
            replay_owed <= 1'b0;

    // FAR-END HOLD RELEASE
    // The far end starts no new burst from our request until our ack of the
    // replayed burst reaches it, so bursts that it granted under XON before
    // our XOFF can still come after the replay. A move back therefore holds
    // its skid time for the ack interval, a control-word slot, the one-way
    // path and the far end's ack processing after the return to accepting.
    localparam [8:0] RELEASE_TIME = 9'd360;     // 4.0 us
    reg [8:0] release_count;
    reg       release_busy;

    always @(posedge clk)
        if (request_rst) begin
            release_count <= 9'd0;
            release_busy  <= 1'b0;
        end else if (discarding_q) begin
            release_count <= RELEASE_TIME;
            release_busy  <= 1'b1;
        end else if (release_count != 9'd0) begin
            release_count <= release_count - 9'd1;
            release_busy  <= release_count != 9'd1;
        end

    // FAR-END WAIT WATCH
    // The far end holds its committed bursts through its own fallback wait,
    // whose quiet count starts again at each loss of alignment there. Only
    // its link status bit shows that, one diagnostic word a meta-frame, and
    // every outage that costs meta-frame lock spans one. The watch runs from
    // this end's fallback and lasts 2,070 cycles after the end of this
    // end's wait and after every cycle with the far end's status low.
    localparam [11:0] FAR_WATCH = 12'd2070;     // 23.0 us
    reg [11:0] far_watch_count;
    reg        far_watch;

    always @(posedge clk)
        if (window_rst) begin
            far_watch_count <= 12'd0;
            far_watch       <= 1'b0;
        end else if (fallback_wait || (far_watch && !far_link)) begin
            far_watch_count <= FAR_WATCH;
            far_watch       <= 1'b1;
        end else if (far_watch_count != 12'd0) begin
            far_watch_count <= far_watch_count - 12'd1;
            far_watch       <= far_watch_count != 12'd1;
        end

    // The far end also holds its bursts through a restart handshake until
    // it resumes. This end resumes after it as initiator, and as responder
    // the watch of the request made on resuming covers its resume, since
    // the far end honours that request only once it has resumed.
    assign replay_due = fallback_wait || far_watch || replay_owed || (active_q && handshake)
                     || (discarding_q ? replay_doubt : release_busy);

`ifndef SYNTHESIS
    // SPLIT CHECKS
    // The ack decision is compared with the unsplit one, taken from A and N
    // in the cycle of the take: an ack outside the window restarts one cycle
    // later, an ack that needs no read is applied two cycles later, and one
    // that needs a read five cycles later, as before the split. The used
    // count must equal the unsplit count, which takes the shipping format's
    // release in the cycle of its last read, plus that release until it
    // arrives.
`begin_keywords "1800-2017"
    reg [2:0]          check_wait;      // cycles to the outcome of the last ack taken
    reg                check_outside;
    reg [10:0]         check_ack;
    reg                check_cleared;
    reg [WORD_ADDR:0]  check_used;
    reg [WORD_ADDR:0]  check_ack_freed;
    reg [WORD_ADDR:0]  check_self_freed;

    wire check_in_window = (field_ack - base) <= sent_span;
    wire check_now       = check_wait == 3'd1 && !check_cleared && !clear;

    always @(posedge clk)
        if (window_rst) begin
            check_wait       <= 3'd0;
            check_outside    <= 1'b0;
            check_ack        <= 11'd0;
            check_cleared    <= 1'b0;
            check_used       <= {(WORD_ADDR+1){1'b0}};
            check_ack_freed  <= {(WORD_ADDR+1){1'b0}};
            check_self_freed <= {(WORD_ADDR+1){1'b0}};
        end else begin
            if (take_word && word_ack) begin
                check_wait    <= !check_in_window ? 3'd1 : (release_all || field_ack == base) ? 3'd2 : 3'd5;
                check_outside <= !check_in_window;
                check_ack     <= field_ack;
                check_cleared <= 1'b0;
            end else if (check_wait != 3'd0) begin
                check_wait <= check_wait - 3'd1;
                if (clear)
                    check_cleared <= 1'b1;
            end

            check_ack_freed  <= apply_release ? apply_freed : {(WORD_ADDR+1){1'b0}};
            check_self_freed <= (self_release && !clear) ? {{(WORD_ADDR-5){1'b0}}, current_length}
                                                         : {(WORD_ADDR+1){1'b0}};
            if (clear)
                check_used <= {(WORD_ADDR+1){1'b0}};
            else
                check_used <= check_used - check_ack_freed
                            - (self_release ? {{(WORD_ADDR-5){1'b0}}, current_length} : {(WORD_ADDR+1){1'b0}})
                            + (admit ? {{(WORD_ADDR-5){1'b0}}, head_length} : {(WORD_ADDR+1){1'b0}});
        end

    always @(posedge clk)
        if (!window_rst) begin
            if (check_now && check_outside && !ack_outside)
                $error("retx_link %m: ack %0d lay outside the window at its take and started no restart", check_ack);
            if (ack_outside && !(check_now && check_outside))
                $error("retx_link %m: ack %0d started a restart that the unsplit check did not", ack_value);
            if (check_now && !check_outside && !(ack_state == ACK_APPLY && ack_value == check_ack))
                $error("retx_link %m: ack %0d was not applied when the unsplit decision applies it", check_ack);
            if (ack_state == ACK_APPLY && !clear && !(check_now && !check_outside))
                $error("retx_link %m: ack %0d applied in a cycle where the unsplit decision applies none", ack_value);
            if (used != check_used + check_self_freed)
                $error("retx_link %m: used count %0d, the unsplit count %0d with %0d words still to leave",
                       used, check_used, check_self_freed);
        end
`end_keywords
`endif

    // TRUNCATION
    // A restart drops the window, so a packet whose first bursts were in it
    // has its rest dropped at admission until the channel's next SOP.
    // At a failover the queue discards and counts the rest of a packet that
    // it still holds, so only packets already wholly fetched count here.
    function [3:0] ones;
        input [7:0] bits;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                ones = ones + {3'd0, bits[i]};
        end
    endfunction

    // Both packet counts are summed per byte in the cycle of the clear and
    // in total one cycle later, so their events trail the clear by a cycle
    reg  [15:0] open_bytes;
    reg  [15:0] fetched_bytes;
    reg  [10:0] window_eops;
    reg         truncate_event;
    reg         failover_event;
    reg         moved_event;            // packet ended in a burst dropped for its port's move
    integer     c;

    always @(posedge clk)
        if (count_rst) begin
            open_bytes     <= 16'd0;
            fetched_bytes  <= 16'd0;
            window_eops    <= 11'd0;
            truncate_event <= 1'b0;
            failover_event <= 1'b0;
            moved_event    <= 1'b0;
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                open_bytes[4 * c +: 4]    <= ones(admit_open[8 * c +: 8]);
                fetched_bytes[4 * c +: 4] <= ones(admit_open[8 * c +: 8] & ~fetch_open[8 * c +: 8]);
            end
            window_eops    <= eop_total - eop_base;
            truncate_event <= clear && !clear_failover;
            failover_event <= clear_failover;
            moved_event    <= copy_pop && head_moved && !head_truncated && head_eop;
        end

    wire [5:0] open_count    = {2'd0, open_bytes[3:0]} + {2'd0, open_bytes[7:4]}
                             + {2'd0, open_bytes[11:8]} + {2'd0, open_bytes[15:12]};
    wire [5:0] fetched_count = {2'd0, fetched_bytes[3:0]} + {2'd0, fetched_bytes[7:4]}
                             + {2'd0, fetched_bytes[11:8]} + {2'd0, fetched_bytes[15:12]};

    // Failover drops in two more stages: the fetched packets and a moved
    // packet's end are summed beside the window's packet ends, then added to
    // them, so window_packets trails the clear by three cycles
    reg  [10:0] drop_window;
    reg  [5:0]  drop_extra;

    always @(posedge clk)
        if (count_rst) begin
            drop_window <= 11'd0;
            drop_extra  <= 6'd0;
        end else begin
            drop_window <= failover_event ? window_eops : 11'd0;
            drop_extra  <= (failover_event ? fetched_count : 6'd0) + {5'd0, moved_event};
        end

    always @(posedge clk)
        if (window_rst) begin
            admit_open <= 32'd0;
            truncating <= 32'd0;
        end else if (clear) begin
            admit_open <= 32'd0;
            truncating <= truncating | admit_open;
        end else if (copy_pop) begin
            if (drop_head) begin
                if (head_eop || head_sop)
                    truncating[head_channel] <= 1'b0;
                if (head_eop)
                    admit_open[head_channel] <= 1'b0;
            end else begin
                admit_open[head_channel] <= !head_eop;
                truncating[head_channel] <= 1'b0;
            end
        end

    // PORTS IN THE WINDOW
    // A port's flag clears for good once A has passed its last burst, since
    // the distance to it wraps after about 1,920 later bursts
    reg [10:0] port_last [0:3];
    reg [3:0]  port_live;
    integer p;

    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (window_rst || clear) begin
                port_last[p]   <= 11'd0;
                port_live[p]   <= 1'b0;
                port_window[p] <= 1'b0;
            end else begin
                if (admit && head_channel[4:3] == p[1:0]) begin
                    port_last[p] <= next_seq;
                    port_live[p] <= 1'b1;
                end else if ((port_last[p] - base) >= outstanding) begin
                    port_live[p] <= 1'b0;
                end
                port_window[p] <= port_live[p] && (port_last[p] - base) < outstanding;
            end

    // ACK TIME-OUT
    reg [14:0] stall_count;

    always @(posedge clk)
        if (window_rst || !(active_q || fallback_wait) || next_seq == base || apply_release) begin
            stall_count <= 15'd0;
            ack_timeout <= 1'b0;
        end else begin
            // held while the wait cannot see the far end
            if (stall_count != ACK_STALL && !(fallback_wait && !rx_aligned))
                stall_count <= stall_count + 15'd1;
            ack_timeout <= stall_count == ACK_STALL;
        end

    // EVENTS
    reg        ev_request;
    reg        ev_honoured;
    reg        ev_replayed;
    reg        ev_duplicate;
    reg        ev_gap;
    reg        ev_timeout;
    reg        ev_restart;
    reg [10:0] ev_window;
    reg [1:0]  ev_corrected;
    reg        start_corrected;         // corrected descriptor at a start, counted a cycle later
    reg        ev_data_fail;
    reg        ev_desc_fail;
    reg        ev_fallback;
    reg [5:0]  ev_discarded;
    reg [5:0]  ev_truncated;
    reg        ev_ack_timeout;
    reg        ack_timeout_q;

    always @(posedge clk)
        if (count_rst) begin
            ev_request     <= 1'b0;
            ev_honoured    <= 1'b0;
            ev_replayed    <= 1'b0;
            ev_duplicate   <= 1'b0;
            ev_gap         <= 1'b0;
            ev_timeout     <= 1'b0;
            ev_restart     <= 1'b0;
            ev_window      <= 11'd0;
            ev_corrected   <= 2'd0;
            start_corrected <= 1'b0;
            ev_data_fail   <= 1'b0;
            ev_desc_fail   <= 1'b0;
            ev_fallback    <= 1'b0;
            ev_discarded   <= 6'd0;
            ev_truncated   <= 6'd0;
            ev_ack_timeout <= 1'b0;
            ack_timeout_q  <= 1'b0;
            restart_done   <= 1'b0;
            window_packets <= 11'd0;
        end else begin
            ev_request     <= new_request;
            ev_honoured    <= honour;
            ev_replayed    <= starting && (pointer - base) < (sent_top - base);
            ev_duplicate   <= duplicate;
            ev_gap         <= seq_gap;
            ev_timeout     <= timeout && !clear && active_q && !handshake;
            ev_restart     <= resume && !clear;
            ev_window      <= clear ? outstanding : 11'd0;
            start_corrected <= starting && d_corrected;
            ev_corrected   <= {1'b0, ecc_corrected_word} + {1'b0, start_corrected};
            ev_data_fail   <= ecc_failed_word;
            ev_desc_fail   <= start_fail || lookup_fail;
            ev_fallback    <= fall_back;
            ev_discarded   <= (discarding_q || handshake) ? dropped_words : 6'd0;
            ack_timeout_q  <= ack_timeout;
            ev_ack_timeout <= ack_timeout && !ack_timeout_q;
            restart_done   <= resume && !clear;
            ev_truncated   <= truncate_event ? open_count : 6'd0;
            window_packets <= drop_window + {5'd0, drop_extra};
        end

    // REGISTERS
    // Offsets 16'h20 to 16'h2D in this order, then PACKETS_TRUNCATED (16'h19)
    localparam COUNTERS = 15;

    wire [11*COUNTERS-1:0] count_add = {
        {5'd0, ev_truncated},
        {10'd0, ev_ack_timeout}, {5'd0, ev_discarded}, {10'd0, ev_fallback}, {10'd0, ev_desc_fail},
        {10'd0, ev_data_fail}, {9'd0, ev_corrected}, ev_window, {10'd0, ev_restart},
        {10'd0, ev_timeout}, {10'd0, ev_gap}, {10'd0, ev_duplicate}, {10'd0, ev_replayed},
        {10'd0, ev_honoured}, {10'd0, ev_request}};

    wire [32*COUNTERS-1:0] count_value;

    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : counters
            reg  [31:0] count;
            wire [10:0] add = count_add[11 * n +: 11];
            wire [32:0] sum = {1'b0, count} + {22'd0, add};

            always @(posedge clk)
                if (count_rst)
                    count <= 32'd0;
                else if (reg_read && reg_offset == ((n == 14) ? 8'h19 : 8'h20 + n))
                    count <= {21'd0, add};
                else
                    count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];

            assign count_value[32 * n +: 32] = count;
        end
    endgenerate

    wire window_full = active_q && (outstanding >= MAX_OUTSTANDING || (head_ready && !fits));
    assign status = {window_full, active_q && handshake, active_q};

    always @* begin
        reg_known = 1'b1;
        reg_value = 32'd0;
        case (reg_offset)
            8'h04: reg_value = {window_deep, far_deep_taken, 3'd0, outstanding, {(16-WORD_ADDR-1){1'b0}}, used};
            8'h05: reg_value = {28'd0, inject_desc, inject_data};
            8'h19: reg_value = count_value[32 * 14 +: 32];
            8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26,
            8'h27, 8'h28, 8'h29, 8'h2A, 8'h2B, 8'h2C, 8'h2D:
                   reg_value = count_value[32 * (reg_offset[3:0]) +: 32];
            default: reg_known = 1'b0;
        endcase
    end

endmodule

`default_nettype wire
