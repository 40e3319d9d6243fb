// Burst deframer: checks CRC24, takes far-end flow control and delivers whole good bursts to the ports.
`default_nettype none

module burst_deframer #(
    parameter ACCEPT_GUARD = 128,       // core_clk cycles, at most 256, before a new port is served
    parameter RETRANSMIT   = 0          // 1: sequence checks of the retransmit format
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [64:0] rx_word,
    input  wire        rx_valid,
    input  wire        rx_aligned,

    input  wire [3:0]  accept,
    output wire [3:0]  port_taken,      // accept after the guard

    output reg  [31:0] far_xon,

    output reg         dn_valid,
    output reg  [63:0] dn_data,
    output reg         dn_sop,
    output reg         dn_eop,
    output reg  [2:0]  dn_bytes,
    output reg         dn_error,
    output reg  [1:0]  dn_port,

    output reg  [31:0] open_channel,    // channel holds its port's open packet
    output wire [3:0]  port_dn_open,
    output wire        discarding,

    output reg         burst_accepted,  // one-cycle events for the counters
    output reg         crc_error,
    output reg         open_packet_drop,
    output reg         wrong_plane_drop,
    output reg         burst_ignored,
    output reg         length_drop,
    output reg         error_ended,
    output reg         packet_aborted,
    output reg         cut_burst,
    output reg         framing_error,

    // RETRANSMIT FORMAT (upgrade image)
    input  wire        seq_active,      // retransmit format in force
    input  wire        seq_hold,        // in the restart handshake, nothing is accepted
    input  wire        seq_clear,       // expected number back to 0
    input  wire        abort_all,       // end every open packet with an error
    output reg  [10:0] expected,
    output reg         rx_fault,        // receive error of the retransmit format
    output reg         seq_gap,
    output reg         duplicate,
    output reg  [5:0]  dropped_words,   // data words of a burst that was not accepted
    output reg         retx_valid,      // retransmit control word with a good CRC24
    output reg  [15:0] retx_fields,     // its bits 57:42
    output reg  [1:0]  retx_answered,   // its bits 41:40
    output reg         burst_shown      // a burst not kept shows that burst E was sent
);

    localparam [23:0] CRC_INIT = 24'hFFFFFF;

    localparam [1:0] FRAME_ALIGN   = 2'd0;    // after reset or lost alignment
    localparam [1:0] FRAME_IDLE    = 2'd1;    // after a good idle control word
    localparam [1:0] FRAME_BURST   = 2'd2;    // after a good burst control word
    localparam [1:0] FRAME_DISCARD = 2'd3;    // after a bad control word

    localparam [1:0] ACTION_NONE    = 2'd0;
    localparam [1:0] ACTION_DELIVER = 2'd1;
    localparam [1:0] ACTION_SKIP    = 2'd2;

    // INPUT REGISTER
    // Words arriving while the link is not aligned are dropped, and the fall
    // of alignment enters the pipeline as a token in the place of a word.
    reg        aligned_q;
    reg        d0_data;
    reg        d0_control;
    reg        d0_framing;
    reg        d0_token;
    reg [63:0] d0_word;
    reg [23:0] d0_crc_low;              // a control word's CRC field reads as zero

    always @(posedge clk)
        if (rst) begin
            aligned_q  <= 1'b0;
            d0_data    <= 1'b0;
            d0_control <= 1'b0;
            d0_framing <= 1'b0;
            d0_token   <= 1'b0;
            d0_word    <= 64'd0;
            d0_crc_low <= 24'd0;
        end else begin
            aligned_q  <= rx_aligned;
            d0_data    <= rx_valid & rx_aligned & ~rx_word[64];
            d0_control <= rx_valid & rx_aligned & rx_word[64] & rx_word[63];
            d0_framing <= rx_valid & rx_aligned & rx_word[64] & ~rx_word[63];
            d0_token   <= aligned_q & ~rx_aligned;
            d0_word    <= rx_word[63:0];
            d0_crc_low <= rx_word[64] ? 24'h000000 : rx_word[23:0];
        end

    // CRC24
    // A retransmit control word (bit 63 clear) stands right after a control
    // word, where the running CRC is at its initial value, so the same
    // network checks it over the word alone. It leaves the burst CRC as is.
    // The CRC field of a control word is cleared at the input register, so
    // no word-type select sits inside the CRC loop.
    reg        d1_data;
    reg        d1_control;
    reg        d1_framing;
    reg        d1_token;
    reg [63:0] d1_word;
    reg [23:0] d1_crc;
    reg [23:0] crc_state;
    wire [23:0] crc_next;

    crc24 word_crc (
        .crc_in  (crc_state),
        .data    ({d0_word[63:24], d0_crc_low}),
        .crc_out (crc_next)
    );

    always @(posedge clk)
        if (rst) begin
            d1_data    <= 1'b0;
            d1_control <= 1'b0;
            d1_framing <= 1'b0;
            d1_token   <= 1'b0;
            d1_word    <= 64'd0;
            d1_crc     <= 24'd0;
            crc_state  <= CRC_INIT;
        end else begin
            d1_data    <= d0_data;
            d1_control <= d0_control;
            d1_framing <= d0_framing;
            d1_token   <= d0_token;
            d1_word    <= d0_word;
            d1_crc     <= crc_next;
            if (d0_data)
                crc_state <= crc_next;
            else if (d0_control || d0_token)
                crc_state <= CRC_INIT;
        end

    // CHECK AND BURST STORE
    reg  [6:0]  wr_ptr;
    reg  [6:0]  rd_ptr;
    reg  [6:0]  burst_start;
    wire [6:0]  store_fill = wr_ptr - rd_ptr;
    reg         store_room;             // the word checked this cycle fits

    reg  [1:0]  frame_state;
    reg  [10:0] frame_seq;
    reg  [4:0]  frame_channel;
    reg         frame_sop;
    reg  [5:0]  frame_length;
    reg         frame_bad;              // overlong, overflow or data after idle
    reg         record_room;            // room for three more delivery records

    wire good = d1_word[23:0] == ~d1_crc;
    wire closing = d1_control && frame_state == FRAME_BURST;
    wire cut_code = d1_word[60:57] == 4'b0010;
    wire bad_shape = closing ? frame_bad || (frame_length == 6'd0 && !cut_code)
                             : frame_state == FRAME_IDLE && frame_bad;

    // Retransmit format: only the expected number is kept, a cut or a burst
    // out of sequence is dropped without an abort, and the replay mends it
    wire        sequenced  = (RETRANSMIT != 0) && seq_active;
    wire [10:0] seq_offset = frame_seq - expected;
    wire        in_order   = !sequenced || (seq_offset == 11'd0 && !cut_code && !seq_hold);
    wire keep = closing && good && !bad_shape && record_room && in_order;
    wire malformed = d1_control && good && (bad_shape || (closing && !record_room));
    wire bad_crc = d1_control && !good && frame_state != FRAME_ALIGN;
    wire bad_framing_crc = d1_framing && !good && frame_state != FRAME_ALIGN;
    wire retx_word  = d1_framing && d1_word[63:58] == 6'b010010;
    wire retx_split = sequenced && d1_framing && frame_state == FRAME_BURST;
    wire store_write = d1_data && frame_state == FRAME_BURST && !frame_bad
                    && frame_length != 6'd32 && store_room;

    assign discarding = frame_state == FRAME_DISCARD;

    // STORE POINTERS
    // The burst decision is registered before it moves the pointers, so the
    // CRC compare and the burst checks have a cycle of their own. Each data
    // word is written a cycle after its check as well, which keeps the words
    // and the pointer moves in order. A kept burst moves burst_start up to
    // wr_ptr, and a dropped one, a lost alignment or a retransmit word inside
    // a burst take wr_ptr back to it.
    wire        wr_rewind = !d1_data && (d1_control ? closing && !keep : d1_token || retx_split);

    reg         write_now;
    reg         rewind_now;
    reg         keep_now;
    reg  [63:0] write_word;

    always @(posedge clk)
        if (rst) begin
            write_now  <= 1'b0;
            rewind_now <= 1'b0;
            keep_now   <= 1'b0;
        end else begin
            write_now  <= store_write;
            rewind_now <= wr_rewind;
            keep_now   <= keep;
        end

    always @(posedge clk)
        write_word <= d1_word;

    wire [6:0]  wr_ptr_next = rst        ? 7'd0
                            : write_now  ? wr_ptr + 7'd1
                            : rewind_now ? burst_start : wr_ptr;

    always @(posedge clk)
        wr_ptr <= wr_ptr_next;

    always @(posedge clk)
        if (rst)
            burst_start <= 7'd0;
        else if (keep_now)
            burst_start <= wr_ptr;

    // The fill rises by at most one word a cycle, and wr_ptr counts a checked
    // word two cycles late, so last cycle's fill below 62 leaves room for the
    // word checked now. The pointer compare then stays out of the store's
    // write enable, at the cost of two words of a store that never fills.
    always @(posedge clk)
        if (rst)
            store_room <= 1'b1;
        else
            store_room <= store_fill < 7'd62;

    always @(posedge clk)
        if (rst) begin
            frame_state   <= FRAME_ALIGN;
            frame_channel <= 5'd0;
            frame_seq     <= 11'd0;
            frame_sop     <= 1'b0;
            frame_length  <= 6'd0;
            frame_bad     <= 1'b0;
        end else if (d1_data) begin
            if (store_write) begin
                frame_length <= frame_length + 6'd1;
            end else if (frame_state == FRAME_BURST || frame_state == FRAME_IDLE) begin
                frame_bad    <= 1'b1;
            end
        end else if (d1_control) begin
            frame_channel <= d1_word[36:32];
            frame_seq     <= {d1_word[39:37], d1_word[31:24]};
            frame_sop     <= d1_word[61];
            frame_length  <= 6'd0;
            frame_bad     <= 1'b0;
            if (good)
                frame_state <= d1_word[62] ? FRAME_BURST : FRAME_IDLE;
            else
                frame_state <= FRAME_DISCARD;
        end else if (d1_token) begin
            frame_state <= FRAME_ALIGN;
        end else if (retx_split) begin
            frame_state <= FRAME_DISCARD;
        end

    // SEQUENCE CHECK
    wire bad_any = bad_crc || bad_framing_crc;

    // A burst that a good control word opened, numbered from E to E + 1,024
    // and not kept, shows that the far end has sent burst E, cut ones
    // included. A burst whose opening word was lost shows nothing, since
    // after an acceptance it can be a duplicate.
    wire burst_ends = frame_state == FRAME_BURST && (closing || d1_token || retx_split);

    always @(posedge clk)
        if (rst || RETRANSMIT == 0) begin
            expected      <= 11'd0;
            rx_fault      <= 1'b0;
            seq_gap       <= 1'b0;
            duplicate     <= 1'b0;
            dropped_words <= 6'd0;
            retx_valid    <= 1'b0;
            retx_fields   <= 16'd0;
            retx_answered <= 2'd0;
            burst_shown   <= 1'b0;
        end else begin
            if (seq_clear)
                expected <= 11'd0;
            else if (keep && sequenced)
                expected <= expected + 11'd1;
            seq_gap       <= sequenced && closing && good && !malformed && !cut_code && !seq_hold
                          && seq_offset != 11'd0 && seq_offset <= 11'd1024;
            duplicate     <= sequenced && closing && good && !malformed && !cut_code && !seq_hold
                          && seq_offset > 11'd1024;
            rx_fault      <= sequenced && (bad_any || malformed || d1_token || retx_split);
            dropped_words <= (sequenced && closing && !keep) ? frame_length : 6'd0;
            retx_valid    <= retx_word && good && frame_state != FRAME_BURST;
            retx_fields   <= d1_word[57:42];
            retx_answered <= d1_word[41:40];
            burst_shown   <= sequenced && !seq_hold && burst_ends && !keep && seq_offset <= 11'd1024;
        end

    // Far-end flow control from every control word with a good CRC24. The
    // calendar entry is registered once before far_xon, so the CRC compare
    // and the scheduler can sit apart.
    reg        xon_take;
    reg        xon_low;                 // entry of channels 0 to 15
    reg [15:0] xon_entry;
    integer k;

    always @(posedge clk)
        if (rst) begin
            xon_take  <= 1'b0;
            xon_low   <= 1'b0;
            xon_entry <= 16'd0;
        end else begin
            xon_take  <= d1_control && good;
            xon_low   <= d1_word[56];
            for (k = 0; k < 16; k = k + 1)
                xon_entry[k] <= d1_word[55 - k];
        end

    always @(posedge clk)
        if (rst || !aligned_q)
            far_xon <= 32'd0;
        else if (xon_take) begin
            if (xon_low)
                far_xon[15:0]  <= xon_entry;
            else
                far_xon[31:16] <= xon_entry;
        end

    reg        d2_burst;
    reg        d2_abort;                // abort every open packet
    reg [4:0]  d2_channel;
    reg        d2_sop;
    reg [3:0]  d2_eop_format;
    reg [5:0]  d2_length;
    reg [8:0]  d2_total;                // packet words up to this burst

    // Packet length so far, from the commit state. Two bursts close at least
    // two cycles apart, so the commit of the previous one is already in.
    reg  [7:0] open_words [0:3];
    wire [8:0] total_next = (frame_sop ? 9'd0 : {1'b0, open_words[frame_channel[4:3]]})
                          + {3'd0, frame_length};

    always @(posedge clk)
        if (rst) begin
            d2_burst      <= 1'b0;
            d2_abort      <= 1'b0;
            d2_channel    <= 5'd0;
            d2_sop        <= 1'b0;
            d2_eop_format <= 4'd0;
            d2_length     <= 6'd0;
            d2_total      <= 9'd0;
            crc_error     <= 1'b0;
            cut_burst     <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            d2_burst      <= keep;
            d2_abort      <= (!sequenced && (malformed || bad_crc || d1_token))
                          || ((RETRANSMIT != 0) && abort_all);
            d2_channel    <= frame_channel;
            d2_sop        <= frame_sop;
            d2_eop_format <= d1_word[60:57];
            d2_length     <= frame_length;
            d2_total      <= total_next;
            crc_error     <= bad_crc || bad_framing_crc;
            cut_burst     <= (sequenced ? closing && good && !bad_shape : keep) && cut_code;
            framing_error <= d1_control && good && bad_shape;
        end

    // COMMIT
    // The guard keeps a newly accepted port silent until the other plane has
    // emptied its store, so the two planes never drive one port together.
    // The far end may answer XON at once, so the link core sends XON for the
    // port only from port_taken, once the guard has ended.
    reg [7:0] guard_count [0:3];
    reg [3:0] accept_q;
    integer g;

    always @(posedge clk)
        for (g = 0; g < 4; g = g + 1)
            if (rst || !accept[g]) begin
                guard_count[g] <= 8'd0;
                accept_q[g]    <= 1'b0;
            end else if (guard_count[g] != ACCEPT_GUARD - 1) begin
                guard_count[g] <= guard_count[g] + 8'd1;
            end else begin
                accept_q[g]    <= 1'b1;
            end

    assign port_taken = accept_q;

    reg [3:0] open_valid;
    reg [2:0] open_sub [0:3];

    wire [1:0] port = d2_channel[4:3];
    wire       cut = d2_eop_format == 4'b0010;
    wire       has_eop = d2_eop_format != 4'b0000 && !cut;
    wire [2:0] last_bytes = d2_eop_format[3] ? d2_eop_format[2:0] : 3'd0;
    wire       owner = open_valid[port] && open_sub[port] == d2_channel[2:0];
    wire [8:0] total = d2_total;

    // Byte count 8 x total - 8 + last, with last 1 to 8 (0 meaning 8)
    wire too_short = has_eop && (total < 9'd8 || (total == 9'd8 && last_bytes != 3'd0 && last_bytes < 3'd4));
    wire too_long  = has_eop ? (total > 9'd250 || (total == 9'd250 && (last_bytes == 3'd0 || last_bytes > 3'd4)))
                             : total >= 9'd250;

    reg [3:0] abort_mask;
    reg [1:0] action;
    reg       end_packet;
    reg       end_error;

    // A burst accepted in the cycle of an abort is handled after it, as on a
    // port with no open packet, so its words are always delivered or skipped
    always @* begin
        abort_mask = d2_abort ? open_valid : 4'd0;
        action     = ACTION_NONE;
        end_packet = has_eop;
        end_error  = has_eop && !d2_eop_format[3];
        if (d2_burst) begin
            action = ACTION_SKIP;
            if (cut) begin
                if (owner && !d2_abort)
                    abort_mask[port] = 1'b1;
            end else if (accept_q[port]) begin
                if (d2_sop && open_valid[port] && !d2_abort)
                    abort_mask[port] = 1'b1;
                else if (d2_sop || (owner && !d2_abort))
                    action = ACTION_DELIVER;
            end
            if (action == ACTION_DELIVER && (too_short || too_long)) begin
                end_packet = 1'b1;
                end_error  = 1'b1;
            end
        end
    end

    integer p;

    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (rst) begin
                open_valid[p] <= 1'b0;
                open_sub[p]   <= 3'd0;
                open_words[p] <= 8'd0;
            end else if (!accept_q[p]) begin
                open_valid[p] <= 1'b0;
            end else if (action == ACTION_DELIVER && port == p[1:0]) begin
                open_valid[p] <= !end_packet;
                open_sub[p]   <= d2_channel[2:0];
                open_words[p] <= total[7:0];
            end else if (abort_mask[p]) begin
                open_valid[p] <= 1'b0;
            end

    always @(posedge clk)
        if (rst) begin
            burst_accepted   <= 1'b0;
            open_packet_drop <= 1'b0;
            wrong_plane_drop <= 1'b0;
            burst_ignored    <= 1'b0;
            length_drop      <= 1'b0;
            error_ended      <= 1'b0;
        end else begin
            burst_accepted   <= d2_burst && !cut;
            open_packet_drop <= d2_burst && !cut && accept_q[port] && d2_sop && open_valid[port] && !d2_abort;
            wrong_plane_drop <= d2_burst && !cut && !accept_q[port] && d2_sop;
            burst_ignored    <= d2_burst && !cut && accept_q[port] && !d2_sop && (!owner || d2_abort);
            length_drop      <= action == ACTION_DELIVER && (too_short || too_long);
            error_ended      <= action == ACTION_DELIVER && has_eop && !d2_eop_format[3]
                             && !too_short && !too_long;
        end

    integer n;

    always @(posedge clk)
        for (n = 0; n < 32; n = n + 1)
            open_channel[n] <= !rst && open_valid[n / 8] && open_sub[n / 8] == n[2:0];

    // DELIVERY RECORDS
    // abort mask, action, port, SOP, EOP, error, bytes, length
    reg  [19:0] record [0:15];
    reg  [3:0]  record_wr;
    reg  [3:0]  record_rd;
    reg  [4:0]  record_queued;
    wire        record_push = d2_burst || (d2_abort && open_valid != 4'd0);
    wire        record_pop;

    always @(posedge clk)
        if (record_push)
            record[record_wr] <= {abort_mask, action, port, d2_sop, end_packet, end_error,
                                  last_bytes, d2_length};

    always @(posedge clk)
        if (rst) begin
            record_wr     <= 4'd0;
            record_rd     <= 4'd0;
            record_queued <= 5'd0;
            record_room   <= 1'b1;
        end else begin
            if (record_push)
                record_wr <= record_wr + 4'd1;
            if (record_pop)
                record_rd <= record_rd + 4'd1;
            record_queued <= record_queued + {4'd0, record_push} - {4'd0, record_pop};
            record_room   <= record_queued < 5'd10;
        end

    // DELIVERY
    reg        current;
    reg [3:0]  current_abort;
    reg [1:0]  current_action;
    reg [1:0]  current_port;
    reg        current_sop;
    reg        current_eop;
    reg        current_error;
    reg [2:0]  current_bytes;
    reg [5:0]  words_left;
    reg        first_word;
    reg [3:0]  out_open;                // port has an open packet on dn_*

    // A port that stops accepting gets its open packet ended at once
    wire [3:0] fall_abort = out_open & ~accept_q;
    wire [3:0] abort_set  = (fall_abort != 4'd0) ? fall_abort : current_abort;
    wire [3:0] abort_pick = abort_set & (~abort_set + 4'd1);
    wire [1:0] abort_port = abort_pick[1] ? 2'd1 : abort_pick[2] ? 2'd2 : abort_pick[3] ? 2'd3 : 2'd0;
    wire       abort_step = fall_abort != 4'd0 || (current && current_abort != 4'd0);

    wire last_word  = words_left == 6'd1;
    wire deliver    = current && !abort_step && current_action == ACTION_DELIVER;
    wire skip       = current && !abort_step && current_action == ACTION_SKIP;
    wire finish     = current && !abort_step && (current_action != ACTION_DELIVER || last_word);
    wire word_sop   = first_word && current_sop;
    wire word_eop   = last_word && current_eop;
    wire word_ok    = accept_q[current_port] && (word_sop || out_open[current_port]);
    wire emit       = deliver && word_ok;

    // Every dn_* field is zero without dn_valid, so the planes can be ORed.

    assign record_pop = (!current || finish) && record_queued != 5'd0;

    wire [19:0] head = record[record_rd];

    always @(posedge clk)
        if (rst) begin
            current        <= 1'b0;
            current_abort  <= 4'd0;
            current_action <= ACTION_NONE;
            current_port   <= 2'd0;
            current_sop    <= 1'b0;
            current_eop    <= 1'b0;
            current_error  <= 1'b0;
            current_bytes  <= 3'd0;
            words_left     <= 6'd0;
            first_word     <= 1'b0;
        end else begin
            if (fall_abort == 4'd0 && current && current_abort != 4'd0)
                current_abort <= current_abort & ~abort_pick;
            if (deliver) begin
                words_left <= words_left - 6'd1;
                first_word <= 1'b0;
            end
            if (record_pop) begin
                current        <= 1'b1;
                current_abort  <= head[19:16];
                current_action <= head[15:14];
                current_port   <= head[13:12];
                current_sop    <= head[11];
                current_eop    <= head[10];
                current_error  <= head[9];
                current_bytes  <= head[8:6];
                words_left     <= head[5:0];
                first_word     <= 1'b1;
            end else if (finish) begin
                current        <= 1'b0;
            end
        end

    wire [6:0] rd_ptr_next = rst     ? 7'd0
                           : deliver ? rd_ptr + 7'd1
                           : skip    ? rd_ptr + {1'b0, words_left} : rd_ptr;

    always @(posedge clk)
        rd_ptr <= rd_ptr_next;

    // STORE BANKS
    // The store is four banks of 16 words in LUT RAM. Each bank has its own
    // registered copy of the pointers, and decodes its own select from it,
    // so no pointer bit fans out to all 64 cells. The keep stops yosys
    // merging the copies with the pointers.
    wire [255:0] bank_word;
    wire [3:0]   bank_read;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : store
            (* ram_style = "distributed" *)
            reg [63:0] words [0:15];
            reg [5:0]  write_copy;
            reg [5:0]  read_copy;

            (* keep *)
            always @(posedge clk) begin
                write_copy <= wr_ptr_next[5:0];
                read_copy  <= rd_ptr_next[5:0];
            end

            always @(posedge clk)
                if (write_now && write_copy[5:4] == bank)
                    words[write_copy[3:0]] <= write_word;

            assign bank_word[64 * bank +: 64] = words[read_copy[3:0]];
            assign bank_read[bank] = read_copy[5:4] == bank;

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
            always @(posedge clk)
                if (write_copy != wr_ptr[5:0] || read_copy != rd_ptr[5:0])
                    $error("burst_deframer %m: the pointer copies of store bank %0d differ from wr_ptr %0d, rd_ptr %0d",
                           bank, wr_ptr, rd_ptr);
`end_keywords
`endif
        end
    endgenerate

    wire [63:0] store_word = ({64{bank_read[0]}} & bank_word[63:0])    | ({64{bank_read[1]}} & bank_word[127:64])
                           | ({64{bank_read[2]}} & bank_word[191:128]) | ({64{bank_read[3]}} & bank_word[255:192]);

    always @(posedge clk)
        if (rst) begin
            out_open <= 4'd0;
        end else if (abort_step) begin
            out_open[abort_port] <= 1'b0;
        end else if (emit) begin
            out_open[current_port] <= !word_eop;
        end

    always @(posedge clk)
        if (rst) begin
            dn_valid       <= 1'b0;
            dn_data        <= 64'd0;
            dn_sop         <= 1'b0;
            dn_eop         <= 1'b0;
            dn_bytes       <= 3'd0;
            dn_error       <= 1'b0;
            dn_port        <= 2'd0;
            packet_aborted <= 1'b0;
        end else if (abort_step) begin
            dn_valid       <= out_open[abort_port];
            dn_data        <= 64'd0;
            dn_sop         <= 1'b0;
            dn_eop         <= out_open[abort_port];
            dn_bytes       <= 3'd0;
            dn_error       <= out_open[abort_port];
            dn_port        <= out_open[abort_port] ? abort_port : 2'd0;
            packet_aborted <= out_open[abort_port];
        end else begin
            dn_valid       <= emit;
            dn_data        <= emit ? store_word : 64'd0;
            dn_sop         <= emit && word_sop;
            dn_eop         <= emit && word_eop;
            dn_bytes       <= (emit && word_eop) ? current_bytes : 3'd0;
            dn_error       <= emit && word_eop && current_error;
            dn_port        <= emit ? current_port : 2'd0;
            packet_aborted <= 1'b0;
        end

    assign port_dn_open = open_valid | out_open;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst) begin
            if (d1_data && frame_state == FRAME_BURST && !store_room)
                $display("%m: burst store overflow at %0t", $time);
            if (closing && good && !record_room)
                $display("%m: burst dropped for want of a delivery record at %0t", $time);
            if (record_push && record_queued == 5'd16)
                $display("%m: delivery record overflow at %0t", $time);
            if (emit && word_sop && out_open[current_port])
                $display("%m: second open packet on port %0d at %0t", current_port, $time);
        end
`endif

endmodule

`default_nettype wire
