#!/usr/bin/env python3
"""Write a copy of the controller's unit bench that runs a reference controller beside it on the same inputs and counts the cycles whose outputs differ."""
import sys

ANCHOR = "    // LANE MODELS\n"

REFERENCE = """    wire [7:0] ref_delay_load, ref_delay_start, ref_slip_forward, ref_slip_back, ref_hunt, ref_trained;
    wire [4:0] ref_delay_count;
    wire       ref_delay_down;
    wire [6:0] ref_eye_centre, ref_eye_width;
    int        compared = 0, differ = 0;

    rx_eye_train_reference #(.LANE_STAGES(LANE_STAGES)) reference (
        .clk(clk), .rst(rst), .retrain(retrain), .retrain_on_loss(1'b0),
        .word_valid(word_valid), .word_lane(word_lane), .word_head(word_head),
        .lane_word_locked(lane_word_locked), .lane_delay_busy(lane_delay_busy),
        .delay_load(ref_delay_load), .delay_start(ref_delay_start), .delay_count(ref_delay_count),
        .delay_down(ref_delay_down), .slip_forward(ref_slip_forward), .slip_back(ref_slip_back),
        .hunt(ref_hunt), .trained(ref_trained),
        .eye_lane(eye_lane), .eye_centre(ref_eye_centre), .eye_width(ref_eye_width)
    );

    always @(negedge clk) begin
        compared++;
        if ({delay_load, delay_start, delay_count, delay_down, slip_forward, slip_back, hunt, trained,
             eye_centre, eye_width} !==
            {ref_delay_load, ref_delay_start, ref_delay_count, ref_delay_down, ref_slip_forward, ref_slip_back,
             ref_hunt, ref_trained, ref_eye_centre, ref_eye_width}) begin
            differ++;
            if (differ <= 3)
                $display("eye_train_equiv: outputs differ from the reference at %0t", $time);
        end
    end

    final
        if (compared == 0 || differ != 0)
            $display("eye_train_equiv: FAIL, %0d of %0d cycles differ", differ, compared);
        else
            $display("eye_train_equiv: PASS, %0d cycles equal", compared);

"""


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eye_train_equiv.py BENCH REFERENCE_RTL BENCH_COPY REFERENCE_COPY")
    bench, reference, bench_copy, reference_copy = sys.argv[1:]
    with open(bench) as handle:
        text = handle.read()
    if text.count(ANCHOR) != 1:
        sys.exit(f"eye_train_equiv.py: no single '{ANCHOR.strip()}' line in {bench}")
    with open(bench_copy, "w") as handle:
        handle.write(text.replace(ANCHOR, REFERENCE + ANCHOR))
    with open(reference) as handle:
        text = handle.read()
    if text.count("module rx_eye_train #(") != 1:
        sys.exit(f"eye_train_equiv.py: no single rx_eye_train module in {reference}")
    with open(reference_copy, "w") as handle:
        handle.write(text.replace("module rx_eye_train #(", "module rx_eye_train_reference #("))


if __name__ == "__main__":
    main()
