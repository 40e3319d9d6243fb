  // MOVE BACK AT THE LONGER BACKPLANE

  // test_move_back with the flight of the test's name, and a far end that
  // starts one more packet of the moving port as late as the skid time
  // allows. Such a far end hears an XOFF and sends its bursts back over the
  // budget's one-way paths plus the flight, and the model's own paths are
  // shorter. So a 64-byte packet on a channel of its own is handed to the
  // model, which ignores that channel's XOFF, at the time that puts its SOP
  // at the link core as late as a far end at the budget's paths could: the
  // XOFF on its way from the last XON-to-XOFF change of the port's channels
  // on the old plane, the burst on the wire and two granted ahead of it,
  // then the path back.
  localparam int LATE_CHANNEL_LEVEL = 6;
  localparam int LATE_BYTES = 60;

  bit     late_probe = 1'b0;
  int     late_port = 1;
  int     late_plane = 0;               // the plane that the port leaves
  bit     late_sent = 1'b0;
  longint late_fall_at = -1;            // last XON-to-XOFF change of the port's channels on the old plane
  longint late_move_at = -1;            // the move started in the design
  longint late_due_at = -1;
  longint late_sent_at = -1;
  longint late_sop_at = -1;             // its SOP control word at the old plane's link core
  longint late_anchor = -1;             // the last change before the hand-over
  longint late_flip_at = -1;
  longint late_path [2] = '{0, 0};      // from the hand-over to the SOP at the link core, per plane
  logic [7:0] late_xon_seen = 8'h00;

  function automatic real late_target_us();
    return skid_hold_us() - 0.48 + 1.78 + real'(flight_ns) / 1000.0;
  endfunction

  function automatic int late_channel();
    return 8 * late_port + LATE_CHANNEL_LEVEL;
  endfunction

  function automatic logic [7:0] late_port_xon(input int plane, input int port);
    return plane == 0 ? dut.link_a.near_xon[8 * port +: 8] : dut.link_b.near_xon[8 * port +: 8];
  endfunction

  function automatic bit late_port_open(input int plane, input int port);
    return plane == 0 ? dut.dn_open_a[port] : dut.dn_open_b[port];
  endfunction

  function automatic bit late_sop_word(input int plane, input int channel);
    logic [64:0] word;
    word = plane == 0 ? dut.rxa_word : dut.rxb_word;
    if (!(plane == 0 ? dut.rxa_valid : dut.rxb_valid)) return 1'b0;
    return word[64] && word[63] && word[62] && word[61] && word[36:32] == 5'(channel);
  endfunction

  always @(posedge dut.core_clk)
    if (late_probe && !dut.core_rst) begin
      logic [7:0] xon;
      bit here;
      here = dut.port_plane[late_port] == late_plane[0];
      xon = late_port_xon(late_plane, late_port);
      if (here && (late_xon_seen & ~xon) != 8'h00) begin
        late_fall_at = now();
        if ($test$plusargs("late_trace"))
          $display("late: XON of port %0d on plane %0d %02x -> %02x at %0t ps, open %0d", late_port, late_plane,
                   late_xon_seen, xon, $time, late_port_open(late_plane, late_port));
      end
      late_xon_seen = xon;
      if (late_move_at < 0 && dut.failover.moving[late_port]) late_move_at = now();
      if (!late_sent && here && late_move_at >= 0 && late_fall_at >= 0 && xon == 8'h00
          && !late_port_open(late_plane, late_port)
          && now() >= late_fall_at + longint'(late_target_us() * real'(US)) - late_path[late_plane]) begin
        tb_tm_ignore_xoff(late_plane, 32'h1 << late_channel());
        void'(tb_dn_direct(late_plane, late_channel(), LATE_BYTES, now()));
        late_sent = 1'b1;
        late_sent_at = now();
        late_anchor = late_fall_at;
      end
      if (late_sent && late_sop_at < 0 && late_sop_word(late_plane, late_channel())) begin
        late_sop_at = now();
        tb_tm_ignore_xoff(late_plane, 0);
      end
      if (late_flip_at < 0 && !here) late_flip_at = now();
    end

  // The path from the hand-over of a packet to its SOP at the link core,
  // on a quiet channel that is XON
  task automatic late_calibrate(input int plane, input int port);
    longint start;
    late_plane = plane;
    late_port = port;
    late_sent = 1'b1;
    late_sop_at = -1;
    late_probe = 1'b1;
    start = now();
    void'(tb_dn_direct(plane, late_channel(), LATE_BYTES, now()));
    late_sent_at = now();
    while (late_sop_at < 0 && now() - start < 50 * US) @(posedge dut.core_clk);
    late_probe = 1'b0;
    if (late_sop_at < 0) fail($sformatf("calibration: no SOP of channel %0d on plane %s within 50 us", late_channel(),
                                        plane ? "B" : "A"));
    else late_path[plane] = late_sop_at - late_sent_at;
    say($sformatf("plane %s: a packet handed to the far end reaches the link core after %0.3f us", plane ? "B" : "A",
                  real'(late_path[plane]) / 1.0e6));
  endtask

  // Waits until the port's FIFO holds XOFF with a packet partly written for
  // longer than the skid time, so that the far end has stopped and the
  // packet stays open until the FIFO drains below its threshold. The
  // port's feeder is stopped when the state is first seen. Otherwise, with
  // the flight, the far end can finish that packet and take the next one
  // before the hold, and keep it on the old plane behind the port's XOFF.
  // The move is then commanded at once, so that it starts while the packet
  // is open and the packet's end is the last XON-to-XOFF change.
  task automatic late_wait_halfway(input int port);
    longint start = now();
    longint seen;
    bit held = 1'b0;
    while (!held && now() - start < 400 * US) begin
      while (!(dut.port_tx_xoff[port] && dut.port_tx_open[port]) && now() - start < 400 * US) @(posedge dut.core_clk);
      tb_feeder_hold(port, 1);
      seen = now();
      held = 1'b1;
      while (held && now() - seen < longint'(skid_time_us() * real'(US)) + US) begin
        @(posedge dut.core_clk);
        held = dut.port_tx_xoff[port] && dut.port_tx_open[port];
      end
      if (!held) tb_feeder_hold(port, 0);
    end
    if (!held) fail($sformatf("port %0d never held XOFF with a packet partly written for the skid time", port));
    else say($sformatf("port %0d: TX FIFO under XOFF with a packet stopped halfway", port));
  endtask

  // A move of the port with the late packet on its old plane. The case is
  // reached when the late SOP comes no earlier than 0.3 us before its aim
  // after the last XON-to-XOFF change, and that change fell inside the move.
  task automatic late_move(input int port, input int plane, output bit reached);
    late_port = port;
    late_plane = 1 - plane;
    late_sent = 1'b0;
    late_fall_at = -1;
    late_move_at = -1;
    late_sent_at = -1;
    late_sop_at = -1;
    late_anchor = -1;
    late_flip_at = -1;
    late_xon_seen = late_port_xon(late_plane, port);
    late_probe = 1'b1;
    move_port(port, plane);
    if (late_sent && late_sop_at < 0) wait_us(20);
    late_probe = 1'b0;
    tb_tm_ignore_xoff(late_plane, 0);

    reached = late_sop_at >= 0 && late_anchor >= late_move_at
              && late_sop_at - late_anchor >= longint'((late_target_us() - 0.3) * real'(US));
    if (!late_sent)
      say($sformatf("move of port %0d to plane %s: no late packet, the port flipped before its time", port, plane ? "B" : "A"));
    else begin
      string sop = late_sop_at < 0 ? "never reached the link core"
                                   : $sformatf("reached the link core %0.3f us after it", real'(late_sop_at - late_anchor) / 1.0e6);
      string verdict = reached ? ", case reached" : "";
      say($sformatf("move of port %0d to plane %s: late packet handed over %0.3f us after the last XON-to-XOFF change (%0.3f us into the move), its SOP %s, the port flipped %0.3f us after the change (skid time %0.3f us)%s",
                    port, plane ? "B" : "A", real'(late_sent_at - late_anchor) / 1.0e6,
                    real'(late_anchor - late_move_at) / 1.0e6, sop,
                    late_flip_at < 0 ? -1.0 : real'(late_flip_at - late_anchor) / 1.0e6,
                    real'(skid_time_cycles()) / 90.0, verdict));
      if (late_sop_at < 0)
        fail($sformatf("move of port %0d: the late packet's SOP never reached plane %s", port, late_plane ? "B" : "A"));
    end
  endtask

  task automatic move_back_flight(input bit upgrade);
    int port = 1;
    int depth = port_fifo_depth(upgrade);
    int peak, reached_moves;
    bit reached;
    if (upgrade) rt_start();
    tb_set_option("no_loss", 1);
    say($sformatf("flight %0d ns each way, late SOP aimed at %0.3f us after an XON-to-XOFF change, skid time %0d cycles",
                  flight_ns, late_target_us(), skid_time_cycles()));
    late_calibrate(0, port);
    late_calibrate(1, 2);
    tb_feeder_limit(1);
    upstream_mix(12, 60, 600);
    tb_dn_add(8 * port + 4, 6, 1996, 1996);
    downstream_mix(1, 60, 400);
    reached_moves = 0;
    late_wait_halfway(port);
    late_move(port, 1, reached);
    reached_moves += int'(reached);
    tb_feeder_hold(port, 0);
    tb_dn_add(8 * port + 4, 5, 1996, 1996);
    tb_up_add(port, 8, 60, 600, GOOD, -1);
    late_wait_halfway(port);
    late_move(port, 0, reached);
    reached_moves += int'(reached);
    tb_feeder_hold(port, 0);
    downstream_mix(1, 60, 400);
    if (reached_moves == 0) fail("neither move reached the case of a late SOP after an XON-to-XOFF change inside the move");
    if (upgrade) rt_account(2000);
    else account(2000);

    for (int plane = 0; plane < 2; plane++) begin
      count("WRONG_PLANE_DROPS", plane, 16'h1415 + 16'h100 * plane);
      if (tb_counter_value("WRONG_PLANE_DROPS", plane) != 0)
        fail($sformatf("plane %s WRONG_PLANE_DROPS %0d after the moves", plane ? "B" : "A",
                       tb_counter_value("WRONG_PLANE_DROPS", plane)));
    end
    reg_read(16'h1602 + 16'h40 * port, peak);
    tb_measure($sformatf("port %0d TX FIFO high-water mark", port), real'(peak[15:0]), real'(depth), "words");
    count("TX_FIFO_DROPS", port, 16'h1601 + 16'h40 * port);
    if (tb_counter_value("TX_FIFO_DROPS", port) != 0)
      fail($sformatf("port %0d TX FIFO dropped %0d packets", port, tb_counter_value("TX_FIFO_DROPS", port)));
    if (upgrade) begin
      for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
      rt_finish_checks();
    end
  endtask

  task automatic test_move_back_flight();
    move_back_flight(1'b0);
  endtask

  task automatic test_rt_move_back_flight();
    move_back_flight(1'b1);
  endtask

  `TEST_PROCESS(run_move_back_flight, "test_move_back_flight", test_move_back_flight())
  `TEST_PROCESS(run_rt_move_back_flight, "test_rt_move_back_flight", test_rt_move_back_flight())
