  // WINDOW DEPTH, MOVE BACK AFTER A RECEIVE ERROR, LONGER FLIGHT

  import "DPI-C" function int tb_rt_far_window();
  import "DPI-C" function int tb_rt_far_heard_deep(input int plane);
  import "DPI-C" function int tb_rt_far_window_limit(input int plane);
  import "DPI-C" function int tb_rt_far_window_peak(input int plane);
  import "DPI-C" function void tb_rt_far_window_peak_clear(input int plane);
  import "DPI-C" function int tb_rt_window_peak(input int plane, input int direction);
  import "DPI-C" function int tb_rt_window_now(input int plane, input int direction);
  import "DPI-C" function void tb_rt_window_peak_clear(input int plane, input int direction);
  import "DPI-C" function void tb_rt_far_stale_grants(input int plane, input int channels, input int bursts);
  import "DPI-C" function longint tb_rt_far_stale_sent(input int plane);
  import "DPI-C" function longint tb_rt_far_queued(input int plane, input int channels);

  // The port TX FIFO holds 1,024 words plus the window limit in whole EBR
  // pairs
  localparam int LINE_WINDOW = WINDOW_WORDS;
  localparam int PORT_FIFO_WORDS = (1024 + WINDOW_WORDS + 511) / 512 * 512;

  function automatic int added_flight();
    return flight_ns;
  endfunction

  // A sender runs the deep window only while both ends advertise it
  function automatic int agreed_window();
    return LINE_WINDOW == 1127 && tb_rt_far_window() == 1127 ? 1127 : 1024;
  endfunction

  // ACK ROUND TRIP OF PLANE A
  // From each new burst's start on txa_word to the first retransmit control
  // word at the deframer whose ack lies past it. Both ends of the path are
  // in the design, so every flight the testbench adds is inside it.
  longint trip_min = 0;
  int     trip_count = 0;
  int     trip_next = -1;
  int     trip_numbers [$];
  longint trip_times [$];
  bit     trip_trace = $test$plusargs("trip_trace");

  always @(posedge dut.core_clk)
    if (RETRANSMIT != 0 && !dut.core_rst) begin
      if (dut.txa_valid && dut.txa_ready && dut.txa_word[64] && dut.txa_word[63] && dut.txa_word[62]) begin
        int number;
        number = int'({dut.txa_word[39:37], dut.txa_word[31:24]});
        // a new burst, or a jump that only a restart explains; a replay is behind
        if (trip_next < 0 || number == trip_next || ((trip_next - number) & 2047) > 1024) begin
          if (number != trip_next) begin
            trip_numbers.delete();
            trip_times.delete();
          end
          trip_numbers.push_back(number);
          trip_times.push_back(now());
          trip_next = (number + 1) & 2047;
        end
      end
      if (dut.link_a.deframer.retx_valid) begin
        int ack;
        ack = int'(dut.link_a.deframer.retx_fields[15:5]);
        if (dut.link_a.deframer.retx_fields[1] || dut.link_a.deframer.retx_fields[0]) begin
          trip_numbers.delete();
          trip_times.delete();
          trip_next = -1;
        end else begin
          while (trip_numbers.size() > 0 && ((ack - trip_numbers[0]) & 2047) >= 1
                 && ((ack - trip_numbers[0]) & 2047) < 1024) begin
            longint trip;
            trip = now() - trip_times[0];
            if (trip_trace) say($sformatf("trip: burst %0d acked by %0d after %0.3f us", trip_numbers[0], ack,
                                          real'(trip) / 1.0e6));
            if (trip_count == 0 || trip < trip_min) trip_min = trip;
            trip_count++;
            void'(trip_numbers.pop_front());
            void'(trip_times.pop_front());
          end
        end
      end
    end

  // The shortest ack round trip on plane A at no added flight was 3.289 to
  // 3.456 us over seven runs of these tests on both builds. A run with
  // +flight_ns=N must stay above 3.2 us plus N ns, half of what the flight
  // adds, or the flight was not applied.
  localparam int TRIP_BASE_NS = 3200;

  task automatic check_flight();
    int flight = added_flight();
    say($sformatf("plane A ack round trip at least %0.3f us over %0d bursts, added flight %0d ns each way",
                  real'(trip_min) / 1.0e6, trip_count, flight));
    if (flight == 0) return;
    if (trip_count < 10)
      fail($sformatf("+flight_ns=%0d: only %0d ack round trips measured on plane A, so the flight is not shown",
                     flight, trip_count));
    else if (trip_min < longint'(TRIP_BASE_NS + flight) * 1000)
      fail($sformatf("+flight_ns=%0d: shortest ack round trip %0.3f us, below %0.3f us, so the flight was not applied",
                     flight, real'(trip_min) / 1.0e6, real'(TRIP_BASE_NS + flight) / 1000.0));
  endtask

  // WINDOW-FULL WAITS
  // core_clk cycles in which the retransmit unit reports its window full
  // (window_full of retx_link, LINK_STATUS bit 5): a whole burst waits for
  // window or buffer room.
  longint window_full_cycles [2];

  generate
    if (RETRANSMIT != 0) begin : window_full_probe
      always @(posedge dut.core_clk)
        if (!dut.core_rst) begin
          if (dut.link_a.replay.retx.window_full) window_full_cycles[0]++;
          if (dut.link_b.replay.retx.window_full) window_full_cycles[1]++;
        end
    end
  endgenerate

  localparam int MOVE_PORT = 1;

  // MOVE PROBE
  // The cycle in which a port's move starts, which is when the old plane's
  // framer turns the port's channels XOFF, and the CRC24 errors of each
  // plane's deframer.
  longint move_started_at [4];
  longint flipped_at [4];
  longint crc_error_at [2];
  longint first_error_after_move [2];
  longint last_move_sop [2];            // last packet start of the moving port at each deframer output
  longint accepting_at [2];             // last return of each retransmit receiver to accepting
  bit [1:0] seen_discarding = 2'b00;
  bit [3:0] seen_moving = 4'b0;
  bit [3:0] seen_port_plane = 4'b1100;

  always @(posedge dut.core_clk)
    if (!dut.core_rst) begin
      for (int port = 0; port < 4; port++) begin
        if (dut.failover.moving[port] && !seen_moving[port]) move_started_at[port] = now();
        if (dut.port_plane[port] != seen_port_plane[port]) flipped_at[port] = now();
      end
      seen_moving = dut.failover.moving;
      if (seen_discarding[0] && !dut.link_a.retx_discarding) accepting_at[0] = now();
      if (seen_discarding[1] && !dut.link_b.retx_discarding) accepting_at[1] = now();
      seen_discarding = {dut.link_b.retx_discarding, dut.link_a.retx_discarding};
      seen_port_plane = dut.port_plane;
      if (dut.dna_valid && dut.dna_sop && dut.dna_port == MOVE_PORT) last_move_sop[0] = now();
      if (dut.dnb_valid && dut.dnb_sop && dut.dnb_port == MOVE_PORT) last_move_sop[1] = now();
      if (dut.link_a.deframer.crc_error) begin
        crc_error_at[0] = now();
        if (first_error_after_move[0] == 0) first_error_after_move[0] = now();
      end
      if (dut.link_b.deframer.crc_error) begin
        crc_error_at[1] = now();
        if (first_error_after_move[1] == 0) first_error_after_move[1] = now();
      end
    end

  // FINDING 26: THE WINDOW LIMIT ON THE DEEPER BUFFER
  // The far end's acks are withheld while the line card sends minimum
  // bursts. The window must stop at the agreed limit, not at the buffer's
  // end: 1,127 words with a 1,536-word buffer, 1,024 otherwise.
  task automatic fill_line_window(input int plane, output int words);
    int freeze, use_value, status, window, peak;
    longint new_before, new_after;
    window = agreed_window();
    tb_rt_window_peak_clear(plane, RT_UP);
    freeze = rule_freeze(plane, RT_DOWN);
    // Each port sends a 60-byte frame, one minimum burst, every 0.672 us
    for (int port = 2 * plane; port < 2 * plane + 2; port++) tb_up_add(port, window / 16 + 56, 60, 60, GOOD, -1);
    wait_us(longint'(window / 16) * 672 / 1000 + 20);
    reg_read(rt_base(plane) + WINDOW_USE, use_value);
    reg_read(rt_base(plane) + LINK_STATUS, status);
    new_before = tb_rt_stream_count(plane, RT_UP, S_NEW);
    peak = tb_rt_window_peak(plane, RT_UP);
    words = use_value[15:0];
    say($sformatf("tap: %0d words now, next new %0d, ack on the wire %0d", tb_rt_window_now(plane, RT_UP),
                  tb_rt_next_new(plane, RT_UP), tb_rt_wire_ack(plane, RT_DOWN)));
    say($sformatf("plane %s: WINDOW_USE %08x, %0d words in %0d bursts, %0d words unacknowledged at the tap, agreed window %0d words; LINK_STATUS %08x",
                  plane ? "B" : "A", use_value, use_value[15:0], use_value[26:16], peak, window, status));
    if (use_value[15:0] > window)
      fail($sformatf("plane %s holds %0d words in its window, above the agreed %0d (buffer %0d)", plane ? "B" : "A",
                     use_value[15:0], window, REPLAY_WORDS));
    if (peak > window)
      fail($sformatf("plane %s: the far end saw %0d words unacknowledged, above the agreed window of %0d",
                     plane ? "B" : "A", peak, window));
    if (use_value[15:0] + 8 <= window || use_value[26:16] < window / 8)
      fail($sformatf("plane %s stopped at %0d words in %0d bursts with every ack withheld, short of the agreed window of %0d",
                     plane ? "B" : "A", use_value[15:0], use_value[26:16], window));
    if (use_value[26:16] > 1023) fail($sformatf("%0d bursts outstanding", use_value[26:16]));
    if (!status[5]) fail("LINK_STATUS does not show the window full");
    wait_us(20);
    new_after = tb_rt_stream_count(plane, RT_UP, S_NEW);
    if (new_after != new_before) fail($sformatf("%0d new bursts left while the window was full", new_after - new_before));
    tb_rt_rule_off(freeze);
  endtask

  // FINDING 25: THE FAR END'S WINDOW
  // The line card's acks are withheld while the far end sends minimum
  // bursts on ports 0 and 1, which stay below their XOFF threshold. The far
  // end must stop at the window it agreed, and report the line card's bit.
  task automatic fill_far_window(input int plane, output int words);
    int freeze, window;
    window = agreed_window();
    tb_rt_far_window_peak_clear(plane);
    freeze = rule_freeze(plane, RT_UP);
    for (int k = 0; k < window / 8 + 20; k++)
      void'(tb_dn_direct(plane, 16 * plane + (k % 2) * 8 + 1 + (k / 2) % 6, 60, now()));
    wait_us(longint'(window / 8) * 150 / 1000 + 30);
    words = tb_rt_far_window_peak(plane);
    say($sformatf("plane %s far end: window %0d words in use, at most %0d unacknowledged, agreed %0d",
                  plane ? "B" : "A", tb_rt_far_window_limit(plane), words, window));
    if (tb_rt_far_window_limit(plane) != window)
      fail($sformatf("plane %s: the far end runs a window of %0d words, agreed %0d", plane ? "B" : "A",
                     tb_rt_far_window_limit(plane), window));
    if (words > window || words + 8 <= window)
      fail($sformatf("plane %s: the far end's window reached %0d words with every ack withheld, agreed %0d",
                     plane ? "B" : "A", words, window));
    tb_rt_rule_off(freeze);
  endtask

  task automatic check_deep_bits(input int plane);
    int heard = tb_rt_far_heard_deep(plane);
    say($sformatf("line card window %0d words, far end %0d words; plane %s far end hears the deep-window bit %0d",
                  LINE_WINDOW, tb_rt_far_window(), plane ? "B" : "A", heard));
    if (heard != (LINE_WINDOW == 1127))
      fail($sformatf("plane %s: the far end hears deep-window bit %0d from a line card with a window of %0d words",
                     plane ? "B" : "A", heard, LINE_WINDOW));
  endtask

  task automatic test_rt_window_fill();
    int words;
    rt_start(1);
    tb_set_option("no_loss", 1);
    check_deep_bits(0);
    fill_line_window(0, words);
    rt_account(2000);
    reg_read(rt_base(0) + WINDOW_USE, words);
    if (words[26:0] != 0) fail($sformatf("WINDOW_USE %08x after everything was acked", words));
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // WORST SKID AGAINST THE FAR END'S WINDOW
  // The skid probe of skid.svh, with the skid and the far end's hold of
  // skid.svh, both taken from the added flight.
  localparam int WINDOW_SKID_PORT = 1;

  bit     window_skid_probe = 1'b0;
  bit     window_skid_xoff = 1'b0;
  int     window_skid_fill_before = 0;
  int     window_skid_threshold = -1;
  int     window_skid_words = 0;
  int     window_skid_rise_fill = 0;
  int     window_skid_episodes = 0;
  int     window_skid_worst_words = 0;
  int     window_skid_worst_bound = 0;
  longint window_skid_release_at = 0;
  longint window_skid_hold_ps = 0;

  always @(posedge dut.core_clk)
    if (window_skid_probe && !dut.core_rst) begin
      bit xoff;
      xoff = dut.port_tx_xoff[WINDOW_SKID_PORT];
      if (xoff && !window_skid_xoff) begin
        window_skid_rise_fill = window_skid_fill_before;
        if (window_skid_threshold < 0 || window_skid_fill_before < window_skid_threshold)
          window_skid_threshold = window_skid_fill_before;
        window_skid_words = 0;
        tb_tm_ignore_xoff(0, 32'hFF << (8 * WINDOW_SKID_PORT));
        window_skid_release_at = now() + window_skid_hold_ps;
      end
      if (xoff && port_word(WINDOW_SKID_PORT)) window_skid_words++;
      if (!xoff && window_skid_xoff) begin
        window_skid_episodes++;
        if (window_skid_words > window_skid_worst_words) window_skid_worst_words = window_skid_words;
        if (window_skid_rise_fill + window_skid_words > window_skid_worst_bound)
          window_skid_worst_bound = window_skid_rise_fill + window_skid_words;
      end
      if (window_skid_release_at != 0 && now() >= window_skid_release_at) begin
        tb_tm_ignore_xoff(0, 0);
        window_skid_release_at = 0;
      end
      window_skid_xoff = xoff;
      window_skid_fill_before = port_fill(WINDOW_SKID_PORT);
    end

  // The line card at its window depth against the far end at the same one
  // (test_rt_skid_window) or at the other one (test_rt_skid_window_cross,
  // whose far end the harness sets to the other depth). First each end's
  // window in use with the other's acks withheld, then the worst skid on
  // port 1 with W the far end's window in use.
  task automatic skid_window();
    int line_words, far_words, peak, skid, window;
    longint start;
    rt_start();
    tb_set_option("no_loss", 1);
    window = agreed_window();
    check_deep_bits(0);
    fill_line_window(0, line_words);
    rt_account(2000);
    fill_far_window(0, far_words);
    rt_account(2000);
    // The depth rule takes the whole window the far end runs, which bursts
    // of other sizes can fill to the word
    far_words = tb_rt_far_window_limit(0);

    skid = skid_limit_words();
    window_skid_hold_ps = longint'(skid_hold_us() * real'(US));
    upstream_mix(2, 60, 400);
    tb_feeder_limit(6);
    tb_dn_add(8 * WINDOW_SKID_PORT + 2, 5, 1500, 1996);
    tb_dn_add(8 * WINDOW_SKID_PORT + 6, 5, 1500, 1996);
    reg_read(16'h1602 + 16'h40 * WINDOW_SKID_PORT, peak);
    window_skid_probe = 1'b1;
    start = now();
    while (window_skid_episodes < 3 && now() - start < 300 * US) wait_us(5);
    window_skid_probe = 1'b0;
    tb_tm_ignore_xoff(0, 0);
    say($sformatf("port %0d: %0d XOFF episodes, threshold %0d words, at most %0d words after a rise, fill plus those at most %0d; S %0d words at %0d ns of added flight, far end's window %0d, FIFO %0d words",
                  WINDOW_SKID_PORT, window_skid_episodes, window_skid_threshold, window_skid_worst_words,
                  window_skid_worst_bound, skid, added_flight(), far_words, PORT_FIFO_WORDS));
    if (window_skid_episodes < 2)
      fail($sformatf("port %0d reached its XOFF threshold only %0d times", WINDOW_SKID_PORT, window_skid_episodes));
    if (window_skid_worst_words < skid - 97)
      fail($sformatf("port %0d: at most %0d words arrived after port_tx_xoff rose, the worst case was not reached",
                     WINDOW_SKID_PORT, window_skid_worst_words));
    tb_measure($sformatf("port %0d words after port_tx_xoff rose", WINDOW_SKID_PORT), real'(window_skid_worst_words),
               real'(skid), "words");
    tb_measure($sformatf("port %0d fill at the XOFF rise plus the words after it", WINDOW_SKID_PORT),
               real'(window_skid_worst_bound), real'(PORT_FIFO_WORDS), "words");
    tb_measure($sformatf("port %0d XOFF threshold plus the skid S and the far end's window in use", WINDOW_SKID_PORT),
               real'(window_skid_threshold + skid + far_words), real'(PORT_FIFO_WORDS), "words");
    rt_account(3000);
    reg_read(16'h1602 + 16'h40 * WINDOW_SKID_PORT, peak);
    tb_measure($sformatf("port %0d TX FIFO high-water mark", WINDOW_SKID_PORT), real'(peak[15:0]),
               real'(PORT_FIFO_WORDS), "words");
    count("TX_FIFO_DROPS", WINDOW_SKID_PORT, 16'h1601 + 16'h40 * WINDOW_SKID_PORT);
    if (tb_counter_value("TX_FIFO_DROPS", WINDOW_SKID_PORT) != 0)
      fail($sformatf("port %0d TX FIFO dropped %0d packets", WINDOW_SKID_PORT,
                     tb_counter_value("TX_FIFO_DROPS", WINDOW_SKID_PORT)));
    rt_finish_checks();
  endtask

  // FINDING 24: A RECEIVE ERROR EARLY IN A MOVE BACK
  // Port 1 moves between the planes three times, and each time a control
  // word of the old plane's far end is corrupted so that the line card's
  // receiver sees a CRC24 error the set time after the move starts (0.2 us,
  // a point from 0.2 to 6 us chosen by the seed, and 6 us). A backlog of
  // 64-byte packets on four of the port's channels lands at the old plane's
  // far end 1 us before the move, so the far end is sending them under XON
  // when the XOFF of the move goes out. Its replay for the error holds new
  // bursts, and once the hold ends it sends up to three bursts of channels it
  // heard XON within the last 1.9 us before the request, as a far end's
  // granted bursts would. The move must not flip before they arrive:
  // WRONG_PLANE_DROPS stays 0 and every packet arrives in order.
  //
  // Each trial uses its own four channels on the plane it leaves, and the
  // packets that the XOFF leaves at that far end go out when the port comes
  // back, with no newer packet of their channels sent on the other plane.
  longint move_latency;
  longint late_gap = 0;                 // receiver accepting again to the last late packet start
  bit     background_done = 1'b0;
  longint tap_latency [2];

  // The time from a corrupted word at the tap to the deframer's CRC24 error
  task automatic calibrate_tap(input int plane);
    int rule;
    longint previous = crc_error_at[plane];
    rule = rule_idle(plane, RT_DOWN, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 50, "idle word to corrupt");
    while (crc_error_at[plane] == previous && now() - tb_rt_rule_time(rule) < 20 * US) @(posedge dut.core_clk);
    if (crc_error_at[plane] == previous) fail($sformatf("plane %s: no CRC24 error after a corrupted idle word",
                                                       plane ? "B" : "A"));
    tap_latency[plane] = crc_error_at[plane] - tb_rt_rule_time(rule);
    // The receiver discards until a burst arrives whole, and a move waits
    // for it to accept again
    tb_dn_add(16 * plane + 2, 1, 100, 100);
    say($sformatf("plane %s: %0.3f us from the downstream tap to the deframer's CRC24 error", plane ? "B" : "A",
                  real'(tap_latency[plane]) / 1.0e6));
  endtask

  // The time from the start of a MOVE_COMMAND write to the start of the move,
  // from a move of port 3, which carries no traffic, and back
  task automatic calibrate_move();
    longint start = now();
    move_started_at[3] = 0;
    move_port(3, 0);
    move_latency = move_started_at[3] - start;
    move_port(3, 1);
    say($sformatf("a move starts %0.3f us after its MOVE_COMMAND write begins", real'(move_latency) / 1.0e6));
  endtask

  task automatic wait_far_drained(input int plane, input int channels);
    longint start = now();
    while (tb_rt_far_queued(plane, channels) > 0 && now() - start < 400 * US) wait_us(2);
    if (tb_rt_far_queued(plane, channels) > 0)
      fail($sformatf("plane %s far end still holds %0d bytes of port %0d after 400 us", plane ? "B" : "A",
                     tb_rt_far_queued(plane, channels), MOVE_PORT));
  endtask

  // One move of port 1 to plane `to` with a CRC24 error on the old plane
  // `delay_ns` after the move starts, or none for a delay below 0
  task automatic move_with_error(input int to, input int first_channel, input int delay_ns, inout int reached);
    int old = 1 - to;
    int channels = 32'hF << first_channel;
    int rule, value;
    longint start, predicted, stale_before, drops;
    start = now();
    predicted = start + move_latency;
    rule = -1;
    if (delay_ns >= 0)
      rule = tb_rt_rule(old, RT_DOWN, RT_CONTROL, 64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000, -1, -1,
                        RT_CORRUPT, 0, 1, predicted + longint'(delay_ns) * 1000 - tap_latency[old], -1, 0, -1);
    stale_before = tb_rt_far_stale_sent(old);
    if (delay_ns >= 0) tb_rt_far_stale_grants(old, channels, 3);
    fork
      begin
        #(move_latency - 1 * US);
        for (int k = 0; k < 4; k++) tb_dn_add(first_channel + k, 12, 64, 64);
      end
    join_none
    first_error_after_move[old] = 0;
    move_started_at[MOVE_PORT] = 0;
    spi_write(16'h1001, (1 << MOVE_PORT) | (to << (4 + MOVE_PORT)));
    forever begin
      reg_read(16'h1002, value);
      if (value[MOVE_PORT]) break;
      if (value[4 + MOVE_PORT] || value[8 + MOVE_PORT] || value[12 + MOVE_PORT]) begin
        fail($sformatf("move of port %0d to plane %s ended with MOVE_STATUS %08x", MOVE_PORT, to ? "B" : "A", value));
        break;
      end
      if (now() - start > 1200 * US) begin
        fail($sformatf("move of port %0d not complete after 1.2 ms", MOVE_PORT));
        break;
      end
    end
    wait_us(30);
    count("WRONG_PLANE_DROPS", old, 16'h1415 + 16'h100 * old);
    drops = tb_counter_value("WRONG_PLANE_DROPS", old);
    if (delay_ns >= 0 && tb_rt_rule_hits(rule) == 0) fail("the control word to corrupt was never seen");
    if (delay_ns >= 0 && accepting_at[old] > move_started_at[MOVE_PORT] && last_move_sop[old] > accepting_at[old])
      say($sformatf("plane %s: last packet start of port %0d %0.3f us after its receiver accepted again, skid time 6.04 us",
                    old ? "B" : "A", MOVE_PORT, real'(last_move_sop[old] - accepting_at[old]) / 1.0e6));
    if (delay_ns >= 0)
      say($sformatf("port %0d to plane %s: receiver of plane %s accepting again %0.3f us, last packet start at its deframer %0.3f us and flip %0.3f us after the move started",
                    MOVE_PORT, to ? "B" : "A", old ? "B" : "A",
                    real'(accepting_at[old] - move_started_at[MOVE_PORT]) / 1.0e6,
                    real'(last_move_sop[old] - move_started_at[MOVE_PORT]) / 1.0e6,
                    real'(flipped_at[MOVE_PORT] - move_started_at[MOVE_PORT]) / 1.0e6));
    if (delay_ns >= 0)
      say($sformatf("port %0d to plane %s: move started %0.3f us after the write began (predicted %0.3f), CRC24 error on plane %s %0.3f us after it (set %0.3f), %0d bursts sent after the far end's hold as granted before its request; WRONG_PLANE_DROPS of plane %s %0d in all",
                    MOVE_PORT, to ? "B" : "A", real'(move_started_at[MOVE_PORT] - start) / 1.0e6,
                    real'(move_latency) / 1.0e6, old ? "B" : "A",
                    real'(first_error_after_move[old] - move_started_at[MOVE_PORT]) / 1.0e6, real'(delay_ns) / 1000.0,
                    tb_rt_far_stale_sent(old) - stale_before, old ? "B" : "A", drops));
    else
      say($sformatf("port %0d to plane %s with no error; WRONG_PLANE_DROPS of plane %s %0d in all", MOVE_PORT,
                    to ? "B" : "A", old ? "B" : "A", drops));
    if (delay_ns >= 0 && first_error_after_move[old] != 0) begin
      longint seen = first_error_after_move[old] - move_started_at[MOVE_PORT];
      if (seen < 150 * 1000 || seen > longint'(delay_ns + 600) * 1000)
        fail($sformatf("the CRC24 error came %0.3f us after the move started, set for %0.3f us", real'(seen) / 1.0e6,
                       real'(delay_ns) / 1000.0));
    end else if (delay_ns >= 0) fail($sformatf("no CRC24 error on plane %s during the move", old ? "B" : "A"));
    if (tb_rt_far_stale_sent(old) > stale_before) begin
      reached++;
      // The late bursts come the longest after the receiver accepts again
      if (accepting_at[old] > move_started_at[MOVE_PORT] && last_move_sop[old] > accepting_at[old]
          && last_move_sop[old] - accepting_at[old] > late_gap)
        late_gap = last_move_sop[old] - accepting_at[old];
    end
    if (drops != 0)
      fail($sformatf("plane %s dropped %0d packets of port %0d at SOP after the move back", old ? "B" : "A", drops,
                     MOVE_PORT));
  endtask

  task automatic test_rt_move_back_rx_error();
    int reached = 0;
    int middle = 200 + tb_random(5801);
    rt_start();
    tb_set_option("no_loss", 1);
    tb_feeder_limit(64);
    // Light traffic of ports 0 and 2 keeps bursts coming on both planes, so
    // a receiver that discards after an error finds a burst to accept, and
    // port 0's frames give the ack round trip of plane A
    tb_up_add(0, 24, 60, 300, GOOD, -1);
    fork
      while (!background_done) begin
        tb_dn_add(3, 1, 200, 200);
        tb_dn_add(19, 1, 200, 200);
        wait_us(3);
      end
    join_none
    calibrate_tap(0);
    calibrate_tap(1);
    calibrate_move();
    move_with_error(1, 8, 200, reached);
    move_with_error(0, 12, middle, reached);
    move_with_error(1, 8, 6000, reached);
    wait_far_drained(1, 32'hF000);
    move_with_error(0, 12, -1, reached);
    background_done = 1'b1;
    say($sformatf("at most %0.3f us from the old plane's receiver accepting again to the last packet start of port %0d there, against the skid time of 6.04 us",
                  real'(late_gap) / 1.0e6, MOVE_PORT));
    if (reached == 0)
      fail("no trial met the case: the far end never sent a burst after its hold that it had granted before the request");
    rt_account(2000);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // FINDING 26: NO WINDOW-FULL WAIT AT FULL LOAD
  // Ports 2 and 3 move to plane A, and every port runs at line rate both
  // ways on it for 300 us, the worst load of one plane, with the flight of
  // +flight_ns. Neither plane A's link (the window-full probe above) nor its
  // far end (tx_window_stalls of the link model) may wait for window room.
  task automatic test_rt_flight_load();
    longint full_before, far_stalls;
    rt_start();
    tb_set_option("no_loss", 1);
    move_port(2, 0);
    move_port(3, 0);
    full_before = window_full_cycles[0];
    far_stalls = far_count(0, "tx_window_stalls");
    tb_rt_window_peak_clear(0, RT_UP);
    tb_rt_far_window_peak_clear(0);
    for (int port = 0; port < 4; port++) tb_up_add(port, 30, 1500, 1797, GOOD, -1);
    tb_feeder_limit(3);
    downstream_mix(3, 1000, 1996);
    wait_us(300);
    say($sformatf("plane A at full load: %0d core_clk cycles with the window full, far end %0d window waits, line card window at most %0d words at the tap, far end's at most %0d, agreed %0d",
                  window_full_cycles[0] - full_before, far_count(0, "tx_window_stalls") - far_stalls,
                  tb_rt_window_peak(0, RT_UP), tb_rt_far_window_peak(0), agreed_window()));
    if (window_full_cycles[0] != full_before)
      fail($sformatf("plane A waited %0d core_clk cycles for window room at full load", window_full_cycles[0] - full_before));
    if (far_count(0, "tx_window_stalls") != far_stalls)
      fail($sformatf("plane A far end waited for window room %0d times at full load",
                     far_count(0, "tx_window_stalls") - far_stalls));
    rt_account(3000);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_window_fill, "test_rt_window_fill", test_rt_window_fill())
  `TEST_PROCESS(run_rt_skid_window, "test_rt_skid_window", skid_window())
  `TEST_PROCESS(run_rt_skid_window_cross, "test_rt_skid_window_cross", skid_window())
  `TEST_PROCESS(run_rt_move_back_rx_error, "test_rt_move_back_rx_error", test_rt_move_back_rx_error())
  `TEST_PROCESS(run_rt_flight_load, "test_rt_flight_load", test_rt_flight_load())
