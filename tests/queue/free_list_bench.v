// Random takes and returns on queue_free_list, so that its forwarding check compares it with the unsplit list.
`timescale 1ns / 1ps
`default_nettype none

module free_list_bench;

    localparam PAGES = 64;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         push = 1'b0;
    reg  [10:0] push_page = 11'd0;
    reg         take = 1'b0;
    wire        avail;
    wire [10:0] page;

    queue_free_list #(
        .PAGES (PAGES)
    ) dut (
        .clk       (clk),
        .rst       (rst),
        .push      (push),
        .push_page (push_page),
        .take      (take),
        .avail     (avail),
        .page      (page)
    );

    always #5 clk = !clk;

    // Pages held by the bench, returned in random order
    reg [10:0] held [0:PAGES-1];
    integer    held_count = 0;
    integer    cycle;
    integer    pick;
    integer    seed = 7;
    integer    taken_pages = 0;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            take = avail && ($random(seed) & 1);
            push = held_count > 0 && (($random(seed) & 3) != 0);
            if (push) begin
                pick = {$random(seed)} % held_count;
                push_page = held[pick];
                held[pick] = held[held_count - 1];
                held_count = held_count - 1;
            end
            if (take) begin
                held[held_count] = page;
                held_count = held_count + 1;
                taken_pages = taken_pages + 1;
            end
        end
        $display("free_list_bench: PASS, %0d pages taken", taken_pages);
        $finish;
    end

endmodule

`default_nettype wire
