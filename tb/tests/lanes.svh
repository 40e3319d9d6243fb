  // LANES TESTS

  // Relock and deskew figures of the specification
  localparam real RELOCK_US = 76.4;          // relock after lost word lock, trained taps kept
  localparam real TRAIN_RELOCK_US = 131.0;   // eye training of every lane and relock

  localparam bit [7:0] STATUS_TIMEOUT = 8'h83;
  localparam int ACCESS_TIMEOUT = 32;        // mgmt_clk cycles from the request to the time-out

  localparam int REENTRY_SKEW = 40;          // bits, every lane of the re-entry test

  // Word-end offsets, in bits, that bring one lane back to the pipeline 10
  // cycles after its previous grant, the shortest that tb/reentry_offsets.py
  // finds for the round-robin arbiter
  localparam int REENTRY_CLOSEST [8] = '{6, 7, 1, 7, 5, 2, 6, 2};

  function automatic int rx_lanes_base(input int plane);
    return plane ? 16'hA000 : 16'h9000;
  endfunction

  function automatic int link_base(input int plane);
    return plane ? 16'h1500 : 16'h1400;
  endfunction

  function automatic string plane_name(input int plane);
    return plane ? "B" : "A";
  endfunction

  function automatic bit rx_aligned(input int plane);
    return plane ? dut.rxb_aligned : dut.rxa_aligned;
  endfunction

  // Lane skews and phases that a test needs fixed, set before the links come up
  function automatic void lanes_stimulus();
    // Room for lane 3 of plane A to slip a word later within two words of skew
    if (test == "test_lane_word_slip")
      for (int lane = 0; lane < 8; lane++) lane_skew[0][lane] = lane_skew[0][lane] % 60;

    // Every lane at one sub-UI phase and one skew, so that their words
    // complete in the same lane cycle, except plane A's lane 7, four bits
    // earlier, which completes each word one cycle ahead of the other seven
    if (test == "test_lane_reentry")
      for (int plane = 0; plane < 2; plane++)
        for (int lane = 0; lane < 8; lane++) begin
          lane_phase[plane][lane] = UI_PS / 2;
          lane_skew[plane][lane] = (plane == 0 && lane == 7) ? REENTRY_SKEW - 4 : REENTRY_SKEW;
        end
  endfunction

  // ALIGNMENT PROBES
  int aligned_falls [2];

  always @(negedge dut.rxa_aligned) if (started) aligned_falls[0]++;
  always @(negedge dut.rxb_aligned) if (started) aligned_falls[1]++;

  // Waits that poll mgmt_clk end on its edge. A SPI frame started there
  // would put every SCK edge on a mgmt_clk edge, where the design's sampling
  // of SCK becomes a race of the simulator, so the waits step off the edge.
  task automatic step_off_edge();
    #3000;
  endtask

  task automatic wait_aligned_within(input int plane, input real limit_us, input string what, output longint at);
    longint start = now();
    at = -1;
    while (!rx_aligned(plane) && real'(now() - start) < limit_us * real'(US)) @(posedge dut.mgmt_clk);
    if (rx_aligned(plane)) at = now();
    else fail($sformatf("plane %s not aligned %0.1f us after %s", plane_name(plane), limit_us, what));
    step_off_edge();
  endtask

  task automatic wait_unaligned_within(input int plane, input real limit_us, input string what, output longint at);
    longint start = now();
    at = -1;
    while (rx_aligned(plane) && real'(now() - start) < limit_us * real'(US)) @(posedge dut.mgmt_clk);
    if (!rx_aligned(plane)) at = now();
    else fail($sformatf("plane %s still aligned %0.1f us after %s", plane_name(plane), limit_us, what));
    step_off_edge();
  endtask

  // COUNTERS
  // Every read of a drop counter goes into the harness totals, because the
  // final accounting needs all of them.
  task automatic take_counter(input string name, input int index, input int address, output int value);
    reg_read(address, value);
    tb_counter(name, index, longint'(unsigned'(value)));
  endtask

  task automatic expect_no_failover(input string when);
    int cause, failovers, planes;
    reg_read(16'h1004, cause);
    reg_read(16'h1005, failovers);
    reg_read(16'h1000, planes);
    if (cause != 0 || failovers != 0 || planes[3:0] != 4'b1100)
      fail($sformatf("%s: FAIL_CAUSE %08x, FAILOVER_COUNT %0d, PORT_PLANE %04b where no failover is due", when, cause,
                     failovers, planes[3:0]));
  endtask

  // A stripe released from stale lane state after a realignment shows as a
  // CRC24 error, an aborted or dropped packet, or a second alignment loss.
  task automatic check_clean_after_realign(input int plane, input longint span_us, input string what,
                                           input bit counted_loss = 1'b1);
    int value;
    int falls;
    wait_us(2);
    take_counter("CRC24_ERRORS", plane, link_base(plane) + 16'h12, value);
    take_counter("PACKETS_ABORTED", plane, link_base(plane) + 16'h16, value);
    take_counter("OPEN_PACKET_DROPS", plane, link_base(plane) + 16'h14, value);
    take_counter("LENGTH_DROPS", plane, link_base(plane) + 16'h18, value);
    reg_read(rx_lanes_base(plane) + 16'h01, value);
    if (counted_loss && value == 0) fail($sformatf("plane %s: ALIGN_LOSSES 0 after %s", plane_name(plane), what));
    falls = aligned_falls[plane];
    wait_us(span_us);
    take_counter("CRC24_ERRORS", plane, link_base(plane) + 16'h12, value);
    if (value != 0) fail($sformatf("plane %s: %0d CRC24 errors in the %0d us after realigning from %s", plane_name(plane),
                                   value, span_us, what));
    take_counter("PACKETS_ABORTED", plane, link_base(plane) + 16'h16, value);
    if (value != 0) fail($sformatf("plane %s: %0d packets aborted in the %0d us after realigning from %s",
                                   plane_name(plane), value, span_us, what));
    take_counter("OPEN_PACKET_DROPS", plane, link_base(plane) + 16'h14, value);
    if (value != 0) fail($sformatf("plane %s: OPEN_PACKET_DROPS %0d after realigning from %s", plane_name(plane), value,
                                   what));
    take_counter("LENGTH_DROPS", plane, link_base(plane) + 16'h18, value);
    if (value != 0) fail($sformatf("plane %s: LENGTH_DROPS %0d after realigning from %s", plane_name(plane), value,
                                   what));
    reg_read(rx_lanes_base(plane) + 16'h01, value);
    if (value != 0 || aligned_falls[plane] != falls)
      fail($sformatf("plane %s lost alignment again (ALIGN_LOSSES %0d) in the %0d us after realigning from %s",
                     plane_name(plane), value, span_us, what));
  endtask

  // Polls RX_LANE_STATUS until every lane's eye training is done. Lanes
  // trained in turn would finish at least one lane's full sweep apart (128
  // taps at 42 lane cycles, 35.8 us), so a wider spread fails. The lanes'
  // own word lock times still spread the ends of a parallel training.
  localparam real LANE_TRAINING_US = 35.8;

  task automatic watch_training(input int plane, input real limit_us, input string what);
    longint start = now();
    longint first_seen [8];
    int value;
    bit cleared = 1'b0;
    for (int lane = 0; lane < 8; lane++) first_seen[lane] = -1;
    while (real'(now() - start) < limit_us * real'(US)) begin
      reg_read(rx_lanes_base(plane), value);
      if (value[31:24] != 8'hFF) cleared = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (cleared && value[24 + lane] && first_seen[lane] < 0) first_seen[lane] = now();
      if (cleared && value[31:24] == 8'hFF) break;
    end
    if (!cleared) fail($sformatf("plane %s: no lane showed its eye training running after %s", plane_name(plane), what));
    else if (value[31:24] != 8'hFF)
      fail($sformatf("plane %s: eye training done on lanes %08b only, %0.1f us after %s", plane_name(plane),
                     value[31:24], limit_us, what));
    else begin
      longint earliest = first_seen[0], latest = first_seen[0];
      for (int lane = 1; lane < 8; lane++) begin
        if (first_seen[lane] < earliest) earliest = first_seen[lane];
        if (first_seen[lane] > latest) latest = first_seen[lane];
      end
      say($sformatf("plane %s: eye training done on every lane %0.1f us after %s", plane_name(plane),
                    real'(latest - start) / real'(US), what));
      tb_measure($sformatf("spread of the lanes' eye training ends, plane %s, after %s", plane_name(plane), what),
                 real'(latest - earliest) / real'(US), LANE_TRAINING_US, "us");
    end
  endtask

  // LANE RE-ENTRY INTO THE WORD PIPELINE
  // The grants of each link's word pipeline and its lanes' word completions
  // are probed. For every grant the spacing from the same lane's previous
  // grant is recorded, and a completion of one lane in the cycle before the
  // other seven complete together is counted.
  bit     reentry_probe = 1'b0;
  int     reentry_min [2] = '{99, 99};
  int     reentry_histogram [2][17];
  int     reentry_ahead [2];
  int     reentry_together [2];

  for (genvar plane = 0; plane < 2; plane++) begin : reentry
    initial begin : probe
      longint cycle = 0;
      longint last_grant [8];
      longint spacing;
      logic [7:0] previous_complete = 8'h00;
      logic [7:0] complete;
      logic       valid;
      logic [2:0] lane;
      logic       aligned;
      wait (reentry_probe);
      for (int l = 0; l < 8; l++) last_grant[l] = -1;
      forever begin
        if (plane == 0) begin
          @(posedge dut.rx_lanes_a.rx_clk);
          complete = dut.rx_lanes_a.word_complete;
          valid = dut.rx_lanes_a.read_valid;
          lane = dut.rx_lanes_a.read_lane;
          aligned = dut.rx_lanes_a.rx_rst ? 1'b0 : &dut.rx_lanes_a.word_locked;
        end else begin
          @(posedge dut.rx_lanes_b.rx_clk);
          complete = dut.rx_lanes_b.word_complete;
          valid = dut.rx_lanes_b.read_valid;
          lane = dut.rx_lanes_b.read_lane;
          aligned = dut.rx_lanes_b.rx_rst ? 1'b0 : &dut.rx_lanes_b.word_locked;
        end
        cycle++;
        if (!aligned) begin
          for (int l = 0; l < 8; l++) last_grant[l] = -1;
        end else begin
          if (valid) begin
            if (last_grant[lane] >= 0) begin
              spacing = cycle - last_grant[lane];
              if (spacing < reentry_min[plane]) reentry_min[plane] = int'(spacing);
              if (spacing <= 16) reentry_histogram[plane][spacing]++;
            end
            last_grant[lane] = cycle;
          end
          if ($countones(previous_complete) == 1 && $countones(complete) == 7 && (complete & previous_complete) == 0)
            reentry_ahead[plane]++;
          if (complete == 8'hFF) reentry_together[plane]++;
        end
        previous_complete = complete;
      end
    end
  end

  function automatic void reentry_report(input string phase);
    for (int plane = 0; plane < 2; plane++) begin
      string line = "";
      for (int spacing = 1; spacing <= 16; spacing++)
        if (reentry_histogram[plane][spacing] != 0)
          line = {line, $sformatf(" %0d:%0d", spacing, reentry_histogram[plane][spacing])};
      say($sformatf("%s, plane %s: shortest re-entry %0d cycles; grants by spacing%s; one lane ahead of seven %0d times, all eight together %0d times",
                    phase, plane_name(plane), reentry_min[plane], line, reentry_ahead[plane], reentry_together[plane]));
    end
  endfunction

  function automatic void reentry_clear();
    for (int plane = 0; plane < 2; plane++) begin
      reentry_min[plane] = 99;
      reentry_ahead[plane] = 0;
      reentry_together[plane] = 0;
      for (int spacing = 0; spacing <= 16; spacing++) reentry_histogram[plane][spacing] = 0;
    end
  endfunction

  task automatic test_lane_reentry();
    longint changed_at, aligned_a, aligned_b;
    tb_set_option("no_loss", 1);
    tb_set_option("exact_dn", 0);
    reentry_probe = 1'b1;

    // Plane A's lane 7 one cycle ahead of the other seven, plane B's eight
    // lanes together
    upstream_mix(20, 60, 600);
    downstream_mix(12, 60, 900);
    wait_us(120);
    reentry_report("lane 7 of plane A one cycle ahead");
    if (reentry_ahead[0] == 0) fail("plane A: lane 7 never completed a word one cycle ahead of the other seven");
    if (reentry_together[1] == 0) fail("plane B: the eight lanes never completed a word in the same cycle");

    // Plane A at the closest offsets, plane B with lane 0 one cycle ahead
    changed_at = now();
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew[0][lane] = REENTRY_SKEW + REENTRY_CLOSEST[lane];
      lane_skew[1][lane] = lane == 0 ? REENTRY_SKEW - 4 : REENTRY_SKEW;
    end
    lanes_apply(0, 8'hFF);
    lanes_apply(1, 8'h01);
    wait_unaligned_within(0, 20.0, "new lane skews", aligned_a);
    wait_aligned_within(0, RELOCK_US + 40.0, "new lane skews", aligned_a);
    wait_aligned_within(1, RELOCK_US + 40.0, "new lane skews", aligned_b);
    tb_excuse(DOWNSTREAM, 4'b1111, changed_at - 8 * US, (aligned_a > aligned_b ? aligned_a : aligned_b) + 2 * US, 400,
              "both planes relock at new lane skews");
    reentry_clear();
    wait_us(120);
    reentry_report("plane A at the closest offsets, lane 0 of plane B one cycle ahead");
    if (reentry_ahead[1] == 0) fail("plane B: lane 0 never completed a word one cycle ahead of the other seven");
    tb_measure("shortest re-entry of a lane into plane A's word pipeline, as a stimulus check", real'(reentry_min[0]),
               10.0, "lane cycles");
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // RELOCK AFTER AN ERROR BURST
  // Random bits on the lanes break word lock. The relock keeps the trained
  // taps and must meet the relock figure with no failover.
  task automatic error_burst_relock(input bit [7:0] lanes, input int burst_bits);
    longint burst_at, burst_end, aligned_at, fell_at;
    int value;
    string what = $sformatf("an error burst on lanes %08b of plane A", lanes);
    for (int lane = 0; lane < 8; lane++) reg_read(rx_lanes_base(0) + 16'h28 + lane, value);
    burst_at = now();
    for (int lane = 0; lane < 8; lane++) if (lanes[lane]) tb_tm_error_burst(0, lane, burst_bits);
    #(longint'(burst_bits) * longint'(UI_PS));
    burst_end = now();
    wait_unaligned_within(0, 10.0, what, fell_at);
    wait_aligned_within(0, RELOCK_US + 40.0, what, aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, burst_at - 8 * US, (aligned_at < 0 ? now() : aligned_at) + 2 * US, 400, what);
    if (aligned_at >= 0)
      tb_measure($sformatf("relock after an error burst on lanes %08b of plane A", lanes),
                 real'(aligned_at - burst_end) / real'(US), RELOCK_US, "us");
    check_clean_after_realign(0, 60, what);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(rx_lanes_base(0) + 16'h28 + lane, value);
      if (value != int'(lanes[lane]))
        fail($sformatf("plane A lane %0d: WORD_LOCK_LOSSES %0d after %s", lane, value, what));
    end
    reg_read(rx_lanes_base(0), value);
    if (value[31:24] != 8'hFF || value[16] != 1'b1)
      fail($sformatf("RX_LANE_STATUS of plane A %08x after the relock from %s", value, what));
    expect_no_failover(what);
  endtask

  task automatic test_relock_error_burst();
    longint issued, aligned_at;
    int eye [8];
    int value;
    tb_set_option("exact_dn", 0);
    upstream_mix(20, 60, 600);
    downstream_mix(10, 60, 900);
    wait_us(20);
    for (int lane = 0; lane < 8; lane++) reg_read(rx_lanes_base(0) + 16'h08 + lane, eye[lane]);

    error_burst_relock(8'hFF, 9600);
    error_burst_relock(8'b0010_0000, 9600);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(rx_lanes_base(0) + 16'h08 + lane, value);
      say($sformatf("plane A lane %0d: EYE %08x before the bursts, %08x after", lane, eye[lane], value));
      if (!value[15]) fail($sformatf("plane A lane %0d: EYE %08x shows training failed after the relocks", lane, value));
    end

    // Training on command: every lane trains at once
    tb_excuse(DOWNSTREAM, 4'b0011, now() - 8 * US, now() + 200 * US, 400, "eye training on command");
    fork
      spi_write(rx_lanes_base(0) + 16'h02, 1);
      begin
        wait (spi_cycle == 56);
        issued = now();
      end
    join
    fork
      watch_training(0, TRAIN_RELOCK_US + 40.0, "eye training on command");
      begin
        longint fell_at;
        wait_unaligned_within(0, 20.0, "eye training on command", fell_at);
        wait_aligned_within(0, TRAIN_RELOCK_US + 40.0, "eye training on command", aligned_at);
      end
    join
    if (aligned_at >= 0)
      tb_measure("eye training on command to realignment, plane A", real'(aligned_at - issued) / real'(US),
                 TRAIN_RELOCK_US, "us");
    expect_no_failover("eye training on command");

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // RELOCK AFTER A FORWARDED CLOCK STOP
  task automatic test_relock_clock_stop();
    longint stop_at, restart_at, fell_at, aligned_at, release_at;
    int value;
    bit declared = 1'b0;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(30, 60, 600);
    downstream_mix(12, 60, 900);
    wait_us(20);

    // A stop shorter than half a monitor window is not a lost clock. The
    // gearboxes lose 1,200 bits, so every lane relocks with its taps kept.
    stop_at = now();
    fork
      begin
        forwarded_run[0] = 1'b0;
        wait_us(2);
        forwarded_run[0] = 1'b1;
      end
      while (now() - stop_at < 40 * US) begin
        @(posedge dut.mgmt_clk);
        if (dut.dom_clk_lost[RXA]) declared = 1'b1;
      end
    join_any
    restart_at = now();
    wait_unaligned_within(0, 20.0, "a 2 us clock stop", fell_at);
    wait_aligned_within(0, RELOCK_US + 40.0, "a 2 us clock stop", aligned_at);
    tb_excuse(DOWNSTREAM, 4'b0011, stop_at - 8 * US, (aligned_at < 0 ? now() : aligned_at) + 2 * US, 400,
              "plane A clock stopped for 2 us");
    if (fell_at >= 0 && aligned_at >= 0)
      tb_measure("relock after a 2 us clock stop, from the loss of alignment", real'(aligned_at - fell_at) / real'(US),
                 RELOCK_US, "us");
    wait_us(40);
    if (declared) fail("a 2 us stop of plane A's forwarded clock was declared a lost clock");
    expect_no_failover("a 2 us clock stop");

    // A stop of 60 us is a lost clock: plane A fails over, its lane domain is
    // held in reset, and when the clock returns every lane trains at once.
    // The lanes must be aligned again before the alignment-lost threshold.
    stop_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, stop_at - 10 * US, stop_at + 1000 * US, 400, "plane A clock stopped for 60 us");
    forwarded_run[0] = 1'b0;
    wait_us(60);
    forwarded_run[0] = 1'b1;
    restart_at = now();
    if (!dut.dom_rst[RXA]) fail("plane A's receive lane domain is not in reset after its clock stopped for 60 us");
    while (dut.dom_rst[RXA] && now() - restart_at < 80 * US) @(posedge dut.mgmt_clk);
    release_at = now();
    step_off_edge();
    if (dut.dom_rst[RXA]) fail("plane A's receive lane domain still in reset 80 us after its clock returned");
    say($sformatf("plane A's receive lane domain left reset %0.1f us after its clock returned",
                  real'(release_at - restart_at) / real'(US)));
    fork
      watch_training(0, TRAIN_RELOCK_US + 40.0, "the return of plane A's clock");
      wait_aligned_within(0, TRAIN_RELOCK_US + 40.0, "the return of plane A's clock", aligned_at);
    join
    if (aligned_at >= 0)
      tb_measure("eye training and relock after the clock's return, from the end of the lane reset",
                 real'(aligned_at - release_at) / real'(US), TRAIN_RELOCK_US, "us");
    reg_read(16'h1004, value);
    if (value != 1) fail($sformatf("FAIL_CAUSE %08x after a 60 us clock stop, expected plane A's clock lost alone", value));
    reg_read(16'h1005, value);
    if (value != 1) fail($sformatf("FAILOVER_COUNT %0d after a 60 us clock stop, expected 1", value));
    reg_expect(16'h1000, 4'b1111, 32'hF);

    // Plane A returns to service 256 us after it realigned, with no second failover
    for (int polls = 0; polls < 60; polls++) begin
      reg_read(16'h1003, value);
      if (value[10]) break;
    end
    if (!value[10]) fail($sformatf("plane A not back in service (PLANE_STATUS %08x)", value));
    reg_read(16'h1004, value);
    if (value != 0) fail($sformatf("FAIL_CAUSE %08x after plane A relocked", value));
    reg_read(16'h1005, value);
    if (value != 0) fail($sformatf("FAILOVER_COUNT %0d after plane A relocked", value));

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // LANE SLIP AND LANE RESET
  // Lane 3 of plane A loses word lock and comes back one word later or
  // earlier. Its lane state must start again, so alignment is lost and found
  // again, and no stripe is built from the old meta-frame position.
  task automatic test_lane_word_slip();
    longint lost_at, back_at, aligned_at, fell_at;
    int value;
    tb_set_option("exact_dn", 0);
    upstream_mix(20, 60, 600);
    downstream_mix(14, 60, 900);
    wait_us(20);
    for (int step = 0; step < 2; step++) begin
      int lane = 3;
      int shift = step == 0 ? 67 : -67;
      string what = $sformatf("a slip of lane %0d by %0d bits", lane, shift);
      reg_read(rx_lanes_base(0) + 16'h28 + lane, value);
      lost_at = now();
      tb_tm_lane_lost(0, lane, 1);
      wait_us(3);
      lane_skew[0][lane] += shift;
      lanes_apply(0, 8'(1 << lane));
      wait_us(1);
      tb_tm_lane_lost(0, lane, 0);
      back_at = now();
      say($sformatf("plane A lane %0d: skew now %0d bits", lane, lane_skew[0][lane]));
      wait_unaligned_within(0, 1.0, what, fell_at);
      wait_aligned_within(0, RELOCK_US + 40.0, what, aligned_at);
      tb_excuse(DOWNSTREAM, 4'b0011, lost_at - 8 * US, (aligned_at < 0 ? now() : aligned_at) + 2 * US, 400, what);
      if (aligned_at >= 0)
        tb_measure($sformatf("relock after %s", what), real'(aligned_at - back_at) / real'(US), RELOCK_US, "us");
      check_clean_after_realign(0, 120, what);
      reg_read(rx_lanes_base(0) + 16'h28 + lane, value);
      if (value != 1) fail($sformatf("plane A lane %0d: WORD_LOCK_LOSSES %0d after %s", lane, value, what));
      expect_no_failover(what);
    end
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // A reset of a receive lane domain alone must restart every lane's state:
  // nothing may be released before the lanes have locked again.
  task automatic test_rx_reset_stale();
    tb_set_option("exact_dn", 0);
    upstream_mix(20, 60, 600);
    downstream_mix(16, 60, 900);
    wait_us(20);
    for (int round = 0; round < 3; round++) begin
      int plane = round == 2 ? 1 : 0;
      int domain = plane ? RXB : RXA;
      int hold = round == 1 ? 25 : 0;
      longint reset_at, release_at, aligned_at;
      string what;
      reset_at = now();
      spi_write(16'h0006, 1 << domain);
      wait_us(hold);
      spi_write(16'h0006, 0);
      wait_domain_reset(domain, 1'b0);
      release_at = now();
      what = $sformatf("a %s reset held %0.1f us", domain_name(domain), real'(release_at - reset_at) / real'(US));
      wait_aligned_within(plane, TRAIN_RELOCK_US + 40.0, what, aligned_at);
      tb_excuse(DOWNSTREAM, plane ? 4'b1100 : 4'b0011, reset_at - 8 * US, (aligned_at < 0 ? now() : aligned_at) + 2 * US,
                400, what);
      if (aligned_at >= 0)
        tb_measure($sformatf("relock after %s", what), real'(aligned_at - release_at) / real'(US), TRAIN_RELOCK_US,
                   "us");
      // The reset clears ALIGN_LOSSES, so the loss itself is not counted
      check_clean_after_realign(plane, 120, what, 1'b0);
      expect_no_failover(what);
    end
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // LANE COUNTERS WITHOUT THE CLOCK
  // Plane A's lane counters are read from the copy in mgmt while the lane
  // domain has no clock: status 84, the events the host has not yet been
  // given, nothing cleared, and writes refused.

  localparam longint COPY_SETTLE_US = 40;    // time for at least one refresh of the copy

  task automatic stale_expect(input int address, input int expected, input string what);
    bit [7:0] status;
    bit [31:0] value;
    spi_read(address, status, value);
    if (status != STATUS_COPY || value != 32'(expected))
      fail($sformatf("%s (%04x) with the clock stopped: status %02x data %08x, expected status 84 data %08x", what,
                     address, status, value, expected));
  endtask

  task automatic wait_clock_lost(input int domain, input longint limit_us);
    longint start = now();
    while (!dut.dom_clk_lost[domain] && now() - start < limit_us * US) @(posedge dut.mgmt_clk);
    if (!dut.dom_clk_lost[domain])
      fail($sformatf("%s: clock not declared absent %0d us after it stopped", domain_name(domain), limit_us));
    step_off_edge();
  endtask

  task automatic wait_clock_back(input int domain, input longint limit_us);
    longint start = now();
    while ((dut.dom_clk_lost[domain] || dut.dom_rst[domain]) && now() - start < limit_us * US) @(posedge dut.mgmt_clk);
    if (dut.dom_clk_lost[domain] || dut.dom_rst[domain])
      fail($sformatf("%s: not back %0d us after its clock returned", domain_name(domain), limit_us));
    step_off_edge();
  endtask

  task automatic test_lane_counters_clock_stop();
    int base = rx_lanes_base(0);
    int eye [8];
    int lane_status;
    int header [8];
    int crc32 [8];
    int value;
    bit [7:0] status;
    bit [31:0] data;
    longint stop_at;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    tb_excuse(DOWNSTREAM, 4'b0011, now(), now() + 2000 * US, 400, "bit errors on plane A and its clock stopped");
    upstream_mix(10, 60, 600);
    downstream_mix(6, 60, 900);
    wait_us(10);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(base + 16'h10 + lane, value);
      reg_read(base + 16'h18 + lane, value);
    end

    // Lane l takes l mod 3 + 1 framing-bit errors and, on odd lanes, one
    // payload-bit error, at most one per lane and meta-frame
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (round < lane % 3 + 1) tb_tm_inject(0, lane, 1);
        else if (round == 3 && lane % 2 == 1) tb_tm_inject(0, lane, 0);
      end
      wait_us(16);
    end
    for (int lane = 0; lane < 8; lane++) begin
      header[lane] = int'(tb_tm_injected(0, lane, 1, -1));
      crc32[lane] = int'(tb_tm_injected(0, lane, 0, -1));
    end

    // Lane 0's framing errors are read once with status OK, so the copy must
    // hold only the two that follow
    reg_read(base + 16'h10, value);
    if (value != header[0]) fail($sformatf("plane A lane 0: SYNC_HEADER_ERRORS %0d for %0d injected", value, header[0]));
    tb_tm_inject(0, 0, 1);
    wait_us(16);
    tb_tm_inject(0, 0, 1);
    wait_us(16);
    header[0] = int'(tb_tm_injected(0, 0, 1, -1)) - header[0];
    wait_us(COPY_SETTLE_US);
    for (int lane = 0; lane < 8; lane++) reg_read(base + 16'h08 + lane, eye[lane]);
    reg_read(base, lane_status);

    // Stop and wait until the clock is declared absent
    stop_at = now();
    forwarded_run[0] = 1'b0;
    wait_clock_lost(RXA, 30);
    say($sformatf("plane A's clock declared absent %0.1f us after it stopped", real'(now() - stop_at) / real'(US)));
    spi_read(16'h0004, status, data);
    if (status != STATUS_OK || !data[RXA]) fail($sformatf("DOMAIN_CLOCK_ABSENT %08x (status %02x)", data, status));

    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < 8; lane++) begin
        stale_expect(base + 16'h10 + lane, header[lane], $sformatf("SYNC_HEADER_ERRORS of lane %0d", lane));
        stale_expect(base + 16'h18 + lane, crc32[lane], $sformatf("CRC32_ERRORS of lane %0d", lane));
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      stale_expect(base + 16'h08 + lane, eye[lane], $sformatf("EYE of lane %0d", lane));
      stale_expect(base + 16'h20 + lane, 0, $sformatf("SCRAMBLER_MISMATCHES of lane %0d", lane));
      stale_expect(base + 16'h28 + lane, 0, $sformatf("WORD_LOCK_LOSSES of lane %0d", lane));
    end
    stale_expect(base, lane_status, "RX_LANE_STATUS");
    stale_expect(base + 16'h01, 0, "ALIGN_LOSSES");

    // The peek alias is not in the copy, and writes are refused while the
    // domain is down
    spi_read(base + 16'h110, status, data);
    if (status != STATUS_DOMAIN || data != 0)
      fail($sformatf("read of the peek alias with the clock stopped: status %02x data %08x, expected 82 and 0", status,
                     data));
    spi_write(base + 16'h02, 1);
    reg_read(16'h0009, value);
    if (value[7:0] != STATUS_DOMAIN) fail($sformatf("write to RX_CONTROL with the clock stopped: status %02x", value[7:0]));
    stale_expect(base + 16'h10, header[0], "SYNC_HEADER_ERRORS of lane 0 after the refused write");

    // The clock returns: the lane domain leaves reset with cleared counters
    forwarded_run[0] = 1'b1;
    wait_clock_back(RXA, 80);
    for (int lane = 0; lane < 8; lane++) reg_expect(base + 16'h10 + lane, 0);
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // REGISTER ACCESS ACROSS A CLOCK STOP
  // A stopped RXC that the monitor declares absent also resets its rxc
  // domain, which clears the port's receive counters. The ports are therefore
  // idle, with every frame through the port RX FIFO, whenever a clock stops,
  // and RX_FRAMES is checked here against the frames of each step.
  task automatic wait_port_idle(input int port);
    while (tb_phy_queued(port) > 0) wait_us(1);
    wait_us(3);
  endtask

  // Reads LATE_STATUS of a domain until no access to it is outstanding, and
  // returns the late outcome with its data, or 0 when none was held
  task automatic take_late_outcome(input int domain, output bit [7:0] outcome, output int data);
    int late;
    outcome = 8'h00;
    data = 0;
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(16'h0030 + domain, late);
      if (late[31]) begin
        outcome = late[7:0];
        reg_read(16'h0040 + domain, data);
        return;
      end
      if (!late[30]) return;
      wait_us(2);
    end
    fail($sformatf("%s: an access is still outstanding (LATE_STATUS %08x)", domain_name(domain), late));
  endtask

  // A read of RX_FRAMES is issued while port p's RXC is stopped, and the
  // clock returns some cycles before or after the hub's time-out. The read is
  // served in time or late, or dropped by a reset if the monitor declared the
  // clock absent. The two frames counted before the stop must show exactly
  // once, in the read, in LATE_DATA or in the next read.
  task automatic rxc_timeout_race(input int port, input int offset, inout int judged, inout int in_time,
                                  inout int late);
    bit [7:0] status;
    bit [31:0] value;
    bit [7:0] outcome;
    int late_data;
    int domain = RXC0 + port;
    int frames;
    int seen;
    bit declared = 1'b0;
    wait_port_idle(port);
    reg_read(16'h3000 + 16'h1000 * port, frames);
    tb_up_add(port, 2, 60, 200, GOOD, -1);
    wait_port_idle(port);
    spi_hold_before_last = 1'b1;
    fork
      spi_read(16'h3000 + 16'h1000 * port, status, value);
      begin
        @(spi_holding);
        rxc_run[port] = 1'b0;
        #100000;
        -> spi_resume;
        @(posedge spi_sck);
        repeat (3 + ACCESS_TIMEOUT + offset) begin
          @(posedge dut.mgmt_clk);
          if (dut.dom_clk_lost[domain]) declared = 1'b1;
        end
        rxc_run[port] = 1'b1;
      end
    join
    spi_hold_before_last = 1'b0;
    seen = status == STATUS_OK ? int'(value) : 0;
    if (status != STATUS_OK && status != STATUS_TIMEOUT)
      fail($sformatf("rxc%0d: read under a clock stop ends with status %02x", port, status));
    else if (status == STATUS_TIMEOUT && value != 0)
      fail($sformatf("rxc%0d: read with status 83 returned data %08x", port, value));

    // A monitor window that held the stop can end after the clock is back,
    // so the absence may still be declared for up to two windows
    for (int cycles = 0; cycles < 1100; cycles++) begin
      @(posedge dut.mgmt_clk);
      if (dut.dom_clk_lost[domain]) declared = 1'b1;
    end
    wait_clock_back(domain, 80);
    wait_us(1);
    outcome = 8'h00;
    if (status == STATUS_TIMEOUT) begin
      take_late_outcome(domain, outcome, late_data);
      if (outcome == STATUS_OK) seen += late_data;
      else if (outcome == 8'h00) fail($sformatf("rxc%0d: no late outcome for a read that ended with 83", port));
    end
    reg_read(16'h3000 + 16'h1000 * port, frames);
    seen += frames;
    say($sformatf("rxc%0d back %0d mgmt_clk cycles after the time-out of a read: status %02x, late outcome %02x (data %0d), then RX_FRAMES %0d%s",
                  port, offset, status, outcome, late_data, frames, declared ? ", clock declared absent" : ""));
    if (status == STATUS_OK) in_time++;
    if (outcome == STATUS_OK) late++;
    if (!declared) begin
      judged++;
      if (seen != 2)
        fail($sformatf("rxc%0d: %0d frames seen through the read, LATE_DATA and RX_FRAMES, for 2 received", port, seen));
    end
  endtask

  // The read of a lane counter is issued and plane A's forwarded clock stops
  // a few cycles later, while the access may still be pending. The two
  // errors must show exactly once: in that read, in LATE_DATA, or in the copy
  // read while the domain is down.
  task automatic rxa_stop_under_read(input int offset);
    int base = rx_lanes_base(0);
    int seen, late_data;
    bit [7:0] status, copy_status, outcome;
    bit [31:0] value, copy_value;
    reg_read(base + 16'h10, seen);
    tb_tm_inject(0, 0, 1);
    wait_us(16);
    tb_tm_inject(0, 0, 1);
    wait_us(16);
    wait_us(COPY_SETTLE_US);
    spi_hold_before_last = 1'b1;
    fork
      spi_read(base + 16'h10, status, value);
      begin
        @(spi_holding);
        -> spi_resume;
        @(posedge spi_sck);
        repeat (offset) @(posedge dut.mgmt_clk);
        forwarded_run[0] = 1'b0;
      end
    join
    spi_hold_before_last = 1'b0;
    if (status != STATUS_OK && status != STATUS_TIMEOUT)
      fail($sformatf("read of a lane counter as the clock stopped ends with status %02x", status));
    else if (status == STATUS_TIMEOUT && value != 0)
      fail($sformatf("read with status 83 returned data %08x", value));
    seen = status == STATUS_OK ? int'(value) : 0;
    wait_clock_lost(RXA, 30);
    spi_read(base + 16'h10, copy_status, copy_value);
    if (copy_status != STATUS_COPY)
      fail($sformatf("read of a lane counter with the clock stopped: status %02x", copy_status));
    else seen += int'(copy_value);
    wait_us(10);
    forwarded_run[0] = 1'b1;
    wait_clock_back(RXA, 80);
    outcome = 8'h00;
    late_data = 0;
    // No late outcome means that the read was refused, not issued: a refresh
    // read of the copy was in progress when the clock stopped
    if (status == STATUS_TIMEOUT) begin
      take_late_outcome(RXA, outcome, late_data);
      if (outcome == STATUS_OK) seen += late_data;
    end
    say($sformatf("plane A clock stopped %0d mgmt_clk cycles after a read was issued: status %02x data %0d, copy %02x data %0d, late outcome %02x data %0d",
                  offset, status, value, copy_status, copy_value, outcome, late_data));
    if (seen != 2) fail($sformatf("SYNC_HEADER_ERRORS of lane 0: %0d seen for 2 errors", seen));
    wait_aligned(0);
    step_off_edge();
  endtask

  // An access to a domain whose clock is stopped completes at once with
  // status 82, and an access that lands in the first cycles after the domain
  // is back is served normally, with the reset values.
  task automatic rxc_stopped_access(input int port, input int offset);
    bit [7:0] status;
    bit [31:0] value;
    int domain = RXC0 + port;
    int frames;
    wait_port_idle(port);
    reg_read(16'h3000 + 16'h1000 * port, frames);
    rxc_run[port] = 1'b0;
    wait_clock_lost(domain, 30);
    spi_read(16'h3000 + 16'h1000 * port, status, value);
    if (status != STATUS_DOMAIN || value != 0)
      fail($sformatf("rxc%0d with its clock stopped: status %02x data %08x, expected 82 and 0", port, status, value));
    spi_read(16'h0004, status, value);
    if (status != STATUS_OK || !value[domain])
      fail($sformatf("DOMAIN_CLOCK_ABSENT %08x (status %02x) with the clock of rxc%0d stopped", value, status, port));
    spi_hold_before_last = 1'b1;
    fork
      spi_read(16'h3000 + 16'h1000 * port, status, value);
      begin
        @(spi_holding);
        rxc_run[port] = 1'b1;
        while (dut.dom_clk_lost[domain] || dut.dom_rst[domain]) @(posedge dut.mgmt_clk);
        repeat (offset) @(posedge dut.mgmt_clk);
        -> spi_resume;
      end
    join
    spi_hold_before_last = 1'b0;
    say($sformatf("rxc%0d: read landing %0d mgmt_clk cycles after the domain came back: status %02x data %0d",
                  port, offset, status, value));
    if (!(status == STATUS_OK || status == STATUS_DOMAIN) || value != 0)
      fail($sformatf("rxc%0d: first read after the clock returned ends with status %02x data %08x", port, status, value));
    tb_up_add(port, 3, 60, 200, GOOD, -1);
    wait_port_idle(port);
    reg_read(16'h3000 + 16'h1000 * port, frames);
    if (frames != 3) fail($sformatf("rxc%0d: RX_FRAMES %0d for 3 frames after the clock returned", port, frames));
  endtask

  task automatic test_access_clock_race();
    int offsets [10] = '{-12, -6, -3, -1, 0, 1, 2, 3, 5, 9};
    int judged = 0, in_time = 0, late = 0;
    tb_set_option("no_loss", 1);
    tb_set_option("exact_rx_ports", 0);
    downstream_mix(2, 60, 400);
    wait_us(10);
    for (int i = 0; i < 10; i++) rxc_timeout_race(0, offsets[i], judged, in_time, late);
    say($sformatf("%0d of 10 reads under a clock stop judged: %0d answered in time, %0d served late", judged, in_time,
                  late));
    if (judged < 3) fail($sformatf("only %0d reads saw their clock return before it was declared absent", judged));
    if (in_time == 0 || late == 0) fail("the clock returns did not fall on both sides of the time-out");
    for (int port = 0; port < 4; port++) rxc_stopped_access(port, port == 0 ? 0 : 2 * port - 1);
    account(1500);
  endtask

  // Plane B's forwarded clock stops: a lane counter read gets 84, and a read
  // landing in the first cycles after the domain is back gets the reset value
  // with 80, or zero with 84 or 82 while mgmt still sees the domain down
  task automatic rxb_clock_return_access(input int offset);
    int base = rx_lanes_base(1);
    bit [7:0] status;
    bit [31:0] value;
    forwarded_run[1] = 1'b0;
    wait_clock_lost(RXB, 30);
    spi_read(base + 16'h10, status, value);
    if (status != STATUS_COPY) fail($sformatf("rxb lane counter with the clock stopped: status %02x", status));
    spi_hold_before_last = 1'b1;
    fork
      spi_read(base + 16'h10, status, value);
      begin
        @(spi_holding);
        forwarded_run[1] = 1'b1;
        while (dut.dom_clk_lost[RXB] || dut.dom_rst[RXB]) @(posedge dut.mgmt_clk);
        repeat (offset) @(posedge dut.mgmt_clk);
        -> spi_resume;
      end
    join
    spi_hold_before_last = 1'b0;
    say($sformatf("rxb: read landing %0d mgmt_clk cycles after the domain came back: status %02x data %0d", offset, status,
                  value));
    if (!(status == STATUS_OK || status == STATUS_COPY || status == STATUS_DOMAIN) || value != 0)
      fail($sformatf("rxb: first read after the clock returned ends with status %02x data %08x", status, value));
    wait_aligned(1);
    step_off_edge();
  endtask

  task automatic test_access_lane_clock_stop();
    int offsets [3] = '{0, 6, 9};
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(20, 60, 600);

    // Downstream traffic only once the planes are done failing. The traffic
    // managers have no failover of their own, so packets held at one when its
    // plane failed would go out when the ports come back to that plane, after
    // newer ones sent on the other.
    for (int i = 0; i < 3; i++) rxa_stop_under_read(offsets[i]);
    // Plane A back in service first, so that plane B's failover has somewhere to go
    begin
      int value;
      for (int polls = 0; polls < 60; polls++) begin
        reg_read(16'h1003, value);
        if (value[10]) break;
      end
      if (!value[10]) fail($sformatf("plane A not back in service (PLANE_STATUS %08x)", value));
    end
    rxb_clock_return_access(1);
    downstream_mix(3, 60, 900);
    account(1500);
  endtask

  `TEST_PROCESS(run_lane_reentry, "test_lane_reentry", test_lane_reentry())
  `TEST_PROCESS(run_relock_error_burst, "test_relock_error_burst", test_relock_error_burst())
  `TEST_PROCESS(run_relock_clock_stop, "test_relock_clock_stop", test_relock_clock_stop())
  `TEST_PROCESS(run_lane_word_slip, "test_lane_word_slip", test_lane_word_slip())
  `TEST_PROCESS(run_rx_reset_stale, "test_rx_reset_stale", test_rx_reset_stale())
  `TEST_PROCESS(run_lane_counters_clock_stop, "test_lane_counters_clock_stop", test_lane_counters_clock_stop())
  `TEST_PROCESS(run_access_clock_race, "test_access_clock_race", test_access_clock_race())
  `TEST_PROCESS(run_access_lane_clock_stop, "test_access_lane_clock_stop", test_access_lane_clock_stop())
