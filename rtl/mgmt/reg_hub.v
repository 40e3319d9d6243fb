// Register hub: routes each SPI access to its domain and returns its status.
`default_nettype none

module reg_hub #(
    parameter DOMAINS = 11,
    parameter TIMEOUT = 32,             // mgmt_clk cycles from a request to its time-out
    parameter [DOMAINS-1:0] COPIED = 0  // domains whose registers lane_copy keeps
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 req,
    input  wire                 req_write,
    input  wire [15:0]          req_addr,
    input  wire [31:0]          req_wdata,
    input  wire                 give_up,        // the SPI port no longer waits for this read
    input  wire                 answer_taken,   // the answer went out on SPI, or into LAST_WRITE_STATUS
    input  wire                 frame_over,     // CS_N is high
    output wire                 busy,
    output reg                  done,
    output reg  [7:0]           done_status,
    output reg  [31:0]          done_rdata,

    input  wire [DOMAINS-1:0]   dom_down,       // in reset or without clock, mgmt_clk level

    // Held bus, for the local registers and for the bridge being started
    output reg                  held_write,
    output reg  [11:0]          held_addr,
    output reg  [31:0]          held_wdata,

    output reg                  local_req,
    input  wire [31:0]          local_rdata,
    input  wire                 local_hit,

    output reg  [DOMAINS-1:0]   bridge_start,
    output wire [DOMAINS-1:0]   claim,          // a host access holds or waits for the bridge
    input  wire [DOMAINS-1:0]   bridge_busy,
    input  wire [DOMAINS-1:0]   bridge_answered,
    input  wire [DOMAINS*32-1:0] bridge_rdata,
    input  wire [DOMAINS-1:0]   bridge_hit,
    input  wire [DOMAINS-1:0]   bridge_reset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [DOMAINS-1:0]   copy_owned,     // the bridge's outstanding access is a peek read
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [3:0]           access_domain,  // lane_copy reads at this domain and the held address
    input  wire                 copy_listed,
    input  wire [31:0]          copy_rdata
);

    localparam [7:0] STATUS_OK      = 8'h80;
    localparam [7:0] STATUS_ADDRESS = 8'h81;
    localparam [7:0] STATUS_DOWN    = 8'h82;
    localparam [7:0] STATUS_TIMEOUT = 8'h83;
    localparam [7:0] STATUS_COPY    = 8'h84;

    localparam [11:0] LATE_PENDING = 12'h030;
    localparam [11:0] LATE_STATUS  = 12'h030;  // + domain
    localparam [11:0] LATE_DATA    = 12'h040;  // + domain

    localparam [2:0] IDLE = 3'd0, LOCAL = 3'd1, ISSUE = 3'd2, WAIT = 3'd3, COPY = 3'd4, HOLD = 3'd5;
    localparam [5:0] LAST_WAIT = TIMEOUT - 1;

    reg [2:0] state;
    reg [3:0] domain;
    reg [5:0] timer;
    reg       local_valid;              // local read data is due
    reg       from_domain;              // the answer in HOLD was served by the domain

    always @(posedge clk)
        local_valid <= local_req;

    wire [3:0] req_domain = req_addr[15:12];
    wire       expire     = give_up || timer == LAST_WAIT;

    // Entry 0 of each bridge vector is tied off, since mgmt answers locally
    wire [DOMAINS-1:0] went_down;       // see LATE OUTCOMES

    wire        target_down     = dom_down[domain];
    wire        target_busy     = bridge_busy[domain];
    wire        target_answered = bridge_answered[domain];
    wire [31:0] target_rdata;
    wire        target_hit      = bridge_hit[domain];
    wire        target_reset    = bridge_reset[domain] | went_down[domain];
    wire        target_copied   = COPIED[domain];

    // LATE OUTCOMES
    // An access that the hub stops waiting for stays outstanding in its
    // bridge. Its outcome, whenever it comes, is kept here until the host
    // reads LATE_STATUS of the domain, and until then the domain takes no
    // new host access, so no outcome is overwritten unread. None of this is
    // cleared by an mgmt reset, which also leaves the access it cut short in
    // the same state. A served answer that an mgmt reset, or for a read the
    // end of its frame, keeps from the host is moved here as well.
    wire [DOMAINS-1:0]    abandoned, late, late_hit, late_reset, landing, land_due;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [DOMAINS-1:0]    land_taken;     // entry 0 is tied off
    /* verilator lint_on UNUSEDSIGNAL */
    wire                  land_move;

    assign abandoned[0]  = 1'b0;
    assign late[0]       = 1'b0;
    assign late_hit[0]   = 1'b0;
    assign late_reset[0] = 1'b0;
    assign landing[0]    = 1'b0;
    assign land_due[0]   = 1'b0;
    assign went_down[0]  = 1'b0;

    wire local_read = local_req && !held_write;

    genvar d;
    generate
        for (d = 1; d < DOMAINS; d = d + 1) begin : outcomes
            /* verilator lint_off PROCASSINIT */
            reg        left_over  = 1'b0;  // outstanding, no longer waited for
            reg        held       = 1'b0;  // outcome waiting to be read
            reg        held_hit   = 1'b0;
            reg        held_reset = 1'b0;
            reg        due        = 1'b0;  // landed data not yet in the late data RAM
            reg        armed      = 1'b0;  // a LATE_STATUS read is showing the outcome
            reg        down_seen  = 1'b0;  // the domain was down with this access outstanding
            /* verilator lint_on PROCASSINIT */

            // A domain whose clock stops between an answer's capture and its
            // acknowledge gives that answer on the first edges of its return,
            // before its own synchronized reset can turn it into a drop. The
            // domain reset has undone the access by then, so an answer that
            // comes while the domain is down, or after it was, counts as
            // dropped, and lane_copy keeps its entry.
            always @(posedge clk)
                if (bridge_answered[d])
                    down_seen <= 1'b0;
                else if (bridge_busy[d] && dom_down[d])
                    down_seen <= 1'b1;

            assign went_down[d] = down_seen | dom_down[d];

            wire waiting_here = state == WAIT && domain == d;
            wire holding_here = state == HOLD && domain == d && from_domain;
            wire stops        = waiting_here && (expire || rst);
            wire lands        = bridge_answered[d] && !copy_owned[d] && (left_over || stops);
            wire moves        = holding_here && !answer_taken && (rst || (frame_over && !held_write));

            // The read that shows an outcome clears it only once its answer
            // has gone out, so that after an mgmt reset it can be read again
            wire shown   = local_read && held_addr == LATE_STATUS + d;
            wire cleared = state == HOLD && answer_taken && armed;

            always @(posedge clk) begin
                if (lands) begin
                    left_over  <= 1'b0;
                    held       <= 1'b1;
                    held_hit   <= bridge_hit[d];
                    held_reset <= bridge_reset[d] | went_down[d];
                end else if (moves) begin
                    held       <= 1'b1;
                    held_hit   <= done_status == STATUS_OK;
                    held_reset <= 1'b0;
                end else if (stops) begin
                    left_over <= 1'b1;
                end else if (cleared) begin
                    held <= 1'b0;
                end

                if (lands)
                    due <= 1'b1;
                else if (land_taken[d])
                    due <= 1'b0;

                if (rst)
                    armed <= 1'b0;
                else if (shown)
                    armed <= held;
                else if (state == HOLD && (answer_taken || frame_over))
                    armed <= 1'b0;
            end

            assign abandoned[d]  = left_over;
            assign late[d]       = held;
            assign late_hit[d]   = held_hit;
            assign late_reset[d] = held_reset;
            assign landing[d]    = lands;
            assign land_due[d]   = due;
        end
    endgenerate

    // LATE ACCESS AND DATA RAMS
    // Address, write flag and data of each domain's late outcome sit in LUT
    // RAM indexed by domain. The access is written by the domain the hub
    // serves, so one write port is enough. Data of several domains can land
    // in one cycle, so a landing is only marked due, and the due domains are
    // written one per cycle, lowest first, a move taking precedence. A due
    // domain keeps its bridge answer until then, because the hub starts no
    // access to a domain with a held outcome, and its claim holds lane_copy
    // off. A move writes the hub's own answer at once.
    reg [12:0] late_access [0:15];
    reg [31:0] late_store  [0:15];
    integer    entry;

    // Configuration values, as for the flags above
    initial
        for (entry = 0; entry < 16; entry = entry + 1) begin
            late_access[entry] = 13'd0;
            late_store[entry]  = 32'd0;
        end

    assign land_move = state == HOLD && from_domain && !answer_taken
                    && (rst || (frame_over && !held_write)) && domain != 4'd0;

    always @(posedge clk)
        if ((state == WAIT && (expire || rst)) || land_move)
            late_access[domain] <= {held_write, held_addr};

    // The lowest due domain is picked a cycle ahead, so the bus multiplexer
    // of the write has a register for its select
    /* verilator lint_off PROCASSINIT */
    reg [3:0] land_index  = 4'd0;
    reg       land_picked = 1'b0;
    /* verilator lint_on PROCASSINIT */
    integer   k;

    always @(posedge clk) begin
        land_picked <= |land_due;
        for (k = DOMAINS - 1; k > 0; k = k - 1)
            if (land_due[k])
                land_index <= k[3:0];
    end

    wire land_write = land_picked && land_due[land_index] && !land_move;

    generate
        for (d = 1; d < DOMAINS; d = d + 1) begin : takes
            assign land_taken[d] = land_write && land_index == d;
        end
    endgenerate

    assign land_taken[0] = 1'b0;

    // PICK COPIES
    // The domain and the landing pick each select 32 bits of eleven bridges
    // over the middle of the device, so each byte of the read data has its
    // own kept copy of both, and lane_copy one of the domain.
    wire [31:0] land_rdata;
    /* verilator lint_off PROCASSINIT */
    reg [3:0] copy_domain = 4'd0;
    /* verilator lint_on PROCASSINIT */
`ifndef SYNTHESIS
    reg copies_reset = 1'b0;

    always @(posedge clk)
        if (rst)
            copies_reset <= 1'b1;
`endif

    (* keep *)
    always @(posedge clk)
        if (rst)
            copy_domain <= 4'd0;
        else if (state == IDLE && req)
            copy_domain <= req_domain;

    generate
        for (d = 0; d < 4; d = d + 1) begin : bytes
            /* verilator lint_off PROCASSINIT */
            reg [3:0] target = 4'd0;
            reg [3:0] landing_pick = 4'd0;
            /* verilator lint_on PROCASSINIT */
            integer j;

            (* keep *)
            always @(posedge clk)
                if (rst)
                    target <= 4'd0;
                else if (state == IDLE && req)
                    target <= req_domain;

            (* keep *)
            always @(posedge clk)
                for (j = DOMAINS - 1; j > 0; j = j - 1)
                    if (land_due[j])
                        landing_pick <= j[3:0];

            assign target_rdata[8 * d +: 8] = bridge_rdata[32 * target + 8 * d +: 8];
            assign land_rdata[8 * d +: 8]   = bridge_rdata[32 * landing_pick + 8 * d +: 8];

`ifndef SYNTHESIS
            always @(posedge clk)
                if (copies_reset && !rst && (target != domain || landing_pick != land_index)) begin
                    $display("reg_hub: byte %0d's pick copies differ from domain and land_index", d);
                    $stop;
                end
`endif
        end
    endgenerate

    always @(posedge clk)
        if (land_move)
            late_store[domain] <= done_rdata;
        else if (land_write)
            late_store[land_index] <= (late_hit[land_index] && !late_reset[land_index]) ? land_rdata : 32'd0;

`ifndef SYNTHESIS
    // The host cannot read LATE_DATA of a domain within a few cycles of its
    // landing, since LATE_STATUS is read first in a frame of its own
    always @(posedge clk)
        if (local_req && !held_write && held_addr[11:4] == LATE_DATA[11:4]
            && held_addr[3:0] != 4'd0 && {28'd0, held_addr[3:0]} < DOMAINS && land_due[held_addr[3:0]]) begin
            $display("reg_hub: LATE_DATA read while the landed data is not yet written");
            $stop;
        end
`endif

    // Late registers, read like the local ones
    wire [3:0]  late_index = held_addr[3:0];
    wire        late_known = late_index != 4'd0 && {28'd0, late_index} < DOMAINS;
    wire [7:0]  late_code  = late_reset[late_index] ? STATUS_DOWN
                           : late_hit[late_index] ? STATUS_OK : STATUS_ADDRESS;
    wire        late_shown = late[late_index] | abandoned[late_index];

    reg         own_hit;
    reg  [31:0] own_rdata;

    always @(posedge clk) begin
        own_hit   <= 1'b0;
        own_rdata <= 32'd0;
        if (local_read && !rst) begin
            if (held_addr == LATE_PENDING) begin
                own_hit   <= 1'b1;
                own_rdata <= {{(16 - DOMAINS){1'b0}}, abandoned, {(16 - DOMAINS){1'b0}}, late};
            end else if (held_addr[11:4] == LATE_STATUS[11:4] && late_known) begin
                own_hit   <= 1'b1;
                own_rdata <= late_shown ? {late[late_index], abandoned[late_index], 1'b0, late_access[late_index],
                                           8'd0, late[late_index] ? late_code : 8'd0}
                                        : 32'd0;
            end else if (held_addr[11:4] == LATE_DATA[11:4] && late_known) begin
                own_hit   <= 1'b1;
                own_rdata <= late_store[late_index];
            end
        end
    end

    // ACCESS SEQUENCE
    always @(posedge clk) begin
        done         <= 1'b0;
        local_req    <= 1'b0;
        bridge_start <= {DOMAINS{1'b0}};
        if (rst) begin
            state       <= IDLE;
            domain      <= 4'd0;
            timer       <= 6'd0;
            from_domain <= 1'b0;
            done_status <= STATUS_OK;
            done_rdata  <= 32'd0;
            held_write  <= 1'b0;
            held_addr   <= 12'd0;
            held_wdata  <= 32'd0;
        end else begin
            timer <= timer + 6'd1;
            case (state)
                IDLE: begin
                    timer <= 6'd0;
                    if (req) begin
                        domain     <= req_domain;
                        held_write <= req_write;
                        held_addr  <= req_addr[11:0];
                        held_wdata <= req_wdata;
                        if ({28'd0, req_domain} >= DOMAINS) begin
                            done        <= 1'b1;
                            done_status <= STATUS_ADDRESS;
                            done_rdata  <= 32'd0;
                        end else if (req_domain == 4'd0) begin
                            local_req <= 1'b1;
                            state     <= LOCAL;
                        end else begin
                            state <= ISSUE;
                        end
                    end
                end

                LOCAL:
                    if (local_valid) begin
                        done        <= 1'b1;
                        done_status <= (local_hit || own_hit) ? STATUS_OK : STATUS_ADDRESS;
                        done_rdata  <= local_hit ? local_rdata : own_hit ? own_rdata : 32'd0;
                        from_domain <= 1'b0;
                        state       <= HOLD;
                    end

                // A peek read of lane_copy may hold the bridge for a few
                // cycles; the host access waits for it, and lane_copy starts
                // no other while the hub claims the bridge.
                ISSUE:
                    if (target_down) begin
                        if (target_copied && !held_write && copy_listed) begin
                            state <= COPY;
                        end else begin
                            done        <= 1'b1;
                            done_status <= STATUS_DOWN;
                            done_rdata  <= 32'd0;
                            state       <= IDLE;
                        end
                    end else if (expire || late[domain] || abandoned[domain]) begin
                        done        <= 1'b1;
                        done_status <= STATUS_TIMEOUT;
                        done_rdata  <= 32'd0;
                        state       <= IDLE;
                    end else if (!target_busy) begin
                        bridge_start[domain] <= 1'b1;
                        state                <= WAIT;
                    end

                WAIT:
                    if (expire) begin
                        done        <= 1'b1;
                        done_status <= STATUS_TIMEOUT;
                        done_rdata  <= 32'd0;
                        state       <= IDLE;
                    end else if (target_answered) begin
                        done        <= 1'b1;
                        done_status <= target_reset ? STATUS_DOWN : target_hit ? STATUS_OK : STATUS_ADDRESS;
                        done_rdata  <= (target_hit && !target_reset) ? target_rdata : 32'd0;
                        from_domain <= !target_reset;
                        state       <= HOLD;
                    end

                // Answered, until the answer has gone out
                HOLD:
                    if (answer_taken || (frame_over && !held_write))
                        state <= IDLE;

                COPY: begin
                    done        <= 1'b1;
                    done_status <= STATUS_COPY;
                    done_rdata  <= copy_rdata;
                    state       <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    assign busy        = state != IDLE;
    assign access_domain = copy_domain;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (copies_reset && !rst && copy_domain != domain) begin
            $display("reg_hub: the lane copy's domain differs from domain");
            $stop;
        end
`endif

    generate
        for (d = 0; d < DOMAINS; d = d + 1) begin : claims
            assign claim[d] = ((state == ISSUE || state == WAIT) && domain == d) || landing[d] || land_due[d];
        end
    endgenerate

endmodule

`default_nettype wire
