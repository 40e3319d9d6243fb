  // FAILOVER IN THE CYCLES OF THREE GRANTS

  // One packet each on channels 10 and 9 (port 1) and 0 (port 0) waits
  // behind a far-end XOFF on plane A. Strict priority grants them in that
  // order once the XON arrives, so port 0's grant comes last. A failover of
  // plane A moves both ports. Each packet of 600 bytes takes three bursts.
  localparam int GRANT_CHANNELS [3] = '{10, 9, 0};
  localparam int GRANT_BYTES = 600;
  localparam int GRANT_TRIALS = 10;

  // The failover is forced through the far-end link-down cause of plane A,
  // held for one core_clk cycle, so that it can be placed on a chosen cycle.
  // Plane A stays aligned and healthy, so it is back in service at once
  // (in the upgrade image after its restart), and the ports are moved back
  // on command for the next trial.
  bit     grant_probe = 1'b0;
  longint grant_cycle = 0;
  longint grant_xon_cycle = -1;       // XON for all three channels reaches plane A's link core
  longint grant_flip_cycle = -1;      // port 0 leaves plane A
  longint grant_force_cycle = -1;
  longint grant_at [3];               // first grant of each channel on plane A
  int     grant_count [3];
  int     grant_near_flip = 0;        // grants at or up to 3 cycles after the flip

  // The first control word from plane A's far end that carries XON for the
  // three channels, at the link core's input. Its CRC24 is checked with the
  // next control word, so far_xon follows some cycles later, and the
  // failover can be placed ahead of the first grant.
  function automatic bit grant_xon_word();
    if (!(dut.rxa_valid && dut.rxa_word[64] && dut.rxa_word[63] && dut.rxa_word[56])) return 1'b0;
    for (int k = 0; k < 3; k++)
      if (!dut.rxa_word[40 + GRANT_CHANNELS[k]]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge dut.core_clk) begin
    grant_cycle++;
    if (grant_probe && !dut.core_rst) begin
      if (grant_xon_cycle < 0 && grant_xon_word()) grant_xon_cycle = grant_cycle;
      if (grant_flip_cycle < 0 && dut.port_plane[0]) grant_flip_cycle = grant_cycle;
      if (dut.sched_req_a && dut.sched_ready_a)
        for (int k = 0; k < 3; k++)
          if (dut.sched_channel_a == 5'(GRANT_CHANNELS[k])) begin
            grant_count[k]++;
            if (grant_at[k] < 0) grant_at[k] = grant_cycle;
            if (grant_flip_cycle >= 0 && grant_cycle - grant_flip_cycle <= 3) grant_near_flip++;
          end
    end
  end

  task automatic grant_clear();
    grant_xon_cycle = -1;
    grant_flip_cycle = -1;
    grant_force_cycle = -1;
    grant_near_flip = 0;
    for (int k = 0; k < 3; k++) begin
      grant_at[k] = -1;
      grant_count[k] = 0;
    end
  endtask

  task automatic wait_plane_a_service(input longint limit_us);
    int value;
    longint start = now();
    do reg_read(16'h1003, value);
    while (!(!value[0] && value[10]) && now() - start < limit_us * US);
    if (value[0] || !value[10]) fail($sformatf("plane A not back in service %0d us after a forced failover, PLANE_STATUS %08x",
                                               limit_us, value));
  endtask

  // One trial: the three packets queue behind XOFF, XON releases them, and
  // the failover is forced offset cycles after the control word that turns
  // the three channels XON reaches plane A's link core (no failover for a
  // negative offset).
  task automatic grant_trial(input int offset, output int first_grant, output bit hit);
    for (int k = 0; k < 3; k++) tb_tm_set_xoff(0, GRANT_CHANNELS[k], 1, now());
    wait_us(4);
    for (int k = 0; k < 3; k++) tb_up_add_priority(GRANT_CHANNELS[k] / 8, GRANT_CHANNELS[k] % 8, GRANT_BYTES, GRANT_BYTES);
    wait_us(12);
    grant_clear();
    grant_probe = 1'b1;
    for (int k = 0; k < 3; k++) tb_tm_set_xoff(0, GRANT_CHANNELS[k], 0, now());
    while (grant_xon_cycle < 0) @(posedge dut.core_clk);
    if (offset >= 0) begin
      while (grant_cycle < grant_xon_cycle + offset) @(posedge dut.core_clk);
      grant_force_cycle = grant_cycle;
      force dut.failover.far_down = 2'b01;
      @(posedge dut.core_clk);
      release dut.failover.far_down;
    end
    wait_us(20);
    grant_probe = 1'b0;
    first_grant = grant_at[0] < 0 ? -1 : int'(grant_at[0] - grant_xon_cycle);
    // The case of the finding: the scheduler grants every third cycle, so
    // the three grants fall within 6 cycles before and 3 after the flip, and
    // at least the last of them with the stale mask
    hit = grant_flip_cycle >= 0 && grant_near_flip > 0;
    for (int k = 0; k < 3; k++)
      if (grant_at[k] < 0 || grant_at[k] < grant_flip_cycle - 6 || grant_at[k] > grant_flip_cycle + 3) hit = 1'b0;
    say($sformatf("three grants, offset %0d: grants after XON at %0d, %0d, %0d cycles (channels %0d, %0d, %0d), port 0 left plane A at %0d, %0d grants within 3 cycles of it%s",
                  offset, grant_at[0] < 0 ? -1 : grant_at[0] - grant_xon_cycle,
                  grant_at[1] < 0 ? -1 : grant_at[1] - grant_xon_cycle, grant_at[2] < 0 ? -1 : grant_at[2] - grant_xon_cycle,
                  GRANT_CHANNELS[0], GRANT_CHANNELS[1], GRANT_CHANNELS[2],
                  grant_flip_cycle < 0 ? -1 : grant_flip_cycle - grant_xon_cycle, grant_near_flip,
                  hit ? ", all three around the flip" : ""));
    if (offset >= 0) begin
      if (grant_flip_cycle < 0) fail($sformatf("the forced failover at offset %0d did not move port 0", offset));
      wait_plane_a_service(400);
      move_port(0, 0);
      move_port(1, 0);
    end
  endtask

  task automatic failover_three_grants(input bit upgrade);
    int first_grant, start_offset, hits, value;
    bit hit;
    if (upgrade) rt_start();
    // In the upgrade image WINDOW_LOST and FAILOVER_DROPS both count the
    // dropped window, so only the per-packet rule of the scoreboard applies
    if (upgrade) tb_set_option("exact_up", 0);
    // No other traffic during the trials: with no downstream burst the far
    // end's next control word follows at once, so the XON takes the same
    // time to reach the scheduler in every trial
    wait_us(10);

    grant_trial(-1, first_grant, hit);
    if (first_grant < 0) begin
      fail("calibration: channel 10 was never granted on plane A after its XON");
      first_grant = 12;
    end

    // The forced cause takes a few cycles to move the port, so the offsets
    // run from well before the first grant to just after it
    hits = 0;
    start_offset = first_grant > 8 ? first_grant - 8 : 0;
    for (int trial = 0; trial < GRANT_TRIALS; trial++) begin
      grant_trial(start_offset + trial, value, hit);
      if (hit) hits++;
    end
    say($sformatf("%0d of %0d trials placed the failover among the three grants", hits, GRANT_TRIALS));
    if (hits == 0) fail("no trial placed the failover among three grants with one after it");
    reg_read(16'h1005, value);
    if (value != GRANT_TRIALS) fail($sformatf("FAILOVER_COUNT %0d after %0d forced failovers", value, GRANT_TRIALS));

    upstream_mix(2, 60, 300);
    downstream_mix(1, 60, 300);
    if (upgrade) begin
      rt_account(2000);
      count("FAILOVER_DROPS", 0, 16'h1009);
      rt_count(0, WINDOW_LOST);
      rt_finish_checks();
    end else begin
      account(2000);
      count("FAILOVER_DROPS", 0, 16'h1009);
    end
    say($sformatf("FAILOVER_DROPS %0d, %0d upstream frames undelivered", tb_counter_value("FAILOVER_DROPS", 0),
                  tb_undelivered(UPSTREAM)));
  endtask

  task automatic test_failover_three_grants();
    failover_three_grants(1'b0);
  endtask

  task automatic test_rt_failover_three_grants();
    failover_three_grants(1'b1);
  endtask

  `TEST_PROCESS(run_failover_three_grants, "test_failover_three_grants", test_failover_three_grants())
  `TEST_PROCESS(run_rt_failover_three_grants, "test_rt_failover_three_grants", test_rt_failover_three_grants())
