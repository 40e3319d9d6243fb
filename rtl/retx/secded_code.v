// Check bits and syndrome of the (72,64) Hsiao SEC-DED code of the replay memories.
`default_nettype none

module secded_code (
    input  wire [63:0] data,
    input  wire [7:0]  check_in,        // stored check bits, zero when encoding
    output wire [7:0]  check_out        // check bits of data, xor check_in
);

    // Column of data bit i: the i-th 3-of-8 subset of check bits in
    // lexicographic order, then the first eight 5-of-8 subsets.
    function [7:0] column;
        input integer index;
        integer a, b, c, d, e, count;
        begin
            column = 8'd0;
            count  = 0;
            for (a = 0; a < 8; a = a + 1)
                for (b = a + 1; b < 8; b = b + 1)
                    for (c = b + 1; c < 8; c = c + 1) begin
                        if (count == index)
                            column = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                        count = count + 1;
                    end
            for (a = 0; a < 8; a = a + 1)
                for (b = a + 1; b < 8; b = b + 1)
                    for (c = b + 1; c < 8; c = c + 1)
                        for (d = c + 1; d < 8; d = d + 1)
                            for (e = d + 1; e < 8; e = e + 1) begin
                                if (count == index)
                                    column = (8'd1 << a) | (8'd1 << b) | (8'd1 << c) | (8'd1 << d) | (8'd1 << e);
                                count = count + 1;
                            end
        end
    endfunction

    genvar i, j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : rows
            wire [63:0] taps;
            for (i = 0; i < 64; i = i + 1) begin : taps_of_row
                localparam [7:0] COLUMN = column(i);
                assign taps[i] = COLUMN[j] & data[i];
            end
            assign check_out[j] = ^taps ^ check_in[j];
        end
    endgenerate

endmodule

`default_nettype wire
