  // FAILOVER IN THE CYCLES OF THREE GRANTS

  // One packet each on channels 10 and 9 (port 1) and 0 (port 0) waits
  // behind a far-end XOFF on plane A. Strict priority grants them in that
  // order once the XON arrives, so port 0's grant comes last. A failover of
  // plane A moves both ports. Each packet of 600 bytes takes three bursts.
  localparam int GRANT_CHANNELS [3] = '{10, 9, 0};
  localparam int GRANT_BYTES = 600;

  // The failover is forced offset cycles after the first grant. The ports
  // leave plane A 4 cycles after the force, and the grants come every third
  // cycle, so the third grant falls 2 cycles after the flip, in its cycle,
  // or 3 cycles before it.
  localparam int GRANT_OFFSETS [3] = '{0, 2, 5};

  // Reader A takes no request while the three grants are made and until the
  // discard has looked, as when its slots are taken by longer bursts. All
  // three requests then wait between the scheduler and the reader. The
  // reader's pick is forced, which the discard's own pick does not use, and
  // released this many cycles after the discard looked.
  localparam int GRANT_STALL_AFTER = 12;

  // The failover is forced through the far-end link-down cause of plane A,
  // held for one core_clk cycle, so that it can be placed on a chosen cycle.
  // Plane A stays aligned and healthy, so it is back in service at once
  // (in the upgrade image after its restart), and the ports are moved back
  // on command for the next trial.
  bit     grant_probe = 1'b0;
  longint grant_cycle = 0;
  longint grant_flip_cycle = -1;      // port 0 leaves plane A
  longint grant_look_cycle = -1;      // the queue's discard takes port 0's drop request
  longint grant_at [3];               // first grant of each channel on plane A
  int     grant_pending_at_look = 0;  // of the three requests, those not yet taken by reader A
  string  grant_third_place = "";     // where channel 0's request waited when the discard looked

  // Where a granted request of plane A waits before reader A takes it: the
  // top-level slice, the queue's input slice, or the reader's request FIFO.
  // The FIFO's entries are read through the reader's queued ports, which
  // the discard also reads, so either FIFO depth is seen.
  function automatic string grant_place(input int channel);
    logic [2:0]  queued;
    logic [14:0] queued_channel;
    if (dut.request_slice_a.out_valid && dut.request_slice_a.out_data == 5'(channel)) return "top slice";
    if (dut.request_slice_a.spare_valid && dut.request_slice_a.spare_data == 5'(channel)) return "top slice spare";
    if (dut.queue.requests[0].stage.out_valid && dut.queue.requests[0].stage.out_data == 5'(channel)) return "queue slice";
    if (dut.queue.requests[0].stage.spare_valid && dut.queue.requests[0].stage.spare_data == 5'(channel))
      return "queue slice spare";
    queued = 3'(dut.queue.reader[0].engine.queued);
    queued_channel = 15'(dut.queue.reader[0].engine.queued_channel);
    for (int k = 0; k < 3; k++)
      if (queued[k] && queued_channel[5 * k +: 5] == 5'(channel)) return $sformatf("request FIFO entry %0d", k);
    return "";
  endfunction

  always @(posedge dut.core_clk) begin
    grant_cycle++;
    if (grant_probe && !dut.core_rst) begin
      if (grant_flip_cycle < 0 && dut.port_plane[0]) grant_flip_cycle = grant_cycle;
      if (dut.sched_req_a && dut.sched_ready_a)
        for (int k = 0; k < 3; k++)
          if (dut.sched_channel_a == 5'(GRANT_CHANNELS[k]) && grant_at[k] < 0) grant_at[k] = grant_cycle;
      if (grant_look_cycle < 0 && dut.queue.drop_rise[0]) begin
        grant_look_cycle = grant_cycle;
        grant_pending_at_look = 0;
        for (int k = 0; k < 3; k++)
          if (grant_at[k] >= 0 && grant_place(GRANT_CHANNELS[k]) != "") grant_pending_at_look++;
        grant_third_place = grant_at[2] >= 0 ? grant_place(GRANT_CHANNELS[2]) : "";
      end
    end
  end

  task automatic grant_clear();
    grant_flip_cycle = -1;
    grant_look_cycle = -1;
    grant_pending_at_look = 0;
    grant_third_place = "";
    for (int k = 0; k < 3; k++) grant_at[k] = -1;
  endtask

  task automatic wait_plane_a_service(input longint limit_us);
    int value;
    longint start = now();
    do reg_read(16'h1003, value);
    while (!(!value[0] && value[10]) && now() - start < limit_us * US);
    if (value[0] || !value[10]) fail($sformatf("plane A not back in service %0d us after a forced failover, PLANE_STATUS %08x",
                                               limit_us, value));
  endtask

  // One trial: the three packets queue behind XOFF, reader A stops taking
  // requests, XON releases the packets, and the failover is forced offset
  // cycles after the first grant. The case of the finding is reached when
  // the discard looks while all three granted requests, the last of them
  // for port 0, still wait for reader A.
  task automatic grant_trial(input int offset, output bit hit);
    longint limit;
    for (int k = 0; k < 3; k++) tb_tm_set_xoff(0, GRANT_CHANNELS[k], 1, now());
    wait_us(4);
    for (int k = 0; k < 3; k++) tb_up_add_priority(GRANT_CHANNELS[k] / 8, GRANT_CHANNELS[k] % 8, GRANT_BYTES, GRANT_BYTES);
    wait_us(12);
    grant_clear();
    grant_probe = 1'b1;
    @(posedge dut.core_clk);
    force dut.queue.reader[0].engine.pick_request = 1'b0;
    for (int k = 0; k < 3; k++) tb_tm_set_xoff(0, GRANT_CHANNELS[k], 0, now());

    // A design that grants only two bursts ahead leaves the third grant
    // until a burst has started
    limit = grant_cycle + 2000;
    while (grant_at[0] < 0 && grant_cycle < limit) @(posedge dut.core_clk);
    if (grant_at[0] < 0) fail("channel 10 was not granted on plane A within 2,000 cycles of its XON");
    while (grant_cycle < grant_at[0] + offset) @(posedge dut.core_clk);
    force dut.failover.far_down = 2'b01;
    @(posedge dut.core_clk);
    release dut.failover.far_down;

    limit = grant_cycle + 200;
    while (grant_look_cycle < 0 && grant_cycle < limit) @(posedge dut.core_clk);
    while (grant_look_cycle >= 0 && grant_cycle < grant_look_cycle + GRANT_STALL_AFTER) @(posedge dut.core_clk);
    release dut.queue.reader[0].engine.pick_request;
    wait_us(20);
    grant_probe = 1'b0;

    hit = grant_look_cycle >= 0 && grant_at[2] >= 0 && grant_at[2] < grant_look_cycle && grant_pending_at_look == 3;
    begin
      longint first = grant_at[0] >= 0 ? grant_at[0] : grant_at[1];
      string third;
      string reached = hit ? ", case reached" : "";
      if (grant_at[2] < 0) third = "was never granted on plane A";
      else if (grant_look_cycle < 0) third = "met no discard";
      else if (grant_third_place == "") third = "was already taken";
      else third = {"waited in the ", grant_third_place};
      say($sformatf("three grants, failover %0d cycles after the first: grants at %0d, %0d, %0d (channels %0d, %0d, %0d), port 0 left plane A at %0d, the discard looked at %0d with %0d of the three requests waiting, channel %0d's request %s%s",
                    offset, grant_at[0] < 0 ? -1 : grant_at[0] - first, grant_at[1] < 0 ? -1 : grant_at[1] - first,
                    grant_at[2] < 0 ? -1 : grant_at[2] - first, GRANT_CHANNELS[0], GRANT_CHANNELS[1], GRANT_CHANNELS[2],
                    grant_flip_cycle < 0 ? -1 : grant_flip_cycle - first, grant_look_cycle < 0 ? -1 : grant_look_cycle - first,
                    grant_pending_at_look, GRANT_CHANNELS[2], third, reached));
    end
    if (grant_flip_cycle < 0) fail($sformatf("the forced failover at offset %0d did not move port 0", offset));
    wait_plane_a_service(400);
    move_port(0, 0);
    move_port(1, 0);
  endtask

  task automatic failover_three_grants(input bit upgrade);
    int hits, value;
    bit hit;
    if (upgrade) rt_start();
    // In the upgrade image WINDOW_LOST and FAILOVER_DROPS both count the
    // dropped window, so only the per-packet rule of the scoreboard applies
    if (upgrade) tb_set_option("exact_up", 0);
    // No other traffic during the trials: with no downstream burst the far
    // end's next control word follows at once, so the XON takes the same
    // time to reach the scheduler in every trial
    wait_us(10);

    hits = 0;
    for (int trial = 0; trial < $size(GRANT_OFFSETS); trial++) begin
      grant_trial(GRANT_OFFSETS[trial], hit);
      if (hit) hits++;
    end
    say($sformatf("%0d of %0d trials placed the discard while three granted requests waited for reader A", hits,
                  $size(GRANT_OFFSETS)));
    if (hits == 0)
      fail("no trial reached the case: the discard never looked while three granted requests, the last of port 0, waited for reader A");
    reg_read(16'h1005, value);
    if (value != $size(GRANT_OFFSETS))
      fail($sformatf("FAILOVER_COUNT %0d after %0d forced failovers", value, $size(GRANT_OFFSETS)));

    // Every packet of the trials is delivered whole or counted, which the
    // scoreboard checks at the end together with the traffic below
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
