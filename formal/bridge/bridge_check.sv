// Properties of reg_bridge with free-running clocks, resets and requests.
`default_nettype none

module bridge_check #(
    parameter LATENCY = 1
) (
    input  wire        mgmt_clk,
    input  wire        start,
    input  wire        start_write,
    input  wire [11:0] start_addr,
    input  wire [31:0] start_wdata,
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_skew
);

    wire        busy, answered, held_write, resp_hit, resp_reset;
    wire [11:0] held_addr;
    wire [31:0] resp_rdata;
    wire        reg_req, reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_hit;

    reg_bridge #(.LATENCY(LATENCY)) bridge (
        .mgmt_clk(mgmt_clk),
        .start(start), .start_write(start_write), .start_addr(start_addr), .start_wdata(start_wdata),
        .busy(busy), .answered(answered), .held_write(held_write), .held_addr(held_addr),
        .resp_rdata(resp_rdata), .resp_hit(resp_hit), .resp_reset(resp_reset),
        .clk(clk), .rst(bridge_rst),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_hit(reg_hit));

    // The domain starts in reset, as every domain does after configuration
    reg domain_started = 1'b0;

    always @(posedge clk)
        domain_started <= domain_started | rst;

    always @(*)
        if (!domain_started)
            assume (rst);

    // RESET SPREAD
    // The domain reset is asserted asynchronously, so the bridge's flip-flops
    // may take it one edge after those of the register unit. A reset is held
    // for at least two edges, as reset_sync holds it for many more.
    reg rst_last   = 1'b1;
    reg rst_before = 1'b1;

    always @(posedge clk) begin
        rst_last   <= rst;
        rst_before <= rst_last;
    end

    always @(posedge clk)
        assume (!(rst_last && !rst && !rst_before));

    wire bridge_rst = rst & (rst_last | rst_skew);

    // REGISTER UNIT
    // Drives data for its address exactly LATENCY cycles after reg_req and
    // zero in every other cycle, like a unit on the domain bus.
    function [31:0] contents(input [11:0] addr);
        contents = {addr, ~addr, 8'hA5};
    endfunction

    reg [LATENCY:0] pipe      = 0;
    reg [11:0]      unit_addr = 12'd0;

    always @(posedge clk) begin
        pipe <= rst ? 0 : {pipe[LATENCY-1:0], reg_req};
        if (reg_req && !rst)
            unit_addr <= reg_addr;
    end

    assign reg_rdata = pipe[LATENCY-1] ? contents(unit_addr) : 32'd0;
    assign reg_hit   = pipe[LATENCY-1] & unit_addr[0];

    // ACCESS RECORD, MGMT SIDE
    wire taken = start && !busy;

    reg        outstanding = 1'b0;
    reg        id          = 1'b0;
    reg        want_write  = 1'b0;
    reg [11:0] want_addr   = 12'd0;
    reg [31:0] want_wdata  = 32'd0;

    always @(posedge mgmt_clk) begin
        if (answered)
            outstanding <= 1'b0;
        if (taken) begin
            outstanding <= 1'b1;
            id          <= ~id;
            want_write  <= start_write;
            want_addr   <= start_addr;
            want_wdata  <= start_wdata;
        end
    end

    // ACCESS RECORD, DOMAIN SIDE
    // A new access can only be taken after a domain clock edge that followed
    // the previous one, and its request needs two more edges to be seen, so
    // the record restarts on the first edge after the access is taken.
    wire serve = reg_req && !rst;

    reg seen_id    = 1'b0;
    reg served     = 1'b0;
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        seen_id <= id;
        if (seen_id != id) begin
            served     <= serve;
            reset_seen <= rst;
        end else begin
            served     <= served | serve;
            reset_seen <= reset_seen | rst;
        end
    end

    wire served_now = served && seen_id == id;
    wire reset_now  = reset_seen && seen_id == id;

    // PROPERTIES
    always @(*) begin
        // busy follows the access from the cycle after it is taken to its answer
        assert (answered || busy == outstanding);
        // an answer belongs to an access
        if (answered)
            assert (outstanding);
        // the held fields never move under an outstanding access
        if (busy)
            assert (held_write == want_write && held_addr == want_addr);
    end

    always @(posedge clk)
        if (serve) begin
            // served only while outstanding, once, and with its own fields
            assert (outstanding);
            assert (!served_now);
            assert (reg_write == want_write && reg_addr == want_addr && reg_wdata == want_wdata);
        end

    always @(posedge mgmt_clk)
        if (answered && outstanding) begin
            if (resp_reset) begin
                // taken without service only by a reset of the domain
                assert (reset_now);
            end else begin
                // served once, with the data of its own address
                assert (served_now);
                assert (resp_rdata == contents(want_addr) && resp_hit == want_addr[0]);
            end
        end

    // The answers that must be reachable
    always @(posedge mgmt_clk) begin
        cover (answered && !resp_reset && served_now);
        cover (answered && resp_reset && served_now);
        cover (answered && resp_reset && !served_now);
    end

endmodule

`default_nettype wire
