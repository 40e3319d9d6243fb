// Toggle-handshake register bridge from mgmt_clk to one domain's register bus.
`default_nettype none

module reg_bridge #(
    parameter LATENCY = 1               // domain cycles from reg_req to valid read data
) (
    input  wire        mgmt_clk,
    input  wire        start,           // one cycle, taken only while not busy
    input  wire        start_write,
    input  wire [11:0] start_addr,
    input  wire [31:0] start_wdata,
    output wire        busy,            // an access is outstanding
    output wire        answered,        // one cycle, response below valid
    output wire        held_write,      // the outstanding or last access
    output wire [11:0] held_addr,
    output wire [31:0] resp_rdata,      // held by the domain side
    output wire        resp_hit,
    output wire        resp_reset,      // the domain reset took the access without serving it

    input  wire        clk,
    input  wire        rst,
    output reg         reg_req,
    output reg         reg_write,
    output reg  [11:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_hit
);

    // HANDSHAKE STATE
    // Nothing here has a reset. An access, once its request toggles, stays
    // outstanding until the domain side answers it, by serving it or, in its
    // own reset, by taking it as answered. The mgmt side never takes a
    // request back, so a domain whose clock stops and returns can serve an
    // access once at most, and always with that access's own fields.
    /* verilator lint_off PROCASSINIT */
    reg        request      = 1'b0;
    reg        request_write = 1'b0;
    reg [11:0] request_addr  = 12'd0;
    reg [31:0] request_wdata = 32'd0;
    (* async_reg = "true" *) reg ack_meta = 1'b0;
    (* async_reg = "true" *) reg ack_sync = 1'b0;
    reg        ack_last     = 1'b0;
    reg [31:0] mgmt_rdata   = 32'd0;    // answer copies
    reg        mgmt_hit     = 1'b0;
    reg        mgmt_reset   = 1'b0;

    reg        acknowledge  = 1'b0;
    (* async_reg = "true" *) reg req_meta = 1'b0;
    (* async_reg = "true" *) reg req_sync = 1'b0;
    (* async_reg = "true" *) reg rst_meta = 1'b1;
    (* async_reg = "true" *) reg rst_sync = 1'b1;
    reg [31:0] dom_rdata    = 32'd0;
    reg        dom_hit      = 1'b0;
    reg        dom_reset    = 1'b0;
    reg [3:0]  load_ahead   = 4'd0;     // settling[0], one copy per byte of dom_rdata
    reg [3:0]  rdata_load   = 4'd0;     // load_ahead a cycle later
    /* verilator lint_on PROCASSINIT */

    // MGMT SIDE
    assign busy     = request != ack_sync;
    assign answered = ack_sync != ack_last;

    always @(posedge mgmt_clk) begin
        ack_meta <= acknowledge;
        ack_sync <= ack_meta;
        ack_last <= ack_sync;
        if (start && !busy) begin
            request       <= ~request;
            request_write <= start_write;
            request_addr  <= start_addr;
            request_wdata <= start_wdata;
        end
    end

    assign held_write = request_write;
    assign held_addr  = request_addr;

    // Answer copies
    // The response is read only from these mgmt_clk copies, each loaded on
    // every edge straight from its domain flop, so every answer route into
    // mgmt_clk is one route into one flop. The held answer changes with the
    // acknowledge toggle, so it has settled before the edge at which ack_sync
    // takes the toggle whenever its route is less than a mgmt_clk period
    // longer than that of the toggle. The copy taken at that edge is read in
    // the answered cycle that follows, with no added latency. When a domain
    // reset takes an access unserved the word loads a domain cycle later and
    // its copy can catch it changing, so readers ignore it under resp_reset.
    (* keep *)
    always @(posedge mgmt_clk) begin
        mgmt_rdata <= dom_rdata;
        mgmt_hit   <= dom_hit;
        mgmt_reset <= dom_reset;
    end

    assign resp_rdata = mgmt_rdata;
    assign resp_hit   = mgmt_hit;
    assign resp_reset = mgmt_reset;

    // DOMAIN SIDE
    // The top bit only gives the shift a fixed form for every latency
    /* verilator lint_off UNUSEDSIGNAL */
    reg [LATENCY:0] waiting;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]  settling;
    reg  [31:0] captured_rdata;
    reg         captured_hit;

    wire collect   = waiting[LATENCY-1];
    wire settled   = settling[1];
    wire fresh     = req_sync != acknowledge;
    wire in_flight = reg_req | (|waiting[LATENCY-1:0]) | (|settling);

    always @(posedge clk) begin
        req_meta <= request;
        req_sync <= req_meta;
    end

    // Domain reset into the handshake
    // The domain reset is asserted asynchronously, so its route delays to the
    // flip-flops below could split one edge. It is synchronized here and only
    // this copy is used, and an answer is given two cycles after its capture,
    // by which time any reset that reached the unit before the capture has
    // passed both flops and turns the answer into a drop.
    always @(posedge clk) begin
        rst_meta <= rst;
        rst_sync <= rst_meta;
    end

    // Discard in reset
    // A request seen while the domain is in reset is answered without being
    // served, and an access already on the bus is dropped with it, since the
    // reset undoes whatever it did.
    always @(posedge clk) begin
        if (rst_sync) begin
            reg_req   <= 1'b0;
            waiting   <= {(LATENCY+1){1'b0}};
            settling  <= 2'b00;
            reg_write <= 1'b0;
            reg_addr  <= 12'd0;
            reg_wdata <= 32'd0;
            if (fresh) begin
                acknowledge <= ~acknowledge;
                dom_hit     <= 1'b0;
                dom_reset   <= 1'b1;
            end
        end else begin
            reg_req  <= fresh && !in_flight;
            waiting  <= {waiting[LATENCY-1:0], reg_req};
            settling <= {settling[0], collect};
            if (fresh && !in_flight) begin
                reg_write <= request_write;
                reg_addr  <= request_addr;
                reg_wdata <= request_wdata;
            end
            if (collect) begin
                captured_rdata <= reg_rdata;
                captured_hit   <= reg_hit;
            end
            if (settled) begin
                acknowledge <= ~acknowledge;
                dom_hit     <= captured_hit;
                dom_reset   <= 1'b0;
            end
        end
    end

    // Response data
    // Each byte loads on a chain of two kept copies of its own, so neither
    // the handshake compare nor rst_sync fans out to all 32 flops, and the
    // response register, which sits towards the mgmt side, is reached from
    // a flop beside it. The second copy takes no reset, so a reset that meets
    // settling[1] loads the captured word a cycle after the access was
    // answered unserved. Every reader ignores the word under resp_reset.
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : response
            (* keep *)
            always @(posedge clk)
                load_ahead[byte_index] <= !rst_sync && collect;

            (* keep *)
            always @(posedge clk)
                rdata_load[byte_index] <= load_ahead[byte_index];

            always @(posedge clk)
                if (rdata_load[byte_index])
                    dom_rdata[8 * byte_index +: 8] <= captured_rdata[8 * byte_index +: 8];
        end
    endgenerate

`ifndef SYNTHESIS
`ifndef FORMAL
    // The copies against settling, and a load apart from settled only where
    // the access was answered unserved in the cycle before
    reg settling_last = 1'b0;

    always @(posedge clk)
        settling_last <= settling[0];

    always @(posedge clk) begin
        if (load_ahead != {4{settling[0]}} || rdata_load != {4{settling_last}}) begin
            $display("reg_bridge %m: response load copies %b %b differ from settling %b", load_ahead, rdata_load,
                     settling);
            $stop;
        end
        if (rdata_load != {4{settled}} && !(dom_reset && !settled)) begin
            $display("reg_bridge %m: response loaded apart from settled with no unserved answer");
            $stop;
        end
    end

    // The copies against the held answer whenever they can be read, that is
    // in the answered cycle and while no access is outstanding. The answer
    // must also have been the same one mgmt edge before the copy took it,
    // which is the margin that the ack synchronizer gives the answer route.
    reg [33:0] answer_last    = 34'd0;
    reg [33:0] answer_earlier = 34'd0;

    wire [33:0] answer_now  = {dom_reset, dom_hit, dom_rdata};
    wire [33:0] answer_copy = {mgmt_reset, mgmt_hit, mgmt_rdata};
    wire [33:0] answer_mask = {2'b11, {32{!dom_reset}}};

    always @(posedge mgmt_clk) begin
        answer_last    <= answer_now;
        answer_earlier <= answer_last;
        if ((answered || !busy)
            && (((answer_copy ^ answer_now) & answer_mask) != 34'd0
                || ((answer_earlier ^ answer_now) & answer_mask) != 34'd0)) begin
            $display("reg_bridge %m: answer copy read before it holds the settled answer");
            $stop;
        end
    end
`endif
`endif

endmodule

`default_nettype wire
