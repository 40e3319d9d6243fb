  // MOVES BACK THAT THE REPLAY WATCH OR THE FAR END'S WAIT MUST HOLD

  import "DPI-C" function int tb_rt_far_xon(input int plane);

  localparam int RT_REPLAY_START = 4;   // rule kind: the burst control word that opens a replay

  // PLANE B ALIGNMENT PROBE
  longint rxb_fell_at = -1;
  longint rxb_rose_at = -1;
  bit     rxb_was_aligned = 1'b0;

  always @(posedge dut.core_clk)
    if (!dut.core_rst) begin
      if (rxb_was_aligned && !dut.rxb_aligned) rxb_fell_at = now();
      if (!rxb_was_aligned && dut.rxb_aligned) rxb_rose_at = now();
      rxb_was_aligned = dut.rxb_aligned;
    end

  // SHARED STEPS
  // String arguments keep a choice between two texts from being padded to
  // the longer one, as a choice between two literals is
  function automatic string watch_text(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  longint watch_wrong_before [2];

  task automatic watch_wrong_baseline();
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      watch_wrong_before[plane] = tb_counter_value("WRONG_PLANE_DROPS", plane);
    end
  endtask

  task automatic watch_wrong_check();
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, rt_base(plane) + 16'h15);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != watch_wrong_before[plane])
        fail($sformatf("WRONG_PLANE_DROPS of plane %s rose by %0d", plane ? "B" : "A",
                       tb_counter_value("WRONG_PLANE_DROPS", plane) - watch_wrong_before[plane]));
    end
  endtask

  // MOVE_STATUS clears on read, so the bits of every read are kept
  task automatic watch_move_end(input int port, input longint limit_us, output int status);
    longint start = now();
    int value;
    status = 0;
    while (now() - start < limit_us * US) begin
      reg_read(MOVE_STATUS, value);
      status |= value;
      if (status[port] || status[4 + port] || status[8 + port] || status[12 + port]) break;
    end
  endtask

  // A move that completes puts the port on the other plane, and one that is
  // abandoned leaves it where it was. Either loses nothing, and anything else
  // is a failure.
  task automatic watch_move_outcome(input int port, input int to, input int status, output bit completed);
    int value;
    completed = 1'b0;
    if (status[15:0] == 16'(1 << port)) completed = 1'b1;
    else if (status[15:0] != 16'(1 << (8 + port)))
      fail($sformatf("the move of port %0d ended with MOVE_STATUS %08x, completed or abandoned expected", port,
                     status));
    say($sformatf("the move of port %0d %s (MOVE_STATUS %08x)", port,
                  watch_text(completed, "completed", watch_text(status[8 + port], "was abandoned", "did not end")), status));
    reg_read(16'h1000, value);
    if (value[port] != (completed ? to[0] : ~to[0]))
      fail($sformatf("PORT_PLANE %08x after the move of port %0d %s", value, port,
                     watch_text(completed, "completed", "ended without completing")));
  endtask

  task automatic watch_delivered(input int first, input int last, input longint limit_us, input string what);
    longint start = now();
    int lost;
    do begin
      wait_us(2);
      lost = 0;
      for (int index = first; index < last; index++)
        if (tb_dn_packet_state(index) != DN_DELIVERED) lost++;
    end while (lost > 0 && now() - start < limit_us * US);
    if (lost > 0) fail($sformatf("%0d of the %0d packets of %s were not delivered", lost, last - first, what));
  endtask

  // MOVE OVER A FAR END'S WAIT PROLONGED BY ITS OWN LOSS OF ALIGNMENT
  // Plane B runs retransmission and port 3 is idle on it. Plane B's far end
  // stops advertising the capable bit and falls back, and three one-burst
  // packets of port 3 reach it at once, which it grants under XON and holds
  // through its fallback wait. The write of MOVE_COMMAND that moves port 3
  // to plane A ends about 1 us after that fallback. Once the far end hears
  // the XOFF for port 3, the lanes that it receives from the line card carry
  // no valid framing field for 38 us, so it loses word lock and alignment
  // and its quiet count starts again only at its realignment. Its wait, and
  // with it the held bursts, end 540 cycles after that, long after the line
  // card's own fallback wait and skid time.
  //
  // No packet may be lost: the held bursts must reach plane B before port 3
  // flips, or the move must be abandoned. WRONG_PLANE_DROPS of both planes
  // must not move.
  localparam longint REALIGN_MOVE_LEAD_PS = 64'd1000000;  // far end's fallback before the write ends
  localparam longint REALIGN_OUTAGE_PS = 64'd38000000;
  localparam longint FALLBACK_TAKE_PS = 64'd16700000;     // line card's fallback after the far end's

  task automatic test_rt_move_far_realign();
    int channel = 24 + tb_random(8);
    longint written_at, far_fell_at, xoff_at, lost_at, back_at, far_lost_at, far_aligned_at, wait_end, start;
    longint last_sop;
    int first, status, held;
    bit completed;
    rt_start();
    tb_set_option("no_loss", 1);
    watch_wrong_baseline();
    // three grants of one channel need three packets at the far end
    tb_feeder_limit(4);
    held = int'(tb_rt_far_held_sent(1));

    // the far end's fallback and the move, at a point of the diagnostic
    // words' period drawn from the seed
    #(longint'(tb_random(14294)) * 1000);
    move_started_at[3] = 0;
    flipped_at[3] = 0;
    first = tb_dn_packets();
    written_at = now();
    far_fell_at = 0;
    fork
      spi_write(MOVE_COMMAND, 32'h08);
      begin
        wait_until(written_at + SPI_WRITE_PS - REALIGN_MOVE_LEAD_PS);
        tb_rt_far_capable(1, 0);
        wait_far_fallback(1, 20, far_fell_at);
        tb_dn_add(channel, 3, 60, 200);
      end
    join
    if (far_fell_at == 0) begin
      fail("plane B's far end still in the retransmit format 20 us after it stopped advertising");
      finish_test();
    end

    // the far end hears the XOFF, then loses its lanes
    start = now();
    while (((tb_rt_far_xon(1) >> 24) & 8'hFF) != 0 && now() - start < 10 * US) @(posedge dut.core_clk);
    xoff_at = now();
    say($sformatf("plane B's far end fell back at %0.3f us, the move of port 3 started %0.3f us later, the far end heard its XOFF %0.3f us after its fallback",
                  real'(far_fell_at) / 1.0e6, us_between(far_fell_at, move_started_at[3]),
                  us_between(far_fell_at, xoff_at)));
    if (((tb_rt_far_xon(1) >> 24) & 8'hFF) != 0) fail("stimulus: plane B's far end never heard XOFF for port 3");
    if (move_started_at[3] < far_fell_at || move_started_at[3] > far_fell_at + 2 * US)
      fail("stimulus: the move did not start within 2 us after the far end's fallback");
    for (int index = first; index < first + 3; index++)
      if (tb_dn_packet_state(index) != 1)
        fail($sformatf("stimulus: packet %0d of channel %0d not held at the far end when it heard the XOFF (state %0d)",
                       index, channel, tb_dn_packet_state(index)));
    lost_at = now();
    tb_rt_lane_lost(1, RT_UP, -1, 1);
    far_lost_at = 0;
    while (now() - lost_at < REALIGN_OUTAGE_PS) begin
      @(posedge dut.core_clk);
      if (far_lost_at == 0 && !tb_tm_aligned(1)) far_lost_at = now();
    end
    tb_rt_lane_lost(1, RT_UP, -1, 0);
    back_at = now();
    if (far_lost_at == 0) fail("stimulus: plane B's far end stayed aligned without framing on its lanes");
    if ((tb_rt_far_state(1) & 32) == 0) fail("stimulus: plane B's far end left its fallback wait during the outage");

    // realignment and the end of the far end's wait
    far_aligned_at = 0;
    wait_end = 0;
    start = now();
    while (wait_end == 0 && now() - start < 80 * US) begin
      @(posedge dut.core_clk);
      if (far_aligned_at == 0 && tb_tm_aligned(1)) far_aligned_at = now();
      if ((tb_rt_far_state(1) & 32) == 0) wait_end = now();
    end
    say($sformatf("plane B fell back %0.3f us after its far end; the far end lost alignment %0.3f us after its lanes, realigned %0.3f us after they came back, and ended its wait %0.3f us after its realignment (%0.3f us after its fallback)",
                  us_between(far_fell_at, lc_fell_at[1]), us_between(lost_at, far_lost_at),
                  us_between(back_at, far_aligned_at), us_between(far_aligned_at, wait_end),
                  us_between(far_fell_at, wait_end)));
    if (lc_fell_at[1] < far_fell_at || lc_fell_at[1] > far_fell_at + FALLBACK_TAKE_PS)
      fail($sformatf("plane B fell back %0.3f us after its far end, more than 16.7 us", us_between(far_fell_at, lc_fell_at[1])));
    if (far_aligned_at == 0 || wait_end == 0) begin
      fail("stimulus: plane B's far end not realigned, or still in its fallback wait, 80 us after its lanes came back");
      finish_test();
    end
    if (wait_end < far_aligned_at + 5900000)
      fail("stimulus: plane B's far end ended its wait less than 540 cycles after its realignment");

    // the move ends, and the held bursts leave after the wait
    watch_move_end(3, 1200, status);
    wait_until(wait_end + 3 * US);
    held = int'(tb_rt_far_held_sent(1)) - held;
    last_sop = tb_rt_last_sop(1, RT_DOWN, channel);
    say($sformatf("the far end sent %0d held bursts under XOFF, the last reached plane B's tap %0.3f us after its wait ended; port 3 %s %0.3f us after the move started",
                  held, us_between(wait_end, last_sop), watch_text(flipped_at[3] != 0, "flipped", "still on plane B"),
                  us_between(move_started_at[3], flipped_at[3] != 0 ? flipped_at[3] : now())));
    if (held != 3) fail($sformatf("stimulus: the far end sent %0d held bursts under XOFF, 3 expected", held));
    watch_move_outcome(3, 0, status, completed);
    if (completed && last_sop > flipped_at[3])
      fail($sformatf("port 3 flipped %0.3f us before the last packet that plane B's far end held reached plane B's tap",
                     us_between(flipped_at[3], last_sop)));
    watch_delivered(first, first + 3, 40, "port 3 held at plane B's far end");
    watch_wrong_check();

    // back to retransmission
    tb_rt_far_capable(1, 1);
    rt_wait_ready(300);
    tb_dn_add(channel, 2, 60, 1500);
    tb_dn_add(17, 2, 60, 1500);
    rt_account(500);
    rt_expect(1, FALLBACKS, 1, 1);
    rt_expect(0, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  // MOVE WHILE A BURST LOST IN A LOSS OF ALIGNMENT WAITS FOR ITS REPLAY
  // Plane B runs retransmission and port 2 has no downstream traffic. The
  // sync word of one lane of plane B's downstream direction is damaged in
  // every meta-frame, so the line card loses that lane's meta-frame lock and
  // the link's alignment. 9.6 us later the far end sends one 100-byte packet
  // of port 2 (burst E), which is lost, and from then on for 67.9 us every
  // word that the far end receives from the line card has a bit flipped, as
  // on a marginal upstream direction. The sync words are sent intact again
  // at once. The write of MOVE_COMMAND that moves port 2 to plane A ends
  // 5.7 us after burst E. The line card realigns and requests a replay from
  // E, and the far end hears that request, or a renewal of it, only after
  // the 67.9 us, and then replays E.
  //
  // The packet must be delivered on port 2, so the move must complete after
  // it or be abandoned. WRONG_PLANE_DROPS of both planes must not move.
  localparam longint UNSEEN_BURST_DELAY_PS = 64'd9600000;   // burst E after the loss of alignment
  localparam longint UNSEEN_DEAF_PS = 64'd67900000;
  localparam longint UNSEEN_WRITE_END_PS = 64'd5700000;     // end of the move's write after burst E

  task automatic test_rt_move_unseen_burst();
    int lane = tb_random(8);
    int channel = 16 + tb_random(8);
    longint damaged_at, burst_at, sent_at, deaf_end, request_at, replay_at, start, honoured;
    int burst, deaf_control, deaf_data, packet, status;
    bit completed;
    rt_start();
    tb_set_option("no_loss", 1);
    watch_wrong_baseline();

    // damaged sync words until plane B loses alignment
    damaged_at = now();
    rxb_fell_at = -1;
    rxb_rose_at = -1;
    tb_tm_inject_sync(1, lane, 100);
    while (rxb_fell_at < 0 && now() - damaged_at < 100 * US) @(posedge dut.core_clk);
    if (rxb_fell_at < 0) begin
      fail($sformatf("plane B still aligned 100 us after the sync words of lane %0d were first damaged", lane));
      finish_test();
    end
    say($sformatf("sync words of plane B's downstream lane %0d damaged from %0.3f us, plane B lost alignment %0.3f us later after %0d damaged words",
                  lane, real'(damaged_at) / 1.0e6, us_between(damaged_at, rxb_fell_at), tb_tm_injected(1, lane, 2, -1)));

    // burst E, and a far end that hears nothing
    wait_until(rxb_fell_at + UNSEEN_BURST_DELAY_PS);
    burst = tb_rt_next_new(1, RT_DOWN);
    burst_at = now();
    deaf_end = burst_at + UNSEEN_DEAF_PS;
    deaf_control = tb_rt_rule(1, RT_UP, RT_CONTROL, 0, 0, -1, -1, RT_CORRUPT, 0, -1, burst_at, deaf_end, 0, -1);
    deaf_data = tb_rt_rule(1, RT_UP, RT_DATA, 0, 0, -1, -1, RT_CORRUPT, 0, -1, burst_at, deaf_end, 0, -1);
    honoured = far_count(1, "requests_honoured");
    packet = tb_dn_packets();
    tb_dn_add(channel, 1, 100, 100);
    move_started_at[2] = 0;
    flipped_at[2] = 0;
    wait_until(burst_at + UNSEEN_WRITE_END_PS - SPI_WRITE_PS);
    tb_tm_inject_sync(1, lane, 0);
    spi_write(MOVE_COMMAND, 32'h04);

    // realignment, then the far end hears again
    while (rxb_rose_at < 0 && now() - burst_at < 60 * US) @(posedge dut.core_clk);
    sent_at = tb_rt_last_sop(1, RT_DOWN, channel);
    say($sformatf("burst %0d of channel %0d passed plane B's tap %0.3f us after the loss of alignment, the move of port 2 started %0.3f us after it, plane B realigned %0.3f us after it",
                  burst, channel, us_between(rxb_fell_at, sent_at), us_between(sent_at, move_started_at[2]),
                  us_between(sent_at, rxb_rose_at)));
    if (rxb_rose_at < 0) begin
      fail("plane B not realigned 60 us after its sync words were sent intact again");
      finish_test();
    end
    if (sent_at <= rxb_fell_at || sent_at >= rxb_rose_at)
      fail($sformatf("stimulus: burst %0d did not reach plane B while it was not aligned", burst));
    if (move_started_at[2] == 0 || move_started_at[2] > rxb_rose_at)
      fail("stimulus: the move of port 2 did not start before plane B realigned");
    wait_until(deaf_end);
    tb_rt_rule_off(deaf_control);
    tb_rt_rule_off(deaf_data);
    request_at = tb_rt_find(1, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                            RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, burst), rxb_rose_at);
    say($sformatf("plane B requested burst %0d %0.3f us after its realignment", burst, us_between(rxb_rose_at, request_at)));
    if (request_at < 0 || request_at > deaf_end)
      fail($sformatf("stimulus: plane B sent no request for burst %0d in the outage of its far end's receive direction",
                     burst));

    // the replay of burst E
    honoured = far_count(1, "requests_honoured") - honoured;
    say($sformatf("%0d words from plane B damaged in %0.1f us, the far end honoured %0d requests meanwhile, port 2 %s",
                  tb_rt_rule_hits(deaf_control) + tb_rt_rule_hits(deaf_data), real'(UNSEEN_DEAF_PS) / 1.0e6, honoured,
                  flipped_at[2] != 0 ? $sformatf("flipped %0.3f us after the move started",
                                                 us_between(move_started_at[2], flipped_at[2])) : "not moved yet"));
    if (honoured != 0) fail($sformatf("stimulus: the far end honoured %0d requests while it heard nothing", honoured));
    watch_move_end(2, 1200, status);
    replay_at = tb_rt_replay_time(1, RT_DOWN, burst, deaf_end);
    say($sformatf("replay of burst %0d %0.3f us after the far end heard again, port 2 %s %0.3f us after the move started",
                  burst, us_between(deaf_end, replay_at), watch_text(flipped_at[2] != 0, "flipped", "still on plane B"),
                  us_between(move_started_at[2], flipped_at[2] != 0 ? flipped_at[2] : now())));
    if (replay_at < 0) fail($sformatf("stimulus: the far end did not replay burst %0d once it heard again", burst));
    watch_move_outcome(2, 0, status, completed);
    watch_delivered(packet, packet + 1, 30, "port 2 lost while plane B was not aligned");
    watch_wrong_check();

    tb_dn_add(channel, 2, 60, 1500);
    tb_up_add(2, 2, 60, 1500, GOOD, -1);
    rt_account(500);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // IDLE MOVE AFTER A DAMAGED DUPLICATE
  // Plane A runs retransmission and port 0 has no downstream traffic. One
  // damaged idle control word leaves the line card's request outstanding,
  // so it renews the request every 8.04 us, and the far end answers each
  // renewal with an empty replay. The far end's answers give the renewals'
  // period, and it sends one 100-byte packet of port 0 (burst E) so that E
  // leaves it about 1 us before the next renewal arrives. The line card has
  // sent that renewal already and accepts E. The far end replays E for the
  // renewal, and the replay's opening control word arrives with a flipped
  // bit and its data words behind it. The line card counts the CRC24 error
  // and requests from E + 1, which the far end answers with an empty replay,
  // and no other downstream burst follows. 20 us later MOVE_COMMAND moves
  // port 0 to plane B.
  //
  // Nothing is owed to the line card, so the move must complete as on any
  // idle link, within the upstream drain, the answer time and the skid time
  // (224 + 704 + 682 core_clk cycles) and the wait for the far end's next
  // retransmit control word (1.48 us), and no sooner than the skid time.
  localparam longint DUPLICATE_LEAD_PS = 64'd1000000;     // burst E before the renewal reaches the far end
  localparam int     DUPLICATE_TRIALS = 6;
  localparam int     DUPLICATE_MOVE_CYCLES = 224 + 704 + SKID_CYCLES;
  localparam longint DUPLICATE_WORD_PS = 64'd1480000;     // far end's next retransmit control word
  localparam longint DUPLICATE_MOVE_DELAY_PS = 64'd20000000;

  task automatic watch_honoured(input int plane, input longint limit_us, output longint honoured_at);
    longint start = now();
    longint honoured = far_count(plane, "requests_honoured");
    honoured_at = -1;
    while (far_count(plane, "requests_honoured") == honoured && now() - start < limit_us * US) @(posedge dut.core_clk);
    if (far_count(plane, "requests_honoured") != honoured) honoured_at = now();
  endtask

  task automatic test_rt_move_damaged_duplicate();
    int channel = tb_random(8);
    longint send_delay = 64'd550000;
    longint answer [2], renewal_at, period, queued_at, sent_at, replay_at, request_at, limit_ps, start;
    int burst, rule, replay_rule, packet, status, idle_words = 0, trial;
    bit made = 1'b0;
    longint crc_before, crc_errors, replays, empty_replays;
    real cycles;
    rt_start();
    tb_set_option("no_loss", 1);
    watch_wrong_baseline();
    rt_read(0, CRC24_ERRORS, crc_before);

    for (trial = 1; trial <= DUPLICATE_TRIALS && !made; trial++) begin
      // a request left outstanding on an idle link
      rule = rule_idle(0, RT_DOWN, RT_CORRUPT, 0);
      rt_wait_hits(rule, 1, 20, $sformatf("trial %0d: downstream idle control word of plane A", trial));
      idle_words++;
      watch_honoured(0, 10, answer[0]);
      watch_honoured(0, 12, answer[1]);
      if (answer[0] < 0 || answer[1] < 0) begin
        fail($sformatf("trial %0d: the far end answered no renewal of plane A's request within 12 us", trial));
        finish_test();
      end
      period = answer[1] - answer[0];

      // burst E, timed from the far end's answers
      burst = tb_rt_next_new(0, RT_DOWN);
      replay_rule = tb_rt_rule(0, RT_DOWN, RT_REPLAY_START, 0, 0, burst, -1, RT_CORRUPT, 0, 1, now(), -1, 0, -1);
      wait_until(answer[1] + period - DUPLICATE_LEAD_PS - send_delay);
      queued_at = now();
      packet = tb_dn_direct(0, channel, 100, now());
      start = now();
      while (tb_rt_last_sop(0, RT_DOWN, channel) <= queued_at && now() - start < 5 * US) @(posedge dut.core_clk);
      sent_at = tb_rt_last_sop(0, RT_DOWN, channel);
      send_delay = sent_at - queued_at;
      replays = far_count(0, "tx_replays");
      empty_replays = far_count(0, "tx_empty_replays");
      watch_honoured(0, 12, renewal_at);
      wait_us(6);
      made = tb_rt_rule_hits(replay_rule) == 1;
      replays = far_count(0, "tx_replays") - replays;
      empty_replays = far_count(0, "tx_empty_replays") - empty_replays;
      say($sformatf("trial %0d: renewals answered %0.3f us apart, burst %0d passed the tap %0.3f us before the far end took the next renewal at %0.3f us, its replay %s; the far end then made %0d replays and %0d empty replays",
                    trial, us_between(answer[0], answer[1]), burst, us_between(sent_at, renewal_at),
                    real'(renewal_at) / 1.0e6, watch_text(made, "damaged", "never came"), replays, empty_replays));
      if (made && (replays != 1 || empty_replays != 1))
        fail($sformatf("stimulus: the far end answered the renewal and the request after the damaged replay with %0d replays and %0d empty replays, 1 and 1 expected",
                       replays, empty_replays));
      if (!made) begin
        tb_rt_rule_off(replay_rule);
        start = now();
        while (tb_dn_packet_state(packet) != DN_DELIVERED && now() - start < 20 * US) wait_us(1);
        if (tb_dn_packet_state(packet) != DN_DELIVERED)
          fail($sformatf("trial %0d: burst %0d of port 0 was not delivered", trial, burst));
        wait_us(5);
      end
    end
    trial--;
    if (!made) begin
      fail($sformatf("stimulus: no damaged replay of a burst already accepted in %0d trials", DUPLICATE_TRIALS));
      finish_test();
    end

    // the line card asks for E + 1 and the far end has nothing to resend
    // A request for E + 1 at the damaged replay shows that the line card had
    // accepted E at its first sending
    replay_at = tb_rt_rule_time(replay_rule);
    request_at = tb_rt_find(0, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                            RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, (burst + 1) % 2048), replay_at);
    say($sformatf("the damaged replay of burst %0d passed the tap %0.3f us after its first sending, plane A requested burst %0d %0.3f us later",
                  burst, us_between(sent_at, replay_at), (burst + 1) % 2048, us_between(replay_at, request_at)));
    if (request_at < 0 || request_at > replay_at + 3 * US)
      fail($sformatf("stimulus: plane A sent no request for burst %0d within 3 us of the damaged replay",
                     (burst + 1) % 2048));
    if (tb_dn_packet_state(packet) != DN_DELIVERED)
      fail($sformatf("the packet of burst %0d was not delivered (state %0d)", burst, tb_dn_packet_state(packet)));

    // the move, 20 us after the damaged replay
    wait_until(replay_at + DUPLICATE_MOVE_DELAY_PS);
    if (tb_rt_new_between(0, RT_DOWN, replay_at, -1) != 0 || tb_rt_replays_between(0, RT_DOWN, replay_at + 1, -1) != 0)
      fail("stimulus: plane A's far end sent a burst after the damaged replay");
    move_started_at[0] = 0;
    flipped_at[0] = 0;
    start = now();
    spi_write(MOVE_COMMAND, 32'h11);
    limit_ps = longint'(real'(DUPLICATE_MOVE_CYCLES) * CORE_PERIOD_PS) + DUPLICATE_WORD_PS;
    while (flipped_at[0] == 0 && (move_started_at[0] == 0 || now() - move_started_at[0] < limit_ps) &&
           now() - start < 40 * US)
      @(posedge dut.mgmt_clk);
    if (move_started_at[0] == 0) begin
      fail("the move of port 0 never started");
      finish_test();
    end
    if (flipped_at[0] == 0) begin
      fail($sformatf("port 0 not on plane B %0.3f us after its move started, the limit is %0d core_clk cycles and %0.2f us",
                     us_between(move_started_at[0], now()), DUPLICATE_MOVE_CYCLES, real'(DUPLICATE_WORD_PS) / 1.0e6));
      while (flipped_at[0] == 0 && now() - start < 160 * US) @(posedge dut.mgmt_clk);
      reg_read(MOVE_STATUS, status);
      say($sformatf("MOVE_STATUS %08x %0.1f us after the command, port 0 %s", status, us_between(start, now()),
                    watch_text(flipped_at[0] != 0, "moved", "still on plane A")));
      if (flipped_at[0] == 0) begin
        // Port 0's channels are XOFF on plane A during the move, so a burst of
        // port 1 is the one that plane A accepts to end the wait
        say("a packet of port 1 on plane A ends the wait");
        tb_dn_add(8 + channel, 1, 60, 100);
        watch_move_end(0, 100, status);
      end
    end else begin
      cycles = real'(flipped_at[0] - move_started_at[0]) / CORE_PERIOD_PS;
      tb_measure("move of port 0 after a damaged duplicate, start to flip", real'(flipped_at[0] - move_started_at[0]) / 1.0e6,
                 real'(limit_ps) / 1.0e6, "us");
      say($sformatf("the move of port 0 started %0.3f us after the command and flipped %0.0f core_clk cycles later",
                    us_between(start, move_started_at[0]), cycles));
      if (cycles < real'(SKID_CYCLES) - 1.0)
        fail($sformatf("port 0 flipped %0.0f core_clk cycles after its move started, before the skid time of %0d",
                       cycles, SKID_CYCLES));
      watch_move_end(0, 20, status);
    end
    if (status[15:0] != 16'h0001) fail($sformatf("MOVE_STATUS %08x after the move of port 0, only its completed bit expected",
                                                 status));
    reg_read(16'h1000, status);
    if (!status[0]) fail($sformatf("PORT_PLANE %08x after the move of port 0", status));
    watch_wrong_check();

    // port 0 on plane B
    tb_dn_add(channel, 2, 60, 1500);
    rt_account(500);
    rt_read(0, CRC24_ERRORS, crc_errors);
    crc_errors -= crc_before;
    if (crc_errors != idle_words + 1)
      fail($sformatf("CRC24_ERRORS of plane A rose by %0d for %0d damaged idle control words and one damaged replay",
                     crc_errors, idle_words));
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_move_far_realign, "test_rt_move_far_realign", test_rt_move_far_realign())
  `TEST_PROCESS(run_rt_move_unseen_burst, "test_rt_move_unseen_burst", test_rt_move_unseen_burst())
  `TEST_PROCESS(run_rt_move_damaged_duplicate, "test_rt_move_damaged_duplicate", test_rt_move_damaged_duplicate())
