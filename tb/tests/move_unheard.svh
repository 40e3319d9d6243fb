  // MOVES WHOSE REPLAY REQUEST A FAR END DISCARDING SINCE ITS RESUME NEVER HEARS

  import "DPI-C" function void tb_rt_far_deaf(input int plane, input longint from, input longint to);
  import "DPI-C" function longint tb_rt_far_deaf_words(input int plane, input int kind);
  import "DPI-C" function longint tb_rt_far_deaf_time(input int plane, input int last);
  import "DPI-C" function longint tb_rt_far_deaf_unread(input int plane);

  localparam int DEAF_RETRANSMIT = 2, DEAF_REQUEST = 3;   // word kinds of tb_rt_far_deaf_words

  // REPLAY WATCH PROBE
  // The last fall of each plane's replay_due while a move is under way, and
  // the last cycle in which the far end's link status bit, as the plane takes
  // it, read low
  longint replay_due_fell_at [2] = '{-1, -1};
  longint far_link_low_at [2] = '{-1, -1};

  generate
    if (RETRANSMIT != 0) begin : replay_due_probe
      bit [1:0] due_seen = 2'b00;

      always @(posedge dut.core_clk)
        if (!dut.core_rst) begin
          if (due_seen[0] && !dut.link_a.replay.replay_due && |dut.failover.moving) replay_due_fell_at[0] = now();
          if (due_seen[1] && !dut.link_b.replay.replay_due && |dut.failover.moving) replay_due_fell_at[1] = now();
          due_seen = {dut.link_b.replay.replay_due, dut.link_a.replay.replay_due};
          if (!dut.link_a.rx_far_link_status) far_link_low_at[0] = now();
          if (!dut.link_b.rx_far_link_status) far_link_low_at[1] = now();
        end
    end
  endgenerate

  // SHARED STEPS
  // No RGMII frame enters the line card from power-up on, so neither far end
  // has accepted an upstream burst and each has discarded with its request
  // flag set since it resumed.
  task automatic unheard_start(input int plane);
    longint resumed_at;
    if (tb_rt_image() == 0) begin
      fail("this test needs the upgrade image (make -f tb/tb.mk tb-build TB_IMAGE=upgrade)");
      finish_test();
    end
    tb_set_option("no_loss", 1);
    rt_wait_ready(300);
    for (int index = 0; index < 2; index++) count("RESTARTS_BASE", index, rt_base(index) + RESTARTS);
    watch_wrong_baseline();

    // a point of the line card's request renewals drawn from the seed
    #(longint'(tb_random(8000)) * 1000);
    resumed_at = tb_rt_first_field(plane, RT_DOWN, F_REQUEST, 1, 0);
    say($sformatf("plane %s's far end requested from %0.3f us on; upstream bursts sent %0d, accepted by the far end %0d",
                  plane ? "B" : "A", real'(resumed_at) / 1.0e6, tb_rt_stream_count(plane, RT_UP, S_NEW),
                  far_count(plane, "bursts_accepted")));
    if (tb_up_started_since(4'hF, 0) != 0 || tb_rt_stream_count(plane, RT_UP, S_NEW) != 0 ||
        far_count(plane, "bursts_accepted") != 0)
      fail($sformatf("stimulus: plane %s carried upstream traffic", plane ? "B" : "A"));
    if (resumed_at < 0 || tb_rt_field_count(plane, RT_DOWN, F_REQUEST, 0, resumed_at, -1) != 0)
      fail($sformatf("stimulus: plane %s's far end has not kept its request flag set since it resumed",
                     plane ? "B" : "A"));
  endtask

  longint deaf_honoured, deaf_alignment_losses, deaf_crc_errors;

  task automatic unheard_arm(input int plane, input longint from, input longint to);
    deaf_honoured = far_count(plane, "requests_honoured");
    deaf_alignment_losses = far_count(plane, "rx_alignment_losses");
    deaf_crc_errors = far_count(plane, "crc24_errors");
    tb_rt_far_deaf(plane, from, to);
  endtask

  // The far end must stay aligned with its link status up and its request
  // flag set, and honour nothing, while every word to it is damaged. The line
  // card reads that status low while a lane of its own is out of lock, so its
  // view is judged only from status_from.
  task automatic unheard_end(input int plane, input longint from, input longint to, input longint status_from);
    string name = plane ? "B" : "A";
    longint unaligned_at = -1;
    longint words, honoured, losses, crc_errors;
    while (now() < to) begin
      @(posedge dut.mgmt_clk);
      if (unaligned_at < 0 && !tb_tm_aligned(plane)) unaligned_at = now();
    end
    words = tb_rt_far_deaf_words(plane, -1);
    honoured = far_count(plane, "requests_honoured") - deaf_honoured;
    losses = far_count(plane, "rx_alignment_losses") - deaf_alignment_losses;
    crc_errors = far_count(plane, "crc24_errors") - deaf_crc_errors;
    say($sformatf("plane %s: %0d words to the far end damaged from %0.3f to %0.3f us, %0d of them retransmit control words and %0d with a request; the far end counted %0d CRC24 errors, honoured %0d requests and lost alignment %0d times",
                  name, words, real'(tb_rt_far_deaf_time(plane, 0)) / 1.0e6, real'(tb_rt_far_deaf_time(plane, 1)) / 1.0e6,
                  tb_rt_far_deaf_words(plane, DEAF_RETRANSMIT), tb_rt_far_deaf_words(plane, DEAF_REQUEST), crc_errors,
                  honoured, losses));
    if (words == 0) fail($sformatf("stimulus: no word to plane %s's far end was damaged", name));
    if (tb_rt_far_deaf_words(plane, DEAF_REQUEST) == 0)
      fail($sformatf("stimulus: no retransmit control word with a request was damaged on its way to plane %s's far end",
                     name));
    if (tb_rt_far_deaf_unread(plane) != 0)
      fail($sformatf("stimulus: the tap could not read %0d stripes to plane %s's far end, whose words passed intact",
                     tb_rt_far_deaf_unread(plane), name));
    if (crc_errors == 0) fail($sformatf("stimulus: plane %s's far end counted no CRC24 error", name));
    if (honoured != 0) fail($sformatf("stimulus: plane %s's far end honoured %0d requests while it heard nothing",
                                      name, honoured));
    if (losses != 0 || unaligned_at >= 0)
      fail($sformatf("stimulus: plane %s's far end lost alignment while its words were damaged", name));
    if (far_link_low_at[plane] >= status_from)
      fail($sformatf("stimulus: plane %s took its far end's link status as low at %0.3f us", name,
                     real'(far_link_low_at[plane]) / 1.0e6));
    if (tb_rt_field_count(plane, RT_DOWN, F_REQUEST, 0, from, to) != 0)
      fail($sformatf("stimulus: plane %s's far end sent a retransmit control word without its request flag", name));
  endtask

  // Burst E is accepted on the old plane at its receiver's return to
  // accepting, which the replay brings within a few microseconds
  task automatic unheard_judge(input int plane, input int port, input int to, input int burst, input int packet,
                               input longint replay_from, input longint frames, input string what);
    longint replay_at, accepted_at, start;
    int status;
    bit completed;
    watch_move_end(port, 1200, status);
    start = now();
    while (accepting_at[plane] < replay_from && now() - start < 30 * US) @(posedge dut.mgmt_clk);
    replay_at = tb_rt_replay_time(plane, RT_DOWN, burst, replay_from);
    accepted_at = accepting_at[plane] >= replay_from ? accepting_at[plane] : -1;
    say($sformatf("replay of burst %0d at %0.3f us, accepted on plane %s at %0.3f us, replay_due last fell during the move at %0.3f us, port %0d %s at %0.3f us",
                  burst, real'(replay_at) / 1.0e6, plane ? "B" : "A", real'(accepted_at) / 1.0e6,
                  real'(replay_due_fell_at[plane]) / 1.0e6, port,
                  watch_text(flipped_at[port] != 0, "flipped", "still on the old plane"),
                  real'(flipped_at[port] != 0 ? flipped_at[port] : now()) / 1.0e6));
    if (replay_at < 0) fail($sformatf("stimulus: the far end did not replay burst %0d once it heard again", burst));
    watch_move_outcome(port, to, status, completed);
    if (completed && (accepted_at < 0 || flipped_at[port] < accepted_at))
      fail($sformatf("port %0d flipped at %0.3f us, before burst %0d was accepted on plane %s", port,
                     real'(flipped_at[port]) / 1.0e6, burst, plane ? "B" : "A"));
    watch_delivered(packet, packet + 1, 30, what);
    if (tb_phy_frames(port) - frames != 1)
      fail($sformatf("port %0d sent %0d frames for the packet of burst %0d, one expected", port,
                     tb_phy_frames(port) - frames, burst));
    watch_wrong_check();
  endtask

  // REQUEST ON A DAMAGED OPENING CONTROL WORD
  // Plane A runs retransmission and port 0 has no downstream traffic. The far
  // end sends one 100-byte packet of port 0 (burst E) whose opening control
  // word arrives with a flipped bit, and the line card counts the CRC24
  // error. A burst opened by a bad control word does not show that the far
  // end has sent E. From the moment the packet is queued, every word that
  // the far end receives from the line card has a bit flipped for 40 us, so
  // it hears neither the request nor its renewals, while its lanes stay
  // aligned and its own words keep the request flag of its resume. The
  // write of MOVE_COMMAND that moves port 0 to plane B ends 8 us after burst
  // E. Once it hears again, the far end replays E.
  //
  // The packet must leave port 0 exactly once, and WRONG_PLANE_DROPS of both
  // planes must not move. The move must either complete after E has been
  // accepted on plane A or be abandoned.
  localparam longint OPENING_DEAF_PS = 64'd40000000;
  localparam longint OPENING_WRITE_END_PS = 64'd8000000;   // end of the move's write after burst E

  task automatic test_rt_move_unheard_opening();
    int channel = tb_random(8);
    int burst, opening, packet;
    longint honoured_at, queued_at, hit_at, deaf_end, request_at, start, frames;
    unheard_start(0);
    frames = tb_phy_frames(0);

    // A renewal that the far end takes after E has left brings a replay of E
    // at once, and the far end takes a word about 1.7 us after it passes the
    // tap. E is therefore queued 0 to 2 us after the far end has answered a
    // renewal, and the damage starts long before the next one.
    watch_honoured(0, 12, honoured_at);
    if (honoured_at < 0) begin
      fail("stimulus: plane A's far end answered no renewal of the line card's request within 12 us");
      finish_test();
    end
    #(longint'(tb_random(2000)) * 1000);

    // burst E with a damaged opening control word, to a far end that hears nothing
    burst = tb_rt_next_new(0, RT_DOWN);
    opening = rule_burst_start(0, RT_DOWN, burst);
    queued_at = now();
    deaf_end = queued_at + OPENING_DEAF_PS;
    unheard_arm(0, queued_at, deaf_end);
    packet = tb_dn_packets();
    tb_dn_add(channel, 1, 100, 100);
    rt_wait_hits(opening, 1, 10, $sformatf("opening control word of burst %0d", burst));
    hit_at = tb_rt_rule_time(opening);

    // the move
    move_started_at[0] = 0;
    flipped_at[0] = 0;
    wait_until(hit_at + OPENING_WRITE_END_PS - SPI_WRITE_PS);
    spi_write(MOVE_COMMAND, 32'h11);
    start = now();
    while (move_started_at[0] == 0 && now() - start < 2 * US) @(posedge dut.core_clk);
    request_at = tb_rt_find(0, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                            RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, burst), hit_at);
    say($sformatf("the far end answered a renewal at %0.3f us; burst %0d of channel %0d queued at %0.3f us, its damaged opening control word passed the tap %0.3f us later; plane A's next request for it passed the tap at %0.3f us, the move of port 0 started at %0.3f us",
                  real'(honoured_at) / 1.0e6, burst, channel, real'(queued_at) / 1.0e6, us_between(queued_at, hit_at),
                  real'(request_at) / 1.0e6, real'(move_started_at[0]) / 1.0e6));
    if (move_started_at[0] == 0) begin
      fail("the move of port 0 never started");
      finish_test();
    end
    if (request_at < 0 || request_at > move_started_at[0])
      fail($sformatf("stimulus: plane A sent no request for burst %0d before the move started", burst));
    if (!dut.link_a.retx_discarding)
      fail("stimulus: plane A accepting when the move started, its request for burst E outstanding expected");
    if (move_started_at[0] > deaf_end - 20 * US)
      fail("stimulus: the move started less than 20 us before the far end hears again");

    // the far end hears again, then the replay and the end of the move
    unheard_end(0, queued_at, deaf_end, queued_at);
    unheard_judge(0, 0, 1, burst, packet, hit_at + 1, frames, "port 0 whose opening control word was damaged");

    // port 0 on plane B
    tb_dn_add(channel, 2, 60, 1500);
    tb_up_add(0, 2, 60, 1500, GOOD, -1);
    rt_account(500);
    rt_expect(0, CRC24_ERRORS, 1, 1);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // BURST LOST WHILE UNALIGNED, ITS REQUEST UNHEARD
  // Plane B runs retransmission and port 2 has no downstream traffic. The
  // sync word of one lane of plane B's downstream direction is damaged in
  // every meta-frame until the line card loses alignment. 9.6 us later the
  // far end sends one 100-byte packet of port 2 (burst E), which is lost, and
  // from then on for 67.9 us every word that the far end receives from the
  // line card has a bit flipped. The sync words are sent intact again at
  // once. The write of MOVE_COMMAND that moves port 2 to plane A ends 5.7 us
  // after burst E. The line card realigns and requests a replay from E,
  // which the far end hears only after the 67.9 us.
  //
  // The checks are those of the damaged opening control word above.
  localparam longint LOST_BURST_DELAY_PS = 64'd9600000;   // burst E after the loss of alignment
  localparam longint LOST_DEAF_PS = 64'd67900000;
  localparam longint LOST_WRITE_END_PS = 64'd5700000;     // end of the move's write after burst E

  task automatic test_rt_move_unheard_realign();
    int lane = tb_random(8);
    int channel = 16 + tb_random(8);
    int burst, packet;
    longint damaged_at, burst_at, sent_at, deaf_end, request_at, frames;
    unheard_start(1);
    frames = tb_phy_frames(2);

    // damaged sync words until plane B loses alignment
    damaged_at = now();
    rxb_fell_at = -1;
    rxb_rose_at = -1;
    tb_tm_inject_sync(1, lane, 100);
    while (rxb_fell_at < 0 && now() - damaged_at < 100 * US) @(posedge dut.core_clk);
    if (rxb_fell_at < 0) begin
      fail($sformatf("plane B still aligned 100 us after the sync words of lane %0d were first damaged", lane));
      finish_test();
    end
    say($sformatf("sync words of plane B's downstream lane %0d damaged from %0.3f us, plane B lost alignment at %0.3f us after %0d damaged words",
                  lane, real'(damaged_at) / 1.0e6, real'(rxb_fell_at) / 1.0e6, tb_tm_injected(1, lane, 2, -1)));

    // burst E, to a far end that hears nothing
    wait_until(rxb_fell_at + LOST_BURST_DELAY_PS);
    burst = tb_rt_next_new(1, RT_DOWN);
    burst_at = now();
    deaf_end = burst_at + LOST_DEAF_PS;
    unheard_arm(1, burst_at, deaf_end);
    packet = tb_dn_packets();
    tb_dn_add(channel, 1, 100, 100);
    move_started_at[2] = 0;
    flipped_at[2] = 0;
    wait_until(burst_at + LOST_WRITE_END_PS - SPI_WRITE_PS);
    tb_tm_inject_sync(1, lane, 0);
    spi_write(MOVE_COMMAND, 32'h04);

    // realignment
    while (rxb_rose_at < 0 && now() - burst_at < 60 * US) @(posedge dut.core_clk);
    sent_at = tb_rt_last_sop(1, RT_DOWN, channel);
    say($sformatf("burst %0d of channel %0d passed plane B's tap at %0.3f us, the move of port 2 started at %0.3f us, plane B realigned at %0.3f us",
                  burst, channel, real'(sent_at) / 1.0e6, real'(move_started_at[2]) / 1.0e6,
                  real'(rxb_rose_at) / 1.0e6));
    if (rxb_rose_at < 0) begin
      fail("plane B not realigned 60 us after its sync words were sent intact again");
      finish_test();
    end
    if (sent_at <= rxb_fell_at || sent_at >= rxb_rose_at)
      fail($sformatf("stimulus: burst %0d did not reach plane B while it was not aligned", burst));
    if (move_started_at[2] == 0 || move_started_at[2] > rxb_rose_at)
      fail("stimulus: the move of port 2 did not start before plane B realigned");

    // the far end hears again, then the replay and the end of the move
    unheard_end(1, burst_at, deaf_end, rxb_rose_at + META_FRAME_PS + US);
    request_at = tb_rt_find(1, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                            RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, burst), rxb_rose_at);
    say($sformatf("plane B requested burst %0d at %0.3f us, %0.3f us after its realignment", burst,
                  real'(request_at) / 1.0e6, us_between(rxb_rose_at, request_at)));
    if (request_at < 0 || request_at > deaf_end - 20 * US)
      fail($sformatf("stimulus: plane B sent no request for burst %0d 20 us before the far end hears again", burst));
    unheard_judge(1, 2, 0, burst, packet, sent_at + 1, frames, "port 2 lost while plane B was not aligned");

    // port 2 on plane A
    tb_dn_add(channel, 2, 60, 1500);
    tb_up_add(2, 2, 60, 1500, GOOD, -1);
    rt_account(500);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_move_unheard_opening, "test_rt_move_unheard_opening", test_rt_move_unheard_opening())
  `TEST_PROCESS(run_rt_move_unheard_realign, "test_rt_move_unheard_realign", test_rt_move_unheard_realign())
