  // MANAGEMENT TESTS

  import "DPI-C" function void tb_mgmt_link_word(input int plane, input int control, input longint payload,
                                                 input longint now);
  import "DPI-C" function void tb_mgmt_link_reset();
  import "DPI-C" function int tb_mgmt_open(input int plane, input int channel);
  import "DPI-C" function longint tb_mgmt_starts(input int plane, input int channel);
  import "DPI-C" function void tb_mgmt_failover(input int plane, input int ports, input longint now);
  import "DPI-C" function int tb_mgmt_failover_dropped();
  import "DPI-C" function int tb_mgmt_failover_late_starts();

  localparam int IRQ_STATUS = 16'h0007, IRQ_ENABLE = 16'h0008, DOMAIN_EVENTS = 16'h0005;
  localparam int MDIO_COMMAND = 16'h0020, MDIO_STATUS = 16'h0021;
  localparam int MOVE_COMMAND = 16'h1001, MOVE_STATUS = 16'h1002;

  // MDIO PHY MODEL
  // Four clause 22 PHYs at addresses 0 to 3 share mdc and mdio. Registers 1 to
  // 3 (status and identifier) are read only. An absent address leaves mdio to
  // the pull-up, so its reads return 16'hFFFF.
  localparam int MDIO_PHYS = 4;
  localparam longint MDIO_SETUP = 10000, MDIO_HOLD = 10000;  // ps, IEEE 802.3 clause 22
  localparam longint MDC_HALF_MIN = 160000;
  localparam longint MDC_PERIOD = 400000;                    // mgmt_clk / 20

  typedef struct {
    bit     read;
    int     phy;
    int     location;
    int     data;
    longint start;
    longint finish;
  } mdio_record;

  logic [15:0] phy_register [MDIO_PHYS][32];
  logic        phy_drive = 1'b0;
  logic        phy_level = 1'b1;
  longint      phy_delay = 150000;   // ps from an MDC rising edge to the PHY's next bit, 0 to 300 ns allowed
  mdio_record  mdio_log [$];

  assign mdio = phy_drive ? phy_level : 1'bz;

  int         mdio_ones = 0;
  int         mdio_position = -1;    // frame bit after the preamble, -1 outside a frame
  bit [31:0]  mdio_bits;
  mdio_record mdio_current;
  longint     mdc_last_rise = -1, mdc_last_fall = -1;
  longint     mdc_period_min = 0, mdc_period_max = 0, mdc_periods = 0;
  longint     sta_last_change = -1;
  bit [1:0]   sta_seen = 2'b00;

  function automatic bit phy_writable(input int location);
    return location < 1 || location > 3;
  endfunction

  task automatic phy_next(input bit drive, input bit level);
    #(phy_delay);
    phy_drive = drive;
    phy_level = level;
  endtask

  always @(posedge mdc) begin : phy_mdio
    logic level;
    bit   sta;
    bit   present;
    level = mdio;
    sta = dut.mdio_oe;

    // MDC timing while a frame or its preamble runs
    if (mdc_last_rise >= 0 && now() - mdc_last_rise < 1000000 && (mdio_position >= 0 || mdio_ones > 0)) begin
      longint period;
      period = now() - mdc_last_rise;
      if (mdc_periods == 0 || period < mdc_period_min) mdc_period_min = period;
      if (mdc_periods == 0 || period > mdc_period_max) mdc_period_max = period;
      mdc_periods++;
    end
    if (mdc_last_fall >= 0 && now() - mdc_last_fall < MDC_HALF_MIN)
      fail($sformatf("mdc: low for %0.1f ns", real'(now() - mdc_last_fall) / 1000.0));
    mdc_last_rise = now();
    if (sta_last_change >= 0 && now() - sta_last_change < MDIO_SETUP)
      fail($sformatf("mdio: driven %0.1f ns before the MDC rising edge", real'(now() - sta_last_change) / 1000.0));

    // Preamble and start of frame
    if (mdio_position < 0) begin
      if (level === 1'b1) mdio_ones++;
      else begin
        if (mdio_ones >= 32) begin
          mdio_position = 0;
          mdio_bits = '0;
          mdio_current.start = now();
        end else if (started) begin
          fail($sformatf("mdio: a zero after %0d preamble bits", mdio_ones));
        end
        mdio_ones = 0;
      end
    end

    // Frame bits, first the fields that the STA drives
    if (mdio_position >= 0) begin
      int position;
      position = mdio_position;
      mdio_bits[31 - position] = level;
      mdio_position++;
      present = mdio_current.phy < MDIO_PHYS;
      if (position >= 15 && mdio_current.read && sta) fail($sformatf("mdio: the STA drives bit %0d of a read", position));
      case (position)
        1: if (mdio_bits[31:30] != 2'b01) fail($sformatf("mdio: start field %b", mdio_bits[31:30]));
        3: begin
          if (mdio_bits[29:28] != 2'b10 && mdio_bits[29:28] != 2'b01)
            fail($sformatf("mdio: operation field %b", mdio_bits[29:28]));
          mdio_current.read = mdio_bits[29:28] == 2'b10;
        end
        13: begin
          mdio_current.phy = int'(mdio_bits[27:23]);
          mdio_current.location = int'(mdio_bits[22:18]);
        end
        14: begin
          if (mdio_current.read) begin
            if (sta) fail("mdio: the STA drives mdio in the first turnaround bit of a read");
            if (level !== 1'b1) fail("mdio: first turnaround bit of a read is not released");
            if (mdio_current.phy < MDIO_PHYS) phy_next(1'b1, 1'b0);
          end else if (level !== 1'b1) begin
            fail("mdio: first turnaround bit of a write is not 1");
          end
        end
        15: begin
          if (!mdio_current.read && level !== 1'b0) fail("mdio: second turnaround bit of a write is not 0");
          if (mdio_current.read && present)
            phy_next(1'b1, phy_register[mdio_current.phy][mdio_current.location][15]);
        end
        31: begin
          mdio_current.finish = now();
          if (mdio_current.read) begin
            mdio_current.data = int'(mdio_bits[15:0]);
            if (present) phy_next(1'b0, 1'b1);
          end else begin
            mdio_current.data = int'(mdio_bits[15:0]);
            if (present && phy_writable(mdio_current.location))
              phy_register[mdio_current.phy][mdio_current.location] = mdio_bits[15:0];
          end
          mdio_log.push_back(mdio_current);
          mdio_position = -1;
          mdio_ones = 0;
        end
        default:
          if (position > 15 && mdio_current.read && present)
            phy_next(1'b1, phy_register[mdio_current.phy][mdio_current.location][30 - position]);
      endcase
    end
  end

  always @(negedge mdc) begin : mdc_high_time
    if (mdc_last_rise >= 0 && now() - mdc_last_rise < MDC_HALF_MIN)
      fail($sformatf("mdc: high for %0.1f ns", real'(now() - mdc_last_rise) / 1000.0));
    mdc_last_fall = now();
  end

  // Setup and hold of what the STA drives, around each MDC rising edge
  always @(dut.mdio_oe or dut.mdio_out) begin : sta_mdio
    bit [1:0] level;
    level = {dut.mdio_oe, dut.mdio_oe & dut.mdio_out};
    if (level != sta_seen) begin
      sta_seen = level;
      sta_last_change = now();
      if (mdc && mdc_last_rise >= 0 && now() - mdc_last_rise < MDIO_HOLD)
        fail($sformatf("mdio: changed %0.1f ns after the MDC rising edge", real'(now() - mdc_last_rise) / 1000.0));
    end
  end

  always @(phy_drive or dut.mdio_oe) begin : mdio_contention
    if (phy_drive && dut.mdio_oe) fail("mdio: the STA and a PHY drive mdio together");
  end

  task automatic phy_randomize();
    for (int phy = 0; phy < MDIO_PHYS; phy++)
      for (int location = 0; location < 32; location++) phy_register[phy][location] = 16'(tb_random(65536));
  endtask

  initial phy_randomize();

  // MDIO HOST SIDE

  function automatic int mdio_word(input bit read, input int phy, input int location, input int data);
    return (int'(read) << 28) | ((phy & 31) << 21) | ((location & 31) << 16) | (data & 16'hFFFF);
  endfunction

  task automatic mdio_start(input bit read, input int phy, input int location, input int data);
    spi_write(MDIO_COMMAND, mdio_word(read, phy, location, data));
  endtask

  // Polls MDIO_STATUS until busy clears and returns its last value
  task automatic mdio_finish(output int status);
    longint start = now();
    do begin
      reg_read(MDIO_STATUS, status);
      if (now() - start > 100 * US) begin
        fail($sformatf("MDIO_STATUS still busy %0.1f us after the command", real'(now() - start) / 1.0e6));
        break;
      end
    end while (status[31]);
  endtask

  // One transaction, checked on the wire and in MDIO_STATUS
  task automatic mdio_transaction(input bit read, input int phy, input int location, input int data,
                                  input longint delay_ps);
    int status;
    int expected;
    mdio_record record;
    phy_delay = delay_ps;
    expected = phy < MDIO_PHYS ? int'(phy_register[phy][location]) : 16'hFFFF;
    mdio_start(read, phy, location, data);
    reg_read(MDIO_STATUS, status);
    if (!status[31]) fail($sformatf("MDIO_STATUS %08x right after a command is not busy", status));
    mdio_finish(status);
    if (mdio_log.size() != 1) begin
      fail($sformatf("%0d MDIO frames seen for one command", mdio_log.size()));
      mdio_log.delete();
      return;
    end
    record = mdio_log.pop_front();
    if (record.read != read || record.phy != phy || record.location != location)
      fail($sformatf("MDIO frame %s PHY %0d register %0d, command was %s PHY %0d register %0d",
                     record.read ? "read" : "write", record.phy, record.location, read ? "read" : "write", phy,
                     location));
    if (read) begin
      if (status[15:0] != expected[15:0])
        fail($sformatf("MDIO read of PHY %0d register %0d returned %04x, the PHY sent %04x (bit delay %0d ns)", phy,
                       location, status[15:0], expected[15:0], delay_ps / 1000));
    end else if (record.data != (data & 16'hFFFF)) begin
      fail($sformatf("MDIO write of %04x to PHY %0d register %0d sent %04x", data & 16'hFFFF, phy, location,
                     record.data));
    end
  endtask

  task automatic test_mdio();
    int status, value, last_read;
    longint start;

    reg_expect(MDIO_STATUS, 0, 32'hC000_0000);
    if (mdio_log.size() != 0) fail("MDIO frames before any command");

    // Writes and read-back at both ends of the PHY's output delay
    for (int i = 0; i < 4; i++) begin
      int phy = i;
      int location = 4 + tb_random(28);
      int data = tb_random(65536);
      mdio_transaction(1'b0, phy, location, data, 1000);
      mdio_transaction(1'b1, phy, location, 0, i % 2 ? 299000 : 1000);
    end
    mdio_transaction(1'b1, 2, 2, 0, 150000);

    // A PHY address with no PHY reads all ones
    mdio_transaction(1'b1, 17, 2, 0, 150000);
    last_read = 16'hFFFF;

    // MDIO_COMMAND reads back what was written
    start = now();
    mdio_start(1'b0, 3, 9, 16'hA55A);
    reg_read(MDIO_COMMAND, value);
    if ((value & 32'h13FF_FFFF) != mdio_word(1'b0, 3, 9, 16'hA55A))
      fail($sformatf("MDIO_COMMAND reads %08x after writing %08x", value, mdio_word(1'b0, 3, 9, 16'hA55A)));

    // A command while busy is discarded and flagged once
    mdio_start(1'b1, 0, 5, 0);
    reg_read(MDIO_STATUS, status);
    if (!status[31] || !status[30])
      fail($sformatf("MDIO_STATUS %08x after a command written while busy, expected busy and bit 30", status));
    if (status[15:0] != last_read[15:0])
      fail($sformatf("MDIO_STATUS data %04x changed by a write transaction, last read returned %04x", status[15:0],
                     last_read[15:0]));
    reg_read(MDIO_STATUS, status);
    if (status[30]) fail($sformatf("MDIO_STATUS bit 30 still set on its second read (%08x)", status));
    mdio_finish(status);
    if (now() - start < 25 * US)
      fail($sformatf("MDIO busy cleared %0.1f us after the command, a transaction takes 25.6 us",
                     real'(now() - start) / 1.0e6));
    if (status[30]) fail($sformatf("MDIO_STATUS bit 30 set again without a new command (%08x)", status));
    wait_us(30);
    if (mdio_log.size() != 1) fail($sformatf("%0d MDIO frames for one command and one discarded", mdio_log.size()));
    else begin
      mdio_record record = mdio_log.pop_front();
      if (record.read || record.phy != 3 || record.location != 9 || record.data != 16'hA55A)
        fail($sformatf("frame on the wire is %s PHY %0d register %0d data %04x, not the first command",
                       record.read ? "read" : "write", record.phy, record.location, record.data));
    end
    mdio_log.delete();
    mdio_transaction(1'b1, 3, 9, 0, 150000);

    // Random transactions
    for (int i = 0; i < 2; i++)
      mdio_transaction(1'(tb_random(2)), tb_random(MDIO_PHYS + 1), tb_random(32), tb_random(65536),
                       1000 * longint'(1 + tb_random(299)));

    // MDC rate over every frame
    if (mdc_periods < 63 * 12) fail($sformatf("only %0d MDC periods measured", mdc_periods));
    say($sformatf("MDC period %0.3f to %0.3f ns over %0d periods", real'(mdc_period_min) / 1000.0,
                  real'(mdc_period_max) / 1000.0, mdc_periods));
    if (mdc_period_min < MDC_PERIOD - 500 || mdc_period_max > MDC_PERIOD + 500)
      fail($sformatf("MDC period %0.3f to %0.3f ns, expected 400 ns (mgmt_clk / 20)", real'(mdc_period_min) / 1000.0,
                     real'(mdc_period_max) / 1000.0));
  endtask

  `TEST_PROCESS(run_mdio, "test_mdio", test_mdio())

  // INTERRUPTS
  // A second open-drain device shares irq_n on the board
  logic irq_other = 1'b0;
  bit   irq_quiet = 1'b0;

  assign irq_n = irq_other ? 1'b0 : 1'bz;

  always @(negedge irq_n) begin : irq_masked
    if (irq_quiet) fail("irq_n went low while every set IRQ_STATUS bit was masked");
  end

  task automatic irq_expect(input bit low, input string situation);
    wait_us(1);
    if (irq_n !== !low) fail($sformatf("irq_n is %b %s", irq_n, situation));
  endtask

  // Reads IRQ_STATUS, which clears it
  task automatic irq_take(input int expected, input int mask, input string source);
    int value;
    reg_read(IRQ_STATUS, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("IRQ_STATUS %x after %s, expected %x (mask %x)", value, source, expected, mask));
  endtask

  task automatic irq_clear_all();
    int value;
    reg_read(DOMAIN_EVENTS, value);
    reg_read(MOVE_STATUS, value);
    reg_read(IRQ_STATUS, value);
    reg_expect(IRQ_STATUS, 0, 32'hF);
  endtask

  // One source: set while masked, then unmasked, then cleared by the read
  task automatic irq_unmask_and_take(input int bits, input string source);
    spi_write(IRQ_ENABLE, bits);
    irq_expect(1'b1, $sformatf("after %s with its IRQ_ENABLE bit set", source));
    irq_take(bits, 32'hF, source);
    irq_expect(1'b0, $sformatf("after IRQ_STATUS was read following %s", source));
    reg_expect(IRQ_STATUS, 0, 32'hF);
  endtask

  task automatic test_irq();
    int value;
    longint start, fell;

    reg_expect(IRQ_ENABLE, 0, 32'hF);
    irq_clear_all();
    irq_expect(1'b0, "after start-up");

    // Bit 0: a domain enters reset
    reg_write_checked(IRQ_ENABLE, 4'b1110);
    reg_expect(IRQ_ENABLE, 4'b1110, 32'hF);
    irq_quiet = 1'b1;
    spi_write(16'h0006, 1 << GTX);
    wait_domain_reset(GTX, 1'b1);
    wait_us(2);
    spi_write(16'h0006, 0);
    wait_domain_reset(GTX, 1'b0);
    wait_us(2);
    irq_quiet = 1'b0;
    reg_read(DOMAIN_EVENTS, value);
    if (!value[GTX]) fail($sformatf("DOMAIN_EVENTS %08x after a gtx reset", value));
    irq_unmask_and_take(4'b0001, "a gtx reset");

    // Bit 2: an MDIO transaction ends
    spi_write(IRQ_ENABLE, 4'b1011);
    irq_quiet = 1'b1;
    mdio_start(1'b1, 20, 1, 0);
    mdio_finish(value);
    wait_us(2);
    irq_quiet = 1'b0;
    irq_unmask_and_take(4'b0100, "an MDIO transaction");
    mdio_log.delete();

    // irq_n falls when the transaction ends, 25.6 us after the command
    spi_write(IRQ_ENABLE, 4'b0100);
    mdio_start(1'b0, 21, 3, 16'h1234);
    start = now();
    reg_read(MDIO_STATUS, value);
    if (!irq_n) fail("irq_n low while the MDIO transaction is still busy");
    while (irq_n && now() - start < 40 * US) @(posedge dut.mgmt_clk);
    fell = now();
    if (irq_n) fail("irq_n did not fall within 40 us of an MDIO command");
    else begin
      tb_measure("MDIO command to irq_n falling", real'(fell - start) / 1.0e6, 25.6 + 1.0, "us");
      if (fell - start < 24 * US) fail($sformatf("irq_n fell %0.1f us after the MDIO command, before the 25.6 us transaction ended",
                                                  real'(fell - start) / 1.0e6));
    end
    reg_read(MDIO_STATUS, value);
    if (value[31]) fail($sformatf("MDIO_STATUS %08x still busy after irq_n fell", value));
    irq_take(4'b0100, 32'hF, "the timed MDIO transaction");
    irq_expect(1'b0, "after the timed MDIO transaction was cleared");
    mdio_log.delete();

    // A reset of mgmt alone releases irq_n and clears the enable
    mdio_start(1'b1, 22, 1, 0);
    mdio_finish(value);
    irq_expect(1'b1, "after an MDIO transaction with bit 2 enabled");
    force dut.mgmt_rst = 1'b1;
    wait_us(1);
    if (irq_n !== 1'b1) fail("irq_n not released during a reset of mgmt");
    @(posedge dut.mgmt_clk);
    release dut.mgmt_rst;
    wait_domain_reset(MGMT, 1'b0);
    wait_us(2);
    if (irq_n !== 1'b1) fail("irq_n low after a reset of mgmt");
    reg_expect(IRQ_ENABLE, 0, 32'hF);
    irq_clear_all();
    mdio_log.delete();

    // Bit 3: a commanded move ends
    spi_write(IRQ_ENABLE, 4'b0111);
    irq_quiet = 1'b1;
    move_port(1, 1);
    wait_us(2);
    irq_quiet = 1'b0;
    irq_unmask_and_take(4'b1000, "a completed move");
    spi_write(IRQ_ENABLE, 4'b1000);
    move_port(1, 0);
    irq_expect(1'b1, "after a completed move with bit 3 enabled");
    irq_take(4'b1000, 32'hF, "the move back");
    irq_expect(1'b0, "after the move back was cleared");

    // Bit 1: a failover; the lost clock also sets a DOMAIN_EVENTS bit
    spi_write(IRQ_ENABLE, 4'b1100);
    irq_quiet = 1'b1;
    forwarded_run[0] = 1'b0;
    start = now();
    do reg_read(16'h1000, value);
    while (value[3:0] != 4'b1111 && now() - start < 1000 * US);
    if (value[3:0] != 4'b1111) fail("no failover within 1 ms of plane A's clock stop");
    wait_us(2);
    irq_quiet = 1'b0;
    reg_read(DOMAIN_EVENTS, value);
    if (!value[RXA]) fail($sformatf("DOMAIN_EVENTS %08x after plane A's clock stopped", value));
    spi_write(IRQ_ENABLE, 4'b0010);
    irq_expect(1'b1, "after a failover with bit 1 enabled");
    irq_take(4'b0011, 32'hF, "a failover on a lost clock");
    irq_expect(1'b0, "after the failover was cleared");

    // Bit 3 also ends a refused move and one completed at once
    spi_write(IRQ_ENABLE, 4'b1000);
    spi_write(MOVE_COMMAND, 1 << 2);
    wait_us(2);
    reg_read(MOVE_STATUS, value);
    if (value[15:0] != 16'h0040) fail($sformatf("MOVE_STATUS %04x after a move toward failed plane A", value[15:0]));
    irq_expect(1'b1, "after a refused move with bit 3 enabled");
    irq_take(4'b1000, 32'hF, "a refused move");
    spi_write(MOVE_COMMAND, (1 << 3) | (1 << 7));
    wait_us(2);
    reg_read(MOVE_STATUS, value);
    if (value[15:0] != 16'h0008) fail($sformatf("MOVE_STATUS %04x after a move of port 3 to its own plane", value[15:0]));
    irq_expect(1'b1, "after a move to the port's own plane with bit 3 enabled");
    irq_take(4'b1000, 32'hF, "a move to the port's own plane");
    irq_expect(1'b0, "after the last move was cleared");
    forwarded_run[0] = 1'b1;
  endtask

  // Another device pulls the shared line low while the FPGA has nothing to say,
  // and the FPGA's own interrupt holds it low while the other lets go
  task automatic test_irq_open_drain();
    int value;
    irq_clear_all();
    spi_write(IRQ_ENABLE, 4'b0100);
    irq_other = 1'b1;
    #100000;
    if (irq_n !== 1'b0) fail("irq_n stays high while another device pulls the shared line low");
    irq_other = 1'b0;
    #100000;
    if (irq_n !== 1'b1) fail("irq_n not high once the other device lets go");
    mdio_start(1'b1, 23, 1, 0);
    mdio_finish(value);
    irq_expect(1'b1, "after an MDIO transaction with bit 2 enabled");
    irq_other = 1'b1;
    #100000;
    irq_other = 1'b0;
    #100000;
    if (irq_n !== 1'b0) fail("irq_n released while the FPGA's interrupt is pending");
    irq_take(4'b0100, 32'hF, "an MDIO transaction");
    irq_expect(1'b0, "after IRQ_STATUS was read");
    mdio_log.delete();
  endtask

  `TEST_PROCESS(run_irq, "test_irq", test_irq())
  `TEST_PROCESS(run_irq_open_drain, "test_irq_open_drain", test_irq_open_drain())

  // LINK WORDS AND FAILOVER SNAPSHOT
  // Packets that each link core has partly sent, and at the first flip of
  // port_plane after failover_watch is set, those of the moved ports
  bit         tracker_on = 1'b0;
  bit         failover_watch = 1'b0;
  logic [3:0] watched_plane = 4'b1100;
  bit         tracker_reset_seen = 1'b0;

  // Runs only in the tests that set tracker_on before their traffic starts
  initial begin : link_tracker
    wait (tracker_on);
    forever begin
      @(posedge dut.core_clk);
      if (dut.core_rst) begin
        if (!tracker_reset_seen) tb_mgmt_link_reset();
        tracker_reset_seen = 1'b1;
      end else begin
        tracker_reset_seen = 1'b0;
        if (dut.port_plane != watched_plane) begin
          logic [3:0] moved;
          moved = dut.port_plane ^ watched_plane;
          if (failover_watch) begin
            for (int port = 0; port < 4; port++)
              if (moved[port]) begin
                tb_mgmt_failover(int'(watched_plane[port]), int'(moved), now());
                break;
              end
            failover_watch = 1'b0;
          end
          watched_plane = dut.port_plane;
        end
        if (dut.txa_valid && dut.txa_ready) tb_mgmt_link_word(0, int'(dut.txa_word[64]), longint'(dut.txa_word[63:0]), now());
        if (dut.txb_valid && dut.txb_ready) tb_mgmt_link_word(1, int'(dut.txb_word[64]), longint'(dut.txb_word[63:0]), now());
      end
    end
  end

  // The far end holds a channel off until one of its packets is stopped
  // halfway on the link; the channel needs a backlog of long frames.
  task automatic hold_halfway_upstream(input int plane, input int channel);
    for (int tries = 0; tries < 40; tries++) begin
      tb_tm_set_xoff(plane, channel, 1, now());
      wait_us(8);
      if (tb_mgmt_open(plane, channel)) begin
        say($sformatf("channel %0d held by the far end with a packet partly sent on plane %s", channel,
                      plane ? "B" : "A"));
        return;
      end
      tb_tm_set_xoff(plane, channel, 0, now());
      #(500000 + 1000 * tb_random(2500));
    end
    fail($sformatf("channel %0d never stopped with a packet partly sent", channel));
  endtask

  // FAR-END LINK DOWN
  // Lane 3 from the FPGA to plane A's traffic manager stops, so the far end
  // loses its receive link and reports it down in its diagnostic words while
  // the FPGA's own receive side stays aligned.
  task automatic test_far_link_down();
    longint cut_at, changed_at, moved_at;
    int value, dropped;
    int held = 8 * 0 + 3;

    tracker_on = 1'b1;
    for (int k = 0; k < 6; k++) tb_up_add_priority(0, held % 8, 1500, 1996);
    upstream_mix(16, 60, 1500);
    downstream_mix(4, 60, 900);
    wait_us(20);
    hold_halfway_upstream(0, held);
    irq_clear_all();
    reg_read(16'h1004, value);
    failover_watch = 1'b1;
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    cut_at = now();
    // The bit-exact lane check follows the FIFO reads, which a lane cut on the wire no longer matches
    tb_set_option("lane_check_a", 0);
    force pa_tx_lane[3] = 1'b0;

    moved_at = 0;
    while (moved_at == 0 && now() - cut_at < 1000 * US) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
      if (now() - cut_at > 100 * US && tb_tm_far_link(0) == 0 && !dut.rxa_aligned)
        fail("plane A's receive alignment lost while only the far end's receive side was cut");
    end
    changed_at = tb_plane_change_after(cut_at);
    if (moved_at == 0 || changed_at < 0) fail("ports did not move to plane B within 1 ms of the far end's receive loss");
    else begin
      tb_measure("far-end receive loss to every port on plane B (port_plane)", real'(changed_at - cut_at) / 1.0e6, 341.7,
                 "us");
      tb_measure("far-end receive loss to every port on plane B (register poll)", real'(moved_at - cut_at) / 1.0e6,
                 1000.0, "us");
      if (changed_at - cut_at < 256 * US)
        fail($sformatf("ports moved %0.1f us after the far end lost its receive link, before the 256 us threshold",
                       real'(changed_at - cut_at) / 1.0e6));
    end

    // Packets of the far end's window are lost uncounted up to the flip
    tb_excuse(UPSTREAM, 4'b0011, cut_at - 60 * US, (changed_at < 0 ? now() : changed_at) + 5 * US, 1000,
              "plane A's far end receives nothing");
    tb_excuse(DOWNSTREAM, 4'b0011, cut_at - 10 * US, now(), 200, "failover of plane A");

    reg_read(16'h1004, value);
    if (value[3:0] != 4'b0100 || value[11:8] != 0)
      fail($sformatf("FAIL_CAUSE %08x, expected far-end link down on plane A alone", value));
    reg_expect(16'h1005, 1);
    reg_read(16'h1007, value);
    if (value[3:0] != 4'b0100 || value[8] != 1'b0 || value[19:16] != 4'b0011)
      fail($sformatf("LAST_FAILOVER_CAUSE %08x, expected far-end link down on plane A moving ports 0 and 1", value));
    reg_read(16'h1003, value);
    if (!value[0] || value[1] || !value[2] || !value[4] || value[6] || !value[7] || value[10] || !value[11])
      fail($sformatf("PLANE_STATUS %08x: expected A failed, clock present and aligned, far end down, not in service",
                     value));
    reg_read(16'h1400, value);
    if (!value[0] || value[1]) fail($sformatf("LINK_STATUS of plane A %08x: expected aligned with the far end down", value));
    irq_take(4'b0010, 4'b0010, "a failover on far-end link down");

    // Every packet of ports 0 and 1 that plane A left partly sent is dropped
    wait_us(20);
    dropped = tb_mgmt_failover_dropped();
    say($sformatf("%0d packets of ports 0 and 1 partly sent on plane A at the failover", dropped));
    if (dropped == 0) fail("no packet was partly sent on plane A at the failover");
    if (tb_mgmt_failover_late_starts() != 0)
      fail($sformatf("plane A started %0d packets of a moved port after the failover", tb_mgmt_failover_late_starts()));
    count("FAILOVER_DROPS", 0, 16'h1009);
    if (tb_counter_value("FAILOVER_DROPS", 0) != dropped)
      fail($sformatf("FAILOVER_DROPS = %0d for %0d packets partly sent on the failed plane",
                     tb_counter_value("FAILOVER_DROPS", 0), dropped));

    release pa_tx_lane[3];
    tb_tm_set_xoff(0, held, 0, now());
    upstream_mix(4, 60, 800);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // MOVE TIME-OUT
  // The far end holds a packet of port 1 halfway on plane A, so the upstream
  // step of a move to plane B never completes and the move is abandoned.
  task automatic test_move_timeout();
    int port = 1;
    int held = 8 * port + 2;
    longint command_at, last_running, ended_at;
    int value, status;

    tb_set_option("no_loss", 1);
    tracker_on = 1'b1;
    for (int k = 0; k < 4; k++) tb_up_add_priority(port, held % 8, 1500, 1996);
    upstream_mix(4, 60, 400);
    downstream_mix(1, 60, 400);
    wait_us(20);
    hold_halfway_upstream(0, held);
    irq_clear_all();

    spi_write(MOVE_COMMAND, (1 << port) | (1 << (4 + port)));
    command_at = now();
    reg_read(MOVE_COMMAND, value);
    if (!value[port] || !value[4 + port])
      fail($sformatf("MOVE_COMMAND reads %08x during the move of port %0d to plane B", value, port));
    status = 0;
    last_running = 0;
    ended_at = 0;
    while (ended_at == 0 && now() - command_at < 1100 * US) begin
      if (now() - command_at < 950 * US) wait_us(50);
      reg_read(MOVE_COMMAND, value);
      if (value[port]) last_running = now();
      else ended_at = now();
      if (now() - command_at < 950 * US) begin
        reg_read(MOVE_STATUS, value);
        status |= value;
      end
    end
    reg_read(MOVE_STATUS, value);
    status |= value;
    if (ended_at == 0) fail("the move of port 1 was still running 1.1 ms after its command");
    else begin
      tb_measure("move command to its abandon (register poll)", real'(ended_at - command_at) / 1.0e6, 1016.0, "us");
      if (last_running - command_at < 990 * US)
        fail($sformatf("the move ended %0.1f us after its command, before the 1 ms move time-out",
                       real'(last_running - command_at) / 1.0e6));
    end
    if (status[15:0] != (1 << (8 + port)))
      fail($sformatf("MOVE_STATUS %04x after the time-out, expected only port %0d abandoned", status[15:0], port));
    reg_read(16'h1000, value);
    if (value[port]) fail($sformatf("PORT_PLANE %08x: port %0d left plane A after an abandoned move", value, port));
    reg_read(16'h1403, value);
    if (value[8 * port +: 8] != 8'hFF)
      fail($sformatf("NEAR_XON of plane A %08x: port %0d's channels not back to XON after the abandon", value, port));
    irq_take(4'b1000, 4'b1000, "an abandoned move");

    // Once the packet may finish, the same move completes
    tb_tm_set_xoff(0, held, 0, now());
    wait_us(10);
    move_port(port, 1);
    downstream_mix(1, 60, 400);
    account(2000);
  endtask

  // GRANTED BURSTS HELD BY A TRANSMIT LANE RESET
  // Plane A's transmit lanes stay in reset until the far end reports its
  // receive link down and the ports move, so tx_ready is low throughout and
  // the framer cannot send what it has been granted. It must drop the bursts
  // of the moved ports at the flip, and none may start on plane A once the
  // reset ends.
  task automatic test_failover_tx_reset();
    longint reset_at, changed_at, start;
    int held, left;
    tracker_on = 1'b1;
    for (int port = 0; port < 2; port++) tb_up_add(port, 12, 1000, 1500, GOOD, -1);
    wait_us(8);
    failover_watch = 1'b1;
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    reset_at = now();
    force dut.soft_rst = 11'(1 << TXA);
    wait_domain_reset(TXA, 1'b1);

    start = now();
    while (dut.port_plane != 4'b1111 && now() - start < 1000 * US) @(posedge dut.core_clk);
    changed_at = now();
    held = dut.link_a.framer.ready_count;
    if (dut.port_plane != 4'b1111) fail("ports did not move to plane B within 1 ms of the transmit lane reset");
    wait_us(2);
    left = dut.link_a.framer.ready_count;
    say($sformatf("plane A prefetch: %0d whole bursts at the flip, %0d 2 us later, tx_ready %0d", held, left,
                  dut.txa_ready));
    if (held == 0) fail("no granted burst waited in plane A's prefetch buffer at the flip");
    if (left != 0) fail($sformatf("plane A's framer still holds %0d bursts of moved ports 2 us after the flip", left));
    release dut.soft_rst;
    wait_domain_reset(TXA, 1'b0);
    tb_excuse(UPSTREAM, 4'b0011, reset_at - 60 * US, changed_at + 5 * US, 1000, "plane A's far end receives nothing");
    tb_excuse(DOWNSTREAM, 4'b0011, reset_at - 10 * US, now(), 200, "failover of plane A");

    wait_us(100);
    if (tb_mgmt_failover_late_starts() != 0)
      fail($sformatf("plane A started %0d packets of a moved port after the failover", tb_mgmt_failover_late_starts()));
    upstream_mix(2, 60, 800);
    account(1500);
  endtask

  `TEST_PROCESS(run_far_link_down, "test_far_link_down", test_far_link_down())
  `TEST_PROCESS(run_failover_tx_reset, "test_failover_tx_reset", test_failover_tx_reset())
  `TEST_PROCESS(run_move_timeout, "test_move_timeout", test_move_timeout())

  // BURST-LAYER FAULTS FROM THE FAR END
  // The traffic managers send cut bursts and framing errors with good CRC24s.

  import "DPI-C" function void tb_tm_burst_fault(input int plane, input int kind);
  import "DPI-C" function int tb_tm_burst_fault_pending(input int plane);
  import "DPI-C" function void tb_tm_ignore_xoff(input int plane, input int channels);

  localparam int FAULT_CUT = 1, FAULT_CUT_EMPTY = 2, FAULT_EMPTY_BURST = 3, FAULT_LONG_BURST = 4,
                 FAULT_STRAY_DATA = 5;

  task automatic send_burst_fault(input int plane, input int kind);
    longint start = now();
    tb_excuse(DOWNSTREAM, plane ? 4'b1100 : 4'b0011, now() - 10 * US, now() + 40 * US, 16,
              $sformatf("burst-layer fault %0d on plane %s", kind, plane ? "B" : "A"));
    tb_tm_burst_fault(plane, kind);
    while (tb_tm_burst_fault_pending(plane) && now() - start < 200 * US) @(posedge dut.mgmt_clk);
    if (tb_tm_burst_fault_pending(plane)) fail($sformatf("plane %s's far end found no place for fault %0d in 200 us",
                                                         plane ? "B" : "A", kind));
    wait_us(15);
  endtask

  task automatic test_link_faults();
    tb_set_option("exact_dn", 0);
    downstream_mix(6, 300, 1996);
    upstream_mix(4, 60, 400);
    wait_us(15);
    send_burst_fault(0, FAULT_CUT);
    send_burst_fault(0, FAULT_CUT);
    send_burst_fault(0, FAULT_CUT_EMPTY);
    send_burst_fault(1, FAULT_EMPTY_BURST);
    send_burst_fault(1, FAULT_LONG_BURST);
    send_burst_fault(1, FAULT_STRAY_DATA);
    for (int plane = 0; plane < 2; plane++) begin
      int base = 16'h1400 + 16'h100 * plane;
      count("CUT_BURSTS", plane, base + 16'h1A);
      count("FRAMING_ERRORS", plane, base + 16'h1B);
      count("CRC24_ERRORS", plane, base + 16'h12);
    end
    if (tb_counter_value("CUT_BURSTS", 0) != 3 || tb_counter_value("CUT_BURSTS", 1) != 0)
      fail($sformatf("CUT_BURSTS %0d and %0d for 3 cut bursts sent on plane A and none on plane B",
                     tb_counter_value("CUT_BURSTS", 0), tb_counter_value("CUT_BURSTS", 1)));
    if (tb_counter_value("FRAMING_ERRORS", 0) != 0 || tb_counter_value("FRAMING_ERRORS", 1) != 3)
      fail($sformatf("FRAMING_ERRORS %0d and %0d for none sent on plane A and 3 on plane B",
                     tb_counter_value("FRAMING_ERRORS", 0), tb_counter_value("FRAMING_ERRORS", 1)));
    if (tb_counter_total("CRC24_ERRORS") != 0)
      fail($sformatf("CRC24_ERRORS %0d after faults sent with good CRC24s", tb_counter_total("CRC24_ERRORS")));
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  `TEST_PROCESS(run_link_faults, "test_link_faults", test_link_faults())

  // RGMII TRANSMIT ERROR MONITOR
  // Per frame and port: its length, the first byte with TX_ER, whether a byte
  // without TX_ER follows one with it, and the length its tag gives
  typedef struct {
    int     port;
    longint start;
    longint finish;
    int     bytes;
    int     first_error;
    int     error_bytes;
    bit     error_gap;
    bit     error_data;
    int     tagged_bytes;
  } wire_frame;

  wire_frame wire_frames [$];
  wire_frame wire_current [4];
  bit        wire_active [4];
  bit [7:0]  wire_head [4][32];
  bit        wire_watch = 1'b0;

  // Runs only in the tests that set wire_watch
  for (genvar port = 0; port < 4; port++) begin : txer_monitor
    initial begin
      logic [3:0] low_nibble;
      logic       enable, error_flag;
      wait (wire_watch);
      forever begin
        @(posedge rgmii_txc[port]);
        #2000;
        low_nibble = rgmii_txd[4*port +: 4];
        enable = rgmii_tx_ctl[port];
        #4000;
        error_flag = enable ^ rgmii_tx_ctl[port];
        if (enable) begin
          if (!wire_active[port]) begin
            wire_active[port] = 1'b1;
            wire_current[port] = '{port, now(), 0, 0, -1, 0, 1'b0, 1'b0, -1};
          end
          if (wire_current[port].bytes < 32) wire_head[port][wire_current[port].bytes] = {rgmii_txd[4*port +: 4], low_nibble};
          if (error_flag) begin
            if (wire_current[port].first_error < 0) wire_current[port].first_error = wire_current[port].bytes;
            wire_current[port].error_bytes++;
            if ({rgmii_txd[4*port +: 4], low_nibble} != 8'h00) wire_current[port].error_data = 1'b1;
          end else if (wire_current[port].first_error >= 0) begin
            wire_current[port].error_gap = 1'b1;
          end
          wire_current[port].bytes++;
        end else if (wire_active[port]) begin
          wire_active[port] = 1'b0;
          wire_current[port].finish = now();
          // Downstream tag at packet byte 14: marker C3, its complement, ..., length in bytes 8 and 9
          if (wire_current[port].bytes >= 32 && wire_head[port][22] == 8'hC3 && wire_head[port][23] == 8'h3C)
            wire_current[port].tagged_bytes = 8 + int'({wire_head[port][30], wire_head[port][31]}) + 4;
          wire_frames.push_back(wire_current[port]);
        end
      end
    end
  end

  // Frames on the wire that carry TX_ER from the given time on. Once TX_ER
  // starts it must stay to the end of the frame.
  function automatic int check_error_frames(input longint from, input string cause);
    int found = 0;
    foreach (wire_frames[i]) begin
      wire_frame frame = wire_frames[i];
      if (frame.start < from || frame.first_error < 0) continue;
      found++;
      say($sformatf("port %0d: frame of %0d bytes at %0.3f us, TX_ER from byte %0d on (%0d bytes), whole frame %0d",
                    frame.port, frame.bytes, real'(frame.start) / 1.0e6, frame.first_error, frame.error_bytes,
                    frame.tagged_bytes));
      if (frame.error_gap)
        fail($sformatf("port %0d: frame cut by %s has a byte without TX_ER after TX_ER began at byte %0d", frame.port,
                       cause, frame.first_error));
    end
    return found;
  endfunction

  // Frames from the given time on that end short of their tag's length
  // without TX_ER
  function automatic int cut_without_error(input longint from, input string cause);
    int cut = 0;
    foreach (wire_frames[i])
      if (wire_frames[i].start >= from && wire_frames[i].first_error < 0 && wire_frames[i].tagged_bytes > 0 &&
          wire_frames[i].bytes != wire_frames[i].tagged_bytes) begin
        cut++;
        fail($sformatf("port %0d: frame of %0d bytes cut to %0d by %s without TX_ER", wire_frames[i].port,
                       wire_frames[i].tagged_bytes, wire_frames[i].bytes, cause));
      end
    return cut;
  endfunction

  // Waits until a port is between the given bytes of a frame
  task automatic wait_mid_frame(input int from_byte, input int to_byte, output int port);
    longint start = now();
    port = -1;
    while (port < 0 && now() - start < 400 * US) begin
      @(posedge dut.mgmt_clk);
      for (int p = 0; p < 4; p++)
        if (port < 0 && wire_active[p] && wire_current[p].bytes >= from_byte && wire_current[p].bytes < to_byte) port = p;
    end
    if (port < 0) fail($sformatf("no frame was between bytes %0d and %0d on any port within 400 us", from_byte, to_byte));
  endtask

  // TX FIFO UNDERRUN
  // A core reset restarts the port TX FIFOs under a frame on the wire, so the
  // MAC must end it with error bytes and count it in TX_UNDERRUNS.
  // The early reset forces the soft reset level, because an SPI write takes
  // 5.6 us and could not land within the first 64 bytes of a frame.
  task automatic core_reset_in_frame(input int from_byte, input int to_byte, input bit forced, output longint reset_at);
    int port;
    for (int p = 0; p < 4; p++) tb_dn_add(8 * p + 5, 3, 1900, 1996);
    wait_mid_frame(from_byte, to_byte, port);
    reset_at = now();
    say($sformatf("core reset with port %0d at byte %0d of a frame", port, wire_current[port < 0 ? 0 : port].bytes));
    if (forced) force dut.soft_rst = 11'(1 << CORE);
    else spi_write(16'h0006, 1 << CORE);
    tb_tables_reset(now());
    wait_us(10);
    if (forced) release dut.soft_rst;
    else spi_write(16'h0006, 0);
    wait_domain_reset(CORE, 1'b0);
    tb_excuse(DOWNSTREAM, 4'hF, reset_at - 60 * US, now() + 40 * US, 64, "core reset: packets in flight");
    wait_us(40);
  endtask

  task automatic test_tx_underrun();
    longint first_at, second_at;
    int found, early;
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    wire_watch = 1'b1;
    core_reset_in_frame(400, 600, 1'b0, first_at);
    core_reset_in_frame(9, 16, 1'b1, second_at);
    found = check_error_frames(first_at - 20 * US, "a TX FIFO underrun");
    if (found == 0) fail("no frame on the wire carried TX_ER after a core reset in mid-frame");
    void'(cut_without_error(first_at - 20 * US, "a TX FIFO underrun"));

    // Error bytes carry TXD 8'h00 and pad the frame to 64 bytes after the SFD
    early = 0;
    foreach (wire_frames[i]) begin
      wire_frame frame = wire_frames[i];
      if (frame.start < first_at - 20 * US || frame.first_error < 0) continue;
      if (frame.error_data) fail($sformatf("port %0d: an error byte of the underrun carries TXD other than 00", frame.port));
      if (frame.first_error < 8 + 64) begin
        early++;
        if (frame.bytes != 8 + 64)
          fail($sformatf("port %0d: frame cut at byte %0d ends after %0d bytes, not 64 after the SFD", frame.port,
                         frame.first_error, frame.bytes));
      end else if (frame.error_bytes < 1) begin
        fail($sformatf("port %0d: underrun frame without an error byte", frame.port));
      end
    end
    if (early == 0) fail("the early core reset cut no frame within its first 64 bytes after the SFD");
    for (int p = 0; p < 4; p++) list_counter("TX_UNDERRUNS", p, 16'h2002 + 16'h40 * p);
    read_listed_counters();
    if (tb_counter_total("TX_UNDERRUNS") != found)
      fail($sformatf("TX_UNDERRUNS total %0d for %0d frames sent with TX_ER", tb_counter_total("TX_UNDERRUNS"), found));
    downstream_mix(1, 60, 600);
    account(1500);
  endtask

  // GTX RESET MID-FRAME
  // A frame on the wire when gtx enters reset must end with one error byte,
  // so the PHY cannot pass its head on as a good frame.
  task automatic test_gtx_reset_txer();
    longint reset_at, reset_end;
    int port, found, cut;
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_underruns", 0);
    wire_watch = 1'b1;
    for (int p = 0; p < 4; p++) tb_dn_add(8 * p + 5, 4, 1900, 1996);
    wait_mid_frame(400, 600, port);
    reset_at = now();
    say($sformatf("gtx reset with port %0d at byte %0d of a frame", port, wire_current[port < 0 ? 0 : port].bytes));
    spi_write(16'h0006, 1 << GTX);
    wait_us(10);
    spi_write(16'h0006, 0);
    wait_domain_reset(GTX, 1'b0);
    reset_end = now();
    tb_excuse(DOWNSTREAM, 4'hF, reset_at - 60 * US, reset_end + 20 * US, 64, "gtx reset: port TX FIFOs restart");
    wait_us(20);
    found = check_error_frames(reset_at - 20 * US, "a gtx reset");
    if (found == 0) fail("no frame on the wire carried TX_ER after a gtx reset in mid-frame");
    cut = cut_without_error(reset_at - 20 * US, "the gtx reset");
    // The output register sends the one byte that was due as an error byte
    foreach (wire_frames[i])
      if (wire_frames[i].start >= reset_at - 20 * US && wire_frames[i].first_error >= 0 && wire_frames[i].error_bytes != 1)
        fail($sformatf("port %0d: frame cut by the gtx reset ends with %0d error bytes, not one", wire_frames[i].port,
                       wire_frames[i].error_bytes));
    downstream_mix(1, 60, 600);
    account(1500);
  endtask

  `TEST_PROCESS(run_tx_underrun, "test_tx_underrun", test_tx_underrun())
  `TEST_PROCESS(run_gtx_reset_txer, "test_gtx_reset_txer", test_gtx_reset_txer())

  // PREAMBLE AND SFD
  // Carriers that go wrong before the SFD, and good frames with a short
  // preamble, on every port

  import "DPI-C" function void tb_up_add_short_preamble(input int port, input int count, input int min_length,
                                                        input int max_length);

  localparam int BAD_PREAMBLE = 5, NO_SFD = 6, PREAMBLE_SYMBOL = 7;

  task automatic test_mac_preamble();
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 4; port++)
      for (int k = 0; k < 2; k++) begin
        tb_up_add(port, 2, 60, 300, GOOD, -1);
        tb_up_add(port, 1, 60, 300, BAD_PREAMBLE, -1);
        tb_up_add_short_preamble(port, 1, 60, 300);
        tb_up_add(port, 1, 60, 300, NO_SFD, -1);
        tb_up_add(port, 1, 60, 300, GOOD, -1);
        tb_up_add(port, 1, 60, 300, PREAMBLE_SYMBOL, -1);
        tb_up_add(port, 1, 60, 300, k == 0 ? BAD_PREAMBLE : NO_SFD, -1);
        tb_up_add_short_preamble(port, 1, 60, 300);
        tb_up_add(port, 1, 60, 300, BAD_FCS, -1);
      end
    downstream_mix(1, 60, 300);
    account(1000);
    for (int port = 0; port < 4; port++) begin
      count("RX_PREAMBLE_ERRORS", port, 16'h3007 + 16'h1000 * port);
      count("RX_SFD_MISSING", port, 16'h3008 + 16'h1000 * port);
    end
  endtask

  `TEST_PROCESS(run_mac_preamble, "test_mac_preamble", test_mac_preamble())

  // POOL SIZE
  // A host write of POOL_SIZE below the pages in use. Two channels held off by
  // their far ends build a backlog of long frames, which must stop at the new
  // pool size and lose whole packets counted in CHANNEL_DROPS. The old size
  // then lets the held backlog go out.
  task automatic test_pool_size();
    int held_a = 8 * 0 + 6, held_b = 8 * 3 + 1;
    int pool = 96;
    int value, lowest;
    longint start;

    for (int k = 0; k < 10; k++) begin
      tb_up_add_priority(0, held_a % 8, 1200, 1996);
      tb_up_add_priority(3, held_b % 8, 1200, 1996);
    end
    upstream_mix(6, 60, 400);
    tb_tm_set_xoff(0, held_a, 1, now());
    tb_tm_set_xoff(1, held_b, 1, now());
    wait_us(10);
    reg_read(16'h1161, value);
    say($sformatf("POOL_FREE %0d before the write", value[10:0]));
    reg_write_checked(16'h1160, pool);
    reg_read(16'h1162, value);

    // Pages in use never pass the new size
    lowest = 1280;
    start = now();
    while (now() - start < 150 * US) begin
      reg_read(16'h1162, value);
      if (value[10:0] < lowest) lowest = value[10:0];
    end
    say($sformatf("lowest POOL_FREE %0d with POOL_SIZE %0d", lowest, pool));
    if (1280 - lowest > pool) fail($sformatf("%0d pages in use with POOL_SIZE %0d", 1280 - lowest, pool));
    reg_read(16'h1140 + held_a, value);
    if (value[10:0] == 0) fail("the held channel of port 0 holds no page");
    begin
      int used;
      reg_read(16'h1140 + held_b, used);
      if (value[10:0] + used[10:0] > pool)
        fail($sformatf("held channels hold %0d and %0d pages with POOL_SIZE %0d", value[10:0], used[10:0], pool));
    end

    spi_write(16'h1160, 1280);
    tb_tm_set_xoff(0, held_a, 0, now());
    tb_tm_set_xoff(1, held_b, 0, now());
    upstream_mix(4, 60, 600);
    account(2000);
    if (tb_counter_value("CHANNEL_DROPS", held_a) + tb_counter_value("CHANNEL_DROPS", held_b) == 0)
      fail("no frame of the held channels met the pool size");
    reg_expect(16'h1160, 1280, 32'h7FF);
  endtask

  `TEST_PROCESS(run_pool_size, "test_pool_size", test_pool_size())

  // PLL STOPS
  // One PLL stops with its lock, as if its reference were lost, in mid-traffic
  // and returns. The domains it clocks are held in reset from the loss of
  // lock, accesses to them answer at once with the domain error status, and
  // the losses are those of a reset of the same domains. The gtx PLL also
  // makes mgmt_clk, so nothing can be read during its stop, and its loss of
  // lock resets mgmt and restarts every lane clock.
  task automatic pll_stop(input int domain, input bit stop);
    case (domain)
      CORE: dut.clocks.core_pll.test_stop = stop;
      GTX:  dut.clocks.mac_pll.test_stop = stop;
      TXA:  dut.clocks.txa_pll.test_stop = stop;
      TXB:  dut.clocks.txb_pll.test_stop = stop;
      default: fail($sformatf("no PLL of its own for %s", domain_name(domain)));
    endcase
  endtask

  task automatic test_pll_stop(input int domain);
    longint stop_at, stop_end;
    int value, found;
    int hold = 15;
    // A stopped transmit PLL also stops the forwarded clock, and the far-end
    // model then hears no XOFF for the plane's ports, so their TX FIFOs may
    // drop, counted, until the lanes run again
    tb_set_option("no_loss", domain == TXA || domain == TXB ? 0 : 1);
    upstream_mix(40, 60, 600);
    downstream_mix(6, 60, 900);
    wait_us(40);

    if (domain == GTX) begin
      for (int port = 0; port < 4; port++) list_counter("TX_UNDERRUNS", port, 16'h2002 + 16'h40 * port);
      read_listed_counters();
      wire_watch = 1'b1;
      for (int p = 0; p < 4; p++) tb_dn_add(8 * p + 5, 3, 1900, 1996);
      wait_mid_frame(400, 1200, found);
    end
    reg_read(DOMAIN_EVENTS, value);

    stop_at = now();
    case (domain)
      CORE: begin
        tb_set_option("exact_up", 0);
        tb_set_option("exact_dn", 0);
      end
      GTX: begin
        tb_excuse(CUT_FRAME, 4'hF, stop_at - 5 * US, stop_at + (hold + 80) * US, 4, "gtx PLL stop: frames cut on the wire");
        tb_set_option("exact_up", 0);
        tb_set_option("exact_dn", 0);
        tb_set_option("exact_underruns", 0);
        tb_set_option("lane_check_a", 0);
        tb_set_option("lane_check_b", 0);
      end
      default: tb_set_option("exact_up", 0);
    endcase
    say($sformatf("%s PLL stops", domain_name(domain)));
    pll_stop(domain, 1'b1);
    if (domain == CORE) tb_tables_reset(now());

    if (domain == GTX) begin
      #(longint'(hold) * US);
    end else begin
      wait_domain_reset(domain, 1'b1);
      wait_us(2);
      reg_read(16'h0004, value);
      if (!value[domain]) fail($sformatf("DOMAIN_CLOCK_ABSENT %08x while the %s PLL is stopped", value, domain_name(domain)));
      access_during_reset(domain);
      wait_us(hold);
    end
    pll_stop(domain, 1'b0);
    wait_domain_reset(domain, 1'b0);
    if (domain == GTX) wait_domain_reset(MGMT, 1'b0);
    stop_end = now();

    // The domain's clock monitor declares the clock present only after four
    // good windows, and the register port answers 82 until then. The limit is
    // five windows from the clock's return and one register read.
    if (domain != GTX) begin
      value = 1 << domain;
      while (value[domain] && now() - stop_end < 80 * US) reg_read(16'h0004, value);
      if (value[domain]) fail($sformatf("%s clock still absent 80 us after its PLL returned", domain_name(domain)));
      tb_measure($sformatf("%s domain reset end to its clock present (register poll)", domain_name(domain)),
                 real'(now() - stop_end) / 1.0e6, 58.6, "us");
    end
    say($sformatf("%s PLL stopped from %0.1f us, its domain out of reset at %0.1f us", domain_name(domain),
                  real'(stop_at) / 1.0e6, real'(stop_end) / 1.0e6));

    case (domain)
      CORE: begin
        tb_excuse(UPSTREAM, 4'hF, 0, stop_end + 60 * US, 1000, "core PLL stop: queues and packets in the core");
        tb_excuse(DOWNSTREAM, 4'hF, stop_at - 30 * US, stop_end + 60 * US, 200, "core PLL stop: packets in flight");
        reg_expect(16'h1000, 4'b1100, 32'hF);
        reg_expect(16'h1100, 704, 32'h7FF);
        program_tables(2);
      end
      GTX: begin
        tb_excuse(UPSTREAM, 4'hF, stop_at - 60 * US, stop_end + 200 * US, 1000, "gtx PLL stop: every lane clock restarts");
        tb_excuse(DOWNSTREAM, 4'hF, stop_at - 60 * US, stop_end + 200 * US, 1000, "gtx PLL stop: every lane clock restarts");
        wait_aligned(0);
        wait_aligned(1);
        wait_us(20);
        found = check_error_frames(stop_at - 20 * US, "the gtx PLL stop");
        if (found == 0) fail("no frame on the wire carried TX_ER after the gtx PLL stopped in mid-frame");
        void'(cut_without_error(stop_at - 20 * US, "the gtx PLL stop"));
        reg_expect(16'h0008, 0, 32'hF);
        reg_read(16'h1005, value);
        if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after the gtx PLL stop", value));
      end
      default: begin
        tb_excuse(UPSTREAM, domain == TXA ? 4'b0011 : 4'b1100, stop_at - 20 * US, stop_end + 120 * US, 400,
                  "tx PLL stop: far end relocks");
        wait_us(120);
        reg_read(16'h1005, value);
        if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after the %s PLL stop", value, domain_name(domain)));
      end
    endcase
    if (domain != GTX) begin
      reg_read(DOMAIN_EVENTS, value);
      if (!value[domain]) fail($sformatf("DOMAIN_EVENTS %08x after the %s PLL stop", value, domain_name(domain)));
    end
    reg_read(16'h0004, value);
    if (value[domain]) fail($sformatf("DOMAIN_CLOCK_ABSENT %08x after the %s PLL returned", value, domain_name(domain)));

    upstream_mix(6, 60, 600);
    downstream_mix(2, 60, 900);
    account(2000);
  endtask

  initial begin : run_pll_stop
    int domain;
    @(test_start);
    domain = -1;
    for (int d = CORE; d <= TXB; d++)
      if ((d == CORE || d == GTX || d == TXA || d == TXB) && test == {"test_pll_stop_", domain_name(d)}) domain = d;
    if (domain >= 0) begin
      test_claimed++;
      test_pll_stop(domain);
      finish_test();
    end
  end

  // MOVE BLOCKED BY CHAINED PACKETS
  // The far end of plane A ignores the XOFF of a move and sends short packets
  // of port 2's channel one after another, never leaving the skid time free,
  // so the downstream step of a move to plane B cannot end and the move is
  // abandoned after 1 ms. Every packet still arrives. Once the far end stops,
  // the same move completes.
  task automatic test_move_chained();
    int port = 1;
    int channel = 8 * port + 4;
    longint command_at, ended_at, last_running;
    int value, status, sent;

    tb_set_option("no_loss", 1);
    upstream_mix(4, 60, 400);
    downstream_mix(1, 60, 400);
    wait_us(20);
    irq_clear_all();
    tb_tm_ignore_xoff(0, 1 << channel);

    spi_write(MOVE_COMMAND, (1 << port) | (1 << (4 + port)));
    command_at = now();
    status = 0;
    ended_at = 0;
    last_running = 0;
    sent = 0;
    // 100-byte packets every 1.2 us are 0.8 Gb/s on the port, so its FIFO
    // never fills, and the link is idle for less than the skid time between them
    fork
      while (now() - command_at < 1100 * US && ended_at == 0) begin
        if (tb_dn_direct(0, channel, 100, now()) >= 0) sent++;
        #(1200000);
      end
      while (now() - command_at < 1100 * US && ended_at == 0) begin
        if (now() - command_at < 950 * US) wait_us(50);
        reg_read(MOVE_COMMAND, value);
        if (value[port]) last_running = now();
        else ended_at = now();
        reg_read(MOVE_STATUS, value);
        status |= value;
      end
    join
    say($sformatf("%0d packets chained on channel %0d during the move", sent, channel));
    reg_read(MOVE_STATUS, value);
    status |= value;
    if (ended_at == 0) fail("the move of port 1 was still running 1.1 ms after its command");
    else begin
      tb_measure("move command to its abandon under chained packets (register poll)",
                 real'(ended_at - command_at) / 1.0e6, 1016.0, "us");
      if (last_running - command_at < 990 * US)
        fail($sformatf("the move ended %0.1f us after its command, before the 1 ms move time-out",
                       real'(last_running - command_at) / 1.0e6));
    end
    if (status[15:0] != (1 << (8 + port)))
      fail($sformatf("MOVE_STATUS %04x under chained packets, expected only port %0d abandoned", status[15:0], port));
    reg_read(16'h1000, value);
    if (value[port]) fail($sformatf("PORT_PLANE %08x: port %0d left plane A after an abandoned move", value, port));
    irq_take(4'b1000, 4'b1000, "an abandoned move");

    tb_tm_ignore_xoff(0, 0);
    wait_us(20);
    move_port(port, 1);
    downstream_mix(1, 60, 400);
    account(2000);
  endtask

  `TEST_PROCESS(run_move_chained, "test_move_chained", test_move_chained())

  // RETURN AFTER A FAR-END LINK DOWN
  // Plane A fails because its far end reports its receive link down. Once the
  // lane is back and the far end reports the link up, plane A returns to
  // service no sooner than 256 us later, and a commanded move brings ports 0
  // and 1 back to it without loss.
  task automatic test_far_link_return();
    longint cut_at, back_at, up_at, in_service_at;
    int value;

    upstream_mix(8, 60, 800);
    downstream_mix(2, 60, 800);
    wait_us(20);
    tb_set_option("exact_up", 0);
    tb_set_option("exact_dn", 0);
    tb_set_option("lane_check_a", 0);
    cut_at = now();
    force pa_tx_lane[3] = 1'b0;
    while (dut.port_plane != 4'b1111 && now() - cut_at < 1000 * US) @(posedge dut.mgmt_clk);
    if (dut.port_plane != 4'b1111) fail("ports did not move to plane B within 1 ms of the far end's receive loss");
    tb_excuse(UPSTREAM, 4'b0011, cut_at - 60 * US, now() + 5 * US, 1000, "plane A's far end receives nothing");
    tb_excuse(DOWNSTREAM, 4'b0011, cut_at - 10 * US, now() + 10 * US, 200, "failover of plane A");
    wait_us(20);

    back_at = now();
    release pa_tx_lane[3];
    up_at = 0;
    in_service_at = 0;
    while (in_service_at == 0 && now() - back_at < 1500 * US) begin
      reg_read(16'h1003, value);
      if (up_at == 0 && value[6]) up_at = now();
      if (value[10]) in_service_at = now();
    end
    if (up_at == 0) fail("plane A's far end never reported its receive link up again");
    if (in_service_at == 0) fail("plane A did not return to service within 1.5 ms of the lane's return");
    else begin
      // 256 us, and two register polls of 7.4 us
      tb_measure("far-end link up to plane A in service (register poll)", real'(in_service_at - up_at) / 1.0e6, 270.8,
                 "us");
      if (in_service_at - up_at < 250 * US)
        fail($sformatf("plane A back in service %0.1f us after its far end reported the link up, before 256 us",
                       real'(in_service_at - up_at) / 1.0e6));
    end
    reg_read(16'h1000, value);
    if (value[3:0] != 4'b1111) fail($sformatf("PORT_PLANE %08x: a port moved back to plane A without a command", value));

    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 600);
    wait_us(20);
    move_port(0, 0);
    move_port(1, 0);
    reg_expect(16'h1000, 4'b1100, 32'hF);
    upstream_mix(4, 60, 600);
    downstream_mix(2, 60, 600);
    account(2000);
  endtask

  `TEST_PROCESS(run_far_link_return, "test_far_link_return", test_far_link_return())
