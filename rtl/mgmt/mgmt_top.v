// Management unit: SPI register port, register bridges, clock monitors and MDIO.
`default_nettype none

module mgmt_top #(
    parameter DOMAINS      = 11,        // 0 mgmt, 1 core, 2 gtx, 3 to 6 rxc, 7 txa, 8 txb, 9 rxa, 10 rxb
    parameter RETRANSMIT   = 0,
    parameter [15:0] REPLAY_WORDS = 16'd0
) (
    input  wire                  mgmt_clk,
    input  wire                  mgmt_rst,

    input  wire                  spi_sck,
    input  wire                  spi_cs_n,
    input  wire                  spi_mosi,
    output wire                  spi_miso,
    output wire                  irq_n,

    output wire                  mdc,
    output wire                  mdio_out,
    output wire                  mdio_oe,
    input  wire                  mdio_in,
    output wire                  phy_reset_n,
    input  wire                  board_reset_n,  // asynchronous, from the reset_n pin

    input  wire [DOMAINS-1:0]    dom_clk,
    input  wire [DOMAINS-1:0]    dom_rst,
    output wire [DOMAINS-1:0]    dom_clk_lost,
    output wire [DOMAINS-1:0]    soft_rst,

    output wire [DOMAINS-1:0]    dom_reg_req,
    output wire [DOMAINS-1:0]    dom_reg_write,
    output wire [DOMAINS*12-1:0] dom_reg_addr,
    output wire [DOMAINS*32-1:0] dom_reg_wdata,
    input  wire [DOMAINS*32-1:0] dom_reg_rdata,
    input  wire [DOMAINS-1:0]    dom_reg_hit,

    input  wire [7:0]            irq_sources
);

    localparam CORE = 1, GTX = 2, RXC0 = 3, TXA = 7, TXB = 8, RXA = 9, RXB = 10;

    // Divided edges per 512-cycle window: the clock over 32, against 50 MHz
    function [9:0] nominal_edges(input integer domain);
        if (domain == CORE)
            nominal_edges = 10'd28;     // 90 MHz
        else if (domain >= GTX && domain < TXA)
            nominal_edges = 10'd40;     // 125 MHz
        else
            nominal_edges = 10'd48;     // 150 MHz lanes
    endfunction

    // DOMAIN STATE
    wire [DOMAINS-1:0] rst_sync;
    wire [7:0]         irq_sync;
    wire [DOMAINS-1:0] monitor_lost;
    wire [DOMAINS*9-1:0] window_edges;

    sync_level #(.WIDTH(DOMAINS), .INIT({DOMAINS{1'b1}})) reset_levels (
        .clk(mgmt_clk), .in(dom_rst), .out(rst_sync));

    sync_level #(.WIDTH(8)) irq_levels (.clk(mgmt_clk), .in(irq_sources), .out(irq_sync));

    assign monitor_lost[0]   = 1'b0;
    assign window_edges[8:0] = 9'd0;

    genvar d;
    generate
        for (d = 1; d < DOMAINS; d = d + 1) begin : monitors
            clock_monitor #(.NOMINAL(nominal_edges(d))) monitor (
                .mgmt_clk(mgmt_clk), .mgmt_rst(mgmt_rst), .mon_clk(dom_clk[d]),
                .lost(monitor_lost[d]), .window_edges(window_edges[9 * d +: 9]));
        end
    endgenerate

    assign dom_clk_lost = monitor_lost;

    // PLL lock arrives inverted in irq_sources 5:2 (core, gtx, txa, txb)
    wire [DOMAINS-1:0] pll_unlocked = ({{(DOMAINS - 2){1'b0}}, irq_sync[3:2]} << CORE)
                                    | ({{(DOMAINS - 2){1'b0}}, irq_sync[5:4]} << TXA);
    wire [DOMAINS-1:0] clock_absent = (monitor_lost | pll_unlocked) & ~{{(DOMAINS - 1){1'b0}}, 1'b1};
    wire [DOMAINS-1:0] in_reset     = rst_sync & ~{{(DOMAINS - 1){1'b0}}, 1'b1};
    wire [DOMAINS-1:0] dom_down     = in_reset | clock_absent;

    // SPI PORT AND HUB
    wire        spi_req, spi_req_write, spi_give_up, spi_read_sent, spi_frame_over, hub_busy, hub_done;
    wire [15:0] spi_req_addr;
    wire [31:0] spi_req_wdata, hub_rdata;
    wire [7:0]  hub_status;
    wire        write_status_valid;
    wire [7:0]  write_status;

    spi_slave spi (
        .clk(mgmt_clk), .rst(mgmt_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .req(spi_req), .req_write(spi_req_write), .req_addr(spi_req_addr), .req_wdata(spi_req_wdata),
        .hub_busy(hub_busy), .give_up(spi_give_up), .read_sent(spi_read_sent), .frame_over(spi_frame_over),
        .done(hub_done), .done_status(hub_status), .done_rdata(hub_rdata),
        .write_status_valid(write_status_valid), .write_status(write_status));

    wire                  held_write;
    wire [11:0]           held_addr;
    wire [31:0]           held_wdata;
    wire                  local_req;
    reg  [31:0]           local_rdata;
    reg                   local_hit;
    wire [3:0]            access_domain;
    wire [DOMAINS-1:0]    hub_start, claim, bridge_busy, bridge_answered, bridge_hit, bridge_reset;
    wire [DOMAINS-1:0]    bridge_held_write;
    wire [DOMAINS*12-1:0] bridge_held_addr;
    wire [DOMAINS*32-1:0] bridge_rdata;
    wire                  copy_listed;
    wire [31:0]           copy_rdata;
    wire [1:0]            copy_mine;
    wire [DOMAINS-1:0]    copy_owned = ({{(DOMAINS - 1){1'b0}}, copy_mine[0]} << RXA)
                                     | ({{(DOMAINS - 1){1'b0}}, copy_mine[1]} << RXB);

    localparam [DOMAINS-1:0] COPIED = ({{(DOMAINS - 1){1'b0}}, 1'b1} << RXA) | ({{(DOMAINS - 1){1'b0}}, 1'b1} << RXB);

    reg_hub #(.DOMAINS(DOMAINS), .COPIED(COPIED)) hub (
        .clk(mgmt_clk), .rst(mgmt_rst),
        .req(spi_req), .req_write(spi_req_write), .req_addr(spi_req_addr), .req_wdata(spi_req_wdata),
        .give_up(spi_give_up), .answer_taken(spi_read_sent | write_status_valid), .frame_over(spi_frame_over),
        .busy(hub_busy), .done(hub_done), .done_status(hub_status), .done_rdata(hub_rdata),
        .dom_down(dom_down),
        .held_write(held_write), .held_addr(held_addr), .held_wdata(held_wdata),
        .local_req(local_req), .local_rdata(local_rdata), .local_hit(local_hit),
        .bridge_start(hub_start), .claim(claim), .bridge_busy(bridge_busy),
        .bridge_answered(bridge_answered), .bridge_rdata(bridge_rdata), .bridge_hit(bridge_hit),
        .bridge_reset(bridge_reset), .copy_owned(copy_owned),
        .access_domain(access_domain), .copy_listed(copy_listed), .copy_rdata(copy_rdata));

    // RECEIVE LANE COPY
    wire [1:0]  refresh_start;
    wire [11:0] refresh_addr;

    lane_copy copy (
        .clk(mgmt_clk), .rst(mgmt_rst),
        .down({dom_down[RXB], dom_down[RXA]}), .claim({claim[RXB], claim[RXA]}),
        .refresh_start(refresh_start), .refresh_addr(refresh_addr),
        .bridge_busy({bridge_busy[RXB], bridge_busy[RXA]}),
        .bridge_answered({bridge_answered[RXB], bridge_answered[RXA]}),
        .bridge_write({bridge_held_write[RXB], bridge_held_write[RXA]}),
        .bridge_addr({bridge_held_addr[12 * RXB +: 12], bridge_held_addr[12 * RXA +: 12]}),
        .bridge_rdata({bridge_rdata[32 * RXB +: 32], bridge_rdata[32 * RXA +: 32]}),
        .bridge_hit({bridge_hit[RXB], bridge_hit[RXA]}),
        .bridge_reset({bridge_reset[RXB], bridge_reset[RXA]}), .owned(copy_mine),
        .read_domain(access_domain == RXB), .read_addr(held_addr),
        .read_listed(copy_listed), .read_data(copy_rdata));

    // Peek reads go in between host accesses, never in the same cycle
    wire [DOMAINS-1:0] refresh_mask = ({{(DOMAINS - 1){1'b0}}, refresh_start[0]} << RXA)
                                    | ({{(DOMAINS - 1){1'b0}}, refresh_start[1]} << RXB);
    wire [DOMAINS-1:0] bridge_start = hub_start | refresh_mask;
    wire [DOMAINS-1:0] peek         = refresh_mask & ~hub_start;

`ifndef SYNTHESIS
    always @(posedge mgmt_clk)
        if (|(hub_start & refresh_mask)) begin
            $display("mgmt_top: host access and peek read started on one bridge in the same cycle");
            $stop;
        end
`endif

    // REGISTER BRIDGES
    assign bridge_busy[0]       = 1'b0;
    assign bridge_answered[0]   = 1'b0;
    assign bridge_hit[0]        = 1'b0;
    assign bridge_reset[0]      = 1'b0;
    assign bridge_held_write[0] = 1'b0;
    assign bridge_held_addr[11:0] = 12'd0;
    assign bridge_rdata[31:0]   = 32'd0;
    assign dom_reg_req[0]       = 1'b0;
    assign dom_reg_write[0]     = 1'b0;
    assign dom_reg_addr[11:0]   = 12'd0;
    assign dom_reg_wdata[31:0]  = 32'd0;

    generate
        for (d = 1; d < DOMAINS; d = d + 1) begin : bridges
            reg_bridge #(.LATENCY(d >= 9 ? 5 : d >= 7 ? 4 : d >= GTX ? 3 : d >= 1 ? 2 : 1)) bridge (
                .mgmt_clk(mgmt_clk),
                .start(bridge_start[d]), .start_write(held_write && !peek[d]),
                .start_addr(peek[d] ? refresh_addr : held_addr), .start_wdata(held_wdata),
                .busy(bridge_busy[d]), .answered(bridge_answered[d]),
                .held_write(bridge_held_write[d]), .held_addr(bridge_held_addr[12 * d +: 12]),
                .resp_rdata(bridge_rdata[32 * d +: 32]), .resp_hit(bridge_hit[d]), .resp_reset(bridge_reset[d]),
                .clk(dom_clk[d]), .rst(dom_rst[d]),
                .reg_req(dom_reg_req[d]), .reg_write(dom_reg_write[d]),
                .reg_addr(dom_reg_addr[12 * d +: 12]), .reg_wdata(dom_reg_wdata[32 * d +: 32]),
                .reg_rdata(dom_reg_rdata[32 * d +: 32]), .reg_hit(dom_reg_hit[d]));
        end
    endgenerate

    // MDIO
    reg         mdio_start;
    reg  [31:0] mdio_command;
    reg         mdio_discarded;
    wire        mdio_busy, mdio_done;
    wire [15:0] mdio_rdata;

    mdio_master mdio (
        .clk(mgmt_clk), .rst(mgmt_rst),
        .start(mdio_start), .read(mdio_command[28]), .phy(mdio_command[25:21]),
        .register(mdio_command[20:16]), .wdata(mdio_command[15:0]),
        .busy(mdio_busy), .done(mdio_done), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in));

    // EVENTS
    reg  [DOMAINS-1:0] reset_last;
    reg  [DOMAINS-1:0] absent_last;
    reg  [7:0]         irq_last;

    always @(posedge mgmt_clk) begin
        reset_last  <= in_reset;
        absent_last <= clock_absent;
        irq_last    <= irq_sync;
    end

    wire [DOMAINS-1:0] domain_event = (in_reset & ~reset_last) | (clock_absent & ~absent_last);
    wire [7:0]         irq_rise     = irq_sync & ~irq_last;
    wire [3:0]         irq_event    = {irq_rise[6], mdio_done, |irq_rise[1:0], |domain_event};

    // LOCAL REGISTERS
    localparam [11:0] DEVICE_ID           = 12'h000;
    localparam [11:0] IMAGE               = 12'h001;
    localparam [11:0] SCRATCH             = 12'h002;
    localparam [11:0] DOMAIN_RESET        = 12'h003;
    localparam [11:0] DOMAIN_CLOCK_ABSENT = 12'h004;
    localparam [11:0] DOMAIN_EVENTS       = 12'h005;
    localparam [11:0] DOMAIN_SOFT_RESET   = 12'h006;
    localparam [11:0] IRQ_STATUS          = 12'h007;
    localparam [11:0] IRQ_ENABLE          = 12'h008;
    localparam [11:0] LAST_WRITE_STATUS   = 12'h009;
    localparam [11:0] CLOCK_COUNT         = 12'h010;
    localparam [11:0] MDIO_COMMAND        = 12'h020;
    localparam [11:0] MDIO_STATUS         = 12'h021;
    localparam [11:0] PHY_CONTROL         = 12'h022;

    localparam [15:0] IMAGE_WORDS = (RETRANSMIT != 0) ? REPLAY_WORDS : 16'd0;

    reg  [31:0]        scratch;
    reg  [DOMAINS-1:0] soft_reset;
    reg  [DOMAINS-1:0] domain_events;
    reg  [3:0]         irq_status;
    reg  [3:0]         irq_enable;
    reg  [7:0]         last_write_status;
    reg                phy_hold;
    reg                irq_active;

    wire local_read  = local_req && !held_write;
    wire local_write = local_req && held_write;

    function [31:0] domain_bits(input [DOMAINS-1:0] bits);
        domain_bits = {{(32 - DOMAINS){1'b0}}, bits} & ~32'd1;
    endfunction

    // Last write status
    // Kept through an mgmt reset, and 8'h83 from the moment a write is taken
    // until its status is known, so that a write cut short by the reset never
    // reads as done.
    initial last_write_status = 8'h80;

    always @(posedge mgmt_clk)
        if (write_status_valid)
            last_write_status <= write_status;
        else if (spi_req && spi_req_write)
            last_write_status <= 8'h83;

    // Clearing reads return the old value, and events of the same cycle stay
    always @(posedge mgmt_clk) begin
        mdio_start <= 1'b0;
        if (mgmt_rst) begin
            scratch           <= 32'd0;
            soft_reset        <= {DOMAINS{1'b0}};
            domain_events     <= {DOMAINS{1'b0}};
            irq_status        <= 4'd0;
            irq_enable        <= 4'd0;
            mdio_command      <= 32'd0;
            mdio_discarded    <= 1'b0;
            irq_active        <= 1'b0;
        end else begin
            domain_events <= ((local_read && held_addr == DOMAIN_EVENTS) ? {DOMAINS{1'b0}} : domain_events)
                           | domain_event;
            irq_status    <= ((local_read && held_addr == IRQ_STATUS) ? 4'd0 : irq_status) | irq_event;
            if (local_read && held_addr == MDIO_STATUS)
                mdio_discarded <= 1'b0;

            if (local_write)
                case (held_addr)
                    SCRATCH:           scratch    <= held_wdata;
                    DOMAIN_SOFT_RESET: soft_reset <= held_wdata[DOMAINS-1:0] & ~{{(DOMAINS - 1){1'b0}}, 1'b1};
                    IRQ_ENABLE:        irq_enable <= held_wdata[3:0];
                    MDIO_COMMAND:
                        if (mdio_busy) begin
                            mdio_discarded <= 1'b1;
                        end else begin
                            mdio_command <= held_wdata & 32'h13FF_FFFF;
                            mdio_start   <= 1'b1;
                        end
                    default: ;
                endcase

            irq_active <= |(irq_status & irq_enable);
        end
    end

    always @(posedge mgmt_clk) begin
        local_hit   <= 1'b0;
        local_rdata <= 32'd0;
        if (local_req && !mgmt_rst) begin
            local_hit <= 1'b1;
            case (held_addr)
                DEVICE_ID:           local_rdata <= 32'h4C43_0001;
                IMAGE:               local_rdata <= {IMAGE_WORDS, 15'd0, RETRANSMIT != 0};
                SCRATCH:             local_rdata <= scratch;
                DOMAIN_RESET:        local_rdata <= domain_bits(in_reset);
                DOMAIN_CLOCK_ABSENT: local_rdata <= domain_bits(clock_absent);
                DOMAIN_EVENTS:       local_rdata <= domain_bits(domain_events);
                DOMAIN_SOFT_RESET:   local_rdata <= domain_bits(soft_reset);
                IRQ_STATUS:          local_rdata <= {28'd0, irq_status};
                IRQ_ENABLE:          local_rdata <= {28'd0, irq_enable};
                LAST_WRITE_STATUS:   local_rdata <= {24'd0, last_write_status};
                CLOCK_COUNT:         local_rdata <= {23'd0, window_edges[9 * RXA +: 9]};
                CLOCK_COUNT + 12'd1: local_rdata <= {23'd0, window_edges[9 * RXB +: 9]};
                CLOCK_COUNT + 12'd2: local_rdata <= {23'd0, window_edges[9 * RXC0 +: 9]};
                CLOCK_COUNT + 12'd3: local_rdata <= {23'd0, window_edges[9 * (RXC0 + 1) +: 9]};
                CLOCK_COUNT + 12'd4: local_rdata <= {23'd0, window_edges[9 * (RXC0 + 2) +: 9]};
                CLOCK_COUNT + 12'd5: local_rdata <= {23'd0, window_edges[9 * (RXC0 + 3) +: 9]};
                MDIO_COMMAND:        local_rdata <= mdio_command;
                MDIO_STATUS:         local_rdata <= {mdio_busy, mdio_discarded, 14'd0, mdio_rdata};
                PHY_CONTROL:         local_rdata <= {31'd0, phy_hold};
                default: begin
                    local_hit   <= 1'b0;
                    local_rdata <= 32'd0;
                end
            endcase
        end
    end

    // OUTPUTS
    assign soft_rst = soft_reset;
    assign irq_n    = ~irq_active;

    // Taken straight from the reset, so it asserts with mgmt_clk stopped
    // PHY_CONTROL is cleared by the board reset only, so a reset of mgmt
    // alone leaves the PHYs and their links running
    always @(posedge mgmt_clk or negedge board_reset_n)
        if (!board_reset_n)
            phy_hold <= 1'b0;
        else if (local_write && held_addr == PHY_CONTROL)
            phy_hold <= held_wdata[0];

    assign phy_reset_n = board_reset_n & ~phy_hold;

    // Slices that the domain layout leaves idle
    wire unused_inputs = &{1'b0, dom_clk[0], dom_rst[0], dom_reg_rdata[31:0], dom_reg_hit[0],
                           bridge_start[0], irq_rise[7], irq_rise[5:2], window_edges[8:0], window_edges[9 * TXB +: 9],
                           window_edges[9 * TXA +: 9], window_edges[9 * GTX +: 9], window_edges[9 * CORE +: 9],
                           peek[0], bridge_held_write, bridge_held_addr};

endmodule

`default_nettype wire
