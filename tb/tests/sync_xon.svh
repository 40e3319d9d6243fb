  // DAMAGED SYNC WORDS AND EARLY XON

  import "DPI-C" function void tb_tm_inject_sync(input int plane, input int lane, input int words);
  import "DPI-C" function void tb_tm_answer_latency(input int plane, input int rx_latency_bits, input int tx_fifo_words);
  import "DPI-C" function int tb_dn_undelivered_from(input int plane, input int ports);

  localparam int SYNC_LANE = 3;
  localparam int TWO_WORDS_BITS = 134;

  // A far end that answers XON at once: no receive latency past its own
  // deskew, and a new burst next in its transmit FIFO
  localparam int FAST_RX_LATENCY_BITS = 0;
  localparam int FAST_TX_FIFO_WORDS = 1;

  function automatic bit sync_word_test();
    return test.len() > 15 && (test.substr(0, 14) == "test_sync_word_" ||
                               (test.len() > 18 && test.substr(0, 17) == "test_rt_sync_word_"));
  endfunction

  function automatic int sync_plane();
    return (test == "test_sync_word_idle" || test == "test_rt_sync_word_idle") ? 0 : 1;
  endfunction

  function automatic bit fast_answer_test();
    return test == "test_move_fast_answer" || test == "test_rt_move_fast_answer" ||
           test == "test_failover_fast_answer" || test == "test_rt_failover_fast_answer";
  endfunction

  // Set before the links come up. The damaged lane is two words behind the
  // other seven, two words ahead of them, or every lane keeps its random
  // skew, by seed. The early XON tests run with no skew, and in the upgrade
  // image with lane taps that add no delay to the far end's round trip.
  function automatic void sync_xon_stimulus();
    if (sync_word_test()) begin
      int plane = sync_plane();
      case (seed % 3)
        0: for (int lane = 0; lane < 8; lane++) lane_skew[plane][lane] = lane == SYNC_LANE ? TWO_WORDS_BITS : 0;
        1: for (int lane = 0; lane < 8; lane++) lane_skew[plane][lane] = lane == SYNC_LANE ? 0 : TWO_WORDS_BITS;
        default: ;
      endcase
    end
    if (fast_answer_test()) begin
      for (int plane = 0; plane < 2; plane++)
        for (int lane = 0; lane < 8; lane++) lane_skew[plane][lane] = 0;
      tb_set_option("tap_watch_only", RETRANSMIT != 0);
    end
  endfunction

  // LANE COUNTERS

  function automatic int lane_base(input int plane);
    return plane ? 16'hA000 : 16'h9000;
  endfunction

  // Read-to-clear, so a read before the damage leaves only what follows it
  task automatic clear_lane_counters(input int plane, input int lane);
    int value;
    reg_read(lane_base(plane) + 16'h01, value);
    reg_read(lane_base(plane) + 16'h10 + lane, value);
    reg_read(lane_base(plane) + 16'h18 + lane, value);
    reg_read(lane_base(plane) + 16'h28 + lane, value);
  endtask

  // LOCK PROBE
  // Falls of any lane's word lock and meta-frame lock, in the lane domain
  bit sync_probe = 1'b0;
  int lock_falls [2];
  logic [7:0] lock_seen [2];

  always @(posedge dut.rxa_clk) begin
    if (sync_probe) lock_falls[0] += $countones(lock_seen[0] & ~dut.rx_lanes_a.lane_status);
    lock_seen[0] = dut.rx_lanes_a.lane_status;
  end

  always @(posedge dut.rxb_clk) begin
    if (sync_probe) lock_falls[1] += $countones(lock_seen[1] & ~dut.rx_lanes_b.lane_status);
    lock_seen[1] = dut.rx_lanes_b.lane_status;
  end

  task automatic expect_lane_counter(input int plane, input int offset, input string name, input int lane,
                                     input int expected);
    int value;
    reg_read(lane_base(plane) + offset + (lane < 0 ? 0 : lane), value);
    if (value != expected)
      fail($sformatf("plane %s%s: %s = %0d, expected %0d", plane_name(plane),
                     lane < 0 ? "" : $sformatf(" lane %0d", lane), name, value, expected));
  endtask

  // DAMAGED SYNC WORDS
  // Lane 3 of the plane gets `words` sync words in a row with one payload bit
  // flipped, framing field intact. A lane loses meta-frame lock only after
  // four bad sync positions, so lock and alignment must hold, and each
  // damaged meta-frame costs that lane one CRC32 error and nothing else.
  task automatic sync_words(input bit upgrade, input int words, input bit in_flight);
    int plane = sync_plane();
    bit [3:0] plane_ports = plane ? 4'b1100 : 4'b0011;
    int injected = 0, hits_before, falls, status;
    bit open_at_hit = 1'b0;
    string traffic = in_flight ? " with a long packet open" : ", link idle";
    longint start;
    if (upgrade) rt_start();
    tb_set_option("no_loss", 1);
    say($sformatf("plane %s skews %0d %0d %0d %0d %0d %0d %0d %0d bits, %0d damaged sync words on lane %0d%s",
                  plane_name(plane), lane_skew[plane][0], lane_skew[plane][1], lane_skew[plane][2],
                  lane_skew[plane][3], lane_skew[plane][4], lane_skew[plane][5], lane_skew[plane][6],
                  lane_skew[plane][7], words, SYNC_LANE, traffic));
    if (in_flight) begin
      tb_feeder_limit(3);
      tb_dn_add(16, 6, 1900, 1996);
      tb_dn_add(28, 6, 1900, 1996);
    end
    clear_lane_counters(plane, SYNC_LANE);
    falls = aligned_falls[plane];
    lock_falls[plane] = 0;
    sync_probe = 1'b1;

    // The damage must meet an open packet in the packet case, so a run whose
    // first damaged word found none damages another meta-frame
    for (int attempt = 0; attempt < 4 && !(attempt > 0 && (open_at_hit || !in_flight)); attempt++) begin
      if (in_flight) begin
        start = now();
        while ((dut.port_tx_open & plane_ports) == 0 && now() - start < 100 * US) @(posedge dut.mgmt_clk);
      end
      hits_before = int'(tb_tm_injected(plane, SYNC_LANE, 2, -1));
      tb_tm_inject_sync(plane, SYNC_LANE, words);
      start = now();
      while (tb_tm_injected(plane, SYNC_LANE, 2, -1) == hits_before && now() - start < 30 * US) @(posedge dut.mgmt_clk);
      open_at_hit = (dut.port_tx_open & plane_ports) != 0;
      while (tb_tm_injected(plane, SYNC_LANE, 2, -1) < hits_before + words && now() - start < 60 * US)
        @(posedge dut.mgmt_clk);
      injected = int'(tb_tm_injected(plane, SYNC_LANE, 2, -1));
      say($sformatf("%0d damaged sync words sent so far, packet open at the first of this run: %0d", injected,
                    open_at_hit));
    end
    if (injected == 0) fail("no sync word was damaged");
    if (in_flight && !open_at_hit) fail("no damaged sync word met an open packet");

    // The last damaged meta-frame ends with its diagnostic word 14.3 us later
    wait_us(20);
    sync_probe = 1'b0;
    if (aligned_falls[plane] != falls)
      fail($sformatf("plane %s lost alignment %0d times after the damaged sync words", plane_name(plane),
                     aligned_falls[plane] - falls));
    if (lock_falls[plane] != 0)
      fail($sformatf("plane %s: %0d falls of a lane's word or meta-frame lock after the damaged sync words",
                     plane_name(plane), lock_falls[plane]));
    expect_lane_counter(plane, 16'h01, "ALIGN_LOSSES", -1, 0);
    expect_lane_counter(plane, 16'h28, "WORD_LOCK_LOSSES", SYNC_LANE, 0);
    expect_lane_counter(plane, 16'h18, "CRC32_ERRORS", SYNC_LANE, injected);
    expect_lane_counter(plane, 16'h10, "SYNC_HEADER_ERRORS", SYNC_LANE, 0);
    reg_read(lane_base(plane), status);
    if (status[16:0] != 17'h1FFFF)
      fail($sformatf("plane %s RX_LANE_STATUS %08x after the damaged sync words", plane_name(plane), status));
    if (upgrade) begin
      rt_expect(plane, REQUESTS_SENT, 0, 0);
      rt_expect(plane, DISCARDED_WORDS, 0, 0);
    end

    account(2000);
    count("PACKETS_ABORTED", plane, 16'h1416 + 16'h100 * plane);
    if (tb_counter_value("PACKETS_ABORTED", plane) != 0)
      fail($sformatf("plane %s PACKETS_ABORTED = %0d", plane_name(plane), tb_counter_value("PACKETS_ABORTED", plane)));
    if (upgrade) rt_finish_checks();
  endtask

  `TEST_PROCESS(run_sync_word_idle, "test_sync_word_idle", sync_words(1'b0, 1, 1'b0))
  `TEST_PROCESS(run_sync_word_packet, "test_sync_word_packet", sync_words(1'b0, 1, 1'b1))
  `TEST_PROCESS(run_sync_word_two, "test_sync_word_two", sync_words(1'b0, 2, 1'b1))
  `TEST_PROCESS(run_sync_word_three, "test_sync_word_three", sync_words(1'b0, 3, 1'b1))
  `TEST_PROCESS(run_rt_sync_word_idle, "test_rt_sync_word_idle", sync_words(1'b1, 1, 1'b0))
  `TEST_PROCESS(run_rt_sync_word_packet, "test_rt_sync_word_packet", sync_words(1'b1, 1, 1'b1))
  `TEST_PROCESS(run_rt_sync_word_two, "test_rt_sync_word_two", sync_words(1'b1, 2, 1'b1))
  `TEST_PROCESS(run_rt_sync_word_three, "test_rt_sync_word_three", sync_words(1'b1, 3, 1'b1))

  // EARLY XON PROBE
  // For each flip of the probed port: the first control word after it that
  // carries XON for one of the port's channels on its new plane, as the
  // framer hands it to the TX CDC FIFO, and the first SOP burst control word
  // of the port that reaches the new plane's link core
  bit     answer_probe = 1'b0;
  int     answer_port = 0;
  bit     answer_plane_seen = 1'b0;
  int     answer_flips = 0;
  longint answer_flip_at = -1, answer_xon_at = -1, answer_sop_at = -1;
  longint answer_sop_after_flip [$];
  longint answer_sop_after_xon [$];

  function automatic bit carries_port_xon(input logic [64:0] word, input int port);
    int first = port < 2 ? 0 : 16;
    int offset = 8 * port - first;
    if (!word[64] || !word[63] || word[56] != (port < 2)) return 1'b0;
    return word[55 - offset -: 8] != 8'h00;
  endfunction

  function automatic bit port_sop(input logic [64:0] word, input int port);
    return word[64] && word[63:61] == 3'b111 && word[36:35] == 2'(port);
  endfunction

  always @(posedge dut.core_clk)
    if (answer_probe && !dut.core_rst) begin
      bit plane;
      plane = dut.port_plane[answer_port];
      if (plane != answer_plane_seen) begin
        answer_plane_seen = plane;
        answer_flips++;
        answer_flip_at = now();
        answer_xon_at = -1;
        answer_sop_at = -1;
      end
      if (answer_flip_at >= 0 && answer_xon_at < 0 &&
          (plane ? dut.txb_valid && dut.txb_ready && carries_port_xon(dut.txb_word, answer_port)
                 : dut.txa_valid && dut.txa_ready && carries_port_xon(dut.txa_word, answer_port)))
        answer_xon_at = now();
      if (answer_xon_at >= 0 && answer_sop_at < 0 &&
          (plane ? dut.rxb_valid && port_sop(dut.rxb_word, answer_port)
                 : dut.rxa_valid && port_sop(dut.rxa_word, answer_port))) begin
        answer_sop_at = now();
        answer_sop_after_flip.push_back(answer_sop_at - answer_flip_at);
        answer_sop_after_xon.push_back(answer_sop_at - answer_xon_at);
      end
    end

  task automatic start_answer_probe(input int port);
    answer_port = port;
    answer_plane_seen = dut.port_plane[port];
    answer_flips = 0;
    answer_flip_at = -1;
    answer_sop_after_flip.delete();
    answer_sop_after_xon.delete();
    answer_probe = 1'b1;
  endtask

  // The stimulus must be the one of the fault: the far end's SOP burst
  // reaching the line card within a round trip of about 1.3 us of the XON
  localparam real FAST_ROUND_TRIP_US = 1.5;

  task automatic report_answers();
    longint worst = 0;
    string flips = "", xons = "";
    answer_probe = 1'b0;
    for (int i = 0; i < answer_sop_after_flip.size(); i++) begin
      flips = {flips, $sformatf(" %0.2f", real'(answer_sop_after_flip[i]) / 1.0e6)};
      xons = {xons, $sformatf(" %0.2f", real'(answer_sop_after_xon[i]) / 1.0e6)};
      if (answer_sop_after_xon[i] > worst) worst = answer_sop_after_xon[i];
    end
    say($sformatf("port %0d: %0d flips; first SOP on the new plane after the flip (us):%s; after the first XON word:%s",
                  answer_port, answer_flips, flips, xons));
    if (answer_sop_after_flip.size() < answer_flips)
      fail($sformatf("port %0d: %0d of %0d flips were followed by an XON word and an SOP burst", answer_port,
                     answer_sop_after_flip.size(), answer_flips));
    if (answer_sop_after_xon.size() > 0)
      tb_measure("first XON word to the far end's SOP burst at the link core", real'(worst) / 1.0e6,
                 FAST_ROUND_TRIP_US, "us");
  endtask

  task automatic fast_far_ends();
    for (int plane = 0; plane < 2; plane++) tb_tm_answer_latency(plane, FAST_RX_LATENCY_BITS, FAST_TX_FIFO_WORDS);
  endtask

  task automatic port_backlog(input int port, input int per_channel);
    for (int channel = 8 * port; channel < 8 * port + 8; channel++) tb_dn_add(channel, per_channel, 60, 120);
  endtask

  task automatic expect_no_wrong_plane();
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, 16'h1415 + 16'h100 * plane);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != 0)
        fail($sformatf("plane %s WRONG_PLANE_DROPS = %0d", plane_name(plane),
                       tb_counter_value("WRONG_PLANE_DROPS", plane)));
    end
  endtask

  // MOVES UNDER A FAST FAR END
  // Port 0 moves between the planes 8 times under a backlog of short packets,
  // and each far end starts a packet as soon as it hears XON. Every packet
  // sent under XON must be taken.
  localparam int ANSWER_MOVES = 8;

  task automatic move_fast_answer(input bit upgrade);
    int port = 0;
    if (upgrade) rt_start();
    tb_set_option("no_loss", 1);
    fast_far_ends();
    port_backlog(port, 6);
    wait_us(10);
    start_answer_probe(port);
    for (int move = 0; move < ANSWER_MOVES; move++) begin
      port_backlog(port, 6);
      wait_us(2);
      move_port(port, (move % 2 == 0) ? 1 : 0);
      wait_us(4);
    end
    report_answers();
    if (answer_flips != ANSWER_MOVES) fail($sformatf("port %0d flipped %0d times in %0d moves", port, answer_flips,
                                                    ANSWER_MOVES));
    account(2000);
    expect_no_wrong_plane();
    if (upgrade) rt_finish_checks();
  endtask

  `TEST_PROCESS(run_move_fast_answer, "test_move_fast_answer", move_fast_answer(1'b0))
  `TEST_PROCESS(run_rt_move_fast_answer, "test_rt_move_fast_answer", move_fast_answer(1'b1))

  // FAILOVER UNDER A FAST FAR END
  // Plane B's forwarded clock stops under a backlog of short packets on
  // ports 0, 2 and 3. Ports 2 and 3 move to plane A, whose far end starts
  // their packets as soon as it hears XON. What plane B's far end sent is
  // lost with its clock, and every packet that plane A's far end sent must
  // be taken.
  task automatic failover_fast_answer(input bit upgrade);
    longint stop_at, flip_at;
    int value;
    if (upgrade) rt_start();
    fast_far_ends();
    port_backlog(0, 4);
    port_backlog(2, 6);
    port_backlog(3, 6);
    wait_us(20);
    start_answer_probe(2);
    tb_set_option("exact_dn", 0);
    stop_at = now();
    forwarded_run[1] = 1'b0;
    while (dut.port_plane[3:2] != 2'b00 && now() - stop_at < 1000 * US) @(posedge dut.mgmt_clk);
    flip_at = now();
    if (dut.port_plane[3:2] != 2'b00) fail("ports 2 and 3 did not move to plane A within 1 ms of the clock stop");
    else say($sformatf("ports 2 and 3 on plane A %0.1f us after plane B's clock stopped",
                       real'(flip_at - stop_at) / 1.0e6));
    tb_excuse(DOWNSTREAM, 4'b1100, stop_at - 10 * US, flip_at + 2 * US, 200, "sent on plane B before its failover");
    port_backlog(2, 2);
    port_backlog(3, 2);
    wait_us(20);
    report_answers();
    if (answer_flips != 1) fail($sformatf("port 2 flipped %0d times in one failover", answer_flips));
    reg_read(16'h1005, value);
    if (value != 1) fail($sformatf("FAILOVER_COUNT = %0d after plane B's clock stopped", value));
    account(2000);
    expect_no_wrong_plane();
    value = tb_dn_undelivered_from(0, 4'b1100);
    if (value != 0) fail($sformatf("%0d packets of ports 2 and 3 sent on plane A after the failover were lost", value));
    value = tb_dn_undelivered_from(0, 4'b0001);
    if (value != 0) fail($sformatf("%0d packets of port 0 sent on plane A were lost", value));
    if (upgrade) rt_finish_checks();
  endtask

  `TEST_PROCESS(run_failover_fast_answer, "test_failover_fast_answer", failover_fast_answer(1'b0))
  `TEST_PROCESS(run_rt_failover_fast_answer, "test_rt_failover_fast_answer", failover_fast_answer(1'b1))
