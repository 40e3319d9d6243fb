// Word pipeline shared by the eight receive lanes of a link: arbiter, descrambler, meta-frame lock, CRC32 and diagnostic word.
`default_nettype none

module rx_word_path (
    input  wire          clk,
    input  wire          rst,

    // staged holding registers
    input  wire [575:0]  lane_word,         // lane l in bits 72l+71:72l, {offset, window}
    input  wire [7:0]    lane_load,         // the staged word changes at the end of this cycle
    output reg  [7:0]    overrun,           // pulse: a word arrived before the last one was taken

    input  wire [7:0]    lane_word_locked,
    input  wire [7:0]    lane_lock_lost,    // pulses from the word lock logic
    input  wire [7:0]    lane_trained,

    // first stage, for the training controller
    output wire          read_valid,
    output reg  [2:0]    read_lane,
    output wire [8:0]    read_head,         // {offset, window[69:63]}, for bits 66:63 of the word

    // words to deskew
    output reg           out_valid,
    output reg  [2:0]    out_lane,
    output reg  [7:0]    out_lane_bit,      // one-hot out_lane, zero without out_valid
    output reg  [63:0]   out_payload,
    output reg           out_control,
    output reg           out_sync,
    output reg           out_drop,

    output reg  [7:0]    frame_locked,
    output reg  [23:0]   far_diag,          // lane l in bits 3l+2:3l, bits 34:32 of its last good diagnostic word
    output reg  [7:0]    far_reported,      // lane's diagnostic word had a good CRC32 since its lock
    output reg  [7:0]    far_deep,          // bit 35 of the lane's last good diagnostic word

    // event pulses, one bit per lane
    output reg  [7:0]    crc_error,
    output reg  [7:0]    scrambler_mismatch,
    output reg  [7:0]    frame_lock_lost
);

    localparam [63:0] SYNC_WORD  = 64'h78F6_78F6_78F6_78F6;
    localparam [63:0] SKIP_WORD  = 64'h1E1E_1E1E_1E1E_1E1E;
    localparam [5:0]  STATE_TYPE = 6'b001010;
    localparam [5:0]  DIAG_TYPE  = 6'b011001;
    localparam [31:0] CRC32_POLY = 32'h1EDC6F41;

    localparam [1:0] HUNT = 2'd0, VERIFY = 2'd1, LOCK = 2'd2;

    // x^58 + x^39 + 1 over one word: {keystream with its first bit in bit 63,
    // state after the word}. The state after the word is keystream[57:0].
    function [121:0] keystream(input [57:0] state);
        integer i;
        reg [57:0] s;
        reg [63:0] k;
        begin
            s = state;
            for (i = 0; i < 64; i = i + 1) begin
                k[63-i] = s[57] ^ s[38];
                s = {s[56:0], k[63-i]};
            end
            keystream = {k, s};
        end
    endfunction

    // Castagnoli CRC over 64 bits, bit 63 first
    function [31:0] crc_advance(input [31:0] value, input [63:0] data);
        integer i;
        reg [31:0] c;
        begin
            c = value;
            for (i = 63; i >= 0; i = i - 1)
                c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? CRC32_POLY : 32'd0);
            crc_advance = c;
        end
    endfunction

    // GF(2) MATRICES
    // The keystream and both CRC terms are linear, so each output bit is the
    // XOR of the input bits in its row. Written out as matrices they map to
    // balanced XOR trees; the loops above, taken literally, become chains
    // of 64 steps.
    function [64*58-1:0] key_matrix(input integer unused);
        integer i, j;
        reg [121:0] column;
        begin
            key_matrix = {64*58{1'b0}};
            for (j = 0; j < 58; j = j + 1) begin
                column = keystream(58'd1 << j);
                for (i = 0; i < 64; i = i + 1)
                    key_matrix[58*i + j] = column[58 + i];
            end
        end
    endfunction

    function [32*32-1:0] crc_state_matrix(input integer unused);
        integer i, j;
        reg [31:0] column;
        begin
            crc_state_matrix = {32*32{1'b0}};
            for (j = 0; j < 32; j = j + 1) begin
                column = crc_advance(32'd1 << j, 64'd0);
                for (i = 0; i < 32; i = i + 1)
                    crc_state_matrix[32*i + j] = column[i];
            end
        end
    endfunction

    function [32*64-1:0] crc_data_matrix(input integer unused);
        integer i, j;
        reg [31:0] column;
        begin
            crc_data_matrix = {32*64{1'b0}};
            for (j = 0; j < 64; j = j + 1) begin
                column = crc_advance(32'd0, 64'd1 << j);
                for (i = 0; i < 32; i = i + 1)
                    crc_data_matrix[64*i + j] = column[i];
            end
        end
    endfunction

    localparam [64*58-1:0] KEY_MATRIX       = key_matrix(0);
    localparam [32*32-1:0] CRC_STATE_MATRIX = crc_state_matrix(0);
    localparam [32*64-1:0] CRC_DATA_MATRIX  = crc_data_matrix(0);
    localparam [31:0]      CRC_OF_ONES      = crc_advance(32'hFFFF_FFFF, 64'd0);

    // ARBITER
    // Round robin over the pending words: the first request above the last
    // grant, else the first request. A lane's load pulse sets its pending
    // bit a cycle before its staged word changes, so the register adds no
    // cycle to the word's wait. The grant is registered beside the arbiter,
    // and stage 1 and the state read take it from copies a cycle later, in
    // which the word is read. A word is read at most nine cycles after it
    // changes, well before the next one arrives, at least 16 cycles later.
    genvar     b;
    reg  [7:0] grant;
    reg  [2:0] grant_number;
    reg  [7:0] requested;               // pending bits
    integer    j;

    // The grant clears its lane's bit. The bit is still set in the cycle
    // of the grant, which the decision masks at its end. The clear takes a
    // copy of the grant of its own, placed with the search, and the keep
    // holds the next pending bits in LUTs of their own.
    reg  [7:0] grant_clear;

    (* keep *)
    wire [7:0] requested_next = (requested & ~grant_clear) | lane_load;

    always @(posedge clk)
        if (rst) begin
            requested <= 8'd0;
            overrun   <= 8'd0;
        end else begin
            requested <= requested_next;
            overrun   <= requested & lane_load;
        end

    // SEARCH A CYCLE AHEAD
    // The next cycle's pending bits come from registers and the load pulses
    // alone, so the search runs on them a cycle early for every lane that
    // may be the last grant, and the grant only picks the entry of the last
    // one. The order after lane h ends with h, so the lane granted now comes
    // first only as the sole request, and the mask on grant drops it. With
    // nothing pending every entry names lane 0, as the one-cycle search did.
    reg  [63:0] choice;                 // one-hot lane picked after a grant of lane h, bits 8h+7:8h
    reg  [63:0] choice_next;
    reg         waiting;                // a word is pending
    reg  [7:0]  last_grant;             // one-hot lane of the last grant
    reg  [7:0]  next_bit;
    integer     from, to, place, row;

    // Four-lane windows
    // Each row's order is two windows of four lanes, and each window has
    // its first request and its any-request as kept terms. Every entry is
    // one function of at most three window terms. Written as masks along
    // each row, the search was shared by abc into chains of six LUTs. The
    // keeps do not stop abc from folding a pending bit into a window term.
    (* keep *) wire [31:0] window_first;   // window from lane s, first request at place j in bit 4s+j
    (* keep *) wire [7:0]  window_any;

    generate
        for (b = 0; b < 8; b = b + 1) begin : windows
            wire [3:0] bits = {requested_next[(b + 3) % 8], requested_next[(b + 2) % 8],
                               requested_next[(b + 1) % 8], requested_next[b]};

            assign window_first[4*b +: 4] = bits & ~{bits[2:0], 1'b0} & ~{bits[1:0], 2'b0} & ~{bits[0], 3'b0};
            assign window_any[b]          = |bits;
        end
    endgenerate

    // Row h searches the window from h + 1, then the window from h + 5,
    // which ends with h itself
    always @(*)
        for (from = 0; from < 8; from = from + 1)
            for (to = 0; to < 8; to = to + 1) begin
                place = (to - from + 7) % 8;
                if (place < 4)
                    choice_next[8*from + to] = window_first[4*((from + 1) % 8) + place];
                else
                    choice_next[8*from + to] = window_first[4*((from + 5) % 8) + place - 4]
                                             & ~window_any[(from + 1) % 8];
                if (to == 0)
                    choice_next[8*from + to] = choice_next[8*from + to]
                                             | ~(window_any[(from + 1) % 8] | window_any[(from + 5) % 8]);
            end

    always @(*) begin
        next_bit = 8'd0;
        for (row = 0; row < 8; row = row + 1)
            next_bit = next_bit | ({8{last_grant[row]}} & choice[8*row +: 8]);
    end

    wire [2:0] next_lane  = {|(next_bit & 8'hF0), |(next_bit & 8'hCC), |(next_bit & 8'hAA)};
    wire [7:0] next_grant = {8{waiting}} & next_bit & ~grant;

    always @(posedge clk)
        if (rst) begin
            choice  <= {8{8'd1}};
            waiting <= 1'b0;
        end else begin
            choice  <= choice_next;
            waiting <= |requested_next;
        end

    // Lane 7 as the last grant after reset puts lane 0 first, as the
    // round robin must
    (* keep *)
    always @(posedge clk)
        if (rst) begin
            grant        <= 8'd0;
            grant_number <= 3'd0;
            last_grant   <= 8'h80;
        end else begin
            grant        <= next_grant;
            grant_number <= next_lane;
            if (waiting)
                last_grant <= next_bit;
        end

    // GRANT COPIES
    // Every copy is loaded from the grant register, so the arbiter's decision
    // ends at its own flops and each copy can be placed beside its load. The
    // keep stops yosys merging the copies.
    reg [7:0] state_select, head_select;
    reg [2:0] grant_lane;

    (* keep *)
    always @(posedge clk)
        state_select <= rst ? 8'd0 : grant;

    (* keep *)
    always @(posedge clk)
        head_select <= rst ? 8'd0 : grant;

    (* keep *)
    always @(posedge clk)
        grant_clear <= rst ? 8'd0 : next_grant;

    (* keep *)
    always @(posedge clk)
        grant_lane <= rst ? 3'd0 : grant_number;

    (* keep *)
    always @(posedge clk)
        read_lane <= rst ? 3'd0 : grant_number;

    // PAIR SELECTS
    // Each pair of lanes has a select copy and a window register of its own,
    // placed beside its two staged words, and stage 2 takes the OR of the
    // four windows. No select then spans the side, and the word crosses to
    // the pipeline from a register beside its lanes.
    wire [4*67-1:0] pair_window;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pairs
            reg [1:0]  select;
            reg [66:0] window;

            (* keep *)
            always @(posedge clk)
                select <= rst ? 2'd0 : grant[2*p +: 2];

            always @(posedge clk)
                window <= ({67{select[0]}} & lane_word[72*(2*p) +: 67])
                        | ({67{select[1]}} & lane_word[72*(2*p+1) +: 67]);

            assign pair_window[67*p +: 67] = window;
        end
    endgenerate

    reg [8:0] head;
    reg       taking;
    integer   k;

    always @(*) begin
        head = 9'd0;
        for (k = 0; k < 8; k = k + 1)
            if (head_select[k])
                head = head | lane_word[72*k+63 +: 9];
        taking = |state_select;
    end

    // LANE STATE
    // 8 x 102 bits of LUT RAM, read in stage 1 (the cycle after the grant)
    // and written back at the end of stage 5, four cycles later. A lane's
    // words are 16 or 17 cycles apart and the arbiter can delay one by up to
    // 7, so a lane returns after 9 cycles at the earliest (10 with this
    // arbiter) and always finds its state written back.
    //
    // A reset does not reach the RAM, so each lane has a valid bit in flops. An
    // entry without it reads as zero, which is the initial state (hunting, no
    // scrambler state). The bit is cleared by reset and by word lock loss, and a
    // write-back of a word read before such a clear is dropped.
    localparam STATE_BITS = 102;

    reg  [STATE_BITS-1:0] lane_state [0:7];
    reg  [7:0]            state_valid;
    reg  [7:0]            cleared;          // cleared since the lane's word was read

    // STAGE 1: STATE READ
    // The entry is read as it is and its valid bit goes along, so that the
    // valid bit does not wait for the RAM and fan out to every state bit in
    // this cycle. Stage 2 registers the initial state in its place.
    reg  [STATE_BITS-1:0] s2_state;
    reg  [2:0]            s2_lane;
    reg                   s2_valid, s2_active, s2_clear, s2_entry;

    wire [STATE_BITS-1:0] read_state = lane_state[grant_lane];
    wire                  read_entry = |(state_select & state_valid);

    // The keystream is left out of the hunt, sync and scrambler state words.
    // That choice is made from the state as it is read, because in stage 2
    // it would fan out to the 64 payload bits behind the position compare.
    always @(posedge clk) begin
        s2_valid  <= taking & ~rst;
        s2_lane   <= grant_lane;
        s2_active <= |(state_select & lane_trained & lane_word_locked);
        s2_state  <= read_state;
        s2_entry  <= read_entry;
        s2_clear  <= ~read_entry | (read_state[1:0] == HUNT) | (read_state[8:2] == 7'd0) | (read_state[8:2] == 7'd1);
    end

    assign read_valid = taking;
    assign read_head  = head;

    // STAGE 2: WORD SELECT AND DESCRAMBLER
    // Every lane shifts its word to offset 0 before its stages, and only the
    // granted lane's pair window holds a word
    wire [66:0] s2_word = pair_window[0 +: 67] | pair_window[67 +: 67] | pair_window[134 +: 67] | pair_window[201 +: 67];

    wire [1:0]  s2_frame  = s2_state[1:0];
    wire [6:0]  s2_slot   = s2_state[8:2];
    wire [63:0] s2_key;
    wire [31:0] s2_crc_term;

    generate
        for (b = 0; b < 64; b = b + 1) begin : key_bits
            assign s2_key[b] = ^(s2_state[68:11] & KEY_MATRIX[58*b +: 58]);
        end
        for (b = 0; b < 32; b = b + 1) begin : crc_state_bits
            assign s2_crc_term[b] = ^(s2_state[101:70] & CRC_STATE_MATRIX[32*b +: 32]);
        end
    endgenerate

    reg  [STATE_BITS-1:0] s3_state;
    reg  [63:0] s3_payload;
    reg  [57:0] s3_stepped;
    reg  [31:0] s3_crc_term;
    reg  [2:0]  s3_lane;
    reg         s3_valid, s3_active, s3_control;
    reg         s3_hunt, s3_slot_sync, s3_slot_state, s3_slot_diag, s3_slot_framing, s3_first, s3_last;

    always @(posedge clk) begin
        s3_valid        <= s2_valid & ~rst;
        s3_active       <= s2_active;
        s3_lane         <= s2_lane;
        s3_payload      <= s2_word[63:0] ^ {64{s2_word[66]}} ^ (s2_clear ? 64'd0 : s2_key);
        s3_control      <= s2_word[65:64] == 2'b10;
    end

    // An entry without its valid bit gives the terms of the initial state:
    // hunting at position 0, with no scrambler or CRC state
    always @(posedge clk)
        if (!s2_entry) begin
            s3_state        <= {STATE_BITS{1'b0}};
            s3_stepped      <= 58'd0;
            s3_crc_term     <= 32'd0;
            s3_hunt         <= 1'b1;
            s3_slot_sync    <= 1'b1;
            s3_slot_state   <= 1'b0;
            s3_slot_diag    <= 1'b0;
            s3_slot_framing <= 1'b1;
            s3_first        <= 1'b1;
            s3_last         <= 1'b0;
        end else begin
            s3_state        <= s2_state;
            s3_stepped      <= s2_key[57:0];
            s3_crc_term     <= s2_crc_term;
            s3_hunt         <= s2_frame == HUNT;
            s3_slot_sync    <= s2_slot == 7'd0;
            s3_slot_state   <= s2_slot == 7'd1;
            s3_slot_diag    <= s2_slot == 7'd127;
            s3_slot_framing <= (s2_slot <= 7'd2) | (s2_slot == 7'd127);
            s3_first        <= (s2_frame == HUNT) | (s2_slot == 7'd0);
            s3_last         <= (s2_frame != HUNT) & (s2_slot == 7'd127);
        end

    // STAGE 3: WORD TYPE, CRC DATA TERM IN GROUPS
    // The CRC update is linear, so the term of the lane's CRC state is formed
    // in stage 2 and the term of the word's own bits over stages 3 and 4: here
    // as four partial sums of 16 word bits for each CRC bit, in stage 4 their
    // sum and that of the state term. Bits 31:0 of the diagnostic word enter
    // the CRC as zero.
    wire [127:0] s3_partial;            // CRC bit j in bits 4j+3:4j
    wire [63:0]  s3_crc_data = s3_last ? {s3_payload[63:32], 32'd0} : s3_payload;

    generate
        for (b = 0; b < 128; b = b + 1) begin : crc_data_groups
            assign s3_partial[b] = ^(s3_crc_data[16*(b%4) +: 16] & CRC_DATA_MATRIX[64*(b/4) + 16*(b%4) +: 16]);
        end
    endgenerate

    reg  [STATE_BITS-1:0] s4_state;
    reg  [127:0] s4_partial;
    reg  [63:0]  s4_payload;
    reg  [57:0]  s4_stepped;
    reg  [31:0]  s4_crc_term;
    reg  [7:0]   s4_differs, s4_sync_bytes, s4_skip_bytes;
    reg  [2:0]   s4_lane;
    reg          s4_valid, s4_active, s4_control;
    reg          s4_hunt, s4_slot_sync, s4_slot_state, s4_slot_diag, s4_slot_framing, s4_first, s4_last;
    reg          s4_state_word, s4_diag;
    reg          s4_locked_sync, s4_search_control;

    always @(posedge clk) begin
        s4_valid        <= s3_valid & ~rst;
        s4_active       <= s3_active;
        s4_lane         <= s3_lane;
        s4_state        <= s3_state;
        s4_partial      <= s3_partial;
        s4_payload      <= s3_payload;
        s4_stepped      <= s3_stepped;
        s4_crc_term     <= s3_crc_term;
        s4_control      <= s3_control;
        s4_hunt         <= s3_hunt;
        s4_slot_sync    <= s3_slot_sync;
        s4_slot_state   <= s3_slot_state;
        s4_slot_diag    <= s3_slot_diag;
        s4_slot_framing <= s3_slot_framing;
        s4_first        <= s3_first;
        s4_last         <= s3_last;
        s4_state_word   <= s3_control & (s3_payload[63:58] == STATE_TYPE);
        s4_diag         <= s3_control & (s3_payload[63:58] == DIAG_TYPE);
        s4_locked_sync  <= (s3_state[1:0] == LOCK) & s3_slot_sync;
        s4_search_control <= (s3_state[1:0] != LOCK) & s3_control;
        for (j = 0; j < 8; j = j + 1) begin
            s4_sync_bytes[j] <= s3_payload[8*j +: 8] == SYNC_WORD[8*j +: 8];
            s4_skip_bytes[j] <= s3_payload[8*j +: 8] == SKIP_WORD[8*j +: 8];
        end
        s4_differs      <= {s3_stepped[57:56] != s3_payload[57:56], s3_stepped[55:48] != s3_payload[55:48],
                            s3_stepped[47:40] != s3_payload[47:40], s3_stepped[39:32] != s3_payload[39:32],
                            s3_stepped[31:24] != s3_payload[31:24], s3_stepped[23:16] != s3_payload[23:16],
                            s3_stepped[15:8]  != s3_payload[15:8],  s3_stepped[7:0]   != s3_payload[7:0]};
    end

    // STAGE 4: CRC SUM AND CONTROL WORD MATCH
    // The new CRC is formed whole here and written back as it is
    wire [31:0] s4_data_term;

    generate
        for (b = 0; b < 32; b = b + 1) begin : crc_data_bits
            assign s4_data_term[b] = ^s4_partial[4*b +: 4];
        end
    endgenerate

    // the scrambler and CRC fields go on as s5_stepped and s5_crc
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [STATE_BITS-1:0] s5_state;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [63:0] s5_payload;
    reg  [57:0] s5_stepped;
    reg  [31:0] s5_crc;
    reg  [7:0]  s5_differs;
    reg  [2:0]  s5_lane;
    reg  [7:0]  s5_lane_bit;
    reg         s5_valid, s5_active, s5_control;
    reg         s5_hunt, s5_slot_sync, s5_slot_state, s5_slot_diag, s5_slot_framing, s5_last;
    reg         s5_sync, s5_skip, s5_state_word, s5_diag;

    // Deskew aligns the lanes on out_sync. A locked lane takes it from its
    // sync position, whatever word stands there, so that a damaged sync word
    // fails only its meta-frame's CRC32 and cannot split a stripe. A lane not
    // yet locked takes it from the sync word match.
    reg         s5_sync_mark;

    always @(posedge clk) begin
        s5_valid        <= s4_valid & ~rst;
        s5_active       <= s4_active;
        s5_lane         <= s4_lane;
        s5_lane_bit     <= 8'd1 << s4_lane;
        s5_state        <= s4_state;
        s5_payload      <= s4_payload;
        s5_stepped      <= s4_stepped;
        s5_crc          <= (s4_first ? CRC_OF_ONES : s4_crc_term) ^ s4_data_term;
        s5_differs      <= s4_differs;
        s5_control      <= s4_control;
        s5_hunt         <= s4_hunt;
        s5_slot_sync    <= s4_slot_sync;
        s5_slot_state   <= s4_slot_state;
        s5_slot_diag    <= s4_slot_diag;
        s5_slot_framing <= s4_slot_framing;
        s5_last         <= s4_last;
        s5_sync         <= s4_control & (&s4_sync_bytes);
        s5_sync_mark    <= s4_locked_sync | (s4_search_control & (&s4_sync_bytes));
        s5_skip         <= s4_control & (&s4_skip_bytes);
        s5_state_word   <= s4_state_word;
        s5_diag         <= s4_diag;
    end

    // STAGE 5: META-FRAME LOCK, SCRAMBLER STATE, CRC, WRITE-BACK
    // State fields: 1:0 lock state, 8:2 position of the next word, 10:9 missed
    // sync words, 68:11 scrambler state for the next word's keystream, 69 a
    // scrambler state word was loaded, 101:70 CRC32. The scrambler and CRC
    // fields reach this stage already advanced over the word.
    wire [1:0]  frame     = s5_state[1:0];
    wire [6:0]  slot      = s5_state[8:2];
    wire [1:0]  misses    = s5_state[10:9];
    wire        scrambler_loaded = s5_state[69];
    wire        at_sync   = (frame == HUNT) ? s5_sync : s5_slot_sync;
    wire        load_state = (frame == LOCK) & s5_slot_state & s5_state_word;

    reg  [1:0]  frame_next;
    reg  [6:0]  slot_next;
    reg  [1:0]  misses_next;
    reg         lost_now;

    always @(*) begin
        frame_next  = frame;
        slot_next   = slot;
        misses_next = misses;
        lost_now    = 1'b0;
        case (frame)
            HUNT:
                if (s5_sync) begin
                    frame_next = VERIFY;
                    slot_next  = 7'd1;
                end
            VERIFY:
                if (at_sync) begin
                    if (s5_sync) begin
                        frame_next  = LOCK;
                        misses_next = 2'd0;
                        slot_next   = 7'd1;
                    end else begin
                        frame_next = HUNT;
                    end
                end else begin
                    slot_next = slot + 7'd1;
                end
            default: begin
                slot_next = slot + 7'd1;
                if (at_sync) begin
                    if (s5_sync) begin
                        misses_next = 2'd0;
                    end else if (misses == 2'd3) begin
                        frame_next = HUNT;
                        lost_now   = 1'b1;
                    end else begin
                        misses_next = misses + 2'd1;
                    end
                end
            end
        endcase
    end

    // Lock is gained only on a sync position, where the CRC restarts, so a
    // meta-frame that ends while the lane is locked was covered whole and is
    // checked, whether its sync word was good or not
    wire        locked_after = frame_next == LOCK;
    wire [31:0] crc_next     = s5_crc;

    wire [STATE_BITS-1:0] state_next = {crc_next,
                                        load_state | scrambler_loaded,
                                        load_state ? s5_payload[57:0] : s5_stepped,
                                        misses_next, slot_next, frame_next};

    // Each lane's write-back takes its own bit of the lane and its own
    // cleared flag, so no lane multiplexer sits in front of the valid bits
    wire [7:0] write_lane = {8{s5_valid}} & s5_lane_bit & ~cleared;

    always @(posedge clk)
        if (s5_valid)
            lane_state[s5_lane] <= state_next;

    // The lock flag follows the write-back a cycle later, from registered
    // terms, so that the meta-frame decision does not reach the eight flags
    // in the same cycle. A word lock loss in either cycle still wins.
    reg  [7:0] s6_write;
    reg        s6_locked;

    always @(posedge clk) begin
        s6_locked <= s5_active & locked_after;
        s6_write  <= write_lane;
    end

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : valid_bits
            wire read_now  = state_select[l];
            wire write_now = write_lane[l];

            always @(posedge clk)
                if (rst) begin
                    state_valid[l]  <= 1'b0;
                    cleared[l]      <= 1'b0;
                    frame_locked[l] <= 1'b0;
                end else begin
                    if (lane_lock_lost[l])
                        cleared[l] <= 1'b1;
                    else if (read_now)
                        cleared[l] <= 1'b0;
                    if (lane_lock_lost[l])
                        state_valid[l] <= 1'b0;
                    else if (write_now)
                        state_valid[l] <= s5_active;
                    if (lane_lock_lost[l])
                        frame_locked[l] <= 1'b0;
                    else if (s6_write[l] && !cleared[l])
                        frame_locked[l] <= s6_locked;
                end
        end
    endgenerate

    // LANE CHECKS
    // A lane must not be read again while its previous word is in the
    // pipeline, or the new word would use state that is one word old.
`ifndef SYNTHESIS
    // $error needs the SystemVerilog keywords
`begin_keywords "1800-2017"
    reg  [7:0] in_flight;
    wire       lane_hazard = taking & in_flight[grant_lane];
    integer    n;

    always @(posedge clk)
        for (n = 0; n < 8; n = n + 1)
            if (rst)
                in_flight[n] <= 1'b0;
            else if (taking && grant_lane == n[2:0])
                in_flight[n] <= 1'b1;
            else if (s5_valid && s5_lane == n[2:0])
                in_flight[n] <= 1'b0;

    always @(posedge clk)
        if (!rst && lane_hazard)
            $error("rx_word_path %m: lane %0d read again before its previous word was written back", grant_lane);

    // A word that arrives while its lane's last word is still pending
    // replaces that word unread
    always @(posedge clk)
        if (!rst && |(requested & lane_load))
            $error("rx_word_path %m: word overrun on lanes %b", requested & lane_load);

    always @(posedge clk)
        if (grant_clear != grant)
            $error("rx_word_path %m: pending clear copy %b differs from the grant %b", grant_clear, grant);
`end_keywords
`endif

    // STAGE 6: OUTPUTS AND CRC COMPARE
    reg  [31:0] s6_crc, s6_sent;
    reg  [2:0]  s6_status;
    reg  [2:0]  s6_lane;
    reg         s6_check, s6_diag, s6_mismatch, s6_lost;

    always @(posedge clk) begin
        out_valid   <= s5_valid & s5_active & ~rst;
        out_lane    <= s5_lane;
        out_lane_bit <= (s5_valid & s5_active & ~rst) ? 8'd1 << s5_lane : 8'd0;
        out_payload <= s5_payload;
        out_control <= s5_control;
        out_sync    <= s5_sync_mark;
        out_drop    <= s5_skip | s5_hunt | s5_slot_framing;

        s6_check  <= s5_valid & s5_active & ~rst & locked_after & s5_last;
        s6_diag   <= (frame == LOCK) & s5_slot_diag & s5_diag;
        s6_crc    <= ~crc_next;
        s6_sent   <= s5_payload[31:0];
        s6_status <= s5_payload[34:32];
        s6_lane   <= s5_lane;

        s6_mismatch <= s5_valid & s5_active & ~rst & load_state & scrambler_loaded & |s5_differs;
        s6_lost     <= s5_valid & s5_active & ~rst & lost_now;
    end

    // The lane's event pulses are decoded a cycle later, from registered terms
    always @(posedge clk) begin
        scrambler_mismatch <= (s6_mismatch & ~rst) ? 8'd1 << s6_lane : 8'd0;
        frame_lock_lost    <= (s6_lost & ~rst) ? 8'd1 << s6_lane : 8'd0;
    end

    // STAGE 7: CRC COMPARE
    // Eight partial compares here and their OR in stage 8
    reg  [7:0] s7_differs;
    reg  [7:0] s7_lane_bit;
    reg  [2:0] s7_status;
    reg        s7_check, s7_diag;

    always @(posedge clk) begin
        s7_check    <= s6_check & ~rst;
        s7_diag     <= s6_diag;
        s7_status   <= s6_status;
        s7_lane_bit <= 8'd1 << s6_lane;
        s7_differs  <= {s6_crc[31:28] != s6_sent[31:28], s6_crc[27:24] != s6_sent[27:24],
                        s6_crc[23:20] != s6_sent[23:20], s6_crc[19:16] != s6_sent[19:16],
                        s6_crc[15:12] != s6_sent[15:12], s6_crc[11:8]  != s6_sent[11:8],
                        s6_crc[7:4]   != s6_sent[7:4],   s6_crc[3:0]   != s6_sent[3:0]};
    end

    // STAGE 8: CRC VERDICT
    wire s7_bad = ~s7_diag | (|s7_differs);

    reg  [7:0] s8_lane_bit;
    reg  [2:0] s8_status;
    reg        s8_bad, s8_good;

    always @(posedge clk) begin
        s8_bad      <= s7_check & s7_bad & ~rst;
        s8_good     <= s7_check & ~s7_bad;
        s8_lane_bit <= s7_lane_bit;
        s8_status   <= s7_status;
    end

    // STAGE 9: CRC ERROR AND DIAGNOSTIC STATUS
    // Only a meta-frame with a good CRC32 updates the far end's status
    integer m;

    always @(posedge clk) begin
        crc_error <= {8{s8_bad & ~rst}} & s8_lane_bit;
        for (m = 0; m < 8; m = m + 1)
            if (rst || !frame_locked[m]) begin
                far_diag[3*m +: 3] <= 3'b000;
                far_reported[m]    <= 1'b0;
            end else if (s8_good && s8_lane_bit[m]) begin
                far_diag[3*m +: 3] <= s8_status;
                far_reported[m]    <= 1'b1;
            end
    end

    // FAR-END DEEP-WINDOW BIT
    // Bit 35 follows the other status bits through stages 6 to 9 in
    // registers of its own, with the same lock and CRC32 rules
    reg s6_deep, s7_deep, s8_deep;
    integer d;

    always @(posedge clk) begin
        s6_deep <= s5_payload[35];
        s7_deep <= s6_deep;
        s8_deep <= s7_deep;
        for (d = 0; d < 8; d = d + 1)
            if (rst || !frame_locked[d])
                far_deep[d] <= 1'b0;
            else if (s8_good && s8_lane_bit[d])
                far_deep[d] <= s8_deep;
    end

endmodule

`default_nettype wire
