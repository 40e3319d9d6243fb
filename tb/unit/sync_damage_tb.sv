// Word path and deskew of one link with damaged sync words on one lane.
`timescale 1ns / 1ps
`default_nettype none

module sync_damage_tb;

    parameter integer DAMAGED_SKEW = 33;    // lane cycles behind the earliest lane

    localparam integer DAMAGED   = 3;
    localparam integer START     = 20;
    localparam integer FRAMES    = 19;
    localparam integer LOCK_LOSS = 15;      // the fourth bad sync word in a row

    localparam [63:0] SYNC_WORD  = 64'h78F6_78F6_78F6_78F6;
    localparam [63:0] SKIP_WORD  = 64'h1E1E_1E1E_1E1E_1E1E;
    localparam [31:0] CRC32_POLY = 32'h1EDC6F41;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3.333 clk = ~clk;

    // DESIGN
    reg  [575:0] lane_word = 576'd0;
    reg  [7:0]   lane_load = 8'd0;

    wire        path_valid, path_control, path_sync, path_drop;
    wire [2:0]  path_lane;
    wire [7:0]  path_lane_bit;
    wire [63:0] path_payload;
    wire [7:0]  frame_locked, crc_error, frame_lock_lost;
    wire [64:0] out_word;
    wire        out_valid, aligned, fault;

    /* verilator lint_off PINCONNECTEMPTY */
    rx_word_path path (
        .clk(clk), .rst(rst),
        .lane_word(lane_word), .lane_load(lane_load), .overrun(),
        .lane_word_locked(8'hFF), .lane_lock_lost(8'd0), .lane_trained(8'hFF),
        .read_valid(), .read_lane(), .read_head(),
        .out_valid(path_valid), .out_lane(path_lane), .out_lane_bit(path_lane_bit), .out_payload(path_payload),
        .out_control(path_control), .out_sync(path_sync), .out_drop(path_drop),
        .frame_locked(frame_locked), .far_diag(), .far_reported(), .far_deep(),
        .crc_error(crc_error), .scrambler_mismatch(), .frame_lock_lost(frame_lock_lost)
    );

    rx_deskew deskew (
        .clk(clk), .rst(rst),
        .in_valid(path_valid), .in_lane(path_lane), .in_lane_bit(path_lane_bit), .in_payload(path_payload),
        .in_control(path_control), .in_sync(path_sync), .in_drop(path_drop),
        .lane_locked(frame_locked), .stop(1'b0),
        .out_word(out_word), .out_valid(out_valid), .aligned(aligned), .fault(fault),
        .stripe_release(), .depth()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // FAR END
    // Each lane sends meta-frames as the specification describes, with the
    // payload slots carrying the link's stream index as data words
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

    // Lane 3's sync word is damaged in one meta-frame, then in two and in
    // three in a row, which must cost only CRC32, then in four in a row,
    // which must cost meta-frame lock
    function damaged_frame(input integer frame);
        damaged_frame = frame == 3 || frame == 5 || frame == 6 || (frame >= 8 && frame <= 10)
                     || (frame >= 12 && frame <= LOCK_LOSS);
    endfunction

    reg [57:0] scrambler [0:7];
    reg [31:0] crc       [0:7];
    integer    sent      [0:7];

    function [66:0] next_word(input integer lane);
        integer    frame, position;
        reg [121:0] step;
        reg [63:0]  payload, wire_payload;
        reg [1:0]   framing;
        begin
            frame    = sent[lane] / 128;
            position = sent[lane] % 128;
            step     = keystream(scrambler[lane]);
            framing  = 2'b10;
            case (position)
                0:       payload = SYNC_WORD;
                1:       payload = {6'b001010, step[57:0]};
                2:       payload = SKIP_WORD;
                127:     payload = {6'b011001, 58'd0};
                default: begin
                    payload = ((frame * 124 + position - 3) * 8 + lane);
                    framing = 2'b01;
                end
            endcase
            if (position == 0)
                crc[lane] = crc_advance(32'hFFFF_FFFF, payload);
            else if (position == 127)
                payload[31:0] = ~crc_advance(crc[lane], payload);
            else
                crc[lane] = crc_advance(crc[lane], payload);
            wire_payload = (position <= 1) ? payload : payload ^ step[121:58];
            if (lane == DAMAGED && position == 0 && damaged_frame(frame))
                wire_payload[(frame * 7) % 64] = ~wire_payload[(frame * 7) % 64];
            scrambler[lane] = step[57:0];
            sent[lane]      = sent[lane] + 1;
            next_word = {1'b0, framing, wire_payload};
        end
    endfunction

    // CHECKS
    integer errors = 0;
    integer faults = 0;
    integer words_out = 0;
    integer crc_count  [0:7];
    integer lock_count [0:7];
    reg     was_aligned = 1'b0;
    reg     expect_first = 1'b1;
    reg [63:0] expected;
    integer l;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("sync_damage_tb: %0t: %0s", $time, what);
        end
    endtask

    always @(posedge clk)
        if (!rst) begin
            if (aligned && !was_aligned)
                $display("sync_damage_tb: aligned at %0t", $time);
            if (aligned)
                was_aligned <= 1'b1;
            if (fault) begin
                faults       <= faults + 1;
                expect_first <= 1'b1;
            end
            for (l = 0; l < 8; l = l + 1) begin
                if (crc_error[l])
                    crc_count[l] = crc_count[l] + 1;
                if (frame_lock_lost[l])
                    lock_count[l] = lock_count[l] + 1;
            end
            if (out_valid) begin
                words_out <= words_out + 1;
                // A word still in the stripe read when alignment is lost
                // continues the old stream
                if (out_word[64])
                    fail("a control word left deskew where only data words were sent");
                else if (expect_first && aligned) begin
                    if (out_word[2:0] != 3'd0)
                        fail("the first word after alignment is not from lane 0");
                    expected     <= out_word[63:0] + 64'd1;
                    expect_first <= 1'b0;
                end else begin
                    if (out_word[63:0] != expected)
                        fail("a word of the stream is missing or out of order");
                    expected <= out_word[63:0] + 64'd1;
                end
            end
        end

    // STIMULUS
    // Lane words complete every 16.75 cycles, lane by lane as late as its skew
    integer skew [0:7];
    reg     [7:0] loading;
    integer cycle;
    integer due;
    integer phase_crc, phase_faults;
    reg     [7:0] phase_lock;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        skew[0] = 0;  skew[1] = 11; skew[2] = 22; skew[3] = DAMAGED_SKEW;
        skew[4] = 5;  skew[5] = 17; skew[6] = 28; skew[7] = 9;
        for (l = 0; l < 8; l = l + 1) begin
            scrambler[l]  = 58'h2DA_5A5A_5A5A_5A5A ^ (l + 1);
            crc[l]        = 32'd0;
            sent[l]       = 0;
            crc_count[l]  = 0;
            lock_count[l] = 0;
        end
        loading = 8'd0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        for (cycle = 0; sent[0] < FRAMES * 128; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;

            // The staged word changes at the end of its load cycle
            for (l = 0; l < 8; l = l + 1)
                if (loading[l])
                    lane_word[72*l +: 72] = {5'd0, next_word(l)};

            for (l = 0; l < 8; l = l + 1) begin
                due        = START + skew[l] + (67 * (sent[l] + 1)) / 4;
                loading[l] = cycle == due;
            end
            lane_load = loading;

            // Phase 1 is judged in the middle of lane 3's meta-frame 11
            if (loading[DAMAGED] && sent[DAMAGED] == 11 * 128 + 64) begin
                phase_crc    = crc_count[DAMAGED];
                phase_faults = faults;
                for (l = 0; l < 8; l = l + 1)
                    phase_lock[l] = lock_count[l] != 0;
                $display("sync_damage_tb: skew %0d, 1, 2 and 3 bad sync words in a row on lane %0d: CRC32 errors %0d, alignment losses %0d, lock losses %b, %0d words out",
                         DAMAGED_SKEW, DAMAGED, phase_crc, phase_faults, phase_lock, words_out);
                if (!was_aligned)
                    fail("the link never aligned");
                if (phase_faults != 0)
                    fail("alignment lost with at most three bad sync words in a row");
                if (phase_lock != 8'd0)
                    fail("meta-frame lock lost with at most three bad sync words in a row");
                if (phase_crc != 6)
                    fail("lane 3 did not count one CRC32 error for each damaged sync word");
                if (!aligned)
                    fail("not aligned at the end of phase 1");
                if (words_out < 8 * 124 * 8)
                    fail("too few words delivered to judge");
            end
        end

        repeat (200) @(posedge clk);
        $display("sync_damage_tb: after four in a row: CRC32 errors %0d, alignment losses %0d, lane %0d lock losses %0d, aligned %b",
                 crc_count[DAMAGED], faults, DAMAGED, lock_count[DAMAGED], aligned);
        if (lock_count[DAMAGED] != 1)
            fail("four bad sync words in a row did not cost meta-frame lock once");
        if (faults != 1)
            fail("four bad sync words in a row did not cost alignment once");
        if (crc_count[DAMAGED] != 9)
            fail("lane 3 did not count the three meta-frames before its lock loss");
        if (!aligned)
            fail("not aligned again after the lock loss");
        for (l = 0; l < 8; l = l + 1)
            if (l != DAMAGED && (crc_count[l] != 0 || lock_count[l] != 0))
                fail("an undamaged lane counted an error");
        if (errors == 0)
            $display("sync_damage_tb: PASS");
        else
            $display("sync_damage_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
