// RGMII transmit: DDR output of TXD, TX_CTL and the forwarded TXC.
`default_nettype none

module rgmii_tx (
    input  wire       gtx_clk,
    input  wire       gtx_rst,
    input  wire       tx_en,
    input  wire       tx_er,
    input  wire [7:0] tx_data,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    reg       en_q;
    reg       ctl_fall_q;
    reg [7:0] data_q;
    reg       rst_q;

    always @(posedge gtx_clk)
        rst_q <= gtx_rst;

    // In the first cycle of a reset, a frame byte that was due goes out as
    // an error byte (TX_EN and TX_ER), so the PHY ends the frame with an
    // error. The MAC behind this register is already in reset.
    always @(posedge gtx_clk)
        if (gtx_rst) begin
            en_q       <= tx_en & ~rst_q;
            ctl_fall_q <= 1'b0;
            data_q     <= 8'd0;
        end else begin
            en_q       <= tx_en;
            ctl_fall_q <= tx_en ^ tx_er;
            data_q     <= tx_data;
        end

    // Low nibble while TXC is high, high nibble while it is low
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            ODDRX1F data_cell (
                .SCLK (gtx_clk),
                .RST  (1'b0),
                .D0   (data_q[i]),
                .D1   (data_q[i+4]),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F ctl_cell (
        .SCLK (gtx_clk),
        .RST  (1'b0),
        .D0   (en_q),
        .D1   (ctl_fall_q),
        .Q    (rgmii_tx_ctl)
    );

    // TXC leaves edge-aligned with the data, the PHY adds the transmit delay
    ODDRX1F clock_cell (
        .SCLK (gtx_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule

`default_nettype wire
