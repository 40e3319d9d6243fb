// Line card FPGA: four RGMII ports to two eight-lane backplane links.
`default_nettype none

module linecard_top #(
    parameter RETRANSMIT   = 0,         // 1 for the upgrade image
    parameter REPLAY_WORDS = 1024,      // replay buffer per link, 64-bit words
    parameter WINDOW_WORDS = (REPLAY_WORDS > 1024) ? 1127 : REPLAY_WORDS    // window limit per link
) (
    input  wire        ref_clk,
    input  wire        reset_n,

    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire [7:0]  pa_tx_lane,
    output wire        pa_tx_clk,
    input  wire [7:0]  pa_rx_lane,
    input  wire        pa_rx_clk,
    output wire [7:0]  pb_tx_lane,
    output wire        pb_tx_clk,
    input  wire [7:0]  pb_rx_lane,
    input  wire        pb_rx_clk,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n
);

    localparam DOMAINS = 11;
    localparam CORE = 1, GTX = 2, RXC0 = 3, TXA = 7, TXB = 8, RXA = 9, RXB = 10;

    // CLOCKS AND RESETS
    wire core_clk, gtx_clk, mgmt_clk;
    wire txa_eclk, txa_clk, txb_eclk, txb_clk, rxa_eclk, rxa_clk, rxb_eclk, rxb_clk;
    wire core_rst, gtx_rst, mgmt_rst, txa_rst, txb_rst, rxa_rst, rxb_rst;
    wire [3:0] rxc_rst;
    wire [3:0] pll_lock;
    wire [DOMAINS-1:0] dom_clk_lost, soft_rst;

    clock_reset clocks (
        .ref_clk(ref_clk), .reset_n(reset_n),
        .pa_rx_clk(pa_rx_clk), .pb_rx_clk(pb_rx_clk), .rgmii_rxc(rgmii_rxc),
        .dom_clk_lost(dom_clk_lost), .soft_rst(soft_rst),
        .core_clk(core_clk), .gtx_clk(gtx_clk), .mgmt_clk(mgmt_clk),
        .txa_eclk(txa_eclk), .txa_clk(txa_clk), .txb_eclk(txb_eclk), .txb_clk(txb_clk),
        .rxa_eclk(rxa_eclk), .rxa_clk(rxa_clk), .rxb_eclk(rxb_eclk), .rxb_clk(rxb_clk),
        .core_rst(core_rst), .gtx_rst(gtx_rst), .mgmt_rst(mgmt_rst),
        .txa_rst(txa_rst), .txb_rst(txb_rst), .rxa_rst(rxa_rst), .rxb_rst(rxb_rst),
        .rxc_rst(rxc_rst), .pll_lock(pll_lock)
    );

    // CORE RESET COPIES
    // The queue, each link core, each port and each classifier take a
    // registered copy of core_rst, kept apart so that each copy is placed
    // beside its unit. Each upgrade link core's replay unit spans many
    // columns and takes core_rst itself, to copy it once per sub-block.
    // A copy falls one cycle after core_rst, and the copies that the queue
    // and each classifier make of theirs a cycle later. The core register
    // bridge raises its first request two cycles after core_rst falls, one
    // more through the request stage, so no access meets a unit still in
    // reset. Each link's lane CDC FIFOs share their link core's
    // copy, and the failover unit and the request stages keep core_rst.
    reg       queue_rst;
    reg [1:0] link_rst;
    reg [3:0] classify_rst;
    /* verilator lint_off SYNCASYNCNET */
    reg [3:0] port_core_rst;    // also resets the port FIFOs' gtx synchronizers
    /* verilator lint_on SYNCASYNCNET */

    (* keep *)
    always @(posedge core_clk)
        queue_rst <= core_rst;

    genvar copy;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : link_reset_copies
            (* keep *)
            always @(posedge core_clk)
                link_rst[copy] <= core_rst;
        end
        for (copy = 0; copy < 4; copy = copy + 1) begin : port_reset_copies
            (* keep *)
            always @(posedge core_clk)
                port_core_rst[copy] <= core_rst;

            (* keep *)
            always @(posedge core_clk)
                classify_rst[copy] <= core_rst;
        end
    endgenerate

    // MANAGEMENT AND REGISTER BRIDGES
    wire [DOMAINS-1:0]    dom_clk = {rxb_clk, rxa_clk, txb_clk, txa_clk, rgmii_rxc, gtx_clk, core_clk, mgmt_clk};
    wire [DOMAINS-1:0]    dom_rst = {rxb_rst, rxa_rst, txb_rst, txa_rst, rxc_rst, gtx_rst, core_rst, mgmt_rst};
    wire [DOMAINS-1:0]    dom_reg_req, dom_reg_write, dom_reg_hit;
    wire [DOMAINS*12-1:0] dom_reg_addr;
    wire [DOMAINS*32-1:0] dom_reg_wdata, dom_reg_rdata;
    wire [1:0]            plane_failed;
    wire                  move_ended;
    wire                  mdio_out, mdio_oe;
    wire                  irq_active_n;

    mgmt_top #(.DOMAINS(DOMAINS), .RETRANSMIT(RETRANSMIT), .REPLAY_WORDS(REPLAY_WORDS[15:0])) mgmt (
        .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_active_n),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio), .phy_reset_n(phy_reset_n), .board_reset_n(reset_n),
        .dom_clk(dom_clk), .dom_rst(dom_rst), .dom_clk_lost(dom_clk_lost), .soft_rst(soft_rst),
        .dom_reg_req(dom_reg_req), .dom_reg_write(dom_reg_write), .dom_reg_addr(dom_reg_addr),
        .dom_reg_wdata(dom_reg_wdata), .dom_reg_rdata(dom_reg_rdata), .dom_reg_hit(dom_reg_hit),
        .irq_sources({1'b0, move_ended, ~pll_lock, plane_failed})
    );

    // Open drain: the pin is released, never driven high, so other devices can share it
    assign irq_n = irq_active_n ? 1'bz : 1'b0;

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    assign dom_reg_rdata[31:0] = 32'd0;
    assign dom_reg_hit[0]      = 1'b0;

    `define REG_BUS(d) \
        .reg_req(dom_reg_req[d]), .reg_write(dom_reg_write[d]), \
        .reg_addr(dom_reg_addr[(d)*12 +: 12]), .reg_wdata(dom_reg_wdata[(d)*32 +: 32])

    // LANES
    wire [64:0] txa_word, txb_word, rxa_word, rxb_word;
    wire        txa_valid, txb_valid, txa_ready, txb_ready, rxa_valid, rxb_valid;
    wire [9:0]  txa_fill, txb_fill;
    wire        rxa_lane_aligned, rxb_lane_aligned, rxa_error, rxb_error;
    wire [7:0]  rxa_lane_status, rxb_lane_status;             // receive lane domains
    wire        rxa_link_aligned, rxb_link_aligned;
    wire [7:0]  rxa_lane_status_core, rxb_lane_status_core;
    wire [7:0]  rxa_far_lane, rxb_far_lane;
    wire        rxa_far_link, rxb_far_link, rxa_far_retransmit, rxb_far_retransmit;
    wire        rxa_far_reported, rxb_far_reported;
    wire        rxa_far_deep, rxb_far_deep;
    wire        txa_retransmit, txb_retransmit;                 // LINK_CONTROL bit 0, core_clk
    wire        rxa_realign, rxb_realign;                       // receive lane domains
    wire        rxa_stopped, rxb_stopped;

    // RECEIVE CLOCK WATCH
    // The lanes' rx_aligned freezes when their clock stops, and the clock
    // monitor takes 20.5 us to see it. Every core_clk user of a plane's
    // alignment therefore takes it as lost while core_clk sees that plane's
    // receive clock stopped.
    clock_watch watch_a (
        .rx_clk(rxa_clk), .realign(rxa_realign),
        .core_clk(core_clk), .core_rst(link_rst[0]), .lane_aligned(rxa_lane_aligned), .stopped(rxa_stopped)
    );

    clock_watch watch_b (
        .rx_clk(rxb_clk), .realign(rxb_realign),
        .core_clk(core_clk), .core_rst(link_rst[1]), .lane_aligned(rxb_lane_aligned), .stopped(rxb_stopped)
    );

    wire rxa_aligned = rxa_lane_aligned & ~rxa_stopped;
    wire rxb_aligned = rxb_lane_aligned & ~rxb_stopped;

    // One lane stage each way on plane A and two on plane B, from the routed
    // distances between each lane's pin and its link's shared logic
    link_rx_lanes #(.LANE_STAGES(16'h5555)) rx_lanes_a (
        .rx_eclk(rxa_eclk), .rx_clk(rxa_clk), .rx_rst(rxa_rst), .lane_pad(pa_rx_lane), .realign(rxa_realign),
        .lane_status(rxa_lane_status), .link_aligned(rxa_link_aligned),
        .core_clk(core_clk), .core_rst(link_rst[0]),
        .rx_word(rxa_word), .rx_valid(rxa_valid), .rx_aligned(rxa_lane_aligned),
        .rx_lane_status(rxa_lane_status_core), .rx_far_lane_status(rxa_far_lane),
        .rx_far_link_status(rxa_far_link), .rx_far_retransmit(rxa_far_retransmit),
        .rx_far_reported(rxa_far_reported), .rx_far_deep(rxa_far_deep), .rx_error_event(rxa_error),
        `REG_BUS(RXA), .reg_rdata(dom_reg_rdata[RXA*32 +: 32]), .reg_hit(dom_reg_hit[RXA])
    );

    link_rx_lanes #(.LANE_STAGES(16'hAAAA)) rx_lanes_b (
        .rx_eclk(rxb_eclk), .rx_clk(rxb_clk), .rx_rst(rxb_rst), .lane_pad(pb_rx_lane), .realign(rxb_realign),
        .lane_status(rxb_lane_status), .link_aligned(rxb_link_aligned),
        .core_clk(core_clk), .core_rst(link_rst[1]),
        .rx_word(rxb_word), .rx_valid(rxb_valid), .rx_aligned(rxb_lane_aligned),
        .rx_lane_status(rxb_lane_status_core), .rx_far_lane_status(rxb_far_lane),
        .rx_far_link_status(rxb_far_link), .rx_far_retransmit(rxb_far_retransmit),
        .rx_far_reported(rxb_far_reported), .rx_far_deep(rxb_far_deep), .rx_error_event(rxb_error),
        `REG_BUS(RXB), .reg_rdata(dom_reg_rdata[RXB*32 +: 32]), .reg_hit(dom_reg_hit[RXB])
    );

    link_tx_lanes #(.RETRANSMIT(RETRANSMIT), .DEEP_WINDOW(WINDOW_WORDS > 1024)) tx_lanes_a (
        .tx_eclk(txa_eclk), .tx_clk(txa_clk), .tx_rst(txa_rst),
        .lane_pad(pa_tx_lane), .clk_pad(pa_tx_clk),
        .rx_lane_status(rxa_lane_status), .rx_link_aligned(rxa_link_aligned),
        .retransmit_enable(txa_retransmit),
        .core_clk(core_clk), .core_rst(link_rst[0]),
        .tx_word(txa_word), .tx_valid(txa_valid), .tx_ready(txa_ready), .tx_fill(txa_fill),
        `REG_BUS(TXA), .reg_rdata(dom_reg_rdata[TXA*32 +: 32]), .reg_hit(dom_reg_hit[TXA])
    );

    link_tx_lanes #(.RETRANSMIT(RETRANSMIT), .DEEP_WINDOW(WINDOW_WORDS > 1024)) tx_lanes_b (
        .tx_eclk(txb_eclk), .tx_clk(txb_clk), .tx_rst(txb_rst),
        .lane_pad(pb_tx_lane), .clk_pad(pb_tx_clk),
        .rx_lane_status(rxb_lane_status), .rx_link_aligned(rxb_link_aligned),
        .retransmit_enable(txb_retransmit),
        .core_clk(core_clk), .core_rst(link_rst[1]),
        .tx_word(txb_word), .tx_valid(txb_valid), .tx_ready(txb_ready), .tx_fill(txb_fill),
        `REG_BUS(TXB), .reg_rdata(dom_reg_rdata[TXB*32 +: 32]), .reg_hit(dom_reg_hit[TXB])
    );

    // CORE REGISTER BUS
    // Every core unit decodes its own range and drives zero elsewhere. Each
    // unit takes the request from a register stage of its own, so no request
    // has to cross the device and be decoded in one cycle. The bridge's core
    // LATENCY counts the extra cycle.
    localparam STAGES = 12;                 // failover, queue, links A and B, 4 classifiers, 4 ports
    localparam FAILOVER_STAGE = 0, QUEUE_STAGE = 1, LINK_A_STAGE = 2, LINK_B_STAGE = 3;
    localparam CLASSIFY_STAGE = 4, PORT_STAGE = 8;

    wire [STAGES-1:0]    core_req, core_write;
    wire [STAGES*12-1:0] core_addr;
    wire [STAGES*32-1:0] core_wdata;

    function [11:0] stage_base(input integer unit);
        reg [11:0] base;
        begin
            if (unit >= PORT_STAGE)
                base = 12'h600 + {unit[5:0] - 6'd8, 6'd0};
            else if (unit >= CLASSIFY_STAGE)
                base = 12'h200 + {unit[4:0] - 5'd4, 7'd0};
            else
                base = (unit == QUEUE_STAGE) ? 12'h100 : (unit == LINK_A_STAGE) ? 12'h400
                     : (unit == LINK_B_STAGE) ? 12'h500 : 12'h000;
            stage_base = base;
        end
    endfunction

    genvar unit;
    generate
        for (unit = 0; unit < STAGES; unit = unit + 1) begin : core_stages
            reg_stage #(
                .BASE (stage_base(unit)),
                .LOW  (unit >= PORT_STAGE ? 6 : unit >= CLASSIFY_STAGE ? 7 : 8)
            ) stage (
                .clk(core_clk), .rst(core_rst),
                `REG_BUS(CORE),
                .unit_req(core_req[unit]), .unit_write(core_write[unit]),
                .unit_addr(core_addr[12*unit +: 12]), .unit_wdata(core_wdata[32*unit +: 32])
            );
        end
    endgenerate

    `define CORE_BUS(u) \
        .reg_req(core_req[u]), .reg_write(core_write[u]), \
        .reg_addr(core_addr[(u)*12 +: 12]), .reg_wdata(core_wdata[(u)*32 +: 32])

    wire [31:0] failover_rdata, queue_rdata, link_a_rdata, link_b_rdata;
    wire        failover_hit, queue_hit, link_a_hit, link_b_hit;
    wire [4*32-1:0] classify_rdata, port_core_rdata;
    wire [3:0]      classify_hit, port_core_hit;

    assign dom_reg_rdata[CORE*32 +: 32] = failover_rdata | queue_rdata | link_a_rdata | link_b_rdata |
        classify_rdata[0 +: 32] | classify_rdata[32 +: 32] | classify_rdata[64 +: 32] | classify_rdata[96 +: 32] |
        port_core_rdata[0 +: 32] | port_core_rdata[32 +: 32] | port_core_rdata[64 +: 32] | port_core_rdata[96 +: 32];
    assign dom_reg_hit[CORE] = failover_hit | queue_hit | link_a_hit | link_b_hit | (|classify_hit) | (|port_core_hit);

    wire [4*32-1:0] port_gtx_rdata;
    wire [3:0]      port_gtx_hit;
    assign dom_reg_rdata[GTX*32 +: 32] = port_gtx_rdata[0 +: 32] | port_gtx_rdata[32 +: 32] |
                                         port_gtx_rdata[64 +: 32] | port_gtx_rdata[96 +: 32];
    assign dom_reg_hit[GTX] = |port_gtx_hit;

    // PLANE CONTROL
    wire [3:0] port_plane, sched_a, sched_b, accept_a, accept_b, holdoff_a, holdoff_b;
    wire [3:0] drop_port_req, drop_port_done;
    wire       drop_port_packet;
    wire [3:0] up_open_a, up_open_b, dn_open_a, dn_open_b;
    wire [1:0] retx_active, retx_heard, restart_done, ack_timeout;
    wire [10:0] window_packets_a, window_packets_b;

    plane_failover #(.RETRANSMIT(RETRANSMIT)) failover (
        .core_clk(core_clk), .core_rst(core_rst),
        .clk_lost({dom_clk_lost[RXB], dom_clk_lost[RXA]}),
        .rx_aligned({rxb_aligned, rxa_aligned}),
        .far_link_status({rxb_far_link, rxa_far_link}),
        .up_open_a(up_open_a), .up_open_b(up_open_b), .dn_open_a(dn_open_a), .dn_open_b(dn_open_b),
        .port_plane(port_plane), .sched_a(sched_a), .sched_b(sched_b),
        .accept_a(accept_a), .accept_b(accept_b), .holdoff_a(holdoff_a), .holdoff_b(holdoff_b),
        .drop_port_req(drop_port_req), .drop_port_done(drop_port_done), .drop_port_packet(drop_port_packet),
        .plane_failed(plane_failed), .move_ended(move_ended),
        .retx_active(retx_active), .retx_heard(retx_heard), .restart_done(restart_done), .ack_timeout(ack_timeout),
        .window_packets_a(window_packets_a), .window_packets_b(window_packets_b),
        `CORE_BUS(FAILOVER_STAGE), .reg_rdata(failover_rdata), .reg_hit(failover_hit)
    );

    // PORTS AND CLASSIFIERS
    wire [3:0]    up_valid, up_ready, up_sop, up_eop, up_error;
    wire [4*64-1:0] up_data;
    wire [4*3-1:0]  up_bytes;
    wire [3:0]    cl_valid, cl_ready, cl_sop, cl_eop, cl_error;
    wire [4*64-1:0] cl_data;
    wire [4*3-1:0]  cl_bytes;
    wire [4*5-1:0]  cl_channel;
    wire [3:0]    port_tx_xoff, port_tx_open;

    wire        dna_valid, dnb_valid, dna_sop, dnb_sop, dna_eop, dnb_eop, dna_error, dnb_error;
    wire [63:0] dna_data, dnb_data;
    wire [2:0]  dna_bytes, dnb_bytes;
    wire [1:0]  dna_port, dnb_port;

    // DOWNSTREAM SLICES
    // Each deframer's words cross half the device to the ports, so they
    // take a register slice on the way, and so does port_tx_xoff back to
    // each link core.
    reg         dna_mid_valid, dnb_mid_valid, dna_mid_sop, dnb_mid_sop, dna_mid_eop, dnb_mid_eop;
    reg         dna_mid_error, dnb_mid_error;
    reg  [63:0] dna_mid_data, dnb_mid_data;
    reg  [2:0]  dna_mid_bytes, dnb_mid_bytes;
    reg  [1:0]  dna_mid_port, dnb_mid_port;
    reg  [3:0]  xoff_mid_a, xoff_mid_b;

    always @(posedge core_clk) begin
        if (link_rst[0]) begin
            dna_mid_valid <= 1'b0;
            xoff_mid_a    <= 4'hF;
        end else begin
            dna_mid_valid <= dna_valid;
            xoff_mid_a    <= port_tx_xoff;
        end
        dna_mid_data  <= dna_data;
        dna_mid_sop   <= dna_sop;
        dna_mid_eop   <= dna_eop;
        dna_mid_bytes <= dna_bytes;
        dna_mid_error <= dna_error;
        dna_mid_port  <= dna_port;
    end

    always @(posedge core_clk) begin
        if (link_rst[1]) begin
            dnb_mid_valid <= 1'b0;
            xoff_mid_b    <= 4'hF;
        end else begin
            dnb_mid_valid <= dnb_valid;
            xoff_mid_b    <= port_tx_xoff;
        end
        dnb_mid_data  <= dnb_data;
        dnb_mid_sop   <= dnb_sop;
        dnb_mid_eop   <= dnb_eop;
        dnb_mid_bytes <= dnb_bytes;
        dnb_mid_error <= dnb_error;
        dnb_mid_port  <= dnb_port;
    end

    // PORT TX FIFO DEPTH
    localparam integer PORT_WINDOW     = (RETRANSMIT != 0) ? WINDOW_WORDS : 0;
    localparam integer PORT_FIFO_WORDS = (1024 + PORT_WINDOW + 511) / 512 * 512;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : ports
            // At most one plane accepts a port, and both planes' words take
            // the same number of slices, so the two never collide here
            wire take_a = dna_mid_valid & (dna_mid_port == port);
            wire take_b = dnb_mid_valid & (dnb_mid_port == port);

            // The word for this port is registered beside the port before
            // the port FIFO decodes it
            reg        dn_valid, dn_sop, dn_eop, dn_error;
            reg [63:0] dn_data;
            reg [2:0]  dn_bytes;

            always @(posedge core_clk) begin
                dn_valid <= take_a | take_b;
                dn_data  <= take_a ? dna_mid_data  : dnb_mid_data;
                dn_sop   <= take_a ? dna_mid_sop   : dnb_mid_sop;
                dn_eop   <= take_a ? dna_mid_eop   : dnb_mid_eop;
                dn_bytes <= take_a ? dna_mid_bytes : dnb_mid_bytes;
                dn_error <= take_a ? dna_mid_error : dnb_mid_error;
            end

            // The port FIFO holds one threshold and skid, plus the far end's window in the
            // upgrade, in whole EBR pairs of 512 words
            mac_port #(.PORT(port), .TX_FIFO_BYTES(8 * PORT_FIFO_WORDS), .WINDOW_WORDS(PORT_WINDOW)) mac (
                .rxc(rgmii_rxc[port]), .rxc_rst(rxc_rst[port]),
                .rgmii_rxd(rgmii_rxd[4*port +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
                .rgmii_txc(rgmii_txc[port]), .rgmii_txd(rgmii_txd[4*port +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[port]),
                .gtx_clk(gtx_clk), .gtx_rst(gtx_rst), .core_clk(core_clk), .core_rst(port_core_rst[port]),
                .up_valid(up_valid[port]), .up_ready(up_ready[port]), .up_data(up_data[64*port +: 64]),
                .up_sop(up_sop[port]), .up_eop(up_eop[port]), .up_bytes(up_bytes[3*port +: 3]),
                .up_error(up_error[port]),
                .dn_valid(dn_valid), .dn_data(dn_data), .dn_sop(dn_sop), .dn_eop(dn_eop),
                .dn_bytes(dn_bytes), .dn_error(dn_error),
                .port_tx_xoff(port_tx_xoff[port]), .port_tx_open(port_tx_open[port]),
                .rxc_reg_req(dom_reg_req[RXC0+port]), .rxc_reg_write(dom_reg_write[RXC0+port]),
                .rxc_reg_addr(dom_reg_addr[(RXC0+port)*12 +: 12]), .rxc_reg_wdata(dom_reg_wdata[(RXC0+port)*32 +: 32]),
                .rxc_reg_rdata(dom_reg_rdata[(RXC0+port)*32 +: 32]), .rxc_reg_hit(dom_reg_hit[RXC0+port]),
                .gtx_reg_req(dom_reg_req[GTX]), .gtx_reg_write(dom_reg_write[GTX]),
                .gtx_reg_addr(dom_reg_addr[GTX*12 +: 12]), .gtx_reg_wdata(dom_reg_wdata[GTX*32 +: 32]),
                .gtx_reg_rdata(port_gtx_rdata[32*port +: 32]), .gtx_reg_hit(port_gtx_hit[port]),
                .core_reg_req(core_req[PORT_STAGE+port]), .core_reg_write(core_write[PORT_STAGE+port]),
                .core_reg_addr(core_addr[(PORT_STAGE+port)*12 +: 12]),
                .core_reg_wdata(core_wdata[(PORT_STAGE+port)*32 +: 32]),
                .core_reg_rdata(port_core_rdata[32*port +: 32]), .core_reg_hit(port_core_hit[port])
            );

            classifier #(.PORT(port)) classify (
                .clk(core_clk), .rst(classify_rst[port]),
                .in_valid(up_valid[port]), .in_ready(up_ready[port]), .in_data(up_data[64*port +: 64]),
                .in_sop(up_sop[port]), .in_eop(up_eop[port]), .in_bytes(up_bytes[3*port +: 3]),
                .in_error(up_error[port]),
                .out_valid(cl_valid[port]), .out_ready(cl_ready[port]), .out_data(cl_data[64*port +: 64]),
                .out_sop(cl_sop[port]), .out_eop(cl_eop[port]), .out_bytes(cl_bytes[3*port +: 3]),
                .out_error(cl_error[port]), .out_channel(cl_channel[5*port +: 5]),
                `CORE_BUS(CLASSIFY_STAGE + port), .reg_rdata(classify_rdata[32*port +: 32]), .reg_hit(classify_hit[port])
            );
        end
    endgenerate

    // CHANNEL QUEUES
    wire [31:0] chan_ready;
    wire        reqa_valid, reqb_valid, reqa_ready, reqb_ready;
    wire [4:0]  reqa_channel, reqb_channel;
    wire        bqa_valid, bqb_valid, bqa_sop, bqb_sop, bqa_eop, bqb_eop, bqa_last, bqb_last;
    wire [63:0] bqa_data, bqb_data;
    wire [2:0]  bqa_bytes, bqb_bytes;

    chan_queue queue (
        .clk(core_clk), .rst(queue_rst),
        .in_valid(cl_valid), .in_ready(cl_ready), .in_data(cl_data), .in_sop(cl_sop), .in_eop(cl_eop),
        .in_bytes(cl_bytes), .in_error(cl_error), .in_channel(cl_channel),
        .chan_ready(chan_ready),
        .burst_req_valid({reqb_valid, reqa_valid}), .burst_req_channel({reqb_channel, reqa_channel}),
        .burst_req_ready({reqb_ready, reqa_ready}),
        .bq_valid({bqb_valid, bqa_valid}), .bq_data({bqb_data, bqa_data}), .bq_sop({bqb_sop, bqa_sop}),
        .bq_eop({bqb_eop, bqa_eop}), .bq_bytes({bqb_bytes, bqa_bytes}), .bq_last({bqb_last, bqa_last}),
        .drop_port_req(drop_port_req), .drop_port_done(drop_port_done), .drop_port_packet(drop_port_packet),
        `CORE_BUS(QUEUE_STAGE), .reg_rdata(queue_rdata), .reg_hit(queue_hit),
        .bus_req(dom_reg_req[CORE]), .bus_addr(dom_reg_addr[CORE*12 +: 12])
    );

    // UPSTREAM SLICES
    // The queue sits between the two link cores, so its ready flags and
    // read words take a register slice on the way to each link core, which
    // registers them again at its input. Each link's burst requests leave
    // through a slice beside the link core, so the scheduler sees a
    // registered ready, and the queue takes them through a slice of its own.
    reg  [31:0] ready_mid_a, ready_mid_b;
    reg         bqa_mid_valid, bqb_mid_valid, bqa_mid_sop, bqb_mid_sop, bqa_mid_eop, bqb_mid_eop;
    reg         bqa_mid_last, bqb_mid_last;
    reg  [63:0] bqa_mid_data, bqb_mid_data;
    reg  [2:0]  bqa_mid_bytes, bqb_mid_bytes;

    always @(posedge core_clk) begin
        if (link_rst[0]) begin
            ready_mid_a   <= 32'd0;
            bqa_mid_valid <= 1'b0;
        end else begin
            ready_mid_a   <= chan_ready;
            bqa_mid_valid <= bqa_valid;
        end
        bqa_mid_data  <= bqa_data;
        bqa_mid_sop   <= bqa_sop;
        bqa_mid_eop   <= bqa_eop;
        bqa_mid_bytes <= bqa_bytes;
        bqa_mid_last  <= bqa_last;
    end

    always @(posedge core_clk) begin
        if (link_rst[1]) begin
            ready_mid_b   <= 32'd0;
            bqb_mid_valid <= 1'b0;
        end else begin
            ready_mid_b   <= chan_ready;
            bqb_mid_valid <= bqb_valid;
        end
        bqb_mid_data  <= bqb_data;
        bqb_mid_sop   <= bqb_sop;
        bqb_mid_eop   <= bqb_eop;
        bqb_mid_bytes <= bqb_bytes;
        bqb_mid_last  <= bqb_last;
    end

    wire        sched_req_a, sched_req_b, sched_ready_a, sched_ready_b;
    wire [4:0]  sched_channel_a, sched_channel_b;

    skid_stage #(.WIDTH(5)) request_slice_a (
        .clk(core_clk), .rst(link_rst[0]),
        .in_valid(sched_req_a), .in_ready(sched_ready_a), .in_data(sched_channel_a),
        .out_valid(reqa_valid), .out_ready(reqa_ready), .out_data(reqa_channel)
    );

    skid_stage #(.WIDTH(5)) request_slice_b (
        .clk(core_clk), .rst(link_rst[1]),
        .in_valid(sched_req_b), .in_ready(sched_ready_b), .in_data(sched_channel_b),
        .out_valid(reqb_valid), .out_ready(reqb_ready), .out_data(reqb_channel)
    );

    // LINK CORES
    // The scheduler of each plane sees only the channels of ports it may
    // carry now. The mask is applied after the slice, so a port leaves a
    // plane's scheduler in the same cycle as before.
    function [31:0] port_mask(input [3:0] enabled);
        integer channel;
        for (channel = 0; channel < 32; channel = channel + 1)
            port_mask[channel] = enabled[channel / 8];
    endfunction

    link_core #(.PLANE(0), .RETRANSMIT(RETRANSMIT), .REPLAY_WORDS(REPLAY_WORDS), .WINDOW_WORDS(WINDOW_WORDS)) link_a (
        .clk(core_clk), .rst(link_rst[0]), .core_rst(core_rst),
        .tx_word(txa_word), .tx_valid(txa_valid), .tx_ready(txa_ready), .tx_fill(txa_fill),
        .rx_word(rxa_word), .rx_valid(rxa_valid), .rx_aligned(rxa_aligned), .rx_error_event(rxa_error),
        .rx_lane_status(rxa_lane_status_core), .rx_far_lane_status(rxa_far_lane),
        .rx_far_link_status(rxa_far_link), .rx_far_retransmit(rxa_far_retransmit),
        .rx_far_reported(rxa_far_reported), .rx_far_deep(rxa_far_deep),
        .chan_ready(ready_mid_a & port_mask(sched_a)),
        .burst_req_valid(sched_req_a), .burst_req_channel(sched_channel_a), .burst_req_ready(sched_ready_a),
        .bq_valid(bqa_mid_valid), .bq_data(bqa_mid_data), .bq_sop(bqa_mid_sop), .bq_eop(bqa_mid_eop),
        .bq_bytes(bqa_mid_bytes), .bq_last(bqa_mid_last),
        .dn_valid(dna_valid), .dn_data(dna_data), .dn_sop(dna_sop), .dn_eop(dna_eop),
        .dn_bytes(dna_bytes), .dn_error(dna_error), .dn_port(dna_port), .port_tx_xoff(xoff_mid_a),
        .port_plane(4'b0000), .accept(accept_a), .holdoff(holdoff_a),
        .port_up_open(up_open_a), .port_dn_open(dn_open_a),
        .plane_failed(plane_failed[0]), .retransmit_enable(txa_retransmit), .retx_active(retx_active[0]),
        .retx_heard(retx_heard[0]), .restart_done(restart_done[0]), .ack_timeout(ack_timeout[0]),
        .window_packets(window_packets_a),
        `CORE_BUS(LINK_A_STAGE), .reg_rdata(link_a_rdata), .reg_hit(link_a_hit)
    );

    link_core #(.PLANE(1), .RETRANSMIT(RETRANSMIT), .REPLAY_WORDS(REPLAY_WORDS), .WINDOW_WORDS(WINDOW_WORDS)) link_b (
        .clk(core_clk), .rst(link_rst[1]), .core_rst(core_rst),
        .tx_word(txb_word), .tx_valid(txb_valid), .tx_ready(txb_ready), .tx_fill(txb_fill),
        .rx_word(rxb_word), .rx_valid(rxb_valid), .rx_aligned(rxb_aligned), .rx_error_event(rxb_error),
        .rx_lane_status(rxb_lane_status_core), .rx_far_lane_status(rxb_far_lane),
        .rx_far_link_status(rxb_far_link), .rx_far_retransmit(rxb_far_retransmit),
        .rx_far_reported(rxb_far_reported), .rx_far_deep(rxb_far_deep),
        .chan_ready(ready_mid_b & port_mask(sched_b)),
        .burst_req_valid(sched_req_b), .burst_req_channel(sched_channel_b), .burst_req_ready(sched_ready_b),
        .bq_valid(bqb_mid_valid), .bq_data(bqb_mid_data), .bq_sop(bqb_mid_sop), .bq_eop(bqb_mid_eop),
        .bq_bytes(bqb_mid_bytes), .bq_last(bqb_mid_last),
        .dn_valid(dnb_valid), .dn_data(dnb_data), .dn_sop(dnb_sop), .dn_eop(dnb_eop),
        .dn_bytes(dnb_bytes), .dn_error(dnb_error), .dn_port(dnb_port), .port_tx_xoff(xoff_mid_b),
        .port_plane(4'b1111), .accept(accept_b), .holdoff(holdoff_b),
        .port_up_open(up_open_b), .port_dn_open(dn_open_b),
        .plane_failed(plane_failed[1]), .retransmit_enable(txb_retransmit), .retx_active(retx_active[1]),
        .retx_heard(retx_heard[1]), .restart_done(restart_done[1]), .ack_timeout(ack_timeout[1]),
        .window_packets(window_packets_b),
        `CORE_BUS(LINK_B_STAGE), .reg_rdata(link_b_rdata), .reg_hit(link_b_hit)
    );

    `undef REG_BUS
    `undef CORE_BUS

    // The mgmt domain's own bus slot, the plane map (the link cores take their
    // plane from sched and accept) and the open flags have no user here
    wire unused = &{1'b0, dom_reg_addr[11:0], dom_reg_wdata[31:0], port_plane, port_tx_open};

endmodule

`default_nettype wire
