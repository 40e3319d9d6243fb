// Unit testbench of the receive clock watch.
`timescale 1ps / 1ps
`default_nettype none

module clock_watch_tb;

    localparam time CORE_PERIOD = 11111;
    localparam time RX_PERIOD   = 6667;
    localparam int  LIMIT       = 16;           // core_clk cycles, last rx_clk edge to stopped

    reg  core_clk = 1'b0;
    reg  core_rst = 1'b1;
    reg  rx_clk = 1'b0;
    reg  rx_run = 1'b1;
    time rx_half = RX_PERIOD / 2;
    reg  lane_aligned = 1'b1;
    wire realign, stopped;

    clock_watch dut (
        .rx_clk(rx_clk), .realign(realign),
        .core_clk(core_clk), .core_rst(core_rst), .lane_aligned(lane_aligned), .stopped(stopped)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    always begin
        #(rx_half);
        if (rx_run)
            rx_clk = ~rx_clk;
        else
            rx_clk = 1'b0;
    end

    // LANE MODEL
    // The deskew drops alignment on the edge after realign, as rx_deskew
    // does, and aligns again at once when realign falls
    reg       lane_aligned_rx = 1'b1;
    reg       realign_seen = 1'b0;
    reg [1:0] lane_sync = 2'b11;

    always @(posedge rx_clk) begin
        if (realign)
            lane_aligned_rx <= 1'b0;
        else if (realign_seen)
            lane_aligned_rx <= 1'b1;
        realign_seen <= realign_seen | realign;
    end

    always @(posedge core_clk) begin
        lane_sync    <= {lane_sync[0], lane_aligned_rx};
        lane_aligned <= lane_sync[1];
    end

    int  errors = 0;
    time last_rx_edge;
    time stopped_at;

    always @(posedge rx_clk)
        last_rx_edge = $time;

    always @(posedge stopped)
        stopped_at = $time;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("clock_watch_tb: FAIL %s at %0t", what, $time);
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    initial begin
        time    stop_at, seen_at, back_at;
        int     worst;
        int     cycles;
        bit     false_stop;

        worst = 0;
        wait_core(4);
        core_rst = 1'b0;

        // RUNNING CLOCK
        // Nominal rate, then a third of it: the watch must never fire
        false_stop = 1'b0;
        fork
            begin
                wait_core(2000);
                rx_half = 3 * RX_PERIOD / 2;
                wait_core(2000);
                rx_half = RX_PERIOD / 2;
            end
            forever begin
                @(posedge core_clk);
                if (stopped)
                    false_stop = 1'b1;
            end
        join_any
        disable fork;
        check(!false_stop, "stop seen on a running clock");

        // STOPS AT EVERY PHASE
        // The stop moves by 1.3 ns a round across the core and divider phases
        for (int round = 0; round < 40; round++) begin
            lane_aligned_rx = 1'b1;
            realign_seen    = 1'b0;
            wait_core(50);
            #(round * 1300);
            stopped_at = 0;
            rx_run = 1'b0;
            wait_core(100);
            stop_at = last_rx_edge;
            seen_at = stopped_at;
            cycles = int'((seen_at - stop_at + CORE_PERIOD - 1) / CORE_PERIOD);
            if (cycles > worst)
                worst = cycles;
            check(stopped, "no stop seen");
            check(cycles <= LIMIT, $sformatf("stop seen %0d cycles after the last rx_clk edge", cycles));

            // Stays stopped while the clock stays away, and no frozen alignment leaks
            wait_core(100);
            check(stopped, "stop released while the clock is still stopped");

            // Return: the release waits for the lanes to drop alignment
            rx_run = 1'b1;
            back_at = $time;
            while (stopped && $time - back_at < 200 * CORE_PERIOD) begin
                @(posedge core_clk);
                #1;
                if (!stopped)
                    check(!lane_aligned, "stop released while the lanes still report alignment");
            end
            check(!stopped, "stop not released after the clock returned");
            check($time - back_at >= 9 * RX_PERIOD, "stop released before nine rx_clk cycles");
            check(realign_seen, "realign never reached the receive domain");
        end

        $display("clock_watch_tb: worst %0d core_clk cycles from the last rx_clk edge to stopped, limit %0d", worst, LIMIT);
        if (errors == 0)
            $display("clock_watch_tb: PASS");
        else
            $display("clock_watch_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
