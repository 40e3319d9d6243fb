// One receive lane: input delay, DDR capture, gearbox, word lock and the holding register of the completed word.
`default_nettype none

module lane_rx #(
    parameter integer STAGES = 2        // register stages each way between the lane and the link's shared logic, 1 to 3
) (
    input  wire        eclk,
    input  wire        clk,
    input  wire        rst,
    input  wire        pad,

    // commands of the training controller, staged here on the way in
    input  wire        delay_load,      // pulse: DELAYF back to tap 0
    input  wire        delay_start,     // pulse: move delay_count taps
    input  wire [4:0]  delay_count,
    input  wire        delay_down,      // with delay_start: remove taps
    input  wire        slip_forward,    // pulse
    input  wire        slip_back,       // pulse
    input  wire        hunt,            // level: the word lock logic runs
    output wire        delay_busy,

    // staged copy of the holding register, shifted to offset 0
    output wire [71:0] word,
    output wire        word_load,       // pulse: the staged word changes at the end of this cycle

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

    // COMMAND STAGES
    // The controller sits with the link's shared logic, up to half a side
    // away, so its commands cross in STAGES registers owned by the lane.
    // They have no reset: the controller's own flops are reset, and the
    // domain reset lasts longer than the chain. The delay count and
    // direction go to every lane alike, so without the keep yosys merges
    // those stages of all lanes with the same S into one flop each, and one
    // lane's stage then drives the sequencers of the others across the side.
    localparam COMMAND_BITS = 11;

    wire [COMMAND_BITS*(STAGES+1)-1:0] command_chain;
    wire                               command_load, command_start, command_down;
    wire                               command_forward, command_back, command_hunt;
    wire [4:0]                         command_count;

    assign command_chain[COMMAND_BITS-1:0] = {delay_load, delay_start, delay_count, delay_down,
                                              slip_forward, slip_back, hunt};

    genvar s;
    generate
        for (s = 1; s <= STAGES; s = s + 1) begin : command_stages
            reg [COMMAND_BITS-1:0] stage;

            (* keep *)
            always @(posedge clk)
                stage <= command_chain[COMMAND_BITS*(s-1) +: COMMAND_BITS];

            assign command_chain[COMMAND_BITS*s +: COMMAND_BITS] = stage;
        end
    endgenerate

    assign {command_load, command_start, command_count, command_down,
            command_forward, command_back, command_hunt} = command_chain[COMMAND_BITS*STAGES +: COMMAND_BITS];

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
            if (command_load) begin
                loading    <= 3'd4;
                moving     <= 1'b0;
                delay_move <= 1'b0;
                phase      <= 2'd0;
            end else if (command_start && command_count != 5'd0) begin
                moves           <= command_count;
                moving          <= 1'b1;
                delay_direction <= command_down;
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

    wire busy_now = moving | (loading != 3'd0) | ~delay_loadn;

    // GEARBOX AND WORD LOCK
    wire [69:0] gear_window;
    wire [1:0]  gear_offset;
    wire        gear_valid, gear_next;
    wire        slip_lock;

    rx_gearbox gearbox (
        .clk(clk), .rst(rst_local), .ddr_q(ddr_q),
        .slip_forward(slip_lock | command_forward), .slip_back(command_back),
        .window(gear_window), .window_offset(gear_offset), .word_valid(gear_valid),
        .word_next(gear_next)
    );

    reg [1:0] framing;
    reg       word_seen, ok_here;
    wire      locked_now, framing_now, lost_now;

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
        .clk(clk), .rst(rst_local | ~command_hunt),
        .word_valid(word_seen), .framing_ok(ok_here),
        .locked(locked_now), .slip(slip_lock),
        .framing_error(framing_now), .lost(lost_now)
    );

    // OUTWARD STAGES
    // The gearbox output register holds the word until the next one
    // completes, at least 16 cycles later, so it serves as the holding
    // register, and nothing comes back from the word pipeline. Its word
    // leaves through data stages with no enable and no reset, so that they
    // pack densely and the placer can spread them over the distance. The
    // load pulse is the gearbox's take, a cycle ahead of the window, and
    // keeps that lead through the stages. The events and levels travel with
    // the word, so the shared side sees them in the lane's order.
    localparam OUT_BITS = 72;

    wire [OUT_BITS*(STAGES+1)-1:0] out_chain;

    // The stages are kept as well, so that no stage is shared between lanes
    // whatever their inputs. The word's five upper bits are zero and do not
    // pass through them.
    //
    // The last gearbox step, window >> offset, is done here ahead of the
    // first stage. In the shared word path the offset fanned out to the 67
    // multiplexers of every lane's word in one cycle. The word leaves with
    // offset 0, which is the form the word path and the training controller
    // already take.
    reg [66:0] aligned_word;

    always @(*)
        case (gear_offset)
            2'd0:    aligned_word = gear_window[66:0];
            2'd1:    aligned_word = gear_window[67:1];
            2'd2:    aligned_word = gear_window[68:2];
            default: aligned_word = gear_window[69:3];
        endcase

    assign out_chain[OUT_BITS-1:0] = {busy_now, locked_now, framing_now, lost_now,
                                      gear_next & ~rst_local, aligned_word};

    generate
        for (s = 1; s <= STAGES; s = s + 1) begin : out_stages
            reg [OUT_BITS-1:0] stage;

            (* keep *)
            always @(posedge clk)
                stage <= out_chain[OUT_BITS*(s-1) +: OUT_BITS];

            assign out_chain[OUT_BITS*s +: OUT_BITS] = stage;
        end
    endgenerate

    assign {delay_busy, word_locked, framing_error, word_lock_lost, word_load} =
        out_chain[OUT_BITS*STAGES + 67 +: 5];
    assign word = {5'd0, out_chain[OUT_BITS*STAGES +: 67]};

endmodule

`default_nettype wire
