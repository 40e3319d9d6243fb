// Single-bit correction and double-bit detection from a registered syndrome.
`default_nettype none

module secded_correct (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] data_out,
    output wire        corrected,       // one bit flipped, data or check
    output wire        uncorrectable
);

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

    wire [63:0] flip;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : bits
            localparam [7:0] COLUMN = column(i);
            assign flip[i] = syndrome == COLUMN;
        end
    endgenerate

    // Check-bit errors have a syndrome of weight one
    wire check_bit = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;

    assign data_out      = data ^ flip;
    assign corrected     = (|flip) | check_bit;
    assign uncorrectable = syndrome != 8'd0 && !corrected;

endmodule

`default_nettype wire
