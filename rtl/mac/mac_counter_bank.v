// Bank of saturating statistics counters in LUT RAM, cleared by a read.
`default_nettype none

module mac_counter_bank #(
    parameter SLOTS     = 16,
    parameter ADD_WIDTH = 12
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 add,            // at most one counter changes per cycle
    input  wire [3:0]           add_slot,
    input  wire [ADD_WIDTH-1:0] add_amount,

    input  wire                 read,           // clearing read, served in the next cycle
    input  wire [3:0]           read_slot,
    output wire [31:0]          read_value,     // RAM word of the slot served, meaningful only with read_valid
    output wire                 read_valid
);

    // A reset does not reach LUT RAM, so each slot has a valid bit in
    // flip-flops and a slot without it reads as zero. A clearing read drops
    // the bit instead of writing the RAM, so the update port stays free.
    reg [31:0]      count [0:15];
    reg [15:0]      valid;              // slots from SLOTS up stay empty

    // READ STAGE
    // The read is registered here and served from the copy. Its clear then
    // reaches the update pipeline a cycle before the RAM write, so the write
    // data never waits for the register decode.
    reg       serve;
    reg [3:0] serve_slot;

    always @(posedge clk)
        if (rst) begin
            serve      <= 1'b0;
            serve_slot <= 4'd0;
        end else begin
            serve      <= read;
            serve_slot <= read_slot;
        end

    // UPDATE
    // An update takes three cycles: registered on entry, the RAM read into a
    // register, then the add and the write. The read and the add sit in
    // different cycles because in one they missed 125 MHz in the full
    // device. The RAM read does not see the write of the update one stage
    // ahead, so one slot must never get updates in two consecutive cycles,
    // which a simulation check stops on. Every user's events are at least
    // two cycles apart per counter. A slot starts from zero when it is empty,
    // or when a clearing read of it is served in any cycle up to its write,
    // so the read returns the value before the increment and the counter
    // keeps the increment. A read served in the write cycle is seen through
    // its request one cycle ahead.
    reg                 entry;
    reg [3:0]           entry_slot;
    reg [ADD_WIDTH-1:0] entry_amount;
    reg                 entry_fresh;
    reg                 update;
    reg [3:0]           update_slot;
    reg [ADD_WIDTH-1:0] update_amount;
    reg                 update_fresh;
    reg [31:0]          update_base;

    wire writes_same  = update & (update_slot == add_slot);
    wire clears_add   = serve & (serve_slot == add_slot);
    wire clears_entry = (serve & (serve_slot == entry_slot)) | (read & (read_slot == entry_slot));

    always @(posedge clk)
        if (rst) begin
            entry         <= 1'b0;
            entry_slot    <= 4'd0;
            entry_amount  <= {ADD_WIDTH{1'b0}};
            entry_fresh   <= 1'b1;
            update        <= 1'b0;
            update_slot   <= 4'd0;
            update_amount <= {ADD_WIDTH{1'b0}};
            update_fresh  <= 1'b1;
        end else begin
            entry         <= add;
            entry_slot    <= add_slot;
            entry_amount  <= add_amount;
            entry_fresh   <= ~writes_same & (~valid[add_slot] | clears_add);
            update        <= entry;
            update_slot   <= entry_slot;
            update_amount <= entry_amount;
            update_fresh  <= entry_fresh | clears_entry;
        end

    always @(posedge clk)
        update_base <= count[entry_slot];

    wire [32:0] sum         = {1'b0, update_base} + {{(33-ADD_WIDTH){1'b0}}, update_amount};
    wire [31:0] amount_only = {{(32-ADD_WIDTH){1'b0}}, update_amount};
    wire [31:0] updated     = update_fresh ? amount_only : (sum[31:0] | {32{sum[32]}});

    always @(posedge clk)
        if (update)
            count[update_slot] <= updated;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && add && entry && add_slot == entry_slot) begin
            $display("mac_counter_bank: slot %0d updated in two consecutive cycles", add_slot);
            $stop;
        end
`endif

    integer slot;

    always @(posedge clk)
        for (slot = 0; slot < 16; slot = slot + 1)
            if (rst || slot >= SLOTS)
                valid[slot] <= 1'b0;
            else if (update && update_slot == slot[3:0])
                valid[slot] <= 1'b1;
            else if (serve && serve_slot == slot[3:0])
                valid[slot] <= 1'b0;

    // READ
    // The user clears its read register when the slot is empty. Gating the
    // word here instead costs two LUTs a bit, as the valid multiplexer gets
    // merged into every bit of the RAM output.
    assign read_value = count[serve_slot];
    assign read_valid = valid[serve_slot];

endmodule

`default_nettype wire
