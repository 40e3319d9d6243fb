  // RETRANSMIT TESTS

  // C INTERFACE (tb/harness_retransmit.cpp)
  import "DPI-C" function int tb_rt_image();
  import "DPI-C" function void tb_rt_far_core_reset(input int plane);
  import "DPI-C" function void tb_rt_far_restart(input int plane);
  import "DPI-C" function void tb_rt_far_capable(input int plane, input int capable);
  import "DPI-C" function longint tb_rt_far_counter(input int plane, input string name);
  import "DPI-C" function int tb_rt_far_state(input int plane);
  import "DPI-C" function int tb_rt_far_outstanding(input int plane);
  import "DPI-C" function real tb_rt_far_recovery_mean(input int plane);
  import "DPI-C" function real tb_rt_far_recovery_max(input int plane);
  import "DPI-C" function longint tb_rt_far_recoveries(input int plane);
  import "DPI-C" function void tb_rt_ber(input int plane, input int direction, input int lane, input real ber);
  import "DPI-C" function void tb_rt_lane_lost(input int plane, input int direction, input int lane, input int lost);
  import "DPI-C" function void tb_rt_error_burst(input int plane, input int direction, input int lane, input int bits);
  import "DPI-C" function longint tb_rt_bit_errors(input int plane, input int direction);
  import "DPI-C" function int tb_rt_tap_locked(input int plane, input int direction);
  import "DPI-C" function int tb_rt_rule(input int plane, input int direction, input int kind, input longint mask,
                                         input longint value, input int burst_number, input int index, input int action,
                                         input longint replacement, input int count, input longint from,
                                         input longint to, input int skip, input int after);
  import "DPI-C" function void tb_rt_rule_off(input int id);
  import "DPI-C" function int tb_rt_rule_hits(input int id);
  import "DPI-C" function longint tb_rt_rule_payload(input int id);
  import "DPI-C" function longint tb_rt_rule_time(input int id);
  import "DPI-C" function longint tb_rt_field_mask(input int field);
  import "DPI-C" function longint tb_rt_retransmit_fields(input int ack, input int request, input int number,
                                                          input int restart, input int restart_ack);
  import "DPI-C" function longint tb_rt_stream_count(input int plane, input int direction, input int what);
  import "DPI-C" function longint tb_rt_first_field(input int plane, input int direction, input int field,
                                                    input int value, input longint from);
  import "DPI-C" function int tb_rt_field_count(input int plane, input int direction, input int field, input int value,
                                                input longint from, input longint to);
  import "DPI-C" function int tb_rt_last_field(input int plane, input int direction, input int field,
                                               input longint limit_time);
  import "DPI-C" function int tb_rt_cuts_between(input int plane, input int direction, input longint from,
                                                 input longint to);
  import "DPI-C" function int tb_rt_replays_between(input int plane, input int direction, input longint from,
                                                    input longint to);
  import "DPI-C" function int tb_rt_next_new(input int plane, input int direction);
  import "DPI-C" function longint tb_rt_find(input int plane, input int direction, input longint mask,
                                             input longint value, input longint from);
  import "DPI-C" function int tb_rt_replays_of(input int plane, input int direction, input int burst_number,
                                               input longint from, input longint to);
  import "DPI-C" function int tb_rt_replay_cuts_of(input int plane, input int direction, input int burst_number,
                                                   input longint from, input longint to);
  import "DPI-C" function longint tb_rt_cut_positions(input int plane, input int direction, input int bucket);
  import "DPI-C" function int tb_rt_cut_of(input int plane, input int direction, input int burst_number,
                                           input longint from);
  import "DPI-C" function longint tb_rt_last_start(input int plane, input int direction);
  import "DPI-C" function longint tb_rt_last_sop(input int plane, input int direction, input int channel);
  import "DPI-C" function int tb_rt_wire_ack(input int plane, input int direction);
  import "DPI-C" function int tb_rt_last_request_number(input int plane, input int direction);
  import "DPI-C" function int tb_rt_new_between(input int plane, input int direction, input longint from,
                                                input longint to);
  import "DPI-C" function longint tb_rt_replay_time(input int plane, input int direction, input int burst_number,
                                                    input longint from);
  import "DPI-C" function longint tb_rt_ack_past(input int plane, input int direction, input int burst_number,
                                                 input longint from);
  import "DPI-C" function int tb_rt_window_packets(input int plane, input int direction, input int first,
                                                   input int before_restart);
  import "DPI-C" function void tb_rt_dump(input int plane, input int direction, input string path);
  import "DPI-C" function int tb_rt_channel_starts(input int plane, input int direction, input int channel, input int sop,
                                                   input longint from, input longint to);
  import "DPI-C" function void tb_rt_stop_numbering(input int plane);
  import "DPI-C" function int tb_rt_far_expected(input int plane);

  localparam int RT_UP = 0, RT_DOWN = 1;
  localparam int RT_CONTROL = 0, RT_DATA = 1, RT_BURST_END = 2, RT_IDLE = 3;
  localparam int RT_CORRUPT = 0, RT_REPLACE = 1, RT_COUNT = 2, RT_FREEZE = 3;
  localparam int F_ACK = 0, F_REQUEST = 1, F_NUMBER = 2, F_RESTART = 3, F_RESTART_ACK = 4;
  localparam int S_NEW = 0, S_REPLAYED = 1, S_CUTS = 2, S_ERROR_ENDS = 3, S_RETRANSMIT = 4, S_ALTERED = 5, S_BAD = 6;
  localparam longint RT_TYPE_MASK = 64'hFC00_0000_0000_0000;
  localparam longint RT_TYPE = 64'h4800_0000_0000_0000;
  localparam longint START_MASK = 64'hC000_0000_0000_0000;
  localparam longint SEQUENCE_MASK = 64'h0000_00E0_FF00_0000;
  localparam longint IDLE_MASK = 64'hDE00_0000_0000_0000;   // bits 63, 62 and the EOP format
  localparam longint IDLE_WORD = 64'h8000_0000_0000_0000;

  // Link core counters, offsets from 16'h1400 or 16'h1500
  localparam int BURSTS_SENT = 16'h10, BURSTS_ACCEPTED = 16'h11, CRC24_ERRORS = 16'h12, PACKETS_ABORTED = 16'h16,
                 BURSTS_IGNORED = 16'h17, PACKETS_TRUNCATED = 16'h19, REQUESTS_SENT = 16'h20,
                 REQUESTS_HONOURED = 16'h21, BURSTS_REPLAYED = 16'h22, DUPLICATES_DROPPED = 16'h23,
                 SEQUENCE_GAPS = 16'h24, REQUEST_TIMEOUTS = 16'h25, RESTARTS = 16'h26, WINDOW_LOST = 16'h27,
                 ECC_CORRECTED = 16'h28, ECC_DATA_FAILS = 16'h29, ECC_DESCRIPTOR_FAILS = 16'h2A,
                 FALLBACKS = 16'h2B, DISCARDED_WORDS = 16'h2C, ACK_TIMEOUTS = 16'h2D;
  localparam int LINK_STATUS = 16'h00, WINDOW_USE = 16'h04, ECC_INJECT = 16'h05;

  function automatic int rt_base(input int plane);
    return plane ? 16'h1500 : 16'h1400;
  endfunction

  function automatic string rt_counter_name(input int offset);
    case (offset)
      BURSTS_SENT: return "BURSTS_SENT";
      BURSTS_ACCEPTED: return "BURSTS_ACCEPTED";
      CRC24_ERRORS: return "CRC24_ERRORS";
      PACKETS_ABORTED: return "PACKETS_ABORTED";
      BURSTS_IGNORED: return "BURSTS_IGNORED";
      PACKETS_TRUNCATED: return "PACKETS_TRUNCATED";
      REQUESTS_SENT: return "REQUESTS_SENT";
      REQUESTS_HONOURED: return "REQUESTS_HONOURED";
      BURSTS_REPLAYED: return "BURSTS_REPLAYED";
      DUPLICATES_DROPPED: return "DUPLICATES_DROPPED";
      SEQUENCE_GAPS: return "SEQUENCE_GAPS";
      REQUEST_TIMEOUTS: return "REQUEST_TIMEOUTS";
      RESTARTS: return "RESTARTS";
      WINDOW_LOST: return "WINDOW_LOST";
      ECC_CORRECTED: return "ECC_CORRECTED";
      ECC_DATA_FAILS: return "ECC_DATA_FAILS";
      ECC_DESCRIPTOR_FAILS: return "ECC_DESCRIPTOR_FAILS";
      FALLBACKS: return "FALLBACKS";
      DISCARDED_WORDS: return "DISCARDED_WORDS";
      ACK_TIMEOUTS: return "ACK_TIMEOUTS";
      default: return $sformatf("LINK_%02x", offset);
    endcase
  endfunction

  // COUNTERS
  // Every read is added to the harness totals, so a total is the count since
  // the baseline that rt_start takes.

  task automatic rt_count(input int plane, input int offset);
    count(rt_counter_name(offset), plane, rt_base(plane) + offset);
  endtask

  function automatic longint rt_total(input int plane, input int offset);
    return tb_counter_value(rt_counter_name(offset), plane);
  endfunction

  task automatic rt_read(input int plane, input int offset, output longint total);
    rt_count(plane, offset);
    total = rt_total(plane, offset);
  endtask

  // Counters that the power-up handshake moves
  task automatic rt_baseline(input int plane);
    int offsets [9] = '{REQUESTS_SENT, REQUESTS_HONOURED, BURSTS_REPLAYED, DUPLICATES_DROPPED, SEQUENCE_GAPS,
                        REQUEST_TIMEOUTS, RESTARTS, WINDOW_LOST, DISCARDED_WORDS};
    for (int i = 0; i < 9; i++) count({rt_counter_name(offsets[i]), "_BASE"}, plane, rt_base(plane) + offsets[i]);
  endtask

  task automatic rt_expect(input int plane, input int offset, input longint low, input longint high);
    longint value;
    rt_read(plane, offset, value);
    if (value < low || value > high)
      fail($sformatf("plane %s %s = %0d since the start of the test, expected %0d to %0d", plane ? "B" : "A",
                     rt_counter_name(offset), value, low, high));
    else say($sformatf("plane %s %s = %0d", plane ? "B" : "A", rt_counter_name(offset), value));
  endtask

  function automatic longint far_count(input int plane, input string name);
    return tb_rt_far_counter(plane, name);
  endfunction

  // START AND WAITS

  task automatic rt_wait_ready(input longint limit_us);
    longint start = now();
    int status;
    bit ready = 1'b0;
    while (!ready) begin
      ready = 1'b1;
      for (int plane = 0; plane < 2; plane++)
        if ((tb_rt_far_state(plane) & 3) != 1) ready = 1'b0;
      if (ready)
        for (int plane = 0; plane < 2; plane++) begin
          reg_read(rt_base(plane) + LINK_STATUS, status);
          if (!status[3] || status[4]) ready = 1'b0;
        end
      if (ready) break;
      if (now() - start > limit_us * US) begin
        fail($sformatf("retransmission not running on both links %0d us after the wait began (far ends %0d %0d, LINK_STATUS A %08x)",
                       limit_us, tb_rt_far_state(0), tb_rt_far_state(1), status));
        return;
      end
      wait_us(5);
    end
    say($sformatf("retransmission running on both links %0.1f us after the wait began", real'(now() - start) / 1.0e6));
  endtask

  // A receiver keeps its request from resuming outstanding until it accepts a
  // burst, and renews it at every time-out on an idle link, so one packet goes
  // each way on each plane before the counters are taken.
  task automatic rt_start(input int planes = 3);
    longint start;
    if (tb_rt_image() == 0) begin
      fail("this test needs the upgrade image (make -f tb/tb.mk tb-build TB_IMAGE=upgrade)");
      finish_test();
    end
    rt_wait_ready(300);
    for (int port = 0; port < 4; port++) tb_up_add(port, 1, 60, 100, GOOD, -1);
    tb_dn_add(0, 1, 60, 100);
    tb_dn_add(16, 1, 60, 100);
    start = now();
    while (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0 && now() - start < 60 * US) wait_us(2);
    for (int plane = 0; plane < 2; plane++)
      if (planes[plane]) rt_baseline(plane);
  endtask

  task automatic rt_wait_hits(input int rule, input int hits, input longint limit_us, input string what);
    longint start = now();
    while (tb_rt_rule_hits(rule) < hits) begin
      if (now() - start > limit_us * US) begin
        fail($sformatf("%s: %0d of %0d words seen within %0d us", what, tb_rt_rule_hits(rule), hits, limit_us));
        return;
      end
      @(posedge dut.mgmt_clk);
    end
  endtask

  // Waits for a retransmit control word with the field at the value
  task automatic rt_wait_field(input int plane, input int direction, input int field, input int value,
                               input longint from);
    while (tb_rt_first_field(plane, direction, field, value, from) < 0) begin
      if (now() - from > 100 * US) begin
        fail($sformatf("plane %s: no retransmit control word with field %0d = %0d within 100 us", plane ? "B" : "A",
                       field, value));
        return;
      end
      @(posedge dut.mgmt_clk);
    end
  endtask

  task automatic rt_wait_far_ready(input int plane, input longint limit_us);
    longint start = now();
    while ((tb_rt_far_state(plane) & 3) != 1) begin
      if (now() - start > limit_us * US) begin
        fail($sformatf("plane %s: far end not resumed within %0d us", plane ? "B" : "A", limit_us));
        return;
      end
      @(posedge dut.mgmt_clk);
    end
  endtask

  // A reset of one domain through the soft reset level, forced for an exact
  // time rather than written over SPI, which takes 5.6 us per write
  task automatic rt_reset_pulse(input int domain, input longint hold_ns, output longint reset_end);
    if (domain == CORE) tb_tables_reset(now());
    force dut.soft_rst = 11'(1 << domain);
    wait_domain_reset(domain, 1'b1);
    #(hold_ns * 1000);
    release dut.soft_rst;
    wait_domain_reset(domain, 1'b0);
    reset_end = now();
  endtask

  // The losses that the specification leaves uncounted after a core reset
  task automatic rt_excuse_core_reset(input longint reset_at, input longint reset_end);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    tb_excuse(UPSTREAM, 4'hF, 0, reset_end + 60 * US, 1000, "core reset: queues and packets in the core");
    tb_excuse(DOWNSTREAM, 4'hF, reset_at - 30 * US, reset_end + 60 * US, 200, "core reset: packets in flight");
  endtask

  task automatic rt_account(input longint limit_us);
    account(limit_us);
    if (tb_undelivered(UPSTREAM) > 0)
      for (int plane = 0; plane < 2; plane++) rt_count(plane, WINDOW_LOST);
    if (tb_undelivered(DOWNSTREAM) > 0)
      say($sformatf("far-end windows lost: %0d and %0d bursts", far_count(0, "window_lost"), far_count(1, "window_lost")));
  endtask

  // RULES

  function automatic longint sequence_bits(input int burst_number);
    return (longint'((burst_number >> 8) & 7) << 37) | (longint'(burst_number & 255) << 24);
  endfunction

  function automatic longint rt_fields(input int ack, input int request, input int number, input int restart = 0,
                                       input int restart_ack = 0);
    return tb_rt_retransmit_fields(ack, request, number, restart, restart_ack);
  endfunction

  function automatic int rule_control(input int plane, input int direction, input longint mask, input longint value,
                                      input int action, input longint replacement = 0, input int words = 1);
    return tb_rt_rule(plane, direction, RT_CONTROL, mask, value, -1, -1, action, replacement, words, now(), -1, 0, -1);
  endfunction

  // Retransmit control words whose fields match, e.g. request = 1
  function automatic int rule_retransmit(input int plane, input int direction, input int field, input int value,
                                         input int action, input longint replacement = 0, input int words = 1);
    longint mask = RT_TYPE_MASK;
    longint match = RT_TYPE;
    if (field >= 0) begin
      mask |= tb_rt_field_mask(field);
      match |= field_match(field, value);
    end
    return rule_control(plane, direction, mask, match, action, replacement, words);
  endfunction

  function automatic int rule_burst_start(input int plane, input int direction, input int burst_number, input int words = 1);
    return rule_control(plane, direction, START_MASK | SEQUENCE_MASK, START_MASK | sequence_bits(burst_number), RT_CORRUPT,
                        0, words);
  endfunction

  function automatic int rule_data(input int plane, input int direction, input int burst_number, input int index,
                                   input int words = 1);
    return tb_rt_rule(plane, direction, RT_DATA, 0, 0, burst_number, index, RT_CORRUPT, 0, words, now(), -1, 0, -1);
  endfunction

  function automatic int rule_freeze(input int plane, input int direction);
    return rule_control(plane, direction, RT_TYPE_MASK, RT_TYPE, RT_FREEZE, 0, -1);
  endfunction

  function automatic int rule_idle(input int plane, input int direction, input int action, input longint replacement,
                                   input int words = 1, input int skip = 0, input int after = -1);
    return tb_rt_rule(plane, direction, RT_IDLE, 0, 0, -1, -1, action, replacement, words, now(), -1, skip, after);
  endfunction

  function automatic longint field_match(input int field, input int value);
    longint mask = tb_rt_field_mask(field);
    return (longint'(value) << $clog2(mask & -mask)) & mask;
  endfunction

  // Time of the first retransmit control word at or after `from` with the
  // given request flag and request number
  function automatic longint request_seen(input int plane, input int direction, input int number, input longint from);
    return tb_rt_find(plane, direction, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_NUMBER),
                      RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_NUMBER, number), from);
  endfunction

  task automatic wait_downstream_sop(input int plane, input int port, input longint limit_us);
    longint start = now();
    forever begin
      @(posedge dut.core_clk);
      if (plane == 0 && dut.dna_valid && dut.dna_sop && dut.dna_port == port) break;
      if (plane == 1 && dut.dnb_valid && dut.dnb_sop && dut.dnb_port == port) break;
      if (now() - start > limit_us * US) begin
        fail($sformatf("no downstream packet of port %0d started on plane %s within %0d us", port, plane ? "B" : "A",
                       limit_us));
        return;
      end
    end
  endtask

  // Waits for a packet start of a port of the plane on the upstream lanes
  task automatic wait_upstream_sop(input int plane, input longint from, input longint limit_us);
    forever begin
      for (int channel = 16 * plane; channel < 16 * plane + 16; channel++)
        if (tb_rt_last_sop(plane, RT_UP, channel) > from) return;
      if (now() - from > limit_us * US) begin
        fail($sformatf("no upstream packet started on plane %s within %0d us", plane ? "B" : "A", limit_us));
        return;
      end
      @(posedge dut.mgmt_clk);
    end
  endtask

  task automatic rt_finish_checks();
    string path;
    if ($value$plusargs("rt_dump=%s", path))
      for (int plane = 0; plane < 2; plane++)
        for (int direction = 0; direction < 2; direction++)
          tb_rt_dump(plane, direction, $sformatf("%s_%s_%0d.txt", path, plane ? "b" : "a", direction));
    for (int plane = 0; plane < 2; plane++)
      for (int direction = 0; direction < 2; direction++)
        if (tb_rt_stream_count(plane, direction, S_BAD) != 0)
          say($sformatf("plane %s %s: %0d control words reached the tap with a bad CRC24", plane ? "B" : "A",
                        direction ? "downstream" : "upstream", tb_rt_stream_count(plane, direction, S_BAD)));
    for (int plane = 0; plane < 2; plane++)
      for (int direction = 0; direction < 2; direction++)
        if (!tb_rt_tap_locked(plane, direction))
          fail($sformatf("plane %s %s lane tap never found the meta-frame", plane ? "B" : "A",
                         direction ? "downstream" : "upstream"));
    say($sformatf("core_clk cycles with the window full: plane A %0d, plane B %0d", window_full_cycles[0],
                  window_full_cycles[1]));
    check_flight();
  endtask

  // HARNESS SELF-CHECK
  // Runs in either image: a word corrupted by the taps must show as one CRC24
  // error at the receiver, and a word replaced by a sealed retransmit control
  // word must show as none.
  task automatic test_rt_tap_check();
    longint far_before, value;
    int rule;
    tb_set_option("no_loss", 1);
    downstream_mix(2, 60, 600);
    upstream_mix(4, 60, 600);
    wait_us(20);
    for (int plane = 0; plane < 2; plane++)
      for (int direction = 0; direction < 2; direction++)
        if (!tb_rt_tap_locked(plane, direction))
          fail($sformatf("plane %s %s tap not locked", plane ? "B" : "A", direction ? "downstream" : "upstream"));
    account(1500);

    // one idle control word corrupted each way on plane A
    count("CRC24_ERRORS", 0, 16'h1412);
    far_before = far_count(0, "crc24_errors");
    rule = rule_idle(0, RT_DOWN, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 50, "downstream idle control word");
    rule = rule_idle(0, RT_UP, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 50, "upstream idle control word");
    wait_us(5);
    reg_read(16'h1412, value);
    tb_counter("CRC24_ERRORS", 0, value);
    if (value != 1) fail($sformatf("CRC24_ERRORS of plane A = %0d after one corrupted idle control word", value));
    if (far_count(0, "crc24_errors") - far_before != 1)
      fail($sformatf("far end counted %0d CRC24 errors for one corrupted idle control word",
                     far_count(0, "crc24_errors") - far_before));

    // two idle control words replaced by sealed retransmit control words that
    // repeat the last ack on the wire
    far_before = far_count(0, "crc24_errors");
    rule = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields(tb_rt_wire_ack(0, RT_DOWN), 0, 0), 2);
    rt_wait_hits(rule, 2, 50, "downstream replacement");
    rule = rule_idle(0, RT_UP, RT_REPLACE, rt_fields(tb_rt_wire_ack(0, RT_UP), 0, 0), 2);
    rt_wait_hits(rule, 2, 50, "upstream replacement");
    wait_us(5);
    reg_read(16'h1412, value);
    tb_counter("CRC24_ERRORS", 0, value);
    if (value != 0) fail($sformatf("CRC24_ERRORS of plane A = %0d after sealed replacements", value));
    if (far_count(0, "crc24_errors") != far_before)
      fail("the far end counted a CRC24 error for a sealed replacement");

    // a data word corrupted in a downstream burst
    tb_set_option("no_loss", tb_rt_image());
    tb_dn_add(3, 4, 600, 900);
    rule = rule_data(0, RT_DOWN, -1, 2);
    rt_wait_hits(rule, 1, 100, "downstream data word");
    downstream_mix(1, 60, 600);
    wait_us(10);
    reg_read(16'h1412, value);
    tb_counter("CRC24_ERRORS", 0, value);
    if (value != 1) fail($sformatf("CRC24_ERRORS of plane A = %0d after one corrupted data word", value));
    if (tb_rt_image() == 0) tb_excuse(DOWNSTREAM, 4'b0011, tb_rt_rule_time(rule) - 20 * US, tb_rt_rule_time(rule), 2,
                                      "a corrupted data word in the shipping format");
    tb_set_option("exact_dn", 0);
    account(1500);
  endtask

  `TEST_PROCESS(run_rt_tap_check, "test_rt_tap_check", test_rt_tap_check())

  // BASIC
  // Traffic both ways on both planes under retransmission, with one corrupted
  // word of each kind in each direction. Nothing may be lost.
  task automatic test_rt_basic();
    int rule;
    longint far_requests;
    int status;
    rt_start();
    tb_set_option("no_loss", 1);
    for (int plane = 0; plane < 2; plane++) begin
      reg_read(rt_base(plane) + LINK_STATUS, status);
      if (status[3:2] != 2'b11) fail($sformatf("plane %s LINK_STATUS %08x: far end capable and retransmission active expected",
                                              plane ? "B" : "A", status));
      reg_expect(rt_base(plane) + 16'h01, 1, 1);
    end
    far_requests = far_count(0, "requests_sent") - far_count(0, "request_timeouts");
    upstream_mix(20, 60, 1500);
    downstream_mix(4, 60, 1500);
    wait_us(20);
    for (int direction = 0; direction < 2; direction++) begin
      rule = rule_data(0, direction, -1, 3);
      rt_wait_hits(rule, 1, 100, "data word");
      wait_us(8);
      rule = rule_control(0, direction, START_MASK, START_MASK, RT_CORRUPT);
      rt_wait_hits(rule, 1, 100, "burst control word");
      wait_us(8);
      rule = rule_retransmit(0, direction, -1, 0, RT_CORRUPT);
      rt_wait_hits(rule, 1, 100, "retransmit control word");
      wait_us(8);
    end
    rt_account(2000);
    begin
      longint requests, timeouts;
      rt_read(0, REQUESTS_SENT, requests);
      rt_read(0, REQUEST_TIMEOUTS, timeouts);
      if (requests - timeouts != 3)
        fail($sformatf("plane A made %0d requests and %0d after time-outs for three corrupted downstream words",
                       requests, timeouts));
    end
    if (far_count(0, "requests_sent") - far_count(0, "request_timeouts") - far_requests != 3)
      fail($sformatf("the far end made %0d requests, not counting time-outs, for three corrupted upstream words",
                     far_count(0, "requests_sent") - far_count(0, "request_timeouts") - far_requests));
    rt_expect(0, RESTARTS, 0, 0);
    rt_expect(1, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // SCENARIO 1: STALE RESTART ACKNOWLEDGE AFTER A RESET
  // The line card's core is reset, and reset again as soon as it lowers
  // restart, while the far end's acknowledge words are still in flight. Each
  // time it must hold restart for the drain time. The far end's retransmit
  // control words of the first 8 us after each reset are also replaced by
  // acknowledge words, as stale ones from before the reset would be.
  function automatic int stale_acknowledges(input int plane, input longint reset_end);
    return tb_rt_rule(plane, RT_DOWN, RT_CONTROL, RT_TYPE_MASK, RT_TYPE, -1, -1, RT_REPLACE, rt_fields(0, 0, 0, 0, 1), -1,
                      reset_end, reset_end + 8 * US, 0, -1);
  endfunction
  task automatic check_drain(input int plane, input longint reset_end, input string which);
    longint raised, lowered;
    raised = tb_rt_first_field(plane, RT_UP, F_RESTART, 1, reset_end);
    lowered = raised < 0 ? -1 : tb_rt_first_field(plane, RT_UP, F_RESTART, 0, raised);
    if (raised < 0 || lowered < 0) begin
      fail($sformatf("plane %s, %s: restart raised at %0d, lowered at %0d ps", plane ? "B" : "A", which, raised, lowered));
      return;
    end
    say($sformatf("plane %s, %s: restart raised %0.2f us and lowered %0.2f us after the reset ended", plane ? "B" : "A",
                  which, real'(raised - reset_end) / 1.0e6, real'(lowered - reset_end) / 1.0e6));
    if (lowered - reset_end < 8 * US - 50000)
      fail($sformatf("plane %s, %s: restart lowered %0.2f us after the reset ended, before the 8 us restart drain",
                     plane ? "B" : "A", which, real'(lowered - reset_end) / 1.0e6));
  endtask

  task automatic test_rt_stale_ack();
    longint reset_at, first_end, second_end, lowered;
    longint answered [2], initiated [2];
    rt_start();
    upstream_mix(10, 60, 600);
    downstream_mix(3, 60, 900);
    wait_us(20);
    for (int plane = 0; plane < 2; plane++) begin
      answered[plane] = far_count(plane, "tx_restarts_answered");
      initiated[plane] = far_count(plane, "tx_restarts_initiated");
    end
    reset_at = now();
    rt_reset_pulse(CORE, 200, first_end);
    for (int plane = 0; plane < 2; plane++) void'(stale_acknowledges(plane, first_end));
    lowered = -1;
    while (lowered < 0 && now() - first_end < 60 * US) begin
      @(posedge dut.mgmt_clk);
      lowered = tb_rt_first_field(0, RT_UP, F_RESTART, 1, first_end);
      if (lowered >= 0) lowered = tb_rt_first_field(0, RT_UP, F_RESTART, 0, lowered);
    end
    if (lowered < 0) fail("plane A never lowered restart after the first core reset");
    say($sformatf("restart lowered %0.2f us after the first reset; reset again", real'(lowered - first_end) / 1.0e6));
    rt_reset_pulse(CORE, 100, second_end);
    for (int plane = 0; plane < 2; plane++) void'(stale_acknowledges(plane, second_end));
    rt_excuse_core_reset(reset_at, second_end);
    rt_wait_ready(200);
    for (int plane = 0; plane < 2; plane++) begin
      check_drain(plane, first_end, "first reset");
      check_drain(plane, second_end, "second reset");
    end
    program_tables(2);
    upstream_mix(6, 60, 600);
    downstream_mix(2, 60, 900);
    rt_account(2000);
    for (int plane = 0; plane < 2; plane++) begin
      if (far_count(plane, "tx_restarts_answered") - answered[plane] < 2)
        fail($sformatf("plane %s: the far end answered %0d restarts for two core resets", plane ? "B" : "A",
                       far_count(plane, "tx_restarts_answered") - answered[plane]));
      if (far_count(plane, "tx_restarts_initiated") != initiated[plane])
        fail($sformatf("plane %s: the far end started %0d restarts of its own, an ack or request was outside its window",
                       plane ? "B" : "A", far_count(plane, "tx_restarts_initiated") - initiated[plane]));
      // the second reset clears the count of the first handshake
      rt_expect(plane, RESTARTS, 1, 1);
    end
    rt_finish_checks();
  endtask

  // The same with the far end as the end that is reset twice
  task automatic test_rt_stale_ack_far();
    longint reset_time [2];
    longint initiated;
    rt_start();
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(10, 60, 600);
    downstream_mix(3, 60, 900);
    wait_us(20);
    initiated = far_count(0, "tx_restarts_initiated");
    reset_time[0] = now();
    tb_rt_far_core_reset(0);
    rt_wait_far_ready(0, 60);
    reset_time[1] = now();
    tb_rt_far_core_reset(0);
    rt_wait_ready(200);
    for (int k = 0; k < 2; k++)
      if (tb_rt_first_field(0, RT_UP, F_RESTART_ACK, 1, reset_time[k]) < 0)
        fail($sformatf("the line card did not acknowledge the far end's restart %0d", k + 1));
    tb_excuse(UPSTREAM, 4'b0011, reset_time[0] - 20 * US, reset_time[1] + 20 * US, 100,
              "far-end core reset: packets it held");
    upstream_mix(6, 60, 600);
    downstream_mix(2, 60, 900);
    rt_account(2000);
    if (far_count(0, "tx_restarts_initiated") - initiated != 2)
      fail($sformatf("the far end started %0d restarts for two resets", far_count(0, "tx_restarts_initiated") - initiated));
    rt_expect(0, RESTARTS, 2, 2);
    rt_expect(1, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // SCENARIO 2: A REPLAY OF A FULL WINDOW AFTER IT WAS ACCEPTED
  // The far end, with a window deep enough for 1,023 minimum bursts, is the
  // sender. The line card's request that its time-out makes after a restart
  // is held back, with every ack, until it has accepted all 1,023 bursts, and
  // is then delivered. The replay must be dropped as duplicates.
  task automatic test_rt_window_duplicates();
    int freeze, capture, put;
    longint held, released, accepted, peak, accepted_before, stalls_before;
    rt_start(1);
    tb_set_option("no_loss", 1);
    held = now();
    tb_rt_far_restart(0);
    // the line card's request on resuming has number 1, its time-out number 2
    while (request_seen(0, RT_UP, 1, held) < 0 && now() - held < 60 * US) @(posedge dut.mgmt_clk);
    if (request_seen(0, RT_UP, 1, held) < 0) fail("no request numbered 1 after the restart");
    freeze = rule_freeze(0, RT_UP);
    capture = rule_control(0, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_NUMBER),
                           RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_NUMBER, 2), RT_COUNT);
    rt_wait_hits(capture, 1, 20, "request after the time-out");
    held = tb_rt_rule_payload(capture);
    say($sformatf("held request %016x (ack %0d, number %0d)", held, (held >> 47) & 2047, (held >> 44) & 3));
    rt_read(0, BURSTS_ACCEPTED, accepted_before);
    stalls_before = far_count(0, "tx_window_stalls");
    for (int k = 0; k < 1023; k++) void'(tb_dn_direct(0, (k % 2) * 8 + 1 + (k / 2) % 6, 60, now()));
    peak = 0;
    while (tb_rt_far_outstanding(0) < 1023 && peak < 2000) begin
      wait_us(5);
      peak++;
    end
    if (tb_rt_far_outstanding(0) < 1023) fail($sformatf("the far end reached only %0d outstanding bursts",
                                                          tb_rt_far_outstanding(0)));
    accepted = 0;
    for (int tries = 0; tries < 40 && accepted < 1023; tries++) begin
      rt_read(0, BURSTS_ACCEPTED, accepted);
      accepted -= accepted_before;
      if (accepted < 1023) wait_us(10);
    end
    say($sformatf("far end holds %0d bursts outstanding, the line card accepted %0d", tb_rt_far_outstanding(0), accepted));
    if (accepted != 1023) fail($sformatf("the line card accepted %0d of 1,023 bursts", accepted));
    if (far_count(0, "tx_window_stalls") == stalls_before) fail("the far end's 1,024th burst did not wait");
    released = now();
    put = rule_retransmit(0, RT_UP, -1, 0, RT_REPLACE, held & ~64'hFF_FFFF, 1);
    tb_rt_rule_off(freeze);
    rt_wait_hits(put, 1, 20, "held request");
    wait_us(20);
    if (tb_rt_replays_between(0, RT_DOWN, released, -1) == 0) fail("the far end did not replay the held request");
    if (tb_rt_field_count(0, RT_UP, F_REQUEST, 1, released + 2 * US, -1) != 0)
      fail("the line card made a request after the stale replay");
    rt_account(2000);
    rt_expect(0, DUPLICATES_DROPPED, 1, 1023);
    rt_expect(0, SEQUENCE_GAPS, 0, 0);
    rt_expect(0, RESTARTS, 1, 1);
    rt_finish_checks();
  endtask

  // SCENARIO 3: CUT WITHOUT THE MARK
  // The far end's requests, provoked by corrupted data words of the line
  // card's bursts, arrive while later bursts are under way and cut them. A
  // cut burst must carry the cut code and never be delivered.
  //
  // Where such a request meets a burst follows from the link's timing, and a
  // cut before the first data word comes about once in a hundred requests,
  // so the testbench then places requests itself. With the far end's acks
  // withheld, a request for the oldest burst starts a replay and the hold
  // behind it. Once the upstream lanes show the replay over and the next new
  // burst waits whole in the framer's prefetch buffer, an ack releases the
  // hold, which starts that burst a fixed pipeline time after the ack
  // arrives. A request for the burst two before it follows the ack by a set
  // number of idle words. It asks for a burst already sent, so it cuts the
  // new burst wherever it lands in it and leaves a hold for the next trial.
  // The cut seen on the upstream lanes moves the number of idle words until
  // the cut falls after the wanted count of data words.
  localparam int CUT_TRIALS = 40;
  localparam int PLACED_BACKLOG = 24;   // upstream frames not yet delivered

  int placed_honoured [2];

  // Waits until the upstream lanes have shown a replay or a cut since
  // `from` and then no burst start for 2 us; gives up after 40 us
  task automatic wait_upstream_quiet(input int plane, input longint from, output bit quiet);
    longint start = now();
    quiet = 1'b1;
    while (tb_rt_replays_between(plane, RT_UP, from, -1) + tb_rt_cuts_between(plane, RT_UP, from, -1) == 0 ||
           now() - tb_rt_last_start(plane, RT_UP) < 2 * US) begin
      if (now() - start > 40 * US) begin
        quiet = 1'b0;
        return;
      end
      @(posedge dut.mgmt_clk);
    end
  endtask

  // A request for the oldest burst, once a new burst is out with its ack
  // withheld, starts a replay and the hold behind it
  task automatic placed_hold(input int plane, inout int number);
    longint start = now();
    longint sent = tb_rt_stream_count(plane, RT_UP, S_NEW);
    int rule;
    bit quiet;
    while (tb_rt_stream_count(plane, RT_UP, S_NEW) < sent + 3 || now() - start < 3 * US) begin
      if (now() - start > 60 * US) begin
        fail($sformatf("plane %s: no new burst for a placed hold within 60 us", plane ? "B" : "A"));
        return;
      end
      @(posedge dut.mgmt_clk);
    end
    number = (number + 1) & 3;
    rule = rule_idle(plane, RT_DOWN, RT_REPLACE, rt_fields(tb_rt_wire_ack(plane, RT_DOWN), 1, number), 1, 0, -1);
    rt_wait_hits(rule, 1, 20, "request for the oldest burst");
    placed_honoured[plane]++;
    wait_upstream_quiet(plane, tb_rt_rule_time(rule), quiet);
    if (!quiet) fail($sformatf("plane %s: the replay for a placed hold did not end within 40 us", plane ? "B" : "A"));
  endtask

  // One placed request, with the hold in place: the ack that releases it
  // follows the next far-end retransmit control word after lead idle words,
  // so no other word of the far end can reach the line card between the ack
  // and the request. The outcome is the data words of the new burst sent
  // before its cut, -1 when the request came before the burst started and
  // -2 after it ended.
  task automatic placed_cut(input int plane, input int spacing, input int lead, inout int number, output int outcome);
    int next_word, hold_release, request;
    int first, back;
    longint start = now();
    while (!(plane ? dut.link_b.head_valid : dut.link_a.head_valid)) begin
      if (now() - start > 60 * US) begin
        fail($sformatf("plane %s: no burst waiting for a placed request within 60 us", plane ? "B" : "A"));
        break;
      end
      @(posedge dut.core_clk);
    end
    first = tb_rt_next_new(plane, RT_UP);
    back = (first - 2) & 2047;
    // the hold is gone, or it holds back too little to release
    if (((back - tb_rt_wire_ack(plane, RT_DOWN)) & 2047) == 0 || ((back - tb_rt_wire_ack(plane, RT_DOWN)) & 2047) > 64) begin
      outcome = -3;
      return;
    end
    number = (number + 1) & 3;
    start = now();
    next_word = rule_retransmit(plane, RT_DOWN, -1, 0, RT_COUNT);
    hold_release = rule_idle(plane, RT_DOWN, RT_REPLACE, rt_fields(back, 0, 0), 1, lead, next_word);
    request = rule_idle(plane, RT_DOWN, RT_REPLACE, rt_fields(back, 1, number), 1, spacing - 1, hold_release);
    rt_wait_hits(request, 1, 20, "placed request");
    placed_honoured[plane]++;
    tb_rt_rule_off(next_word);
    start = tb_rt_rule_time(request);
    while (tb_rt_next_new(plane, RT_UP) == first && tb_rt_replays_of(plane, RT_UP, first, start, -1) == 0 &&
           now() - start < 6 * US)
      @(posedge dut.mgmt_clk);
    wait_us(1);
    outcome = tb_rt_cut_of(plane, RT_UP, first, start - 2 * US);
    if (outcome < 0) outcome = tb_rt_replays_of(plane, RT_UP, first, start, -1) > 0 ? -2 : -1;
  endtask

  // Cuts after 0, 1 and 3 data words in turn, on one plane. Every placed
  // request asks for a burst already sent, so it leaves a hold for the next
  // trial; a trial that finds none starts one again. A step of the spacing
  // is at most 3 idle words, and the spacing stays at 8 or more, so that an
  // odd trial cannot throw it far or put the request within 4 cycles of the
  // ack, where only the newer word is kept. Within 3 words of the target the
  // spacing moves by one idle word only, because one idle word there can
  // move the cut by two or three data words, and a larger step keeps
  // jumping across the target. Each such near miss also moves the ack by
  // one idle word (lead, 0 to 3). That moves the ack's place in its stripe,
  // and with it the new burst's start against the request, so that the
  // cuts between those jumps can be reached.
  // The released burst starts 9 cycles after the ack with the lanes held at
  // the low mark, so its words go out one per cycle and only a request
  // applied in its start cycle cuts it after 0 words. That request comes
  // fewer than 12 idle words after the ack.
  task automatic placed_cuts(input int plane, output int trials);
    int targets [3] = '{0, 1, 3};
    int spacing = 32;
    int lead = 0;
    int number, outcome, step, miss;
    int freeze;
    bit quiet;
    trials = 0;
    number = tb_rt_last_request_number(plane, RT_DOWN);
    if (number < 0) number = 0;
    freeze = rule_freeze(plane, RT_DOWN);
    for (int port = 2 * plane; port < 2 * plane + 2; port++) tb_up_add(port, 2, 1024, 1024, GOOD, -1);
    placed_hold(plane, number);
    foreach (targets[t]) begin
      bit hit = 1'b0;
      for (int trial = 0; trial < CUT_TRIALS && !hit; trial++) begin
        // The holds keep the link nearly shut while the ports send at line
        // rate, so a port is topped up only while few frames wait upstream or
        // its plane has no burst ready. A long search then cannot fill the pool.
        for (int port = 2 * plane; port < 2 * plane + 2; port++)
          if (tb_phy_queued(port) < 2 && (tb_outstanding(UPSTREAM) < PLACED_BACKLOG ||
                                          !(plane ? dut.link_b.head_valid : dut.link_a.head_valid)))
            tb_up_add(port, 2, 1024, 1024, GOOD, -1);
        placed_cut(plane, spacing, lead, number, outcome);
        if (outcome == -3) begin
          placed_hold(plane, number);
          continue;
        end
        trials++;
        say($sformatf("plane %s: ack %0d and request %0d idle words after the far end's word and the ack: %s",
                      plane ? "B" : "A", lead, spacing,
                      outcome == -1 ? "before the burst started" : outcome == -2 ? "after the burst ended"
                                    : $sformatf("cut after %0d data words", outcome)));
        wait_upstream_quiet(plane, now() - 4 * US, quiet);
        if (!quiet) placed_hold(plane, number);
        if (outcome == targets[t]) hit = 1'b1;
        miss = targets[t] - outcome;
        step = outcome == -1 ? 1 : outcome == -2 ? -3 : miss > 3 ? 3 : miss < -3 ? -3 : miss > 0 ? 1 : miss < 0 ? -1 : 0;
        spacing += step;
        if (spacing < 8) spacing = 8;
        if (!hit && outcome >= 0 && miss <= 3 && miss >= -3) lead = (lead + 1) % 4;
      end
      if (!hit)
        fail($sformatf("plane %s: no placed request cut a burst after %0d data words in %0d trials", plane ? "B" : "A",
                       targets[t], CUT_TRIALS));
    end
    tb_rt_rule_off(freeze);
  endtask

  task automatic test_rt_cut_mark();
    int rule;
    longint far_requests [2], far_repeats [2], honoured [2];
    int trials [2];
    longint start;
    rt_start();
    tb_set_option("no_loss", 1);
    for (int plane = 0; plane < 2; plane++) begin
      far_requests[plane] = far_count(plane, "requests_sent");
      far_repeats[plane] = far_count(plane, "rx_request_repeats");
    end
    for (int port = 0; port < 4; port++) begin
      tb_up_add(port, 500, 60, 64, GOOD, -1);
      tb_up_add(port, 20, 1000, 1996, GOOD, -1);
    end
    wait_us(10);
    for (int trial = 0; trial < 40; trial++) begin
      for (int plane = 0; plane < 2; plane++) rule = rule_data(plane, RT_UP, -1, tb_random(8));
      wait_us(6 + tb_random(3));
    end
    start = now();
    while (tb_outstanding(UPSTREAM) > 0 && now() - start < 1000 * US) wait_us(5);
    wait_us(20);
    for (int plane = 0; plane < 2; plane++) begin
      longint requests;
      requests = far_count(plane, "requests_sent") - far_requests[plane];
      rt_read(plane, REQUESTS_HONOURED, honoured[plane]);
      say($sformatf("plane %s: far end made %0d requests and %0d repeats; %0d honoured; cuts after 0, 1, more words: %0d %0d %0d",
                    plane ? "B" : "A", requests, far_count(plane, "rx_request_repeats") - far_repeats[plane],
                    honoured[plane], tb_rt_cut_positions(plane, RT_UP, 0), tb_rt_cut_positions(plane, RT_UP, 1),
                    tb_rt_cut_positions(plane, RT_UP, 2)));
      if (honoured[plane] != requests)
        fail($sformatf("plane %s: %0d requests honoured for %0d new requests from the far end", plane ? "B" : "A",
                       honoured[plane], requests));
    end

    // Placed requests, on packets of four bursts of 32 words
    for (int port = 0; port < 4; port++) tb_up_add(port, 2, 1024, 1024, GOOD, -1);
    wait_us(10);
    placed_honoured = '{0, 0};
    fork
      placed_cuts(0, trials[0]);
      placed_cuts(1, trials[1]);
    join
    rt_account(2000);
    for (int plane = 0; plane < 2; plane++) begin
      longint total;
      rt_read(plane, REQUESTS_HONOURED, total);
      say($sformatf("plane %s: %0d placed trials; cuts after 0, 1, more words: %0d %0d %0d", plane ? "B" : "A",
                    trials[plane], tb_rt_cut_positions(plane, RT_UP, 0), tb_rt_cut_positions(plane, RT_UP, 1),
                    tb_rt_cut_positions(plane, RT_UP, 2)));
      if (total - honoured[plane] != placed_honoured[plane])
        fail($sformatf("plane %s: %0d requests honoured for %0d placed ones", plane ? "B" : "A",
                       total - honoured[plane], placed_honoured[plane]));
      if (far_count(plane, "rx_bursts_cut") != tb_rt_stream_count(plane, RT_UP, S_CUTS))
        fail($sformatf("plane %s: the far end dropped %0d cut bursts, %0d were sent", plane ? "B" : "A",
                       far_count(plane, "rx_bursts_cut"), tb_rt_stream_count(plane, RT_UP, S_CUTS)));
      for (int bucket = 0; bucket < 3; bucket++)
        if (tb_rt_cut_positions(plane, RT_UP, bucket) == 0)
          fail($sformatf("plane %s: no burst was cut after %s data words", plane ? "B" : "A",
                         bucket == 2 ? "several" : $sformatf("%0d", bucket)));
    end
    rt_expect(0, RESTARTS, 0, 0);
    rt_expect(1, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // FINDING 4: REQUESTS REPEATED DURING A REPLAY
  // Each request of the far end is copied into its next three retransmit
  // control words, with its acks withheld meanwhile so that the copies stay
  // inside the window. The line card must honour each request number once.
  task automatic test_rt_repeat_request();
    int capture, copies, freeze, trials = 8;
    longint captured, far_requests;
    rt_start(1);
    tb_set_option("no_loss", 1);
    far_requests = far_count(0, "requests_sent");
    for (int port = 0; port < 2; port++) tb_up_add(port, 40, 1000, 1996, GOOD, -1);
    wait_us(10);
    for (int trial = 0; trial < trials; trial++) begin
      longint start = now();
      int first_burst;
      capture = rule_retransmit(0, RT_DOWN, F_REQUEST, 1, RT_COUNT);
      void'(rule_data(0, RT_UP, -1, 4));
      rt_wait_hits(capture, 1, 30, "far-end request");
      captured = tb_rt_rule_payload(capture);
      copies = rule_retransmit(0, RT_DOWN, -1, 0, RT_REPLACE, captured & ~64'hFF_FFFF, 3);
      freeze = rule_freeze(0, RT_DOWN);
      rt_wait_hits(copies, 3, 20, "copies of the request");
      wait_us(2);
      tb_rt_rule_off(freeze);
      first_burst = int'((captured >> 47) & 2047);
      if (tb_rt_replays_of(0, RT_UP, first_burst, start, -1) > 1)
        fail($sformatf("trial %0d: burst %0d replayed %0d times for one request number", trial, first_burst,
                       tb_rt_replays_of(0, RT_UP, first_burst, start, -1)));
      wait_us(8);
    end
    rt_account(2000);
    rt_expect(0, REQUESTS_HONOURED, far_count(0, "requests_sent") - far_requests, far_count(0, "requests_sent") - far_requests);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // SCENARIO 4 AND CASE 12: RESTART WITH A PACKET OPEN
  // Long packets flow both ways on plane A, so that packets are open at both
  // receivers. Restarts come from a far-end core reset, a far-end forced
  // restart, an uncorrectable descriptor on the line card and a line card
  // core reset. Each open packet must be ended with an error and counted, and
  // no packet may be spliced.
  task automatic restart_traffic();
    for (int port = 0; port < 2; port++) begin
      tb_up_add(port, 6, 1500, 1996, GOOD, -1);
      tb_dn_add(8 * port + 2, 4, 1500, 1996);
      tb_dn_add(8 * port + 5, 4, 1500, 1996);
    end
  endtask

  task automatic test_rt_restart_open_packet();
    longint aborted, far_aborted, truncated, start, reset_end;
    int value;
    rt_start(1);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    tb_feeder_limit(3);

    // far-end core reset with downstream packets open at the line card
    restart_traffic();
    wait_downstream_sop(0, 0, 200);
    wait_us(1);
    start = now();
    rt_count(0, PACKETS_ABORTED);
    tb_rt_far_core_reset(0);
    rt_wait_ready(200);
    rt_read(0, PACKETS_ABORTED, aborted);
    say($sformatf("far-end core reset: PACKETS_ABORTED %0d, far end truncated %0d", aborted,
                  far_count(0, "packets_truncated")));
    if (aborted == 0) fail("no open packet was aborted at the far end's core reset");
    tb_excuse(UPSTREAM, 4'b0011, start - 20 * US, start + 20 * US, 40, "far-end core reset: packets it held");
    drain(500);

    // far-end forced restart
    restart_traffic();
    wait_downstream_sop(0, 1, 200);
    wait_us(1);
    tb_rt_far_restart(0);
    rt_wait_ready(200);
    rt_read(0, PACKETS_ABORTED, value);
    if (rt_total(0, PACKETS_ABORTED) == aborted) fail("no open packet was aborted at the far end's forced restart");
    aborted = rt_total(0, PACKETS_ABORTED);
    drain(500);

    // uncorrectable descriptor with upstream packets open at the far end
    far_aborted = far_count(0, "packets_aborted");
    restart_traffic();
    wait_us(12);
    spi_write(rt_base(0) + ECC_INJECT, 8);
    rt_wait_ready(200);
    rt_expect(0, ECC_DESCRIPTOR_FAILS, 1, 1);
    say($sformatf("uncorrectable descriptor: far end aborted %0d packets", far_count(0, "packets_aborted") - far_aborted));
    if (far_count(0, "packets_aborted") == far_aborted)
      fail("no packet open at the far end was aborted at the restart of an uncorrectable descriptor");
    drain(500);

    // line card core reset with upstream packets open at the far end
    far_aborted = far_count(0, "packets_aborted");
    start = now();
    restart_traffic();
    wait_upstream_sop(0, start, 100);
    #800000;
    start = now();
    rt_reset_pulse(CORE, 500, reset_end);
    rt_excuse_core_reset(start, reset_end);
    rt_wait_ready(200);
    program_tables(2);
    if (far_count(0, "packets_aborted") == far_aborted)
      fail("no packet open at the far end was aborted at the line card's core reset");

    upstream_mix(4, 60, 600);
    downstream_mix(1, 60, 600);
    rt_account(2000);
    rt_count(0, PACKETS_TRUNCATED);
    rt_count(0, BURSTS_IGNORED);
    say($sformatf("PACKETS_TRUNCATED %0d, BURSTS_IGNORED %0d; far end: bursts ignored %0d, packets without SOP %0d",
                  rt_total(0, PACKETS_TRUNCATED), rt_total(0, BURSTS_IGNORED), far_count(0, "bursts_ignored"),
                  far_count(0, "rx_packets_no_sop")));
    rt_finish_checks();
  endtask

  // SCENARIO 5: BURSTS DROPPED DURING THE HANDSHAKE
  // Line card as the end that waits: after its core reset the far end's words
  // that end the handshake are replaced by copies of its acknowledge for 30 us,
  // while the far end, already resumed, sends a full window. On resuming the
  // line card must ask for a replay from burst 0.
  // Far end as the end that waits: the same after a restart of the far end,
  // with the line card's words held.
  task automatic test_rt_handshake_drop();
    int hold;
    longint start, reset_end, released, request_time;
    longint far_dropped, discarded;
    rt_start(1);
    tb_set_option("no_loss", 1);

    start = now();
    rt_reset_pulse(CORE, 500, reset_end);
    rt_wait_field(0, RT_DOWN, F_RESTART_ACK, 1, reset_end);
    hold = rule_control(0, RT_DOWN, RT_TYPE_MASK | tb_rt_field_mask(F_RESTART) | tb_rt_field_mask(F_RESTART_ACK), RT_TYPE,
                        RT_REPLACE, rt_fields(0, 0, 0, 0, 1), -1);
    wait_us(2);
    downstream_mix(3, 60, 300);
    wait_us(30);
    say($sformatf("far end: %0d bursts outstanding, in handshake %0d", tb_rt_far_outstanding(0),
                  (tb_rt_far_state(0) >> 1) & 1));
    if (tb_rt_far_outstanding(0) == 0) fail("the far end sent no burst while the line card waited in its handshake");
    released = now();
    tb_rt_rule_off(hold);
    rt_wait_ready(100);
    request_time = tb_rt_find(0, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_ACK) | tb_rt_field_mask(F_REQUEST),
                              RT_TYPE | field_match(F_REQUEST, 1), released);
    if (request_time < 0) fail("the line card made no request for burst 0 when it resumed");
    else say($sformatf("request for burst 0 %0.2f us after the hold ended", real'(request_time - released) / 1.0e6));
    program_tables(2);
    drain(500);
    rt_read(0, DISCARDED_WORDS, discarded);
    if (discarded == 0) fail("DISCARDED_WORDS stayed 0 while the far end's bursts were dropped in the handshake");

    // the far end waits
    far_dropped = far_count(0, "rx_bursts_restart");
    start = now();
    tb_rt_far_restart(0);
    rt_wait_field(0, RT_UP, F_RESTART_ACK, 1, start);
    hold = rule_control(0, RT_UP, RT_TYPE_MASK | tb_rt_field_mask(F_RESTART) | tb_rt_field_mask(F_RESTART_ACK), RT_TYPE,
                        RT_REPLACE, rt_fields(0, 0, 0, 0, 1), -1);
    wait_us(4);
    for (int port = 0; port < 2; port++) tb_up_add(port, 30, 60, 300, GOOD, -1);
    wait_us(30);
    released = now();
    tb_rt_rule_off(hold);
    rt_wait_ready(100);
    if (far_count(0, "rx_bursts_restart") == far_dropped)
      fail("the line card sent no burst while the far end waited in its handshake");
    if (tb_rt_replays_between(0, RT_UP, released, -1) == 0)
      fail("the line card did not replay from burst 0 on the far end's request");
    rt_account(2000);
    rt_expect(0, RESTARTS, 2, 2);
    rt_finish_checks();
  endtask

  // SCENARIO 6: AN ERROR WHILE A REQUEST IS OUTSTANDING
  // The first burst after a handshake is corrupted while the receiver's
  // request from resuming is still outstanding, so only the request time-out
  // recovers. Then a burst and its replay are corrupted. Both with the line
  // card as receiver, then with the far end as receiver.
  task automatic check_timeout_gap(input int plane, input int direction, input longint from, input string what);
    longint first_send, renewed;
    int number;
    // the earliest request number sent after the error
    number = -1;
    first_send = -1;
    for (int k = 0; k < 4; k++) begin
      longint seen = request_seen(plane, direction, k, from);
      if (seen >= 0 && (first_send < 0 || seen < first_send)) begin
        first_send = seen;
        number = k;
      end
    end
    if (first_send < 0) begin
      fail($sformatf("%s: no request seen", what));
      return;
    end
    renewed = request_seen(plane, direction, (number + 1) & 3, first_send);
    if (renewed < 0) begin
      fail($sformatf("%s: request %0d was never renewed", what, number));
      return;
    end
    tb_measure($sformatf("%s: request %0d first sent to the next request number", what, number),
               real'(renewed - first_send) / 1.0e6, 12.0, "us");
    if (renewed - first_send < 8 * US - 200000)
      fail($sformatf("%s: request renewed %0.2f us after its first sending, before the 8 us time-out", what,
                     real'(renewed - first_send) / 1.0e6));
  endtask

  task automatic test_rt_request_timeout();
    int rule;
    longint start, timeouts, far_timeouts;
    rt_start(1);
    tb_set_option("no_loss", 1);

    // first burst after a handshake, line card receiving; the packets wait at
    // the far end during the handshake
    start = now();
    tb_rt_far_restart(0);
    void'(tb_dn_direct(0, 2, 400, now()));
    void'(tb_dn_direct(0, 2, 400, now()));
    wait_us(1);
    rule = rule_burst_start(0, RT_DOWN, 0);
    rt_wait_hits(rule, 1, 50, "first burst after the handshake");
    wait_us(20);
    check_timeout_gap(0, RT_UP, start, "line card, first burst after a handshake");
    drain(300);

    // a burst and its replay, line card receiving
    tb_dn_add(3, 6, 600, 1500);
    wait_us(2);
    start = now();
    rule = rule_data(0, RT_DOWN, tb_rt_next_new(0, RT_DOWN), 1, 2);
    rt_wait_hits(rule, 2, 60, "burst and its replay");
    wait_us(20);
    check_timeout_gap(0, RT_UP, start, "line card, replayed burst");
    drain(300);
    rt_read(0, REQUEST_TIMEOUTS, timeouts);
    if (timeouts < 2) fail($sformatf("REQUEST_TIMEOUTS = %0d after two errors on an outstanding request", timeouts));

    // a burst and its replay with the far end receiving
    far_timeouts = far_count(0, "request_timeouts");
    for (int port = 0; port < 2; port++) tb_up_add(port, 4, 600, 1500, GOOD, -1);
    wait_us(4);
    rule = rule_data(0, RT_UP, tb_rt_next_new(0, RT_UP), 1, 2);
    rt_wait_hits(rule, 2, 80, "upstream burst and its replay");
    wait_us(20);
    if (far_count(0, "request_timeouts") - far_timeouts < 1)
      fail($sformatf("the far end renewed %0d requests after its time-out, 1 expected",
                     far_count(0, "request_timeouts") - far_timeouts));
    rt_account(2000);
    rt_finish_checks();
  endtask

  // CASE 13: A SECOND ERROR ON THE REPLAYED BURST
  // A burst is corrupted, then its replay twice in a row, each way on plane A.
  task automatic test_rt_replay_error();
    int rule;
    longint timeouts, far_timeouts;
    rt_start(1);
    tb_set_option("no_loss", 1);
    far_timeouts = far_count(0, "request_timeouts");
    tb_dn_add(4, 8, 600, 1500);
    for (int port = 0; port < 2; port++) tb_up_add(port, 8, 600, 1500, GOOD, -1);
    wait_us(3);
    rule = rule_data(0, RT_DOWN, tb_rt_next_new(0, RT_DOWN), 2, 3);
    rt_wait_hits(rule, 3, 80, "downstream burst and two replays");
    rule = rule_data(0, RT_UP, tb_rt_next_new(0, RT_UP), 2, 3);
    rt_wait_hits(rule, 3, 80, "upstream burst and two replays");
    rt_account(2000);
    rt_read(0, REQUEST_TIMEOUTS, timeouts);
    if (timeouts < 2) fail($sformatf("REQUEST_TIMEOUTS = %0d after two errors on replays", timeouts));
    if (far_count(0, "request_timeouts") - far_timeouts < 2)
      fail($sformatf("the far end renewed %0d requests after two errors on replays",
                     far_count(0, "request_timeouts") - far_timeouts));
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // SCENARIO 7: DESCRIPTOR READ IN THE CYCLE IT IS WRITTEN
  // Short packets in bursts on an idle link, both ways, so that each burst
  // starts as early as the pipeline allows; some bursts are corrupted so that
  // replays read the descriptors again. The lane taps check every burst's
  // number, and every replay against the first sending.
  task automatic test_rt_short_bursts();
    rt_start(1);
    tb_set_option("no_loss", 1);
    for (int round = 0; round < 5; round++) begin
      for (int port = 0; port < 4; port++) tb_up_add(port, 12, 60, 80, GOOD, -1);
      for (int channel = 0; channel < 32; channel += 5) tb_dn_add(channel, 3, 60, 70);
      if (round % 2 == 1) begin
        void'(rule_data(0, RT_UP, -1, 0));
        void'(rule_data(0, RT_DOWN, -1, 0));
      end
      wait_us(30);
    end
    rt_account(2000);
    say($sformatf("plane A: %0d new and %0d replayed bursts upstream, %0d and %0d downstream",
                  tb_rt_stream_count(0, RT_UP, S_NEW), tb_rt_stream_count(0, RT_UP, S_REPLAYED),
                  tb_rt_stream_count(0, RT_DOWN, S_NEW), tb_rt_stream_count(0, RT_DOWN, S_REPLAYED)));
    if (tb_rt_stream_count(0, RT_UP, S_REPLAYED) == 0) fail("no upstream burst was replayed");
    rt_finish_checks();
  endtask

  // SCENARIO 8: ACK DURING THE REPLAY OF THE ACKED BURST
  // The far end's acks are withheld. An idle control word of the far end is
  // replaced by a stale request for the oldest burst A0, and the j-th idle
  // word after it by the ack of A0, for j from 1 to 40 in steps of 3 (a word
  // is 14.4 ns), so that the ack lands before, at and after the start of the
  // replay of A0. Every replayed data word must be the word first sent at its
  // place.
  task automatic test_rt_ack_replay();
    int freeze, request, ack;
    int oldest, number, last;
    int used = -1;
    longint start;
    int cut_by_ack = 0;
    rt_start(1);
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 2; port++) tb_up_add(port, 80, 1000, 1996, GOOD, -1);
    wait_us(10);
    for (int j = 1; j <= 40; j += 3) begin
      start = now();
      freeze = rule_freeze(0, RT_DOWN);
      wait_us(3);
      oldest = tb_rt_wire_ack(0, RT_DOWN);
      last = tb_rt_last_request_number(0, RT_DOWN);
      number = used < 0 ? ((last < 0 ? 0 : last) + 2) & 3 : (used + 1) & 3;
      used = number;
      request = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields(oldest, 1, number), 1, 0, -1);
      ack = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields((oldest + 1) & 2047, 0, 0), 1, j - 1, request);
      rt_wait_hits(ack, 1, 20, "stale request and ack");
      wait_us(3);
      tb_rt_rule_off(freeze);
      say($sformatf("j = %0d: burst %0d replayed %0d times, replay cut %0d times", j, oldest,
                    tb_rt_replays_of(0, RT_UP, oldest, start, -1), tb_rt_replay_cuts_of(0, RT_UP, oldest, start, -1)));
      if (tb_rt_replay_cuts_of(0, RT_UP, oldest, start, -1) > 0) cut_by_ack++;
      wait_us(8);
    end
    if (cut_by_ack == 0) fail("no ack arrived while its burst was being replayed");
    rt_account(2000);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // SCENARIO 9: DESCRIPTOR HELD OVER A STALL
  // A reset of the transmit lanes holds tx_ready low while new bursts are
  // written and while the far end's requests arrive.
  task automatic test_rt_tx_stall();
    longint far_requests, reset_end;
    rt_start(1);
    tb_set_option("no_loss", 1);
    far_requests = far_count(0, "requests_sent");
    for (int port = 0; port < 2; port++) tb_up_add(port, 10, 60, 600, GOOD, -1);
    wait_us(10);
    force dut.soft_rst = 11'(1 << TXA);
    wait_domain_reset(TXA, 1'b1);
    for (int port = 0; port < 2; port++) tb_up_add(port, 10, 60, 200, GOOD, -1);
    wait_us(8);
    if (dut.txa_ready) fail("tx_ready of plane A high while its transmit lanes are in reset");
    release dut.soft_rst;
    wait_domain_reset(TXA, 1'b0);
    reset_end = now();
    rt_account(2000);
    if (far_count(0, "requests_sent") == far_requests) fail("the far end made no request after the stall");
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // FINDING 3: SPARSE TRAFFIC FOR SEVERAL WINDOW TIMES
  // Single packets far apart each way: every one must arrive within 30 us, and
  // the window must be empty between them.
  task automatic test_rt_sparse();
    int use_value;
    rt_start(1);
    tb_set_option("no_loss", 1);
    for (int k = 0; k < 24; k++) begin
      longint sent = now();
      if (k % 2 == 0) tb_up_add(k % 4 < 2 ? 0 : 1, 1, 60, 1500, GOOD, -1);
      else tb_dn_add(8 * (k % 4 < 2 ? 0 : 1) + tb_random(8), 1, 60, 1500);
      while (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0 && now() - sent < 60 * US) wait_us(1);
      if (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0)
        fail($sformatf("packet %0d not delivered within 60 us", k));
      else if (now() - sent > 30 * US) fail($sformatf("packet %0d took %0.1f us", k, real'(now() - sent) / 1.0e6));
      wait_us(20 + tb_random(40));
      if (k % 6 == 5) begin
        reg_read(rt_base(0) + WINDOW_USE, use_value);
        if (use_value[26:0] != 0) fail($sformatf("WINDOW_USE %08x on an idle link", use_value));
      end
    end
    rt_account(500);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // FINDINGS 5 AND 7: A RESET OF ONE DOMAIN IN MID-TRAFFIC
  // As the shipping reset tests, with the upgrade image's rules: a transmit or
  // receive lane reset loses nothing, because the link replays; a core reset
  // restarts both links, holds restart for the drain time and counts what it
  // drops. Each ends with the accesses in the first cycles after the reset.
  task automatic test_rt_reset(input int domain);
    longint reset_at, reset_end;
    longint far_requests [2];
    int hold = (domain == TXA || domain == TXB) ? 20 : 15;
    rt_start();
    for (int plane = 0; plane < 2; plane++) far_requests[plane] = far_count(plane, "requests_sent");
    upstream_mix(40, 60, 600);
    downstream_mix(6, 60, 900);
    wait_us(40);
    if (domain >= RXC0 && domain < RXC0 + 4) read_rx_counters(domain - RXC0);
    if (domain == GTX) begin
      for (int port = 0; port < 4; port++) list_counter("TX_UNDERRUNS", port, 16'h2002 + 16'h40 * port);
      read_listed_counters();
    end

    // The receiver must be accepting, so that the loss of lock makes a new request
    if (domain == RXA || domain == RXB) begin
      int plane = domain == RXA ? 0 : 1;
      for (int polls = 0; polls < 50 && tb_rt_last_field(plane, RT_UP, F_REQUEST, -1) != 0; polls++) wait_us(1);
      if (tb_rt_last_field(plane, RT_UP, F_REQUEST, -1) != 0)
        fail($sformatf("plane %s: the line card's request stays outstanding before the reset", plane ? "B" : "A"));
    end

    reset_at = now();
    case (domain)
      CORE: ;
      GTX: begin
        tb_excuse(CUT_FRAME, 4'hF, reset_at - 5 * US, reset_at + (hold + 80) * US, 4, "gtx reset: frames cut on the wire");
        tb_set_option("exact_dn", 0);
        tb_set_option("exact_underruns", 0);
      end
      TXA, TXB, RXA, RXB, MGMT: tb_set_option("no_loss", 1);
      default: begin
        tb_set_option("exact_up", 0);
        tb_set_option("exact_rx_ports", 4'hF & ~(1 << (domain - RXC0)));
      end
    endcase
    soft_reset(domain, hold);
    reset_end = now();
    case (domain)
      CORE: rt_excuse_core_reset(reset_at, reset_end);
      GTX: tb_excuse(DOWNSTREAM, 4'hF, reset_at - 60 * US, reset_end + 20 * US, 64, "gtx reset: port TX FIFOs restart");
      TXA, TXB, RXA, RXB, MGMT: ;
      default: tb_excuse(UPSTREAM, 1 << (domain - RXC0), reset_at - 40 * US, reset_end + 10 * US, 40,
                         "rxc reset: port RX FIFO restarts");
    endcase
    say($sformatf("%s held in reset from %0.1f to %0.1f us", domain_name(domain), real'(reset_at) / 1.0e6,
                  real'(reset_end) / 1.0e6));

    case (domain)
      CORE: begin
        reg_expect(16'h1000, 4'b1100, 32'hF);
        program_tables(2);
        rt_wait_ready(200);
        for (int plane = 0; plane < 2; plane++) check_drain(plane, reset_end, "core reset");
      end
      RXA, RXB: begin
        int value;
        int plane = domain == RXA ? 0 : 1;
        longint request_at;
        wait_aligned(plane);
        tb_measure("relock after the receive lane reset", real'(now() - reset_end) / 1.0e6, 131.0, "us");
        request_at = tb_rt_first_field(plane, RT_UP, F_REQUEST, 1, reset_at);
        if (request_at < 0 || request_at > reset_end)
          fail($sformatf("plane %s: no request left while the receive lanes were in reset (first at %0.3f us, reset %0.3f to %0.3f us)",
                         plane ? "B" : "A", real'(request_at) / 1.0e6, real'(reset_at) / 1.0e6, real'(reset_end) / 1.0e6));
        else say($sformatf("plane %s: request %0.3f us after the reset command, before alignment returned", plane ? "B" : "A",
                           real'(request_at - reset_at) / 1.0e6));
        reg_read(16'h1005, value);
        if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after a receive lane reset", value));
      end
      TXA, TXB: begin
        int value;
        reg_read(16'h1005, value);
        if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after a transmit lane reset", value));
      end
      MGMT: begin
        reg_expect(16'h0002, 0);
        reg_expect(16'h1000, 4'b1100, 32'hF);
      end
      default: ;
    endcase

    upstream_mix(6, 60, 600);
    downstream_mix(2, 60, 900);
    rt_account(2000);
    case (domain)
      CORE: for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 1, 1);
      RXA, RXB: begin
        rt_expect(domain == RXA ? 0 : 1, REQUESTS_SENT, 2, 8);
        rt_expect(domain == RXA ? 0 : 1, RESTARTS, 0, 0);
      end
      TXA, TXB: begin
        int plane = domain == TXA ? 0 : 1;
        if (far_count(plane, "requests_sent") == far_requests[plane])
          fail("the far end made no request after the transmit lane reset");
        rt_expect(plane, RESTARTS, 0, 0);
      end
      default: for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    endcase
    rt_finish_checks();
    first_cycle_sweep(domain);
  endtask

  initial begin : run_rt_reset
    int domain;
    @(test_start);
    domain = -1;
    for (int d = 0; d <= RXB; d++)
      if (test == {"test_rt_reset_", domain_name(d)}) domain = d;
    if (domain >= 0) begin
      test_claimed++;
      test_rt_reset(domain);
      finish_test();
    end
  end

  // A core reset of the far end with a downstream packet open at the line
  // card, and register accesses from the first cycle after it
  task automatic test_rt_reset_far_core();
    longint reset_at, aborted;
    int status;
    bit busy_seen = 1'b0;
    rt_start(1);
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    upstream_mix(10, 60, 600);
    for (int port = 0; port < 2; port++) tb_dn_add(8 * port + 3, 3, 1500, 1996);
    downstream_mix(2, 60, 600);
    wait_downstream_sop(0, 0, 200);
    wait_us(1);
    reset_at = now();
    rt_count(0, PACKETS_ABORTED);
    tb_rt_far_core_reset(0);
    for (int k = 0; k < 4; k++) begin
      reg_read(rt_base(0) + LINK_STATUS, status);
      if (status[4]) busy_seen = 1'b1;
    end
    if (!busy_seen) fail("LINK_STATUS of plane A never showed the restart handshake after the far end's core reset");
    rt_wait_ready(200);
    tb_excuse(UPSTREAM, 4'b0011, reset_at - 20 * US, reset_at + 20 * US, 40, "far-end core reset: packets it held");
    rt_read(0, PACKETS_ABORTED, aborted);
    if (aborted == 0) fail("the open downstream packet was not aborted at the far end's core reset");
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 600);
    rt_account(2000);
    rt_expect(0, RESTARTS, 1, 1);
    rt_finish_checks();
  endtask

  // FINDINGS 6 AND 7: FAILOVER WITH TRAFFIC IN FLIGHT
  // Plane A's forwarded clock stops, or one of its lanes is lost past the
  // alignment threshold, with bursts unacknowledged. Every port must be on
  // plane B within 1 ms, per-channel order must hold and every drop must be
  // counted; plane A must return to service only through a restart.
  task automatic test_rt_failover(input bit clock);
    longint stop_at, moved_at, returned_at;
    int value, restarts_before, window_low, window_high;
    longint failover_drops;
    bit [7:0] status;
    bit [31:0] data;
    rt_start();
    upstream_mix(30, 60, 800);
    downstream_mix(8, 60, 900);
    wait_us(50);
    stop_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, stop_at - 10 * US, stop_at + 1000 * US, 200, "plane A lost");
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    if (clock) forwarded_run[0] = 1'b0;
    else tb_tm_lane_lost(0, 3, 1);
    moved_at = 0;
    for (int polls = 0; polls < 130 && moved_at == 0; polls++) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
    end
    if (moved_at == 0) fail("ports did not move to plane B within 1 ms");
    else tb_measure("loss of plane A to every port on plane B (register poll)", real'(moved_at - stop_at) / 1.0e6,
                    1000.0, "us");

    // Bursts from the last ack seen before the loss are unacknowledged at
    // the failover. An ack seen 3 us before it has reached the line card.
    // The failover restarts plane A, which clears the tap's burst records, so
    // the packets are counted in the records as that restart found them. Two
    // admitted bursts may wait in the buffer unsent, each of another packet.
    // A lost lane leaves the other seven lanes' control words readable until
    // word lock is lost, so there only the frames lost give a lower bound.
    while (tb_rt_first_field(0, RT_UP, F_RESTART, 1, stop_at) < 0 && now() - moved_at < 20 * US)
      @(posedge dut.mgmt_clk);
    window_low = clock ? tb_rt_window_packets(0, RT_UP, tb_rt_last_field(0, RT_DOWN, F_ACK, stop_at), 1) : 0;
    window_high = tb_rt_window_packets(0, RT_UP, tb_rt_last_field(0, RT_DOWN, F_ACK, stop_at - 3 * US), 1);
    if (window_high >= 0) window_high += 2;
    reg_read(16'h1004, value);
    if (clock ? !value[0] : !value[1]) fail($sformatf("FAIL_CAUSE %08x does not show the cause", value));
    if (clock) begin
      // a receive lane register of the stopped plane answers at once
      spi_read(16'h9000, status, data);
      say($sformatf("RX_LANE_STATUS of plane A with its clock stopped: status %02x data %08x", status, data));
      if (status != 8'h82 && status != 8'h84)
        fail($sformatf("read of plane A's receive lanes with the clock stopped: status %02x", status));
    end
    rt_count(0, WINDOW_LOST);
    say($sformatf("WINDOW_LOST of plane A at the failover: %0d", rt_total(0, WINDOW_LOST)));

    // packets of the dropped window in FAILOVER_DROPS
    count("FAILOVER_DROPS", 0, 16'h1009);
    failover_drops = tb_counter_value("FAILOVER_DROPS", 0);
    if (window_high < 0) fail("the tap saw no restart of plane A after the failover, so the window cannot be counted");
    else if (failover_drops < window_low || failover_drops > window_high)
      fail($sformatf("FAILOVER_DROPS = %0d, expected %0d to %0d, the packets with a burst not acknowledged at the failover",
                     failover_drops, window_low, window_high));
    else say($sformatf("FAILOVER_DROPS = %0d for %0d to %0d packets not fully acknowledged", failover_drops, window_low,
                       window_high));

    // return to service only through a restart
    rt_count(0, RESTARTS);
    restarts_before = int'(rt_total(0, RESTARTS));
    if (clock) forwarded_run[0] = 1'b1;
    else tb_tm_lane_lost(0, 3, 0);
    returned_at = 0;
    for (int polls = 0; polls < 200 && returned_at == 0; polls++) begin
      reg_read(16'h1003, value);
      if (!value[0] && value[10]) returned_at = now();
    end
    if (returned_at == 0) fail("plane A did not return to service");
    rt_count(0, RESTARTS);
    if (rt_total(0, RESTARTS) == restarts_before) fail("plane A returned to service without a restart handshake");
    upstream_mix(4, 60, 800);
    downstream_mix(2, 60, 900);
    rt_account(2000);
    for (int plane = 0; plane < 2; plane++) rt_count(plane, WINDOW_LOST);
    count("FAILOVER_DROPS", 0, 16'h1009);
    if (tb_counter_value("FAILOVER_DROPS", 0) != failover_drops)
      fail($sformatf("FAILOVER_DROPS rose by %0d after the failover", tb_counter_value("FAILOVER_DROPS", 0) - failover_drops));
    if (tb_undelivered(UPSTREAM) > failover_drops)
      fail($sformatf("%0d upstream frames lost, FAILOVER_DROPS = %0d", tb_undelivered(UPSTREAM), failover_drops));
    rt_finish_checks();
  endtask

  // REVIEW ROW 32: GRANTED BURSTS AT A FAILOVER
  // With plane A's acks withheld, minimum bursts of port 1 fill its window
  // exactly, so Q, a one-burst packet of channel 3, is granted into plane A's
  // prefetch buffer and waits there. Plane A's clock then stops, port 0 moves
  // to plane B and newer packets of channel 3 go out there. Once plane A is
  // back in service, Q must never leave on plane A, and FAILOVER_DROPS must
  // count it beside the window's packets.
  task automatic test_rt_failover_prefetch();
    int freeze, value, use_value, status, prefetched, window_bursts;
    longint start, moved_at, returned_at, expected_drops;
    rt_start();
    // WINDOW_LOST and FAILOVER_DROPS both count the dropped window, whose
    // bursts the far end has taken, so the test checks the counts itself
    tb_set_option("exact_up", 0);
    freeze = rule_freeze(0, RT_DOWN);
    window_bursts = agreed_window() / 8;
    tb_up_add(1, window_bursts, 60, 60, GOOD, -1);
    start = now();
    do begin
      wait_us(5);
      reg_read(rt_base(0) + WINDOW_USE, use_value);
    end while (use_value[15:0] != 8 * window_bursts && now() - start < 200 * US);
    if (use_value[15:0] != 8 * window_bursts || use_value[26:16] != window_bursts)
      fail($sformatf("plane A window holds %0d words in %0d bursts, expected %0d in %0d", use_value[15:0],
                     use_value[26:16], 8 * window_bursts, window_bursts));

    // Q waits whole in the prefetch buffer
    tb_up_add_priority(0, 3, 200, 200);
    start = now();
    while (dut.link_a.framer.ready_count == 0 && now() - start < 30 * US) @(posedge dut.core_clk);
    wait_us(2);
    prefetched = dut.link_a.framer.ready_count;
    reg_read(rt_base(0) + LINK_STATUS, status);
    say($sformatf("plane A prefetch holds %0d whole bursts, LINK_STATUS %08x", prefetched, status));
    if (prefetched != 1) fail($sformatf("plane A prefetch holds %0d whole bursts, expected Q alone", prefetched));
    if (!status[5]) fail("LINK_STATUS of plane A does not show the window full");

    forwarded_run[0] = 1'b0;
    moved_at = 0;
    for (int polls = 0; polls < 130 && moved_at == 0; polls++) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
    end
    if (moved_at == 0) fail("ports did not move to plane B within 1 ms");

    // newer packets of channel 3 on plane B
    for (int k = 0; k < 3; k++) tb_up_add_priority(0, 3, 200, 200);
    start = now();
    while (tb_outstanding(UPSTREAM) > 1 && now() - start < 100 * US) wait_us(2);
    if (tb_outstanding(UPSTREAM) > 1) fail("the newer packets of channel 3 were not delivered on plane B");

    tb_rt_rule_off(freeze);
    forwarded_run[0] = 1'b1;
    returned_at = 0;
    for (int polls = 0; polls < 200 && returned_at == 0; polls++) begin
      reg_read(16'h1003, value);
      if (!value[0] && value[10]) returned_at = now();
    end
    if (returned_at == 0) fail("plane A did not return to service");
    wait_us(40);
    if (tb_rt_last_sop(0, RT_UP, 3) > moved_at)
      fail($sformatf("a burst of channel 3 started on plane A at %0.2f us, after port 0 moved to plane B",
                     real'(tb_rt_last_sop(0, RT_UP, 3)) / 1.0e6));

    rt_account(100);
    count("FAILOVER_DROPS", 0, 16'h1009);
    rt_count(0, WINDOW_LOST);
    expected_drops = window_bursts + 1;
    say($sformatf("FAILOVER_DROPS %0d, WINDOW_LOST of plane A %0d, %0d upstream frames undelivered",
                  tb_counter_value("FAILOVER_DROPS", 0), rt_total(0, WINDOW_LOST), tb_undelivered(UPSTREAM)));
    if (tb_counter_value("FAILOVER_DROPS", 0) != expected_drops)
      fail($sformatf("FAILOVER_DROPS = %0d for the %0d packets of the window and Q", tb_counter_value("FAILOVER_DROPS", 0),
                     window_bursts));
    if (rt_total(0, WINDOW_LOST) != window_bursts)
      fail($sformatf("WINDOW_LOST of plane A = %0d, expected %0d", rt_total(0, WINDOW_LOST), window_bursts));
    if (tb_undelivered(UPSTREAM) != 1)
      fail($sformatf("%0d upstream frames undelivered, expected Q alone", tb_undelivered(UPSTREAM)));
    rt_finish_checks();
  endtask

  // FINDING 8: LOST LOCK WITH A BACKLOG TOWARD ONE PORT
  // The far end keeps port 0 backlogged. A lane of plane A's downstream is
  // lost for 100 us while the port is in XOFF; after the relock the replay
  // must not overflow the port's TX FIFO.
  task automatic test_rt_lost_lock_backlog();
    int peak;
    longint dropped;
    rt_start(1);
    tb_set_option("no_loss", 1);
    tb_feeder_limit(6);
    tb_dn_add(1, 12, 1500, 1996);
    tb_dn_add(6, 12, 1500, 1996);
    wait_port_xoff(0);
    reg_read(16'h1602, peak);
    tb_tm_lane_lost(0, 5, 1);
    wait_us(100);
    tb_tm_lane_lost(0, 5, 0);
    wait_aligned(0);
    rt_account(3000);
    reg_read(16'h1602, peak);
    tb_measure("port 0 TX FIFO peak after the relock", real'(peak[11:0]), real'((1024 + WINDOW_WORDS + 511) / 512 * 512),
               "words");
    count("TX_FIFO_DROPS", 0, 16'h1601);
    if (tb_counter_value("TX_FIFO_DROPS", 0) != 0) fail("port 0 TX FIFO overflowed after the relock");
    rt_expect(0, REQUESTS_SENT, 1, 8);
    rt_expect(0, RESTARTS, 0, 0);
    replay_hold(0);
    rt_account(3000);
    rt_finish_checks();
  endtask

  // The line card's own hold. A far-end XOFF builds a backlog of long
  // packets on one channel, and once it is released a corrupted upstream data
  // word makes the far end request a replay. From the replay until an ack
  // past the requested burst reaches the line card no new burst may leave it.
  // Under a backlog the replay lasts about as long as the round trip, so the
  // far end's retransmit control words after the request are frozen for 8
  // words, which keeps the ack at the requested burst well past the replay.
  // The tap counts a burst as new when it first sees its number.
  task automatic replay_hold(input int plane);
    int channel = 16 * plane + 1;
    int burst, rule, request_rule, freeze_rule;
    longint hit_at, request_at, replay_at, ack_at;
    int fresh, after;
    for (int k = 0; k < 8; k++) tb_up_add_priority(channel / 8, channel % 8, 1000, 1500);
    tb_tm_set_xoff(plane, channel, 1, now());
    wait_us(100);
    tb_tm_set_xoff(plane, channel, 0, now());
    wait_upstream_sop(plane, now(), 50);
    burst = (tb_rt_next_new(plane, RT_UP) + 2) % 2048;
    request_rule = tb_rt_rule(plane, RT_DOWN, RT_CONTROL,
                              RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                              RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, burst), -1, -1, RT_COUNT, 0, 1,
                              now(), -1, 0, -1);
    freeze_rule = tb_rt_rule(plane, RT_DOWN, RT_CONTROL, RT_TYPE_MASK, RT_TYPE, -1, -1, RT_FREEZE, 0, 8, now(), -1, 1,
                             request_rule);
    rule = rule_data(plane, RT_UP, burst, 1);
    rt_wait_hits(rule, 1, 200, "upstream data word to corrupt");
    hit_at = tb_rt_rule_time(rule);
    request_at = -1;
    replay_at = -1;
    ack_at = -1;
    for (int polls = 0; polls < 100 && ack_at < 0; polls++) begin
      wait_us(1);
      if (request_at < 0)
        request_at = tb_rt_find(plane, RT_DOWN, RT_TYPE_MASK | tb_rt_field_mask(F_REQUEST) | tb_rt_field_mask(F_ACK),
                                RT_TYPE | field_match(F_REQUEST, 1) | field_match(F_ACK, burst), hit_at);
      if (request_at >= 0 && replay_at < 0) replay_at = tb_rt_replay_time(plane, RT_UP, burst, request_at);
      if (replay_at >= 0) ack_at = tb_rt_ack_past(plane, RT_DOWN, burst, replay_at);
    end
    if (ack_at < 0) begin
      fail($sformatf("plane %s: burst %0d corrupted at %0.3f us, request at %0.3f us, replay at %0.3f us, no ack past it within 100 us",
                     plane ? "B" : "A", burst, real'(hit_at) / 1.0e6, real'(request_at) / 1.0e6,
                     real'(replay_at) / 1.0e6));
      return;
    end
    wait_us(3);
    if (tb_rt_rule_hits(freeze_rule) == 0) fail("the far end's retransmit control words after its request were not frozen");
    fresh = tb_rt_new_between(plane, RT_UP, replay_at, ack_at);
    after = tb_rt_new_between(plane, RT_UP, ack_at, ack_at + 3 * US);
    say($sformatf("plane %s: burst %0d requested at %0.3f us, replayed at %0.3f us, acked past at %0.3f us; new bursts in between %0d, in the 3 us after %0d",
                  plane ? "B" : "A", burst, real'(request_at) / 1.0e6, real'(replay_at) / 1.0e6, real'(ack_at) / 1.0e6,
                  fresh, after));
    // Up to two admitted bursts may wait in the buffer unsent when the request
    // comes. The replay carries them, and the tap sees them first there.
    if (fresh > 2) fail($sformatf("plane %s: %0d bursts never sent before left during the hold after the replay of burst %0d, where at most 2 may wait in the buffer",
                                  plane ? "B" : "A", fresh, burst));
    if (after == 0) fail($sformatf("plane %s: no new burst waited for the hold to end", plane ? "B" : "A"));
  endtask

  // FINDING 9: MOVE BACK UNDER DOWNSTREAM LOAD
  task automatic test_rt_move_back();
    rt_start();
    test_move_back();
    move_waits_for_acks(1);
    for (int plane = 0; plane < 2; plane++) rt_expect(plane, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // Step 1 of a move in the upgrade image ends only when every burst of the
  // port is acknowledged. The port sends on plane A while the far end's acks
  // are withheld for 40 us, so the flip must wait for the first ack after.
  task automatic move_waits_for_acks(input int port);
    int rule, value;
    longint frozen_at, released_at, moved_at;
    tb_up_add(port, 6, 1000, 1996, GOOD, -1);
    wait_upstream_sop(0, now(), 200);
    rule = rule_freeze(0, RT_DOWN);
    frozen_at = now();
    wait_us(2);
    spi_write(16'h1001, (1 << port) | (1 << (4 + port)));
    while (now() - frozen_at < 40 * US) begin
      reg_read(16'h1000, value);
      if (value[port]) begin
        fail($sformatf("port %0d moved to plane B %0.1f us after plane A's acks were withheld, with its bursts unacknowledged",
                       port, real'(now() - frozen_at) / 1.0e6));
        break;
      end
    end
    tb_rt_rule_off(rule);
    released_at = now();
    moved_at = 0;
    for (int polls = 0; polls < 40 && moved_at == 0; polls++) begin
      reg_read(16'h1002, value);
      if (value[port]) moved_at = now();
      else if (value[4 + port] || value[8 + port] || value[12 + port]) begin
        fail($sformatf("move of port %0d ended with MOVE_STATUS %08x", port, value));
        break;
      end
    end
    if (moved_at == 0) fail($sformatf("move of port %0d not complete 300 us after the acks returned", port));
    else say($sformatf("port %0d moved to plane B %0.1f us after the acks returned, %0.1f us after they were withheld",
                       port, real'(moved_at - released_at) / 1.0e6, real'(moved_at - frozen_at) / 1.0e6));
    reg_read(16'h1000, value);
    if (!value[port]) fail($sformatf("PORT_PLANE %08x after the move of port %0d", value, port));
    account(2000);
  endtask

  // CASE 12: SPLICE AFTER AN ERROR
  // Error bursts on the lanes of both directions while long packets are open.
  // The retransmit format must deliver every packet whole.
  task automatic test_rt_error_splice();
    rt_start();
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 4; port++) begin
      tb_up_add(port, 8, 1500, 1996, GOOD, -1);
      tb_dn_add(8 * port + 1, 4, 1500, 1996);
      tb_dn_add(8 * port + 6, 4, 1500, 1996);
    end
    wait_us(10);
    for (int k = 0; k < 16; k++) begin
      tb_rt_error_burst(k % 2, RT_UP, tb_random(8), 40);
      tb_rt_error_burst(k % 2, RT_DOWN, tb_random(8), 40);
      wait_us(9);
    end
    rt_account(2000);
    for (int plane = 0; plane < 2; plane++) begin
      rt_expect(plane, RESTARTS, 0, 0);
      rt_count(plane, PACKETS_ABORTED);
      if (rt_total(plane, PACKETS_ABORTED) != 0) fail("a packet was aborted in the retransmit format");
    end
    rt_finish_checks();
  endtask

  // CASE 14: A REQUEST FOR THE NEXT UNSENT BURST
  // A packet of the line card stops halfway under the far end's XOFF and is
  // open at the far end. An idle control word is then corrupted on the idle
  // link, so the far end asks for the next unsent burst. That must be an empty
  // replay, not a restart. The same the other way round.
  task automatic test_rt_empty_replay();
    longint honoured, far_aborted, far_empty, start;
    int rule;
    rt_start(1);
    tb_set_option("no_loss", 1);

    // A short XON pulse lets a few bursts of a long packet of channel 3 out
    tb_tm_set_xoff(0, 3, 1, now());
    wait_us(3);
    start = now();
    tb_up_add_priority(0, 3, 1996, 1996);
    wait_us(25);
    tb_tm_set_xoff(0, 3, 0, now());
    #400000;
    tb_tm_set_xoff(0, 3, 1, now());
    wait_us(6);
    if (tb_rt_last_sop(0, RT_UP, 3) < start) fail("the packet of channel 3 did not start in the XON pulse");
    if (tb_outstanding(UPSTREAM) == 0) fail("the packet of channel 3 went out whole in the XON pulse");
    far_aborted = far_count(0, "packets_aborted");
    start = now();
    rule = rule_idle(0, RT_UP, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 20, "upstream idle control word");
    wait_us(4);
    rt_read(0, REQUESTS_HONOURED, honoured);
    if (honoured == 0) fail("the request for the next unsent burst was not honoured");
    if (tb_rt_replays_between(0, RT_UP, start, -1) != 0 || tb_rt_cuts_between(0, RT_UP, start, -1) != 0)
      fail("the empty replay resent or cut a burst");
    tb_tm_set_xoff(0, 3, 0, now());
    wait_us(30);
    if (far_count(0, "packets_aborted") != far_aborted) fail("the packet open at the far end was aborted");

    // the line card accepts a packet first, so that the error finds it accepting
    tb_dn_add(2, 1, 60, 200);
    wait_us(20);
    far_empty = far_count(0, "tx_empty_replays");
    rule = rule_idle(0, RT_DOWN, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 20, "downstream idle control word");
    wait_us(5);
    if (far_count(0, "tx_empty_replays") == far_empty)
      fail("the line card's request after an error on an idle link did not reach the far end as an empty replay");
    rt_account(1000);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // ECC TEST INJECTION
  // ECC_INJECT flips one or two bits of the next replay buffer word or
  // descriptor written on each plane, under upstream traffic.
  task automatic test_rt_ecc(input int kind);
    longint far_error_eop [2];
    int value;
    string name;
    case (kind)
      0: name = "single-bit error in a replay buffer word";
      1: name = "double-bit error in a replay buffer word";
      2: name = "single-bit error in a descriptor";
      default: name = "double-bit error in a descriptor";
    endcase
    rt_start();
    // The rest of the packet that an uncorrectable word ends still follows and
    // is counted again at the far end as bursts without SOP, so the drop
    // counters exceed the lost frames there.
    if (kind == 1 || kind == 3) tb_set_option("exact_up", 0);
    else tb_set_option("no_loss", 1);
    for (int plane = 0; plane < 2; plane++) far_error_eop[plane] = far_count(plane, "rx_packets_error_eop");
    for (int plane = 0; plane < 2; plane++) begin
      reg_read(rt_base(plane) + ECC_INJECT, value);
      if (value != 0) fail($sformatf("plane %s ECC_INJECT reads %08x before any write", plane ? "B" : "A", value));
    end
    upstream_mix(20, 200, 1500);
    wait_us(15);
    for (int plane = 0; plane < 2; plane++) spi_write(rt_base(plane) + ECC_INJECT, 1 << kind);
    wait_us(10);
    for (int plane = 0; plane < 2; plane++) begin
      reg_read(rt_base(plane) + ECC_INJECT, value);
      if (value != 0) fail($sformatf("plane %s ECC_INJECT reads %08x after the %s was applied", plane ? "B" : "A",
                                     value, name));
    end
    if (kind == 3) rt_wait_ready(200);
    rt_account(2000);
    if (kind == 1 && tb_undelivered(UPSTREAM) != 2)
      fail($sformatf("%0d upstream frames lost for one uncorrectable word on each plane", tb_undelivered(UPSTREAM)));
    for (int plane = 0; plane < 2; plane++) begin
      rt_expect(plane, ECC_CORRECTED, kind == 0 || kind == 2 ? 1 : 0, kind == 0 || kind == 2 ? 1 : 0);
      rt_expect(plane, ECC_DATA_FAILS, kind == 1 ? 1 : 0, kind == 1 ? 1 : 0);
      rt_expect(plane, ECC_DESCRIPTOR_FAILS, kind == 3 ? 1 : 0, kind == 3 ? 1 : 0);
      rt_expect(plane, RESTARTS, kind == 3 ? 1 : 0, kind == 3 ? 1 : 0);
      if (kind == 1) begin
        if (tb_rt_stream_count(plane, RT_UP, S_ERROR_ENDS) != 1)
          fail($sformatf("plane %s: %0d bursts ended with the error code for one uncorrectable word", plane ? "B" : "A",
                         tb_rt_stream_count(plane, RT_UP, S_ERROR_ENDS)));
        if (far_count(plane, "rx_packets_error_eop") - far_error_eop[plane] != 1)
          fail($sformatf("plane %s: the far end dropped %0d packets with the error code", plane ? "B" : "A",
                         far_count(plane, "rx_packets_error_eop") - far_error_eop[plane]));
      end
    end
    rt_finish_checks();
  endtask

  // LANE ERRORS AT A STATED RATE
  // Independent bit errors on every lane of both directions of both planes,
  // with upstream frames of the worst-load size. The long run uses 10^-6, a
  // rate of doc/model_results.rst; the short one 10^-5, so that 0.3 ms sees
  // enough errors. Errors that far apart are recovered one by one, so the
  // recovery time is compared with the model's figure at 10^-6.
  task automatic test_rt_lane_errors(input longint run_us, input real ber);
    longint far_count0 [2][4];
    longint far_recovery_total [2];
    longint far_recovery_count [2];
    real far_max0 [2];
    string far_names [4] = '{"crc24_errors", "requests_sent", "request_timeouts", "discarded_words"};
    rt_start();
    tb_set_option("no_loss", 1);
    for (int plane = 0; plane < 2; plane++) begin
      for (int k = 0; k < 4; k++) far_count0[plane][k] = far_count(plane, far_names[k]);
      far_recovery_count[plane] = tb_rt_far_recoveries(plane);
      far_recovery_total[plane] = longint'(tb_rt_far_recovery_mean(plane) * real'(far_recovery_count[plane]) * 1.0e3);
      far_max0[plane] = tb_rt_far_recovery_max(plane);
    end
    for (int port = 0; port < 4; port++) tb_up_add(port, int'(run_us / 15), 1797, 1797, GOOD, -1);
    tb_feeder_limit(3);
    for (int channel = 0; channel < 32; channel++) tb_dn_add(channel, int'(run_us / 80), 300, 1996);
    for (int plane = 0; plane < 2; plane++)
      for (int direction = 0; direction < 2; direction++) tb_rt_ber(plane, direction, -1, ber);
    wait_us(run_us);
    for (int plane = 0; plane < 2; plane++)
      for (int direction = 0; direction < 2; direction++) tb_rt_ber(plane, direction, -1, 0.0);
    rt_account(3000);
    begin
      int pool_free, pool_min;
      reg_read(16'h1162, pool_min);
      reg_read(16'h1161, pool_free);
      say($sformatf("queue pool: POOL_MIN_FREE %0d over the run, POOL_FREE %0d after it", pool_min[10:0], pool_free[10:0]));
      if (pool_free[10:0] != 1280) fail($sformatf("POOL_FREE %0d of 1,280 pages with every queue drained", pool_free[10:0]));
    end
    for (int plane = 0; plane < 2; plane++) begin
      longint crc24, requests, timeouts, discarded, restarts, recoveries;
      real mean;
      rt_read(plane, CRC24_ERRORS, crc24);
      rt_read(plane, REQUESTS_SENT, requests);
      rt_read(plane, REQUEST_TIMEOUTS, timeouts);
      rt_read(plane, DISCARDED_WORDS, discarded);
      rt_read(plane, RESTARTS, restarts);
      say($sformatf("plane %s downstream: %0d bit errors, CRC24_ERRORS %0d, REQUESTS_SENT %0d, REQUEST_TIMEOUTS %0d, DISCARDED_WORDS %0d",
                    plane ? "B" : "A", tb_rt_bit_errors(plane, RT_DOWN), crc24, requests, timeouts, discarded));
      if (restarts != 0) fail($sformatf("plane %s: %0d restarts under lane errors", plane ? "B" : "A", restarts));
      if (crc24 > 0 && requests == 0) fail($sformatf("plane %s: no request for %0d CRC24 errors", plane ? "B" : "A", crc24));
      recoveries = tb_rt_far_recoveries(plane) - far_recovery_count[plane];
      mean = recoveries > 0 ? (tb_rt_far_recovery_mean(plane) * real'(tb_rt_far_recoveries(plane)) * 1.0e3 -
                               real'(far_recovery_total[plane])) / 1.0e3 / real'(recoveries) : 0.0;
      say($sformatf("plane %s upstream: %0d bit errors, far-end CRC24 errors %0d, requests %0d, time-outs %0d, discarded words %0d, %0d recoveries",
                    plane ? "B" : "A", tb_rt_bit_errors(plane, RT_UP), far_count(plane, "crc24_errors") - far_count0[plane][0],
                    far_count(plane, "requests_sent") - far_count0[plane][1],
                    far_count(plane, "request_timeouts") - far_count0[plane][2],
                    far_count(plane, "discarded_words") - far_count0[plane][3], recoveries));
      if (tb_rt_bit_errors(plane, RT_UP) == 0 || tb_rt_bit_errors(plane, RT_DOWN) == 0)
        fail($sformatf("plane %s: no bit error injected", plane ? "B" : "A"));
      begin
        int losses, mismatches, lane_value;
        int base = plane ? 16'hA000 : 16'h9000;
        reg_read(base + 16'h01, losses);
        mismatches = 0;
        for (int lane = 0; lane < 8; lane++) begin
          reg_read(base + 16'h20 + lane, lane_value);
          mismatches += lane_value;
        end
        say($sformatf("plane %s receive lanes: ALIGN_LOSSES %0d, SCRAMBLER_MISMATCHES %0d in all", plane ? "B" : "A",
                      losses, mismatches));
      end
      // The model's figure at this rate is 4.42 us with the one-way path of
      // 1.775 us; the specification's ack round trip, 6.78 us, is the limit.
      tb_measure($sformatf("plane %s upstream mean recovery (model: 4.42 us)", plane ? "B" : "A"), mean, 6.78, "us");
      if (tb_rt_far_recovery_max(plane) > far_max0[plane])
        tb_measure($sformatf("plane %s upstream longest recovery (model: 11.2 us)", plane ? "B" : "A"),
                   tb_rt_far_recovery_max(plane), 14.2, "us");
    end
    rt_finish_checks();
  endtask

  // CAPABILITY AFTER A RELOCK
  // A downstream lane of plane A is lost and comes back while it takes bit
  // errors, so its diagnostic words fail their CRC32 until well after the
  // link has realigned. The far end still advertises retransmission, so the
  // relock must be recovered by replay: no fallback, no restart, nothing lost.
  task automatic test_rt_relock_capability();
    longint lost_at, locked_at, aligned_at, fell_at;
    rt_start(1);
    tb_set_option("no_loss", 1);
    for (int channel = 0; channel < 16; channel += 3) tb_dn_add(channel, 8, 300, 1500);
    for (int port = 0; port < 2; port++) tb_up_add(port, 8, 300, 1500, GOOD, -1);
    wait_us(10);
    lost_at = now();
    tb_tm_lane_lost(0, 3, 1);
    while (dut.rxa_aligned && now() - lost_at < 100 * US) @(posedge dut.mgmt_clk);
    if (dut.rxa_aligned) fail("plane A stayed aligned with lane 3 lost");
    wait_us(5);
    tb_rt_ber(0, RT_DOWN, 3, 1.0e-3);
    tb_tm_lane_lost(0, 3, 0);
    locked_at = 0;
    fell_at = 0;
    while (!dut.rxa_aligned && now() - lost_at < 400 * US) begin
      @(posedge dut.mgmt_clk);
      if (locked_at == 0 && dut.rx_lanes_a.word_path.frame_locked[3]) locked_at = now();
    end
    if (!dut.rxa_aligned) fail("plane A did not realign within 400 us of the lane loss");
    aligned_at = now();
    say($sformatf("lane 3 meta-frame locked %0.1f us and plane A aligned %0.1f us after the lane came back",
                  real'(locked_at - lost_at) / 1.0e6, real'(aligned_at - lost_at) / 1.0e6));
    // errors through the first two meta-frames after the realignment
    while (now() - aligned_at < 30 * US) begin
      @(posedge dut.core_clk);
      if (fell_at == 0 && !dut.retx_active[0]) fell_at = now();
    end
    tb_rt_ber(0, RT_DOWN, 3, 0.0);
    while (now() - aligned_at < 80 * US) begin
      @(posedge dut.core_clk);
      if (fell_at == 0 && !dut.retx_active[0]) fell_at = now();
    end
    if (fell_at != 0)
      fail($sformatf("plane A left the retransmit format %0.1f us after it realigned, with the far end still capable",
                     real'(fell_at - aligned_at) / 1.0e6));
    rt_account(2000);
    rt_expect(0, FALLBACKS, 0, 0);
    rt_expect(0, RESTARTS, 0, 0);
    rt_expect(0, WINDOW_LOST, 0, 0);
    rt_finish_checks();
  endtask

  // FALLBACK WHEN THE FAR END STOPS ADVERTISING
  // Plane A's far end clears its retransmit-capable bit on an idle link. The
  // line card must fall back within 16.2 us, count it once and carry traffic
  // in the shipping format, then return through a restart when the bit is set
  // again. Plane B must not move.
  task automatic test_rt_far_fallback();
    longint cleared_at, fell_at, set_at, start;
    int status;
    rt_start();
    tb_set_option("no_loss", 1);
    tb_up_add(0, 6, 60, 1500, GOOD, -1);
    tb_dn_add(3, 6, 60, 1500);
    start = now();
    while (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0 && now() - start < 200 * US) wait_us(1);
    if (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0) fail("traffic before the change not delivered");
    wait_us(5);

    // far end stops advertising
    cleared_at = now();
    tb_rt_far_capable(0, 0);
    fell_at = 0;
    while (now() - cleared_at < 60 * US) begin
      @(posedge dut.core_clk);
      if (fell_at == 0 && !dut.retx_active[0]) fell_at = now();
    end
    if (fell_at == 0) fail("plane A still in the retransmit format 60 us after the far end stopped advertising");
    else tb_measure("plane A fallback after the far end stopped advertising", real'(fell_at - cleared_at) / 1.0e6, 16.2, "us");
    if (!dut.retx_active[1]) fail("plane B left the retransmit format");
    reg_read(rt_base(0) + LINK_STATUS, status);
    if (status[3:2] != 2'b00)
      fail($sformatf("plane A LINK_STATUS %08x: far end not capable and retransmission not active expected", status));
    rt_expect(0, FALLBACKS, 1, 1);
    rt_expect(1, FALLBACKS, 0, 0);

    // shipping format
    tb_up_add(0, 6, 60, 1500, GOOD, -1);
    tb_dn_add(3, 6, 60, 1500);
    start = now();
    while (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0 && now() - start < 200 * US) wait_us(1);
    if (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0) fail("traffic in the shipping format not delivered");
    wait_us(5);

    // far end advertises again
    set_at = now();
    tb_rt_far_capable(0, 1);
    rt_wait_ready(100);
    say($sformatf("retransmission active again on plane A %0.1f us after the far end set its bit",
                  real'(now() - set_at) / 1.0e6));
    reg_read(rt_base(0) + LINK_STATUS, status);
    if (status[3:2] != 2'b11)
      fail($sformatf("plane A LINK_STATUS %08x: far end capable and retransmission active expected", status));
    tb_up_add(0, 6, 60, 1500, GOOD, -1);
    tb_dn_add(3, 6, 60, 1500);
    rt_account(500);
    rt_expect(0, FALLBACKS, 1, 1);
    rt_expect(0, RESTARTS, 1, 2);
    rt_expect(1, RESTARTS, 0, 0);
    rt_expect(0, WINDOW_LOST, 0, 0);
    rt_finish_checks();
  endtask

  // LINK WORD PROBES
  // Number of the last burst whose control word entered each plane's transmit
  // link word stream, and the time of the last retransmit control word that
  // entered its receive link word stream
  int link_last_sent [2] = '{-1, -1};

  always @(posedge dut.core_clk) begin
    if (dut.txa_valid && dut.txa_ready && dut.txa_word[64] && dut.txa_word[63:62] == 2'b11)
      link_last_sent[0] = int'({dut.txa_word[39:37], dut.txa_word[31:24]});
    if (dut.txb_valid && dut.txb_ready && dut.txb_word[64] && dut.txb_word[63:62] == 2'b11)
      link_last_sent[1] = int'({dut.txb_word[39:37], dut.txb_word[31:24]});
  end

  // Holds a transmit lane domain in reset until release_tx_reset
  task automatic hold_tx_reset(input int plane);
    force dut.soft_rst = 11'(1 << (plane ? TXB : TXA));
    wait_domain_reset(plane ? TXB : TXA, 1'b1);
  endtask

  task automatic release_tx_reset(input int plane, output longint reset_end);
    release dut.soft_rst;
    wait_domain_reset(plane ? TXB : TXA, 1'b0);
    reset_end = now();
  endtask

  // Turns retransmission off on a plane through LINK_CONTROL and waits until
  // both ends run the shipping format; the taps stop checking numbers first
  task automatic rt_turn_off(input int plane, output longint fell_at, output longint far_fell_at);
    longint written_at;
    tb_rt_stop_numbering(plane);
    written_at = now();
    spi_write(rt_base(plane) + 16'h01, 0);
    fell_at = 0;
    far_fell_at = 0;
    while (now() - written_at < 80 * US && (fell_at == 0 || far_fell_at == 0)) begin
      @(posedge dut.core_clk);
      if (fell_at == 0 && !dut.retx_active[plane]) fell_at = now();
      if (far_fell_at == 0 && (tb_rt_far_state(plane) & 1) == 0) far_fell_at = now();
    end
    if (fell_at == 0) fail($sformatf("plane %s still in the retransmit format 80 us after LINK_CONTROL bit 0 was cleared",
                                     plane ? "B" : "A"));
    if (far_fell_at == 0)
      fail($sformatf("plane %s: the far end still in the retransmit format 80 us after LINK_CONTROL bit 0 was cleared",
                     plane ? "B" : "A"));
    say($sformatf("plane %s fell back %0.2f us after the write began, its far end %0.2f us after", plane ? "B" : "A",
                  real'(fell_at - written_at) / 1.0e6, real'(far_fell_at - written_at) / 1.0e6));
  endtask

  // PACKETS_TRUNCATED AT A RESTART
  // A long packet of channel 3 stops halfway under the far end's XOFF, so its
  // rest waits in the queue. A restart must count the packet in
  // PACKETS_TRUNCATED at once, XOFF or not, and drop the rest at the
  // transmitter once XON returns, so that no burst of it leaves and the
  // channel's next packet is delivered.
  task automatic test_rt_truncated();
    int use_value;
    longint start, restart_at, truncated;
    rt_start(1);
    // the packet is counted at both ends, in PACKETS_TRUNCATED and in the far
    // end's aborts
    tb_set_option("exact_up", 0);
    tb_tm_set_xoff(0, 3, 1, now());
    wait_us(3);
    start = now();
    tb_up_add_priority(0, 3, 1996, 1996);
    wait_us(25);
    tb_tm_set_xoff(0, 3, 0, now());
    #400000;
    tb_tm_set_xoff(0, 3, 1, now());
    wait_us(6);
    if (tb_rt_last_sop(0, RT_UP, 3) < start) fail("the packet of channel 3 did not start in the XON pulse");
    reg_read(16'h1140 + 3, use_value);
    say($sformatf("CHANNEL_USE of channel 3 with the packet halfway: %0d pages", use_value[10:0]));
    if (use_value[10:0] == 0) fail("no rest of the packet of channel 3 waits in the queue");
    rt_count(0, PACKETS_TRUNCATED);
    if (rt_total(0, PACKETS_TRUNCATED) != 0) fail("PACKETS_TRUNCATED counted before the restart");

    restart_at = now();
    tb_rt_far_restart(0);
    rt_wait_ready(200);
    rt_read(0, PACKETS_TRUNCATED, truncated);
    say($sformatf("PACKETS_TRUNCATED %0d after the restart, channel 3 still XOFF", truncated));
    if (truncated != 1)
      fail($sformatf("PACKETS_TRUNCATED = %0d after a restart with one packet partly sent, read with its channel still XOFF",
                     truncated));

    tb_tm_set_xoff(0, 3, 0, now());
    tb_up_add_priority(0, 3, 200, 200);
    wait_us(30);
    if (tb_rt_channel_starts(0, RT_UP, 3, 0, restart_at, -1) != 0)
      fail($sformatf("%0d bursts of the truncated packet's rest left plane A after the restart",
                     tb_rt_channel_starts(0, RT_UP, 3, 0, restart_at, -1)));
    if (tb_rt_channel_starts(0, RT_UP, 3, 1, restart_at, -1) == 0)
      fail("the next packet of channel 3 did not start after the restart");
    rt_account(500);
    rt_count(0, PACKETS_TRUNCATED);
    if (rt_total(0, PACKETS_TRUNCATED) != 1)
      fail($sformatf("PACKETS_TRUNCATED = %0d at the end of the test, for one truncated packet", rt_total(0, PACKETS_TRUNCATED)));
    if (tb_undelivered(UPSTREAM) != 1)
      fail($sformatf("%0d upstream frames undelivered, expected the truncated packet alone", tb_undelivered(UPSTREAM)));
    rt_expect(0, RESTARTS, 1, 1);
    rt_finish_checks();
  endtask

  // REVIEW ROW 36: REQUEST NUMBER 0 AFTER A RESTART
  // A restart sets the recorded request number to 0, so a request numbered 0
  // before any other is a repeat, which brings no replay. The far end
  // restarts while the line card has packets queued, so the line card resumes
  // first and sends bursts while the far end is still in the handshake. The
  // far end's second retransmit control word with both restart flags clear
  // is replaced by a request for burst 0 numbered 0. Only the far end's own
  // request on resuming, numbered 1, may then replay burst 0.
  task automatic test_rt_request_zero();
    int restart_rule, replace;
    longint restart_at, replaced_at, own_at;
    int early, replays;
    rt_start(1);
    tb_set_option("exact_up", 0);
    for (int port = 0; port < 2; port++) tb_up_add(port, 40, 200, 1500, GOOD, -1);
    wait_us(20);
    restart_at = now();
    restart_rule = tb_rt_rule(0, RT_DOWN, RT_CONTROL, RT_TYPE_MASK | tb_rt_field_mask(F_RESTART),
                              RT_TYPE | field_match(F_RESTART, 1), -1, -1, RT_COUNT, 0, -1, now(), -1, 0, -1);
    replace = tb_rt_rule(0, RT_DOWN, RT_CONTROL,
                         RT_TYPE_MASK | tb_rt_field_mask(F_RESTART) | tb_rt_field_mask(F_RESTART_ACK), RT_TYPE, -1, -1,
                         RT_REPLACE, rt_fields(0, 1, 0), 1, now(), -1, 1, restart_rule);
    tb_rt_far_restart(0);
    rt_wait_hits(replace, 1, 100, "far-end word after the restart");
    replaced_at = tb_rt_rule_time(replace);
    rt_wait_ready(200);
    wait_us(30);
    own_at = request_seen(0, RT_DOWN, 1, restart_at);
    early = tb_rt_new_between(0, RT_UP, restart_at, replaced_at);
    replays = tb_rt_replays_of(0, RT_UP, 0, replaced_at, -1);
    say($sformatf("request 0 placed %0.2f us after the restart, far end's request 1 at %0.2f us; %0d new bursts before the placed request, burst 0 replayed %0d times after it",
                  real'(replaced_at - restart_at) / 1.0e6, real'(own_at - restart_at) / 1.0e6, early, replays));
    if (own_at < 0) fail("the far end made no request numbered 1 after resuming");
    if (early == 0) fail("the line card sent no burst before the placed request, so a replay of burst 0 cannot show");
    if (replays != 1)
      fail($sformatf("burst 0 replayed %0d times after a request numbered 0 and the far end's request numbered 1, once expected",
                     replays));
    rt_account(1000);
    rt_expect(0, RESTARTS, 1, 1);
    rt_finish_checks();
  endtask

  // REVIEW ROWS 38 AND 39: FALLBACK UNDER LOAD
  // The host clears LINK_CONTROL bit 0 of plane A while long packets flow.
  // The line card must fall back at the next burst boundary, so no burst is
  // cut, and no burst it sends before the far end has left the retransmit
  // format may be dropped there, so the far end discards nothing between the
  // two fallbacks. The window that the fallback drops is counted.
  task automatic test_rt_fallback_load();
    longint fell_at, far_fell_at, discarded, gaps;
    int cuts, starts = 0;
    rt_start(1);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    for (int port = 0; port < 2; port++) begin
      tb_up_add(port, 20, 1000, 1996, GOOD, -1);
      tb_dn_add(8 * port + 2, 3, 1000, 1996);
    end
    wait_us(30);
    discarded = far_count(0, "discarded_words");
    gaps = far_count(0, "sequence_gaps");
    rt_turn_off(0, fell_at, far_fell_at);
    cuts = tb_rt_cuts_between(0, RT_UP, fell_at - 2 * US, far_fell_at + 2 * US);
    // the burst in progress at the fallback still reaches the tap after it
    for (int channel = 0; channel < 16; channel++) starts += tb_rt_channel_starts(0, RT_UP, channel, -1, fell_at + US, far_fell_at);
    discarded = far_count(0, "discarded_words") - discarded;
    gaps = far_count(0, "sequence_gaps") - gaps;
    say($sformatf("between the two fallbacks: %0d upstream bursts started and %0d cut, far end discarded %0d words and saw %0d sequence gaps",
                  starts, cuts, discarded, gaps));
    if (starts != 0) fail($sformatf("plane A started %0d bursts after its fallback while the far end still ran the retransmit format",
                                    starts));
    if (cuts != 0) fail($sformatf("%0d upstream bursts of plane A cut at the fallback", cuts));
    if (discarded != 0 || gaps != 0)
      fail($sformatf("the far end, still in the retransmit format, discarded %0d words (%0d sequence gaps) that plane A sent after its fallback",
                     discarded, gaps));
    rt_expect(0, FALLBACKS, 1, 1);
    drain(500);

    spi_write(rt_base(0) + 16'h01, 1);
    rt_wait_ready(200);
    tb_up_add(0, 4, 60, 1500, GOOD, -1);
    tb_dn_add(3, 4, 60, 1500);
    rt_account(1000);
    rt_expect(1, FALLBACKS, 0, 0);
    rt_finish_checks();
  endtask

  // REVIEW ROW 40: PORTS-IN-WINDOW FLAGS AFTER A WRAP
  // Port 1 sends one frame on plane A, then port 0 alone sends about 2,030
  // minimum bursts, so that the 11-bit distance from port 1's last burst to A
  // nearly wraps. The far end's acks are then withheld, which keeps A there
  // while the window fills, and port 1 is moved to plane B. Nothing of port 1
  // is outstanding, so the move must complete while the acks are withheld.
  task automatic test_rt_window_flags_wrap();
    int freeze, value;
    longint start, moved_at, frozen_at, after_port1;
    rt_start(1);
    tb_set_option("no_loss", 1);
    tb_up_add(1, 1, 60, 60, GOOD, -1);
    start = now();
    while (tb_outstanding(UPSTREAM) > 0 && now() - start < 50 * US) wait_us(1);
    wait_us(5);
    after_port1 = tb_rt_stream_count(0, RT_UP, S_NEW);
    tb_up_add(0, 2200, 60, 60, GOOD, -1);
    start = now();
    while (tb_rt_stream_count(0, RT_UP, S_NEW) - after_port1 < 2030 && now() - start < 2000 * US) wait_us(1);
    if (tb_rt_stream_count(0, RT_UP, S_NEW) - after_port1 < 2030)
      fail($sformatf("only %0d bursts of port 0 within 2 ms", tb_rt_stream_count(0, RT_UP, S_NEW) - after_port1));
    freeze = rule_freeze(0, RT_DOWN);
    frozen_at = now();
    wait_us(20);
    reg_read(rt_base(0) + WINDOW_USE, value);
    say($sformatf("%0d bursts since port 1's last, WINDOW_USE %0d bursts with the acks withheld",
                  tb_rt_stream_count(0, RT_UP, S_NEW) - after_port1, value[26:16]));
    spi_write(16'h1001, (1 << 1) | (1 << 5));
    moved_at = 0;
    while (now() - frozen_at < 80 * US && moved_at == 0) begin
      reg_read(16'h1000, value);
      if (value[1]) moved_at = now();
    end
    if (moved_at == 0)
      fail("port 1, with nothing outstanding on plane A, did not move to plane B while plane A's acks were withheld");
    else say($sformatf("port 1 moved to plane B %0.1f us after the acks were withheld", real'(moved_at - frozen_at) / 1.0e6));
    tb_rt_rule_off(freeze);
    rt_account(3000);
    reg_read(16'h1002, value);
    if (!value[1]) fail($sformatf("MOVE_STATUS %08x does not show the move of port 1", value));
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // REVIEW ROW 42: AN UNCORRECTABLE DESCRIPTOR WHILE NOT ACTIVE
  // With retransmission turned off on plane A, an uncorrectable descriptor
  // drops only the bursts waiting in the buffer and the rests of the packets
  // they cut, each counted. This end's receiver is left alone: nothing open
  // there is aborted and no downstream packet is lost.
  task automatic test_rt_ecc_inactive();
    longint fell_at, far_fell_at, aborted;
    rt_start(1);
    // a truncated packet is counted at both ends
    tb_set_option("exact_up", 0);
    rt_turn_off(0, fell_at, far_fell_at);
    wait_us(25);
    rt_count(0, PACKETS_ABORTED);
    aborted = rt_total(0, PACKETS_ABORTED);
    for (int port = 0; port < 2; port++) begin
      tb_up_add(port, 10, 200, 1500, GOOD, -1);
      for (int level = 1; level < 8; level += 3) tb_dn_add(8 * port + level, 3, 1500, 1996);
    end
    wait_downstream_sop(0, 0, 200);
    wait_us(2);
    spi_write(rt_base(0) + ECC_INJECT, 8);
    wait_us(20);
    rt_expect(0, ECC_DESCRIPTOR_FAILS, 1, 1);
    rt_count(0, PACKETS_ABORTED);
    if (rt_total(0, PACKETS_ABORTED) != aborted)
      fail($sformatf("%0d packets open at plane A's receiver aborted for an uncorrectable descriptor with retransmission off",
                     rt_total(0, PACKETS_ABORTED) - aborted));
    rt_account(2000);
    if (tb_undelivered(DOWNSTREAM) != 0)
      fail($sformatf("%0d downstream packets lost for an uncorrectable upstream descriptor", tb_undelivered(DOWNSTREAM)));
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // REVIEW ROW 43: A REQUEST RENEWED ON AN IDLE LINK
  // One downstream idle control word of plane A is corrupted on an idle link.
  // The far end answers the line card's request with an empty replay and
  // sends nothing, so the time-out renews the request every 8 us. Each
  // renewal is one count in REQUESTS_SENT and REQUEST_TIMEOUTS here and one
  // empty replay at the far end, and none moves data. The first downstream
  // burst accepted ends the renewals.
  task automatic test_rt_idle_renewal();
    int rule;
    longint hit_at, read_at, requests, timeouts, far_honoured, far_empty, low, high;
    rt_start(1);
    tb_set_option("no_loss", 1);
    wait_us(10);
    rt_read(0, REQUESTS_SENT, requests);
    rt_read(0, REQUEST_TIMEOUTS, timeouts);
    far_honoured = far_count(0, "requests_honoured");
    far_empty = far_count(0, "tx_empty_replays");
    rule = rule_idle(0, RT_DOWN, RT_CORRUPT, 0);
    rt_wait_hits(rule, 1, 20, "downstream idle control word");
    hit_at = tb_rt_rule_time(rule);
    wait_us(100);
    read_at = now();
    begin
      longint value;
      rt_read(0, REQUESTS_SENT, value);
      requests = value - requests;
      far_honoured = far_count(0, "requests_honoured") - far_honoured;
      far_empty = far_count(0, "tx_empty_replays") - far_empty;
      rt_read(0, REQUEST_TIMEOUTS, value);
      timeouts = value - timeouts;
    end
    // one renewal every 8 us from the first request; the reads take 7.4 us
    // each, so one renewal may fall between them or between a read and the
    // far end's counts, and one request may still be on its way there
    low = (read_at - hit_at) / (8 * US) - 1;
    high = (now() - hit_at) / (8 * US) + 1;
    say($sformatf("%0.1f us idle after the error: REQUESTS_SENT %0d, REQUEST_TIMEOUTS %0d (%0d to %0d expected), far end honoured %0d, %0d of them empty",
                  real'(read_at - hit_at) / 1.0e6, requests, timeouts, low, high, far_honoured, far_empty));
    if (timeouts < low || timeouts > high)
      fail($sformatf("REQUEST_TIMEOUTS rose by %0d in %0.1f us of idle link, one renewal per 8 us expected", timeouts,
                     real'(read_at - hit_at) / 1.0e6));
    if (requests != timeouts && requests != timeouts + 1)
      fail($sformatf("REQUESTS_SENT rose by %0d for one error and %0d renewals", requests, timeouts));
    if (far_honoured < requests - 1 || far_honoured > requests + 1 || far_empty != far_honoured)
      fail($sformatf("the far end honoured %0d requests, %0d as empty replays, for %0d requests on an idle link", far_honoured,
                     far_empty, requests));
    if (tb_rt_new_between(0, RT_DOWN, hit_at, -1) + tb_rt_replays_between(0, RT_DOWN, hit_at, -1) != 0)
      fail("the far end sent a burst for a request on an idle link");

    // the first burst accepted ends the renewals
    tb_dn_add(2, 1, 60, 200);
    wait_us(20);
    rt_read(0, REQUEST_TIMEOUTS, timeouts);
    wait_us(30);
    rt_count(0, REQUEST_TIMEOUTS);
    if (rt_total(0, REQUEST_TIMEOUTS) != timeouts)
      fail($sformatf("REQUEST_TIMEOUTS rose by %0d after a burst was accepted", rt_total(0, REQUEST_TIMEOUTS) - timeouts));
    rt_account(500);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // REVIEW ROW 35: AN ACK OF A BURST NEVER SENT
  // plane A's transmit lanes are held in reset under load, so bursts wait
  // admitted and unsent while tx_ready is low. A far-end word is then
  // replaced by an ack of the first unsent burst, which no far end that
  // follows the rules can send, and the far end's later words are frozen to
  // carry that ack. The line card must take it as outside its window and
  // restart: no burst may leave plane A after the reset before its restart.
  task automatic test_rt_ack_unsent();
    int replace, freeze, value, sent_top, admitted;
    longint reset_end, restart_at, first_start;
    rt_start(1);
    tb_set_option("exact_up", 0);
    for (int port = 0; port < 2; port++) tb_up_add(port, 40, 1000, 1500, GOOD, -1);
    wait_us(20);
    hold_tx_reset(0);
    wait_us(4);
    reg_read(rt_base(0) + WINDOW_USE, value);
    sent_top = (link_last_sent[0] + 1) & 2047;
    admitted = (tb_rt_wire_ack(0, RT_DOWN) + value[26:16]) & 2047;
    say($sformatf("plane A in transmit lane reset: burst %0d sent last, %0d admitted after the ack %0d",
                  link_last_sent[0], value[26:16], tb_rt_wire_ack(0, RT_DOWN)));
    if (((admitted - sent_top) & 2047) == 0 || ((admitted - sent_top) & 2047) > 2)
      fail($sformatf("%0d bursts wait admitted and unsent, 1 or 2 expected", (admitted - sent_top) & 2047));
    replace = rule_retransmit(0, RT_DOWN, -1, 0, RT_REPLACE, rt_fields((sent_top + 1) & 2047, 0, 0), 1);
    freeze = tb_rt_rule(0, RT_DOWN, RT_CONTROL, RT_TYPE_MASK, RT_TYPE, -1, -1, RT_FREEZE, 0, -1, now(), -1, 0, replace);
    rt_wait_hits(replace, 1, 10, "far-end word for the ack");
    wait_us(3);
    release_tx_reset(0, reset_end);
    while (tb_rt_first_field(0, RT_UP, F_RESTART, 1, reset_end) < 0 && now() - reset_end < 150 * US)
      @(posedge dut.mgmt_clk);
    restart_at = tb_rt_first_field(0, RT_UP, F_RESTART, 1, reset_end);
    first_start = -1;
    if (tb_rt_new_between(0, RT_UP, reset_end, restart_at) + tb_rt_replays_between(0, RT_UP, reset_end, restart_at) > 0)
      first_start = 1;
    if (restart_at < 0) fail("plane A raised no restart within 150 us of the reset after an ack of a burst never sent");
    else begin
      say($sformatf("restart raised %0.1f us after the reset ended; %0d bursts started before it",
                    real'(restart_at - reset_end) / 1.0e6,
                    tb_rt_new_between(0, RT_UP, reset_end, restart_at) + tb_rt_replays_between(0, RT_UP, reset_end, restart_at)));
      if (first_start > 0) fail("plane A sent bursts after an ack of a burst it never sent, before restarting");
    end
    tb_rt_rule_off(freeze);
    rt_wait_ready(300);
    tb_up_add(0, 4, 60, 600, GOOD, -1);
    rt_account(2000);
    rt_finish_checks();
  endtask

  // REVIEW ROW 34: A REPLAY POINTER BEHIND A
  // During a transmit lane reset of plane A the far end's words are replaced
  // by a request for the oldest unacknowledged burst n and, an ack interval
  // later, by an ack a > n that the far end has already reached, so the
  // request waits for tx_ready when the ack passes it. The far end's words
  // are then frozen at that ack, so no request of its own can help. After the
  // reset the pointer must start from a, not n, and new bursts must follow.
  task automatic test_rt_pointer_behind();
    int request, ack, freeze, number, n, a;
    longint reset_end, start;
    int fresh;
    rt_start(1);
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 2; port++) tb_up_add(port, 60, 1000, 1500, GOOD, -1);
    wait_us(20);
    // the far end must have accepted a burst that its last ack on the wire
    // does not cover yet
    start = now();
    while (((int'(tb_rt_far_expected(0)) - tb_rt_wire_ack(0, RT_DOWN)) & 2047) == 0 && now() - start < 20 * US)
      @(posedge dut.mgmt_clk);
    hold_tx_reset(0);
    n = tb_rt_wire_ack(0, RT_DOWN);
    a = int'(tb_rt_far_expected(0));
    number = (tb_rt_last_request_number(0, RT_DOWN) + 1) & 3;
    say($sformatf("transmit lanes of plane A in reset: line card's ack %0d, far end expects %0d", n, a));
    if (((a - n) & 2047) == 0) fail("the far end is not ahead of the line card's ack, the case is not reached");
    request = rule_retransmit(0, RT_DOWN, -1, 0, RT_REPLACE, rt_fields(n, 1, number), 1);
    ack = tb_rt_rule(0, RT_DOWN, RT_CONTROL, RT_TYPE_MASK, RT_TYPE, -1, -1, RT_REPLACE, rt_fields(a, 0, 0), 1, now(), -1, 0,
                     request);
    freeze = tb_rt_rule(0, RT_DOWN, RT_CONTROL, RT_TYPE_MASK, RT_TYPE, -1, -1, RT_FREEZE, 0, -1, now(), -1, 0, ack);
    rt_wait_hits(ack, 1, 10, "far-end words for the request and the ack");
    wait_us(3);
    release_tx_reset(0, reset_end);
    start = now();
    while (!(dut.rxa_aligned && (tb_rt_far_state(0) & 4)) && now() - start < 150 * US) @(posedge dut.mgmt_clk);
    wait_us(60);
    fresh = tb_rt_new_between(0, RT_UP, reset_end, -1);
    say($sformatf("%0d new bursts on plane A in the %0.1f us after the reset, the far end's words still frozen at ack %0d",
                  fresh, real'(now() - reset_end) / 1.0e6, a));
    if (fresh == 0) fail($sformatf("no new burst left plane A after the reset: the replay pointer stayed at %0d behind A = %0d", n, a));
    tb_rt_rule_off(freeze);
    rt_account(3000);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // RETRANSMIT CONTROL WORDS CLOSE TOGETHER
  // With the far end's acks withheld, idle control words are replaced by
  // three retransmit control words within a few cycles: an ack one burst past
  // A, which the unit takes over several cycles, then a request for that
  // burst with a new number, which has to wait, and then a word with the same
  // ack and no request, as a sender whose request was met would send. The
  // request must still be honoured. The third word follows the request after
  // 0 to 3 idle words.
  task automatic test_rt_close_words();
    int freeze, first, second, third, number, n;
    longint start, sent;
    rt_start(1);
    tb_set_option("no_loss", 1);
    number = tb_rt_last_request_number(0, RT_DOWN);
    if (number < 0) number = 0;
    for (int trial = 0; trial < 4; trial++) begin
      freeze = rule_freeze(0, RT_DOWN);
      sent = tb_rt_stream_count(0, RT_UP, S_NEW);
      tb_up_add(0, 3, 1000, 1500, GOOD, -1);
      start = now();
      while (tb_rt_stream_count(0, RT_UP, S_NEW) < sent + 4 && now() - start < 60 * US) @(posedge dut.mgmt_clk);
      if (tb_rt_stream_count(0, RT_UP, S_NEW) < sent + 4) fail($sformatf("trial %0d: no new bursts with the acks withheld", trial));
      n = (tb_rt_wire_ack(0, RT_DOWN) + 1) & 2047;
      number = (number + 1) & 3;
      start = now();
      first = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields(n, 0, 0), 1, 0, -1);
      second = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields(n, 1, number), 1, 0, first);
      third = rule_idle(0, RT_DOWN, RT_REPLACE, rt_fields(n, 0, 0), 1, trial, second);
      rt_wait_hits(third, 1, 20, "three idle control words");
      wait_us(6);
      say($sformatf("trial %0d: ack %0d, request %0d for it, then a word without request %0d idle words later (%0.0f ns from the first): burst %0d replayed %0d times",
                    trial, n, number, trial, real'(tb_rt_rule_time(third) - tb_rt_rule_time(first)) / 1.0e3, n,
                    tb_rt_replays_of(0, RT_UP, n, start, -1)));
      if (tb_rt_replays_of(0, RT_UP, n, start, -1) == 0)
        fail($sformatf("trial %0d: the request for burst %0d was lost behind a retransmit control word %0d idle words after it",
                       trial, n, trial));
      tb_rt_rule_off(freeze);
      drain(200);
    end
    rt_account(1000);
    rt_expect(0, RESTARTS, 0, 0);
    rt_finish_checks();
  endtask

  // RESTARTS AGAINST BURST ACCEPTANCE
  // Plane A restarts 40 times while the far end sends minimum packets on
  // eight channels, so that a restart abort meets the cycle in which the
  // deframer accepts a burst. The restarts alternate between the far end's
  // and the line card's own, the latter from an uncorrectable descriptor,
  // whose moment follows the upstream bursts and not the downstream ones.
  // Every loss must be counted as the loss rule says, and no packet may be
  // corrupted or spliced.
  task automatic test_rt_restart_sweep();
    rt_start(1);
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    tb_feeder_limit(4);
    for (int trial = 0; trial < 40; trial++) begin
      for (int channel = 0; channel < 16; channel += 2) tb_dn_add(channel, 4, 60, 64);
      tb_dn_add(8 * tb_random(2) + tb_random(8), 1, 800, 1996);
      wait_us(6 + tb_random(4));
      #(tb_random(500) * 1000);
      if (trial % 2 == 0) tb_rt_far_restart(0);
      else begin
        tb_up_add(tb_random(2), 2, 60, 300, GOOD, -1);
        spi_write(rt_base(0) + ECC_INJECT, 8);
      end
      rt_wait_ready(200);
    end
    rt_account(2000);
    // an injection whose descriptor is never started makes no restart
    begin
      longint fails, restarts;
      rt_read(0, ECC_DESCRIPTOR_FAILS, fails);
      rt_read(0, RESTARTS, restarts);
      say($sformatf("plane A: %0d restarts, %0d of them from an uncorrectable descriptor", restarts, fails));
      if (fails < 15 || restarts != 20 + fails)
        fail($sformatf("plane A: RESTARTS %0d and ECC_DESCRIPTOR_FAILS %0d for 20 far-end restarts and 20 injections",
                       restarts, fails));
    end
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_basic, "test_rt_basic", test_rt_basic())
  `TEST_PROCESS(run_rt_stale_ack, "test_rt_stale_ack", test_rt_stale_ack())
  `TEST_PROCESS(run_rt_stale_ack_far, "test_rt_stale_ack_far", test_rt_stale_ack_far())
  `TEST_PROCESS(run_rt_window_duplicates, "test_rt_window_duplicates", test_rt_window_duplicates())
  `TEST_PROCESS(run_rt_cut_mark, "test_rt_cut_mark", test_rt_cut_mark())
  `TEST_PROCESS(run_rt_repeat_request, "test_rt_repeat_request", test_rt_repeat_request())
  `TEST_PROCESS(run_rt_restart_open_packet, "test_rt_restart_open_packet", test_rt_restart_open_packet())
  `TEST_PROCESS(run_rt_handshake_drop, "test_rt_handshake_drop", test_rt_handshake_drop())
  `TEST_PROCESS(run_rt_request_timeout, "test_rt_request_timeout", test_rt_request_timeout())
  `TEST_PROCESS(run_rt_replay_error, "test_rt_replay_error", test_rt_replay_error())
  `TEST_PROCESS(run_rt_short_bursts, "test_rt_short_bursts", test_rt_short_bursts())
  `TEST_PROCESS(run_rt_ack_replay, "test_rt_ack_replay", test_rt_ack_replay())
  `TEST_PROCESS(run_rt_tx_stall, "test_rt_tx_stall", test_rt_tx_stall())
  `TEST_PROCESS(run_rt_sparse, "test_rt_sparse", test_rt_sparse())
  `TEST_PROCESS(run_rt_reset_far_core, "test_rt_reset_far_core", test_rt_reset_far_core())
  `TEST_PROCESS(run_rt_failover_clock, "test_rt_failover_clock", test_rt_failover(1'b1))
  `TEST_PROCESS(run_rt_failover_lane, "test_rt_failover_lane", test_rt_failover(1'b0))
  `TEST_PROCESS(run_rt_failover_prefetch, "test_rt_failover_prefetch", test_rt_failover_prefetch())
  `TEST_PROCESS(run_rt_lost_lock_backlog, "test_rt_lost_lock_backlog", test_rt_lost_lock_backlog())
  `TEST_PROCESS(run_rt_move_back, "test_rt_move_back", test_rt_move_back())
  `TEST_PROCESS(run_rt_error_splice, "test_rt_error_splice", test_rt_error_splice())
  `TEST_PROCESS(run_rt_empty_replay, "test_rt_empty_replay", test_rt_empty_replay())
  `TEST_PROCESS(run_rt_ecc_data_single, "test_rt_ecc_data_single", test_rt_ecc(0))
  `TEST_PROCESS(run_rt_ecc_data_double, "test_rt_ecc_data_double", test_rt_ecc(1))
  `TEST_PROCESS(run_rt_ecc_descriptor_single, "test_rt_ecc_descriptor_single", test_rt_ecc(2))
  `TEST_PROCESS(run_rt_ecc_descriptor_double, "test_rt_ecc_descriptor_double", test_rt_ecc(3))
  `TEST_PROCESS(run_rt_lane_errors, "test_rt_lane_errors", test_rt_lane_errors(300, 1.0e-5))
  `TEST_PROCESS(run_rt_relock_capability, "test_rt_relock_capability", test_rt_relock_capability())
  `TEST_PROCESS(run_rt_far_fallback, "test_rt_far_fallback", test_rt_far_fallback())
  `TEST_PROCESS(run_rt_lane_errors_long, "test_rt_lane_errors_long", test_rt_lane_errors(3000, 1.0e-6))
  `TEST_PROCESS(run_rt_truncated, "test_rt_truncated", test_rt_truncated())
  `TEST_PROCESS(run_rt_request_zero, "test_rt_request_zero", test_rt_request_zero())
  `TEST_PROCESS(run_rt_fallback_load, "test_rt_fallback_load", test_rt_fallback_load())
  `TEST_PROCESS(run_rt_window_flags_wrap, "test_rt_window_flags_wrap", test_rt_window_flags_wrap())
  `TEST_PROCESS(run_rt_ecc_inactive, "test_rt_ecc_inactive", test_rt_ecc_inactive())
  `TEST_PROCESS(run_rt_ack_unsent, "test_rt_ack_unsent", test_rt_ack_unsent())
  `TEST_PROCESS(run_rt_pointer_behind, "test_rt_pointer_behind", test_rt_pointer_behind())
  `TEST_PROCESS(run_rt_close_words, "test_rt_close_words", test_rt_close_words())
  `TEST_PROCESS(run_rt_restart_sweep, "test_rt_restart_sweep", test_rt_restart_sweep())
  `TEST_PROCESS(run_rt_idle_renewal, "test_rt_idle_renewal", test_rt_idle_renewal())

  // DEFRAMER OUTPUTS
  // Each word handed to the ports goes to the downstream loss rule.
  import "DPI-C" function void tb_rt_deframer_word(input int plane, input int port, input int sop, input int eop,
                                                   input int error, input longint data, input longint at);
  import "DPI-C" function void tb_rt_core_reset(input longint at);

  always @(posedge dut.core_clk) begin
    if (dut.core_rst) tb_rt_core_reset(now());
    if (dut.dna_valid)
      tb_rt_deframer_word(0, int'(dut.dna_port), int'(dut.dna_sop), int'(dut.dna_eop), int'(dut.dna_error),
                          longint'(dut.dna_data), now());
    if (dut.dnb_valid)
      tb_rt_deframer_word(1, int'(dut.dnb_port), int'(dut.dnb_sop), int'(dut.dnb_eop), int'(dut.dnb_error),
                          longint'(dut.dnb_data), now());
  end

  // PROBES OF PLANE A'S TRANSMIT POINTER
  // The shipping image has no retransmit unit, so they read zero there.
  logic       retx_a_in_burst;
  logic [5:0] retx_a_words_left;
  logic       retx_a_hold_quiet = 1'b0;    // far end taken as quiet while set

  generate
    if (RETRANSMIT != 0) begin : retx_a_probe
      assign retx_a_in_burst   = dut.link_a.replay.retx.in_burst;
      assign retx_a_words_left = dut.link_a.replay.retx.words_left;
      always @(retx_a_hold_quiet)
        if (retx_a_hold_quiet) force dut.link_a.replay.retx.far_quiet = 1'b1;
        else release dut.link_a.replay.retx.far_quiet;
    end else begin : retx_a_probe
      assign retx_a_in_burst   = 1'b0;
      assign retx_a_words_left = 6'd0;
    end
  endgenerate

  // REVIEW ROW 38: FALLBACK INSIDE A BURST
  // LINK_CONTROL bit 0 of plane A is forced low in a cycle in which the
  // transmit pointer is inside an upstream burst with at least 16 data words
  // left, standing for a host write that lands there. The register is then
  // written 0 and released. The burst must run to its end with its own EOP,
  // so the tap may see no cut between the write and the far end's fallback.
  task automatic test_rt_fallback_burst();
    longint written_at, fell_at = 0, far_fell_at = 0, start;
    int left, cuts;
    rt_start(1);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    for (int port = 0; port < 2; port++) begin
      tb_up_add(port, 20, 1500, 1996, GOOD, -1);
      tb_dn_add(8 * port + 2, 3, 1000, 1996);
    end
    wait_us(20);

    tb_rt_stop_numbering(0);
    start = now();
    do @(negedge dut.core_clk);
    while (!(retx_a_in_burst && retx_a_words_left >= 16) && now() - start < 100 * US);
    if (!retx_a_in_burst) begin
      fail("plane A sent no upstream burst with 16 data words left within 100 us");
      finish_test();
    end
    left = int'(retx_a_words_left);
    written_at = now();
    force dut.link_a.link_control = 1'b0;
    spi_write(rt_base(0) + 16'h01, 0);
    release dut.link_a.link_control;

    while (now() - written_at < 80 * US && (fell_at == 0 || far_fell_at == 0)) begin
      @(posedge dut.core_clk);
      if (fell_at == 0 && !dut.retx_active[0]) fell_at = now();
      if (far_fell_at == 0 && (tb_rt_far_state(0) & 1) == 0) far_fell_at = now();
    end
    if (fell_at == 0 || far_fell_at == 0) begin
      fail("plane A or its far end still in the retransmit format 80 us after the fallback was forced");
      finish_test();
    end
    cuts = tb_rt_cuts_between(0, RT_UP, written_at - US, far_fell_at + 2 * US);
    say($sformatf("fallback forced with %0d data words of the burst left; plane A fell back %0.2f us later, its far end %0.2f us later; %0d upstream bursts cut",
                  left, real'(fell_at - written_at) / 1.0e6, real'(far_fell_at - written_at) / 1.0e6, cuts));
    if (cuts != 0) fail($sformatf("%0d upstream bursts of plane A cut at a fallback forced inside a burst", cuts));
    rt_expect(0, FALLBACKS, 1, 1);
    drain(500);

    spi_write(rt_base(0) + 16'h01, 1);
    rt_wait_ready(200);
    tb_up_add(0, 4, 60, 1500, GOOD, -1);
    tb_dn_add(3, 4, 60, 1500);
    rt_account(1000);
    rt_finish_checks();
  endtask

  // ABORT IN THE CYCLE OF AN ACCEPTANCE
  // A restart raises the receiver's hold in the cycle of its clear, so the
  // deframer can accept a burst in the cycle of an abort only at a fallback,
  // which clears the sequence state with the hold low. LINK_CONTROL bit 0 of
  // plane A is forced low in the cycle before the closing control word of a
  // downstream burst reaches the check stage, with no upstream burst in
  // progress, so that the abort and the acceptance meet. Every later packet
  // must arrive intact.
  task automatic test_rt_abort_accept();
    longint start, hit_at = -1, fell_at = 0, far_fell_at = 0;
    int trials = 0;
    rt_start(1);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    tb_rt_stop_numbering(0);

    while (hit_at < 0 && trials < 8) begin
      trials++;
      for (int port = 0; port < 2; port++) tb_dn_add(8 * port + 1, 3, 1000, 1996);
      wait_us(8);
      start = now();
      do @(negedge dut.core_clk);
      while (!(dut.link_a.deframer.d0_control && dut.link_a.deframer.frame_state == 2'd2
               && !dut.link_a.deframer.d1_control && !dut.link_a.deframer.d1_token
               && !dut.link_a.deframer.d1_framing && !retx_a_in_burst)
             && now() - start < 40 * US);
      // The far end is taken as quiet at the fallback, so the fallback's own
      // clear is the cut and its abort meets the acceptance
      force dut.link_a.link_control = 1'b0;
      retx_a_hold_quiet = 1'b1;
      @(negedge dut.core_clk);
      retx_a_hold_quiet = 1'b0;
      @(negedge dut.core_clk);
      if (dut.link_a.deframer.d2_burst && dut.link_a.deframer.d2_abort) hit_at = now();
      spi_write(rt_base(0) + 16'h01, 0);
      release dut.link_a.link_control;
      say($sformatf("trial %0d: fallback forced at %0.3f us, %s", trials, real'(start) / 1.0e6,
                    hit_at >= 0 ? "abort and acceptance in one cycle" : "no acceptance in the abort cycle"));
      while (now() - start < 120 * US && (tb_rt_far_state(0) & 1) != 0) wait_us(1);
      drain(300);
      if (hit_at < 0) begin
        spi_write(rt_base(0) + 16'h01, 1);
        rt_wait_ready(200);
      end
    end
    if (hit_at < 0) begin
      fail($sformatf("no fallback abort met a burst acceptance in %0d trials", trials));
      finish_test();
    end

    // the shipping format first, then retransmission again
    for (int port = 0; port < 2; port++) tb_dn_add(8 * port + 4, 4, 60, 1500);
    drain(300);
    spi_write(rt_base(0) + 16'h01, 1);
    rt_wait_ready(200);
    for (int port = 0; port < 2; port++) tb_dn_add(8 * port + 6, 4, 60, 1500);
    rt_account(1000);
    rt_finish_checks();
  endtask

  // MANAGEMENT PATHS ON THE UPGRADE IMAGE
  // The upgrade set otherwise holds only retransmit tests, so MDIO, the
  // interrupt enable, preamble faults and the status registers of every unit
  // are exercised once here with the lane taps in place.
  task automatic test_rt_management();
    int value, first, second;
    rt_start();
    tb_set_option("no_loss", 1);

    // MDIO and its interrupt
    reg_write_checked(IRQ_ENABLE, 4'h4);
    reg_expect(IRQ_ENABLE, 4'h4, 4'hF);
    reg_read(IRQ_STATUS, value);
    mdio_transaction(1'b1, 0, 2, 0, 150000);
    mdio_transaction(1'b0, 1, 9, 16'h5A0F, 1000);
    mdio_transaction(1'b1, 1, 9, 0, 299000);
    mdio_transaction(1'b1, 5, 0, 0, 150000);
    reg_read(IRQ_STATUS, value);
    if (!value[2]) fail($sformatf("IRQ_STATUS %08x after MDIO transactions, bit 2 expected", value));
    reg_write_checked(IRQ_ENABLE, 0);

    // status registers
    reg_expect(16'h0004, 0);
    reg_read(DOMAIN_EVENTS, value);
    for (int k = 0; k < 6; k++) begin
      reg_read(16'h0010 + k, value);
      if (value[8:0] == 0) fail($sformatf("CLOCK_COUNT %0d reads 0 with every clock running", k));
    end
    reg_expect(16'h0022, 0);
    reg_expect(16'h0030, 0);
    reg_read(MOVE_COMMAND, value);
    reg_expect(16'h1006, 0);
    reg_expect(16'h1007, 0);
    reg_read(16'h1008, first);
    wait_us(10);
    reg_read(16'h1008, second);
    if (second - first < 10) fail($sformatf("TIME_NOW went from %0d to %0d over 10 us and a register read", first, second));
    for (int plane = 0; plane < 2; plane++) begin
      reg_read(rt_base(plane) + 16'h02, value);
      reg_read(rt_base(plane) + 16'h03, value);
    end
    reg_read(16'h1140, value);

    // preamble faults and byte counters
    for (int port = 0; port < 4; port++) begin
      tb_up_add(port, 2, 60, 300, GOOD, -1);
      tb_up_add(port, 1, 60, 300, BAD_PREAMBLE, -1);
      tb_up_add(port, 1, 60, 300, NO_SFD, -1);
      tb_up_add(port, 1, 60, 300, PREAMBLE_SYMBOL, -1);
      tb_up_add(port, 1, 60, 300, GOOD, -1);
    end
    for (int port = 0; port < 4; port++) tb_dn_add(8 * port, 2, 60, 300);
    rt_account(1000);
    for (int port = 0; port < 4; port++) begin
      count("RX_PREAMBLE_ERRORS", port, 16'h3007 + 16'h1000 * port);
      count("RX_SFD_MISSING", port, 16'h3008 + 16'h1000 * port);
      reg_read(16'h3001 + 16'h1000 * port, value);
      if (value == 0) fail($sformatf("RX_BYTES of port %0d reads 0 after good frames", port));
      reg_read(16'h2001 + 16'h40 * port, value);
      if (value == 0) fail($sformatf("TX_BYTES of port %0d reads 0 after packets", port));
    end
    rt_finish_checks();
  endtask

  `TEST_PROCESS(run_rt_fallback_burst, "test_rt_fallback_burst", test_rt_fallback_burst())
  `TEST_PROCESS(run_rt_abort_accept, "test_rt_abort_accept", test_rt_abort_accept())
  `TEST_PROCESS(run_rt_management, "test_rt_management", test_rt_management())

  `include "tests/window_depth.svh"
