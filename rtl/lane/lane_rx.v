// One receive lane: input delay, DDR capture, gearbox, word lock and the holding register of the completed word.
`default_nettype none

module lane_rx (
    input  wire        eclk,
    input  wire        clk,
    input  wire        rst,
    input  wire        pad,

    // commands of the training controller
    input  wire        delay_load,      // pulse: DELAYF back to tap 0
    input  wire        delay_start,     // pulse: move delay_count taps
    input  wire [4:0]  delay_count,
    input  wire        delay_down,      // with delay_start: remove taps
    input  wire        slip_forward,    // pulse
    input  wire        slip_back,       // pulse
    input  wire        hunt,            // level: the word lock logic runs
    output wire        delay_busy,

    // holding register: the gearbox window and its offset
    output wire [71:0] word,
    output reg         word_full,
    output wire        word_complete,   // pulse: the holding register was loaded
    output wire        word_next,       // pulse: it loads at the end of this cycle
    input  wire        word_taken,      // pulse: the arbiter took the word

    output wire        word_locked,
    output wire        framing_error,   // pulse
    output wire        word_lock_lost   // pulse
);

    // INPUT DELAY AND DDR CAPTURE
    // DELAYF steps are about 25 ps over 128 taps (ECP5 and ECP5-5G High-Speed
    // I/O Interface, section High-Speed I/O Interface Building Blocks), so the
    // line spans 1.9 UI of 1,667 ps and always holds one whole eye.
    reg  delay_loadn, delay_move, delay_direction;
    wire delayed;
    wire [3:0] ddr_q;

    // CFLAG is left open because the tap count is kept in the fabric
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
    ) delay (
        .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
        .Z(delayed), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F capture (
        .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
        .Q0(ddr_q[0]), .Q1(ddr_q[1]), .Q2(ddr_q[2]), .Q3(ddr_q[3])
    );

    // LOCAL RESET
    // The DDR cell keeps the domain reset, the rest of the lane uses the copy
    reg rst_local;

    (* keep *)
    always @(posedge clk)
        rst_local <= rst;

    // DELAY SEQUENCER
    // One tap per four cycles: MOVE high for two, low for two. DELAYF takes
    // DIRECTION on the falling edge of MOVE, and LOADN is held low for four.
    reg [4:0] moves;
    reg [1:0] phase;
    reg       moving;
    reg [2:0] loading;

    always @(posedge clk)
        if (rst_local) begin
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            moves           <= 5'd0;
            phase           <= 2'd0;
            moving          <= 1'b0;
            loading         <= 3'd4;
        end else begin
            if (loading != 3'd0)
                loading <= loading - 3'd1;
            delay_loadn <= loading == 3'd0;
            if (delay_load) begin
                loading    <= 3'd4;
                moving     <= 1'b0;
                delay_move <= 1'b0;
                phase      <= 2'd0;
            end else if (delay_start && delay_count != 5'd0) begin
                moves           <= delay_count;
                moving          <= 1'b1;
                delay_direction <= delay_down;
                phase           <= 2'd0;
            end else if (moving) begin
                phase      <= phase + 2'd1;
                delay_move <= ~phase[1];
                if (phase == 2'd3) begin
                    moves  <= moves - 5'd1;
                    moving <= moves != 5'd1;
                end
            end else begin
                phase      <= 2'd0;
                delay_move <= 1'b0;
            end
        end

    assign delay_busy = moving | (loading != 3'd0) | ~delay_loadn;

    // GEARBOX AND WORD LOCK
    wire [69:0] gear_window;
    wire [1:0]  gear_offset;
    wire        gear_valid, gear_next;
    wire        slip_lock;

    rx_gearbox gearbox (
        .clk(clk), .rst(rst_local), .ddr_q(ddr_q),
        .slip_forward(slip_lock | slip_forward), .slip_back(slip_back),
        .window(gear_window), .window_offset(gear_offset), .word_valid(gear_valid),
        .word_next(gear_next)
    );

    reg [1:0] framing;
    reg       word_seen, ok_here;

    always @(*)
        case (gear_offset)
            2'd0:    framing = gear_window[65:64];
            2'd1:    framing = gear_window[66:65];
            2'd2:    framing = gear_window[67:66];
            default: framing = gear_window[68:67];
        endcase

    always @(posedge clk) begin
        word_seen <= gear_valid & ~rst_local;
        ok_here   <= framing[1] ^ framing[0];
    end

    rx_word_lock word_lock (
        .clk(clk), .rst(rst_local | ~hunt),
        .word_valid(word_seen), .framing_ok(ok_here),
        .locked(word_locked), .slip(slip_lock),
        .framing_error(framing_error), .lost(word_lock_lost)
    );

    // HOLDING REGISTER
    // The gearbox output register holds the word until the next one
    // completes, at least 16 cycles later, so it serves as the holding
    // register and only the full flag is added here.
    assign word          = {gear_offset, gear_window};
    assign word_complete = gear_valid & ~rst_local;
    assign word_next     = gear_next & ~rst_local;

    always @(posedge clk) begin
        if (rst_local)
            word_full <= 1'b0;
        else if (word_complete)
            word_full <= 1'b1;
        else if (word_taken)
            word_full <= 1'b0;
    end

`ifndef SYNTHESIS
`begin_keywords "1800-2017"
    always @(posedge clk)
        if (!rst_local && word_complete && word_full && !word_taken)
            $error("lane_rx %m: word completed while the holding register was still full");
`end_keywords
`endif

endmodule

`default_nettype wire
