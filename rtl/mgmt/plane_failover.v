// Plane failure detection, failover and commanded move back of the four ports.
`default_nettype none

module plane_failover #(
    parameter RETRANSMIT = 0            // 1: ack time-out and restart before return
) (
    input  wire        core_clk,
    input  wire        core_rst,

    input  wire [1:0]  clk_lost,        // mgmt_clk levels, plane A in bit 0
    input  wire [1:0]  rx_aligned,
    input  wire [1:0]  far_link_status,
    input  wire [3:0]  up_open_a,
    input  wire [3:0]  up_open_b,
    input  wire [3:0]  dn_open_a,
    input  wire [3:0]  dn_open_b,

    output wire [3:0]  port_plane,      // 0 for A
    output wire [3:0]  sched_a,
    output wire [3:0]  sched_b,
    output wire [3:0]  accept_a,
    output wire [3:0]  accept_b,
    output wire [3:0]  holdoff_a,
    output wire [3:0]  holdoff_b,
    output wire [3:0]  drop_port_req,
    input  wire [3:0]  drop_port_done,
    input  wire        drop_port_packet,
    output wire [1:0]  plane_failed,
    output reg         move_ended,      // held 16 cycles for mgmt_clk

    input  wire [1:0]  retx_active,     // retransmission active on the plane
    input  wire [1:0]  retx_heard,      // retransmit control word from the plane's far end
    input  wire [1:0]  restart_done,    // restart handshake completed
    input  wire [1:0]  ack_timeout,
    input  wire [10:0] window_packets_a,
    input  wire [10:0] window_packets_b,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_hit
);

    localparam [14:0] THRESHOLD    = 15'd23040;     // 256 us
    localparam [9:0]  SKID_TIME    = 10'd682;     // 7.58 us, longer backplane
    localparam [7:0]  DRAIN_TIME   = 8'd224;      // 2.49 us, longer backplane
    localparam [16:0] MOVE_TIMEOUT = 17'd90000;     // 1 ms
    localparam [6:0]  US_CYCLES    = 7'd90;
    localparam [3:0]  EVENT_HOLD   = 4'd15;

    integer k;

    // FAILURE CAUSES
    wire [1:0] clock_lost;

    sync_level #(.WIDTH(2)) lost_levels (.clk(core_clk), .in(clk_lost), .out(clock_lost));

    reg [14:0] align_count   [0:1];
    reg [14:0] far_count     [0:1];
    reg [14:0] healthy_count [0:1];
    reg [1:0]  align_lost;
    reg [1:0]  far_down;
    reg [1:0]  healthy;

    always @(posedge core_clk)
        for (k = 0; k < 2; k = k + 1)
            if (core_rst) begin
                align_count[k]   <= 15'd0;
                far_count[k]     <= 15'd0;
                healthy_count[k] <= 15'd0;
                align_lost[k]    <= 1'b0;
                far_down[k]      <= 1'b0;
                healthy[k]       <= 1'b0;
            end else begin
                if (rx_aligned[k])
                    align_count[k] <= 15'd0;
                else if (align_count[k] != THRESHOLD)
                    align_count[k] <= align_count[k] + 15'd1;

                if (!rx_aligned[k] || far_link_status[k])
                    far_count[k] <= 15'd0;
                else if (far_count[k] != THRESHOLD)
                    far_count[k] <= far_count[k] + 15'd1;

                if (clock_lost[k] || !rx_aligned[k] || !far_link_status[k])
                    healthy_count[k] <= 15'd0;
                else if (healthy_count[k] != THRESHOLD)
                    healthy_count[k] <= healthy_count[k] + 15'd1;

                align_lost[k] <= !rx_aligned[k] && align_count[k] == THRESHOLD;
                far_down[k]   <= rx_aligned[k] && !far_link_status[k] && far_count[k] == THRESHOLD;
                healthy[k]    <= !clock_lost[k] && rx_aligned[k] && far_link_status[k]
                              && healthy_count[k] == THRESHOLD;
            end

    // Cause bits: 0 clock lost, 1 alignment lost, 2 far-end link down, 3 ack time-out
    wire [1:0] ack_lost = (RETRANSMIT != 0) ? ack_timeout : 2'b00;
    wire [3:0] cause_a  = {ack_lost[0], far_down[0], align_lost[0], clock_lost[0]};
    wire [3:0] cause_b  = {ack_lost[1], far_down[1], align_lost[1], clock_lost[1]};
    wire [1:0] fail_now = {|cause_b, |cause_a};

    // PLANE STATE
    reg  [1:0] failed;
    reg  [3:0] reason_a;                // causes since the plane failed
    reg  [3:0] reason_b;

    // With retransmission active a failed plane also needs a completed
    // restart, so nothing sent before the failure can follow newer packets.
    reg  [1:0] restarted;
    wire [1:0] may_return = (RETRANSMIT != 0) ? (~retx_active | restarted) : 2'b11;

    always @(posedge core_clk)
        if (core_rst || RETRANSMIT == 0)
            restarted <= 2'b00;
        else
            restarted <= (restarted | restart_done) & ~fail_now;

    always @(posedge core_clk)
        if (core_rst) begin
            failed   <= 2'b00;
            reason_a <= 4'd0;
            reason_b <= 4'd0;
        end else begin
            failed   <= fail_now | (failed & ~(healthy & may_return));
            reason_a <= (failed[0] ? reason_a : 4'd0) | cause_a;
            reason_b <= (failed[1] ? reason_b : 4'd0) | cause_b;
        end

    // FAILOVER
    // Every port on a failed plane goes to the other one while that one is in
    // service. The rule is a level, so a plane that returns to service while
    // the other is failed takes the other's ports in the same way.
    reg  [3:0] plane;
    wire [3:0] evacuate   = (failed == 2'b01) ? ~plane
                          : (failed == 2'b10) ?  plane : 4'd0;
    wire       evacuating = |evacuate;
    wire       plane_down = |(fail_now & ~failed);

    // MOVE BACK
    reg  [3:0]  moving;
    reg  [3:0]  up_done;
    reg  [7:0]  drain_count [0:3];
    reg  [9:0]  skid_count  [0:3];
    reg  [16:0] move_count  [0:3];
    reg  [15:0] move_status;            // completed, refused, abandoned, cancelled

    wire [3:0] up_open_old = (plane & up_open_b) | (~plane & up_open_a);
    wire [3:0] dn_open_old = (plane & dn_open_b) | (~plane & dn_open_a);

    wire        command     = reg_req && reg_write && reg_addr == 12'h001;
    wire [3:0]  selected    = command ? reg_wdata[3:0] : 4'd0;
    wire [3:0]  target      = reg_wdata[7:4];
    wire [3:0]  target_down = (target & {4{failed[1]}}) | (~target & {4{failed[0]}});
    wire [3:0]  already     = selected & ~moving & ~(target ^ plane);
    wire [3:0]  refused     = selected & (moving | ((target ^ plane) & target_down));
    wire [3:0]  started     = selected & ~moving & (target ^ plane) & ~target_down;
    wire        cancel      = evacuating | plane_down;

    reg [3:0] flip;
    reg [3:0] abandon;
    integer   q;

    generate
        if (RETRANSMIT != 0) begin : heard
            // With retransmission active on the old plane, step 2 also waits
            // after the skid time for a retransmit control word from its far
            // end, which follows the far end's committed bursts on the link
            wire [3:0] active_old = (plane & {4{retx_active[1]}}) | (~plane & {4{retx_active[0]}});
            wire [3:0] heard_old  = (plane & {4{retx_heard[1]}}) | (~plane & {4{retx_heard[0]}});
            reg  [3:0] word_heard;
            integer    h;

            always @(posedge core_clk)
                for (h = 0; h < 4; h = h + 1)
                    if (core_rst || started[h] || dn_open_old[h] || skid_count[h] != SKID_TIME)
                        word_heard[h] <= 1'b0;
                    else if (heard_old[h])
                        word_heard[h] <= 1'b1;

            always @* begin
                for (q = 0; q < 4; q = q + 1) begin
                    flip[q]    = moving[q] && up_done[q] && skid_count[q] == SKID_TIME
                              && !up_open_old[q] && !dn_open_old[q] && (word_heard[q] || !active_old[q]);
                    abandon[q] = moving[q] && !flip[q] && move_count[q] == MOVE_TIMEOUT - 17'd1;
                end
            end
        end else begin : plain
            // No word wait in the shipping image
            always @* begin
                for (q = 0; q < 4; q = q + 1) begin
                    flip[q]    = moving[q] && up_done[q] && skid_count[q] == SKID_TIME
                              && !up_open_old[q] && !dn_open_old[q];
                    abandon[q] = moving[q] && !flip[q] && move_count[q] == MOVE_TIMEOUT - 17'd1;
                end
            end

            wire unused_heard = &{1'b0, retx_heard};
        end
    endgenerate

    integer p;

    wire [3:0] status_read_clear = (reg_req && !reg_write && reg_addr == 12'h002) ? 4'hF : 4'h0;

    always @(posedge core_clk)
        if (core_rst) begin
            plane       <= 4'b1100;
            moving      <= 4'd0;
            up_done     <= 4'd0;
            move_status <= 16'd0;
            for (p = 0; p < 4; p = p + 1) begin
                drain_count[p] <= 8'd0;
                skid_count[p]  <= 10'd0;
                move_count[p]  <= 17'd0;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                // Step 1 waits for the old plane's last burst and the drain
                // time, step 2 for its last open packet and the skid time
                if (started[p] || up_open_old[p])
                    drain_count[p] <= 8'd0;
                else if (drain_count[p] != DRAIN_TIME)
                    drain_count[p] <= drain_count[p] + 8'd1;
                if (started[p] || dn_open_old[p])
                    skid_count[p] <= 10'd0;
                else if (skid_count[p] != SKID_TIME)
                    skid_count[p] <= skid_count[p] + 10'd1;
                if (started[p])
                    move_count[p] <= 17'd0;
                else if (moving[p])
                    move_count[p] <= move_count[p] + 17'd1;
                up_done[p] <= moving[p] && !started[p] && !up_open_old[p] && drain_count[p] == DRAIN_TIME;
            end

            if (cancel) begin
                plane  <= plane ^ evacuate;
                moving <= 4'd0;
            end else begin
                plane  <= plane ^ flip;
                moving <= (moving | started) & ~flip & ~abandon;
            end

            move_status[3:0]   <= (move_status[3:0]   & ~status_read_clear) | already | (cancel ? 4'd0 : flip);
            move_status[7:4]   <= (move_status[7:4]   & ~status_read_clear) | refused;
            move_status[11:8]  <= (move_status[11:8]  & ~status_read_clear) | (cancel ? 4'd0 : abandon);
            move_status[15:12] <= (move_status[15:12] & ~status_read_clear) | (cancel ? (moving | started) : 4'd0);
        end

    // DISCARD REQUESTS
    // A port that moves again while its discard runs gets a fresh request
    // once the first one ends, since the queue acts on the rising edge.
    reg [3:0] drop_req;
    reg [3:0] drop_again;
    integer   r;

    always @(posedge core_clk)
        for (r = 0; r < 4; r = r + 1)
            if (core_rst) begin
                drop_req[r]   <= 1'b0;
                drop_again[r] <= 1'b0;
            end else begin
                if (drop_port_done[r])
                    drop_req[r] <= 1'b0;
                if (evacuate[r] && drop_req[r]) begin
                    drop_again[r] <= 1'b1;
                end else if (evacuate[r] || (drop_again[r] && !drop_req[r])) begin
                    drop_req[r]   <= 1'b1;
                    drop_again[r] <= 1'b0;
                end
            end

    // MOVE END EVENT
    // Any new MOVE_STATUS bit raises move_ended for 16 core_clk cycles, so
    // the two-flop synchronizer in mgmt_clk sees it. Ends within that time
    // merge into one event.
    wire [15:0] status_new = {cancel ? (moving | started) : 4'd0,
                              cancel ? 4'd0 : abandon,
                              refused,
                              already | (cancel ? 4'd0 : flip)};
    reg  [3:0]  event_count;
    reg         status_changed;

    // The event may come a cycle late, so the status bits are first gathered
    // into one registered flag
    always @(posedge core_clk)
        if (core_rst) begin
            status_changed <= 1'b0;
            event_count    <= 4'd0;
            move_ended     <= 1'b0;
        end else begin
            status_changed <= status_new != 16'd0;
            if (status_changed)
                event_count <= EVENT_HOLD;
            else if (event_count != 4'd0)
                event_count <= event_count - 4'd1;
            move_ended <= status_changed || event_count != 4'd0;
        end

    // TIME AND FAILOVER RECORD
    reg [6:0]  us_prescale;
    reg [31:0] time_now;
    reg [31:0] failover_count;
    reg [31:0] failover_drops;
    reg [31:0] last_failover_time;
    reg [31:0] last_failover_cause;
    reg [7:0]  cause_seen;

    wire read_failover_count = reg_req && !reg_write && reg_addr == 12'h005;
    wire read_failover_drops = reg_req && !reg_write && reg_addr == 12'h009;

    // Packets dropped by the link cores at a failover: a failed plane's
    // window, and the bursts of moved ports in its prefetch buffer. The drops
    // of a cycle come from both link cores and are summed into a register
    // before the count takes them.
    wire [11:0] window_drops = {1'b0, window_packets_a} + {1'b0, window_packets_b};
    reg  [11:0] drops_step;
    wire [32:0] drops_sum    = {1'b0, failover_drops} + {21'd0, drops_step};

    always @(posedge core_clk)
        drops_step <= core_rst ? 12'd0 : window_drops + {11'd0, drop_port_packet};

    wire read_fail_cause     = reg_req && !reg_write && reg_addr == 12'h004;
    wire from_a              = failed[0];

    always @(posedge core_clk)
        if (core_rst) begin
            us_prescale         <= 7'd0;
            time_now            <= 32'd0;
            failover_count      <= 32'd0;
            failover_drops      <= 32'd0;
            last_failover_time  <= 32'd0;
            last_failover_cause <= 32'd0;
            cause_seen          <= 8'd0;
        end else begin
            if (us_prescale == US_CYCLES - 7'd1) begin
                us_prescale <= 7'd0;
                time_now    <= time_now + 32'd1;
            end else begin
                us_prescale <= us_prescale + 7'd1;
            end

            cause_seen <= (read_fail_cause ? 8'd0 : cause_seen) | {cause_b, cause_a};

            if (read_failover_count)
                failover_count <= {31'd0, evacuating};
            else if (evacuating && failover_count != 32'hFFFF_FFFF)
                failover_count <= failover_count + 32'd1;

            if (read_failover_drops)
                failover_drops <= {20'd0, drops_step};
            else
                failover_drops <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];

            if (evacuating) begin
                last_failover_time  <= time_now;
                last_failover_cause <= {12'd0, evacuate, 7'd0, !from_a, 4'd0, from_a ? reason_a : reason_b};
            end
        end

    // REGISTERS
    always @(posedge core_clk) begin
        reg_hit   <= 1'b0;
        reg_rdata <= 32'd0;
        if (reg_req && !core_rst && reg_addr <= 12'h009) begin
            reg_hit <= 1'b1;
            if (!reg_write)
                case (reg_addr[3:0])
                    4'h0: reg_rdata <= {28'd0, plane};
                    4'h1: reg_rdata <= {24'd0, moving & ~plane, moving};
                    4'h2: reg_rdata <= {16'd0, move_status};
                    4'h3: reg_rdata <= {20'd0, ~failed, 2'b00, far_link_status, rx_aligned, ~clock_lost, failed};
                    4'h4: reg_rdata <= {20'd0, cause_seen[7:4], 4'd0, cause_seen[3:0]};
                    4'h5: reg_rdata <= failover_count;
                    4'h6: reg_rdata <= last_failover_time;
                    4'h7: reg_rdata <= last_failover_cause;
                    4'h8: reg_rdata <= time_now;
                    4'h9: reg_rdata <= failover_drops;
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

    // OUTPUTS
    assign port_plane   = plane;
    assign accept_a     = ~plane;
    assign accept_b     = plane;
    // A moved port waits for its discard, or the new plane could request a
    // channel before the queue marks it and send the rest of a packet whose
    // head went out on the failed plane
    wire [3:0] discarding = drop_req | drop_again;

    assign sched_a      = ~plane & ~(moving & up_done) & ~discarding;
    assign sched_b      =  plane & ~(moving & up_done) & ~discarding;
    assign holdoff_a    = moving & ~plane;
    assign holdoff_b    = moving & plane;
    assign drop_port_req = drop_req;
    assign plane_failed = failed;

    wire unused_wdata = &{1'b0, reg_wdata[31:8]};

`ifndef SYNTHESIS
    always @(posedge core_clk)
        if (!core_rst && (accept_a & accept_b) != 4'd0) begin
            $display("plane_failover: port accepted by both planes, accept_a %b accept_b %b", accept_a, accept_b);
            $stop;
        end
`endif

endmodule

`default_nettype wire
