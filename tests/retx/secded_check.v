// Exhaustive single-bit and sampled double-bit check of the replay memories' SEC-DED code.
`timescale 1ns/1ps

module secded_check;

    reg  [63:0] data;
    wire [7:0]  check;
    reg  [71:0] stored;
    wire [7:0]  syndrome;
    wire [63:0] fixed;
    wire        corrected;
    wire        uncorrectable;

    secded_code encode (.data(data), .check_in(8'd0), .check_out(check));
    secded_code decode (.data(stored[63:0]), .check_in(stored[71:64]), .check_out(syndrome));
    secded_correct correct (.data(stored[63:0]), .syndrome(syndrome), .data_out(fixed),
                            .corrected(corrected), .uncorrectable(uncorrectable));

    integer errors = 0;
    integer trial, i, j;
    reg [71:0] word;

    task fail(input [8*40-1:0] what, input integer a, input integer b);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("secded_check: %0s (bits %0d, %0d) on data %016h", what, a, b, data);
        end
    endtask

    initial begin
        // Known column order: data bit 0 enters check bits 0 to 2, bit 56 check bits 0 to 4
        data = 64'd1;
        #1 if (check != 8'h07) fail("column of data bit 0", 0, 0);
        data = 64'd1 << 56;
        #1 if (check != 8'h1F) fail("column of data bit 56", 56, 0);

        for (trial = 0; trial < 40; trial = trial + 1) begin
            data = {$random, $random};
            #1 word = {check, data};
            stored = word;
            #1 if (syndrome != 8'd0 || corrected || uncorrectable) fail("clean word flagged", 0, 0);
            for (i = 0; i < 72; i = i + 1) begin
                stored = word ^ (72'd1 << i);
                #1 if (!corrected || uncorrectable || fixed != data) fail("single error not corrected", i, 0);
            end
            for (i = 0; i < 72; i = i + 7)
                for (j = i + 1; j < 72; j = j + 5) begin
                    stored = word ^ (72'd1 << i) ^ (72'd1 << j);
                    #1 if (!uncorrectable || corrected) fail("double error not detected", i, j);
                end
        end

        if (errors == 0)
            $display("secded_check: PASS");
        else
            $display("secded_check: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
