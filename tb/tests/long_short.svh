  // SHORT FRAMES OF FOUR PORTS ON ONE PLANE

  // A 64-byte frame takes 84 byte times on the wire and one burst of 8 data
  // words and its control word on the link. Four ports at line rate offer
  // 4 x 1.4881 M frames/s x 9 words = 53.57 M words/s, 3.4286 Gb/s of link
  // load as long_load_rate counts it.
  localparam real SHORT_LOAD_GBPS = 4.0 * 1.0e3 / (84.0 * 8.0) * 9.0 * 64.0 / 1.0e3;

  // Every port on plane A with upstream frames of 64 bytes at line rate
  task automatic test_long_one_plane_short();
    int frames;
    long_setup();
    move_port(2, 0);
    move_port(3, 0);
    // 84 byte times are 0.672 us, and the PHY model's gap is a byte short
    frames = int'(real'(long_window_us + 300) / 0.66);
    for (int port = 0; port < 4; port++) tb_up_add(port, frames, 60, 60, GOOD, -1);
    wait_us(200);
    long_start_window();
    slot_account_open();
    wait_us(long_window_us);
    slot_account_print();
    long_check_backlog(1'b1, 1'b0);
    for (int port = 0; port < 4; port++)
      long_rate($sformatf("upstream port %0d wire rate", port), long_wire_rate(METER_UP, 4'b0001 << port), 1.0);
    long_rate("plane A upstream link load of 64-byte frames", long_load_rate(METER_UP, 4'b1111), SHORT_LOAD_GBPS);
    say($sformatf("long run: plane A framer sent %0.4f Gb/s of data and burst control words",
                  64.0 * real'(tb_link_load_words(0) - long_mark_words[0]) / (real'(now() - long_mark_time) / 1000.0)));
    account(4000);
  endtask

  `TEST_PROCESS(run_long_one_plane_short, "test_long_one_plane_short", test_long_one_plane_short())
