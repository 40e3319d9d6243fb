  // FALLBACK WAIT AFTER A CORE RESET AND ACROSS A LOSS OF ALIGNMENT

  import "DPI-C" function int tb_up_started_since(input int ports, input longint from);
  import "DPI-C" function int tb_up_undelivered_since(input int ports, input longint from);

  localparam real RESET_CORE_CYCLE_PS = 11111.111;
  localparam int  RESET_TAKE_CYCLES = 8;           // far-end bit steady before it is taken
  localparam int  RESET_WAIT_CYCLES = 600;         // transmit wait after a fallback
  localparam int  RESET_QUIET_CYCLES = 540;        // quiet count that makes the cut
  localparam longint RESET_SETTLE_PS = 64'd100000; // port RX FIFOs restart after the core reset

  // PLANE A PROBES
  // The last release of the core reset, the last fall of retransmission on
  // plane A, the first burst start on plane A's link word stream after each,
  // and the first cycle after the reset in which plane A's link core has
  // taken the far end's bit.
  longint reset_released_at = -1;
  longint burst_after_reset_at = -1;
  longint retx_a_fell_at = -1;
  longint burst_after_fall_at = -1;
  longint bit_taken_at = -1;
  bit     core_was_reset = 1'b0;
  bit     retx_a_was_active = 1'b0;
  logic   retx_a_known;

  generate
    if (RETRANSMIT != 0) begin : take_probe
      assign retx_a_known = dut.link_a.replay.retx.known;
    end else begin : take_probe
      assign retx_a_known = 1'b0;
    end
  endgenerate

  always @(posedge dut.core_clk)
    if (dut.core_rst) begin
      core_was_reset = 1'b1;
      retx_a_was_active = 1'b0;
    end else begin
      if (core_was_reset) begin
        reset_released_at = now();
        burst_after_reset_at = -1;
        bit_taken_at = -1;
        core_was_reset = 1'b0;
      end
      if (bit_taken_at < 0 && retx_a_known) bit_taken_at = now();
      if (retx_a_was_active && !dut.retx_active[0]) begin
        retx_a_fell_at = now();
        burst_after_fall_at = -1;
      end
      retx_a_was_active = dut.retx_active[0];
      if (dut.txa_valid && dut.txa_ready && dut.txa_word[64] && dut.txa_word[63:62] == 2'b11) begin
        if (burst_after_reset_at < 0) burst_after_reset_at = now();
        if (burst_after_fall_at < 0) burst_after_fall_at = now();
      end
    end

  function automatic real cycles_between(input longint from, input longint to);
    return real'(to - from) / RESET_CORE_CYCLE_PS;
  endfunction

  task automatic reset_wait_until(input longint time_ps);
    if (time_ps > now()) #(time_ps - now());
  endtask

  // CORE RESET IN THE FAR END'S RECEIVE TAIL
  // Plane A runs retransmission with upstream traffic on ports 0 and 1. Its
  // far end stops advertising the capable bit and falls back, and the line
  // card follows at the far end's next diagnostic word and stops sending
  // retransmit control words. 0.2 to 2 us later (from the seed), well inside
  // the 540 quiet cycles that the far end needs for its cut, the line card's
  // core is reset for 1 us. After the reset the line card takes the bit as
  // clear for the first time, so it must wait as after a fallback, with its
  // own cut still to come.
  //
  // The first upstream burst after the reset must leave at least 600 cycles
  // after the bit is taken, which is no sooner than 8 cycles after the reset
  // ends. The far end must drop no burst as a gap or a duplicate after the
  // reset, and every upstream frame of ports 0 and 1 that started after the
  // reset must be delivered. FALLBACKS must read 0 after the reset.
  task automatic test_rt_reset_far_fallback();
    longint far_fell_at, fell_at, reset_at, reset_end, start, delay, earliest, counted_from;
    longint gaps, duplicates, fallbacks;
    int sent, lost;
    rt_start();
    // frames held in the core at the reset are lost uncounted
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    for (int port = 0; port < 2; port++) tb_up_add(port, 60, 60, 200, GOOD, -1);
    wait_us(5);

    // far end first, then the line card
    start = now();
    tb_rt_far_capable(0, 0);
    far_fell_at = 0;
    while (now() - start < 25 * US && (far_fell_at == 0 || retx_a_fell_at < start)) begin
      @(posedge dut.core_clk);
      if (far_fell_at == 0 && (tb_rt_far_state(0) & 1) == 0) far_fell_at = now();
    end
    if (far_fell_at == 0 || retx_a_fell_at < start) begin
      fail("plane A or its far end still in the retransmit format 25 us after the far end stopped advertising");
      finish_test();
    end
    fell_at = retx_a_fell_at;
    say($sformatf("the far end fell back %0.3f us after it stopped advertising, plane A %0.3f us after it",
                  real'(far_fell_at - start) / 1.0e6, real'(fell_at - far_fell_at) / 1.0e6));

    // core reset inside the far end's tail
    delay = 200000 + longint'(tb_random(1800001));
    reset_wait_until(fell_at + delay);
    reset_at = now();
    gaps = far_count(0, "sequence_gaps");
    duplicates = far_count(0, "duplicates_dropped");
    rt_reset_pulse(CORE, 1000, reset_end);
    // the probe notes the release at the next core_clk edge
    repeat (2) @(posedge dut.core_clk);
    if ((tb_rt_far_state(0) & 32) == 0) fail("stimulus: the far end's fallback wait had ended when the core reset ended");
    for (int port = 0; port < 2; port++) tb_up_add(port, 20, 60, 200, GOOD, -1);
    counted_from = reset_released_at + RESET_SETTLE_PS;
    tb_excuse(UPSTREAM, 4'hF, 0, counted_from, 1000, "core reset: queues and packets in the core");
    tb_excuse(DOWNSTREAM, 4'hF, reset_at - 30 * US, reset_end + 60 * US, 200, "core reset: packets in flight");
    say($sformatf("core reset %0.3f us after plane A fell back, released at %0.3f us", real'(delay) / 1.0e6,
                  real'(reset_released_at) / 1.0e6));

    // the first burst after the reset
    start = now();
    while (burst_after_reset_at < 0 && now() - start < 60 * US) @(posedge dut.core_clk);
    if (burst_after_reset_at < 0) begin
      fail("no upstream burst left plane A within 60 us of the core reset");
      finish_test();
    end
    earliest = reset_released_at + longint'(RESET_TAKE_CYCLES * RESET_CORE_CYCLE_PS);
    if (bit_taken_at > earliest) earliest = bit_taken_at;
    say($sformatf("first upstream burst on plane A %0.0f core_clk cycles after the reset ended, the far end's bit taken %0.0f cycles after it",
                  cycles_between(reset_released_at, burst_after_reset_at),
                  bit_taken_at < 0 ? -1.0 : cycles_between(reset_released_at, bit_taken_at)));
    if (burst_after_reset_at < earliest + longint'((RESET_WAIT_CYCLES - 1) * RESET_CORE_CYCLE_PS))
      fail($sformatf("plane A started an upstream burst %0.0f core_clk cycles after it took the far end's bit as clear following the core reset, before the fallback wait of %0d",
                     cycles_between(earliest, burst_after_reset_at), RESET_WAIT_CYCLES));

    // every frame started after the reset, once the PHYs have sent them
    start = now();
    while (tb_phy_queued(0) + tb_phy_queued(1) > 0 && now() - start < 200 * US) wait_us(2);
    wait_us(5);
    start = now();
    while (tb_up_undelivered_since(4'b0011, counted_from) > 0 && now() - start < 200 * US) wait_us(2);
    sent = tb_up_started_since(4'b0011, counted_from);
    lost = tb_up_undelivered_since(4'b0011, counted_from);
    gaps = far_count(0, "sequence_gaps") - gaps;
    duplicates = far_count(0, "duplicates_dropped") - duplicates;
    say($sformatf("%0d upstream frames of ports 0 and 1 started after the reset, %0d not delivered; the far end dropped %0d gaps and %0d duplicates",
                  sent, lost, gaps, duplicates));
    if (sent == 0) fail("stimulus: no upstream frame of ports 0 and 1 started after the reset");
    if (lost > 0)
      fail($sformatf("%0d of %0d upstream frames of ports 0 and 1 that started after the core reset were not delivered", lost,
                     sent));
    if (gaps + duplicates > 0)
      fail($sformatf("the far end dropped %0d bursts as gaps and %0d as duplicates after the core reset", gaps, duplicates));
    rt_read(0, FALLBACKS, fallbacks);
    if (fallbacks != 0) fail($sformatf("FALLBACKS of plane A = %0d after the core reset", fallbacks));

    // back to retransmission
    tb_rt_far_capable(0, 1);
    rt_wait_ready(300);
    for (int port = 0; port < 4; port++) tb_up_add(port, 4, 60, 1500, GOOD, -1);
    tb_dn_add(3, 4, 60, 1500);
    rt_account(1000);
    rt_finish_checks();
  endtask

  // ALIGNMENT LOST DURING THE FALLBACK WAIT
  // Ports 0 and 1 send upstream frames on plane A. The far end takes no
  // capable bit for 100 us, as when several meta-frames of diagnostic words
  // are damaged on every lane, and the host clears LINK_CONTROL bit 0 of
  // plane A, so the line card falls back while the far end keeps sending
  // retransmit control words and the line card's bursts wait. 80 us after
  // the fallback lane 5 of plane A's downstream lanes is lost, and it comes
  // back 150 us after plane A's alignment fell, so alignment is lost for
  // about 200 us, under the 256 us of the alignment-lost cause. The far end
  // falls back during the outage.
  //
  // The ack time-out stops while alignment is lost during the wait, so the
  // plane must not fail: PLANE_STATUS in service, FAIL_CAUSE, FAILOVER_COUNT,
  // FAILOVER_DROPS and ACK_TIMEOUTS zero, ports 0 and 1 still on plane A. No
  // upstream burst may start before the cut, 540 aligned cycles after the
  // realignment, and one must start within 30 us of it. Every loss is judged
  // by the scoreboard's rules.
  localparam int     RETRAIN_HOLD_NS = 100000;
  localparam longint RETRAIN_LOSS_PS = 64'd80000000;
  localparam longint RETRAIN_OUTAGE_PS = 64'd150000000;

  task automatic test_rt_fallback_retrain();
    longint written_at, fell_at, lost_at, unaligned_at, realigned_at, start, cut_at, drops_before, drops;
    int value, use_value;
    rt_start(1);
    // the far end aborts the packets open at its cut, and counts them
    tb_set_option("exact_up", 0);
    count("FAILOVER_DROPS", 0, 16'h1009);
    drops_before = tb_counter_value("FAILOVER_DROPS", 0);
    for (int port = 0; port < 2; port++) tb_up_add(port, 30, 60, 600, GOOD, -1);
    wait_us(10);

    // fallback while the far end still runs the retransmit format
    tb_rt_far_hold_capable(0, RETRAIN_HOLD_NS);
    tb_rt_stop_numbering(0);
    written_at = now();
    spi_write(rt_base(0) + 16'h01, 0);
    while (retx_a_fell_at < written_at && now() - written_at < 20 * US) @(posedge dut.core_clk);
    if (retx_a_fell_at < written_at) begin
      fail("plane A still in the retransmit format 20 us after LINK_CONTROL bit 0 was cleared");
      finish_test();
    end
    fell_at = retx_a_fell_at;
    say($sformatf("plane A fell back %0.3f us after the write began", real'(fell_at - written_at) / 1.0e6));

    // lane 5 lost inside the wait
    reset_wait_until(fell_at + RETRAIN_LOSS_PS);
    if ((tb_rt_far_state(0) & 1) == 0) fail("stimulus: the far end fell back before plane A's lane was lost");
    reg_read(rt_base(0) + WINDOW_USE, use_value);
    if (use_value[26:0] == 0) fail("stimulus: no upstream burst waits in plane A's window in its fallback wait");
    lost_at = now();
    tb_rt_lane_lost(0, RT_DOWN, 5, 1);
    while (dut.rxa_aligned && now() - lost_at < 20 * US) @(posedge dut.core_clk);
    if (dut.rxa_aligned) begin
      fail("plane A still aligned 20 us after lane 5 was lost");
      finish_test();
    end
    unaligned_at = now();
    reset_wait_until(unaligned_at + RETRAIN_OUTAGE_PS);
    tb_rt_lane_lost(0, RT_DOWN, 5, 0);
    while (!dut.rxa_aligned && now() - unaligned_at < 250 * US) @(posedge dut.core_clk);
    realigned_at = now();
    say($sformatf("plane A lost alignment %0.3f us after its fallback and realigned %0.3f us later",
                  real'(unaligned_at - fell_at) / 1.0e6, real'(realigned_at - unaligned_at) / 1.0e6));
    if (!dut.rxa_aligned) fail("stimulus: plane A not realigned 250 us after it lost alignment");
    if ((tb_rt_far_state(0) & 1) != 0) fail("stimulus: the far end had not fallen back when plane A realigned");
    if (burst_after_fall_at >= 0 && burst_after_fall_at < realigned_at)
      fail($sformatf("plane A started an upstream burst %0.3f us after its fallback, before it realigned",
                     real'(burst_after_fall_at - fell_at) / 1.0e6));

    // the cut, then upstream bursts again
    cut_at = realigned_at + longint'(RESET_QUIET_CYCLES * RESET_CORE_CYCLE_PS);
    start = now();
    while (burst_after_fall_at < 0 && now() - start < 30 * US) @(posedge dut.core_clk);
    if (burst_after_fall_at < 0) fail("no upstream burst on plane A within 30 us of its realignment");
    else begin
      say($sformatf("first upstream burst on plane A %0.0f core_clk cycles after it realigned, %0.3f us after its fallback",
                    cycles_between(realigned_at, burst_after_fall_at), real'(burst_after_fall_at - fell_at) / 1.0e6));
      if (burst_after_fall_at < cut_at)
        fail($sformatf("plane A started an upstream burst %0.0f core_clk cycles after it realigned, before its cut at %0d",
                       cycles_between(realigned_at, burst_after_fall_at), RESET_QUIET_CYCLES));
    end

    // the plane stays in service
    reg_read(16'h1003, value);
    if (value[1:0] != 2'b00 || value[11:10] != 2'b11) fail($sformatf("PLANE_STATUS %08x after the outage", value));
    reg_read(16'h1004, value);
    if (value != 0) fail($sformatf("FAIL_CAUSE %08x after the outage", value));
    reg_read(16'h1005, value);
    if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after the outage", value));
    reg_read(16'h1000, value);
    if (value[1:0] != 2'b00) fail($sformatf("PORT_PLANE %08x after the outage, ports 0 and 1 on plane A expected", value));
    count("FAILOVER_DROPS", 0, 16'h1009);
    drops = tb_counter_value("FAILOVER_DROPS", 0) - drops_before;
    if (drops != 0) fail($sformatf("FAILOVER_DROPS rose by %0d", drops));
    rt_expect(0, ACK_TIMEOUTS, 0, 0);

    // back to retransmission
    spi_write(rt_base(0) + 16'h01, 1);
    rt_wait_ready(300);
    for (int port = 0; port < 2; port++) tb_up_add(port, 4, 60, 1500, GOOD, -1);
    tb_dn_add(3, 4, 60, 1500);
    rt_account(1000);
    rt_expect(0, FALLBACKS, 1, 1);
    rt_expect(0, ACK_TIMEOUTS, 0, 0);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_reset_far_fallback, "test_rt_reset_far_fallback", test_rt_reset_far_fallback())
  `TEST_PROCESS(run_rt_fallback_retrain, "test_rt_fallback_retrain", test_rt_fallback_retrain())
