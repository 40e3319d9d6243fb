  // FALLBACKS AND MOVES AGAINST AN UNHEARD OR LATE FAR END

  localparam longint META_FRAME_PS = 64'd14293333;   // 128 lane words of 67 bits at 600 Mb/s
  localparam longint SPI_WRITE_PS = 64'd5600000;     // from the start of a write to its effect

  // LINE CARD PROBES
  // The last fall of retransmission on each plane, whether the plane was
  // aligned then, the last retransmit control word of plane A's transmit link
  // word stream that carries a request with a new request number, and the
  // second burst control word of a watched burst number in plane A's receive
  // link word stream, which starts its replay.
  longint   lc_fell_at [2] = '{0, 0};
  bit [1:0] lc_fell_aligned = 2'b00;
  bit [1:0] active_seen = 2'b00;
  longint   request_word_at = -1;
  bit [1:0] request_number_seen = 2'b00;
  int       watched_burst = -1;
  int       watched_starts = 0;
  longint   replay_arrived_at = -1;

  always @(posedge dut.core_clk)
    if (!dut.core_rst) begin
      for (int plane = 0; plane < 2; plane++)
        if (active_seen[plane] && !dut.retx_active[plane]) begin
          lc_fell_at[plane] = now();
          lc_fell_aligned[plane] = plane ? dut.rxb_aligned : dut.rxa_aligned;
        end
      active_seen = dut.retx_active;
      if (dut.txa_valid && dut.txa_ready && dut.txa_word[64] && dut.txa_word[63:58] == 6'b010010 &&
          dut.txa_word[46] && dut.txa_word[45:44] != request_number_seen) begin
        request_word_at = now();
        request_number_seen = dut.txa_word[45:44];
      end
      if (watched_burst >= 0 && dut.rxa_valid && dut.rxa_word[64] && dut.rxa_word[63:62] == 2'b11 &&
          int'({dut.rxa_word[39:37], dut.rxa_word[31:24]}) == watched_burst) begin
        watched_starts++;
        if (watched_starts == 2) replay_arrived_at = now();
      end
    end

  function automatic real us_between(input longint from, input longint to);
    return real'(to - from) / 1.0e6;
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now()) #(time_ps - now());
  endtask

  task automatic wait_far_fallback(input int plane, input longint limit_us, output longint fell_at);
    longint start = now();
    fell_at = 0;
    while ((tb_rt_far_state(plane) & 1) != 0 && now() - start < limit_us * US) @(posedge dut.core_clk);
    if ((tb_rt_far_state(plane) & 1) == 0) fell_at = now();
  endtask

  // FALLBACK WRITTEN WHILE THE FAR END IS UNHEARD
  // Plane A's downstream lanes carry no valid framing field from t0 until the
  // host's write of LINK_CONTROL bit 0, started 6.5 us after t0, has ended,
  // so the line card falls back while it is not aligned and hears no
  // retransmit control word. The far end keeps taking the capable bit as set
  // until after plane A has realigned. Its next diagnostic word is found from
  // the one that tells it that plane A's link is up again, and the hold is
  // released so that the far end falls back at a diagnostic word 2.5 us after
  // packet P (1,500 to 1,996 bytes) of ports 0 and 1 has been handed to it,
  // still in the retransmit format. The far end drops the rest of each P at
  // its fallback and sends packet Q of the same channel whole after its
  // fallback wait.
  //
  // Every Q must be delivered. The head of each P must leave the deframer and
  // end there with an error, PACKETS_ABORTED of plane A must count exactly
  // those heads and OPEN_PACKET_DROPS must not move.
  localparam longint UNHEARD_WRITE_PS = 64'd6500000;
  localparam longint UNHEARD_HOLD_MARGIN_PS = 64'd1500000;
  localparam longint UNHEARD_P_LEAD_PS = 64'd2500000;

  task automatic test_rt_fallback_unheard();
    int channels [2] = '{1, 9};
    longint lost_at, write_end, aligned_at, link_at, far_aim, far_fell_at, start, aborted, aborted_before;
    longint truncated;
    int open_before, open_drops, first, heads = 0;
    bit settled;
    rt_start(1);
    // the far end's dropped window holds bursts that the line card took
    tb_set_option("exact_dn", 0);
    rt_read(0, PACKETS_ABORTED, aborted_before);
    count("OPEN_PACKET_DROPS", 0, rt_base(0) + 16'h14);
    open_before = int'(tb_counter_value("OPEN_PACKET_DROPS", 0));
    truncated = far_count(0, "packets_truncated");
    tb_rt_far_hold_capable(0, 1000000);
    tb_rt_stop_numbering(0);

    // no framing on plane A's downstream lanes
    lost_at = now();
    tb_rt_lane_lost(0, RT_DOWN, -1, 1);
    wait_until(lost_at + UNHEARD_WRITE_PS);
    spi_write(rt_base(0) + 16'h01, 0);
    start = now();
    while (dut.retx_active[0] && now() - start < 5 * US) @(posedge dut.core_clk);
    write_end = now();
    tb_rt_lane_lost(0, RT_DOWN, -1, 0);
    if (lc_fell_at[0] < lost_at || dut.retx_active[0]) begin
      fail("plane A did not fall back at the write of LINK_CONTROL bit 0");
      finish_test();
    end
    say($sformatf("plane A fell back %0.2f us after its downstream lanes lost their framing, aligned %0d",
                  us_between(lost_at, lc_fell_at[0]), lc_fell_aligned[0]));
    if (lc_fell_aligned[0]) fail("stimulus: plane A was still aligned when it fell back");

    // realignment, and the far end's diagnostic word that hears it
    start = now();
    while (!dut.rxa_aligned && now() - start < 200 * US) @(posedge dut.mgmt_clk);
    if (!dut.rxa_aligned) begin
      fail("plane A not aligned again 200 us after its lanes came back");
      finish_test();
    end
    aligned_at = now();
    if (tb_tm_far_link(0)) fail("stimulus: the far end never heard plane A's link down");
    while (!tb_tm_far_link(0) && now() - aligned_at < 40 * US) @(posedge dut.mgmt_clk);
    link_at = now();
    say($sformatf("plane A realigned %0.1f us after its lanes came back, its far end heard the link up %0.2f us later",
                  us_between(write_end, aligned_at), us_between(aligned_at, link_at)));
    if ((tb_rt_far_state(0) & 1) == 0) begin
      fail("stimulus: the far end left the retransmit format before plane A realigned");
      finish_test();
    end

    // P handed over 2.5 us before the far end's fallback
    far_aim = link_at;
    while (far_aim - now() < 8 * US) far_aim += META_FRAME_PS;
    tb_rt_far_hold_capable(0, int'((far_aim - UNHEARD_HOLD_MARGIN_PS - now()) / 1000));
    wait_until(far_aim - UNHEARD_P_LEAD_PS);
    first = tb_dn_packets();
    for (int port = 0; port < 2; port++) begin
      tb_dn_add(channels[port], 1, 1500, 1996);
      tb_dn_add(channels[port], 1, 60, 1500);
    end
    wait_far_fallback(0, 40, far_fell_at);
    if (far_fell_at == 0) begin
      fail("the far end still in the retransmit format 40 us after its hold of the capable bit ended");
      finish_test();
    end
    truncated = far_count(0, "packets_truncated") - truncated;
    say($sformatf("the far end fell back %0.2f us after the diagnostic word aimed at and cut %0d packets",
                  us_between(far_aim, far_fell_at), truncated));
    if (truncated != 2) fail($sformatf("stimulus: the far end cut %0d packets at its fallback, one P of each port expected",
                                       truncated));

    // Q of each port
    start = now();
    settled = 1'b0;
    while (!settled && now() - start < 100 * US) begin
      wait_us(2);
      settled = 1'b1;
      for (int index = first; index < first + 4; index++)
        if (tb_dn_packet_state(index) < DN_SENT) settled = 1'b0;
      if (tb_dn_packet_state(first + 1) == DN_SENT || tb_dn_packet_state(first + 3) == DN_SENT) settled = 1'b0;
    end
    wait_us(5);
    for (int port = 0; port < 2; port++) begin
      int p = first + 2 * port, q = first + 2 * port + 1;
      int fate = tb_rt_deframer_fate(p);
      if (fate == FATE_ERROR) begin
        heads++;
        say($sformatf("P %0d of port %0d: head left the deframer %0.3f us after the far end's fallback and ended with an error %0.3f us after it",
                      p, port, us_between(far_fell_at, tb_rt_deframer_opened(p)),
                      us_between(far_fell_at, tb_rt_deframer_ended(p))));
      end else begin
        fail($sformatf("P %0d of port %0d: %s", p, port,
                       fate == FATE_NEVER ? "its head never left the deframer" :
                       fate == FATE_OPEN ? "its head left the deframer and never ended" : "it left the deframer whole"));
      end
      if (tb_dn_packet_state(q) != DN_DELIVERED)
        fail($sformatf("Q %0d of port %0d, sent whole in the shipping format after the far end's fallback, was not delivered (state %0d, deframer fate %0d)",
                       q, port, tb_dn_packet_state(q), tb_rt_deframer_fate(q)));
    end
    rt_read(0, PACKETS_ABORTED, aborted);
    aborted -= aborted_before;
    count("OPEN_PACKET_DROPS", 0, rt_base(0) + 16'h14);
    open_drops = int'(tb_counter_value("OPEN_PACKET_DROPS", 0)) - open_before;
    if (aborted != heads)
      fail($sformatf("PACKETS_ABORTED of plane A rose by %0d for %0d heads of P ended with an error", aborted, heads));
    if (open_drops != 0) fail($sformatf("OPEN_PACKET_DROPS of plane A rose by %0d", open_drops));

    // back to retransmission
    spi_write(rt_base(0) + 16'h01, 1);
    rt_wait_ready(300);
    tb_dn_add(1, 3, 60, 1500);
    tb_dn_add(9, 3, 60, 1500);
    rt_account(500);
    rt_expect(0, FALLBACKS, 1, 1);
    rt_expect(1, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  // FALLBACK BEFORE A REPLAY ARRIVES
  // Plane A carries a backlog of 60- to 100-byte packets to ports 0 and 1.
  // The first data word of one downstream burst is corrupted, so the line
  // card counts a CRC24 error and requests a replay. LINK_CONTROL bit 0 of
  // plane A is forced low 0.5 to 2.8 us (from the seed) after the request
  // entered plane A's link word stream, and then written 0, so the line card
  // falls back before the replay can arrive. The far end still runs the
  // retransmit format until its next diagnostic word, hears the request and
  // replays. Retransmission is restored after each of four such fallbacks.
  //
  // No packet may be delivered twice or out of its channel's order, and every
  // lost packet whose SOP burst was accepted must be counted (the scoreboard's
  // checks). The replay of each corrupted burst must reach the lane tap after
  // the line card's fallback, or the trial did not make the case.
  localparam int REPLAY_FALLBACKS = 4;

  task automatic test_rt_fallback_replay();
    int channels [4] = '{2, 5, 10, 13};
    rt_start(1);
    tb_set_option("exact_dn", 0);
    for (int trial = 1; trial <= REPLAY_FALLBACKS; trial++) begin
      longint offset, hit_at, request_at, forced_at, far_fell_at, replay_at, start;
      int burst, rule;
      offset = 500000 + longint'(tb_random(2300001));
      for (int i = 0; i < 4; i++) tb_dn_add(channels[i], 30, 60, 100);
      wait_us(4);

      // one corrupted burst and the request it makes
      burst = (tb_rt_next_new(0, RT_DOWN) + 2) % 2048;
      watched_starts = 0;
      replay_arrived_at = -1;
      watched_burst = burst;
      rule = rule_data(0, RT_DOWN, burst, 0);
      rt_wait_hits(rule, 1, 50, $sformatf("trial %0d: first data word of burst %0d", trial, burst));
      hit_at = tb_rt_rule_time(rule);
      start = now();
      while (request_word_at <= hit_at && now() - start < 10 * US) @(posedge dut.core_clk);
      if (request_word_at <= hit_at) begin
        fail($sformatf("trial %0d: plane A sent no new request within 10 us of the corrupted burst %0d", trial, burst));
        finish_test();
      end
      request_at = request_word_at;

      // the fallback, while the replay is on its way
      wait_until(request_at + offset);
      forced_at = now();
      force dut.link_a.link_control = 1'b0;
      // the far end's first burst in the shipping format leaves 540 cycles
      // after its fallback, and the taps stop checking numbers before it
      fork
        spi_write(rt_base(0) + 16'h01, 0);
        begin
          wait_far_fallback(0, 40, far_fell_at);
          tb_rt_stop_numbering(0);
        end
      join
      release dut.link_a.link_control;
      if (far_fell_at == 0) begin
        fail($sformatf("trial %0d: the far end still in the retransmit format 40 us after plane A fell back", trial));
        finish_test();
      end
      replay_at = tb_rt_replay_time(0, RT_DOWN, burst, hit_at);
      watched_burst = -1;
      say($sformatf("trial %0d: burst %0d corrupted at %0.3f us, request sent %0.3f us later; plane A fell back %0.3f us after the request (aim %0.3f), the replay passed the tap %0.3f us and reached the link core %0.3f us after the request, far end fell back %0.3f us after it",
                    trial, burst, real'(hit_at) / 1.0e6, us_between(hit_at, request_at),
                    us_between(request_at, lc_fell_at[0]), real'(offset) / 1.0e6, us_between(request_at, replay_at),
                    us_between(request_at, replay_arrived_at), us_between(request_at, far_fell_at)));
      if (lc_fell_at[0] < forced_at) fail($sformatf("trial %0d: plane A did not fall back when LINK_CONTROL bit 0 went low",
                                                     trial));
      if (replay_at < 0 || replay_arrived_at < 0)
        fail($sformatf("stimulus, trial %0d: the far end did not replay burst %0d before its fallback", trial, burst));
      else if (replay_arrived_at <= lc_fell_at[0])
        fail($sformatf("stimulus, trial %0d: the replay of burst %0d reached plane A's link core before plane A fell back",
                       trial, burst));

      // the cut and the far end's wait pass, then retransmission returns
      wait_us(20);
      spi_write(rt_base(0) + 16'h01, 1);
      rt_wait_ready(200);
    end
    for (int i = 0; i < 4; i++) tb_dn_add(channels[i], 2, 60, 1500);
    rt_account(1000);
    rt_expect(0, FALLBACKS, REPLAY_FALLBACKS, REPLAY_FALLBACKS);
    rt_expect(1, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  // MOVE DURING THE FAR END'S FALLBACK WAIT
  // Port 0 has a backlog of 60- to 200-byte packets, one burst each, on
  // plane A. Plane A's far end stops advertising the capable bit and falls
  // back at its next burst boundary, with three bursts of port 0 granted
  // under XON, which it holds through its fallback wait and sends first when
  // the wait ends, 540 cycles after the line card's last retransmit control
  // word reaches it (the link model's held grants). MOVE_COMMAND, whose write
  // lands about 1 us after the far end's fallback, moves port 0 to plane B,
  // and its XOFF reaches the far end after the grants. The line card falls
  // back at the far end's next diagnostic word, up to about 16.7 us later,
  // as the seed places the far end's fallback in the diagnostic words' period.
  //
  // No packet may be lost: the held bursts must reach plane A before port 0
  // flips, WRONG_PLANE_DROPS of both planes must not move, every packet must
  // be delivered and the move must complete.
  localparam longint HOLD_MOVE_LEAD_PS = 64'd1200000;   // far end's fallback before the move lands
  localparam longint HOLD_BACKLOG_LEAD_PS = 64'd1500000;

  import "DPI-C" function longint tb_rt_far_held_sent(input int plane);

  task automatic test_rt_move_fallback_hold();
    int channels [3] = '{6, 3, 1};
    longint written_at, far_fell_at, start, held, last_sop;
    int first, last, lost = 0, value;
    int wrong_before [2];
    rt_start();
    tb_set_option("no_loss", 1);
    // the far end's dropped window holds bursts that the line card took
    tb_set_option("exact_dn", 0);
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      wrong_before[plane] = int'(tb_counter_value("WRONG_PLANE_DROPS", plane));
    end
    // a channel must queue three bursts at the far end for three grants
    tb_feeder_limit(4);
    held = tb_rt_far_held_sent(0);

    // the far end's fallback, then the move, at a point of the diagnostic
    // words' period drawn from the seed
    #(longint'(tb_random(14294)) * 1000);
    move_started_at[0] = 0;
    flipped_at[0] = 0;
    far_fell_at = 0;
    first = tb_dn_packets();
    written_at = now();
    fork
      spi_write(16'h1001, 32'h11);
      begin
        wait_until(written_at + SPI_WRITE_PS - HOLD_MOVE_LEAD_PS - HOLD_BACKLOG_LEAD_PS);
        foreach (channels[i]) tb_dn_add(channels[i], 12, 60, 200);
        wait_until(written_at + SPI_WRITE_PS - HOLD_MOVE_LEAD_PS);
        tb_rt_far_capable(0, 0);
        wait_far_fallback(0, 20, far_fell_at);
      end
    join
    last = tb_dn_packets();
    if (far_fell_at == 0) begin
      fail("the far end still in the retransmit format 20 us after it stopped advertising");
      finish_test();
    end
    start = now();
    while (move_started_at[0] == 0 && now() - start < 2 * US) @(posedge dut.core_clk);
    say($sformatf("the far end fell back at %0.3f us, the move of port 0 started %0.3f us later",
                  real'(far_fell_at) / 1.0e6, us_between(far_fell_at, move_started_at[0])));
    if (move_started_at[0] < far_fell_at + 300000 || move_started_at[0] > far_fell_at + 2 * US)
      fail("stimulus: the move did not start 0.3 to 2 us after the far end's fallback");

    // the line card's fallback and the end of the move
    value = 0;
    while (now() - start < 300 * US) begin
      reg_read(16'h1002, value);
      if (value[0] || value[4] || value[8] || value[12]) break;
    end
    // the held bursts leave when the far end's wait ends
    start = now();
    while ((tb_rt_far_state(0) & 32) != 0 && now() - start < 100 * US) @(posedge dut.mgmt_clk);
    wait_us(3);
    held = tb_rt_far_held_sent(0) - held;
    last_sop = 0;
    foreach (channels[i])
      if (tb_rt_last_sop(0, RT_DOWN, channels[i]) > last_sop) last_sop = tb_rt_last_sop(0, RT_DOWN, channels[i]);
    say($sformatf("plane A fell back %0.3f us after its far end; the far end sent %0d held bursts under XOFF, the last packet of port 0 passed plane A's tap %0.3f us after the move started, port 0 flipped %0.3f us after it; MOVE_STATUS %08x",
                  us_between(far_fell_at, lc_fell_at[0]), held, us_between(move_started_at[0], last_sop),
                  us_between(move_started_at[0], flipped_at[0]), value));
    if (lc_fell_at[0] < far_fell_at) fail("plane A did not fall back after its far end stopped advertising");
    if (flipped_at[0] != 0 && last_sop > flipped_at[0])
      fail($sformatf("port 0 flipped %0.3f us before the last packet that its far end held reached plane A's tap",
                     us_between(flipped_at[0], last_sop)));
    if (held != 3) fail($sformatf("stimulus: the far end sent %0d bursts held through its fallback wait under XOFF, 3 expected",
                                  held));
    if (value[15:0] != 16'h0001) fail($sformatf("the move of port 0 ended with MOVE_STATUS %08x", value));
    reg_read(16'h1000, value);
    if (!value[0]) fail($sformatf("PORT_PLANE %08x after the move of port 0", value));

    // every packet of the backlog, and no drop at SOP
    start = now();
    do begin
      wait_us(5);
      lost = 0;
      for (int index = first; index < last; index++)
        if (tb_dn_packet_state(index) != DN_DELIVERED) lost++;
    end while (lost > 0 && now() - start < 200 * US);
    if (lost > 0) fail($sformatf("%0d of the %0d packets of port 0's backlog were not delivered", lost, last - first));
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != wrong_before[plane])
        fail($sformatf("WRONG_PLANE_DROPS of plane %s rose by %0d", plane ? "B" : "A",
                       tb_counter_value("WRONG_PLANE_DROPS", plane) - wrong_before[plane]));
    end

    // back to retransmission
    tb_rt_far_capable(0, 1);
    rt_wait_ready(300);
    tb_dn_add(3, 2, 60, 1500);
    tb_dn_add(9, 2, 60, 1500);
    rt_account(500);
    rt_expect(0, FALLBACKS, 1, 1);
    rt_expect(1, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  // MOVE WHOSE REQUEST THE FAR END DOES NOT HEAR
  // With no other downstream traffic, the far end sends one 100-byte packet
  // of port 0 on plane A whose first data word is corrupted, so the line card
  // requests a replay. For the next 40 us every word that the far end receives
  // from the line card has a bit flipped, so it hears neither the request nor
  // its renewals. MOVE_COMMAND moves port 0 to plane B 5 to 15 us (from the
  // seed) after the damaged burst. After the 40 us the far end hears a renewal
  // and replays.
  //
  // The packet must be delivered on port 0, WRONG_PLANE_DROPS of both planes
  // must not move and the move must complete.
  localparam longint DEAF_PS = 64'd40000000;

  task automatic test_rt_move_unheard_request();
    longint hit_at, move_aim, deaf_end, replay_at, honoured, start;
    int burst, data_rule, deaf_control, deaf_data, packet, value;
    int wrong_before [2];
    rt_start();
    tb_set_option("no_loss", 1);
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      wrong_before[plane] = int'(tb_counter_value("WRONG_PLANE_DROPS", plane));
    end

    // the damaged burst, and from it a far end that hears nothing
    burst = tb_rt_next_new(0, RT_DOWN);
    data_rule = rule_data(0, RT_DOWN, burst, 0);
    deaf_control = tb_rt_rule(0, RT_UP, RT_CONTROL, 0, 0, -1, -1, RT_CORRUPT, 0, -1, now(), -1, 0, data_rule);
    deaf_data = tb_rt_rule(0, RT_UP, RT_DATA, 0, 0, -1, -1, RT_CORRUPT, 0, -1, now(), -1, 0, data_rule);
    packet = tb_dn_packets();
    tb_dn_add(0, 1, 100, 100);
    rt_wait_hits(data_rule, 1, 50, "first data word of the packet of port 0");
    hit_at = tb_rt_rule_time(data_rule);
    honoured = far_count(0, "requests_honoured");

    // the move, landing 5.5 to 14.5 us after the damaged burst
    move_aim = hit_at + 5500000 + longint'(tb_random(9000001));
    move_started_at[0] = 0;
    flipped_at[0] = 0;
    wait_until(move_aim - SPI_WRITE_PS);
    spi_write(16'h1001, 32'h11);
    start = now();
    while (move_started_at[0] == 0 && now() - start < 2 * US) @(posedge dut.core_clk);
    say($sformatf("burst %0d damaged at %0.3f us, the move of port 0 started %0.3f us later (aim %0.3f)", burst,
                  real'(hit_at) / 1.0e6, us_between(hit_at, move_started_at[0]), us_between(hit_at, move_aim)));
    if (move_started_at[0] < hit_at + 5 * US || move_started_at[0] > hit_at + 15 * US)
      fail("stimulus: the move did not start 5 to 15 us after the damaged burst");

    // the far end hears again after 40 us
    wait_until(hit_at + DEAF_PS);
    tb_rt_rule_off(deaf_control);
    tb_rt_rule_off(deaf_data);
    deaf_end = now();
    honoured = far_count(0, "requests_honoured") - honoured;
    say($sformatf("%0d words from plane A damaged in 40 us, the far end honoured %0d requests meanwhile, port 0 %s",
                  tb_rt_rule_hits(deaf_control) + tb_rt_rule_hits(deaf_data), honoured,
                  flipped_at[0] != 0 ? $sformatf("flipped %0.3f us after the move started",
                                                 us_between(move_started_at[0], flipped_at[0])) : "not moved yet"));
    if (honoured != 0) fail($sformatf("stimulus: the far end honoured %0d requests while it heard nothing", honoured));

    // the replay and the end of the move
    start = now();
    value = 0;
    while (now() - start < 300 * US) begin
      reg_read(16'h1002, value);
      if (value[0] || value[4] || value[8] || value[12]) break;
    end
    replay_at = tb_rt_replay_time(0, RT_DOWN, burst, deaf_end);
    say($sformatf("replay of burst %0d %0.3f us after the far end heard again, flip %0.3f us after the move started, MOVE_STATUS %08x",
                  burst, us_between(deaf_end, replay_at), us_between(move_started_at[0], flipped_at[0]), value));
    if (replay_at < 0) fail($sformatf("stimulus: the far end did not replay burst %0d once it heard again", burst));
    if (value[15:0] != 16'h0001) fail($sformatf("the move of port 0 ended with MOVE_STATUS %08x", value));
    reg_read(16'h1000, value);
    if (!value[0]) fail($sformatf("PORT_PLANE %08x after the move of port 0", value));
    start = now();
    while (tb_dn_packet_state(packet) != DN_DELIVERED && now() - start < 20 * US) wait_us(1);
    if (tb_dn_packet_state(packet) != DN_DELIVERED)
      fail($sformatf("the packet of port 0 whose first sending was damaged was not delivered (deframer fate %0d)",
                     tb_rt_deframer_fate(packet)));
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != wrong_before[plane])
        fail($sformatf("WRONG_PLANE_DROPS of plane %s rose by %0d", plane ? "B" : "A",
                       tb_counter_value("WRONG_PLANE_DROPS", plane) - wrong_before[plane]));
    end

    // port 0 on plane B
    tb_dn_add(0, 2, 60, 1500);
    rt_account(500);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_fallback_unheard, "test_rt_fallback_unheard", test_rt_fallback_unheard())
  `TEST_PROCESS(run_rt_fallback_replay, "test_rt_fallback_replay", test_rt_fallback_replay())
  `TEST_PROCESS(run_rt_move_fallback_hold, "test_rt_move_fallback_hold", test_rt_move_fallback_hold())
  `TEST_PROCESS(run_rt_move_unheard_request, "test_rt_move_unheard_request", test_rt_move_unheard_request())
