  // TRAINING AT THE SHORTEST RE-READ

  // A hunt position is given up after HUNT_WORDS words without word lock,
  // counted from the first read that finds the lane no longer busy. The
  // read that still sees the busy flag and a word held off after the
  // command can add one each, so a closed hunt position lasts 300 to 302
  // of the lane's words from the tap's last step in to its first step out.
  localparam int REREAD_HUNT_WORDS = 300;
  localparam int REREAD_HUNT_SLACK = 2;

  // A sweep step of 4 taps takes 10 words (one busy, one settling, eight
  // measured), and a hold-off adds at most one
  localparam int REREAD_STEP_WORDS = 11;

  localparam int REREAD_HUNT_TAPS [3] = '{0, 16, 32};

  // READ PROBE
  // The word path hands plane A's words to the training controller in
  // read_valid and read_lane. For the lane under test the probe counts its
  // reads between the DELAYF tap's moves and the spacing of each read from
  // the last, apart for the hunt and the sweep. A move steps one tap every
  // 4 lane cycles, so a tap change more than 8 cycles after the last one
  // begins a move.
  bit     reread_probe = 1'b0;
  int     reread_lane = 0;
  int     reread_phase = 0;           // 0 before the hunt, 1 hunting, 2 sweeping
  int     reread_reads = 0;           // reads since the tap last changed
  int     reread_tap = -1;
  int     reread_hunt_words [3];
  int     reread_step_words [$];
  int     reread_short [2][2];        // per phase (hunt, sweep): reads at 10 cycles or less, all reads
  int     reread_spacing_min [2];
  longint reread_cycle = 0;
  longint reread_last = -1;
  longint reread_changed = -1;        // cycle of the last tap change
  int     reread_move_tap = -1;       // tap at which the last move began
  bit     reread_move_up = 1'b0;      // the last move began with a step up
  int     reread_move_reads = 0;      // reads since the last move began

  function automatic void reread_clear();
    reread_phase = 0;
    reread_reads = 0;
    reread_tap = -1;
    reread_last = -1;
    reread_changed = -1;
    reread_move_tap = -1;
    reread_move_up = 1'b0;
    reread_move_reads = 0;
    reread_step_words.delete();
    for (int k = 0; k < 3; k++) reread_hunt_words[k] = -1;
    for (int p = 0; p < 2; p++) begin
      reread_short[p] = '{0, 0};
      reread_spacing_min[p] = 99;
    end
  endfunction

  always @(posedge dut.rx_lanes_a.rx_clk) begin
    reread_cycle++;
    if (reread_probe) begin
      int tap;
      bit read;
      tap = delay_tap(reread_lane);
      read = dut.rx_lanes_a.read_valid && dut.rx_lanes_a.read_lane == 3'(reread_lane);

      if (tap != reread_tap) begin
        if (reread_tap >= 0) begin
          // A closed hunt position is left by a move of 16 taps up
          for (int k = 0; k < 3; k++)
            if (reread_phase == 1 && reread_tap == REREAD_HUNT_TAPS[k] && tap == REREAD_HUNT_TAPS[k] + 1)
              reread_hunt_words[k] = reread_reads;
          // A sweep step is the time from the start of one move of 4 taps up
          // to the start of the next move up
          if (reread_changed >= 0 && reread_cycle - reread_changed > 8) begin
            if (reread_phase == 2 && reread_move_up && tap == reread_tap + 1 && reread_tap == reread_move_tap + 4)
              reread_step_words.push_back(reread_move_reads);
            reread_move_tap = reread_tap;
            reread_move_up = tap == reread_tap + 1;
            reread_move_reads = 0;
          end
          if (reread_phase == 1 && tap >= 48) reread_phase = 2;
        end
        if (reread_phase == 0 && tap == 0) reread_phase = 1;
        reread_changed = reread_cycle;
        reread_reads = 0;
        reread_tap = tap;
      end

      if (read) begin
        if (reread_phase != 0) begin
          reread_short[reread_phase - 1][1]++;
          if (reread_last >= 0) begin
            if (reread_cycle - reread_last <= 10) reread_short[reread_phase - 1][0]++;
            if (reread_cycle - reread_last < reread_spacing_min[reread_phase - 1])
              reread_spacing_min[reread_phase - 1] = int'(reread_cycle - reread_last);
          end
        end
        reread_last = reread_cycle;
        reread_reads++;
        reread_move_reads++;
      end
    end
  end

  // The lane of plane A that the word pipeline re-reads at 10 cycles most
  // often, counted over a short window
  task automatic reread_pick_lane(output int lane, output int short_reads);
    int counts [8];
    longint last [8];
    longint cycle = 0;
    for (int l = 0; l < 8; l++) begin
      counts[l] = 0;
      last[l] = -1;
    end
    repeat (20000) begin
      @(posedge dut.rx_lanes_a.rx_clk);
      cycle++;
      if (dut.rx_lanes_a.read_valid) begin
        int l = int'(dut.rx_lanes_a.read_lane);
        if (last[l] >= 0 && cycle - last[l] <= 10) counts[l]++;
        last[l] = cycle;
      end
    end
    lane = 0;
    for (int l = 1; l < 8; l++) if (counts[l] > counts[lane]) lane = l;
    short_reads = counts[lane];
  endtask

  // Eye training on command of plane A, with the lanes at the word-end
  // offsets of test_lane_reentry, the chosen lane's eye closed below the
  // fourth hunt position and above open_high
  task automatic reread_training(input int lane, input int open_high, output int centre, output int width);
    longint issued, fell_at, aligned_at;
    int value;
    eye_open_low = HUNT_CLOSED_BELOW;
    eye_open_high = open_high;
    eye_lane = lane;
    reread_clear();
    reread_lane = lane;
    reread_probe = 1'b1;
    tb_excuse(DOWNSTREAM, 4'b0011, now() - 8 * US, now() + 400 * US, 400, "eye training at the shortest re-read");
    fork
      spi_write(rx_lanes_base(0) + 16'h02, 1);
      begin
        wait (spi_cycle == 56);
        issued = now();
      end
    join
    wait_unaligned_within(0, 20.0, "eye training on command", fell_at);
    wait_aligned_within(0, CLOSED_TRAINING_US + 60.0, "eye training at the shortest re-read", aligned_at);
    reread_probe = 1'b0;
    if (aligned_at >= 0)
      tb_measure("eye training at the shortest re-read, command to realignment", real'(aligned_at - issued) / real'(US),
                 CLOSED_TRAINING_US, "us");
    reg_read(rx_lanes_base(0) + 16'h08 + lane, value);
    centre = value[6:0];
    width = value[14:8];
    eye_lane = -1;
  endtask

  task automatic test_train_reread();
    longint changed_at, aligned_at;
    int lane, short_reads, centre, width, open_high, reference_centre, reference_width;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(40, 60, 600);
    downstream_mix(16, 60, 900);
    wait_us(20);

    // Reference: the same eye trained at the ordinary spacing, every lane
    // of plane A at one phase and one skew, which completes all eight
    // together and re-reads each lane 16 or 17 cycles apart
    changed_at = now();
    for (int l = 0; l < 8; l++) begin
      lane_phase[0][l] = UI_PS / 2;
      lane_skew[0][l] = REENTRY_SKEW;
    end
    lanes_apply(0, 8'hFF);
    wait_unaligned_within(0, 20.0, "new lane skews", aligned_at);
    wait_aligned_within(0, RELOCK_US + 60.0, "new lane skews", aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, changed_at - 8 * US, aligned_at + 2 * US, 400, "plane A relocks at new lane skews");

    // The lane is chosen at the closest offsets first, so that the
    // reference trains the same lane
    for (int l = 0; l < 8; l++) lane_skew[0][l] = REENTRY_SKEW + REENTRY_CLOSEST[l];
    changed_at = now();
    lanes_apply(0, 8'hFF);
    wait_unaligned_within(0, 20.0, "the closest word-end offsets", aligned_at);
    wait_aligned_within(0, RELOCK_US + 60.0, "the closest word-end offsets", aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, changed_at - 8 * US, aligned_at + 2 * US, 400,
              "plane A relocks at the closest word-end offsets");
    reread_pick_lane(lane, short_reads);
    say($sformatf("plane A lane %0d is read again within 10 cycles %0d times in 20,000 cycles", lane, short_reads));
    if (short_reads == 0) fail("no lane of plane A was read again within 10 cycles at the closest word-end offsets");

    // The eye closes below the fourth hunt position and 40 taps above it,
    // so the sweep meets a closed tap and the centre depends on every
    // measurement near it
    open_high = HUNT_CLOSED_BELOW + 40;

    for (int l = 0; l < 8; l++) lane_skew[0][l] = REENTRY_SKEW;
    changed_at = now();
    lanes_apply(0, 8'hFF);
    wait_unaligned_within(0, 20.0, "the ordinary offsets", aligned_at);
    wait_aligned_within(0, RELOCK_US + 60.0, "the ordinary offsets", aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, changed_at - 8 * US, aligned_at + 2 * US, 400, "plane A relocks at ordinary offsets");
    reread_training(lane, open_high, reference_centre, reference_width);
    say($sformatf("reference: plane A lane %0d trained at tap %0d, width %0d, shortest re-read %0d cycles in the hunt",
                  lane, reference_centre, reference_width, reread_spacing_min[0]));

    // The same training at the closest offsets
    for (int l = 0; l < 8; l++) lane_skew[0][l] = REENTRY_SKEW + REENTRY_CLOSEST[l];
    changed_at = now();
    lanes_apply(0, 8'hFF);
    wait_unaligned_within(0, 20.0, "the closest word-end offsets", aligned_at);
    wait_aligned_within(0, RELOCK_US + 60.0, "the closest word-end offsets", aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, changed_at - 8 * US, aligned_at + 2 * US, 400,
              "plane A relocks at the closest word-end offsets");
    reread_training(lane, open_high, centre, width);

    say($sformatf("plane A lane %0d: hunt positions lasted %0d, %0d and %0d words; reads within 10 cycles %0d of %0d in the hunt (shortest %0d), %0d of %0d in the sweep (shortest %0d); %0d sweep steps",
                  lane, reread_hunt_words[0], reread_hunt_words[1], reread_hunt_words[2], reread_short[0][0],
                  reread_short[0][1], reread_spacing_min[0], reread_short[1][0], reread_short[1][1],
                  reread_spacing_min[1], reread_step_words.size()));
    if (reread_short[0][0] == 0) fail("no read of the lane came within 10 cycles of the last during the hunt");
    if (reread_short[1][0] == 0) fail("no read of the lane came within 10 cycles of the last during the sweep");
    for (int k = 0; k < 3; k++) begin
      if (reread_hunt_words[k] < 0)
        fail($sformatf("plane A lane %0d never left the closed hunt position at tap %0d", lane, REREAD_HUNT_TAPS[k]));
      else if (reread_hunt_words[k] < REREAD_HUNT_WORDS ||
               reread_hunt_words[k] > REREAD_HUNT_WORDS + REREAD_HUNT_SLACK)
        fail($sformatf("plane A lane %0d stayed %0d words at the closed hunt position at tap %0d, expected %0d to %0d",
                       lane, reread_hunt_words[k], REREAD_HUNT_TAPS[k], REREAD_HUNT_WORDS,
                       REREAD_HUNT_WORDS + REREAD_HUNT_SLACK));
    end
    if (reread_step_words.size() < 5) fail($sformatf("only %0d sweep steps of plane A lane %0d were seen", reread_step_words.size(), lane));
    foreach (reread_step_words[k])
      if (reread_step_words[k] > REREAD_STEP_WORDS)
        fail($sformatf("sweep step %0d of plane A lane %0d took %0d words, at most %0d allowed", k, lane,
                       reread_step_words[k], REREAD_STEP_WORDS));
    say($sformatf("plane A lane %0d trained at tap %0d, width %0d, against %0d and %0d at the ordinary spacing", lane,
                  centre, width, reference_centre, reference_width));
    if (centre != reference_centre || width != reference_width)
      fail($sformatf("plane A lane %0d trained at tap %0d, width %0d, at the shortest re-read and at tap %0d, width %0d, at the ordinary spacing",
                     lane, centre, width, reference_centre, reference_width));
    if (centre < HUNT_CLOSED_BELOW || centre > open_high)
      fail($sformatf("plane A lane %0d trained at tap %0d, outside the open taps %0d to %0d", lane, centre,
                     HUNT_CLOSED_BELOW, open_high));
    expect_no_failover("eye training at the shortest re-read");

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  `TEST_PROCESS(run_train_reread, "test_train_reread", test_train_reread())
