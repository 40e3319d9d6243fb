// Four-to-67 bit gearbox of one receive lane, with bit slip in both directions.
`default_nettype none

module rx_gearbox (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  ddr_q,           // IDDRX2F Q3..Q0, Q0 earliest
    input  wire        slip_forward,    // drop one bit, word boundary one bit later
    input  wire        slip_back,       // reuse one bit, word boundary one bit earlier
    // The word is window >> offset, bit 66 earliest on the wire. The last
    // shift is left to the reader, so that the eight lanes of a link share
    // one 67-bit multiplexer.
    output reg  [69:0] window,
    output reg  [1:0]  window_offset,
    output reg         word_valid,
    output wire        word_next        // window loads at the end of this cycle
);

    // INPUT REGISTER
    reg [3:0] ddr_reg;

    always @(posedge clk)
        ddr_reg <= ddr_q;

    wire [3:0] nibble = {ddr_reg[0], ddr_reg[1], ddr_reg[2], ddr_reg[3]};

    // SHIFT REGISTER
    // The newest bit sits in bit 0. avail counts the unconsumed bits at the
    // bottom, and take and offset are precomputed from it so that the word
    // multiplexer is driven straight from flops.
    reg [69:0] shift;
    reg [6:0]  avail;
    reg        take;
    reg [1:0]  offset;
    reg        forward_pending;
    reg        back_pending;

    // The bounds are decoded from the bits rather than compared, and the
    // offset is taken from the two low bits alone, so only avail itself goes
    // through an adder
    wire       at_least_62 = avail[6] | (avail[5:1] == 5'b11111);
    wire       at_least_63 = avail[6] | (avail[5:0] == 6'b111111);
    wire       at_least_64 = avail[6];
    wire       do_forward  = forward_pending & ~take;
    wire       do_back     = back_pending & ~take & ~forward_pending & ~at_least_62;
    wire [6:0] step        = take ? 7'd65 : do_forward ? 7'd3 : do_back ? 7'd5 : 7'd4;   // 65 is -63
    wire [6:0] avail_next  = avail + step;
    wire       take_next   = ~take & (do_forward ? at_least_64 : ~do_back & at_least_63);
    wire [1:0] excess      = avail[1:0] + step[1:0] + 2'd1;     // avail_next - 67 when 67 to 70

    always @(posedge clk) begin
        shift <= {shift[65:0], nibble};
        if (rst) begin
            avail           <= 7'd0;
            take            <= 1'b0;
            offset          <= 2'd0;
            forward_pending <= 1'b0;
            back_pending    <= 1'b0;
        end else begin
            avail  <= avail_next;
            take   <= take_next;
            offset <= excess;
            forward_pending <= (forward_pending & ~do_forward) | slip_forward;
            back_pending    <= (back_pending & ~do_back) | slip_back;
        end
    end

    // WORD WINDOW
    assign word_next = take;

    always @(posedge clk) begin
        word_valid <= take & ~rst;
        if (take) begin
            window        <= shift;
            window_offset <= offset;
        end
    end

endmodule

`default_nettype wire
