// Returns the pages of dropped packets to the free list by following their page links.
`default_nettype none

module queue_walker (
    input  wire        clk,
    input  wire        rst,

    input  wire        chain_valid,
    input  wire [10:0] chain_first,
    input  wire [5:0]  chain_pages,
    input  wire [4:0]  chain_channel,
    output reg         room,            // one more chain can follow the one in flight, registered

    output wire        meta_req,
    output wire [10:0] meta_addr,
    input  wire        meta_grant,
    input  wire [10:0] meta_next,       // link of meta_addr, in the cycle after the grant

    output wire        free_req,
    output wire [10:0] free_page,
    output wire [4:0]  free_channel,
    input  wire        free_grant
);

    // CHAIN QUEUE
    reg [21:0] chains [0:3];
    reg [1:0]  chain_wr;
    reg [1:0]  chain_rd;
    reg [2:0]  chain_count;

    // The room goes to the write arbiter beside the input slices, far from
    // here, so it is registered. It is taken from the count of the cycle
    // before, which can have grown by one since, so it needs one free entry
    // more than a room of the same cycle would.

    // WALK
    localparam IDLE = 2'd0, LINK = 2'd1, CATCH = 2'd2, FREE = 2'd3;

    reg [1:0]  state;
    reg [10:0] page;
    reg [10:0] next;
    reg [5:0]  left;
    reg [4:0]  channel;

    wire [21:0] head  = chains[chain_rd];
    wire        start = state == IDLE && chain_count != 3'd0;

    assign meta_req     = state == LINK;
    assign meta_addr    = page;
    assign free_req     = state == FREE;
    assign free_page    = page;
    assign free_channel = channel;

    always @(posedge clk)
        if (chain_valid)
            chains[chain_wr] <= {chain_first, chain_pages, chain_channel};

    always @(posedge clk)
        if (rst) begin
            chain_wr    <= 2'd0;
            chain_rd    <= 2'd0;
            chain_count <= 3'd0;
            room        <= 1'b1;
            state       <= IDLE;
        end else begin
            if (chain_valid)
                chain_wr <= chain_wr + 2'd1;
            if (start)
                chain_rd <= chain_rd + 2'd1;
            chain_count <= chain_count + {2'd0, chain_valid} - {2'd0, start};
            room        <= chain_count <= 3'd1;

            case (state)
                IDLE:
                    if (start)
                        state <= (head[10:5] == 6'd1) ? FREE : LINK;
                LINK:
                    if (meta_grant)
                        state <= CATCH;
                CATCH:
                    state <= FREE;
                default:
                    if (free_grant)
                        state <= (left == 6'd1) ? IDLE : (left == 6'd2) ? FREE : LINK;
            endcase
        end

    // A page is freed only after its link has been read, because a freed page
    // can be handed out and relinked two cycles later.
    always @(posedge clk) begin
        if (start) begin
            page    <= head[21:11];
            left    <= head[10:5];
            channel <= head[4:0];
        end
        if (state == CATCH)
            next <= meta_next;
        if (state == FREE && free_grant) begin
            page <= next;
            left <= left - 6'd1;
        end
    end

`ifndef SYNTHESIS
    // ROOM CHECK
    // The registered room never lets a word in where the count of its own
    // cycle would not, and the chain queue never overflows
    always @(posedge clk)
        if (!rst) begin
            if (room && chain_count > 3'd2) begin
                $display("%m: room given with %0d chains queued", chain_count);
                $stop;
            end
            if (chain_valid && !start && chain_count == 3'd4) begin
                $display("%m: chain queue overflow");
                $stop;
            end
        end
`endif

endmodule

`default_nettype wire
