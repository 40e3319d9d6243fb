// Word builder shared by the eight transmit lanes of a link, one lane word per cycle.
`default_nettype none

module tx_word_builder #(
    parameter DEEP_WINDOW = 0           // diagnostic word carries the deep-window bit
) (
    input  wire         clk,
    input  wire         rst,

    // a new stripe of lane words starts, with the meta-frame kind of its words
    input  wire         start,
    input  wire         start_sync,
    input  wire         start_state,
    input  wire         start_skip,
    input  wire         start_diag,
    input  wire         start_payload,

    output reg          issue,              // a lane word enters the pipeline
    output reg          fifo_read,          // TX CDC FIFO, first-word fall-through
    input  wire         fifo_empty,
    input  wire [64:0]  fifo_data,
    output wire         skip_word,          // a payload position gets a skip word this cycle

    input  wire [7:0]   lane_status,
    input  wire         link_status,
    input  wire         retransmit_sent,
    input  wire         deep_window_sent,

    output wire [7:0]   holding_write,      // one-hot lane
    output wire [66:0]  holding_word
);

    localparam [57:0] SEED   = 58'h2DA_5A5A_5A5A_5A5A;
    localparam [63:0] SYNC   = 64'h78F6_78F6_78F6_78F6;
    localparam [63:0] SKIP   = 64'h1E1E_1E1E_1E1E_1E1E;

    // Keystream of one word, bit 63 first. Keystream bit n is S[57 - n]
    // xor S[38 - n] while both taps lie in the old state, and reuses earlier
    // bits of the same word after that.
    function [63:0] keystream(input [57:0] state);
        reg [63:0] first;
        begin
            first     = ({6'd0, state} << 6) ^ ({25'd0, state[38:0]} << 25);
            keystream = first ^ (first >> 39) ^ (first >> 58);
        end
    endfunction

    function [2:0] ones_in_nibble(input [3:0] data);
        ones_in_nibble = {2'd0, data[0]} + {2'd0, data[1]} + {2'd0, data[2]} + {2'd0, data[3]};
    endfunction

    // LANE STATE
    // LUT RAM has no reset, so a lane whose entry has not been written since
    // the reset reads the initial state instead (seed, zero disparity). The
    // first word of every lane is a sync word, which restarts the CRC.
    reg [57:0]       scrambler_ram [0:7];
    reg [31:0]       crc_ram [0:7];
    reg signed [7:0] disparity_ram [0:7];
    reg [7:0]        lane_written;
    reg              lane_fresh;        // the lane issued now has no entry yet

    // ISSUE
    reg [2:0]  issue_lane;
    reg [3:0]  lane_after;              // issue_lane + 1
    reg        kind_sync;
    reg        kind_state;
    reg        kind_diag;
    reg [63:0] fallback;                // the stripe's word where no FIFO word is taken

    always @(posedge clk)
        if (rst) begin
            issue      <= 1'b0;
            issue_lane <= 3'd0;
            lane_after <= 4'd1;
            fifo_read  <= 1'b0;
            kind_sync  <= 1'b0;
            kind_state <= 1'b0;
            kind_diag  <= 1'b0;
        end else if (start) begin
            issue      <= 1'b1;
            issue_lane <= 3'd0;
            lane_after <= 4'd1;
            fifo_read  <= start_payload;
            kind_sync  <= start_sync;
            kind_state <= start_state;
            kind_diag  <= start_diag;
        end else if (issue) begin
            issue_lane <= issue_lane + 3'd1;
            lane_after <= {1'b0, issue_lane + 3'd1} + 4'd1;
            if (issue_lane == 3'd7) begin
                issue     <= 1'b0;
                fifo_read <= 1'b0;
            end
        end

    always @(posedge clk)
        if (start)
            fallback <= start_sync  ? SYNC :
                        start_state ? {6'b001010, 58'd0} :
                        start_skip  ? SKIP :
                        start_diag  ? {6'b011001, 58'd0} : SKIP;

    // LANE SELECTS A CYCLE AHEAD
    // The diagnostic status and the lane's written flag are chosen for the
    // lane issued in the next cycle, to keep the lane multiplexers out of
    // stage 1. The three status levels are synchronized, so sampling them a
    // cycle early only adds a cycle to their synchronizer. The written flag
    // is read a cycle before the issue, which the spacing check below covers.
    reg  [2:0] diag_status;             // retransmit, lane, link
    wire [2:0] lane_next = start ? 3'd0 : lane_after[2:0];
    wire       diag_next = start ? start_diag : kind_diag;

    always @(posedge clk)
        if (rst) begin
            diag_status <= 3'd0;
            lane_fresh  <= 1'b1;
        end else begin
            diag_status <= {3{diag_next}} & {retransmit_sent, lane_status[lane_next], link_status};
            lane_fresh  <= ~lane_written[lane_next];
        end

    // DEEP-WINDOW BIT
    // Kept apart from the other status bits, so an image without the deep
    // window builds the diagnostic word exactly as before
    wire [63:0] diag_fields;

    generate
        if (DEEP_WINDOW != 0) begin : deep
            reg diag_deep;

            always @(posedge clk)
                if (rst)
                    diag_deep <= 1'b0;
                else
                    diag_deep <= diag_next & deep_window_sent;

            assign diag_fields = {28'd0, diag_deep, diag_status, 32'd0};
        end else begin : plain_window
            assign diag_fields = {29'd0, diag_status, 32'd0};

            wire unused_deep = &{1'b0, deep_window_sent};
        end
    endgenerate

    // The read enable is a register and a word is taken whenever it meets a
    // non-empty FIFO. A payload position without a word gets a skip word.
    wire accept = fifo_read & ~fifo_empty;

    assign skip_word = fifo_read & fifo_empty;

    // STAGE 1: LANE STATE AND PLAIN PAYLOAD
    // The kinds are exclusive and only a payload stripe reads the FIFO, so
    // the FIFO word and the stripe's own word need one select per bit
    wire [63:0] plain     = accept ? fifo_data[63:0] : fallback | diag_fields;
    wire [57:0] lane_seed = SEED ^ {54'd0, lane_after};

    reg        s1_valid;
    reg [2:0]  s1_lane;
    reg        s1_state;
    reg        s1_scramble;
    reg        s1_diag;
    reg        s1_control;
    reg [63:0] s1_plain;
    reg [57:0] s1_scrambler;
    reg [31:0] s1_crc;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue;
        s1_lane      <= issue_lane;
        s1_state     <= kind_state;
        s1_scramble  <= ~kind_sync & ~kind_state;
        s1_diag      <= kind_diag;
        s1_control   <= ~accept | fifo_data[64];
        s1_plain     <= plain;
        s1_scrambler <= lane_fresh ? lane_seed : scrambler_ram[issue_lane];
        s1_crc       <= kind_sync ? 32'hFFFF_FFFF : crc_ram[issue_lane];
    end

    // STAGE 2: KEYSTREAM
    // The state after the word's 64 steps is the last 58 keystream bits
    wire [63:0] key = keystream(s1_scrambler);

    always @(posedge clk)
        if (s1_valid)
            scrambler_ram[s1_lane] <= key[57:0];

    reg        s2_valid;
    reg [2:0]  s2_lane;
    reg        s2_state;
    reg        s2_scramble;
    reg        s2_diag;
    reg        s2_control;
    reg [63:0] s2_plain;
    reg [63:0] s2_key;
    reg [31:0] s2_crc;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_lane     <= s1_lane;
        s2_state    <= s1_state;
        s2_scramble <= s1_scramble;
        s2_diag     <= s1_diag;
        s2_control  <= s1_control;
        s2_plain    <= s1_plain;
        s2_key      <= key;
        s2_crc      <= s1_crc;
    end

    // STAGE 3: SCRAMBLE AND FOLD
    // The scrambler state word carries the new state in clear, which is the
    // keystream of its own bits 57:0. The lane's CRC register folds into
    // the top 32 bits of the word, so the update starts from zero.
    wire [63:0] clear = s2_plain | ({64{s2_state}} & {6'd0, s2_key[57:0]});

    reg        s3_valid;
    reg [2:0]  s3_lane;
    reg        s3_diag;
    reg        s3_control;
    reg [63:0] s3_folded;
    reg [63:0] s3_sent;
    reg [31:0] s3_key;

    always @(posedge clk) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
        s3_lane    <= s2_lane;
        s3_diag    <= s2_diag;
        s3_control <= s2_control;
        s3_folded  <= {clear[63:32] ^ s2_crc, clear[31:0]};
        s3_sent    <= clear ^ ({64{s2_scramble}} & s2_key);
        s3_key     <= s2_key[31:0];
    end

    // STAGE 4: CRC32 PARTIAL SUMS
    // The update is linear, so each of its bits is the xor of a fixed set of
    // up to 38 folded bits. tx_crc32_groups cuts each set into groups of
    // four, one LUT each, and the groups are added in the next stage. Byte
    // terms took four to seven LUT levels, because abc9 shared their xors
    // across the 32 outputs.
    localparam GROUPS = 10;             // per CRC bit

    wire [GROUPS*32-1:0] partial;

    tx_crc32_groups crc_groups (.folded(s3_folded), .partial(partial));

    reg        s4_valid;
    reg [2:0]  s4_lane;
    reg        s4_diag;
    reg        s4_control;
    reg [GROUPS*32-1:0] s4_partial;
    reg [63:0] s4_sent;
    reg [31:0] s4_key;

    always @(posedge clk) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
        s4_lane    <= s3_lane;
        s4_diag    <= s3_diag;
        s4_control <= s3_control;
        s4_partial <= partial;
        s4_sent    <= s3_sent;
        s4_key     <= s3_key;
    end

    // STAGE 5: CRC32
    reg        s5_valid;
    reg [2:0]  s5_lane;
    reg        s5_diag;
    reg        s5_control;
    reg [31:0] s5_crc;
    reg [63:0] s5_sent;
    reg [31:0] s5_key;
    integer    bit_index;

    always @(posedge clk) begin
        if (rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
        s5_lane    <= s4_lane;
        s5_diag    <= s4_diag;
        s5_control <= s4_control;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            s5_crc[bit_index] <= ^s4_partial[GROUPS * bit_index +: GROUPS];
        s5_sent    <= s4_sent;
        s5_key     <= s4_key;
    end

    // STAGE 6: CRC32 WRITE-BACK AND DIAGNOSTIC FIELD
    // The diagnostic word's CRC covers its own bits 63:32 with 31:0 as zero,
    // and its field is sent inverted and scrambled
    always @(posedge clk)
        if (s5_valid)
            crc_ram[s5_lane] <= s5_crc;

    reg        s6_valid;
    reg [2:0]  s6_lane;
    reg        s6_control;
    reg [63:0] s6_sent;

    always @(posedge clk) begin
        if (rst)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
        s6_lane    <= s5_lane;
        s6_control <= s5_control;
        s6_sent    <= s5_diag ? {s5_sent[63:32], ~s5_crc ^ s5_key} : s5_sent;
    end

    // STAGES 7 TO 9: ONES IN THE SENT PAYLOAD
    reg        s7_valid;
    reg [2:0]  s7_lane;
    reg        s7_control;
    reg [63:0] s7_sent;
    reg [2:0]  s7_nibble [0:15];
    integer    nibble;

    always @(posedge clk) begin
        if (rst)
            s7_valid <= 1'b0;
        else
            s7_valid <= s6_valid;
        s7_lane    <= s6_lane;
        s7_control <= s6_control;
        s7_sent    <= s6_sent;
        for (nibble = 0; nibble < 16; nibble = nibble + 1)
            s7_nibble[nibble] <= ones_in_nibble(s6_sent[4 * nibble +: 4]);
    end

    reg        s8_valid;
    reg [2:0]  s8_lane;
    reg        s8_control;
    reg [63:0] s8_sent;
    reg [4:0]  s8_quarter [0:3];
    integer    quarter;

    always @(posedge clk) begin
        if (rst)
            s8_valid <= 1'b0;
        else
            s8_valid <= s7_valid;
        s8_lane    <= s7_lane;
        s8_control <= s7_control;
        s8_sent    <= s7_sent;
        for (quarter = 0; quarter < 4; quarter = quarter + 1)
            s8_quarter[quarter] <= {2'd0, s7_nibble[4 * quarter]} + {2'd0, s7_nibble[4 * quarter + 1]} +
                                   {2'd0, s7_nibble[4 * quarter + 2]} + {2'd0, s7_nibble[4 * quarter + 3]};
    end

    // The lane's running disparity is read here, a stage ahead of its use,
    // so the LUT RAM read and the written flag's select have a cycle of
    // their own. It is written back two cycles later, long before the
    // lane's next word reaches this stage.
    wire signed [7:0] disparity_read = lane_written[s8_lane] ? disparity_ram[s8_lane] : 8'sd0;

    reg              s9_valid;
    reg [2:0]        s9_lane;
    reg              s9_control;
    reg [63:0]       s9_sent;
    reg [6:0]        s9_ones;
    reg signed [7:0] s9_sum;

    always @(posedge clk) begin
        if (rst)
            s9_valid <= 1'b0;
        else
            s9_valid <= s8_valid;
        s9_lane    <= s8_lane;
        s9_control <= s8_control;
        s9_sent    <= s8_sent;
        s9_ones    <= {2'd0, s8_quarter[0]} + {2'd0, s8_quarter[1]} + {2'd0, s8_quarter[2]} + {2'd0, s8_quarter[3]};
        s9_sum     <= disparity_read;
    end

    // STAGE 10: RUNNING DISPARITY
    // With bit 66 clear a word of p payload ones has disparity 2p - 65, odd
    // and never zero, and inverting it gives the negative
    reg              s10_valid;
    reg [2:0]        s10_lane;
    reg              s10_control;
    reg [63:0]       s10_sent;
    reg signed [7:0] s10_sum;
    reg              s10_sum_nonzero;
    reg              s10_sum_positive;
    reg signed [7:0] s10_word;
    reg              s10_word_positive;

    always @(posedge clk) begin
        if (rst)
            s10_valid <= 1'b0;
        else
            s10_valid <= s9_valid;
        s10_lane          <= s9_lane;
        s10_control       <= s9_control;
        s10_sent          <= s9_sent;
        s10_sum           <= s9_sum;
        s10_sum_nonzero   <= s9_sum != 8'sd0;
        s10_sum_positive  <= s9_sum > 8'sd0;
        s10_word          <= $signed({s9_ones, 1'b0}) - 8'sd65;
        s10_word_positive <= s9_ones >= 7'd33;
    end

    // STAGE 11: INVERSION
    wire invert = s10_sum_nonzero & (s10_sum_positive == s10_word_positive);

    always @(posedge clk)
        if (s10_valid)
            disparity_ram[s10_lane] <= invert ? s10_sum - s10_word : s10_sum + s10_word;

    always @(posedge clk)
        if (rst)
            lane_written <= 8'd0;
        else if (s10_valid)
            lane_written[s10_lane] <= 1'b1;

    // The word and its one-hot write are registered here, so every input of
    // the eight holding registers comes straight from a flop
    reg [7:0]  s11_write;
    reg [66:0] s11_word;

    always @(posedge clk) begin
        if (rst)
            s11_write <= 8'd0;
        else
            s11_write <= {8{s10_valid}} & (8'd1 << s10_lane);
        s11_word <= {invert, s10_control, ~s10_control, s10_sent ^ {64{invert}}};
    end

    // STAGE 12: HOLDING REGISTER
    assign holding_write = s11_write;
    assign holding_word  = s11_word;

`ifndef SYNTHESIS
    // STRIPE KINDS
    // The word select of stage 1 takes the kinds as exclusive, and a FIFO
    // read as coming only with a payload stripe
    always @(posedge clk)
        if (!rst && start && ({2'd0, start_sync} + {2'd0, start_state} + {2'd0, start_skip} +
                              {2'd0, start_diag} + {2'd0, start_payload}) > 3'd1) begin
            $display("%m: stripe started with more than one kind");
            $stop;
        end

    // STATE WRITE-BACK SPACING
    // A lane's disparity and written flag are set ten cycles after its
    // scrambler state is read, and the flag is read a cycle before the
    // lane's next issue, so the same lane may not be issued again within
    // twelve
    integer issued_at [0:7];
    integer cycle;
    integer lane;

    initial
        for (lane = 0; lane < 8; lane = lane + 1)
            issued_at[lane] = -100;

    always @(posedge clk)
        if (rst) begin
            cycle = 0;
            for (lane = 0; lane < 8; lane = lane + 1)
                issued_at[lane] = -100;
        end else begin
            cycle = cycle + 1;
            if (issue) begin
                if (cycle - issued_at[issue_lane] < 12) begin
                    $display("%m: lane %0d issued %0d cycles after its previous word", issue_lane,
                             cycle - issued_at[issue_lane]);
                    $stop;
                end
                issued_at[issue_lane] = cycle;
            end
        end
`endif

endmodule

`default_nettype wire
