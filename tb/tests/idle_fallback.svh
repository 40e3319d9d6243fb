  // MOVE ON AN IDLE LINK, FALLBACK WITH A PACKET OPENED BY THE FAR END

  import "DPI-C" function int tb_dn_packets();
  import "DPI-C" function int tb_dn_packet_state(input int index);
  import "DPI-C" function int tb_dn_packet_channel(input int index);
  import "DPI-C" function int tb_rt_deframer_fate(input int packet);
  import "DPI-C" function longint tb_rt_deframer_opened(input int packet);
  import "DPI-C" function longint tb_rt_deframer_ended(input int packet);
  import "DPI-C" function void tb_rt_far_hold_capable(input int plane, input int nanoseconds);

  localparam int DN_SENT = 2, DN_DELIVERED = 3;
  localparam int FATE_NEVER = -1, FATE_OPEN = 0, FATE_WHOLE = 1, FATE_ERROR = 2;
  localparam real CORE_PERIOD_PS = 11111.111;

  // A move with nothing in flight flips within the upstream drain, the skid
  // time and the hold release, and no sooner than the skid time
  localparam int SKID_CYCLES = 682;
  localparam int IDLE_MOVE_CYCLES = 224 + SKID_CYCLES + 360;

  // MOVE ON AN IDLE LINK
  // Port 3 moves from plane B to plane A right after power-up, with no
  // downstream traffic at all, so plane B's receiver has accepted no burst
  // since the request it made when it resumed. Then plane A accepts one
  // packet, takes a CRC24 error on a downstream idle control word and stays
  // idle, and 20 us later port 3 moves back to plane B. Each move is timed
  // from its start in the core (failover.moving) to the flip of port_plane.
  // A move still waiting after 40 us is reported, and a packet on the old
  // plane then ends the wait, so that the second part still runs.
  task automatic idle_move(input int port, input int to, input int release_channel, input string what);
    int old = 1 - to;
    int status, value;
    longint start;
    real cycles;
    reg_read(rt_base(old) + LINK_STATUS, status);
    say($sformatf("%s: plane %s LINK_STATUS %08x before the move", what, old ? "B" : "A", status));
    move_started_at[port] = 0;
    flipped_at[port] = 0;
    start = now();
    spi_write(MOVE_COMMAND, (1 << port) | (to << (4 + port)));
    while (flipped_at[port] == 0 && now() - start < 40 * US) @(posedge dut.mgmt_clk);

    if (move_started_at[port] == 0) begin
      fail($sformatf("%s: the move of port %0d never started", what, port));
      return;
    end
    if (flipped_at[port] == 0) begin
      cycles = real'(now() - move_started_at[port]) / CORE_PERIOD_PS;
      reg_read(MOVE_STATUS, value);
      reg_read(rt_base(old) + LINK_STATUS, status);
      fail($sformatf("%s: port %0d not on plane %s %0.0f core_clk cycles after its move started (limit %0d), then MOVE_STATUS %08x, plane %s LINK_STATUS %08x",
                     what, port, to ? "B" : "A", cycles, IDLE_MOVE_CYCLES, value, old ? "B" : "A", status));
      say($sformatf("%s: a packet of channel %0d on plane %s ends the wait", what, release_channel, old ? "B" : "A"));
      tb_dn_add(release_channel, 1, 60, 100);
      start = now();
      while (flipped_at[port] == 0 && now() - start < 60 * US) @(posedge dut.mgmt_clk);
      if (flipped_at[port] == 0) begin
        fail($sformatf("%s: port %0d still not moved 60 us after a packet on plane %s", what, port, old ? "B" : "A"));
        return;
      end
      say($sformatf("%s: port %0d flipped %0.1f us after that packet was queued", what, port,
                    real'(flipped_at[port] - start) / 1.0e6));
    end else begin
      cycles = real'(flipped_at[port] - move_started_at[port]) / CORE_PERIOD_PS;
      tb_measure($sformatf("%s: move of port %0d to plane %s, start to flip", what, port, to ? "B" : "A"), cycles,
                 real'(IDLE_MOVE_CYCLES), "core_clk cycles");
      if (cycles < real'(SKID_CYCLES) - 1.0)
        fail($sformatf("%s: port %0d flipped %0.0f core_clk cycles after its move started, before the skid time of %0d",
                       what, port, cycles, SKID_CYCLES));
    end

    reg_read(MOVE_STATUS, value);
    if (value[15:0] != 16'(1 << port))
      fail($sformatf("%s: MOVE_STATUS %08x after the move of port %0d, only its completed bit expected", what, value,
                     port));
    reg_read(16'h1000, value);
    if (value[port] != to[0]) fail($sformatf("%s: PORT_PLANE %08x after the move of port %0d", what, value, port));
  endtask

  task automatic test_rt_move_idle();
    int rule, status;
    longint start;
    if (tb_rt_image() == 0) begin
      fail("this test needs the upgrade image (make -f tb/tb.mk tb-build TB_IMAGE=upgrade)");
      finish_test();
    end
    tb_set_option("no_loss", 1);
    rt_wait_ready(300);
    for (int plane = 0; plane < 2; plane++) count("RESTARTS_BASE", plane, rt_base(plane) + RESTARTS);
    wait_us(10);

    // idle since power-up
    idle_move(3, 0, 16, "idle since power-up");

    // a receive error on plane A, which then stays idle
    tb_dn_add(0, 1, 60, 100);
    start = now();
    while (tb_outstanding(DOWNSTREAM) > 0 && now() - start < 60 * US) wait_us(1);
    if (tb_outstanding(DOWNSTREAM) > 0) fail("the packet of port 0 on plane A was not delivered within 60 us");
    wait_us(10);
    reg_read(rt_base(0) + LINK_STATUS, status);
    say($sformatf("plane A LINK_STATUS %08x after it accepted a packet", status));
    rule = rule_idle(0, RT_DOWN, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 20, "downstream idle control word of plane A");
    wait_us(20);
    idle_move(3, 1, 0, "20 us after a receive error on an idle link");

    // port 3 carries traffic on plane B
    tb_dn_add(24, 2, 60, 1500);
    tb_up_add(3, 2, 60, 1500, GOOD, -1);
    rt_account(500);
    rt_expect(0, CRC24_ERRORS, 1, 1);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // FALLBACK WITH A PACKET OPENED BY THE FAR END
  // Ports 0 and 1 are backlogged downstream on plane A with packets of 1,500
  // to 1,996 bytes, and plane A falls back three times:
  // - the host clears LINK_CONTROL bit 0, and the far end falls back at its
  //   next diagnostic word,
  // - the same, with the far end taking no capable bit for 20 us from just
  //   before the write, as when the diagnostic words of the next meta-frame
  //   are damaged on every lane,
  // - the far end stops advertising first, and the line card follows.
  // While the line card has fallen back and the far end has not, the far end
  // starts packets in the retransmit format that it cuts at its own fallback
  // (P), and then sends the next packet of each channel whole (Q). The far
  // end starts no burst after its fallback until retransmit control words
  // have stopped for 3 us, as the line card does.
  //
  // Every packet lost in a fallback must have left the deframer and ended
  // there with an error: those open at the line card's own fallback, and the
  // heads of P. PACKETS_ABORTED must count exactly these, OPEN_PACKET_DROPS
  // none, and the packet after each P on its channel must be delivered. A
  // head ended more than 1 us after the line card's fallback can only be a
  // P, so there can be no more of them than the far end cut at its fallback.
  // The second case must meet at least one P.
  task automatic fallback_open(input bit line_first, input int hold_ns, input bit need_head, input string what);
    longint fell_at = 0, far_fell_at = 0, start, aborted, open_drops, truncated, last_change;
    int first_index, own = 0, heads = 0, lost = 0, pending;
    bit at_far_end;
    string fate_text, next_text;
    first_index = tb_dn_packets();
    rt_read(0, PACKETS_ABORTED, aborted);
    count("OPEN_PACKET_DROPS", 0, rt_base(0) + 16'h14);
    open_drops = tb_counter_value("OPEN_PACKET_DROPS", 0);
    truncated = far_count(0, "packets_truncated");

    tb_dn_add(1, 5, 1500, 1996);
    tb_dn_add(9, 5, 1500, 1996);
    wait_us(4);
    if (line_first) begin
      if (hold_ns > 0) tb_rt_far_hold_capable(0, hold_ns);
      rt_turn_off(0, fell_at, far_fell_at);
    end else begin
      start = now();
      tb_rt_far_capable(0, 0);
      while (now() - start < 80 * US && (fell_at == 0 || far_fell_at == 0)) begin
        @(posedge dut.core_clk);
        if (fell_at == 0 && !dut.retx_active[0]) fell_at = now();
        if (far_fell_at == 0 && (tb_rt_far_state(0) & 1) == 0) far_fell_at = now();
      end
      if (fell_at == 0 || far_fell_at == 0) begin
        fail($sformatf("%s: plane A or its far end still in the retransmit format 80 us after the far end stopped advertising",
                       what));
        return;
      end
    end
    truncated = far_count(0, "packets_truncated") - truncated;
    say($sformatf("%s: plane A fell back at %0.3f us, its far end at %0.3f us, which cut %0d packets", what,
                  real'(fell_at) / 1.0e6, real'(far_fell_at) / 1.0e6, truncated));

    // the backlog drains; a lost packet stays outstanding
    start = now();
    last_change = now();
    pending = -1;
    while (now() - start < 400 * US && now() - last_change < 25 * US) begin
      at_far_end = 1'b0;
      for (int index = first_index; index < tb_dn_packets(); index++)
        if (tb_dn_packet_state(index) >= 0 && tb_dn_packet_state(index) < DN_SENT) at_far_end = 1'b1;
      if (tb_outstanding(DOWNSTREAM) != pending || at_far_end) last_change = now();
      pending = tb_outstanding(DOWNSTREAM);
      wait_us(2);
    end
    for (int index = first_index; index < tb_dn_packets(); index++)
      if (tb_dn_packet_state(index) >= 0 && tb_dn_packet_state(index) < DN_SENT) begin
        fail($sformatf("%s: packet %0d still waits at the traffic manager", what, index));
        break;
      end

    for (int index = first_index; index < tb_dn_packets(); index++) begin
      int fate, channel, next;
      longint opened;
      if (tb_dn_packet_state(index) != DN_SENT) continue;
      lost++;
      fate = tb_rt_deframer_fate(index);
      opened = tb_rt_deframer_opened(index);
      channel = tb_dn_packet_channel(index);
      if (fate != FATE_ERROR) begin
        if (fate == FATE_NEVER) fate_text = "never left the deframer";
        else if (fate == FATE_OPEN) fate_text = "its head left the deframer and never ended";
        else fate_text = "it left the deframer whole";
        fail($sformatf("%s: packet %0d of channel %0d lost, %s", what, index, channel, fate_text));
        continue;
      end
      if (tb_rt_deframer_ended(index) < fell_at + US) begin
        own++;
        continue;
      end
      heads++;
      next = -1;
      for (int later = index + 1; later < tb_dn_packets() && next < 0; later++)
        if (tb_dn_packet_channel(later) == channel) next = later;
      if (next < 0) next_text = "was not queued";
      else if (tb_dn_packet_state(next) == DN_DELIVERED) next_text = "was delivered";
      else next_text = "was lost";
      say($sformatf("%s: head of packet %0d of channel %0d left the deframer %0.3f us after plane A fell back and ended with an error %0.3f us after it; the next packet of the channel, %0d, %s",
                    what, index, channel, real'(opened - fell_at) / 1.0e6,
                    real'(tb_rt_deframer_ended(index) - fell_at) / 1.0e6, next, next_text));
      if (next >= 0 && tb_dn_packet_state(next) != DN_DELIVERED)
        fail($sformatf("%s: packet %0d of channel %0d, the next after a head that the far end cut, was not delivered", what,
                       next, channel));
    end
    say($sformatf("%s: %0d packets lost, %0d of them ended at plane A's fallback, %0d heads ended later", what, lost,
                  own, heads));

    rt_read(0, PACKETS_ABORTED, start);
    aborted = start - aborted;
    count("OPEN_PACKET_DROPS", 0, rt_base(0) + 16'h14);
    open_drops = tb_counter_value("OPEN_PACKET_DROPS", 0) - open_drops;
    if (aborted != own + heads)
      fail($sformatf("%s: PACKETS_ABORTED of plane A rose by %0d for %0d packets ended with an error at the deframer", what,
                     aborted, own + heads));
    if (open_drops != 0)
      fail($sformatf("%s: OPEN_PACKET_DROPS of plane A rose by %0d from a far end that keeps one packet open per port", what,
                     open_drops));
    if (heads > truncated)
      fail($sformatf("%s: %0d heads were ended with an error after plane A's fallback, and the far end cut %0d packets",
                     what, heads, truncated));
    if (need_head && heads == 0)
      fail($sformatf("%s: the far end began no packet between the two fallbacks that it then cut", what));

    // back to retransmission
    if (line_first) spi_write(rt_base(0) + 16'h01, 1);
    else tb_rt_far_capable(0, 1);
    rt_wait_ready(200);
  endtask

  task automatic test_rt_fallback_open();
    rt_start(0);
    // each fallback drops the far end's window, whose bursts the harness
    // counts against the packets lost
    tb_set_option("exact_dn", 0);
    fallback_open(1'b1, 0, 1'b0, "line card first");
    fallback_open(1'b1, 20000, 1'b1, "line card first, far end holding the capable bit 20 us");
    fallback_open(1'b0, 0, 1'b0, "far end first");
    tb_dn_add(1, 2, 60, 1500);
    tb_dn_add(9, 2, 60, 1500);
    rt_account(500);
    rt_expect(0, FALLBACKS, 3, 3);
    rt_expect(1, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_move_idle, "test_rt_move_idle", test_rt_move_idle())
  `TEST_PROCESS(run_rt_fallback_open, "test_rt_fallback_open", test_rt_fallback_open())
