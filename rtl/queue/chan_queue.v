// Channel queues: one shared page buffer with a linked list of packets per channel.
`default_nettype none

module chan_queue (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   in_valid,           // port p in bit p, in_data[64p+63:64p] etc.
    output wire [3:0]   in_ready,
    input  wire [255:0] in_data,
    input  wire [3:0]   in_sop,
    input  wire [3:0]   in_eop,
    input  wire [11:0]  in_bytes,
    input  wire [3:0]   in_error,
    input  wire [19:0]  in_channel,

    output reg  [31:0]  chan_ready,

    input  wire [1:0]   burst_req_valid,    // link 0 plane A, link 1 plane B
    input  wire [9:0]   burst_req_channel,
    output wire [1:0]   burst_req_ready,
    output wire [1:0]   bq_valid,
    output wire [127:0] bq_data,
    output wire [1:0]   bq_sop,
    output wire [1:0]   bq_eop,
    output wire [5:0]   bq_bytes,
    output wire [1:0]   bq_last,

    input  wire [3:0]   drop_port_req,
    output reg  [3:0]   drop_port_done,
    output wire         drop_port_packet,   // a partly sent packet was discarded

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output reg          reg_hit,

    input  wire         bus_req,            // core bus ahead of the unit's register stage
    input  wire [11:0]  bus_addr
);

    localparam PAGES = 1280;

    integer mark;
    integer port;

    // RESET COPIES
    // The loads of rst spread over much of the queue, so each input slice,
    // each link's request slice and reader, the write side and the control
    // logic take a copy of rst of their own. Every copy is released in the
    // same cycle, one after rst.
    reg [3:0] input_rst;
    reg [1:0] reader_rst;
    reg       write_rst;                // arbiter, write stage, buffer writes, walker, free list, pool
    reg       control_rst;              // slot, counts, flags, discards, registers

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : input_reset
            (* keep *)
            always @(posedge clk)
                input_rst[copy] <= rst;
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : reader_reset
            (* keep *)
            always @(posedge clk)
                reader_rst[copy] <= rst;
        end
    endgenerate

    (* keep *)
    always @(posedge clk)
        write_rst <= rst;

    (* keep *)
    always @(posedge clk)
        control_rst <= rst;

    // SHARED PORT SLOTS
    // Reader A owns the buffer read port, the link read port and the free
    // push in even cycles, reader B in odd cycles. The walker takes any of
    // them that its owner leaves idle.
    reg slot;

    always @(posedge clk)
        if (control_rst)
            slot <= 1'b0;
        else
            slot <= !slot;

    // INPUT SLICES
    // Each port's words enter through a register slice beside the queue, so
    // the arbiter below works on registers and in_ready is registered.
    wire [3:0]   staged_valid;
    wire [3:0]   staged_ready;
    wire [255:0] staged_data;
    wire [3:0]   staged_sop;
    wire [3:0]   staged_eop;
    wire [11:0]  staged_bytes;
    wire [3:0]   staged_error;
    wire [19:0]  staged_channel;

    genvar input_port;
    generate
        for (input_port = 0; input_port < 4; input_port = input_port + 1) begin : inputs
            skid_stage #(
                .WIDTH (75)
            ) stage (
                .clk       (clk),
                .rst       (input_rst[input_port]),
                .in_valid  (in_valid[input_port]),
                .in_ready  (in_ready[input_port]),
                .in_data   ({in_data[64 * input_port +: 64], in_sop[input_port], in_eop[input_port],
                             in_bytes[3 * input_port +: 3], in_error[input_port],
                             in_channel[5 * input_port +: 5]}),
                .out_valid (staged_valid[input_port]),
                .out_ready (staged_ready[input_port]),
                .out_data  ({staged_data[64 * input_port +: 64], staged_sop[input_port], staged_eop[input_port],
                             staged_bytes[3 * input_port +: 3], staged_error[input_port],
                             staged_channel[5 * input_port +: 5]})
            );
        end
    endgenerate

    // WRITE ARBITER
    // Round robin over the staged words. The grant depends only on the
    // offers, so staged_ready follows staged_valid within the cycle.
    wire       walker_room;
    reg  [1:0] last_port;
    reg  [1:0] pick;
    reg        pick_valid;
    reg  [3:0] rotated;                 // offers, the port after the last one in bit 0
    reg  [1:0] step;

    always @* begin
        case (last_port)
            2'd0:    rotated = {staged_valid[0], staged_valid[3:1]};
            2'd1:    rotated = {staged_valid[1:0], staged_valid[3:2]};
            2'd2:    rotated = {staged_valid[2:0], staged_valid[3]};
            default: rotated = staged_valid;
        endcase
        casez (rotated)
            4'b???1: step = 2'd0;
            4'b??10: step = 2'd1;
            4'b?100: step = 2'd2;
            default: step = 2'd3;
        endcase
        pick       = last_port + 2'd1 + step;
        pick_valid = staged_valid != 4'd0 && !write_rst && walker_room;
    end

    assign staged_ready = {4{pick_valid}} & (4'b0001 << pick);

    reg        w_valid;
    reg [1:0]  w_port;
    reg [1:0]  ctx_port;                // copy of w_port for the port contexts
    reg [63:0] w_data;
    reg        w_sop;
    reg        w_eop;
    reg [2:0]  w_bytes;
    reg        w_error;
    reg [4:0]  w_channel;
    reg [4:0]  w_page_chan;             // channel of the packet the word belongs to

    always @(posedge clk) begin
        if (write_rst) begin
            w_valid   <= 1'b0;
            last_port <= 2'd0;
        end else begin
            w_valid <= pick_valid;
            if (pick_valid)
                last_port <= pick;
        end
        w_data    <= staged_data[64 * pick +: 64];
        w_sop     <= staged_sop[pick];
        w_eop     <= staged_eop[pick];
        w_bytes   <= staged_bytes[3 * pick +: 3];
        w_error   <= staged_error[pick];
        w_channel <= staged_channel[5 * pick +: 5];
    end

    // The port contexts lie beside the buffer writes and the page decision,
    // far from the offers that w_port also feeds, so they read a kept copy
    // and the long hop lands in a flop instead of ahead of the decision.
    // Both flops are kept, or yosys merges them into the kept one.
    (* keep *)
    always @(posedge clk)
        w_port <= pick;

    (* keep *)
    always @(posedge clk)
        ctx_port <= pick;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (ctx_port !== w_port) begin
            $display("%m: ctx_port differs from w_port");
            $stop;
        end
`endif

    // PORT WRITE CONTEXTS
    reg [3:0]  ctx_open;                // a packet is being written
    reg [3:0]  ctx_drop;                // the rest of a refused packet is skipped
    reg [4:0]  ctx_channel [0:3];
    reg [10:0] ctx_first   [0:3];
    reg [10:0] ctx_page    [0:3];
    reg [2:0]  ctx_offset  [0:3];
    reg [7:0]  ctx_length  [0:3];       // words written so far
    reg [5:0]  ctx_pages   [0:3];

    // The packet channel of the next word is found one stage ahead, taking a
    // first word of the same port now in the write stage into account. It is
    // formed for every port beside the arbiter, which then only selects.
    wire [19:0] offer_chan;

    genvar offer;
    generate
        for (offer = 0; offer < 4; offer = offer + 1) begin : offered
            assign offer_chan[5 * offer +: 5] =
                staged_sop[offer]                             ? staged_channel[5 * offer +: 5] :
                (w_valid && w_sop && w_port == offer)         ? w_channel
                                                              : ctx_channel[offer];
        end
    endgenerate

    always @(posedge clk)
        if (write_rst)
            w_page_chan <= 5'd0;
        else
            w_page_chan <= offer_chan[5 * pick +: 5];

    wire        open      = ctx_open[ctx_port];
    wire        dropping  = ctx_drop[ctx_port];
    wire [4:0]  cur_chan  = ctx_channel[ctx_port];
    wire [10:0] first     = ctx_first[ctx_port];
    wire [10:0] cur_page  = ctx_page[ctx_port];
    wire [2:0]  cur_off   = ctx_offset[ctx_port];
    wire [7:0]  cur_len   = ctx_length[ctx_port];
    wire [5:0]  cur_pages = ctx_pages[ctx_port];

    // WRITE STAGE
    // A page is taken at the first word of a packet, and at every word that
    // fills a page when more words follow. A packet that meets its channel
    // limit or the pool is refused whole. A bad packet, one cut short by a new
    // first word, or one past the longest legal length is handed to the
    // walker, which returns its pages.
    wire        page_avail;
    wire [10:0] alloc_page;
    wire        pool_full;
    wire        page_blocked;           // channel at its limit, counting a page taken just before
    reg         took_late;              // page taken in the previous cycle
    reg         took_decide;            // copies of took_late: page decision
    reg         took_offer;             // offers beside the arbiter
    reg         took_refresh;           // refresh paths
    reg         took_flags;             // channel flags
    reg  [4:0]  took_chan;

    wire        start      = w_valid && w_sop;
    wire        bad_single = w_eop && w_error;
    wire        body       = w_valid && !w_sop && open && !dropping;
    wire [4:0]  page_chan  = w_page_chan;
    wire        room_ok    = page_avail && !pool_full && !page_blocked;

    // The 255th word of a packet sits at offset 6, so a packet cut off for
    // length never asks for a page in the same cycle.
    wire        too_long   = body && !w_eop && cur_len == 8'd254;
    wire        want_first = start && !bad_single;
    wire        want_next  = body && cur_off == 3'd7 && !w_eop;
    wire        got_page   = (want_first || want_next) && room_ok;
`ifndef SYNTHESIS
    wire        pool_grant = (want_first || want_next) && page_avail && !pool_full;
    wire [31:0] blocked;                // the per-channel stop registers before the split
`endif
    wire        refused    = (want_first || want_next) && !room_ok;

    // STOP OF THE NEXT WORD
    // The level bits of the next word's channel are read a cycle ahead, for
    // every port beside the arbiter, so the 32-way channel multiplexer is
    // off the path from the page channel into the free list. The read is
    // indexed by the staged word's own channel, a register: the classifier
    // holds the packet's channel on every word, so it equals the page
    // channel whenever a page is decided. The refresh writes and the page
    // taken in the cycle of the read are kept beside it. A page that the
    // same channel takes in the write stage of that cycle is forwarded
    // through took_late, so no per-channel flag waits on the pool's grant.
    wire [95:0] blocked_levels;         // level bits 2:0 of each channel
    wire        refresh_valid;
    wire [14:0] refresh_write_chan;
    wire [5:0]  refresh_levels;         // bits 1:0 of each path's levels
    wire [31:0] offer_stop;

    generate
        for (offer = 0; offer < 4; offer = offer + 1) begin : offered_stop
            wire [4:0] chan = staged_channel[5 * offer +: 5];
            wire [2:0] levels = blocked_levels[3 * chan +: 3];
            wire [2:0] written;

            assign written[0] = refresh_valid && refresh_write_chan[4:0] == chan;
            assign written[1] = refresh_valid && refresh_write_chan[9:5] == chan;
            assign written[2] = refresh_valid && refresh_write_chan[14:10] == chan;

            assign offer_stop[8 * offer +: 8] = {levels, written, took_offer && took_chan == chan,
                                                 chan == page_chan};
        end
    endgenerate

    reg [2:0] page_levels;              // its level bits 2:0
    reg [2:0] page_written;             // refresh paths that wrote it then
    reg       page_took;                // it took a page then, counted one cycle late
    reg       page_same;                // the write stage held the same channel then
    reg [5:0] page_refresh;             // bits 1:0 of the three paths' levels then

    always @(posedge clk)
        if (write_rst) begin
            page_levels  <= 3'd0;
            page_written <= 3'd0;
            page_took    <= 1'b0;
            page_same    <= 1'b0;
        end else begin
            {page_levels, page_written, page_took, page_same} <= offer_stop[8 * pick +: 8];
        end

    always @(posedge clk)
        page_refresh <= refresh_levels;

    reg [1:0] page_next;                // level bits 1:0 that the register loads from

    always @* begin
        if (page_written[2])
            page_next = page_refresh[5:4];
        else if (page_written[1])
            page_next = page_refresh[3:2];
        else if (page_written[0])
            page_next = page_refresh[1:0];
        else if (page_took)
            page_next = page_levels[2:1];
        else
            page_next = page_levels[1:0];
    end

    assign page_blocked = (took_decide && page_same) ? page_next[1] : page_next[0];

    wire        good_end   = body && w_eop && !w_error;
    wire        one_word   = start && got_page && w_eop;
    wire        chain_link = want_next && got_page;

    wire        chain_valid = (start && open) || (body && w_eop && w_error)
                            || (body && want_next && !room_ok) || too_long;

    wire        write_word = (start && got_page) || body;
    wire [10:0] word_page  = start ? alloc_page : cur_page;
    wire [2:0]  word_off   = start ? 3'd0 : cur_off;
    wire [71:0] word_entry = {w_sop, w_eop, w_eop ? w_bytes : 3'd0, 3'd0, w_data};

    always @(posedge clk)
        if (write_rst) begin
            ctx_open <= 4'd0;
            ctx_drop <= 4'd0;
        end else if (start) begin
            ctx_open[ctx_port] <= got_page && !w_eop;
            ctx_drop[ctx_port] <= !got_page && !w_eop;
        end else if (w_valid) begin
            if (dropping) begin
                if (w_eop)
                    ctx_drop[ctx_port] <= 1'b0;
            end else if (open) begin
                if (w_eop)
                    ctx_open[ctx_port] <= 1'b0;
                else if (refused || too_long) begin
                    ctx_open[ctx_port] <= 1'b0;
                    ctx_drop[ctx_port] <= 1'b1;
                end
            end
        end

    always @(posedge clk)
        if (start) begin
            ctx_channel[ctx_port] <= w_channel;
            ctx_first[ctx_port]   <= alloc_page;
            ctx_page[ctx_port]    <= alloc_page;
            ctx_offset[ctx_port]  <= 3'd1;
            ctx_length[ctx_port]  <= 8'd1;
            ctx_pages[ctx_port]   <= 6'd1;
        end else if (body) begin
            ctx_length[ctx_port] <= cur_len + 8'd1;
            ctx_offset[ctx_port] <= cur_off + 3'd1;
            if (want_next) begin
                ctx_page[ctx_port]  <= alloc_page;
                ctx_pages[ctx_port] <= cur_pages + 6'd1;
            end
        end

    // BUFFER
    // Two banks of 5,120 x 72 hold the even and the odd words of every page,
    // so one read returns a word pair, three cycles later. A word leaves the
    // write stage through bank_*, then through the input stage of its EBR
    // group, and is written two cycles after the write stage. Its page is
    // read only after the packet is linked, which comes later still.
    reg         bank_write;
    reg         bank_odd;
    reg  [12:0] bank_addr;
    reg  [71:0] bank_data;

    always @(posedge clk) begin
        bank_write <= !write_rst && write_word;
        bank_odd   <= word_off[0];
        bank_addr  <= {word_page, word_off[2:1]};
        bank_data  <= word_entry;
    end

    wire         data_read;
    wire [12:0]  data_addr;
    wire [287:0] data_pair;             // one pair per reader

    queue_buffer buffer (
        .clk     (clk),
        .wr_en   (bank_write),
        .wr_odd  (bank_odd),
        .wr_addr (bank_addr),
        .wr_data (bank_data),
        .rd_en   (data_read),
        .rd_addr (data_addr),
        .rd_pair (data_pair)
    );

    // LINK STAGE
    // Page links and packet links are written one cycle after the word, so
    // the link decisions start from registers. The walker and the readers
    // read links only after this stage has written them.
    reg         link_valid;
    reg  [4:0]  link_chan;
    reg  [10:0] link_first;
    reg  [10:0] link_last;
    reg  [7:0]  link_len;
    reg         page_link;
    reg  [10:0] page_from;
    reg  [10:0] page_to;

    always @(posedge clk) begin
        if (write_rst) begin
            link_valid <= 1'b0;
            page_link  <= 1'b0;
        end else begin
            link_valid <= good_end || one_word;
            page_link  <= chain_link;
        end
        link_chan  <= write_rst ? 5'd0 : w_page_chan;
        link_first <= start ? alloc_page : first;
        link_last  <= start ? alloc_page : cur_page;
        link_len   <= start ? 8'd1 : cur_len + 8'd1;
        page_from  <= cur_page;
        page_to    <= alloc_page;
    end

    // CHANNEL TABLES
    // tail: last page of the last packet linked. fresh: first page and length
    // of a packet linked to an empty channel. head: position of the next word
    // to send, written back by a reader at the end of each burst.
    reg [10:0] tail_ram  [0:31];
    reg [18:0] fresh_ram [0:31];
    reg [22:0] head_ram  [0:31];

    wire [31:0]  whole;
    wire [31:0]  fresh;

    wire [10:0] link_tail = tail_ram[link_chan];

    // A packet linked to a channel without whole packets becomes its fresh
    // entry. A take is counted one cycle late, so a take of the channel's
    // only packet in the previous cycle already makes it empty here. The
    // flags of the channel are taken from their next values one cycle ahead.
    reg        take_late;
    reg        fresh_late;
    reg [4:0]  take_chan;
    wire [31:0] whole_next;
    wire [31:0] one_next;
    reg        link_whole;
    reg        link_one;

    always @(posedge clk) begin
        link_whole <= whole_next[w_page_chan];
        link_one   <= one_next[w_page_chan];
    end

    wire link_to_empty = link_valid && !(link_whole
                         && !(take_late && take_chan == link_chan && link_one));

    always @(posedge clk)
        if (link_valid) begin
            tail_ram[link_chan] <= link_last;
            if (link_to_empty)
                fresh_ram[link_chan] <= {link_first, link_len};
        end

    // PAGE LINKS
    // Entry of each page: the next page, and with the last page of a packet
    // the first page and length of the packet linked behind it.
    wire        meta_write = page_link || (link_valid && !link_to_empty);
    wire [10:0] meta_waddr = link_valid ? link_tail : page_from;
    wire [18:0] meta_wdata = link_valid ? {link_first, link_len} : {page_to, 8'd0};

    wire [10:0] meta_raddr;
    wire [18:0] meta_ram_data;

    queue_ram #(
        .WIDTH (19),
        .DEPTH (PAGES),
        .ADDR  (11)
    ) link_table (
        .clk     (clk),
        .wr_en   (meta_write),
        .wr_addr (meta_waddr),
        .wr_data (meta_wdata),
        .rd_en   (1'b1),
        .rd_addr (meta_raddr),
        .rd_data (meta_ram_data)
    );

    // A reader can read the link of a packet's last page in the cycle that
    // the next packet is linked to it, so the written value is forwarded.
    // Every reader takes the link in the cycle after its read, where the
    // addresses are compared beside the RAM output.
    reg  [10:0] meta_raddr_last;
    reg         meta_write_last;
    reg  [10:0] meta_waddr_last;
    reg  [18:0] meta_wdata_last;

    always @(posedge clk) begin
        meta_raddr_last <= meta_raddr;
        meta_write_last <= meta_write;
        meta_waddr_last <= meta_waddr;
        meta_wdata_last <= meta_wdata;
    end

    wire        meta_collide = meta_write_last && meta_waddr_last == meta_raddr_last;
    wire [18:0] meta_data    = meta_collide ? meta_wdata_last : meta_ram_data;

    // READERS
    wire [1:0]   r_active;
    wire [5:0]   r_queued;
    wire [29:0]  r_queued_chan;
    wire [9:0]   r_active_chan;
    wire [1:0]   r_pick_discard;
    wire [9:0]   r_want_chan;
    wire [9:0]   r_pick_chan;
    wire [9:0]   r_setup_chan;
    wire [9:0]   r_finish_chan;
    wire [1:0]   r_packet_taken;
    wire [1:0]   r_fresh_taken;
    wire [1:0]   r_head_write;
    wire [45:0]  r_head_data;
    wire [1:0]   r_free_valid;
    wire [21:0]  r_free_page;
    wire [9:0]   r_free_chan;
    wire [1:0]   r_meta_read;
    wire [21:0]  r_meta_addr;
    wire [1:0]   r_data_read;
    wire [25:0]  r_data_addr;
    wire [1:0]   r_discard_done;
    wire [9:0]   r_discard_done_chan;
    wire [1:0]   r_discard_packet;
    wire [1:0]   r_discard_start;
    wire [4:0]   discard_chan;

    // A discard waits while either reader runs or has queued its channel.
    function held_anywhere(input [4:0] x);
        integer q;
        begin
            held_anywhere = (r_active[0] && r_active_chan[4:0] == x)
                         || (r_active[1] && r_active_chan[9:5] == x);
            for (q = 0; q < 6; q = q + 1)
                if (r_queued[q] && r_queued_chan[5 * q +: 5] == x)
                    held_anywhere = 1'b1;
        end
    endfunction

    // A discard is offered from registers: the channel stays the lowest
    // marked one and was held nowhere in the cycle before. A head written in
    // this cycle belongs to a channel held in the last, so the pick never
    // reads a head that is being rewritten. The slot checks again before the
    // discard starts.
    reg discard_offer;

    reg  [31:0] discard_mark;           // channels whose head packet waits to be dropped

    always @(posedge clk)
        if (control_rst)
            discard_offer <= 1'b0;
        else
            discard_offer <= discard_mark != 32'd0 && lowest_set(discard_mark) == discard_chan
                          && !held_anywhere(discard_chan);

    wire [4:0]  own_setup  = slot ? r_setup_chan[9:5] : r_setup_chan[4:0];

    // A reader's channel changes only at the end of its own slot, so the
    // channel of the reader whose slot comes next is selected a cycle ahead.
    reg  [4:0]  own_finish;

    always @(posedge clk)
        own_finish <= slot ? r_finish_chan[4:0] : r_finish_chan[9:5];

    // The reader whose slot comes next reads its picked channel now.
    wire [4:0]  pre_pick    = slot ? r_pick_chan[4:0] : r_pick_chan[9:5];
    wire [22:0] head_entry  = head_ram[pre_pick];
    wire [18:0] fresh_entry = fresh_ram[pre_pick];

    wire        own_taken       = slot ? r_packet_taken[1] : r_packet_taken[0];
    wire        own_fresh_taken = slot ? r_fresh_taken[1] : r_fresh_taken[0];
    wire        own_head_write  = slot ? r_head_write[1] : r_head_write[0];
    wire [22:0] own_head_data   = slot ? r_head_data[45:23] : r_head_data[22:0];

    always @(posedge clk)
        if (own_head_write)
            head_ram[own_finish] <= own_head_data;

    // Each link's requests enter through a register slice of their own, so
    // burst_req_ready is registered. A link holds at most three bursts
    // granted and not yet received, and the request FIFO of its reader takes
    // three, so the slice never holds a request back.
    wire [1:0] request_valid;
    wire [1:0] request_ready;
    wire [9:0] request_channel;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : requests
            skid_stage #(
                .WIDTH (5)
            ) stage (
                .clk       (clk),
                .rst       (reader_rst[l]),
                .in_valid  (burst_req_valid[l]),
                .in_ready  (burst_req_ready[l]),
                .in_data   (burst_req_channel[5 * l +: 5]),
                .out_valid (request_valid[l]),
                .out_ready (request_ready[l]),
                .out_data  (request_channel[5 * l +: 5])
            );
        end

        for (l = 0; l < 2; l = l + 1) begin : reader
            wire [4:0] other_chan   = r_active_chan[5 * (1 - l) +: 5];
            wire       other_active = r_active[1 - l];
            wire [4:0] chosen       = r_setup_chan[5 * l +: 5];
            wire       chosen_free  = r_pick_discard[l] ? !held_anywhere(chosen)
                                                          : !(other_active && other_chan == chosen);
            wire [4:0] want         = r_want_chan[5 * l +: 5];

            queue_reader engine (
                .clk             (clk),
                .rst             (reader_rst[l]),
                .slot            (slot == l[0]),
                .req_valid       (request_valid[l]),
                .req_channel     (request_channel[5 * l +: 5]),
                .req_ready       (request_ready[l]),
                .discard_valid   (l == 0 && discard_offer),
                .discard_channel (discard_chan),
                .discard_done    (r_discard_done[l]),
                .discard_done_channel (r_discard_done_chan[5 * l +: 5]),
                .discard_packet  (r_discard_packet[l]),
                .discard_start   (r_discard_start[l]),
                .want_channel    (r_want_chan[5 * l +: 5]),
                .want_free       (!(other_active && other_chan == want)),
                .pick_channel    (r_pick_chan[5 * l +: 5]),
                .pick_whole      (whole[pre_pick]),
                .pick_fresh      (fresh[pre_pick]),
                .pick_fresh_entry (fresh_entry),
                .pick_head_entry (head_entry),
                .pick_discard    (r_pick_discard[l]),
                .setup_channel   (r_setup_chan[5 * l +: 5]),
                .setup_free      (chosen_free),
                .finish_channel  (r_finish_chan[5 * l +: 5]),
                .finish_whole    (whole[own_finish]),
                .finish_fresh    (fresh[own_finish]),
                .packet_taken    (r_packet_taken[l]),
                .fresh_taken     (r_fresh_taken[l]),
                .head_write      (r_head_write[l]),
                .head_data       (r_head_data[23 * l +: 23]),
                .free_valid      (r_free_valid[l]),
                .free_page       (r_free_page[11 * l +: 11]),
                .free_channel    (r_free_chan[5 * l +: 5]),
                .meta_read       (r_meta_read[l]),
                .meta_addr       (r_meta_addr[11 * l +: 11]),
                .meta_data       (meta_data),
                .data_read       (r_data_read[l]),
                .data_addr       (r_data_addr[13 * l +: 13]),
                .data_pair       (data_pair[144 * l +: 144]),
                .active          (r_active[l]),
                .active_channel  (r_active_chan[5 * l +: 5]),
                .queued          (r_queued[3 * l +: 3]),
                .queued_channel  (r_queued_chan[15 * l +: 15]),
                .bq_valid        (bq_valid[l]),
                .bq_data         (bq_data[64 * l +: 64]),
                .bq_sop          (bq_sop[l]),
                .bq_eop          (bq_eop[l]),
                .bq_bytes        (bq_bytes[3 * l +: 3]),
                .bq_last         (bq_last[l])
            );
        end
    endgenerate

    wire   discard_done     = r_discard_done[0];
    assign drop_port_packet = r_discard_packet[0];

    assign data_read = slot ? r_data_read[1] : r_data_read[0];
    assign data_addr = slot ? r_data_addr[25:13] : r_data_addr[12:0];

    // WALKER
    wire        walk_meta_req;
    wire [10:0] walk_meta_addr;
    wire        walk_free_req;
    wire [10:0] walk_free_page;
    wire [4:0]  walk_free_chan;

    wire        own_meta_read = slot ? r_meta_read[1] : r_meta_read[0];
    wire [10:0] own_meta_addr = slot ? r_meta_addr[21:11] : r_meta_addr[10:0];
    wire        own_free      = r_free_valid[0] || r_free_valid[1];
    wire [10:0] own_free_page = r_free_valid[1] ? r_free_page[21:11] : r_free_page[10:0];
    wire [4:0]  own_free_chan = r_free_valid[1] ? r_free_chan[9:5] : r_free_chan[4:0];

    wire        walk_meta_grant = walk_meta_req && !own_meta_read;
    wire        walk_free_grant = walk_free_req && !own_free;

    assign meta_raddr = own_meta_read ? own_meta_addr : walk_meta_addr;

    queue_walker walker (
        .clk           (clk),
        .rst           (write_rst),
        .chain_valid   (chain_valid),
        .chain_first   (first),
        .chain_pages   (cur_pages),
        .chain_channel (cur_chan),
        .room          (walker_room),
        .meta_req      (walk_meta_req),
        .meta_addr     (walk_meta_addr),
        .meta_grant    (walk_meta_grant),
        .meta_next     (meta_data[18:8]),
        .free_req      (walk_free_req),
        .free_page     (walk_free_page),
        .free_channel  (walk_free_chan),
        .free_grant    (walk_free_grant)
    );

    // FREE LIST
    wire        free_push = own_free || walk_free_grant;

    // The count of pages freed follows one cycle behind the free list, which
    // only delays the room a free makes.
    reg         free_late;
    reg  [4:0]  free_late_chan;
    wire [10:0] free_page = own_free ? own_free_page : walk_free_page;
    wire [4:0]  free_chan = own_free ? own_free_chan : walk_free_chan;

    queue_free_list #(
        .PAGES (PAGES)
    ) free_list (
        .clk       (clk),
        .rst       (write_rst),
        .push      (free_push),
        .push_page (free_page),
        .take      (got_page),
        .avail     (page_avail),
        .page      (alloc_page)
    );

    always @(posedge clk)
        if (write_rst) begin
            free_late      <= 1'b0;
            free_late_chan <= 5'd0;
        end else begin
            free_late      <= free_push;
            free_late_chan <= free_chan;
        end

    // CHANNEL COUNTS
    // packets: whole packets linked and not yet fully set up for sending.
    // fresh: the head packet was linked to an empty channel and has not been
    // set up since.
    wire       reg_unit    = reg_addr[11:8] == 4'h1;
    wire [7:0] reg_offset  = reg_addr[7:0];
    wire [4:0] reg_chan    = reg_offset[4:0];
    wire       reg_store   = reg_req && reg_write && reg_unit;
    wire       limit_store = reg_store && reg_offset[7:5] == 3'd0;

    // READ CHANNEL
    // The LUT RAMs that a register read takes are addressed from a kept copy
    // of the stage's channel field, loaded from the bus like the stage, so
    // the read starts from a flop beside the RAMs and not from the stage.
    reg [4:0] bus_chan;

    (* keep *)
    always @(posedge clk)
        if (bus_req && bus_addr[11:8] == 4'h1)
            bus_chan <= bus_addr[4:0];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (bus_chan !== reg_chan && ^reg_chan !== 1'bx) begin
            $display("%m: bus_chan differs from the stage's channel");
            $stop;
        end
`endif

    always @(posedge clk)
        if (control_rst) begin
            take_late  <= 1'b0;
            fresh_late <= 1'b0;
        end else begin
            take_late  <= own_taken;
            fresh_late <= own_fresh_taken;
        end

    always @(posedge clk)
        if (control_rst)
            take_chan <= 5'd0;
        else
            take_chan <= own_setup;

    wire [31:0] link_hit  = link_valid ? 32'd1 << link_chan : 32'd0;
    wire [31:0] taken_hit = take_late ? 32'd1 << take_chan : 32'd0;
    wire [31:0] fresh_hit = fresh_late ? 32'd1 << take_chan : 32'd0;

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : channel
            reg  [10:0] packets;
            reg         whole_flag;
            reg         one_flag;
            reg         fresh_flag;

            wire link_here  = link_hit[c];
            wire taken_here = taken_hit[c];

            wire [10:0] packets_next = packets + {{10{taken_here && !link_here}}, taken_here ^ link_here};

            // The flags follow the count without waiting for its adder. A
            // take always finds at least one packet.
            assign whole_next[c] = link_here || (whole_flag && !(taken_here && one_flag));
            assign one_next[c]   = (link_here && !taken_here) ? !whole_flag
                                 : (taken_here && !link_here) ? packets == 11'd2 : one_flag;

            always @(posedge clk)
                if (control_rst) begin
                    packets    <= 11'd0;
                    whole_flag <= 1'b0;
                    one_flag   <= 1'b0;
                    fresh_flag <= 1'b0;
                end else begin
                    packets    <= packets_next;
                    whole_flag <= whole_next[c];
                    one_flag   <= one_next[c];
                    if (link_here && link_to_empty)
                        fresh_flag <= 1'b1;
                    else if (fresh_hit[c])
                        fresh_flag <= 1'b0;
                end

            assign whole[c] = whole_flag;
            assign fresh[c] = fresh_flag;
        end
    endgenerate

    // RUNNING COUNTS
    // Pages taken and pages freed per channel are running counts in LUT RAM,
    // each written from one side only, and the channel's use is their
    // difference modulo 2,048. Packets linked and packets taken are kept the
    // same way for the register read. An entry not written since reset counts
    // as zero.
    reg [10:0] pages_taken    [0:31];
    reg [10:0] pages_freed    [0:31];
    reg [31:0] taken_stale;
    reg [31:0] freed_stale;
    wire [10:0] r_linked;
    wire [10:0] r_sent;

    queue_tally linked_tally (
        .clk           (clk),
        .rst           (control_rst),
        .count         (link_valid),
        .count_channel (link_chan),
        .read_channel  (bus_chan),
        .read_value    (r_linked)
    );

    queue_tally sent_tally (
        .clk           (clk),
        .rst           (control_rst),
        .count         (take_late),
        .count_channel (take_chan),
        .read_channel  (bus_chan),
        .read_value    (r_sent)
    );

    // LIMITS
    // The limits are kept in LUT RAM. A channel whose limit was not written
    // since reset reads the reset value.
    reg [10:0] limit_ram [0:31];
    reg [31:0] limit_written;

    always @(posedge clk)
        if (limit_store)
            limit_ram[reg_chan] <= reg_wdata[10:0];

    function [10:0] taken_of(input [4:0] x);
        taken_of = taken_stale[x] ? 11'd0 : pages_taken[x];
    endfunction

    function [10:0] freed_of(input [4:0] x);
        freed_of = freed_stale[x] ? 11'd0 : pages_freed[x];
    endfunction

    function [10:0] limit_of(input [4:0] x);
        limit_of = limit_written[x] ? limit_ram[x] : 11'd704;
    endfunction

    // A page taken or freed is counted in the cycle after.
    // took_chan resets to 31, not 0, only so that synthesis keeps it apart
    // from link_chan, which holds the same value; the two drive many loads.
    always @(posedge clk)
        if (write_rst)
            took_chan <= 5'd31;
        else
            took_chan <= page_chan;

    // The loads of took_late lie far apart: the counts and the pool, the
    // page decision of the write stage, the offers beside the arbiter, the
    // refresh paths and the 32 channel flags. Each group reads a kept copy
    // of its own.
    (* keep *)
    always @(posedge clk)
        if (write_rst)
            took_late <= 1'b0;
        else
            took_late <= got_page;

    (* keep *)
    always @(posedge clk)
        if (write_rst)
            took_decide <= 1'b0;
        else
            took_decide <= got_page;

    (* keep *)
    always @(posedge clk)
        if (write_rst)
            took_offer <= 1'b0;
        else
            took_offer <= got_page;

    (* keep *)
    always @(posedge clk)
        if (write_rst)
            took_refresh <= 1'b0;
        else
            took_refresh <= got_page;

    (* keep *)
    always @(posedge clk)
        if (write_rst)
            took_flags <= 1'b0;
        else
            took_flags <= got_page;

`ifndef SYNTHESIS
    reg took_checked = 1'b0;

    always @(posedge clk)
        if (write_rst)
            took_checked <= 1'b1;

    always @(posedge clk)
        if (took_checked && {took_decide, took_offer, took_refresh, took_flags} != {4{took_late}}) begin
            $display("chan_queue: the took_late copies differ from took_late");
            $stop;
        end
`endif

    always @(posedge clk) begin
        if (took_late)
            pages_taken[took_chan] <= taken_of(took_chan) + 11'd1;
        if (free_late)
            pages_freed[free_late_chan] <= freed_of(free_late_chan) + 11'd1;
    end

    always @(posedge clk)
        if (control_rst) begin
            taken_stale   <= 32'hFFFF_FFFF;
            freed_stale   <= 32'hFFFF_FFFF;
            limit_written <= 32'd0;
        end else begin
            if (took_late)
                taken_stale[took_chan] <= 1'b0;
            if (free_late)
                freed_stale[free_late_chan] <= 1'b0;
            if (limit_store)
                limit_written[reg_chan] <= 1'b1;
        end

    wire [10:0] r_use   = taken_of(bus_chan) - freed_of(bus_chan);
    wire [10:0] r_limit = limit_of(bus_chan);

    // FULL FLAGS
    // Each channel keeps four level bits in registers: bit k is set when its
    // use plus k reaches its limit, so bit 0 is full and bit 1 is near. The
    // write stage needs bit 0, or bit 1 when the channel took a page in the
    // cycle before, which the bits do not hold yet.
    //
    // Three refresh paths recompute the bits from the counts in three stages:
    // for the channel that took a page, for the one that freed one, and for
    // the channel the register bus addressed in the cycle before (a limit
    // write). Stage 1 reads the counts and the limit, stage 2 forms the
    // margin, stage 3 writes the bits. Each path corrects the counts it read
    // by every page taken since, up to the cycle before its write, so its
    // bits hold every page taken up to that cycle, and paths that write one
    // channel together write the same bits. A page taken in a cycle that no
    // path writes the channel in is added by shifting its bits down one place,
    // and the top bit is then set, which is the safe guess. A page taken is
    // refreshed by its own path three cycles later, so at most two shifts
    // come between refreshes and bits 0 and 1 are always exact for every page
    // taken. A page freed counts from the fourth cycle after its push, and a
    // limit write from the fourth cycle after the write; both only hold a
    // page back for those cycles.
    reg [1:0]  refresh_live;            // the stages hold values from after reset
    reg [4:0]  refresh_chan;
    wire [14:0] path_chan = {refresh_chan, free_late_chan, took_chan};
    wire [14:0] path_write_chan;
    wire [11:0] path_levels;

    assign refresh_valid      = refresh_live[1];
    assign refresh_write_chan = path_write_chan;
    assign refresh_levels     = {path_levels[9:8], path_levels[5:4], path_levels[1:0]};

    always @(posedge clk)
        if (control_rst) begin
            refresh_chan <= 5'd0;
            refresh_live <= 2'd0;
        end else begin
            refresh_chan <= reg_chan;
            refresh_live <= {refresh_live[0], 1'b1};
        end

    // Bit j of the result: margin + bias - 1 + j >= 0. Written as table
    // lookups, because adders here would put two more carry chains behind
    // the one that forms the margin.
    function [4:0] levels_of(input [11:0] margin, input [1:0] bias);
        reg [7:1] low;                  // bit i: margin[2:0] >= i
        reg [7:0] at_least;             // bit n: margin >= 1 - n
        reg       high_zero;
        reg       high_ones;
        begin
            case (margin[2:0])
                3'd0:    low = 7'b000_0000;
                3'd1:    low = 7'b000_0001;
                3'd2:    low = 7'b000_0011;
                3'd3:    low = 7'b000_0111;
                3'd4:    low = 7'b000_1111;
                3'd5:    low = 7'b001_1111;
                3'd6:    low = 7'b011_1111;
                default: low = 7'b111_1111;
            endcase
            high_zero   = margin[10:3] == 8'd0;
            high_ones   = margin[10:3] == 8'hFF;
            at_least[0] = !margin[11] && (!high_zero || low[1]);
            at_least[1] = !margin[11];
            at_least[2] = !margin[11] || (high_ones && low[7]);
            at_least[3] = !margin[11] || (high_ones && low[6]);
            at_least[4] = !margin[11] || (high_ones && low[5]);
            at_least[5] = !margin[11] || (high_ones && low[4]);
            at_least[6] = !margin[11] || (high_ones && low[3]);
            at_least[7] = !margin[11] || (high_ones && low[2]);
            levels_of   = at_least[{1'b0, bias} +: 5];
        end
    endfunction

    genvar path;
    generate
        for (path = 0; path < 3; path = path + 1) begin : refresh
            wire [4:0] read_chan = path_chan[5 * path +: 5];

            // STAGE 1: COUNTS
            reg [10:0] use1;
            reg [10:0] limit1;
            reg [4:0]  chan1;
            reg        took1;
            reg        freed1;

            always @(posedge clk) begin
                use1   <= taken_of(read_chan) - freed_of(read_chan);
                limit1 <= limit_of(read_chan);
                chan1  <= read_chan;
                took1  <= took_refresh && took_chan == read_chan;
                freed1 <= free_late && free_late_chan == read_chan;
            end

            // STAGE 2: MARGIN
            wire [11:0] margin = {1'b0, use1} - {1'b0, limit1};
            wire        took2  = took_refresh && took_chan == chan1;
            wire [1:0]  bias   = 2'd1 + {1'b0, took1} + {1'b0, took2} - {1'b0, freed1};
            reg  [4:0]  levels2;
            reg  [4:0]  chan2;

            always @(posedge clk) begin
                levels2 <= levels_of(margin, bias);
                chan2   <= chan1;
            end

            // STAGE 3: LEVELS
            wire took3 = took_refresh && took_chan == chan2;

            assign path_levels[4 * path +: 4]   = took3 ? levels2[4:1] : levels2[3:0];
            assign path_write_chan[5 * path +: 5] = chan2;
        end
    endgenerate

    generate
        for (c = 0; c < 32; c = c + 1) begin : flags
            reg  [3:0] levels;
            reg  [3:0] levels_next;

            wire [2:0] written;

            for (path = 0; path < 3; path = path + 1) begin : hit
                assign written[path] = refresh_live[1] && path_write_chan[5 * path +: 5] == c;
            end

            always @* begin
                levels_next = levels;
                if (written[2])
                    levels_next = path_levels[11:8];
                else if (written[1])
                    levels_next = path_levels[7:4];
                else if (written[0])
                    levels_next = path_levels[3:0];
                else if (took_flags && took_chan == c)
                    levels_next = {1'b1, levels[3:1]};
            end

            always @(posedge clk)
                if (control_rst)
                    levels <= 4'd0;
                else
                    levels <= levels_next;

            assign blocked_levels[3 * c +: 3] = levels[2:0];

`ifndef SYNTHESIS
            // The stop register that the write stage read before the split,
            // loaded with bit 1 of the next levels when the channel takes a
            // page in this cycle, else bit 0. Only the check below reads it.
            reg stop;

            always @(posedge clk)
                if (control_rst)
                    stop <= 1'b0;
                else
                    stop <= (pool_grant && page_chan == c && !stop) ? levels_next[1] : levels_next[0];

            assign blocked[c] = stop;
`endif
        end
    endgenerate

    // POOL
    // The pool count takes a page one cycle late, from took_late, so no
    // flag waits on the page decision of its own cycle. Both flags for the
    // count as it stands and for one page more are registered, and the
    // page taken in the cycle before picks between them.
    reg  [10:0] used;
    reg  [10:0] used_peak;
    reg  [10:0] pool_size;
    reg  [10:0] pool_cap;
    reg         pool_base;              // used >= pool_cap
    reg         pool_near;              // used + 1 >= pool_cap

    wire [10:0] used_next = used + {{10{free_late && !took_late}}, free_late ^ took_late};
    wire        peak_read = reg_req && !reg_write && reg_unit && reg_offset == 8'h62;

    assign pool_full = took_decide ? pool_near : pool_base;

    always @(posedge clk)
        if (write_rst) begin
            used      <= 11'd0;
            used_peak <= 11'd0;
            pool_size <= PAGES;
            pool_cap  <= PAGES;
            pool_base <= 1'b0;
            pool_near <= 1'b0;
        end else begin
            used      <= used_next;
            pool_base <= used_next >= pool_cap;
            pool_near <= {1'b0, used_next} + 12'd1 >= {1'b0, pool_cap};
            if (peak_read || used > used_peak)
                used_peak <= used;
            if (reg_store && reg_offset == 8'h60) begin
                pool_size <= reg_wdata[10:0];
                pool_cap  <= (reg_wdata[10:0] > PAGES) ? PAGES : reg_wdata[10:0];
            end
        end

`ifndef SYNTHESIS
    // The pool flag before the split, which took the page decision of its
    // own cycle. Only the check below reads it.
    reg  [10:0] reference_used;
    reg         reference_flag;

    always @(posedge clk)
        if (write_rst) begin
            reference_used <= 11'd0;
            reference_flag <= 1'b0;
        end else begin
            reference_used <= reference_used + {{10{free_late && !got_page}}, free_late ^ got_page};
            reference_flag <= got_page ? reference_used + 11'd1 - {10'd0, free_late} >= pool_cap
                                       : reference_used - {10'd0, free_late} >= pool_cap;
        end
`endif

    // LIMIT CHECK
    // Every page decision is checked against a count of each channel's pages
    // and of the pool kept here from the pages taken and pushed back. A page
    // must never be taken by a channel at its limit or from a full pool,
    // counting a returned page at once. A refused page must meet a limit
    // when a returned page counts only once the decision can see it: from
    // the fourth cycle after its push for a channel, the second for the
    // pool. A limit write acts from the fourth cycle after it, POOL_SIZE from
    // the second.
`ifndef SYNTHESIS
    // $error needs the SystemVerilog keywords
`begin_keywords "1800-2017"
    integer check_held [0:31];          // returned pages counted at once
    integer check_seen [0:31];          // returned pages counted when seen
    integer check_limit [0:31];
    integer check_pool_held;
    integer check_pool_seen;
    integer check_cap;
    integer check_chan;

    reg [2:0]  check_return;            // pages returned 1 to 3 cycles ago
    reg [4:0]  check_return_chan [0:2];
    reg [2:0]  check_limit_due;         // limit writes 1 to 3 cycles ago
    reg [4:0]  check_limit_chan [0:2];
    reg [10:0] check_limit_value [0:2];
    reg        check_cap_due;
    reg [10:0] check_cap_value;

    wire check_cap_store = reg_store && reg_offset == 8'h60;

    always @(posedge clk)
        if (control_rst) begin
            for (check_chan = 0; check_chan < 32; check_chan = check_chan + 1) begin
                check_held[check_chan]  <= 0;
                check_seen[check_chan]  <= 0;
                check_limit[check_chan] <= 704;
            end
            check_pool_held <= 0;
            check_pool_seen <= 0;
            check_cap       <= PAGES;
            check_return    <= 3'd0;
            check_limit_due <= 3'd0;
            check_cap_due   <= 1'b0;
        end else begin
            for (check_chan = 0; check_chan < 32; check_chan = check_chan + 1) begin
                check_held[check_chan] <= check_held[check_chan]
                                        + ((got_page && page_chan == check_chan[4:0]) ? 1 : 0)
                                        - ((free_push && free_chan == check_chan[4:0]) ? 1 : 0);
                check_seen[check_chan] <= check_seen[check_chan]
                                        + ((got_page && page_chan == check_chan[4:0]) ? 1 : 0)
                                        - ((check_return[2] && check_return_chan[2] == check_chan[4:0]) ? 1 : 0);
                if (check_limit_due[2] && check_limit_chan[2] == check_chan[4:0])
                    check_limit[check_chan] <= {21'd0, check_limit_value[2]};
            end
            check_pool_held <= check_pool_held + (got_page ? 1 : 0) - (free_push ? 1 : 0);
            check_pool_seen <= check_pool_seen + (got_page ? 1 : 0) - (check_return[0] ? 1 : 0);
            if (check_cap_due)
                check_cap <= {21'd0, check_cap_value};

            check_return      <= {check_return[1:0], free_push};
            check_limit_due   <= {check_limit_due[1:0], limit_store};
            check_cap_due     <= check_cap_store;
            check_cap_value   <= (reg_wdata[10:0] > PAGES) ? PAGES : reg_wdata[10:0];
        end

    always @(posedge clk) begin
        check_return_chan[2] <= check_return_chan[1];
        check_return_chan[1] <= check_return_chan[0];
        check_return_chan[0] <= free_chan;
        check_limit_chan[2]  <= check_limit_chan[1];
        check_limit_chan[1]  <= check_limit_chan[0];
        check_limit_chan[0]  <= reg_chan;
        check_limit_value[2] <= check_limit_value[1];
        check_limit_value[1] <= check_limit_value[0];
        check_limit_value[0] <= reg_wdata[10:0];
    end

    always @(posedge clk)
        if (!control_rst) begin
            if ((want_first || want_next) && page_blocked != blocked[page_chan])
                $error("chan_queue %m: the forwarded stop bit of channel %0d is %0d, the unsplit register %0d",
                       page_chan, page_blocked, blocked[page_chan]);
            if (pool_full != reference_flag)
                $error("chan_queue %m: the forwarded pool flag is %0d, the unsplit flag %0d",
                       pool_full, reference_flag);
            if (got_page && check_held[page_chan] >= check_limit[page_chan])
                $error("chan_queue %m: channel %0d took a page holding %0d of its limit of %0d",
                       page_chan, check_held[page_chan], check_limit[page_chan]);
            if (got_page && check_pool_held >= check_cap)
                $error("chan_queue %m: channel %0d took a page with the pool holding %0d of %0d",
                       page_chan, check_pool_held, check_cap);
            if (refused && check_seen[page_chan] < check_limit[page_chan] && check_pool_seen < check_cap)
                $error("chan_queue %m: channel %0d refused a page holding %0d of its limit of %0d, pool %0d of %0d",
                       page_chan, check_seen[page_chan], check_limit[page_chan], check_pool_seen, check_cap);
        end
`end_keywords
`endif

    // Lowest set bit, found per byte and then across the bytes.
    function [4:0] lowest_set(input [31:0] bits);
        integer g;
        integer i;
        reg [2:0] index_in [0:3];
        reg [2:0] any;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                index_in[g] = 3'd0;
                for (i = 7; i >= 0; i = i - 1)
                    if (bits[8 * g + i])
                        index_in[g] = i[2:0];
            end
            for (g = 0; g < 3; g = g + 1)
                any[g] = bits[8 * g +: 8] != 8'd0;
            if (any[0])
                lowest_set = {2'd0, index_in[0]};
            else if (any[1])
                lowest_set = {2'd1, index_in[1]};
            else if (any[2])
                lowest_set = {2'd2, index_in[2]};
            else
                lowest_set = {2'd3, index_in[3]};
        end
    endfunction

    // DISCARD REQUESTS
    // A rising drop_port_req marks the port's eight channels. Their ready
    // flags are masked until reader A has discarded each partly sent head.
    // The lowest marked channel follows the marks one cycle later. Reader A
    // picks no discard in the two cycles after one is done, which covers it.
    //
    // drop_port_req is taken three cycles late. A link may still grant a
    // burst of the port up to three cycles after it left the plane, and the
    // request then passes two register slices before its reader queues it.
    // The delay lets the discard find that request queued and wait for it,
    // so the burst is never taken from the next packet instead.
    reg  [3:0]  drop_req_delay [0:2];
    reg  [3:0]  drop_req_seen;
    reg  [3:0]  drop_pending;
    reg  [31:0] mark_next;
    reg  [4:0]  discard_first;

    wire [3:0]  drop_req  = drop_req_delay[2];
    wire [3:0]  drop_rise = drop_req & ~drop_req_seen;

    always @* begin
        mark_next = discard_mark;
        if (discard_done)
            mark_next[r_discard_done_chan[4:0]] = 1'b0;
        for (mark = 0; mark < 4; mark = mark + 1)
            if (drop_rise[mark])
                mark_next[8 * mark +: 8] = 8'hFF;
    end

    assign discard_chan = discard_first;

    always @(posedge clk)
        if (control_rst) begin
            drop_req_delay[0] <= 4'd0;
            drop_req_delay[1] <= 4'd0;
            drop_req_delay[2] <= 4'd0;
            drop_req_seen  <= 4'd0;
            drop_pending   <= 4'd0;
            discard_mark   <= 32'd0;
            discard_first  <= 5'd0;
            drop_port_done <= 4'd0;
        end else begin
            drop_req_delay[0] <= drop_port_req;
            drop_req_delay[1] <= drop_req_delay[0];
            drop_req_delay[2] <= drop_req_delay[1];
            drop_req_seen <= drop_req;
            discard_mark  <= mark_next;
            discard_first <= lowest_set(discard_mark);
            for (port = 0; port < 4; port = port + 1) begin
                drop_port_done[port] <= 1'b0;
                if (drop_rise[port])
                    drop_pending[port] <= 1'b1;
                else if (drop_pending[port] && discard_mark[8 * port +: 8] == 8'd0) begin
                    drop_pending[port]   <= 1'b0;
                    drop_port_done[port] <= 1'b1;
                end
            end
        end

    // The ready flags are a register of their own at the output, loaded
    // from the next values of the whole flags and the marks, so they cost
    // no cycle.
    always @(posedge clk)
        if (control_rst)
            chan_ready <= 32'd0;
        else
            chan_ready <= whole_next & ~mark_next;

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
    // A request must reach its reader while its channel holds a whole
    // packet, and before any discard of the channel's port has been set up.
    reg [31:0] check_discarded;         // discard set up since the port's drop request
    integer    check_bit;
    integer    check_link;

    wire [31:0] check_dropped = {{8{drop_rise[3]}}, {8{drop_rise[2]}}, {8{drop_rise[1]}}, {8{drop_rise[0]}}};

    always @(posedge clk)
        if (control_rst)
            check_discarded <= 32'd0;
        else
            check_discarded <= (check_discarded & ~check_dropped)
                             | (r_discard_start[0] ? 32'd1 << r_setup_chan[4:0] : 32'd0);

    always @(posedge clk)
        if (!control_rst)
            for (check_link = 0; check_link < 2; check_link = check_link + 1)
                if (request_valid[check_link] && request_ready[check_link]) begin
                    check_bit = {27'd0, request_channel[5 * check_link +: 5]};
                    if (!whole[check_bit])
                        $error("chan_queue %m: a request of link %0d reached its reader for channel %0d, which holds no whole packet",
                               check_link, check_bit);
                    if (drop_pending[check_bit / 8] && check_discarded[check_bit])
                        $error("chan_queue %m: a request of link %0d reached its reader for channel %0d after its discard was set up",
                               check_link, check_bit);
                end

`end_keywords
`endif

    // DROP COUNTERS
    wire        drops_read = reg_req && !reg_write && reg_unit && reg_offset[7:5] == 3'd1;
    wire [31:0] drops_value;

    queue_drop_counters drop_counters (
        .clk           (clk),
        .rst           (control_rst),
        .event_valid   (refused),
        .event_channel (page_chan),
        .read          (drops_read),
        .read_channel  (bus_chan),
        .read_value    (drops_value)
    );

    // REGISTERS
    reg [31:0] local_rdata;
    wire       reg_known = reg_unit && reg_offset <= 8'h62;

    always @(posedge clk)
        if (control_rst) begin
            reg_hit     <= 1'b0;
            local_rdata <= 32'd0;
        end else begin
            reg_hit     <= reg_req && reg_known;
            local_rdata <= 32'd0;
            if (reg_req && !reg_write && reg_known)
                case (reg_offset[7:5])
                    3'd0: local_rdata[10:0] <= r_limit;
                    3'd2: local_rdata <= {5'd0, r_linked - r_sent, 5'd0, r_use};
                    3'd3:
                        case (reg_offset[1:0])
                            2'd0: local_rdata[10:0] <= pool_size;
                            2'd1: local_rdata[10:0] <= PAGES - used;
                            default: local_rdata[10:0] <= PAGES - used_peak;
                        endcase
                    default: local_rdata <= 32'd0;
                endcase
        end

    assign reg_rdata = local_rdata | drops_value;

    // Reader B never discards.
    wire unused = &{1'b0, reg_wdata[31:11], bus_addr[7:5], r_discard_done[1], r_discard_done_chan[9:5],
                    r_discard_packet[1], r_discard_start};

endmodule

`default_nettype wire
