// Transmit side of one backplane link: TX CDC FIFO, shared word builder and eight lanes in step.
`default_nettype none

module link_tx_lanes #(
    parameter RETRANSMIT  = 0,
    parameter DEEP_WINDOW = 0           // upgrade image with the 1,127-word window
) (
    input  wire         tx_eclk,
    input  wire         tx_clk,
    // async_fifo takes both resets asynchronously for its reset crossing
    /* verilator lint_off SYNCASYNCNET */
    input  wire         tx_rst,
    output wire [7:0]   lane_pad,
    output wire         clk_pad,
    input  wire [7:0]   rx_lane_status,
    input  wire         rx_link_aligned,
    input  wire         retransmit_enable,

    input  wire         core_clk,
    input  wire         core_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [64:0]  tx_word,
    input  wire         tx_valid,
    output wire         tx_ready,
    output wire [9:0]   tx_fill,            // fill judged at the write side

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,          // no writable register
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  reg_rdata,
    output wire         reg_hit
);

    // TX CDC FIFO
    // The core may write only while the fill judged from the synchronized
    // read pointer is below 32. The pointer moves as words leave the output
    // register, so at most 32 words are held.
    wire        fifo_full;
    wire [9:0]  fifo_wr_fill;
    wire        fifo_read;
    wire [64:0] fifo_data;
    wire        fifo_empty;
    wire [9:0]  fifo_rd_fill;

    wire        fill_allowed;
    reg  [9:0]  cdc_fill_raw;           // fill at the lane side, registered

    assign tx_ready = ~fifo_full & (fifo_wr_fill < 10'd32) & fill_allowed;
    assign tx_fill  = fifo_wr_fill;

    async_fifo #(.WIDTH(65), .DEPTH_LOG2(9), .FILL_FROM_OUTPUT(1), .EBR_OUTPUT_REGISTER(1)) cdc (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_en(tx_valid & tx_ready), .wr_data(tx_word),
        .wr_full(fifo_full), .wr_fill(fifo_wr_fill),
        .rd_clk(tx_clk), .rd_rst(tx_rst),
        .rd_en(fifo_read), .rd_data(fifo_data),
        .rd_empty(fifo_empty), .rd_fill(fifo_rd_fill)
    );

    // LOCAL RESET
    // The synchronous logic here and in each lane runs from registered copies
    // of tx_rst, so the synchronizer far away drives flop inputs only. The
    // builder and schedule, the residence counts beside the FIFO and the
    // registers beside the bridge each have a copy, so no copy spans the
    // device. The keep on each copy stops yosys merging them. The CDC FIFO
    // takes tx_rst for its reset crossing and a hold flop of its own.
    // Register accesses cannot see the extra cycle of reset at either edge.
    // reg_bridge passes tx_rst through two flops before it raises reg_req, so
    // its first request after a release comes two cycles after the copy falls.
    // An access taken in the extra cycle at assertion is undone by the reset,
    // and the bridge answers it as dropped.
    reg tx_rst_local;
    reg fill_rst_local;
    reg regs_rst_local;

    (* keep *)
    always @(posedge tx_clk)
        tx_rst_local <= tx_rst;

    (* keep *)
    always @(posedge tx_clk)
        fill_rst_local <= tx_rst;

    (* keep *)
    always @(posedge tx_clk)
        regs_rst_local <= tx_rst;

    // STATUS SYNCHRONIZERS
    wire [7:0] lane_status;
    wire       link_status;
    wire       retransmit_level;

    sync_level #(.WIDTH(10)) status_sync (
        .clk(tx_clk),
        .in({retransmit_enable, rx_link_aligned, rx_lane_status}),
        .out({retransmit_level, link_status, lane_status})
    );

    wire retransmit_sent = (RETRANSMIT != 0) & retransmit_level;
    wire deep_window_sent = (RETRANSMIT != 0 && DEEP_WINDOW != 0) & retransmit_level;

    // GEARBOX SCHEDULE
    // Every lane's gearbox holds the same number of bits. It takes a chunk
    // (11 bits for the first of a word, then 8) whenever fewer than four
    // would be left after sending four, and the next word is loaded as the
    // last chunk of the current one is taken. Loads come 16 or 17 cycles
    // apart, 4 words in 67 cycles.
    reg  [3:0] chunk_fill;
    reg  [2:0] chunk_index;
    reg        chunk_take;
    reg        chunk_first;         // chunk_index is 0
    reg        chunk_last;          // chunk_index is 7
    reg        word_load;

    wire [3:0] fill_next  = chunk_take ? chunk_fill + (chunk_first ? 4'd7 : 4'd4) : chunk_fill - 4'd4;
    wire [2:0] index_next = chunk_take ? chunk_index + 3'd1 : chunk_index;

    // A chunk leaves at least eight bits, so no chunk follows a take and
    // fill_next < 8 reduces to this
    wire       take_next  = ~chunk_take & (chunk_fill < 4'd12);

    always @(posedge tx_clk)
        if (tx_rst_local) begin
            chunk_fill  <= 4'd4;
            chunk_index <= 3'd7;
            chunk_take  <= 1'b1;
            chunk_first <= 1'b0;
            chunk_last  <= 1'b1;
            word_load   <= 1'b1;
        end else begin
            chunk_fill  <= fill_next;
            chunk_index <= index_next;
            chunk_take  <= take_next;
            chunk_first <= index_next == 3'd0;
            chunk_last  <= index_next == 3'd7;
            word_load   <= take_next & chunk_last;
        end

    // GEARBOX DELAY
    // The builder starts a stripe in the cycle after word_load and writes
    // lane l's holding register 12 + l cycles after word_load. The lanes
    // load 7 cycles after word_load, so the writes land 5 to 12 cycles
    // after the lanes have copied the previous word and at least 4 cycles
    // before the next copy.
    localparam GEAR_DELAY = 5;

    reg [9:0] gear_delay [0:GEAR_DELAY-1];
    integer   step;

    always @(posedge tx_clk)
        if (tx_rst_local) begin
            for (step = 0; step < GEAR_DELAY; step = step + 1)
                gear_delay[step] <= 10'd0;
        end else begin
            gear_delay[0] <= {word_load, chunk_fill, chunk_index, chunk_first, chunk_take};
            for (step = 1; step < GEAR_DELAY; step = step + 1)
                gear_delay[step] <= gear_delay[step - 1];
        end

    wire [9:0] gear_late = gear_delay[GEAR_DELAY-1];

    reg        ahead_take;
    reg        ahead_chunk_first;
    reg [2:0]  ahead_chunk_index;
    reg [10:0] ahead_fill_select;
    reg        ahead_load;

    always @(posedge tx_clk)
        if (tx_rst_local) begin
            ahead_take        <= 1'b0;
            ahead_chunk_first <= 1'b0;
            ahead_chunk_index <= 3'd0;
            ahead_fill_select <= 11'd0;
            ahead_load        <= 1'b0;
        end else begin
            ahead_take        <= gear_late[0];
            ahead_chunk_first <= gear_late[1];
            ahead_chunk_index <= gear_late[4:2];
            ahead_fill_select <= 11'd1 << (gear_late[8:5] - 4'd4);
            ahead_load        <= gear_late[9];
        end

    // META-FRAME POSITION
    // slot is the position of the word that the builder starts at the next
    // word_load, and the upcoming flags decode it
    reg  [6:0] slot;
    reg        building;            // a word has been started, so the next load is real
    reg        upcoming_sync;
    reg        upcoming_state;
    reg        upcoming_skip;
    reg        upcoming_diag;
    reg        upcoming_payload;

    always @(posedge tx_clk)
        if (tx_rst_local) begin
            slot             <= 7'd0;
            building         <= 1'b0;
            upcoming_sync    <= 1'b1;
            upcoming_state   <= 1'b0;
            upcoming_skip    <= 1'b0;
            upcoming_diag    <= 1'b0;
            upcoming_payload <= 1'b0;
        end else if (word_load) begin
            slot             <= slot + 7'd1;
            building         <= 1'b1;
            upcoming_sync    <= slot == 7'd127;
            upcoming_state   <= slot == 7'd0;
            upcoming_skip    <= slot == 7'd1;
            upcoming_diag    <= slot == 7'd126;
            upcoming_payload <= (slot >= 7'd2) & (slot <= 7'd125);
        end

    // WORD BUILDER
    wire        counted_payload;    // a payload word whose reads were counted ahead
    wire        builder_issue;
    wire [7:0]  holding_write;
    wire [66:0] holding_word;
    wire        skip_word;

    tx_word_builder #(.DEEP_WINDOW(RETRANSMIT != 0 && DEEP_WINDOW != 0)) builder (
        .clk(tx_clk), .rst(tx_rst_local),
        .start(word_load),
        .start_sync(upcoming_sync), .start_state(upcoming_state), .start_skip(upcoming_skip),
        .start_diag(upcoming_diag), .start_payload(counted_payload),
        .issue(builder_issue), .fifo_read(fifo_read), .fifo_empty(fifo_empty), .fifo_data(fifo_data),
        .skip_word(skip_word),
        .lane_status(lane_status), .link_status(link_status), .retransmit_sent(retransmit_sent),
        .deep_window_sent(deep_window_sent),
        .holding_write(holding_write), .holding_word(holding_word)
    );

    // RESIDENCE ALLOWANCE
    // Four lane words take exactly 67 cycles, so the builder reads again 67
    // cycles after each read, except where framing words replace payload
    // words. Each read is marked 67 cycles ahead, by the word four positions
    // earlier. far_reads counts the marked reads from 16 to 66 cycles ahead,
    // near_reads those from 0 to 15. A word the core writes becomes readable
    // within 16 cycles, crossings included, so the far reads always find
    // their words, and of the near reads only those that find a word
    // already in the FIFO count. The core may hold no more words than both
    // counts allow, so every word is read within 67 cycles of the count that
    // let it in, also across the four framing words of a meta-frame. The
    // first payload words after a reset have no marks and are skip words.
    localparam LEAD = 16;

    reg           later_payload;    // the word four positions after the one being built is payload
    reg  [2:0]    loads_seen;       // word loads since the reset, up to four
    reg  [66-LEAD:0] marks;         // reads marked ahead, by age
    reg  [5:0]    far_reads;
    reg  [4:0]    near_reads;
    reg  [5:0]    far_gray;
    reg  [4:0]    near_gray;

    wire          mark     = builder_issue & later_payload;
    wire          mark_due = marks[66-LEAD];
    wire [5:0]    far_next = far_reads + {5'd0, mark} - {5'd0, mark_due};

    // The fill is registered twice and counts words not yet in the FIFO's
    // output registers, so three of them are not taken as readable
    reg  [4:0]    readable;
    wire [4:0]    fill_less   = cdc_fill_raw[4:0] - 5'd3;
    wire [4:0]    served_next = (readable < near_reads) ? readable : near_reads;

    always @(posedge tx_clk)
        if (fill_rst_local) begin
            later_payload <= 1'b0;
            loads_seen    <= 3'd0;
            marks         <= {(67-LEAD){1'b0}};
            far_reads     <= 6'd0;
            near_reads    <= 5'd0;
            readable      <= 5'd0;
            far_gray      <= 6'd0;
            near_gray     <= 5'd0;
        end else begin
            if (word_load) begin
                later_payload <= (slot < 7'd123) | (slot == 7'd127);
                if (loads_seen != 3'd4)
                    loads_seen <= loads_seen + 3'd1;
            end
            marks       <= {marks[65-LEAD:0], mark};
            far_reads   <= far_next;
            near_reads  <= near_reads + {4'd0, mark_due} - {4'd0, fifo_read};
            readable    <= (cdc_fill_raw < 10'd3) ? 5'd0 : (cdc_fill_raw > 10'd34) ? 5'd31 : fill_less;
            far_gray    <= far_next ^ (far_next >> 1);
            near_gray   <= served_next ^ (served_next >> 1);
        end

    assign counted_payload = upcoming_payload & (loads_seen == 3'd4);

    // Both counts move by at most one per cycle, so their Gray codes cross
    // to the core like FIFO pointers
    (* async_reg = "true" *) reg [5:0] far_meta;
    (* async_reg = "true" *) reg [5:0] far_sync;
    (* async_reg = "true" *) reg [4:0] near_meta;
    (* async_reg = "true" *) reg [4:0] near_sync;
    reg  [5:0] far_binary;
    reg  [4:0] near_binary;
    reg  [9:0] fill_limit;
    integer    bit_index;

    always @(*) begin
        far_binary[5]  = far_sync[5];
        near_binary[4] = near_sync[4];
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
            far_binary[bit_index] = far_binary[bit_index + 1] ^ far_sync[bit_index];
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
            near_binary[bit_index] = near_binary[bit_index + 1] ^ near_sync[bit_index];
    end

    always @(posedge core_clk) begin
        far_meta   <= far_gray;
        far_sync   <= far_meta;
        near_meta  <= near_gray;
        near_sync  <= near_meta;
        fill_limit <= {4'd0, far_binary} + {5'd0, near_binary};
    end

    assign fill_allowed = fifo_wr_fill < fill_limit;

    // LANES
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            lane_tx transmitter (
                .clk(tx_clk), .eclk(tx_eclk), .rst(tx_rst),
                .ahead_take(ahead_take), .ahead_chunk_first(ahead_chunk_first),
                .ahead_chunk_index(ahead_chunk_index), .ahead_fill_select(ahead_fill_select),
                .ahead_load(ahead_load),
                .holding_write(holding_write[lane]), .holding_word(holding_word),
                .pad(lane_pad[lane])
            );
        end
    endgenerate

    // FORWARDED CLOCK
    // Kept running through a tx reset, so its reset is tied off
    ODDRX2F clock_out (
        .SCLK(tx_clk), .ECLK(tx_eclk), .RST(1'b0),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
        .Q(clk_pad)
    );

    // REGISTERS
    reg        framing_running;
    reg        skip_counted;
    reg  [5:0] cdc_fill;

    always @(posedge tx_clk)
        if (fill_rst_local)
            cdc_fill_raw <= 10'd0;
        else
            cdc_fill_raw <= fifo_rd_fill;

    always @(posedge tx_clk)
        if (regs_rst_local) begin
            framing_running <= 1'b0;
            skip_counted    <= 1'b0;
            cdc_fill        <= 6'd0;
        end else begin
            if (word_load && building)
                framing_running <= 1'b1;
            skip_counted <= skip_word;
            cdc_fill     <= (cdc_fill_raw > 10'd63) ? 6'd63 : cdc_fill_raw[5:0];
        end

    tx_regs registers (
        .clk(tx_clk), .rst(regs_rst_local),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_rdata(reg_rdata), .reg_hit(reg_hit),
        .framing_running(framing_running), .retransmit_sent(retransmit_sent),
        .skip_word(skip_counted), .cdc_fill(cdc_fill)
    );

`ifndef SYNTHESIS
    // READ COUNTS
    // Once the marks cover a whole window, far_reads and near_reads of each
    // cycle must equal the payload reads that followed
    reg [5:0] far_past [0:66];
    reg [4:0] near_past [0:66];
    integer   reads_past [0:66];
    integer   cycles_since_reset;
    integer   reads_far;
    integer   reads_near;
    integer   past;

    always @(posedge tx_clk)
        if (tx_rst_local) begin
            cycles_since_reset = 0;
        end else begin
            for (past = 66; past > 0; past = past - 1) begin
                far_past[past]   = far_past[past - 1];
                near_past[past]  = near_past[past - 1];
                reads_past[past] = reads_past[past - 1];
            end
            far_past[0]   = far_reads;
            near_past[0]  = near_reads;
            reads_past[0] = fifo_read ? 1 : 0;
            cycles_since_reset = cycles_since_reset + 1;
            if (cycles_since_reset >= 3 * 67) begin
                reads_far  = 0;
                reads_near = 0;
                for (past = 0; past < 67; past = past + 1)
                    if (past < 67 - LEAD)
                        reads_far = reads_far + reads_past[past];
                    else
                        reads_near = reads_near + reads_past[past];
                if (reads_far != {26'd0, far_past[66]} || reads_near != {27'd0, near_past[66]}) begin
                    $display("%m: read counts %0d and %0d, but %0d and %0d payload reads followed",
                             far_past[66], near_past[66], reads_far, reads_near);
                    $stop;
                end
            end
        end

    // CDC FIFO OCCUPANCY
    // The writer's fill counts every word until it leaves the FIFO's output
    // register, from a pointer that lags the real one, so the FIFO never
    // holds more than the 32 words it admits.
    localparam HELD_LIMIT = 32;

    integer words_written;
    integer words_read;

    always @(posedge core_clk)
        if (core_rst || tx_rst)
            words_written <= 0;
        else if (tx_valid && tx_ready)
            words_written <= words_written + 1;

    always @(posedge tx_clk)
        if (core_rst || tx_rst)
            words_read <= 0;
        else if (fifo_read && !fifo_empty)
            words_read <= words_read + 1;

    always @(posedge tx_clk)
        if (!core_rst && !tx_rst && words_written - words_read > HELD_LIMIT) begin
            $display("%m: TX CDC FIFO holds %0d words, more than %0d", words_written - words_read, HELD_LIMIT);
            $stop;
        end
`endif

endmodule

`default_nettype wire
