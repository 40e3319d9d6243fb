  // DISTANCE TESTS

  // Lane word time: 67 bits of 1.6667 ns, 111.67 ns. A relock whose lane
  // locks only at the fourth near tap waits out the word-lock budget of 300
  // words at the trained tap and at three near taps, moves the delay about
  // 10 words' worth, then needs the 684 words of word lock, meta-frame lock
  // and deskew: 4 x 300 + 10 + 684 = 1,894 words, 211.5 us. A training with
  // three closed hunt positions waits 3 x 300 words and spends 963 more on
  // the sweep, centring and relock: 1,863 words, 208.0 us. Each limit adds
  // 5 us (45 words) for the synchronizers, staged lane signals and the
  // register poll, and stays under the 256 us alignment-lost threshold.
  localparam real NEAR_RELOCK_US = 211.5 + 5.0;
  localparam real CLOSED_TRAINING_US = 208.0 + 5.0;

  // Near taps of a relock, in the order rx_eye_train tries them: one sweep
  // step up, one down, two up, two down
  localparam int NEAR_STEP = 4;
  localparam int NEAR_OFFSETS [4] = '{NEAR_STEP, -NEAR_STEP, 2 * NEAR_STEP, -2 * NEAR_STEP};

  // Hunt positions of a training are 16 taps apart from tap 0, so an eye
  // closed below tap 44 closes the positions at 0, 16 and 32 and opens 48
  localparam int HUNT_CLOSED_BELOW = 44;

  // Upstream words after a clock stop. core_clk calls the forwarded clock
  // stopped after 32 cycles without an edge and turns every channel of the
  // plane XOFF within about 0.5 us, 36 words at the peak lane rate of 71.64
  // M words/s (35 at the 69.40 M words/s average). Bursts granted by then
  // still leave: the one on the wire and three in the prefetch buffer, each
  // of at most 32 data words and its control word, 132 words.
  localparam int STOP_WORDS_LIMIT = 36 + 132;
  localparam int STOP_WATCH_US = 40;

  // A backlog counts while at least this many frames are outstanding. The
  // prefetch buffer, the TX CDC FIFO, the lanes and the far end hold fewer
  // than 8 frames of 60 bytes, so the rest wait in the channel queues.
  localparam int BACKLOG_FRAMES = 24;

  // EYE MODEL
  // The sim models sample every tap cleanly, so a closed eye is modelled by
  // random bits on the far end's lane while the lane's DELAYF tap lies
  // outside the open taps. Only plane A has the model.
  int eye_lane = -1;
  int eye_open_low = 0;
  int eye_open_high = 127;

  function automatic int delay_tap(input int lane);
    case (lane)
      0: return dut.rx_lanes_a.lanes[0].lane.delay.tap;
      1: return dut.rx_lanes_a.lanes[1].lane.delay.tap;
      2: return dut.rx_lanes_a.lanes[2].lane.delay.tap;
      3: return dut.rx_lanes_a.lanes[3].lane.delay.tap;
      4: return dut.rx_lanes_a.lanes[4].lane.delay.tap;
      5: return dut.rx_lanes_a.lanes[5].lane.delay.tap;
      6: return dut.rx_lanes_a.lanes[6].lane.delay.tap;
      default: return dut.rx_lanes_a.lanes[7].lane.delay.tap;
    endcase
  endfunction

  function automatic bit eye_noise(input int plane, input int lane);
    int tap;
    if (plane != 0 || lane != eye_lane) return 1'b0;
    tap = delay_tap(lane);
    if (tap >= eye_open_low && tap <= eye_open_high) return 1'b0;
    return 1'($urandom_range(1));
  endfunction

  function automatic bit lane_locked_a(input int lane);
    return dut.rx_lanes_a.word_locked[lane];
  endfunction

  // NEAR-TAP RELOCK
  // One lane of plane A loses its eye at the trained tap and keeps it only
  // at the last near tap that a relock tries.
  task automatic test_relock_near_tap();
    longint changed_at, fell_at, aligned_at;
    int lane, centre, far_tap, value;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(30, 60, 600);
    downstream_mix(12, 60, 900);
    wait_us(20);

    // A lane whose near taps all lie inside the delay line
    lane = -1;
    for (int l = 0; l < 8 && lane < 0; l++) begin
      int tap = delay_tap((l + 2) % 8);
      if (tap >= 2 * NEAR_STEP + 2 && tap <= 127 - 2 * NEAR_STEP - 2) lane = (l + 2) % 8;
    end
    if (lane < 0) begin
      fail("no lane of plane A trained at least 10 taps from both ends of the delay line");
      return;
    end
    centre = delay_tap(lane);
    far_tap = centre + NEAR_OFFSETS[3];
    say($sformatf("plane A lane %0d trained at tap %0d, tries %0d, %0d, %0d, %0d, and only tap %0d has an open eye", lane,
                  centre, centre + NEAR_OFFSETS[0], centre + NEAR_OFFSETS[1], centre + NEAR_OFFSETS[2], far_tap, far_tap));

    changed_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, changed_at - 8 * US, changed_at + 400 * US, 400, "a lane relocking at a near tap");
    eye_open_low = far_tap - 1;
    eye_open_high = far_tap + 1;
    eye_lane = lane;
    wait_unaligned_within(0, 20.0, "the lane's eye closing at its trained tap", fell_at);
    wait_aligned_within(0, NEAR_RELOCK_US + 60.0, "the lane's eye closing at its trained tap", aligned_at);
    if (fell_at >= 0 && aligned_at >= 0)
      tb_measure("relock at the fourth near tap, from the loss of alignment", real'(aligned_at - fell_at) / real'(US),
                 NEAR_RELOCK_US, "us");
    if (delay_tap(lane) < eye_open_low || delay_tap(lane) > eye_open_high)
      fail($sformatf("plane A lane %0d realigned at tap %0d, outside the open taps", lane, delay_tap(lane)));
    if (!lane_locked_a(lane)) fail($sformatf("plane A lane %0d not word locked after the realignment", lane));
    reg_read(rx_lanes_base(0) + 16'h28 + lane, value);
    if (value != 1) fail($sformatf("plane A lane %0d: WORD_LOCK_LOSSES %0d, expected 1", lane, value));
    expect_no_failover("a relock at the fourth near tap");
    eye_lane = -1;

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // TRAINING WITH CLOSED HUNT POSITIONS
  // Eye training on command while one lane's eye is closed at the first
  // three hunt positions.
  task automatic test_training_closed_hunt();
    longint issued, fell_at, aligned_at;
    int lane = 2;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(30, 60, 600);
    downstream_mix(12, 60, 900);
    wait_us(20);

    eye_open_low = HUNT_CLOSED_BELOW;
    eye_open_high = 127;
    eye_lane = lane;
    tb_excuse(DOWNSTREAM, 4'b0011, now() - 8 * US, now() + 400 * US, 400, "eye training with closed hunt positions");
    fork
      spi_write(rx_lanes_base(0) + 16'h02, 1);
      begin
        wait (spi_cycle == 56);
        issued = now();
      end
    join
    wait_unaligned_within(0, 20.0, "eye training on command", fell_at);
    wait_aligned_within(0, CLOSED_TRAINING_US + 60.0, "eye training with three closed hunt positions", aligned_at);
    if (aligned_at >= 0)
      tb_measure("eye training with three closed hunt positions, command to realignment",
                 real'(aligned_at - issued) / real'(US), CLOSED_TRAINING_US, "us");
    if (delay_tap(lane) < HUNT_CLOSED_BELOW)
      fail($sformatf("plane A lane %0d trained at tap %0d, inside the closed taps", lane, delay_tap(lane)));
    expect_no_failover("eye training with three closed hunt positions");
    eye_lane = -1;

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // WORDS AFTER A CLOCK STOP
  // Data words and burst control words of plane A's link word stream from
  // the stop on
  bit     stop_watch = 1'b0;
  longint stop_words = 0;

  always @(posedge dut.core_clk)
    if (stop_watch && !dut.core_rst && dut.txa_valid && dut.txa_ready)
      if (!dut.txa_word[64] || (dut.txa_word[63] && dut.txa_word[62])) stop_words++;

  // A backlog drained on plane A first, so that the link runs full when its
  // forwarded clock stops, and the far end turns every channel XOFF at that
  // moment. The XOFF never arrives, so only the line card's own watch of the
  // clock can stop the bursts.
  task automatic xoff_clock_stop(input bit upgrade);
    longint stop_at, moved_at;
    int value;
    if (upgrade) rt_start();
    upstream_mix(40, 60, 600);
    downstream_mix(8, 60, 900);
    for (int channel = 0; channel < 16; channel++) tb_tm_set_xoff(0, channel, 1, now());
    wait_us(50);
    for (int channel = 0; channel < 16; channel++) tb_tm_set_xoff(0, channel, 0, now());
    wait_us(8);

    stop_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, stop_at - 10 * US, stop_at + 1000 * US, 200, "plane A clock stopped under XOFF");
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    stop_words = 0;
    stop_watch = 1'b1;
    forwarded_run[0] = 1'b0;
    for (int channel = 0; channel < 16; channel++) tb_tm_set_xoff(0, channel, 1, now());
    wait_us(STOP_WATCH_US);
    stop_watch = 1'b0;
    say($sformatf("plane A sent %0d burst words in the %0d us after its forwarded clock stopped", stop_words,
                  STOP_WATCH_US));
    tb_measure("plane A burst words after its forwarded clock stopped under XOFF", real'(stop_words),
               real'(STOP_WORDS_LIMIT), "words");

    moved_at = 0;
    for (int polls = 0; polls < 130 && moved_at == 0; polls++) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
    end
    if (moved_at == 0) fail("ports did not move to plane B within 1 ms of the clock stop");
    reg_read(16'h1004, value);
    if (!value[0]) fail($sformatf("FAIL_CAUSE %08x does not show plane A's clock lost", value));

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    if (upgrade) begin
      rt_account(2000);
      rt_finish_checks();
    end else account(1500);
  endtask

  task automatic test_xoff_clock_stop();
    xoff_clock_stop(1'b0);
  endtask

  task automatic test_rt_xoff_clock_stop();
    xoff_clock_stop(1'b1);
  endtask

  // BACKLOG OF SHORT FRAMES
  // Idle control words and burst starts on plane A's link word stream while
  // the backlog holds. An idle control word followed by a retransmit control
  // word closes a burst for an ack and is counted apart, because an ack due
  // under a backlog always costs that pair. So are idle control words before
  // the fourth burst: at the XON the prefetch buffer is empty, the first
  // three bursts are read one after another, and the FIFO holds no more
  // than the low mark. Any other idle control word went out for want of a
  // burst. Skip words in payload positions show lanes that ran dry.
  bit backlog_watch = 1'b0;
  bit backlog_started = 1'b0;
  int backlog_idles = 0;
  int backlog_ack_idles = 0;
  int backlog_start_idles = 0;
  int backlog_bursts = 0;
  int backlog_gaps = 0;         // runs of idle control words between two bursts
  bit backlog_in_gap = 1'b0;
  bit backlog_idle_held = 1'b0; // the last word was an idle control word under the backlog
  int backlog_skips = 0;

  always @(posedge dut.core_clk)
    if (backlog_watch && !dut.core_rst && dut.txa_valid && dut.txa_ready) begin
      if (backlog_idle_held) begin
        backlog_idle_held = 1'b0;
        if (dut.txa_word[64] && dut.txa_word[63:58] == 6'b010010) begin
          backlog_ack_idles++;
        end else if (backlog_bursts < 3) begin
          backlog_start_idles++;
        end else begin
          backlog_idles++;
          if ($test$plusargs("backlog_trace"))
            $display("backlog idle at %0t ps, bursts %0d, outstanding %0d, ready %0b", $time, backlog_bursts,
                     tb_outstanding(UPSTREAM), dut.txa_ready);
          if (!backlog_in_gap) backlog_gaps++;
          backlog_in_gap = 1'b1;
        end
      end
      if (dut.txa_word[64] && dut.txa_word[63]) begin
        if (dut.txa_word[62]) backlog_started = 1'b1;
        if (backlog_started && tb_outstanding(UPSTREAM) >= BACKLOG_FRAMES) begin
          if (dut.txa_word[62]) begin
            backlog_bursts++;
            backlog_in_gap = 1'b0;
          end else begin
            backlog_idle_held = 1'b1;
          end
        end
      end
    end

  always @(posedge dut.txa_clk)
    if (backlog_watch && backlog_started && tb_outstanding(UPSTREAM) >= BACKLOG_FRAMES
        && dut.tx_lanes_a.builder.issue && dut.tx_lanes_a.builder.skip_word)
      backlog_skips++;

  // Fewest core cycles in which 18 words (two bursts of 8 and their control
  // words) left the framer under the backlog, against 23.35 at 69.40 M words/s
  longint core_cycle = 0;
  longint word_cycle [18];
  int     word_index = 0;
  longint two_burst_cycles = 0;

  always @(posedge dut.core_clk) begin
    core_cycle++;
    if (backlog_watch && backlog_started && !dut.core_rst && dut.txa_valid && dut.txa_ready) begin
      if (word_cycle[word_index] > 0 &&
          (two_burst_cycles == 0 || core_cycle - word_cycle[word_index] < two_burst_cycles))
        two_burst_cycles = core_cycle - word_cycle[word_index];
      word_cycle[word_index] = core_cycle;
      word_index = (word_index + 1) % 18;
    end
  end

  // 64-byte frames (60 bytes with the FCS stripped, one burst of 8 words
  // each) of all four ports pile up behind a far-end XOFF on plane A, then
  // drain at the link rate once XON returns. Every channel gets 12 frames.
  // The scheduler takes levels in strict priority and ports in turn, and a
  // channel has at most one burst granted, so four channels of a level are
  // always there to fill the prefetch buffer. With two ports, two channels
  // per level alternate, and the channel of the burst just started must
  // pass the scheduler's registers again before it can be granted.
  task automatic backlog_short_frames(input bit upgrade);
    longint start;
    if (upgrade) rt_start();
    move_port(2, 0);
    move_port(3, 0);
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 1, now());
    for (int round = 0; round < 12; round++)
      for (int level = 0; level < 8; level++)
        for (int port = 0; port < 4; port++) tb_up_add_priority(port, level, 60, 60);
    start = now();
    while (tb_phy_queued(0) + tb_phy_queued(1) + tb_phy_queued(2) + tb_phy_queued(3) > 0 &&
           now() - start < 400 * US)
      wait_us(5);
    wait_us(5);
    say($sformatf("%0d frames of 60 bytes wait for plane A", tb_outstanding(UPSTREAM)));

    backlog_watch = 1'b1;
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 0, now());
    start = now();
    while (tb_outstanding(UPSTREAM) >= BACKLOG_FRAMES && now() - start < 200 * US) wait_us(1);
    backlog_watch = 1'b0;
    say($sformatf("plane A under a backlog: %0d bursts, %0d idle control words in %0d gaps, %0d before acks, %0d before the fourth burst, 18 words in %0d core cycles at the fewest",
                  backlog_bursts, backlog_idles, backlog_gaps, backlog_ack_idles, backlog_start_idles, two_burst_cycles));
    if (backlog_bursts < 300) fail($sformatf("only %0d bursts seen under the backlog", backlog_bursts));
    tb_measure("idle control words between bursts of 8 words under a backlog, plane A", real'(backlog_idles), 0.0,
               "words");
    tb_measure("skip words in payload positions under a backlog, plane A", real'(backlog_skips), 0.0, "words");

    if (upgrade) begin
      rt_account(1500);
      rt_finish_checks();
    end else account(1500);
  endtask

  task automatic test_backlog_short_frames();
    backlog_short_frames(1'b0);
  endtask

  task automatic test_rt_backlog_short_frames();
    backlog_short_frames(1'b1);
  endtask

  `TEST_PROCESS(run_relock_near_tap, "test_relock_near_tap", test_relock_near_tap())
  `TEST_PROCESS(run_training_closed_hunt, "test_training_closed_hunt", test_training_closed_hunt())
  `TEST_PROCESS(run_xoff_clock_stop, "test_xoff_clock_stop", test_xoff_clock_stop())
  `TEST_PROCESS(run_rt_xoff_clock_stop, "test_rt_xoff_clock_stop", test_rt_xoff_clock_stop())
  `TEST_PROCESS(run_backlog_short_frames, "test_backlog_short_frames", test_backlog_short_frames())
  `TEST_PROCESS(run_rt_backlog_short_frames, "test_rt_backlog_short_frames", test_rt_backlog_short_frames())
