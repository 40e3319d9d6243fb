// One transmit lane: the 67:4 gearbox behind its holding register and the DDR output.
`default_nettype none

module lane_tx (
    input  wire         clk,
    input  wire         eclk,
    input  wire         rst,

    // shared gearbox schedule, one cycle ahead of this lane
    input  wire         ahead_take,         // a chunk is taken
    input  wire         ahead_chunk_first,  // the chunk is bits 66:56, later ones a byte each
    input  wire [2:0]   ahead_chunk_index,  // chunk 0 to 7 of the word
    input  wire [10:0]  ahead_fill_select,  // one-hot, bits held by the gearbox less 4
    input  wire         ahead_load,         // last chunk taken, holding register copied

    // written by the word builder between two loads
    input  wire         holding_write,
    input  wire [66:0]  holding_word,

    output wire         pad
);

    // LOCAL RESET
    reg rst_local;

    (* keep *)
    always @(posedge clk)
        rst_local <= rst;

    // SCHEDULE COPY
    // Each lane registers its own copy, so that no strobe drives more than
    // one lane. keep stops yosys from merging the copies.
    reg        take;
    reg        chunk_first;
    reg [10:0] fill_select;
    reg        load;

    (* keep *)
    always @(posedge clk)
        if (rst_local) begin
            take        <= 1'b0;
            chunk_first <= 1'b0;
            fill_select <= 11'd0;
            load        <= 1'b0;
        end else begin
            take        <= ahead_take;
            chunk_first <= ahead_chunk_first;
            fill_select <= ahead_fill_select;
            load        <= ahead_load;
        end

    // HOLDING AND SENDING REGISTERS
    // The builder fills holding while the gearbox still sends the previous
    // word from sending. Bits before the first load are zero.
    reg [66:0] holding;
    reg [66:64] sending;                // header of the word being sent
    reg [63:0] remaining;               // its payload, the next chunk's byte in 63:56

    always @(posedge clk)
        if (rst_local)
            holding <= 67'd0;
        else if (holding_write)
            holding <= holding_word;

    // The payload moves up a byte with every take, so the next chunk's byte
    // is always in the top byte and no chunk index is needed. A load comes
    // with the take of the last chunk, chunk 7, so it restarts at chunk 0.
    always @(posedge clk)
        if (rst_local) begin
            sending   <= 3'd0;
            remaining <= 64'd0;
        end else if (load) begin
            sending   <= holding[66:64];
            remaining <= holding[63:0];
        end else if (take) begin
            remaining <= {remaining[55:0], 8'd0};
        end

    // The schedule's chunk index is read only by the chunk order check below
    wire unused = &{1'b0, ahead_chunk_index};

    // CHUNK SELECT
    // The chunk is chosen a cycle before it is taken, so that held takes it
    // from a flop. A take never follows a take, so the word does not move
    // between the choice and the take.
    reg [10:0] chunk;                   // 10:8 used by the first chunk only

    always @(posedge clk)
        chunk <= {sending, remaining[63:56]};

    // GEARBOX
    // Chunks are bits 66:56 first, then one byte at a time. The gearbox
    // keeps at least four bits and sends the earliest four each cycle.
    reg  [13:0] held;                   // earliest bit at fill - 1
    reg  [3:0]  nibble;                 // bit 3 earliest
    reg  [3:0]  nibble_out;             // beside the output cell
    reg  [3:0]  earliest;
    integer     position;

    always @(*) begin
        earliest = 4'd0;
        for (position = 0; position < 11; position = position + 1)
            earliest = earliest | (held[position +: 4] & {4{fill_select[position]}});
    end

    always @(posedge clk)
        if (rst_local) begin
            held   <= 14'd0;
            nibble <= 4'd0;
        end else begin
            if (take)
                held <= chunk_first ? {held[2:0], chunk} : {held[5:0], chunk[7:0]};
            nibble <= earliest;
        end

    // The output cell sits at the pin, away from the gearbox, so the nibble
    // crosses that distance in a cycle of its own. Every lane adds the same
    // cycle, so the lane skew does not change.
    always @(posedge clk)
        nibble_out <= nibble;

`ifndef SYNTHESIS
    // HOLDING REGISTER TIMING
    // Every load after the first must copy a word written since the
    // previous load, and no write may land in the cycle of a load
    reg filled;
    reg loaded;

    always @(posedge clk)
        if (rst_local) begin
            filled <= 1'b0;
            loaded <= 1'b0;
        end else begin
            if (holding_write && load) begin
                $display("%m: holding register written in a load cycle");
                $stop;
            end
            if (holding_write && filled) begin
                $display("%m: holding register written twice between loads");
                $stop;
            end
            if (load && loaded && !filled) begin
                $display("%m: a load found no new word in the holding register");
                $stop;
            end
            if (load) begin
                loaded <= 1'b1;
                filled <= 1'b0;
            end else if (holding_write) begin
                filled <= 1'b1;
            end
        end

    // CHUNK TIMING
    // A chunk taken right after a take or a load would have been chosen
    // before the word moved on
    reg moved_before;

    always @(posedge clk)
        if (rst_local) begin
            moved_before <= 1'b0;
        end else begin
            if (take && moved_before) begin
                $display("%m: chunk taken in the cycle after a take or a load");
                $stop;
            end
            moved_before <= take | load;
        end

    // CHUNK ORDER
    // The shifted payload against the byte that the schedule's chunk index
    // selects from the whole word, as the chunk select did before the shift
    reg [2:0]  chunk_index;
    reg [63:0] sent_word;
    reg [7:0]  chunk_reference;

    always @(posedge clk)
        if (rst_local) begin
            chunk_index <= 3'd0;
            sent_word   <= 64'd0;
        end else begin
            chunk_index <= ahead_chunk_index;
            if (load)
                sent_word <= holding[63:0];
        end

    always @(posedge clk)
        chunk_reference <= sent_word[8 * (7 - chunk_index) +: 8];

    always @(posedge clk)
        if (!rst_local && take && chunk[7:0] !== chunk_reference) begin
            $display("%m: chunk %h where the chunk index selects %h", chunk[7:0], chunk_reference);
            $stop;
        end
`endif

    // OUTPUT
    ODDRX2F serializer (
        .SCLK(clk), .ECLK(eclk), .RST(1'b0),
        .D0(nibble_out[3]), .D1(nibble_out[2]), .D2(nibble_out[1]), .D3(nibble_out[0]),
        .Q(pad)
    );

endmodule

`default_nettype wire
