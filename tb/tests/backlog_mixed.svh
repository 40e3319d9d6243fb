  // BACKLOG OF MIXED FRAMES

  // A 1,518-byte frame leaves the queue as 1,514 bytes, 190 words in six
  // bursts of at most 32, and a 64-byte frame as one burst of 8 words. At
  // each level one port sends a long frame and the other three six short
  // ones each, so the round robin between ports puts a 32-word burst behind
  // three 8-word bursts again and again. The long frame goes to a different
  // port at each level. The 32 channels hold 8 x (24 + 18) = 336 pages of
  // the 1,280 in the pool.
  localparam int MIXED_SHORT = 60;
  localparam int MIXED_LONG = 1514;
  localparam int MIXED_LONG_FRAMES = 1;
  localparam int MIXED_SHORT_FRAMES = 6;

  // Idle control words are counted while this many frames are outstanding,
  // which leaves at least six channels with whole packets to fill the
  // prefetch buffer.
  localparam int MIXED_BACKLOG_FRAMES = 24;

  // An idle control word followed by a retransmit control word closes a
  // burst for an ack and is counted apart, as are idle control words before
  // the fourth burst, when the prefetch buffer fills from empty after the
  // XON. Any other idle control word went out for want of a whole burst.
  // Skip words in payload positions show lanes that ran dry.
  bit mixed_watch = 1'b0;
  bit mixed_started = 1'b0;
  int mixed_idles = 0;
  int mixed_ack_idles = 0;
  int mixed_start_idles = 0;
  int mixed_skips = 0;
  int mixed_bursts = 0;
  bit mixed_idle_held = 1'b0;       // the last word was an idle control word under the backlog
  int mixed_long_behind_short = 0;  // bursts of 24 words or more right behind three of 8
  int mixed_burst_words = 0;
  int mixed_sizes [4] = '{0, 0, 0, 0};

  always @(posedge dut.core_clk)
    if (mixed_watch && !dut.core_rst && dut.txa_valid && dut.txa_ready) begin
      if (mixed_idle_held) begin
        mixed_idle_held = 1'b0;
        if (dut.txa_word[64] && dut.txa_word[63:58] == 6'b010010) mixed_ack_idles++;
        else if (mixed_bursts < 3) mixed_start_idles++;
        else begin
          mixed_idles++;
          if ($test$plusargs("backlog_trace"))
            $display("mixed backlog idle at %0t ps, bursts %0d, last sizes %0d %0d %0d %0d, outstanding %0d", $time,
                     mixed_bursts, mixed_sizes[0], mixed_sizes[1], mixed_sizes[2], mixed_sizes[3],
                     tb_outstanding(UPSTREAM));
        end
      end
      if (!dut.txa_word[64]) mixed_burst_words++;
      else if (dut.txa_word[63]) begin
        // Burst sizes, the newest in mixed_sizes[0]
        if (mixed_started && mixed_burst_words > 0) begin
          for (int k = 3; k > 0; k--) mixed_sizes[k] = mixed_sizes[k - 1];
          mixed_sizes[0] = mixed_burst_words;
          if ($test$plusargs("backlog_sizes")) $display("mixed backlog burst of %0d words at %0t ps", mixed_burst_words, $time);
          if (mixed_sizes[0] >= 24 && mixed_sizes[1] == 8 && mixed_sizes[2] == 8 && mixed_sizes[3] == 8)
            mixed_long_behind_short++;
        end
        mixed_burst_words = 0;
        if (dut.txa_word[62]) mixed_started = 1'b1;
        if (mixed_started && tb_outstanding(UPSTREAM) >= MIXED_BACKLOG_FRAMES) begin
          if (dut.txa_word[62]) mixed_bursts++;
          else mixed_idle_held = 1'b1;
        end
      end
    end

  always @(posedge dut.txa_clk)
    if (mixed_watch && mixed_started && tb_outstanding(UPSTREAM) >= MIXED_BACKLOG_FRAMES
        && dut.tx_lanes_a.builder.issue && dut.tx_lanes_a.builder.skip_word)
      mixed_skips++;

  // Ports 2 and 3 move to plane A, the frames of all four ports wait behind
  // a far-end XOFF on every channel of plane A, and XON releases them
  // together.
  task automatic backlog_mixed_frames(input bit upgrade);
    longint start;
    if (upgrade) rt_start();
    tb_set_option("no_loss", 1);
    move_port(2, 0);
    move_port(3, 0);
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 1, now());
    for (int level = 0; level < 8; level++)
      for (int port = 0; port < 4; port++)
        if (port == level % 4)
          for (int k = 0; k < MIXED_LONG_FRAMES; k++) tb_up_add_priority(port, level, MIXED_LONG, MIXED_LONG);
        else
          for (int k = 0; k < MIXED_SHORT_FRAMES; k++) tb_up_add_priority(port, level, MIXED_SHORT, MIXED_SHORT);
    start = now();
    while (tb_phy_queued(0) + tb_phy_queued(1) + tb_phy_queued(2) + tb_phy_queued(3) > 0 &&
           now() - start < 400 * US)
      wait_us(5);
    wait_us(5);
    say($sformatf("%0d frames of 60 and 1,514 bytes wait for plane A", tb_outstanding(UPSTREAM)));

    mixed_watch = 1'b1;
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 0, now());
    start = now();
    while (tb_outstanding(UPSTREAM) >= MIXED_BACKLOG_FRAMES && now() - start < 300 * US) wait_us(1);
    mixed_watch = 1'b0;
    say($sformatf("plane A under a mixed backlog: %0d bursts, %0d idle control words, %0d before acks, %0d before the fourth burst, %0d long bursts right behind three of 8 words",
                  mixed_bursts, mixed_idles, mixed_ack_idles, mixed_start_idles, mixed_long_behind_short));
    if (mixed_bursts < 120) fail($sformatf("only %0d bursts seen under the mixed backlog", mixed_bursts));
    if (mixed_long_behind_short == 0) fail("no long burst followed three bursts of 8 words under the mixed backlog");
    tb_measure("idle control words between bursts under a backlog of 64- and 1,518-byte frames, plane A",
               real'(mixed_idles), 0.0, "words");
    tb_measure("skip words in payload positions under a mixed backlog, plane A", real'(mixed_skips), 0.0, "words");

    if (upgrade) begin
      rt_account(1500);
      rt_finish_checks();
    end else account(1500);
  endtask

  task automatic test_backlog_mixed_frames();
    backlog_mixed_frames(1'b0);
  endtask

  task automatic test_rt_backlog_mixed_frames();
    backlog_mixed_frames(1'b1);
  endtask

  `TEST_PROCESS(run_backlog_mixed_frames, "test_backlog_mixed_frames", test_backlog_mixed_frames())
  `TEST_PROCESS(run_rt_backlog_mixed_frames, "test_rt_backlog_mixed_frames", test_rt_backlog_mixed_frames())
