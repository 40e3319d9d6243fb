// Burst reader of one link: cuts the next burst of a channel and reads it from the queue buffer.
`default_nettype none

module queue_reader #(
    parameter REQUEST_DEPTH = 3         // requests queued, up to three
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         slot,               // the shared ports belong to this reader in this cycle

    input  wire         req_valid,
    input  wire [4:0]   req_channel,
    output wire         req_ready,

    input  wire         discard_valid,      // discard_channel is held nowhere
    input  wire [4:0]   discard_channel,
    output reg          discard_done,       // in the cycle after the slot
    output reg  [4:0]   discard_done_channel,
    output wire         discard_packet,
    output wire         discard_start,      // a discard of setup_channel is set up

    output wire [4:0]   want_channel,       // channel of the oldest request
    input  wire         want_free,          // not held by the other reader
    output wire [4:0]   pick_channel,       // channel read in the cycle before the slot
    input  wire         pick_whole,         // it holds a whole packet
    input  wire         pick_fresh,         // its head packet is the fresh entry
    input  wire [18:0]  pick_fresh_entry,   // first page, length in words
    input  wire [22:0]  pick_head_entry,    // page, offset, rest, started
    output reg          pick_discard,       // the setup in the slot is a discard
    output reg  [4:0]   setup_channel,
    input  wire         setup_free,         // still free in the slot

    output wire [4:0]   finish_channel,
    input  wire         finish_whole,
    input  wire         finish_fresh,

    output wire         packet_taken,       // the burst set up ends its packet
    output wire         fresh_taken,
    output wire         head_write,
    output wire [22:0]  head_data,

    output reg          free_valid,         // in the cycle after the slot
    output reg  [10:0]  free_page,
    output reg  [4:0]   free_channel,

    output wire         meta_read,
    output wire [10:0]  meta_addr,
    input  wire [18:0]  meta_data,          // in the cycle after meta_read: next page, length

    output wire         data_read,
    output wire [12:0]  data_addr,
    input  wire [143:0] data_pair,          // three cycles after data_read: odd word, even word

    output wire         active,
    output wire [4:0]   active_channel,
    output wire [2:0]   queued,             // request FIFO entries in use, oldest in bit 0
    output wire [14:0]  queued_channel,

    output reg          bq_valid,
    output reg  [63:0]  bq_data,
    output reg          bq_sop,
    output reg          bq_eop,
    output reg  [2:0]   bq_bytes,
    output reg          bq_last
);

    // REQUEST FIFO
    // A link has at most three bursts granted and not yet received, so with
    // three entries the register slice before the reader never holds a
    // granted request back, and a late grant is always queued here. The
    // oldest request sits in entry 0 and the others move up as it is taken.
    localparam [1:0] REQUEST_LIMIT = REQUEST_DEPTH;

    reg  [4:0] req_fifo [0:2];
    reg  [1:0] req_count;

    wire       req_push = req_valid && req_ready;
    wire       take_request;
    wire [1:0] req_slot = req_count - {1'b0, take_request};

    assign want_channel = req_fifo[0];
    assign req_ready    = !rst && req_count != REQUEST_LIMIT;

    // BURST STATE
    reg        running;
    reg        finishing;
    reg        discarding;
    reg        ends_packet;                   // burst ends its packet
    reg        wrapped;                 // last step left its page
    reg        sop_next;
    reg [4:0]  channel;
    reg [10:0] page;
    reg [2:0]  offset;
    reg [7:0]  left;                    // words left in the burst
    reg [7:0]  rest;                    // words left in the packet
    reg [18:0] link;                    // page link of the current page
    reg        link_due;

    assign active         = running || finishing;
    assign active_channel = channel;
    assign finish_channel = channel;

    assign queued         = {req_count > 2'd2, req_count > 2'd1, req_count != 2'd0};
    assign queued_channel = {req_fifo[2], req_fifo[1], req_fifo[0]};

    // SETUP
    // The cycle before the slot picks what the slot may set up and reads the
    // channel, and the slot checks that the channel is still free. A channel
    // held elsewhere in either cycle is left for a later slot, so no write to
    // its head can fall between the read and the setup. A packet linked in
    // between only makes an empty channel whole, and is seen next time.
    // A discard waits until no request for its channel is queued or running,
    // so a request accepted before the discard still finds its packet, and
    // then comes before link requests in a slot without a finish. A request
    // waits while its channel is held by the other reader or holds no whole
    // packet. The finish of the previous burst shares the slot with the setup
    // of the next.
    reg        pick_request;
    reg        setup_whole;
    reg        setup_fresh;
    reg [18:0] fresh_entry;
    reg [22:0] head_entry;

    // The discard marks, and the channel offered from them, settle within two
    // cycles after a discard is done, so the pick leaves discards alone until
    // then.
    reg discard_settling;

    wire pick_discard_now = discard_valid && !discard_settling && !discard_done;

    assign pick_channel = pick_discard_now ? discard_channel : want_channel;

    always @(posedge clk)
        if (rst) begin
            pick_discard  <= 1'b0;
            pick_request  <= 1'b0;
        end else if (!slot) begin
            pick_discard  <= pick_discard_now;
            pick_request  <= !pick_discard_now && req_count != 2'd0 && want_free;
        end

    always @(posedge clk)
        if (!slot) begin
            setup_channel <= pick_channel;
            setup_whole   <= pick_whole;
            setup_fresh   <= pick_fresh;
            fresh_entry   <= pick_fresh_entry;
            head_entry    <= pick_head_entry;
        end

    wire idle_slot   = slot && !running;
    wire own_setup   = finishing && channel == setup_channel;

    wire take_discard = idle_slot && pick_discard && setup_free && !finishing;
    assign take_request = idle_slot && !pick_discard && pick_request && setup_free
                          && !own_setup && setup_whole;

    wire        head_started = head_entry[0];
    wire        partly_sent  = setup_whole && !setup_fresh && head_started;
    wire [10:0] start_page   = setup_fresh ? fresh_entry[18:8] : head_entry[22:12];
    wire [2:0]  start_offset = setup_fresh ? 3'd0 : head_entry[11:9];
    wire [7:0]  start_rest   = setup_fresh ? fresh_entry[7:0] : head_entry[8:1];
    wire        start_sop    = setup_fresh || !head_started;

    // Bursts of at most 32 words; a rest of 33 to 39 is split in halves.
    wire [5:0]  half_up      = {1'b0, start_rest[5:1]} + {5'd0, start_rest[0]};
    wire [5:0]  cut          = (start_rest >= 8'd40) ? 6'd32
                             : (start_rest > 8'd32) ? half_up : start_rest[5:0];
    wire        cut_final    = start_rest <= 8'd32;

    // A setup of a discard that starts is always a discard of the picked
    // kind, so the burst values follow the pick and not the start decision.
    wire [7:0]  start_left = pick_discard ? start_rest : {2'b00, cut};

    wire discard_now = take_discard && partly_sent;
    wire start_burst = take_request || discard_now;

    assign packet_taken   = (take_request && cut_final) || discard_now;
    assign fresh_taken    = take_request && setup_fresh;
    assign discard_packet = discard_now;
    assign discard_start  = take_discard;

    // STEP
    // A normal step reads one word pair, a discard step skips the rest of a
    // page. Leaving a page frees it and follows its link, read in an earlier
    // slot.
    wire        step      = slot && running;
    wire [3:0]  room      = 4'd8 - {1'b0, offset};
    wire        left_one  = left == 8'd1;
    wire        left_room = left[7:4] == 4'd0 && left[3:0] <= room;
    wire [3:0]  span      = discarding ? (left_room ? left[3:0] : room)
                                       : (offset[0] || left_one) ? 4'd1 : 4'd2;
    wire [2:0]  end_point = offset + span[2:0];
    wire [7:0]  left_next = left - {4'd0, span};

    // Whether the next step leaves its page and whether it ends the burst
    // are found when its offset and length are set, to keep them off the
    // paths to the shared ports.
    function [1:0] step_end(input discard, input [2:0] at, input [7:0] words);
        reg [3:0] space;
        reg       fits;
        begin
            space = 4'd8 - {1'b0, at};
            fits  = words[7:4] == 4'd0 && words[3:0] <= space;
            if (discard)
                step_end = {!fits || words[3:0] == space, fits};
            else
                step_end = {at == 3'd7 || (at == 3'd6 && words != 8'd1),
                            words == 8'd1 || (words == 8'd2 && !at[0])};
        end
    endfunction

    reg leave;
    reg done;

    // FINISH
    // A final burst hands the head to the next packet through the link of its
    // last page, unless the channel ran empty, in which case a later packet
    // arrives as the fresh entry.
    wire        finish_slot = slot && finishing;
    wire        follow      = ends_packet && finish_whole && !finish_fresh;

    assign head_write = finish_slot && (!ends_packet || follow);
    assign head_data  = ends_packet ? {link[18:8], 3'd0, link[7:0], 1'b0}
                              : {page, offset, rest, 1'b1};

    always @(posedge clk)
        if (rst) begin
            discard_done     <= 1'b0;
            discard_settling <= 1'b0;
        end else begin
            discard_done     <= (finish_slot && discarding) || (take_discard && !partly_sent);
            discard_settling <= discard_done;
        end

    always @(posedge clk)
        discard_done_channel <= finishing ? channel : setup_channel;

    // A page is returned in the cycle after the slot that leaves it, which is
    // the other reader's slot, so the two readers never return pages at once.
    always @(posedge clk)
        if (rst)
            free_valid <= 1'b0;
        else
            free_valid <= (step && leave) || (finish_slot && ends_packet && !wrapped);

    always @(posedge clk) begin
        free_page    <= page;
        free_channel <= channel;
    end

    // The link read of a setup is issued whenever one is picked, whether it
    // then starts or not, to keep the port grant off the setup decision.
    assign meta_read = slot && (running ? leave && !done : pick_request || pick_discard);
    assign meta_addr = running ? link[18:8] : start_page;

    assign data_read = step && !discarding;
    assign data_addr = {page, offset[2:1]};

    always @(posedge clk) begin
        if (take_request) begin
            req_fifo[0] <= req_fifo[1];
            req_fifo[1] <= req_fifo[2];
        end
        if (req_push)
            req_fifo[req_slot] <= req_channel;
    end

    always @(posedge clk)
        if (rst) begin
            req_count <= 2'd0;
            running   <= 1'b0;
            finishing <= 1'b0;
            link_due  <= 1'b0;
        end else begin
            req_count <= req_count + {1'b0, req_push} - {1'b0, take_request};

            link_due <= meta_read;

            if (finish_slot)
                finishing <= 1'b0;
            if (start_burst)
                running <= 1'b1;
            if (step && done) begin
                running   <= 1'b0;
                finishing <= 1'b1;
            end
        end

    always @(posedge clk) begin
        if (link_due)
            link <= meta_data;

        if (start_burst)
            {leave, done} <= step_end(pick_discard, start_offset, start_left);
        else if (step)
            {leave, done} <= step_end(discarding, end_point, left_next);

        if (start_burst) begin
            channel    <= setup_channel;
            discarding  <= pick_discard;
            ends_packet <= pick_discard || cut_final;
            page       <= start_page;
            offset     <= start_offset;
            rest       <= start_rest;
            left       <= start_left;
            sop_next   <= start_sop;
        end

        if (step) begin
            left     <= left_next;
            rest     <= rest - {4'd0, span};
            sop_next <= 1'b0;
            wrapped  <= leave;
            offset   <= end_point;
            if (leave)
                page <= link[18:8];
        end
    end

    // READ PIPELINE
    // Flags of the pair read in this slot: valid, first of packet, end of
    // packet, end of burst, for the even and the odd word. They follow the
    // read through the three cycles of the buffer.
    reg       read_due;
    reg [1:0] read_valid;
    reg       read_sop;
    reg [1:0] read_eop;
    reg [1:0] read_last;

    reg       fetch_due;
    reg [1:0] fetch_valid;
    reg       fetch_sop;
    reg [1:0] fetch_eop;
    reg [1:0] fetch_last;

    reg       pair_due;
    reg [1:0] pair_valid;
    reg       pair_sop;
    reg [1:0] pair_eop;
    reg [1:0] pair_last;

    reg        hold_valid;
    reg [63:0] hold_data;
    reg        hold_eop;
    reg [2:0]  hold_bytes;
    reg        hold_last;

    wire [71:0] even_word = data_pair[71:0];
    wire [71:0] odd_word  = data_pair[143:72];

    always @(posedge clk) begin
        read_valid <= {offset[0] || left >= 8'd2, !offset[0]};
        read_sop   <= sop_next;
        read_eop   <= offset[0] ? {rest == 8'd1, 1'b0} : {rest == 8'd2, rest == 8'd1};
        read_last  <= offset[0] ? {left == 8'd1, 1'b0} : {left == 8'd2, left == 8'd1};
        fetch_valid <= read_valid;
        fetch_sop   <= read_sop;
        fetch_eop   <= read_eop;
        fetch_last  <= read_last;
        pair_valid  <= fetch_valid;
        pair_sop    <= fetch_sop;
        pair_eop    <= fetch_eop;
        pair_last   <= fetch_last;
    end

    always @(posedge clk)
        if (rst) begin
            read_due   <= 1'b0;
            fetch_due  <= 1'b0;
            pair_due   <= 1'b0;
            hold_valid <= 1'b0;
            hold_eop   <= 1'b0;
            hold_last  <= 1'b0;
            bq_valid   <= 1'b0;
        end else begin
            read_due  <= data_read;
            fetch_due <= read_due;
            pair_due  <= fetch_due;
            if (pair_due) begin
                bq_valid   <= 1'b1;
                hold_valid <= pair_valid[0] && pair_valid[1];
                hold_eop   <= pair_eop[1];
                hold_last  <= pair_last[1];
            end else begin
                bq_valid   <= hold_valid;
                hold_valid <= 1'b0;
            end
        end

    always @(posedge clk)
        if (pair_due) begin
            bq_sop     <= pair_sop;
            bq_data    <= pair_valid[0] ? even_word[63:0] : odd_word[63:0];
            bq_eop     <= pair_valid[0] ? pair_eop[0] : pair_eop[1];
            bq_bytes   <= pair_valid[0] ? even_word[69:67] : odd_word[69:67];
            bq_last    <= pair_valid[0] ? pair_last[0] : pair_last[1];
            hold_data  <= odd_word[63:0];
            hold_bytes <= odd_word[69:67];
        end else begin
            bq_sop   <= 1'b0;
            bq_data  <= hold_data;
            bq_eop   <= hold_eop;
            bq_bytes <= hold_bytes;
            bq_last  <= hold_last;
        end

    // Side bits other than the byte count are not needed on the way out.
    wire unused = &{1'b0, even_word[71:70], even_word[66:64], odd_word[71:70], odd_word[66:64]};

endmodule

`default_nettype wire
