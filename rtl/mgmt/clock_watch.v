// Watch of one receive clock from core_clk, through a divided toggle.
`default_nettype none

module clock_watch #(
    parameter [4:0] QUIET = 5'd12       // core_clk cycles without a toggle edge
) (
    input  wire rx_clk,
    output wire realign,                // rx_clk level

    input  wire core_clk,
    input  wire core_rst,
    input  wire lane_aligned,           // the receive lanes' own rx_aligned, core_clk level
    output reg  stopped
);

    // DIVIDER
    // No reset, like the clock monitor's divider: the receive domain is held
    // in reset while its clock is absent, and a reset here would keep the
    // toggle still after the clock returns.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] divider = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge rx_clk)
        divider <= divider + 3'd1;

    // EDGE DETECT
    wire toggle;
    reg  toggle_last;

    sync_level toggle_sync (.clk(core_clk), .in(divider[2]), .out(toggle));

    always @(posedge core_clk)
        toggle_last <= toggle;

    wire edge_seen = toggle ^ toggle_last;

    // QUIET COUNT
    // A stop is released only on the third edge after it, and only while the
    // lanes report no alignment. The lanes have then run for at least eight
    // cycles with realign high, so their flag is no longer the one frozen by
    // the stop.
    reg [4:0] quiet;
    reg [1:0] returning;                // edges seen since the stop, up to 2

    always @(posedge core_clk)
        if (core_rst) begin
            quiet     <= 5'd0;
            stopped   <= 1'b0;
            returning <= 2'd0;
        end else begin
            if (edge_seen)
                quiet <= 5'd0;
            else if (quiet != QUIET)
                quiet <= quiet + 5'd1;

            if (!stopped) begin
                stopped   <= !edge_seen && quiet == QUIET - 5'd1;
                returning <= 2'd0;
            end else if (edge_seen) begin
                if (returning != 2'd2)
                    returning <= returning + 2'd1;
                else if (!lane_aligned)
                    stopped <= 1'b0;
            end
        end

    // REALIGN
    sync_level realign_sync (.clk(rx_clk), .in(stopped), .out(realign));

endmodule

`default_nettype wire
