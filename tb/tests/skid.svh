  // WORST DOWNSTREAM SKID

  // The far end commits one burst on the wire and three granted, so the skid
  // time is 584 core_clk cycles, and every nanosecond of added backplane
  // flight adds two of path, 0.18 cycles (682 cycles at the longer
  // backplane's 0.54 us). With the two slices of port_tx_xoff and the
  // deframer's words the skid S lasts 2 cycles more at the peak lane rate of
  // 71.64 M words/s: 467 words, or 545 at the longer backplane. Every port TX
  // FIFO must hold D >= X + S + W words, where D is 1,024 words plus the
  // replay buffer and W the far end's window.
  localparam int  SKID_TIME_BASE = 584;
  localparam real LANE_PEAK_WORDS_PER_US = 71.64;
  localparam int  SKID_PORT = 1;

  function automatic int skid_time_cycles();
    return SKID_TIME_BASE + (flight_ns * 18 + 99) / 100;
  endfunction

  function automatic real skid_time_us();
    return real'(skid_time_cycles() + 2) / 90.0;
  endfunction

  function automatic int skid_limit_words();
    return int'($ceil(skid_time_us() * LANE_PEAK_WORDS_PER_US));
  endfunction

  // The window that the far end may still owe after an XOFF is the one it
  // agreed with the line card. The port TX FIFO holds 1,024 words plus the
  // design's window limit in whole EBR pairs of 512 words.
  function automatic int owed_window(input bit upgrade);
    return upgrade ? agreed_window() : 0;
  endfunction

  function automatic int port_fifo_depth(input bit upgrade);
    return upgrade ? (1024 + WINDOW_WORDS + 511) / 512 * 512 : 1024;
  endfunction

  // The far-end model checks XON only when it starts a burst. To send what
  // the worst far end may send, it ignores the port's XOFF for the time in
  // which that XOFF can still be on its way (3 cycles of decision, 1.01 us
  // of calendar wait and 1.78 us of one-way path plus the flight) and in
  // which three granted bursts of 33 words leave (1.44 us). The burst it
  // started last then still runs to its end.
  function automatic real skid_hold_us();
    return 0.03 + 1.01 + 1.78 + real'(flight_ns) / 1000.0 + 1.44;
  endfunction

  // The skid must come close to its figure, or the test did not reach the
  // worst case. The model's one-way path is shorter than the budget's, and
  // in the upgrade image retransmit control words take some of the slots.
  localparam int  SKID_SHORTFALL = 97;

  function automatic int port_fill(input int port);
    case (port)
      0: return int'(dut.ports[0].mac.tx_fill);
      1: return int'(dut.ports[1].mac.tx_fill);
      2: return int'(dut.ports[2].mac.tx_fill);
      default: return int'(dut.ports[3].mac.tx_fill);
    endcase
  endfunction

  function automatic bit port_word(input int port);
    case (port)
      0: return dut.ports[0].dn_valid;
      1: return dut.ports[1].dn_valid;
      2: return dut.ports[2].dn_valid;
      default: return dut.ports[3].dn_valid;
    endcase
  endfunction

  // EPISODE PROBE
  // For each rise of port_tx_xoff: the fill in the cycle before it, which
  // is the threshold that the design applies, and every word written into
  // the FIFO while it stays high. Their sum is what the FIFO would hold
  // without the MAC's drain, which the depth rule leaves out.
  bit     skid_probe = 1'b0;
  bit     skid_xoff = 1'b0;
  int     skid_fill_before = 0;
  int     skid_threshold = -1;
  int     skid_words = 0;
  int     skid_rise_fill = 0;
  int     skid_episodes_seen = 0;
  int     skid_worst_words = 0;
  int     skid_worst_bound = 0;
  longint skid_release_at = 0;

  always @(posedge dut.core_clk)
    if (skid_probe && !dut.core_rst) begin
      bit xoff;
      xoff = dut.port_tx_xoff[SKID_PORT];
      if (xoff && !skid_xoff) begin
        skid_rise_fill = skid_fill_before;
        if (skid_threshold < 0 || skid_fill_before < skid_threshold) skid_threshold = skid_fill_before;
        skid_words = 0;
        tb_tm_ignore_xoff(0, 32'hFF << (8 * SKID_PORT));
        skid_release_at = now() + longint'(skid_hold_us() * real'(US));
      end
      if (xoff && port_word(SKID_PORT)) skid_words++;
      if (!xoff && skid_xoff) begin
        skid_episodes_seen++;
        if (skid_words > skid_worst_words) skid_worst_words = skid_words;
        if (skid_rise_fill + skid_words > skid_worst_bound) skid_worst_bound = skid_rise_fill + skid_words;
      end
      if (skid_release_at != 0 && now() >= skid_release_at) begin
        tb_tm_ignore_xoff(0, 0);
        skid_release_at = 0;
      end
      skid_xoff = xoff;
      skid_fill_before = port_fill(SKID_PORT);
    end

  // Port 1 on plane A is offered long packets far past its line rate, so its
  // TX FIFO reaches the XOFF threshold again and again, and each time the far
  // end sends the most that the skid time allows. The threshold that the
  // design applies is read at each rise, and it is judged against the
  // specification's depth rule, not against the design's own constant.
  task automatic skid_worst(input bit upgrade);
    int window = owed_window(upgrade);
    int depth = port_fifo_depth(upgrade);
    int skid = skid_limit_words();
    int threshold_limit = depth - skid - window;
    int peak, drops;
    longint start;
    if (upgrade) rt_start();
    tb_set_option("no_loss", 1);
    say($sformatf("flight %0d ns each way: skid time %0d core_clk cycles, S = %0d words, W = %0d, D = %0d, so X <= %0d",
                  flight_ns, skid_time_cycles(), skid, window, depth, threshold_limit));
    upstream_mix(2, 60, 400);
    tb_feeder_limit(6);
    tb_dn_add(8 * SKID_PORT + 2, 5, 1500, 1996);
    tb_dn_add(8 * SKID_PORT + 6, 5, 1500, 1996);
    reg_read(16'h1602 + 16'h40 * SKID_PORT, peak);
    skid_probe = 1'b1;
    start = now();
    while (skid_episodes_seen < 3 && now() - start < 300 * US) wait_us(5);
    skid_probe = 1'b0;
    tb_tm_ignore_xoff(0, 0);

    say($sformatf("port %0d: %0d XOFF episodes, threshold %0d words, at most %0d words after a rise, fill plus those at most %0d",
                  SKID_PORT, skid_episodes_seen, skid_threshold, skid_worst_words, skid_worst_bound));
    if (skid_episodes_seen < 2) fail($sformatf("port %0d reached its XOFF threshold only %0d times", SKID_PORT,
                                               skid_episodes_seen));
    if (skid_worst_words < skid - SKID_SHORTFALL)
      fail($sformatf("port %0d: at most %0d words arrived after port_tx_xoff rose, against %0d needed to reach the worst case of %0d",
                     SKID_PORT, skid_worst_words, skid - SKID_SHORTFALL, skid));
    tb_measure($sformatf("port %0d words after port_tx_xoff rose", SKID_PORT), real'(skid_worst_words), real'(skid),
               "words");
    tb_measure($sformatf("port %0d downstream skid time", SKID_PORT), tb_skid_worst(SKID_PORT), skid_time_us(), "us");
    tb_measure($sformatf("port %0d fill at the XOFF rise plus the words after it", SKID_PORT), real'(skid_worst_bound),
               real'(depth), "words");
    tb_measure($sformatf("port %0d XOFF threshold against D - S - W", SKID_PORT), real'(skid_threshold),
               real'(threshold_limit), "words");
    if (skid_threshold <= 250)
      fail($sformatf("port %0d XOFF threshold of %0d words does not exceed one maximum frame of 250", SKID_PORT,
                     skid_threshold));

    if (upgrade) rt_account(3000);
    else account(3000);
    reg_read(16'h1602 + 16'h40 * SKID_PORT, peak);
    tb_measure($sformatf("port %0d TX FIFO high-water mark", SKID_PORT), real'(peak[15:0]), real'(depth), "words");
    count("TX_FIFO_DROPS", SKID_PORT, 16'h1601 + 16'h40 * SKID_PORT);
    if (tb_counter_value("TX_FIFO_DROPS", SKID_PORT) != 0)
      fail($sformatf("port %0d TX FIFO dropped %0d packets", SKID_PORT, tb_counter_value("TX_FIFO_DROPS", SKID_PORT)));
    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, 16'h1415 + 16'h100 * plane);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != 0)
        fail($sformatf("plane %s WRONG_PLANE_DROPS %0d", plane ? "B" : "A", tb_counter_value("WRONG_PLANE_DROPS", plane)));
    end
    if (upgrade) rt_finish_checks();
  endtask

  task automatic test_skid_worst();
    skid_worst(1'b0);
  endtask

  task automatic test_rt_skid_worst();
    skid_worst(1'b1);
  endtask

  `TEST_PROCESS(run_skid_worst, "test_skid_worst", test_skid_worst())
  `TEST_PROCESS(run_rt_skid_worst, "test_rt_skid_worst", test_rt_skid_worst())

  // At the longer backplane's flight each way (set from the test's name)
  `TEST_PROCESS(run_skid_worst_flight, "test_skid_worst_flight", test_skid_worst())
  `TEST_PROCESS(run_rt_skid_worst_flight, "test_rt_skid_worst_flight", test_rt_skid_worst())
