// Gigabit Ethernet port: RGMII, receive and transmit MACs, port FIFOs and registers.
`default_nettype none

module mac_port #(
    parameter PORT          = 0,
    parameter TX_FIFO_BYTES = 8192,     // 1,024 words, grown by the replay window in the upgrade image
    parameter XOFF_WORDS    = 464,
    parameter WINDOW_WORDS  = 0         // far end's window held in the FIFO
) (
    // RGMII
    input  wire        rxc,
    input  wire        rxc_rst,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    input  wire        gtx_clk,
    input  wire        gtx_rst,
    input  wire        core_clk,
    input  wire        core_rst,

    // Receive packet stream
    output wire        up_valid,
    input  wire        up_ready,
    output wire [63:0] up_data,
    output wire        up_sop,
    output wire        up_eop,
    output wire [2:0]  up_bytes,
    output wire        up_error,

    // Transmit packet stream
    input  wire        dn_valid,
    input  wire [63:0] dn_data,
    input  wire        dn_sop,
    input  wire        dn_eop,
    input  wire [2:0]  dn_bytes,
    input  wire        dn_error,
    output reg         port_tx_xoff,
    output wire        port_tx_open,

    // Register buses
    input  wire        rxc_reg_req,
    input  wire        rxc_reg_write,
    input  wire [11:0] rxc_reg_addr,
    input  wire [31:0] rxc_reg_wdata,
    output wire [31:0] rxc_reg_rdata,
    output wire        rxc_reg_hit,

    input  wire        gtx_reg_req,
    input  wire        gtx_reg_write,
    input  wire [11:0] gtx_reg_addr,
    input  wire [31:0] gtx_reg_wdata,
    output wire [31:0] gtx_reg_rdata,
    output wire        gtx_reg_hit,

    input  wire        core_reg_req,
    input  wire        core_reg_write,
    input  wire [11:0] core_reg_addr,
    input  wire [31:0] core_reg_wdata,
    output reg  [31:0] core_reg_rdata,
    output reg         core_reg_hit
);

    localparam                  FILL_WIDTH = $clog2(TX_FIFO_BYTES / 8 + 1);
    // XOFF_WORDS is the threshold of a 1,024-word FIFO with no window. The
    // room that whole EBR pairs add above 1,024 words and the window raises it.
    localparam integer          XOFF_VALUE = XOFF_WORDS + TX_FIFO_BYTES / 8 - 1024 - WINDOW_WORDS;
    localparam [FILL_WIDTH-1:0] XOFF_FILL  = XOFF_VALUE[FILL_WIDTH-1:0];

    // LOCAL RESETS
    // The MACs, rgmii_tx and the TX FIFO's read side run from registered
    // copies of rxc_rst and gtx_rst, so the synchronizers far away drive flop
    // inputs only. The keep stops yosys merging the copies. The port FIFOs
    // take the domain resets for their crossings and register their own holds
    // from them, in step with these copies. Register accesses cannot see the
    // extra cycle of reset at either edge. reg_bridge passes the domain reset
    // through two flops before it raises reg_req, so its first request after
    // a release comes two cycles after the copy falls, and an access taken in
    // the extra cycle at assertion is undone by the reset and answered as
    // dropped. core_rst is shared with the rest of the core and stays as it is.
    reg rxc_rst_local;
    reg gtx_rst_local;

    (* keep *)
    always @(posedge rxc)
        rxc_rst_local <= rxc_rst;

    (* keep *)
    always @(posedge gtx_clk)
        gtx_rst_local <= gtx_rst;

    // REGISTER REQUESTS
    // The rxc and gtx requests are registered beside the port, so no register
    // read crosses the device from its bridge and is decoded in the same
    // cycle. The counter banks serve a read one cycle after its decode, so
    // those bridges wait LATENCY 3. The keep stops yosys merging the four
    // ports' copies of the shared gtx request.
    reg        rxc_req, rxc_write, gtx_req, gtx_write;
    reg [11:0] rxc_addr, gtx_addr;
    reg [31:0] rxc_wdata, gtx_wdata;

    (* keep *)
    always @(posedge rxc) begin
        rxc_req   <= rxc_reg_req;
        rxc_write <= rxc_reg_write;
        rxc_addr  <= rxc_reg_addr;
        rxc_wdata <= rxc_reg_wdata;
    end

    (* keep *)
    always @(posedge gtx_clk) begin
        gtx_req   <= gtx_reg_req;
        gtx_write <= gtx_reg_write;
        gtx_addr  <= gtx_reg_addr;
        gtx_wdata <= gtx_reg_wdata;
    end

    // RECEIVE PATH
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    wire        rx_fifo_write;
    wire [35:0] rx_fifo_data;
    wire        rx_fifo_full;
    wire [9:0]  rx_fifo_fill;
    wire        rx_abort;

    rgmii_rx rgmii_receive (
        .rxc          (rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .rx_data      (rx_data)
    );

    mac_rx receive_mac (
        .clk        (rxc),
        .rst        (rxc_rst_local),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_data    (rx_data),
        .fifo_write (rx_fifo_write),
        .fifo_data  (rx_fifo_data),
        .fifo_full  (rx_fifo_full),
        .fifo_fill  (rx_fifo_fill),
        .reg_req    (rxc_req),
        .reg_write  (rxc_write),
        .reg_addr   (rxc_addr),
        .reg_wdata  (rxc_wdata),
        .reg_rdata  (rxc_reg_rdata),
        .reg_hit    (rxc_reg_hit)
    );

    mac_rx_fifo receive_fifo (
        .rxc        (rxc),
        .rxc_rst    (rxc_rst),
        .fifo_write (rx_fifo_write),
        .fifo_data  (rx_fifo_data),
        .fifo_full  (rx_fifo_full),
        .fifo_fill  (rx_fifo_fill),
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .up_valid   (up_valid),
        .up_ready   (up_ready),
        .up_data    (up_data),
        .up_sop     (up_sop),
        .up_eop     (up_eop),
        .up_bytes   (up_bytes),
        .up_error   (up_error),
        .abort      (rx_abort)
    );

    // TRANSMIT PATH
    wire                  tx_hold;
    wire [FILL_WIDTH-1:0] tx_fill;
    wire                  tx_drop;
    wire                  tx_fifo_read;
    wire [31:0]           tx_fifo_data;
    wire                  tx_fifo_last;
    wire [1:0]            tx_fifo_count;
    wire                  tx_fifo_empty;
    wire                  tx_en;
    wire                  tx_er;
    wire [7:0]            tx_data;

    mac_tx_fifo #(
        .BYTES      (TX_FIFO_BYTES),
        .FILL_WIDTH (FILL_WIDTH)
    ) transmit_fifo (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .dn_valid      (dn_valid),
        .dn_data       (dn_data),
        .dn_sop        (dn_sop),
        .dn_eop        (dn_eop),
        .dn_bytes      (dn_bytes),
        .dn_error      (dn_error),
        .packet_open   (port_tx_open),
        .write_hold    (tx_hold),
        .fill_words    (tx_fill),
        .drop_overflow (tx_drop),
        .gtx_clk       (gtx_clk),
        .gtx_rst       (gtx_rst),
        .rd_en         (tx_fifo_read),
        .rd_data       (tx_fifo_data),
        .rd_last       (tx_fifo_last),
        .rd_count      (tx_fifo_count),
        .rd_empty      (tx_fifo_empty)
    );

    mac_tx #(
        .PORT (PORT)
    ) transmit_mac (
        .gtx_clk    (gtx_clk),
        .gtx_rst    (gtx_rst_local),
        .fifo_empty (tx_fifo_empty),
        .fifo_data  (tx_fifo_data),
        .fifo_last  (tx_fifo_last),
        .fifo_count (tx_fifo_count),
        .fifo_read  (tx_fifo_read),
        .tx_en      (tx_en),
        .tx_er      (tx_er),
        .tx_data    (tx_data),
        .reg_req    (gtx_req),
        .reg_write  (gtx_write),
        .reg_addr   (gtx_addr),
        .reg_wdata  (gtx_wdata),
        .reg_rdata  (gtx_reg_rdata),
        .reg_hit    (gtx_reg_hit)
    );

    rgmii_tx rgmii_transmit (
        .gtx_clk      (gtx_clk),
        .gtx_rst      (gtx_rst_local),
        .tx_en        (tx_en),
        .tx_er        (tx_er),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // FLOW CONTROL
    always @(posedge core_clk)
        if (core_rst)
            port_tx_xoff <= 1'b1;
        else
            port_tx_xoff <= tx_hold | (tx_fill >= XOFF_FILL);

    // CORE REGISTERS
    localparam [5:0] TX_FIFO_STATUS = 6'h00;
    localparam [5:0] TX_FIFO_DROPS  = 6'h01;
    localparam [5:0] TX_FIFO_PEAK   = 6'h02;
    localparam [5:0] RX_ABORTS      = 6'h03;
    localparam [5:0] CORE_BASE      = 6'h18 + PORT;     // 12'h600 + 12'h040 x PORT

    wire        core_in_range = (core_reg_addr[11:6] == CORE_BASE) & (core_reg_addr[5:2] == 4'd0);
    wire        core_read     = core_reg_req & ~core_reg_write & core_in_range;
    wire [31:0] drops_value;
    wire [31:0] aborts_value;
    wire [31:0] fill_value    = {{(32-FILL_WIDTH){1'b0}}, tx_fill};
    wire [31:0] peak_value;
    reg  [FILL_WIDTH-1:0] tx_peak;

    mac_counter drops_counter (
        .clk   (core_clk),
        .rst   (core_rst),
        .add   (tx_drop),
        .read  (core_read & (core_reg_addr[1:0] == TX_FIFO_DROPS[1:0])),
        .value (drops_value)
    );

    mac_counter aborts_counter (
        .clk   (core_clk),
        .rst   (core_rst),
        .add   (rx_abort),
        .read  (core_read & (core_reg_addr[1:0] == RX_ABORTS[1:0])),
        .value (aborts_value)
    );

    // A read of the peak returns the old value and reloads the present fill
    always @(posedge core_clk)
        if (core_rst)
            tx_peak <= {FILL_WIDTH{1'b0}};
        else if (core_read && core_reg_addr[1:0] == TX_FIFO_PEAK[1:0])
            tx_peak <= tx_fill;
        else if (tx_fill > tx_peak)
            tx_peak <= tx_fill;

    assign peak_value = {{(32-FILL_WIDTH){1'b0}}, tx_peak};

    always @(posedge core_clk)
        if (core_rst) begin
            core_reg_rdata <= 32'd0;
            core_reg_hit   <= 1'b0;
        end else begin
            core_reg_hit <= core_reg_req & core_in_range;
            if (!core_read)
                core_reg_rdata <= 32'd0;
            else case (core_reg_addr[1:0])
                TX_FIFO_STATUS[1:0]: core_reg_rdata <= {14'd0, port_tx_open, port_tx_xoff, 4'd0, fill_value[11:0]};
                TX_FIFO_DROPS[1:0]:  core_reg_rdata <= drops_value;
                TX_FIFO_PEAK[1:0]:   core_reg_rdata <= {20'd0, peak_value[11:0]};
                default:             core_reg_rdata <= aborts_value;   // RX_ABORTS
            endcase
        end

    // Every core register is read-only, writes are taken and ignored
    wire unused = &{1'b0, core_reg_wdata, fill_value[31:12], peak_value[31:12]};

endmodule

`default_nettype wire
