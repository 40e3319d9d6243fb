  // LONG RUNS

  // C INTERFACE (tb/harness.cpp)
  import "DPI-C" function longint tb_throughput(input int kind, input int port, input int field);
  import "DPI-C" function longint tb_link_load_words(input int plane);
  import "DPI-C" function int tb_dn_pending(input int port);

  localparam int METER_UP = 0, METER_DOWN = 1, METER_OFFERED = 2;
  localparam int FRAMES = 0, BYTES = 1, LINK_WORDS = 2;

  // Every rate of a long run must reach this share of its specification
  // figure. The PHY clocks are up to 100 ppm slow, and a frame that straddles
  // either end of the window moves a port's rate by at most 0.16 %.
  localparam real LONG_SHARE = 0.995;

  longint long_window_us = 10000;
  real    long_share = LONG_SHARE;
  longint long_mark_time;
  longint long_mark [3][4][3];
  longint long_mark_words [2];

  task automatic long_setup();
    longint window;
    int percent;
    if ($value$plusargs("window_us=%d", window)) long_window_us = window;
    if ($value$plusargs("share_percent=%d", percent)) long_share = real'(percent) / 100.0;
    if (RETRANSMIT) rt_start();
    tb_set_option("no_loss", 1);
  endtask

  task automatic long_start_window();
    long_mark_time = now();
    for (int kind = 0; kind < 3; kind++)
      for (int port = 0; port < 4; port++)
        for (int field = 0; field < 3; field++) long_mark[kind][port][field] = tb_throughput(kind, port, field);
    for (int plane = 0; plane < 2; plane++) long_mark_words[plane] = tb_link_load_words(plane);
    say($sformatf("long run: window of %0d us opens", long_window_us));
  endtask

  function automatic longint long_delta(input int kind, input int port, input int field);
    return tb_throughput(kind, port, field) - long_mark[kind][port][field];
  endfunction

  // Wire rate in Gb/s: each frame takes its bytes plus preamble, SFD and a
  // 12-byte gap
  function automatic real long_wire_rate(input int kind, input bit [3:0] ports);
    longint bits = 0;
    for (int port = 0; port < 4; port++)
      if (ports[port]) bits += 8 * (long_delta(kind, port, BYTES) + 20 * long_delta(kind, port, FRAMES));
    return real'(bits) / (real'(now() - long_mark_time) / 1000.0);
  endfunction

  // Link load in Gb/s of the frames delivered, counted as the specification
  // counts it (data words and burst control words)
  function automatic real long_load_rate(input int kind, input bit [3:0] ports);
    longint words = 0;
    for (int port = 0; port < 4; port++)
      if (ports[port]) words += long_delta(kind, port, LINK_WORDS);
    return 64.0 * real'(words) / (real'(now() - long_mark_time) / 1000.0);
  endfunction

  function automatic void long_rate(input string name, input real measured, input real figure);
    say($sformatf("rate: %s: measured %0.4f Gb/s, specification %0.4f Gb/s, %0.2f %%", name, measured, figure,
                  100.0 * measured / figure));
    if (measured < long_share * figure)
      fail($sformatf("%s: %0.4f Gb/s is below %0.1f %% of the specification's %0.4f Gb/s", name, measured,
                     100.0 * long_share, figure));
  endfunction

  // The load must still be queued at the end of the window, or the window
  // did not run at the offered rate throughout
  function automatic void long_check_backlog(input bit up, input bit down);
    for (int port = 0; port < 4; port++) begin
      if (up && tb_phy_queued(port) == 0)
        fail($sformatf("long run: port %0d's PHY ran out of frames inside the window", port));
      if (down && tb_dn_pending(port) == 0)
        fail($sformatf("long run: downstream packets of port %0d ran out inside the window", port));
    end
  endfunction

  // SLOT ACCOUNT OF PLANE A
  // Every transmit lane word of plane A is counted by kind, and every core
  // cycle in which the framer or the transmit pointer made an idle control
  // word instead of starting a burst is counted by the first reason that
  // held it back. The counts run between slot_account_open and
  // slot_account_print.
  localparam int SLOT_DATA = 0, SLOT_START = 1, SLOT_CLOSE = 2, SLOT_IDLE = 3, SLOT_RETX = 4;
  localparam int SLOT_KINDS = 5;
  localparam int WHY_REPLAY = 0, WHY_DESCRIPTOR = 1, WHY_COPY = 2, WHY_WINDOW = 3, WHY_ACK = 4,
                 WHY_ADMIT = 5, WHY_PREFETCH = 6, WHY_QUEUE = 7, WHY_ROOM = 8, WHY_NO_DATA = 9;
  localparam int WHY_KINDS = 10;

  bit     slot_on = 1'b0;
  longint slot_core_words [SLOT_KINDS];
  longint slot_rx_words [SLOT_KINDS];   // words from plane A's receive lanes into the link core
  longint slot_dn_words;                // words from plane A's deframer to the port TX FIFOs
  longint slot_why [WHY_KINDS];
  longint slot_cycles;
  longint slot_blocked;                 // output buffer full, no word offered
  longint slot_lane_words;              // words of all eight lanes
  longint slot_payload;                 // payload positions
  longint slot_skips;                   // payload positions that found the FIFO empty
  longint slot_open_time;

  function automatic int slot_kind(input logic [64:0] word);
    if (!word[64]) return SLOT_DATA;
    if (word[63:58] == 6'b010010) return SLOT_RETX;
    if (word[62]) return SLOT_START;
    if (word[60:57] != 4'b0000) return SLOT_CLOSE;
    return SLOT_IDLE;
  endfunction

  task automatic slot_account_open();
    foreach (slot_core_words[k]) slot_core_words[k] = 0;
    foreach (slot_rx_words[k]) slot_rx_words[k] = 0;
    foreach (slot_why[k]) slot_why[k] = 0;
    slot_cycles = 0;
    slot_dn_words = 0;
    slot_blocked = 0;
    slot_lane_words = 0;
    slot_payload = 0;
    slot_skips = 0;
    slot_open_time = now();
    slot_on = 1'b1;
  endtask

  // WORDS INTO THE TX CDC FIFO
  always @(posedge dut.core_clk)
    if (slot_on && !dut.core_rst) begin
      slot_cycles++;
      if (dut.txa_valid && dut.txa_ready) slot_core_words[slot_kind(dut.txa_word)]++;
      if (dut.rxa_valid) slot_rx_words[slot_kind(dut.rxa_word)]++;
      if (dut.dna_valid) slot_dn_words++;
      if (!dut.link_a.send_room) slot_blocked++;
    end

  // LANE SLOTS
  always @(posedge dut.txa_clk)
    if (slot_on) begin
      if (dut.tx_lanes_a.builder.issue) slot_lane_words++;
      if (dut.tx_lanes_a.builder.issue && dut.tx_lanes_a.builder.fifo_read) slot_payload++;
      if (dut.tx_lanes_a.builder.issue && dut.tx_lanes_a.builder.skip_word) slot_skips++;
    end

  // Reasons upstream of the replay buffer, shared by both images
  function automatic int slot_why_fetch();
    if (dut.link_a.framer.in_flight != 0) return WHY_PREFETCH;
    if (dut.link_a.scheduler.burst_req_valid) return WHY_QUEUE;
    if (!dut.link_a.request_room) return WHY_ROOM;
    return WHY_NO_DATA;
  endfunction

  generate
    if (RETRANSMIT != 0) begin : slot_replay
      always @(posedge dut.core_clk)
        if (slot_on && !dut.core_rst && dut.link_a.replay.retx.advance && dut.link_a.replay.retx.slot_burst
            && !dut.link_a.replay.retx.starting) begin
          if (dut.link_a.replay.retx.active_q && (dut.link_a.replay.retx.handshake || dut.link_a.replay.retx.hold
              || dut.link_a.replay.retx.honour_pending || dut.link_a.replay.retx.ack_jump))
            slot_why[WHY_REPLAY]++;
          else if (dut.link_a.replay.retx.pointer != dut.link_a.replay.retx.described)
            slot_why[WHY_DESCRIPTOR]++;
          else if (dut.link_a.replay.retx.next_seq != dut.link_a.replay.retx.described)
            slot_why[WHY_COPY]++;
          else if (dut.link_a.replay.retx.head_ready || dut.link_a.framer.head_valid) begin
            if (!(dut.link_a.replay.retx.room && dut.link_a.replay.retx.ring_room && dut.link_a.replay.retx.fits))
              slot_why[WHY_WINDOW]++;
            else if (dut.link_a.replay.retx.ack_state != 0 || dut.link_a.replay.retx.pending)
              slot_why[WHY_ACK]++;
            else
              slot_why[WHY_ADMIT]++;
          end else
            slot_why[slot_why_fetch()]++;
        end
    end else begin : slot_shipping
      always @(posedge dut.core_clk)
        if (slot_on && !dut.core_rst && dut.link_a.send_room && !dut.link_a.framer.in_burst
            && !dut.link_a.framer.shipping.burst_next)
          slot_why[slot_why_fetch()]++;
    end
  endgenerate

  task automatic slot_account_print();
    string kind_names [SLOT_KINDS] = '{"data", "burst start control", "burst end control (no start)",
                                        "idle control", "retransmit control"};
    string why_names [WHY_KINDS] = '{"replay or handshake", "descriptor read", "copy into replay buffer",
                                      "window room", "ack processing", "admission", "prefetch (burst not whole)",
                                      "queue request", "request room", "flow control or no data"};
    real seconds = real'(now() - slot_open_time) / 1.0e12;
    longint core_total = 0;
    slot_on = 1'b0;
    foreach (slot_core_words[k]) core_total += slot_core_words[k];
    say($sformatf("slot account: plane A over %0.1f us, %0d core cycles, %0d with the output buffer full",
                  seconds * 1.0e6, slot_cycles, slot_blocked));
    say($sformatf("slot account: lane words %0d (%0.3f M/s), meta-frame words %0d (%0.3f M/s), payload positions %0d (%0.3f M/s), skip words for an empty FIFO %0d",
                  slot_lane_words, real'(slot_lane_words) / seconds / 1.0e6,
                  slot_lane_words - slot_payload, real'(slot_lane_words - slot_payload) / seconds / 1.0e6,
                  slot_payload, real'(slot_payload) / seconds / 1.0e6, slot_skips));
    for (int k = 0; k < SLOT_KINDS; k++)
      say($sformatf("slot account: %s words %0d (%0.3f M/s)", kind_names[k], slot_core_words[k],
                    real'(slot_core_words[k]) / seconds / 1.0e6));
    say($sformatf("slot account: words into the TX CDC FIFO %0d (%0.3f M/s)", core_total,
                  real'(core_total) / seconds / 1.0e6));
    for (int k = 0; k < SLOT_KINDS; k++)
      say($sformatf("slot account: received %s words %0d (%0.3f M/s)", kind_names[k], slot_rx_words[k],
                    real'(slot_rx_words[k]) / seconds / 1.0e6));
    say($sformatf("slot account: deframer words to the port TX FIFOs %0d (%0.3f M/s)", slot_dn_words,
                  real'(slot_dn_words) / seconds / 1.0e6));
    for (int k = 0; k < WHY_KINDS; k++)
      say($sformatf("slot account: idle word instead of a burst start, %s: %0d (%0.3f M/s)", why_names[k],
                    slot_why[k], real'(slot_why[k]) / seconds / 1.0e6));
  endtask

  // Both directions at line rate on every port, ports 0 and 1 on plane A and
  // 2 and 3 on plane B, frames of 60 to 1,996 bytes
  task automatic test_long_line_rate();
    int frames;
    long_setup();
    // A mean frame of 1,028 bytes takes 8.4 us on the wire, and the queue is
    // 12 % longer than the window needs
    frames = int'((long_window_us + 300) / 7.5);
    upstream_mix(frames, 60, 1996);
    tb_feeder_limit(3);
    downstream_mix(frames / 8 + 4, 60, 1996);
    wait_us(200);
    long_start_window();
    wait_us(long_window_us);
    long_check_backlog(1'b1, 1'b1);
    for (int port = 0; port < 4; port++) begin
      long_rate($sformatf("upstream port %0d wire rate", port), long_wire_rate(METER_UP, 4'b0001 << port), 1.0);
      long_rate($sformatf("downstream port %0d wire rate", port), long_wire_rate(METER_DOWN, 4'b0001 << port), 1.0);
    end
    say($sformatf("long run: upstream offered %0.4f Gb/s in all, link load %0.4f Gb/s on plane A and %0.4f on plane B",
                  long_wire_rate(METER_OFFERED, 4'b1111), long_load_rate(METER_UP, 4'b0011),
                  long_load_rate(METER_UP, 4'b1100)));
    account(4000);
  endtask

  // Every port on plane A with upstream frames of 1,797 bytes at line rate,
  // the worst load of the specification (4.103 Gb/s)
  task automatic test_long_one_plane();
    int frames;
    long_setup();
    move_port(2, 0);
    move_port(3, 0);
    // 1,817 byte times per frame is 14.5 us
    frames = int'((long_window_us + 300) / 14.0);
    for (int port = 0; port < 4; port++) tb_up_add(port, frames, 1797, 1797, GOOD, -1);
    wait_us(200);
    long_start_window();
    slot_account_open();
    wait_us(long_window_us);
    slot_account_print();
    long_check_backlog(1'b1, 1'b0);
    for (int port = 0; port < 4; port++)
      long_rate($sformatf("upstream port %0d wire rate", port), long_wire_rate(METER_UP, 4'b0001 << port), 1.0);
    long_rate("plane A upstream link load", long_load_rate(METER_UP, 4'b1111), 4.103);
    say($sformatf("long run: plane A framer sent %0.4f Gb/s of data and burst control words",
                  64.0 * real'(tb_link_load_words(0) - long_mark_words[0]) / (real'(now() - long_mark_time) / 1000.0)));
    account(4000);
  endtask

  // Every port on plane A with downstream packets of 1,793 bytes, which
  // leave as 1,797-byte frames, so the downstream link carries the worst load
  task automatic test_long_downstream();
    int packets;
    long_setup();
    move_port(2, 0);
    move_port(3, 0);
    packets = int'((long_window_us + 300) / 14.0 / 8.0) + 4;
    tb_feeder_limit(3);
    downstream_mix(packets, 1793, 1793);
    wait_us(200);
    long_start_window();
    slot_account_open();
    wait_us(long_window_us);
    slot_account_print();
    long_check_backlog(1'b0, 1'b1);
    for (int port = 0; port < 4; port++)
      long_rate($sformatf("downstream port %0d wire rate", port), long_wire_rate(METER_DOWN, 4'b0001 << port), 1.0);
    long_rate("plane A downstream link load", long_load_rate(METER_DOWN, 4'b1111), 4.103);
    account(4000);
  endtask

  // BACKLOG ON ONE PLANE
  // A far-end XOFF of 60 us on every channel of plane A builds a backlog of
  // 1,797-byte frames from ports 0 and 1, about 1,850 words, which the link
  // drains at its rate less the ports' 32 M words/s for about 50 us after
  // the XON. Over a 40 us window inside that time the framer must send the
  // specification's worst one-plane load (w + b of Upstream load) at least:
  // 64.12 M words/s of data and burst start control words. A saturated link
  // sends 69.40 M words/s, less about 2 M words/s for retransmit control
  // words and the idle words before them, so the sum is near 67 M words/s.
  // The TX CDC FIFO's 32 words of fill move the window's count by 1.2 %.
  localparam real BACKLOG_LOAD = 64.12;       // M words/s

  task automatic test_one_plane_backlog();
    real seconds;
    real carried;
    // The retransmit counters' baseline is not read, to keep the test short
    if (RETRANSMIT) rt_wait_ready(300);
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 2; port++) tb_up_add(port, 8, 1797, 1797, GOOD, -1);
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 1, now());
    wait_us(60);
    for (int channel = 0; channel < 32; channel++) tb_tm_set_xoff(0, channel, 0, now());
    wait_us(4);
    slot_account_open();
    wait_us(40);
    seconds = real'(now() - slot_open_time) / 1.0e12;
    slot_account_print();
    carried = real'(slot_core_words[SLOT_DATA] + slot_core_words[SLOT_START]) / seconds / 1.0e6;
    if (slot_why[WHY_NO_DATA] != 0)
      fail($sformatf("backlog: the queue ran out of data inside the window (%0d idle words)", slot_why[WHY_NO_DATA]));
    say($sformatf("backlog: plane A carried %0.2f M words/s of data and burst start words, at least %0.2f needed",
                  carried, BACKLOG_LOAD));
    if (carried < BACKLOG_LOAD)
      fail($sformatf("backlog: plane A carried %0.2f M words/s of data and burst start words, below the worst load of %0.2f",
                     carried, BACKLOG_LOAD));
    account(400);
  endtask

  `TEST_PROCESS(run_long_line_rate, "test_long_line_rate", test_long_line_rate())
  `TEST_PROCESS(run_long_one_plane, "test_long_one_plane", test_long_one_plane())
  `TEST_PROCESS(run_long_downstream, "test_long_downstream", test_long_downstream())
  `TEST_PROCESS(run_one_plane_backlog, "test_one_plane_backlog", test_one_plane_backlog())
