// Two receive lanes and a training controller, whose stage and lane copies must stay apart in synthesis.
`default_nettype none

module two_lanes (
    input  wire         eclk,
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   pad,
    input  wire         word_valid,
    input  wire [2:0]   word_lane,
    input  wire [8:0]   word_head,
    input  wire [2:0]   eye_lane,
    output wire [143:0] word,
    output wire [1:0]   word_load,
    output wire [1:0]   word_locked,
    output wire [1:0]   framing_error,
    output wire [1:0]   word_lock_lost,
    output wire [7:0]   trained,
    output wire [13:0]  eye
);

    wire [7:0] delay_load, delay_start, slip_forward, slip_back, hunt;
    wire [4:0] delay_count;
    wire       delay_down;
    wire [1:0] delay_busy;

    rx_eye_train #(.LANE_STAGES(16'hAAAA)) train (
        .clk(clk), .rst(rst), .retrain(1'b0), .retrain_on_loss(1'b0),
        .word_valid(word_valid), .word_lane(word_lane), .word_head(word_head),
        .lane_word_locked({6'd0, word_locked}), .lane_delay_busy({6'd0, delay_busy}),
        .delay_load(delay_load), .delay_start(delay_start), .delay_count(delay_count), .delay_down(delay_down),
        .slip_forward(slip_forward), .slip_back(slip_back), .hunt(hunt), .trained(trained),
        .eye_lane(eye_lane), .eye_centre(eye[6:0]), .eye_width(eye[13:7])
    );

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : lanes
            lane_rx #(.STAGES(2)) lane (
                .eclk(eclk), .clk(clk), .rst(rst), .pad(pad[l]),
                .delay_load(delay_load[l]), .delay_start(delay_start[l]),
                .delay_count(delay_count), .delay_down(delay_down),
                .slip_forward(slip_forward[l]), .slip_back(slip_back[l]), .hunt(hunt[l]),
                .delay_busy(delay_busy[l]),
                .word(word[72*l +: 72]), .word_load(word_load[l]),
                .word_locked(word_locked[l]), .framing_error(framing_error[l]),
                .word_lock_lost(word_lock_lost[l])
            );
        end
    endgenerate

endmodule

module lane_case (
    input  wire         eclk,
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   pad,
    input  wire         word_valid,
    input  wire [2:0]   word_lane,
    input  wire [8:0]   word_head,
    input  wire [2:0]   eye_lane,
    output wire [143:0] word,
    output wire [1:0]   word_load,
    output wire [1:0]   word_locked,
    output wire [1:0]   framing_error,
    output wire [1:0]   word_lock_lost,
    output wire [7:0]   trained,
    output wire [13:0]  eye
);

    two_lanes unit (
        .eclk(eclk), .clk(clk), .rst(rst), .pad(pad),
        .word_valid(word_valid), .word_lane(word_lane), .word_head(word_head), .eye_lane(eye_lane),
        .word(word), .word_load(word_load), .word_locked(word_locked), .framing_error(framing_error),
        .word_lock_lost(word_lock_lost), .trained(trained), .eye(eye)
    );

endmodule

`default_nettype wire
