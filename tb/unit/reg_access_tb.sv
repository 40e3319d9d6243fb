// Unit testbench of mgmt register access: time-outs, late outcomes and the lane copy.
`timescale 1ns / 1ps
`default_nettype none

module reg_access_tb #(
    parameter LANE_LATENCY = 1          // register bus latency of txa, txb, rxa and rxb
);

    localparam DOMAINS = 11;
    localparam CORE = 1, GTX = 2, RXC0 = 3, TXA = 7, TXB = 8, RXA = 9, RXB = 10;

    // CLOCKS AND RESETS
    reg                mgmt_clk = 1'b0;
    reg                mgmt_rst = 1'b1;
    reg  [DOMAINS-1:0] dom_clk  = 0;
    reg  [DOMAINS-1:0] running  = {DOMAINS{1'b1}};
    reg  [DOMAINS-1:0] hold     = {DOMAINS{1'b1}};   // reset request of the testbench
    real               half [0:DOMAINS-1];

    always #10 mgmt_clk = ~mgmt_clk;

    genvar g;
    generate
        for (g = 1; g < DOMAINS; g = g + 1) begin : clocks
            initial begin
                #(g * 0.37);
                forever begin
                    #(half[g]);
                    if (running[g]) dom_clk[g] = ~dom_clk[g];
                end
            end
        end
    endgenerate

    // Reset synchronizers as in the top level: asserted at once, released on
    // the domain's clock, and held while the monitor reports the clock lost
    wire [DOMAINS-1:0] dom_clk_lost;
    wire [DOMAINS-1:0] soft_rst;
    reg  [DOMAINS-1:0] rst_meta = {DOMAINS{1'b1}};
    reg  [DOMAINS-1:0] dom_rst  = {DOMAINS{1'b1}};
    wire [DOMAINS-1:0] reset_request = hold | dom_clk_lost | soft_rst;

    generate
        for (g = 0; g < DOMAINS; g = g + 1) begin : resets
            always @(posedge dom_clk[g] or posedge reset_request[g])
                if (reset_request[g]) begin
                    rst_meta[g] <= 1'b1;
                    dom_rst[g]  <= 1'b1;
                end else begin
                    rst_meta[g] <= 1'b0;
                    dom_rst[g]  <= rst_meta[g];
                end
        end
    endgenerate

    // DEVICE UNDER TEST
    reg  spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    wire spi_miso, irq_n, mdc, mdio_out, mdio_oe, phy_reset_n;

    wire [DOMAINS-1:0]    reg_req, reg_write;
    wire [DOMAINS*12-1:0] reg_addr;
    wire [DOMAINS*32-1:0] reg_wdata;
    wire [DOMAINS*32-1:0] reg_rdata;
    wire [DOMAINS-1:0]    reg_hit;

    mgmt_top #(.DOMAINS(DOMAINS)) dut (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_n),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(1'b1), .phy_reset_n(phy_reset_n),
        .board_reset_n(1'b1),
        .dom_clk(dom_clk), .dom_rst(dom_rst), .dom_clk_lost(dom_clk_lost), .soft_rst(soft_rst),
        .dom_reg_req(reg_req), .dom_reg_write(reg_write), .dom_reg_addr(reg_addr), .dom_reg_wdata(reg_wdata),
        .dom_reg_rdata(reg_rdata), .dom_reg_hit(reg_hit),
        .irq_sources(8'd0));

    defparam dut.bridges[7].bridge.LATENCY  = LANE_LATENCY;
    defparam dut.bridges[8].bridge.LATENCY  = LANE_LATENCY;
    defparam dut.bridges[9].bridge.LATENCY  = LANE_LATENCY;
    defparam dut.bridges[10].bridge.LATENCY = LANE_LATENCY;

    // REGISTER UNITS
    // Offsets 0 to 15 are read and write, 16 to 63 are counters that clear on
    // read; 12'h100 + n reads offset n and clears nothing. Reads of the
    // receive lane units follow their register list.
    reg [31:0] value [0:DOMAINS-1][0:63];
    integer    serves [0:DOMAINS-1];
    integer    peeks  [0:DOMAINS-1];

    function automatic bit listed(input int domain, input int offset);
        if (domain == RXA || domain == RXB)
            return offset <= 2 || (offset >= 8 && offset < 56);
        return offset < 64;
    endfunction

    function automatic bit clearing(input int domain, input int offset);
        if (domain == RXA || domain == RXB)
            return offset == 1 || (offset >= 16 && offset < 48);
        return offset >= 16;
    endfunction

    generate
        for (g = 1; g < DOMAINS; g = g + 1) begin : units
            reg [31:0] rdata = 32'd0;
            reg        hit   = 1'b0;
            wire [11:0] addr = reg_addr[12 * g +: 12];
            wire        peek = addr[11:8] == 4'h1;
            wire [5:0]  offset = addr[5:0];
            wire        known = (addr[11:8] == 4'h0 || peek) && addr[7:6] == 2'd0 && listed(g, offset);

            always @(posedge dom_clk[g]) begin
                rdata <= 32'd0;
                hit   <= 1'b0;
                if (dom_rst[g]) begin
                    for (int n = 0; n < 64; n++) value[g][n] <= 32'd0;
                end else if (reg_req[g]) begin
                    hit <= known;
                    if (!peek) serves[g] = serves[g] + 1;
                    else peeks[g] = peeks[g] + 1;
                    if (known && !reg_write[g]) begin
                        rdata <= value[g][offset];
                        if (!peek && clearing(g, offset)) value[g][offset] <= 32'd0;
                    end
                    if (known && reg_write[g] && !peek && !clearing(g, offset))
                        value[g][offset] <= reg_wdata[32 * g +: 32];
                end
            end

            // Lane units answer LANE_LATENCY cycles after reg_req, and core and
            // gtx and rxc units two and three cycles after, behind their request stages
            localparam DELAY = g >= TXA ? LANE_LATENCY : g >= GTX ? 3 : 2;
            reg [31:0] rdata_line [1:4];
            reg [4:1]  hit_line = 4'd0;

            always @(posedge dom_clk[g]) begin
                rdata_line[2] <= rdata;
                rdata_line[3] <= rdata_line[2];
                rdata_line[4] <= rdata_line[3];
                hit_line      <= {hit_line[3:2], hit, 1'b0};
            end

            always @(*) rdata_line[1] = rdata;

            assign reg_rdata[32 * g +: 32] = rdata_line[DELAY];
            assign reg_hit[g] = DELAY == 1 ? hit : hit_line[DELAY];
        end
    endgenerate

    assign reg_rdata[31:0] = 32'd0;
    assign reg_hit[0]      = 1'b0;

    // SPI HOST
    // Mode 0 at 10 MHz, as the interface document gives it
    task automatic spi_frame(input bit read, input [15:0] address, input [31:0] data,
                             output [7:0] status, output [31:0] rdata);
        bit [71:0] out_bits;
        bit [39:0] in_bits;
        int        count;
        count    = read ? 72 : 56;
        out_bits = read ? {8'h0B, address, 48'd0} : {8'h02, address, data, 16'd0};
        spi_cs_n = 1'b0;
        #100;
        for (int i = 0; i < count; i++) begin
            spi_mosi = out_bits[71 - i];
            #50 spi_sck = 1'b1;
            if (i >= 32) in_bits = {in_bits[38:0], spi_miso};
            #50 spi_sck = 1'b0;
        end
        #100 spi_cs_n = 1'b1;
        #200;
        status = in_bits[39:32];
        rdata  = in_bits[31:0];
    endtask

    // MISO changes after each rising edge, so the host samples it on the next
    // one: the bit sampled at edge i is the one sent after edge i - 1
    integer errors = 0;

    task automatic fail(input string text);
        $display("%0t ns: FAIL %s", $time / 1000, text);
        errors++;
    endtask

    task automatic read(input [15:0] address, output [7:0] status, output [31:0] data);
        spi_frame(1'b1, address, 32'd0, status, data);
    endtask

    task automatic write(input [15:0] address, input [31:0] data);
        bit [7:0] status;
        bit [31:0] unused;
        spi_frame(1'b0, address, data, status, unused);
    endtask

    task automatic expect_read(input [15:0] address, input [7:0] status, input [31:0] data, input string what);
        bit [7:0] got_status;
        bit [31:0] got_data;
        read(address, got_status, got_data);
        if (got_status !== status || got_data !== data)
            fail($sformatf("%s: read %04x gave status %02x data %08x, expected %02x %08x",
                           what, address, got_status, got_data, status, data));
    endtask

    // Stops a domain's clock as its bridge sends the request toggle, or
    // once the unit has taken the access and before the bridge collects it
    task automatic stop_on_request(input int domain);
        wait (dut.bridge_busy[domain]);
        running[domain] = 1'b0;
    endtask

    task automatic stop_after_serve(input int domain);
        wait (reg_req[domain]);
        wait (!dom_clk[domain]);
        wait (dom_clk[domain]);
        #0.5 running[domain] = 1'b0;
    endtask

    // MGMT RESET DURING AN ACCESS
    // Asserts the mgmt reset for four cycles from the given cycle of an
    // access, counted from the cycle in which the SPI port issues it
    task automatic mgmt_reset_at(input int cycle);
        wait (dut.spi_req);
        repeat (cycle) @(posedge mgmt_clk);
        #1 mgmt_rst = 1'b1;
        repeat (4) @(posedge mgmt_clk);
        #1 mgmt_rst = 1'b0;
    endtask

    // A read-to-clear read cut by the reset is either never served and
    // leaves its counter, or served once and its value reaches the host
    // once, in the frame or in the late entry of its own address. A reset
    // while the status byte goes out can leave 8'h80 and zero data in the
    // frame, because MISO is low after it; the late entry must then hold the
    // value. Such frames are counted.
    integer cut_frames = 0;

    task automatic reset_during_read(input int domain, input int cycle);
        bit [15:0] address;
        bit [31:0] expected, pending, late_status, late_data;
        bit [7:0]  frame_status, unused_status;
        bit [31:0] frame_data;
        int        serves_start, served, reports;
        string     where;
        address  = 16'(domain * 16'h1000 + 16'h014);
        expected = 32'd1000 + cycle;
        where    = $sformatf("mgmt reset %0d cycles into a read of %04x", cycle, address);
        value[domain][20] = expected;
        serves_start = serves[domain];
        fork
            read(address, frame_status, frame_data);
            mgmt_reset_at(cycle);
        join
        #3000;
        served = serves[domain] - serves_start;
        read(16'h0030, unused_status, pending);
        if (pending[16 + domain]) fail($sformatf("%s: the access is still outstanding", where));
        read(16'(16'h0030 + domain), unused_status, late_status);
        reports = 0;
        if (frame_status == 8'h80 && frame_data === expected)
            reports++;
        else if (frame_status == 8'h80)
            cut_frames++;
        if (late_status[31]) begin
            if (late_status[27:16] !== 12'h014 || late_status[28])
                fail($sformatf("%s: late entry %08x names another access", where, late_status));
            if (late_status[7:0] == 8'h80) begin
                reports++;
                read(16'(16'h0040 + domain), unused_status, late_data);
                if (late_data !== expected) fail($sformatf("%s: late data %0d", where, late_data));
            end
        end
        if (served > 1) fail($sformatf("%s: served %0d times", where, served));
        if (served == 1 && reports != 1) fail($sformatf("%s: served once, value reported %0d times", where, reports));
        if (served == 0 && reports != 0) fail($sformatf("%s: not served, value reported", where));
        if (served == 0 && value[domain][20] !== expected) fail($sformatf("%s: counter changed unserved", where));
        expect_read(16'(domain * 16'h1000 + 2), 8'h80, value[domain][2], {where, ", next access"});
    endtask

    // A write cut by the reset reads 8'h80 in LAST_WRITE_STATUS only if it
    // was made, and 8'h83 otherwise unless its late entry shows it served
    task automatic reset_during_write(input int cycle);
        bit [31:0] written, last_status, late_status;
        bit [7:0]  unused_status;
        bit        made;
        string     where;
        written = 32'h5A00_0000 + cycle;
        where   = $sformatf("mgmt reset %0d cycles into a write of 1003", cycle);
        fork
            write(16'h1003, written);
            mgmt_reset_at(cycle);
        join
        #3000;
        made = value[CORE][3] === written;
        read(16'h0009, unused_status, last_status);
        read(16'h0031, unused_status, late_status);
        if (late_status[30]) fail($sformatf("%s: the access is still outstanding", where));
        if (late_status[31] && (late_status[27:16] !== 12'h003 || !late_status[28]))
            fail($sformatf("%s: late entry %08x names another access", where, late_status));
        if (last_status == 32'h80) begin
            if (!made) fail($sformatf("%s: LAST_WRITE_STATUS 80 for a write that was not made", where));
        end else if (last_status == 32'h83) begin
            if (late_status[31] && (late_status[7:0] == 8'h80) != made)
                fail($sformatf("%s: late entry %08x, write made %0d", where, late_status, made));
            if (!late_status[31] && made) fail($sformatf("%s: write made, 83 and no late entry", where));
        end else begin
            fail($sformatf("%s: LAST_WRITE_STATUS %02x", where, last_status));
        end
        expect_read(16'h1002, 8'h80, 32'h1234_0001, {where, ", next access"});
    endtask

    // ACCESS TIMES
    integer started_at = 0, longest = 0, waits = 0;

    always @(posedge mgmt_clk) begin
        if (dut.spi_req) started_at <= 0;
        else started_at <= started_at + 1;
        if (dut.hub_done && dut.hub_status != 8'h83 && started_at > longest) longest <= started_at;
        if (dut.hub.state == 3'd2 && dut.hub.target_busy && !dut.hub.target_down) waits <= waits + 1;
    end

    // TESTS
    bit [7:0]  status;
    bit [31:0] data;
    integer    served_before;

    initial begin
        for (int d = 0; d < DOMAINS; d++) begin
            half[d]   = d == CORE ? 5.556 : (d < TXA ? 4.0 : 3.333);
            serves[d] = 0;
            peeks[d]  = 0;
        end
        #200 mgmt_rst = 1'b0;
        #100 hold = 0;
        #2000;

        // Normal access, every domain
        for (int d = 1; d < DOMAINS; d++) begin
            write(16'(d * 16'h1000 + 2), 32'h1234_0000 + d);
            expect_read(16'(d * 16'h1000 + 2), 8'h80, 32'h1234_0000 + d, "write and read back");
        end

        // The clock monitors of the first three cases report their clocks
        // present, as they do for a stop shorter than their windows
        force dut.monitor_lost[CORE] = 1'b0;
        force dut.monitor_lost[GTX]  = 1'b0;
        force dut.monitor_lost[TXA]  = 1'b0;
        expect_read(16'h0009, 8'h80, 32'h80, "LAST_WRITE_STATUS after good writes");

        // 1. Clock stops before the domain sees the request and returns before
        // the monitor notices: the read ends with 83 and is served once, late.
        value[CORE][20] = 32'd777;
        served_before = serves[CORE];
        fork
            stop_on_request(CORE);
            read(16'h1014, status, data);
        join
        if (status !== 8'h83) fail($sformatf("read with the core clock stopped: status %02x", status));
        expect_read(16'h0030, 8'h80, 32'h1 << (16 + CORE), "LATE_PENDING while the core read is outstanding");
        expect_read(16'h0031, 8'h80, {2'b01, 2'b00, 12'h014, 16'd0}, "LATE_STATUS while outstanding");
        write(16'h1002, 32'hBAD);
        expect_read(16'h0009, 8'h80, 32'h83, "write while an earlier access is outstanding");
        if (serves[CORE] != served_before) fail("core served an access while its clock was stopped");
        running[CORE] = 1'b1;
        #1000;
        if (serves[CORE] != served_before + 1) fail($sformatf("core served %0d accesses after its clock returned, 1 expected",
                                                        serves[CORE] - served_before));
        if (value[CORE][20] !== 0) fail("the late read did not clear its counter");
        expect_read(16'h1015, 8'h83, 32'd0, "access while a late outcome is unread");
        expect_read(16'h0030, 8'h80, 32'h1 << CORE, "LATE_PENDING with the core outcome held");
        expect_read(16'h0041, 8'h80, 32'd777, "LATE_DATA of the core read");
        expect_read(16'h0031, 8'h80, {2'b10, 2'b00, 12'h014, 8'd0, 8'h80}, "LATE_STATUS with the outcome");
        expect_read(16'h0031, 8'h80, 32'd0, "LATE_STATUS after the read that emptied it");
        expect_read(16'h0041, 8'h80, 32'd777, "LATE_DATA kept after LATE_STATUS was read");
        if (serves[CORE] != served_before + 1) fail("an access refused with 83 reached the core");
        expect_read(16'h1002, 8'h80, 32'h1234_0001, "core access after the late outcome was read");

        // 2. Same with the clock stopped just after the domain saw the request
        value[GTX][21] = 32'd55;
        served_before = serves[GTX];
        fork
            stop_after_serve(GTX);
            read(16'h2015, status, data);
        join
        if (status !== 8'h83) fail($sformatf("read with the gtx clock stopped late: status %02x", status));
        running[GTX] = 1'b1;
        #1000;
        if (serves[GTX] != served_before + 1) fail($sformatf("gtx served %0d times", serves[GTX] - served_before));
        expect_read(16'h0042, 8'h80, 32'd55, "LATE_DATA of the gtx read");
        expect_read(16'h0032, 8'h80, {2'b10, 2'b00, 12'h015, 8'd0, 8'h80}, "LATE_STATUS of the gtx read");

        // 3. A write with the clock stopped ends with 83 and takes effect late
        served_before = serves[TXA];
        fork
            stop_on_request(TXA);
            write(16'h7005, 32'hCAFE_F00D);
        join
        expect_read(16'h0009, 8'h80, 32'h83, "LAST_WRITE_STATUS of a write that timed out");
        running[TXA] = 1'b1;
        #1000;
        if (value[TXA][5] !== 32'hCAFE_F00D) fail("the late write did not take effect");
        expect_read(16'h0037, 8'h80, {2'b10, 2'b01, 12'h005, 8'd0, 8'h80}, "LATE_STATUS of the late write");
        release dut.monitor_lost[CORE];
        release dut.monitor_lost[GTX];
        release dut.monitor_lost[TXA];

        // 4. Clock stops, the domain is reset while stopped and its clock comes
        // back under the reset: the read is dropped, never served
        value[RXC0][30] = 32'd99;
        served_before = serves[RXC0];
        fork
            stop_on_request(RXC0);
            read(16'h301E, status, data);
        join
        if (status !== 8'h83) fail($sformatf("read with the rxc0 clock stopped: status %02x", status));
        hold[RXC0] = 1'b1;
        #500 running[RXC0] = 1'b1;
        #500 hold[RXC0] = 1'b0;
        #1000;
        if (serves[RXC0] != served_before) fail("rxc0 served an access that its reset should have dropped");
        expect_read(16'h0033, 8'h80, {2'b10, 2'b00, 12'h01E, 8'd0, 8'h82}, "LATE_STATUS of a dropped read");
        expect_read(16'h0043, 8'h80, 32'd0, "LATE_DATA of a dropped read");

        // 5. Clock lost long enough for the monitor: the domain is held in
        // reset, accesses get 82, and the pending read is dropped on return
        served_before = serves[RXC0 + 1];
        fork
            stop_on_request(RXC0 + 1);
            read(16'h4016, status, data);
        join
        #40000;
        expect_read(16'h4016, 8'h82, 32'd0, "read of a domain without its clock");
        expect_read(16'h0030, 8'h80, 32'h1 << (16 + RXC0 + 1), "LATE_PENDING with the clock absent");
        running[RXC0 + 1] = 1'b1;
        #60000;
        if (serves[RXC0 + 1] != served_before) fail("rxc1 served an access from served_before its clock was lost");
        expect_read(16'h0034, 8'h80, {2'b10, 2'b00, 12'h016, 8'd0, 8'h82}, "LATE_STATUS after the clock came back");
        expect_read(16'h4002, 8'h80, 32'd0, "rxc1 access after its return");

        // 6. Copy of the receive lanes
        value[RXA][1]  = 32'd3;
        value[RXA][8]  = 32'h8123;
        value[RXA][20] = 32'd17;
        value[RXA][33] = 32'd5;
        value[RXB][2]  = 32'd9;
        #50000;
        if (peeks[RXA] < 51) fail($sformatf("only %0d peek reads of rxa in 50 us", peeks[RXA]));
        expect_read(16'h9021, 8'h80, 32'd5, "RC read of rxa with the domain up");
        hold[RXA] = 1'b1;
        #1000;
        expect_read(16'h9001, 8'h84, 32'd3, "copy of ALIGN_LOSSES");
        expect_read(16'h9001, 8'h84, 32'd3, "second read of the copy");
        expect_read(16'h9008, 8'h84, 32'h8123, "copy of EYE lane 0");
        expect_read(16'h9014, 8'h84, 32'd17, "copy of a lane counter");
        expect_read(16'h9021, 8'h84, 32'd0, "copy of a counter the host has read");
        expect_read(16'h9003, 8'h82, 32'd0, "unlisted register of a domain in reset");
        expect_read(16'h9101, 8'h82, 32'd0, "alias of a domain in reset");
        write(16'h9002, 32'd1);
        expect_read(16'h0009, 8'h80, 32'h82, "write to a domain in reset");
        expect_read(16'hA002, 8'h80, 32'd9, "rxb read while rxa is down");
        hold[RXA] = 1'b0;
        #1000;
        expect_read(16'h9001, 8'h80, 32'd0, "rxa after its reset");

        // Host reads to rxb back to back while its copy refreshes
        value[RXB][40] = 32'd1;
        for (int i = 0; i < 40; i++) begin
            read(16'hA028, status, data);
            if (status !== 8'h80) fail($sformatf("rxb read %0d during refresh: status %02x", i, status));
        end

        // 7. mgmt reset at each cycle of a core and an rxa read, up to the
        // status, and of a core write
        // Only core and rxa run, to keep the run short
        running = {DOMAINS{1'b0}};
        running[CORE] = 1'b1;
        running[RXA]  = 1'b1;
        #60000;
        for (int cycle = 0; cycle <= 45; cycle++) reset_during_read(CORE, cycle);
        for (int cycle = 0; cycle <= 45; cycle++) reset_during_read(RXA, cycle);
        for (int cycle = 0; cycle <= 20; cycle++) reset_during_write(cycle);

        // 8. rxa up for less than one refresh turn between two outages: the
        // copy must not give the counts of the first outage again
        value[RXA][20] = 32'd57;
        #25000;
        hold[RXA] = 1'b1;
        #1000;
        expect_read(16'h9014, 8'h84, 32'd57, "copy in the first outage");
        wait (dut.copy.position == 6'd21);
        hold[RXA] = 1'b0;
        wait (!dut.dom_down[RXA]);
        #1000 value[RXA][40] = 32'd11;
        #7000;
        hold[RXA] = 1'b1;
        #1000;
        read(16'h9014, status, data);
        if (data == 32'd57) fail($sformatf("second outage: copy of 9014 gave the first outage's count again (status %02x)", status));
        if (status !== 8'h84 || data !== 0)
            fail($sformatf("second outage: read of 9014 gave status %02x data %0d, expected 84 0", status, data));
        expect_read(16'h9028, 8'h84, 32'd11, "second outage: entry refreshed while rxa was up");
        hold[RXA] = 1'b0;
        #2000;

        $display("lane register latency %0d: longest access that was answered: %0d mgmt_clk cycles from the request",
                 LANE_LATENCY, longest);
        $display("mgmt_clk cycles in which a host access waited for a refresh read: %0d", waits);
        $display("reads cut by an mgmt reset in their status byte, value in the late entry: %0d", cut_frames);
        if (waits == 0) fail("no host access met a refresh read in progress");
        if (longest > 20) fail("an access took more than 20 mgmt_clk cycles");
        if (errors == 0) $display("reg_access_tb: PASS");
        else $display("reg_access_tb: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("reg_access_tb: FAIL, time-out");
        $finish;
    end

endmodule

`default_nettype wire
