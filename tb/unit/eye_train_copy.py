#!/usr/bin/env python3
"""Write a copy of rx_eye_train.v with one planted fault that its simulation checks must stop."""
import sys

# late: the state write-back and its slot 6 cycles later, 10 cycles after the read
LATE_DECLARE = """    // LATE WRITE-BACK
    reg  [STATE_BITS-1:0] late_state [0:5];
    reg  [2:0]            late_lane [0:5];
    reg  [5:0]            late_write;
    integer               late_step;

    always @(posedge clk) begin
        late_state[0] <= t5_state;
        late_lane[0]  <= t5_lane;
        late_write[0] <= t5_write;
        for (late_step = 1; late_step < 6; late_step = late_step + 1) begin
            late_state[late_step] <= late_state[late_step - 1];
            late_lane[late_step]  <= late_lane[late_step - 1];
            late_write[late_step] <= late_write[late_step - 1];
        end
    end

"""

FAULTS = {
    "late": [
        ("    // STATE RAM GROUPS\n", LATE_DECLARE + "    // STATE RAM GROUPS\n"),
        ("""                if (write_enable)
                    lane_state[write_address] <= t5_state[GROUP_BITS*g +: GROUP_BITS];
""", """                if (late_write[5])
                    lane_state[late_lane[5]] <= late_state[5][GROUP_BITS*g +: GROUP_BITS];
"""),
        ("    reg        t4_valid, t5_valid;      // write-back slot of every word, judged or not\n",
         "    reg        t4_valid, t5_valid;      // write-back slot of every word, judged or not\n    reg  [5:0] late_slot;\n"),
        ("        t5_valid <= t4_valid & ~rst;\n",
         "        t5_valid <= t4_valid & ~rst;\n        late_slot <= {late_slot[4:0], t5_valid};\n"),
        ("end else if (t5_valid && t5_lane == c[2:0]) begin",
         "end else if (late_slot[5] && late_lane[5] == c[2:0]) begin"),
    ],
    # short: every hold-off one cycle shorter than the loop
    "short": [
        ("hold_cycles = 4'd2 + 4'd2 *", "hold_cycles = 4'd1 + 4'd2 *"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit("usage: eye_train_copy.py {" + ",".join(FAULTS) + "} SOURCE COPY")
    fault, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    for old, new in FAULTS[fault]:
        if text.count(old) != 1:
            sys.exit(f"eye_train_copy.py: {fault}: the line to change is not found exactly once in {source}: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
