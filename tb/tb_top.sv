`timescale 1ps/1ps

module tb_top #(
  parameter RETRANSMIT   = 0,
  parameter REPLAY_WORDS = 1024,
  parameter WINDOW_WORDS = (REPLAY_WORDS > 1024) ? 1127 : REPLAY_WORDS
);

  // C INTERFACE (tb/harness.cpp)
  import "DPI-C" function void tb_init(input int seed, input string name);
  import "DPI-C" function int tb_random(input int range);
  import "DPI-C" function void tb_set_option(input string name, input int value);
  import "DPI-C" function void tb_plant_fault(input string name);
  import "DPI-C" function void tb_error(input string message);
  import "DPI-C" function void tb_note(input string message);
  import "DPI-C" function void tb_time(input longint now);
  import "DPI-C" function void tb_measure(input string name, input real value, input real limit, input string unit);
  import "DPI-C" function void tb_tables_plan(input int dscp_entries);
  import "DPI-C" function int tb_plan_count();
  import "DPI-C" function int tb_plan_address(input int index);
  import "DPI-C" function int tb_plan_data(input int index);
  import "DPI-C" function void tb_table_written(input int address, input int value, input longint now);
  import "DPI-C" function void tb_tables_reset(input longint now);
  import "DPI-C" function int tb_table_expected(input int address);
  import "DPI-C" function void tb_up_add(input int port, input int count, input int min_length, input int max_length,
                                         input int error_kind, input int kind);
  import "DPI-C" function void tb_up_add_priority(input int port, input int level, input int min_length,
                                                  input int max_length);
  import "DPI-C" function void tb_phy_ignore(input int port, input int ignore);
  import "DPI-C" function int tb_phy_queued(input int port);
  import "DPI-C" function int tb_phy_rx_byte(input int port, input longint now);
  import "DPI-C" function void tb_phy_tx_byte(input int port, input int enable, input int error_flag, input int data,
                                              input longint now);
  import "DPI-C" function int tb_tm_tx(input int plane);
  import "DPI-C" function void tb_tm_rx(input int plane, input int bits, input longint now);
  import "DPI-C" function void tb_cdc_read(input int plane, input longint now);
  import "DPI-C" function void tb_tm_set_xoff(input int plane, input int channel, input int xoff, input longint now);
  import "DPI-C" function int tb_xoff_late_starts(input int plane, input int channel, input longint after);
  import "DPI-C" function longint tb_xoff_stop_latency(input int plane, input int channel);
  import "DPI-C" function longint tb_bursts(input int plane, input int channel);
  import "DPI-C" function void tb_tm_open_rule(input int plane, input int obey);
  import "DPI-C" function void tb_tm_inject(input int plane, input int lane, input int kind);
  import "DPI-C" function longint tb_tm_injected(input int plane, input int lane, input int kind, input int word);
  import "DPI-C" function void tb_tm_lane_lost(input int plane, input int lane, input int lost);
  import "DPI-C" function void tb_tm_error_burst(input int plane, input int lane, input int bits);
  import "DPI-C" function void tb_tm_skew(input int plane, input int lane, input int bits);
  import "DPI-C" function int tb_tm_aligned(input int plane);
  import "DPI-C" function int tb_tm_far_link(input int plane);
  import "DPI-C" function void tb_dn_add(input int channel, input int count, input int min_length, input int max_length);
  import "DPI-C" function int tb_dn_direct(input int plane, input int channel, input int length, input longint now);
  import "DPI-C" function void tb_feeder_limit(input int limit);
  import "DPI-C" function void tb_feeder_hold(input int port, input int hold);
  import "DPI-C" function void tb_port_plane(input int planes, input longint now);
  import "DPI-C" function longint tb_plane_change_after(input longint since);
  import "DPI-C" function void tb_link_reset(input longint now);
  import "DPI-C" function void tb_link_aligned(input int plane, input int aligned, input longint now);
  import "DPI-C" function void tb_link_word(input int plane, input int control, input longint payload, input longint now);
  import "DPI-C" function void tb_port_xoff(input int port, input int xoff, input longint now);
  import "DPI-C" function void tb_dn_word(input int plane, input int port, input int sop, input int eop,
                                          input longint now);
  import "DPI-C" function int tb_interleaves();
  import "DPI-C" function real tb_skid_worst(input int port);
  import "DPI-C" function int tb_skid_episodes(input int port);
  import "DPI-C" function void tb_counter(input string name, input int index, input longint value);
  import "DPI-C" function longint tb_counter_total(input string name);
  import "DPI-C" function longint tb_counter_value(input string name, input int index);
  import "DPI-C" function void tb_excuse(input int direction, input int ports, input longint from, input longint to,
                                         input int limit, input string reason);
  import "DPI-C" function int tb_outstanding(input int direction);
  import "DPI-C" function int tb_undelivered(input int direction);
  import "DPI-C" function int tb_dn_expected_drops();
  import "DPI-C" function int tb_lost_channels();
  import "DPI-C" function longint tb_phy_frames(input int port);
  import "DPI-C" function int tb_finish();
  import "DPI-C" function int tb_errors();

  localparam int UPSTREAM = 0, DOWNSTREAM = 1, CUT_FRAME = 2;
  localparam int GOOD = 0, BAD_FCS = 1, RUNT = 2, GIANT = 3, SYMBOL_ERROR = 4;
  localparam int MGMT = 0, CORE = 1, GTX = 2, RXC0 = 3, TXA = 7, TXB = 8, RXA = 9, RXB = 10;
  localparam longint US = 64'd1000000;
  localparam int UI_PS = 1667;

  localparam bit [7:0] STATUS_OK = 8'h80, STATUS_DOMAIN = 8'h82, STATUS_COPY = 8'h84;

  // PINS
  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [3:0]  rgmii_rxc = 4'b0;
  logic [3:0]  rgmii_rx_ctl = 4'b0;
  logic [15:0] rgmii_rxd = 16'h0;
  wire  [3:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire         mdc, mdio, phy_reset_n;
  wire  [7:0]  pa_tx_lane, pb_tx_lane;
  wire         pa_tx_clk, pb_tx_clk;
  logic [7:0]  rx_lane [2];
  logic [1:0]  rx_forwarded = 2'b00;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire         spi_miso, irq_n;

  pullup (mdio);
  pullup (irq_n);

  linecard_top #(.RETRANSMIT(RETRANSMIT), .REPLAY_WORDS(REPLAY_WORDS), .WINDOW_WORDS(WINDOW_WORDS)) dut (
    .ref_clk(ref_clk), .reset_n(reset_n),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .pa_tx_lane(pa_tx_lane), .pa_tx_clk(pa_tx_clk), .pa_rx_lane(rx_lane[0]), .pa_rx_clk(rx_forwarded[0]),
    .pb_tx_lane(pb_tx_lane), .pb_tx_clk(pb_tx_clk), .pb_rx_lane(rx_lane[1]), .pb_rx_clk(rx_forwarded[1]),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_n)
  );

  // RUN CONTROL
  string test = "test_smoke";
  int    seed = 1;
  longint timeout_us = 4000;
  bit    started = 1'b0;

  // Backplane flight added each way between the lane pins and the far ends
  // (+flight_ns=N). A test whose name ends in _flight runs at the longer
  // backplane's 0.54 us unless the plusarg says otherwise.
  localparam int LONGER_BACKPLANE_NS = 540;
  int    flight_ns = 0;

  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic void fail(input string message);
    tb_time(now());
    tb_error(message);
  endfunction

  function automatic void say(input string message);
    tb_time(now());
    tb_note(message);
  endfunction

  // Clock drift in ppm: a fixed offset plus a slow sine
  function automatic real drift(input real offset, input real swing, input real period_us, input real phase);
    return offset + swing * $sin(6.2831853 * ($realtime / (period_us * 1.0e6) + phase));
  endfunction

  real ref_offset, ref_swing;
  real rxc_offset [4];
  real link_offset [2];

  // REFERENCE CLOCK, 25 MHz
  initial begin : reference_clock
    real edge_time;
    wait (started);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + 20000.0 * (1.0 + 1.0e-6 * drift(ref_offset, ref_swing, 300.0, 0.1));
      #(edge_time - $realtime);
      ref_clk = ~ref_clk;
    end
  end

  // PHY RECEIVE CLOCKS AND DATA
  // RXC is delayed inside the PHY, so data changes 2 ns before each RXC edge.
  logic [3:0] rxc_run = 4'hF;

  for (genvar port = 0; port < 4; port++) begin : phy_in
    // One process makes the clock and the data, byte by byte
    initial begin : drive
      real edge_time;
      real half;
      int  code;
      wait (started);
      #(1000 * (port + 1));
      edge_time = $realtime;
      forever begin
        half = 4000.0 * (1.0 + 1.0e-6 * drift(rxc_offset[port], 10.0, 170.0 + 40.0 * port, 0.3 * port));
        if (!rxc_run[port]) begin
          rgmii_rxc[port] = 1'b0;
          wait (rxc_run[port]);
          edge_time = $realtime;
        end
        code = tb_phy_rx_byte(port, now());
        rgmii_rxd[4*port +: 4] = code[3:0];
        rgmii_rx_ctl[port] = code[9];
        edge_time = edge_time + half;
        #(edge_time - $realtime);
        rgmii_rxc[port] = 1'b1;
        #2000;
        rgmii_rxd[4*port +: 4] = code[7:4];
        rgmii_rx_ctl[port] = code[9] ^ code[8];
        edge_time = edge_time + half;
        #(edge_time - $realtime);
        rgmii_rxc[port] = 1'b0;
        #2000;
      end
    end
  end

  // PHY TRANSMIT MONITORS
  // TXC is edge-aligned and the PHY adds the delay, so sample 2 ns after each edge.
  for (genvar port = 0; port < 4; port++) begin : phy_out
    always @(posedge rgmii_txc[port]) begin
      logic [3:0] low_nibble;
      logic       enable;
      #2000;
      low_nibble = rgmii_txd[4*port +: 4];
      enable = rgmii_tx_ctl[port];
      #4000;
      tb_phy_tx_byte(port, int'(enable), int'(enable ^ rgmii_tx_ctl[port]), int'({rgmii_txd[4*port +: 4], low_nibble}),
                     now());
    end
  end

  // TRAFFIC-MANAGER TRANSMIT LANES
  // Each far end has its own bit clock. The forwarded clock toggles on the bit
  // boundaries, and every lane follows at its own fixed sub-UI phase.
  logic [1:0] forwarded_run = 2'b11;
  int lane_phase [2][8];
  int lane_order [2][8];
  int lane_skew [2][8];

  for (genvar plane = 0; plane < 2; plane++) begin : link_in
    initial begin : drive
      real edge_time;
      int  bits;
      int  elapsed;
      int  lane;
      bit  value;
      rx_lane[plane] = 8'h00;
      wait (started);
      edge_time = $realtime;
      forever begin
        bits = tb_tm_tx(plane);
        for (int slot = 0; slot < 4; slot++) begin
          edge_time = edge_time + 1666.6667 * (1.0 + 1.0e-6 * drift(link_offset[plane], 15.0, 230.0, 0.5 * plane));
          #(edge_time - $realtime);
          if (forwarded_run[plane]) rx_forwarded[plane] = ~rx_forwarded[plane];
          else rx_forwarded[plane] = 1'b0;
          elapsed = 0;
          for (int k = 0; k < 8; k++) begin
            lane = lane_order[plane][k];
            value = bits[4*lane + 3 - slot] ^ eye_noise(plane, lane);
            if (rx_lane[plane][lane] == value) continue;
            if (lane_phase[plane][lane] > elapsed) begin
              #(lane_phase[plane][lane] - elapsed);
              elapsed = lane_phase[plane][lane];
            end
            rx_lane[plane][lane] = value;
          end
        end
      end
    end
  end

  // Gives the far end's lanes the skews of lane_skew (the lanes in mask only,
  // whose delay lines restart with zeros) and orders the lanes by phase
  function automatic void lanes_apply(input int plane, input bit [7:0] mask);
    int order [8];
    int swap;
    for (int lane = 0; lane < 8; lane++) begin
      order[lane] = lane;
      if (mask[lane]) tb_tm_skew(plane, lane, lane_skew[plane][lane]);
    end
    for (int i = 0; i < 8; i++)
      for (int j = i + 1; j < 8; j++)
        if (lane_phase[plane][order[j]] < lane_phase[plane][order[i]]) begin
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
    lane_order[plane] = order;
  endfunction

  // TRAFFIC-MANAGER RECEIVE LANES
  // Sampled at the bit centre, half a UI after each edge of the forwarded clock.
  wire [7:0] tx_lane [2];
  wire [1:0] tx_forwarded = {pb_tx_clk, pa_tx_clk};
  assign tx_lane[0] = pa_tx_lane;
  assign tx_lane[1] = pb_tx_lane;

  longint tx_clock_edges [2];

  for (genvar plane = 0; plane < 2; plane++) begin : link_out
    int slot = 0;
    int bits = 0;

    always @(posedge tx_forwarded[plane]) begin
      tx_clock_edges[plane]++;
      #(UI_PS / 2);
      for (int lane = 0; lane < 8; lane++) bits[4*lane + 3 - slot] = tx_lane[plane][lane];
      #(UI_PS);
      for (int lane = 0; lane < 8; lane++) bits[4*lane + 2 - slot] = tx_lane[plane][lane];
      slot = slot + 2;
      if (slot == 4) begin
        tb_tm_rx(plane, bits, now());
        slot = 0;
        bits = 0;
      end
    end
  end

  // DESIGN PROBES
  // Signals of linecard_top named in the design notes.
  logic [3:0] seen_plane = 4'b1100;
  logic [3:0] seen_xoff = 4'b0000;
  bit         link_reset_seen = 1'b0;
  logic [1:0] seen_aligned = 2'b00;

  // Low mark of the TX CDC FIFO and the link core's output buffer, below
  // which the framer writes an idle control word rather than wait
  localparam int TX_LOW_MARK = 22;
  int lane_words_a = 0;
  int lane_words_b = 0;

  always @(posedge dut.core_clk) begin
    if (dut.port_tx_xoff != seen_xoff) begin
      for (int port = 0; port < 4; port++)
        if (dut.port_tx_xoff[port] != seen_xoff[port]) tb_port_xoff(port, int'(dut.port_tx_xoff[port]), now());
      seen_xoff = dut.port_tx_xoff;
    end
    if (dut.core_rst) begin
      if (!link_reset_seen) begin
        tb_link_reset(now());
        link_reset_seen = 1'b1;
      end
    end else begin
      link_reset_seen = 1'b0;
      if ({dut.rxb_aligned, dut.rxa_aligned} != seen_aligned) begin
        if (dut.rxa_aligned != seen_aligned[0]) tb_link_aligned(0, int'(dut.rxa_aligned), now());
        if (dut.rxb_aligned != seen_aligned[1]) tb_link_aligned(1, int'(dut.rxb_aligned), now());
        seen_aligned = {dut.rxb_aligned, dut.rxa_aligned};
      end
      if (dut.port_plane != seen_plane) begin
        tb_port_plane(int'(dut.port_plane), now());
        seen_plane = dut.port_plane;
      end
      if (dut.txa_valid && dut.txa_ready) tb_link_word(0, int'(dut.txa_word[64]), longint'(dut.txa_word[63:0]), now());
      if (dut.txb_valid && dut.txb_ready) tb_link_word(1, int'(dut.txb_word[64]), longint'(dut.txb_word[63:0]), now());
      // The core may leave a FIFO with room without a word only while it
      // held the low mark's worth of words in the cycle before
      if (dut.txa_ready && !dut.txa_valid && lane_words_a < TX_LOW_MARK)
        fail($sformatf("plane A: tx_valid low while tx_ready is high, %0d words held", lane_words_a));
      if (dut.txb_ready && !dut.txb_valid && lane_words_b < TX_LOW_MARK)
        fail($sformatf("plane B: tx_valid low while tx_ready is high, %0d words held", lane_words_b));
      lane_words_a = int'(dut.txa_fill) + int'(dut.link_a.skid_count);
      lane_words_b = int'(dut.txb_fill) + int'(dut.link_b.skid_count);
      if (dut.dna_valid) tb_dn_word(0, int'(dut.dna_port), int'(dut.dna_sop), int'(dut.dna_eop), now());
      if (dut.dnb_valid) tb_dn_word(1, int'(dut.dnb_port), int'(dut.dnb_sop), int'(dut.dnb_eop), now());
    end
  end

  // The core writes only while the FIFO holds fewer than 32 words, judged
  // from the synchronized read pointer, and the specification budgets 32
  // words and 0.46 us of residence.
  localparam int  CDC_LIMIT = 32;
  localparam real CDC_RESIDENCE_LIMIT = 460000.0;   // ps

  // TX CDC FIFO OCCUPANCY
  // Words written by the core less words taken by the lane side, counted on
  // the FIFO's own ports, and the time from each word's write to its read.
  bit     cdc_check = 1'b1;
  longint cdc_written [2];
  longint cdc_read [2];
  longint cdc_peak [2];
  real    cdc_write_time [2][$];
  real    cdc_residence_peak [2];

  task automatic cdc_count_write(int plane, bit reset, bit write);
    if (reset) begin
      cdc_written[plane] = cdc_read[plane];
      cdc_write_time[plane].delete();
    end else if (write) begin
      cdc_written[plane]++;
      cdc_write_time[plane].push_back($realtime);
    end
  endtask

  task automatic cdc_count_read(int plane, bit read);
    real residence;
    if (read) begin
      cdc_read[plane]++;
      tb_cdc_read(plane, now());
      if (cdc_write_time[plane].size() != 0) begin
        residence = $realtime - cdc_write_time[plane].pop_front();
        if (residence > cdc_residence_peak[plane]) begin
          cdc_residence_peak[plane] = residence;
          if (residence > CDC_RESIDENCE_LIMIT)
            fail($sformatf("plane %s TX CDC FIFO residence %0.1f ns", plane ? "B" : "A", residence / 1000.0));
        end
      end
    end
    if (cdc_written[plane] - cdc_read[plane] > cdc_peak[plane]) begin
      cdc_peak[plane] = cdc_written[plane] - cdc_read[plane];
      if (cdc_peak[plane] > CDC_LIMIT)
        fail($sformatf("plane %s TX CDC FIFO holds %0d words", plane ? "B" : "A", cdc_peak[plane]));
    end
  endtask

  initial begin : cdc_write_count
    wait (cdc_check);
    forever begin
      @(posedge dut.core_clk);
      cdc_count_write(0, dut.core_rst || dut.txa_rst, dut.tx_lanes_a.cdc.wr_en && !dut.tx_lanes_a.cdc.wr_full);
      cdc_count_write(1, dut.core_rst || dut.txb_rst, dut.tx_lanes_b.cdc.wr_en && !dut.tx_lanes_b.cdc.wr_full);
    end
  end

  initial begin : cdc_read_count_a
    wait (cdc_check);
    forever begin
      @(posedge dut.txa_clk);
      cdc_count_read(0, dut.tx_lanes_a.cdc.rd_en && !dut.tx_lanes_a.cdc.rd_empty);
    end
  end

  initial begin : cdc_read_count_b
    wait (cdc_check);
    forever begin
      @(posedge dut.txb_clk);
      cdc_count_read(1, dut.tx_lanes_b.cdc.rd_en && !dut.tx_lanes_b.cdc.rd_empty);
    end
  end

  // SPI HOST
  // Mode 0 at 10 MHz: the host changes MOSI while SCK is low and samples MISO
  // on the rising edge.
  localparam int SCK_HALF = 50000;
  int  spi_cycle = -1;
  real spi_last_rise = 0.0;
  bit  spi_hold_before_last = 1'b0;
  event spi_holding;
  event spi_resume;

  always @(spi_miso) begin
    if (!spi_cs_n && spi_cycle >= 0 && started) begin
      if ($realtime - spi_last_rise < 40000.0 || $realtime - spi_last_rise > 80000.0)
        fail($sformatf("spi: MISO changed %0.1f ns after the SCK rising edge", ($realtime - spi_last_rise) / 1000.0));
    end
  end

  // One process runs every frame, so the frame code exists once
  bit        spi_request_read;
  bit [15:0] spi_request_address;
  bit [31:0] spi_request_data;
  bit [7:0]  spi_reply_status;
  bit [31:0] spi_reply_data;
  event      spi_go;
  event      spi_done;

  initial begin : spi_host
    bit [71:0] out;
    bit [71:0] in;
    int cycles;
    forever begin
      @(spi_go);
      cycles = spi_request_read ? 72 : 56;
      out = spi_request_read ? {8'h0B, spi_request_address, 48'h0} : {8'h02, spi_request_address, spi_request_data, 16'h0};
      in = '0;
      spi_cycle = 0;
      spi_cs_n = 1'b0;
      #10000;
      for (int i = 0; i < cycles; i++) begin
        spi_mosi = out[71 - i];
        if (i == 23 && spi_hold_before_last) begin
          -> spi_holding;
          @(spi_resume);
        end
        #SCK_HALF;
        in[71 - i] = spi_miso;
        if (spi_request_read && i < 32 && spi_miso)
          fail($sformatf("spi: MISO high in cycle %0d of a read, before the status", i));
        spi_sck = 1'b1;
        spi_last_rise = $realtime;
        spi_cycle++;
        #SCK_HALF;
        spi_sck = 1'b0;
      end
      spi_mosi = 1'b0;
      #60000;
      spi_cs_n = 1'b1;
      spi_cycle = -1;
      #120000;
      spi_reply_status = spi_request_read ? in[39:32] : 8'h00;
      spi_reply_data = spi_request_read ? in[31:0] : 32'h0;
      -> spi_done;
    end
  end

  task automatic spi_frame(input bit read, input bit [15:0] address, input bit [31:0] data,
                           output bit [7:0] status, output bit [31:0] value);
    spi_request_read = read;
    spi_request_address = address;
    spi_request_data = data;
    -> spi_go;
    @(spi_done);
    status = spi_reply_status;
    value = spi_reply_data;
  endtask

  task automatic spi_read(input int address, output bit [7:0] status, output bit [31:0] value);
    spi_frame(1'b1, 16'(address), 32'h0, status, value);
  endtask

  task automatic spi_write(input int address, input int data);
    bit [7:0] status;
    bit [31:0] value;
    spi_frame(1'b0, 16'(address), 32'(data), status, value);
  endtask

  task automatic reg_read(input int address, output int value);
    bit [7:0] status;
    bit [31:0] data;
    spi_read(address, status, data);
    if (status != STATUS_OK) fail($sformatf("register %04x: read status %02x", address, status));
    value = int'(data);
  endtask

  task automatic reg_expect(input int address, input int expected, input int mask = -1);
    int value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %04x reads %08x, expected %08x (mask %08x)", address, value, expected, mask));
  endtask

  task automatic reg_write_checked(input int address, input int data);
    int status;
    spi_write(address, data);
    reg_read(16'h0009, status);
    if (status[7:0] != STATUS_OK) fail($sformatf("register %04x: write status %02x", address, status[7:0]));
  endtask

  task automatic count(input string name, input int index, input int address);
    int value;
    reg_read(address, value);
    tb_counter(name, index, longint'(unsigned'(value)));
  endtask

  // BRING-UP

  task automatic wait_us(input longint microseconds);
    #(microseconds * US);
  endtask

  // Waits on design signals poll the mgmt clock, which adds no trigger of
  // its own to the simulation
  task automatic wait_domain_reset(input int domain, input bit level);
    while (dut.dom_rst[domain] != level) @(posedge dut.mgmt_clk);
  endtask

  task automatic wait_port_xoff(input int port);
    while (!dut.port_tx_xoff[port]) @(posedge dut.mgmt_clk);
  endtask

  task automatic wait_aligned(input int plane);
    while (!(plane == 0 ? dut.rxa_aligned : dut.rxb_aligned)) @(posedge dut.mgmt_clk);
  endtask

  task automatic program_tables(input int dscp_entries);
    tb_tables_plan(dscp_entries);
    for (int i = 0; i < tb_plan_count(); i++) begin
      spi_write(tb_plan_address(i), tb_plan_data(i));
      tb_table_written(tb_plan_address(i), tb_plan_data(i), now());
    end
  endtask

  task automatic check_tables();
    for (int i = 0; i < tb_plan_count(); i++) begin
      int address = tb_plan_address(i);
      int mask = (address & 16'h7F) == 0 ? 32'hFFFFFF : (address & 16'h7F) == 2 ? 3 : 7;
      reg_expect(address, tb_table_expected(address), mask);
    end
  endtask

  task automatic wait_links(input longint limit_us);
    longint start = now();
    int status_a, status_b, lanes_a, lanes_b;
    bit up = 1'b0;
    while (!up) begin
      if (tb_tm_aligned(0) && tb_tm_aligned(1) && tb_tm_far_link(0) && tb_tm_far_link(1)) begin
        reg_read(16'h1400, status_a);
        reg_read(16'h1500, status_b);
        up = status_a[1:0] == 2'b11 && status_b[1:0] == 2'b11;
      end
      if (!up && now() - start > limit_us * US) begin
        reg_read(16'h9000, lanes_a);
        reg_read(16'hA000, lanes_b);
        fail($sformatf("links not up after %0d us: far ends aligned %0d %0d, LINK_STATUS %08x %08x, RX_LANE_STATUS %08x %08x",
                       limit_us, tb_tm_aligned(0), tb_tm_aligned(1), status_a, status_b,
                       lanes_a, lanes_b));
        for (int plane = 0; plane < 2; plane++)
          for (int lane = 0; lane < 8; lane++) begin
            int eye;
            reg_read((plane ? 16'hA008 : 16'h9008) + lane, eye);
            say($sformatf("plane %s lane %0d: skew %0d bits, phase %0d ps, EYE %08x (tap %0d, width %0d, passed %0d)", plane ? "B" : "A",
                          lane, lane_skew[plane][lane], lane_phase[plane][lane], eye, eye[6:0], eye[14:8], eye[15]));
          end
        break;
      end
      if (!up) wait_us(10);
    end
    if (up) say($sformatf("both links up %0.1f us after the wait began", real'(now() - start) / real'(US)));
  endtask

  task automatic bring_up(input int dscp_entries);
    bit [7:0] status;
    bit [31:0] value;
    int tries;
    reset_n = 1'b0;
    wait_us(2);
    reset_n = 1'b1;
    tries = 0;
    do begin
      wait_us(2);
      spi_read(16'h0000, status, value);
      tries++;
    end while (status != STATUS_OK && tries < 40);
    if (value != 32'h4C43_0001) fail($sformatf("DEVICE_ID reads %08x with status %02x", value, status));
    reg_expect(16'h0001, RETRANSMIT != 0 ? {16'(REPLAY_WORDS), 15'd0, 1'b1} : 0);
    tries = 0;
    do begin
      wait_us(2);
      spi_read(16'h0003, status, value);
      tries++;
    end while ((status != STATUS_OK || value[CORE] || value[GTX]) && tries < 40);
    if (value[CORE] || value[GTX]) fail($sformatf("DOMAIN_RESET still %08x after start-up", value));
    program_tables(dscp_entries);
    wait_links(400);
    count("CRC24_ERRORS_STARTUP", 0, 16'h1412);
    count("CRC24_ERRORS_STARTUP", 1, 16'h1512);
    count("PACKETS_ABORTED_STARTUP", 0, 16'h1416);
    count("PACKETS_ABORTED_STARTUP", 1, 16'h1516);
  endtask

  // TRAFFIC

  task automatic upstream_mix(input int per_port, input int min_length, input int max_length);
    for (int port = 0; port < 4; port++) begin
      for (int level = 0; level < 8; level++) tb_up_add_priority(port, level, min_length, max_length);
      tb_up_add(port, per_port, min_length, max_length, GOOD, -1);
    end
  endtask

  task automatic downstream_mix(input int per_channel, input int min_length, input int max_length);
    for (int channel = 0; channel < 32; channel++) tb_dn_add(channel, per_channel, min_length, max_length);
  endtask

  task automatic drain(input longint limit_us);
    longint start = now();
    int last_up, last_dn;
    longint last_change = now();
    last_up = -1;
    last_dn = -1;
    while (tb_outstanding(UPSTREAM) + tb_outstanding(DOWNSTREAM) > 0) begin
      if (tb_outstanding(UPSTREAM) != last_up || tb_outstanding(DOWNSTREAM) != last_dn) last_change = now();
      last_up = tb_outstanding(UPSTREAM);
      last_dn = tb_outstanding(DOWNSTREAM);
      if (now() - last_change > 50 * US || now() - start > limit_us * US) break;
      wait_us(5);
    end
    wait_us(10);
    say($sformatf("drained: %0d upstream and %0d downstream outstanding", tb_outstanding(UPSTREAM),
                  tb_outstanding(DOWNSTREAM)));
  endtask

  // COUNTERS
  // Counters clear on read, so every read is added to the harness totals.

  typedef struct {
    string name;
    int    index;
    int    address;
  } counter_entry;

  counter_entry counter_list[$];

  function automatic void list_counter(input string name, input int index, input int address);
    counter_entry entry;
    entry.name = name;
    entry.index = index;
    entry.address = address;
    counter_list.push_back(entry);
  endfunction

  function automatic void list_rx_counters(input int port);
    int base = 16'h3000 + 16'h1000 * port;
    list_counter("RX_FRAMES", port, base + 0);
    list_counter("RX_FCS_ERRORS", port, base + 2);
    list_counter("RX_LENGTH_ERRORS", port, base + 3);
    list_counter("RX_OVERFLOW_DROPS", port, base + 4);
    list_counter("RX_SYMBOL_ERRORS", port, base + 5);
  endfunction

  // CHANNEL_DROPS is read for the channels given, normally those that a lost
  // frame may have been classified to
  function automatic void list_upstream_drops(input bit [31:0] channels);
    for (int port = 0; port < 4; port++) list_counter("RX_ABORTS", port, 16'h1603 + 16'h40 * port);
    for (int plane = 0; plane < 2; plane++) list_counter("PACKETS_TRUNCATED", plane, 16'h1419 + 16'h100 * plane);
    list_counter("FAILOVER_DROPS", 0, 16'h1009);
    for (int channel = 0; channel < 32; channel++)
      if (channels[channel]) list_counter("CHANNEL_DROPS", channel, 16'h1120 + channel);
  endfunction

  function automatic void list_downstream_drops();
    for (int port = 0; port < 4; port++) begin
      list_counter("TX_FIFO_DROPS", port, 16'h1601 + 16'h40 * port);
      list_counter("TX_UNDERRUNS", port, 16'h2002 + 16'h40 * port);
    end
    for (int plane = 0; plane < 2; plane++) begin
      int base = 16'h1400 + 16'h100 * plane;
      list_counter("CRC24_ERRORS", plane, base + 16'h12);
      list_counter("OPEN_PACKET_DROPS", plane, base + 16'h14);
      list_counter("WRONG_PLANE_DROPS", plane, base + 16'h15);
      list_counter("PACKETS_ABORTED", plane, base + 16'h16);
      list_counter("LENGTH_DROPS", plane, base + 16'h18);
    end
  endfunction

  task automatic read_listed_counters();
    while (counter_list.size() > 0) begin
      counter_entry entry = counter_list.pop_front();
      count(entry.name, entry.index, entry.address);
    end
  endtask

  task automatic read_rx_counters(input int port);
    list_rx_counters(port);
    read_listed_counters();
  endtask

  // The receive counters are final once the PHYs have sent their last frame,
  // so they are read while the downstream traffic still drains. The drop
  // counters of a direction are read when it lost anything, or always when
  // the test asks for them.
  task automatic account(input longint limit_us, input bit all_counters = 1'b0);
    longint start = now();
    while (tb_phy_queued(0) + tb_phy_queued(1) + tb_phy_queued(2) + tb_phy_queued(3) > 0 &&
           now() - start < limit_us * US)
      wait_us(5);
    wait_us(5);
    for (int port = 0; port < 4; port++) list_rx_counters(port);
    read_listed_counters();
    drain(limit_us);
    if (all_counters || tb_undelivered(UPSTREAM) > 0)
      list_upstream_drops(all_counters ? 32'h0101_0101 | tb_lost_channels() : tb_lost_channels());
    if (all_counters || tb_undelivered(DOWNSTREAM) > 0 || tb_dn_expected_drops() > 0) list_downstream_drops();
    read_listed_counters();
  endtask

  task automatic finish_test();
    int errors;
    errors = tb_finish();
    $display("tb_top: %s %s (seed %0d, sim %0.1f us, %0d errors)", test, errors == 0 ? "PASS" : "FAIL", seed,
             $realtime / 1.0e6, errors);
    $finish;
  endtask

  // DOMAIN RESETS

  function automatic string domain_name(input int domain);
    case (domain)
      MGMT: return "mgmt";
      CORE: return "core";
      GTX: return "gtx";
      TXA: return "txa";
      TXB: return "txb";
      RXA: return "rxa";
      RXB: return "rxb";
      default: return $sformatf("rxc%0d", domain - RXC0);
    endcase
  endfunction

  // A register of each domain whose reset value differs from what the test
  // leaves in it before the reset
  function automatic int probe_address(input int domain);
    case (domain)
      MGMT: return 16'h0002;          // SCRATCH
      CORE: return 16'h1100;          // CHANNEL_LIMIT of channel 0
      GTX: return 16'h2000;           // TX_FRAMES of port 0
      TXA: return 16'h7001;           // SKIP_WORDS
      TXB: return 16'h8001;
      RXA: return 16'h9000;           // RX_LANE_STATUS
      RXB: return 16'hA000;
      default: return 16'h3000 + 16'h1000 * (domain - RXC0);  // RX_FRAMES
    endcase
  endfunction

  function automatic int probe_reset_value(input int domain);
    return domain == CORE ? 704 : 0;
  endfunction

  task automatic probe_plant(input int domain);
    case (domain)
      MGMT: spi_write(16'h0002, 32'h5A5A_0FF0);
      CORE: spi_write(16'h1100, 77);
      GTX: begin
        tb_dn_add(0, 1, 64, 64);
        wait_us(8);
      end
      RXA, RXB: wait_us(10);
      TXA, TXB: ;
      default: begin
        tb_up_add(domain - RXC0, 1, 64, 64, GOOD, 0);
        wait_us(6);
      end
    endcase
  endtask

  // An access to a domain while it is held in reset completes at once with the
  // domain error status and reads zero.
  task automatic access_during_reset(input int domain);
    bit [7:0] status;
    bit [31:0] value;
    spi_read(probe_address(domain), status, value);
    if (domain == MGMT) begin
      if (status != 8'h00 || value != 0)
        fail($sformatf("read during the mgmt reset returned status %02x data %08x, frames must be ignored", status, value));
    end else if (domain == RXA || domain == RXB) begin
      // A listed receive lane register answers from the mgmt copy
      if (status != STATUS_COPY)
        fail($sformatf("read of %s during its reset: status %02x data %08x, expected status 84",
                       domain_name(domain), status, value));
    end else if (status != STATUS_DOMAIN || value != 0) begin
      fail($sformatf("read of %s during its reset: status %02x data %08x, expected status 82 and data 0",
                     domain_name(domain), status, value));
    end
    if (domain != MGMT) begin
      spi_read(16'h0003, status, value);
      if (status != STATUS_OK || !value[domain])
        fail($sformatf("DOMAIN_RESET reads %08x (status %02x) while %s is held", value, status, domain_name(domain)));
    end
  endtask

  // Pins and levels that the specification fixes while a domain is in reset,
  // sampled every 100 ns over the hold
  task automatic check_held(input int domain, input longint hold_us);
    longint edges = tx_clock_edges[domain == TXB ? 1 : 0];
    for (longint t = 0; t < hold_us * 10; t++) begin
      #100000;
      if (t < 5) continue;
      case (domain)
        MGMT: begin
          if (!phy_reset_n) fail("phy_reset_n low during a reset of mgmt alone");
          if (mdc) fail("mdc not idle during the mgmt reset");
          if (!irq_n) fail("irq_n driven low during the mgmt reset");
          if (spi_miso) fail("spi_miso high during the mgmt reset");
        end
        GTX: begin
          if (rgmii_tx_ctl != 0) fail($sformatf("TX_CTL %b while gtx is in reset", rgmii_tx_ctl));
          if (dut.port_tx_xoff != 4'hF) fail($sformatf("port_tx_xoff %b while gtx is in reset", dut.port_tx_xoff));
        end
        TXA, TXB:
          if (tx_lane[domain == TXB ? 1 : 0] != 0) fail("transmit lanes not all zero while their domain is in reset");
        default: ;
      endcase
    end
    if ((domain == TXA || domain == TXB) && tx_clock_edges[domain == TXB ? 1 : 0] - edges < hold_us * 250)
      fail($sformatf("the forwarded clock gave %0d edges over a transmit lane reset of %0d us",
                     tx_clock_edges[domain == TXB ? 1 : 0] - edges, hold_us));
  endtask

  task automatic soft_reset(input int domain, input longint hold_us);
    if (domain == MGMT) begin
      force dut.mgmt_rst = 1'b1;
      wait_us(1);
      access_during_reset(domain);
      check_held(domain, hold_us);
      @(posedge dut.mgmt_clk);
      release dut.mgmt_rst;
    end else begin
      spi_write(16'h0006, 1 << domain);
      if (domain >= RXC0 && domain < RXC0 + 4) tb_phy_ignore(domain - RXC0, 1);
      if (domain == CORE) tb_tables_reset(now());
      access_during_reset(domain);
      check_held(domain, hold_us);
      spi_write(16'h0006, 0);
      wait_domain_reset(domain, 1'b0);
      if (domain >= RXC0 && domain < RXC0 + 4) tb_phy_ignore(domain - RXC0, 0);
    end
  endtask

  // The read's last address bit is held back until the domain leaves reset and
  // then sent a given number of mgmt_clk cycles later, so that the access lands
  // in the first cycles after the reset.
  task automatic first_cycle_access(input int domain, input int offset);
    bit [7:0] status;
    bit [31:0] value;
    int expected;
    probe_plant(domain);
    expected = probe_reset_value(domain);
    if (domain == MGMT) begin
      force dut.mgmt_rst = 1'b1;
      wait_us(1);
      @(posedge dut.mgmt_clk);
      release dut.mgmt_rst;
      wait_domain_reset(MGMT, 1'b0);
      repeat (offset) @(posedge dut.mgmt_clk);
      spi_read(probe_address(domain), status, value);
      if (offset >= 3 && (status != STATUS_OK || value != 0))
        fail($sformatf("mgmt: frame started %0d cycles after the reset: status %02x data %08x", offset, status, value));
      if (offset < 3 && !(status == 8'h00 && value == 0) && !(status == STATUS_OK && value == 0))
        fail($sformatf("mgmt: frame started %0d cycles after the reset: status %02x data %08x", offset, status, value));
      return;
    end
    force dut.soft_rst = 11'(1 << domain);
    wait_domain_reset(domain, 1'b1);
    wait_us(1);
    spi_hold_before_last = 1'b1;
    fork
      spi_read(probe_address(domain), status, value);
      begin
        @(spi_holding);
        @(posedge dut.mgmt_clk);
        release dut.soft_rst;
        repeat (offset) @(posedge dut.mgmt_clk);
        -> spi_resume;
      end
    join
    spi_hold_before_last = 1'b0;
    say($sformatf("%s: last address bit %0d mgmt_clk cycles after the soft reset level fell: status %02x data %08x",
                  domain_name(domain), offset, status, value));
    if (status == STATUS_DOMAIN) begin
      if (value != 0) fail($sformatf("%s: domain error status with data %08x", domain_name(domain), value));
    end else if (status == STATUS_COPY && (domain == RXA || domain == RXB)) begin
      ;
    end else if (status == STATUS_OK) begin
      // SKIP_WORDS counts the first stripe of skip words some 50 lane cycles
      // after the reset, so its reset value is required of early accesses only
      if (value != expected && !((domain == TXA || domain == TXB) && offset > 6))
        fail($sformatf("%s: first access after the reset reads %08x, reset value %08x", domain_name(domain), value,
                       expected));
    end else begin
      fail($sformatf("%s: first access after the reset ends with status %02x", domain_name(domain), status));
    end
    spi_read(probe_address(domain), status, value);
    if (status != STATUS_OK) fail($sformatf("%s: access after the first one ends with status %02x", domain_name(domain),
                                            status));
  endtask

  task automatic first_cycle_sweep(input int domain);
    int offsets [7] = '{0, 1, 2, 3, 4, 6, 10};
    for (int i = 0; i < 7; i++) first_cycle_access(domain, offsets[i]);
  endtask

  // TESTS

  task automatic test_smoke();
    int value;
    tb_set_option("no_loss", 1);
    reg_expect(16'h0002, 0);
    spi_write(16'h0002, 32'hC0DE_F00D);
    reg_expect(16'h0002, 32'hC0DE_F00D);
    reg_expect(16'h0009, STATUS_OK, 32'hFF);
    // TX_LANE_STATUS: meta-framing running, retransmit-capable bit in the upgrade image
    reg_expect(16'h7000, RETRANSMIT ? 3 : 1);
    reg_expect(16'h8000, RETRANSMIT ? 3 : 1);
    reg_expect(16'h1000, 4'b1100, 32'hF);
    for (int port = 0; port < 4; port++) reg_expect(16'h3006 + 16'h1000 * port, 32'hD, 32'hF);
    check_tables();
    upstream_mix(20, 60, 300);
    for (int port = 0; port < 4; port++) tb_up_add(port, 2, 1200, 1996, GOOD, -1);
    downstream_mix(3, 60, 400);
    for (int channel = 0; channel < 32; channel += 3) tb_dn_add(channel, 1, 1000, 1996);
    account(1500, 1'b1);
    for (int port = 0; port < 4; port++) begin
      int frames;
      reg_read(16'h2000 + 16'h40 * port, frames);
      if (longint'(frames) != tb_phy_frames(port))
        fail($sformatf("port %0d: TX_FRAMES %0d for %0d frames seen on the wire", port, frames, tb_phy_frames(port)));
    end
  endtask

  task automatic test_interleave_ports();
    tb_set_option("no_loss", 1);
    // Two channels of one priority on each port, so both planes interleave
    // bursts of their two ports round robin at full rate
    tb_feeder_limit(3);
    for (int port = 0; port < 4; port++) begin
      tb_dn_add(8 * port + 5, 6, 900, 1996);
      tb_dn_add(8 * port + 2, 6, 900, 1996);
      tb_dn_add(8 * port + 5, 4, 60, 200);
    end
    upstream_mix(4, 60, 200);
    account(2000);
    if (tb_interleaves() == 0) fail("no downstream burst of one port arrived while a packet of another was open");
    say($sformatf("%0d downstream bursts arrived while a packet of another port was open", tb_interleaves()));
  endtask

  task automatic test_open_packet_violation();
    int episodes = 3;
    for (int episode = 0; episode < episodes; episode++) begin
      int port = episode % 2;
      tb_tm_open_rule(0, 0);
      void'(tb_dn_direct(0, 8 * port + 1, 1996, now()));
      wait_us(1);
      void'(tb_dn_direct(0, 8 * port + 6, 300, now()));
      wait_us(6);
      tb_tm_open_rule(0, 1);
      wait_us(40);
    end
    downstream_mix(2, 60, 600);
    account(1000);
    if (tb_counter_total("OPEN_PACKET_DROPS") != episodes)
      fail($sformatf("OPEN_PACKET_DROPS = %0d for %0d violations", tb_counter_total("OPEN_PACKET_DROPS"), episodes));
    if (tb_counter_total("PACKETS_ABORTED") != episodes)
      fail($sformatf("PACKETS_ABORTED = %0d for %0d violations", tb_counter_total("PACKETS_ABORTED"), episodes));
  endtask

  task automatic check_tx_cdc_peak();
    int peak;
    int limit = CDC_LIMIT;
    reg_read(16'h7002, peak);
    say($sformatf("TX_CDC_PEAK A %0d", peak[5:0]));
    if (peak[5:0] > limit) fail($sformatf("plane A TX CDC FIFO peak %0d words, limit %0d", peak[5:0], limit));
    if (peak[5:0] == 0) fail("plane A TX CDC FIFO peak reads 0 under load");
    reg_read(16'h8002, peak);
    if (peak[5:0] > limit) fail($sformatf("plane B TX CDC FIFO peak %0d words, limit %0d", peak[5:0], limit));
    if (peak[5:0] == 0) fail("plane B TX CDC FIFO peak reads 0 under load");
  endtask

  task automatic test_tx_fifo_fill();
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 4; port++) begin
      tb_up_add(port, 8, 1797, 1797, GOOD, -1);
      tb_up_add(port, 6, 60, 1996, GOOD, -1);
    end
    tb_feeder_limit(4);
    for (int port = 0; port < 4; port++) begin
      tb_dn_add(8 * port + 3, 8, 1500, 1996);
      tb_dn_add(8 * port + 6, 4, 60, 1996);
    end
    // The core keeps the TX CDC FIFO from running dry, so no skip word may
    // take a payload position once the first reads have cleared SKIP_WORDS
    for (int i = 0; i < 3; i++) begin
      int skips;
      wait_us(40);
      check_tx_cdc_peak();
      for (int plane = 0; plane < 2; plane++) begin
        reg_read(plane ? 16'h8001 : 16'h7001, skips);
        say($sformatf("SKIP_WORDS %s %0d", plane ? "B" : "A", skips));
        if (i > 0 && skips != 0) fail($sformatf("plane %s sent %0d skip words under full load", plane ? "B" : "A", skips));
      end
    end
    account(2000);
    for (int plane = 0; plane < 2; plane++) begin
      tb_measure($sformatf("TX CDC FIFO occupancy, plane %s", plane ? "B" : "A"), real'(cdc_peak[plane]),
                 real'(CDC_LIMIT), "words");
      tb_measure($sformatf("TX CDC FIFO residence, plane %s", plane ? "B" : "A"), cdc_residence_peak[plane] / 1.0e6,
                 CDC_RESIDENCE_LIMIT / 1.0e6, "us");
    end
    for (int port = 0; port < 4; port++) begin
      if (tb_skid_episodes(port) == 0) fail($sformatf("port %0d never reached its XOFF threshold", port));
      else tb_measure($sformatf("downstream skid, port %0d", port), tb_skid_worst(port), 6.49, "us");
    end
    for (int port = 0; port < 4; port++) begin
      int peak;
      reg_read(16'h1602 + 16'h40 * port, peak);
      if (peak[11:0] > 1024) fail($sformatf("port %0d TX FIFO peak %0d words", port, peak[11:0]));
      count("TX_FIFO_DROPS", port, 16'h1601 + 16'h40 * port);
    end
    if (tb_counter_total("TX_FIFO_DROPS") != 0) fail("TX FIFO overflow under XOFF");
  endtask

  task automatic test_xoff();
    longint start;
    int value;
    int held_a = 1, held_b = 8 * 2 + 4;
    longint before_a [32];
    // A first XOFF builds a backlog on the held channels, so that their
    // bursts are in flight when the measured XOFF arrives. Plane A's held
    // channel has a page limit of 16, so its backlog also meets the limit and
    // loses frames, which CHANNEL_DROPS must count exactly.
    reg_write_checked(16'h1100 + held_a, 16);
    for (int k = 0; k < 12; k++) begin
      tb_up_add_priority(0, held_a % 8, 300, 1200);
      tb_up_add_priority(2, held_b % 8, 300, 1200);
    end
    upstream_mix(10, 60, 400);
    tb_tm_set_xoff(0, held_a, 1, now());
    tb_tm_set_xoff(1, held_b, 1, now());
    wait_us(30);
    tb_tm_set_xoff(0, held_a, 0, now());
    tb_tm_set_xoff(1, held_b, 0, now());
    wait_us(2);
    start = now();
    tb_tm_set_xoff(0, held_a, 1, now());
    tb_tm_set_xoff(1, held_b, 1, now());
    wait_us(8);
    for (int channel = 0; channel < 32; channel++) before_a[channel] = tb_bursts(channel < 16 ? 0 : 1, channel);
    reg_read(16'h1402, value);
    if (value[held_a]) fail("FAR_XON of plane A shows XON for a channel held off by the far end");
    reg_read(16'h1502, value);
    if (value[held_b]) fail("FAR_XON of plane B shows XON for a channel held off by the far end");
    wait_us(40);
    if (tb_xoff_late_starts(0, held_a, 6 * US) != 0 || tb_xoff_late_starts(1, held_b, 6 * US) != 0)
      fail("a burst of an XOFF channel started more than 6 us after the far end sent XOFF");
    begin
      longint others = 0;
      for (int channel = 0; channel < 32; channel++)
        if (channel != held_a && channel != held_b) others += tb_bursts(channel < 16 ? 0 : 1, channel) - before_a[channel];
      say($sformatf("%0d bursts of other channels while two were held off", others));
      if (others == 0) fail("no other channel sent a burst while two were held off");
      if (tb_bursts(0, held_a) != before_a[held_a]) fail("plane A kept sending the held channel");
      if (tb_bursts(1, held_b) != before_a[held_b]) fail("plane B kept sending the held channel");
    end
    if (tb_xoff_stop_latency(0, held_a) < 0 || tb_xoff_stop_latency(1, held_b) < 0)
      fail("a held channel had no burst in flight when the far end sent XOFF");
    // The skid time less the one-way path back, 6.49 us - 1.775 us
    tb_measure("far-end XOFF to the last burst start, plane A", real'(tb_xoff_stop_latency(0, held_a)) / 1.0e6, 4.71, "us");
    tb_measure("far-end XOFF to the last burst start, plane B", real'(tb_xoff_stop_latency(1, held_b)) / 1.0e6, 4.71, "us");
    reg_read(16'h1413, value);
    say($sformatf("XOFF_TIME of plane A: %0d core_clk cycles", value));
    if (value == 0) fail("XOFF_TIME of plane A stayed 0 while a channel with a whole packet was held");
    tb_tm_set_xoff(0, held_a, 0, now());
    tb_tm_set_xoff(1, held_b, 0, now());
    spi_write(16'h1100 + held_a, 704);

    // Downstream: one port far past its line rate
    tb_feeder_limit(4);
    tb_dn_add(8 * 1 + 2, 8, 1500, 1996);
    tb_dn_add(8 * 1 + 7, 4, 60, 1996);
    value = 0;
    for (int tries = 0; tries < 10 && value[11:0] < 464; tries++) reg_read(16'h1640, value);
    if (value[11:0] < 464) fail($sformatf("port 1 TX FIFO never reached 464 words (%0d)", value[11:0]));
    else if (!value[16]) fail($sformatf("port 1 TX FIFO at %0d words does not assert port_tx_xoff", value[11:0]));
    for (int tries = 0; tries < 10; tries++) begin
      int episodes = tb_skid_episodes(1);
      bit held = dut.port_tx_xoff[1];
      reg_read(16'h1403, value);
      if (held && dut.port_tx_xoff[1] && tb_skid_episodes(1) == episodes) begin
        if (value[15:8] != 0) fail($sformatf("NEAR_XON of plane A shows %02x for port 1 while its FIFO is full", value[15:8]));
        break;
      end
    end
    account(2000);
    reg_read(16'h1642, value);
    if (value[11:0] > 1024 || value[11:0] < 464) fail($sformatf("port 1 TX FIFO peak %0d words", value[11:0]));
    count("TX_FIFO_DROPS", 1, 16'h1641);
    if (tb_counter_total("TX_FIFO_DROPS") != 0) fail("TX FIFO overflow under XOFF");
    if (tb_counter_value("CHANNEL_DROPS", held_a) == 0) fail("no frame met the page limit of 16 on the held channel");
  endtask

  // QUEUE PAGE COUNTS PAST THEIR WRAP
  // A channel's pages taken and pages freed are running counts of 11 bits.
  // One channel per port takes 2,200 pages in 65-byte packets of two pages
  // each, and the far end holds it off from about its 2,000th page to its
  // 2,090th, so the channel still holds pages when its count of pages taken
  // wraps and its count of pages freed has not. Neither the page limit nor
  // the pool comes near, so no frame may be dropped.
  task automatic wait_phy_queued(input int frames, input longint limit_us);
    longint start = now();
    while (tb_phy_queued(0) > frames || tb_phy_queued(1) > frames || tb_phy_queued(2) > frames ||
           tb_phy_queued(3) > frames) begin
      if (now() - start > limit_us * US) begin
        fail($sformatf("the PHYs still hold more than %0d frames each after %0d us", frames, limit_us));
        return;
      end
      wait_us(1);
    end
  endtask

  task automatic test_queue_wrap();
    int channel [4];
    int frames = 1100;
    int value;
    tb_set_option("no_loss", 1);
    for (int port = 0; port < 4; port++) begin
      channel[port] = 8 * port + tb_random(8);
      for (int k = 0; k < frames; k++) tb_up_add_priority(port, channel[port] % 8, 65, 65);
    end
    say($sformatf("channels %0d %0d %0d %0d take 2 pages per frame", channel[0], channel[1], channel[2], channel[3]));
    wait_phy_queued(frames - 1000, 1000);
    for (int port = 0; port < 4; port++) tb_tm_set_xoff(port / 2, channel[port], 1, now());
    wait_phy_queued(frames - 1045, 100);
    reg_read(16'h1140 + channel[0], value);
    say($sformatf("channel %0d holds %0d pages under XOFF", channel[0], value[10:0]));
    if (value[10:0] < 20) fail($sformatf("channel %0d holds only %0d pages under XOFF", channel[0], value[10:0]));
    for (int port = 0; port < 4; port++) tb_tm_set_xoff(port / 2, channel[port], 0, now());
    account(2000);
    for (int port = 0; port < 4; port++) list_counter("CHANNEL_DROPS", channel[port], 16'h1120 + channel[port]);
    read_listed_counters();
    for (int port = 0; port < 4; port++)
      if (tb_counter_value("CHANNEL_DROPS", channel[port]) != 0)
        fail($sformatf("CHANNEL_DROPS of channel %0d is %0d", channel[port],
                       tb_counter_value("CHANNEL_DROPS", channel[port])));
    reg_read(16'h1161, value);
    if (value[10:0] != 1280) fail($sformatf("POOL_FREE %0d of 1,280 pages after the drain", value[10:0]));
  endtask

  task automatic inject_errors(input int plane, input int injections);
    for (int i = 0; i < injections; i++) begin
      int lane = 2 * (i % 4);
      tb_tm_inject(plane, lane, (i % 5 == 4) ? 1 : 0);
      wait_us(5);
    end
  endtask

  task automatic test_errors();
    longint lost_at;
    int value;
    for (int port = 0; port < 4; port++)
      for (int k = 0; k < 3; k++) begin
        tb_up_add(port, 3, 60, 400, GOOD, -1);
        tb_up_add(port, 1, 60, 400, BAD_FCS, -1);
        tb_up_add(port, 1, 60, 400, GOOD, -1);
        tb_up_add(port, 1, 0, 0, k == 1 ? GIANT : RUNT, -1);
        tb_up_add(port, 1, 60, 400, SYMBOL_ERROR, -1);
      end
    tb_set_option("exact_dn", 0);
    downstream_mix(2, 300, 1500);
    wait_us(10);
    fork
      inject_errors(0, 24);
      inject_errors(1, 24);
    join

    // A lost lane on plane B: its deframer loses alignment with long packets
    // of both its ports open, and must abort them
    for (int channel = 16; channel < 32; channel += 4) tb_dn_add(channel, 3, 1500, 1996);
    wait_us(6);
    count("PACKETS_ABORTED", 1, 16'h1516);
    lost_at = now();
    tb_excuse(DOWNSTREAM, 4'b1100, lost_at - 6 * US, lost_at + 200 * US, 64, "lost alignment of plane B");
    tb_tm_lane_lost(1, 3, 1);
    wait_us(4);
    tb_tm_lane_lost(1, 3, 0);
    wait_us(150);
    reg_read(16'h1516, value);
    tb_counter("PACKETS_ABORTED", 1, longint'(value));
    say($sformatf("PACKETS_ABORTED of plane B after its lost alignment: %0d", value));
    if (value == 0) fail("no open packet of plane B was aborted when its alignment was lost");
    reg_read(16'hA000, value);
    if (!value[16]) fail($sformatf("plane B not aligned 150 us after its lane came back (RX_LANE_STATUS %08x)", value));

    // Packets of bad length, once the links are clean again
    drain(500);
    for (int port = 0; port < 4; port++) begin
      tb_dn_add(8 * port + 1, 1, 59, 59);
      tb_dn_add(8 * port + 2, 1, 1997, 1997);
      tb_dn_add(8 * port + 3, 2, 60, 300);
    end
    account(1500);
    for (int plane = 0; plane < 2; plane++)
      for (int lane = 0; lane < 8; lane += 2) begin
        int base = plane ? 16'hA000 : 16'h9000;
        int crc32, header;
        longint injected;
        reg_read(base + 16'h18 + lane, crc32);
        reg_read(base + 16'h10 + lane, header);
        injected = tb_tm_injected(plane, lane, 0, -1) + tb_tm_injected(plane, lane, 1, -1);
        if (longint'(crc32 + header) != injected)
          fail($sformatf("plane %s lane %0d: CRC32_ERRORS %0d + SYNC_HEADER_ERRORS %0d for %0d injected bit errors",
                         plane ? "B" : "A", lane, crc32, header, injected));
      end
    reg_read(16'hA02B, value);
    if (value == 0) fail("WORD_LOCK_LOSSES of plane B lane 3 stayed 0 after the lane was lost");
    reg_read(16'hA001, value);
    if (value == 0) fail("ALIGN_LOSSES of plane B stayed 0 after a lane was lost");
    for (int plane = 0; plane < 2; plane++) begin
      longint payload = tb_tm_injected(plane, -1, 0, -1);
      longint framing = tb_tm_injected(plane, -1, 1, -1);
      longint crc24 = tb_counter_value("CRC24_ERRORS", plane);
      say($sformatf("plane %s: %0d payload and %0d framing bit errors injected, CRC24_ERRORS %0d", plane ? "B" : "A",
                    payload, framing, crc24));
      if (crc24 < payload || (plane == 0 && crc24 > payload + framing))
        fail($sformatf("plane %s: CRC24_ERRORS %0d for %0d payload and %0d framing bit errors in payload words",
                       plane ? "B" : "A", crc24, payload, framing));
    end
    if (tb_counter_total("PACKETS_ABORTED") == 0) fail("no open packet was aborted after the link errors");
  endtask

  task automatic test_reset(input int domain);
    longint reset_at, reset_end;
    int hold = (domain == TXA || domain == TXB) ? 20 : 15;
    tb_set_option("no_loss", 1);
    upstream_mix(40, 60, 600);
    downstream_mix(6, 60, 900);
    wait_us(40);

    // Counters in the domain are cleared by its reset, so read them first
    if (domain >= RXC0 && domain < RXC0 + 4) read_rx_counters(domain - RXC0);
    if (domain == GTX) begin
      for (int port = 0; port < 4; port++) list_counter("TX_UNDERRUNS", port, 16'h2002 + 16'h40 * port);
      read_listed_counters();
    end


    reset_at = now();
    case (domain)
      CORE: begin
        tb_set_option("exact_up", 0);
        tb_set_option("exact_dn", 0);
      end
      GTX: begin
        tb_excuse(CUT_FRAME, 4'hF, reset_at - 5 * US, reset_at + (hold + 80) * US, 4, "gtx reset: frames cut on the wire");
        tb_set_option("exact_dn", 0);
        tb_set_option("exact_underruns", 0);
      end
      TXA, TXB: tb_set_option("exact_up", 0);
      RXA, RXB: tb_set_option("exact_dn", 0);
      MGMT: ;
      default: begin
        tb_set_option("exact_up", 0);
        tb_set_option("exact_rx_ports", 4'hF & ~(1 << (domain - RXC0)));
      end
    endcase
    soft_reset(domain, hold);
    reset_end = now();

    // Losses the specification leaves uncounted, by the time a frame started
    // on the PHY (upstream) or left the traffic manager (downstream)
    case (domain)
      CORE: begin
        tb_excuse(UPSTREAM, 4'hF, 0, reset_end + 60 * US, 1000, "core reset: queues and packets in the core");
        tb_excuse(DOWNSTREAM, 4'hF, reset_at - 30 * US, reset_end + 60 * US, 200, "core reset: packets in flight");
      end
      GTX: tb_excuse(DOWNSTREAM, 4'hF, reset_at - 60 * US, reset_end + 20 * US, 64, "gtx reset: port TX FIFOs restart");
      TXA, TXB: tb_excuse(UPSTREAM, domain == TXA ? 4'b0011 : 4'b1100, reset_at - 20 * US, reset_end + 120 * US, 400,
                          "tx lane reset: far end relocks");
      RXA, RXB: tb_excuse(DOWNSTREAM, domain == RXA ? 4'b0011 : 4'b1100, reset_at - 8 * US, reset_end + 150 * US, 400,
                          "rx lane reset: relock");
      MGMT: ;
      default: tb_excuse(UPSTREAM, 1 << (domain - RXC0), reset_at - 40 * US, reset_end + 10 * US, 40,
                         "rxc reset: port RX FIFO restarts");
    endcase
    say($sformatf("%s held in reset from %0.1f to %0.1f us", domain_name(domain), real'(reset_at) / 1.0e6,
                  real'(reset_end) / 1.0e6));

    case (domain)
      CORE: begin
        reg_expect(16'h1000, 4'b1100, 32'hF);
        reg_expect(16'h1100, 704, 32'h7FF);
        program_tables(2);
      end
      RXA, RXB: begin
        longint relock;
        int value;
        wait_aligned(domain == RXA ? 0 : 1);
        relock = now() - reset_end;
        tb_measure("relock after the receive lane reset", real'(relock) / 1.0e6, 131.0, "us");
        reg_read(16'h1005, value);
        if (value != 0) fail($sformatf("FAILOVER_COUNT = %0d after a receive lane reset", value));
      end
      MGMT: begin
        reg_expect(16'h0002, 0);
        reg_expect(16'h0006, 0);
        reg_expect(16'h1000, 4'b1100, 32'hF);
      end
      default: ;
    endcase

    upstream_mix(6, 60, 600);
    downstream_mix(2, 60, 900);
    account(2000);
    first_cycle_sweep(domain);
  endtask

  task automatic test_clock_loss();
    longint stop_at, moved_at;
    int value;
    upstream_mix(30, 60, 800);
    downstream_mix(8, 60, 900);
    wait_us(50);
    stop_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, stop_at - 10 * US, stop_at + 1000 * US, 200, "plane A clock stopped");
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    forwarded_run[0] = 1'b0;
    moved_at = 0;
    for (int polls = 0; polls < 130 && moved_at == 0; polls++) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
    end
    if (moved_at == 0) fail("ports did not move to plane B within 1 ms of the clock stop");
    else begin
      tb_measure("clock stop to every port on plane B (register poll)", real'(moved_at - stop_at) / 1.0e6, 1000.0, "us");
      tb_measure("clock stop to the port_plane change", real'(tb_plane_change_after(stop_at) - stop_at) / 1.0e6, 1000.0,
                 "us");
    end
    reg_read(16'h1004, value);
    if (!value[0]) fail($sformatf("FAIL_CAUSE %08x does not show plane A's clock lost", value));
    reg_expect(16'h1005, 1);
    reg_read(16'h1007, value);
    if (value[0] != 1'b1 || value[8] != 1'b0 || value[19:16] != 4'b0011)
      fail($sformatf("LAST_FAILOVER_CAUSE %08x, expected clock lost on plane A moving ports 0 and 1", value));
    reg_read(16'h1003, value);
    if (!value[0] || value[10]) fail($sformatf("PLANE_STATUS %08x while plane A's clock is stopped", value));
    upstream_mix(4, 60, 800);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  // A lane of plane A is lost for longer than the alignment-lost threshold:
  // the plane fails on alignment and returns to service only after the
  // return threshold of good conditions
  task automatic test_lane_loss();
    longint lost_at, moved_at, aligned_at, returned_at;
    int value;
    upstream_mix(30, 60, 800);
    downstream_mix(8, 60, 900);
    wait_us(50);
    lost_at = now();
    tb_excuse(DOWNSTREAM, 4'b0011, lost_at - 10 * US, lost_at + 1000 * US, 200, "plane A lane lost");
    tb_set_option("exact_dn", 0);
    tb_set_option("exact_up", 0);
    tb_tm_lane_lost(0, 3, 1);
    moved_at = 0;
    for (int polls = 0; polls < 130 && moved_at == 0; polls++) begin
      reg_read(16'h1000, value);
      if (value[3:0] == 4'b1111) moved_at = now();
    end
    if (moved_at == 0) fail("ports did not move to plane B within 1 ms of the lane loss");
    else begin
      tb_measure("lane loss to every port on plane B (register poll)", real'(moved_at - lost_at) / 1.0e6, 1000.0, "us");
      if (moved_at - lost_at < 256 * US)
        fail($sformatf("ports moved %0.1f us after the lane loss, before the 256 us alignment-lost threshold",
                       real'(moved_at - lost_at) / 1.0e6));
    end
    reg_read(16'h1004, value);
    if (!value[1]) fail($sformatf("FAIL_CAUSE %08x does not show plane A's alignment lost", value));
    reg_expect(16'h1005, 1);

    // Return to service needs 256 us of good conditions after realignment
    tb_tm_lane_lost(0, 3, 0);
    aligned_at = 0;
    returned_at = 0;
    for (int polls = 0; polls < 200 && returned_at == 0; polls++) begin
      reg_read(16'h1003, value);
      if (aligned_at == 0 && value[4]) aligned_at = now();
      if (aligned_at != 0 && !value[0] && value[10]) returned_at = now();
      if (aligned_at != 0 && value[4] == 1'b0) aligned_at = 0;
    end
    if (aligned_at == 0) fail("plane A did not realign after its lane came back");
    else if (returned_at == 0) fail("plane A did not return to service within the polling time");
    else begin
      tb_measure("realignment to return to service", real'(returned_at - aligned_at) / 1.0e6, 400.0, "us");
      // One register poll of margin against the 256 us threshold
      if (returned_at - aligned_at < 240 * US)
        fail($sformatf("plane A returned to service %0.1f us after realigning, before the 256 us threshold",
                       real'(returned_at - aligned_at) / 1.0e6));
    end
    upstream_mix(4, 60, 800);
    downstream_mix(2, 60, 900);
    account(1500);
  endtask

  task automatic move_port(input int port, input int plane);
    int value;
    longint start = now();
    spi_write(16'h1001, (1 << port) | (plane << (4 + port)));
    forever begin
      reg_read(16'h1002, value);
      if (value[port]) break;
      if (value[4 + port] || value[8 + port] || value[12 + port]) begin
        fail($sformatf("move of port %0d to plane %s ended with MOVE_STATUS %08x", port, plane ? "B" : "A", value));
        break;
      end
      if (now() - start > 1200 * US) begin
        fail($sformatf("move of port %0d not complete after 1.2 ms", port));
        break;
      end
    end
    say($sformatf("port %0d moved to plane %s in %0.1f us", port, plane ? "B" : "A", real'(now() - start) / 1.0e6));
    reg_read(16'h1000, value);
    if (value[port] != plane[0]) fail($sformatf("PORT_PLANE %08x after the move of port %0d", value, port));
  endtask

  // Waits until port p's FIFO holds XOFF with a packet partly written, which
  // the far end has stopped halfway
  task automatic wait_halfway(input int port);
    int status;
    for (int tries = 0; tries < 40; tries++) begin
      while (!(dut.port_tx_xoff[port] && dut.port_tx_open[port])) @(posedge dut.mgmt_clk);
      reg_read(16'h1600 + 16'h40 * port, status);
      if (status[16] && status[17]) begin
        say($sformatf("port %0d: TX FIFO at %0d words under XOFF with a packet stopped halfway", port, status[11:0]));
        return;
      end
    end
    fail($sformatf("port %0d never showed XOFF with a packet partly written", port));
  endtask

  task automatic test_move_back();
    int port = 1;
    tb_set_option("no_loss", 1);
    tb_feeder_limit(1);
    upstream_mix(12, 60, 600);
    tb_dn_add(8 * port + 4, 6, 1996, 1996);
    downstream_mix(1, 60, 400);
    wait_halfway(port);
    tb_feeder_hold(port, 1);
    move_port(port, 1);
    tb_feeder_hold(port, 0);
    tb_dn_add(8 * port + 4, 5, 1996, 1996);
    tb_up_add(port, 8, 60, 600, GOOD, -1);
    wait_halfway(port);
    tb_feeder_hold(port, 1);
    move_port(port, 0);
    tb_feeder_hold(port, 0);
    downstream_mix(1, 60, 400);
    account(2000);
  endtask

  // MAIN
  initial begin : main
    string name;
    longint limit;
    if ($value$plusargs("test=%s", name)) test = name;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("timeout_us=%d", limit)) timeout_us = limit;
    if (!$value$plusargs("flight_ns=%d", flight_ns) && test.len() > 7 && test.substr(test.len() - 7, test.len() - 1) == "_flight")
      flight_ns = LONGER_BACKPLANE_NS;
    tb_set_option("flight_ns", flight_ns);
    tb_set_option("retransmit", RETRANSMIT);
    tb_set_option("window_words", WINDOW_WORDS);
    tb_set_option("deep_window", RETRANSMIT != 0 && WINDOW_WORDS > 1024);
    tb_init(seed, test);
    if ($value$plusargs("plant=%s", name)) tb_plant_fault(name);
    ref_offset = real'(tb_random(7)) - 3.0;
    ref_swing = 2.0;
    for (int port = 0; port < 4; port++) rxc_offset[port] = real'(tb_random(201)) - 100.0;
    for (int plane = 0; plane < 2; plane++) begin
      link_offset[plane] = real'(tb_random(201)) - 100.0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_phase[plane][lane] = 1 + tb_random(UI_PS - 2);
        lane_skew[plane][lane] = tb_random(135);
      end
    end
    lanes_stimulus();
    sync_xon_stimulus();
    for (int plane = 0; plane < 2; plane++) lanes_apply(plane, 8'hFF);
    say($sformatf("%s, seed %0d: ref_clk %0.1f ppm, RXC %0.0f %0.0f %0.0f %0.0f ppm, far ends %0.0f %0.0f ppm", test,
                  seed, ref_offset, rxc_offset[0], rxc_offset[1], rxc_offset[2], rxc_offset[3], link_offset[0],
                  link_offset[1]));
    started = 1'b1;
    bring_up(test == "test_smoke" ? 4 : 1);
    -> test_start;
  end

  // Each test runs in a process of its own, which keeps every generated
  // coroutine small enough to compile quickly
  event test_start;

  // A process that takes the test counts itself in test_claimed
  int test_claimed = 0;

  `define TEST_PROCESS(label, name, body) \
    initial begin : label \
      @(test_start); \
      if (test == name) begin \
        test_claimed++; \
        body; \
        finish_test(); \
      end \
    end

  `TEST_PROCESS(run_smoke, "test_smoke", test_smoke())
  `TEST_PROCESS(run_interleave, "test_interleave_ports", test_interleave_ports())
  `TEST_PROCESS(run_open_packet, "test_open_packet_violation", test_open_packet_violation())
  `TEST_PROCESS(run_fifo_fill, "test_tx_fifo_fill", test_tx_fifo_fill())
  `TEST_PROCESS(run_xoff, "test_xoff", test_xoff())
  `TEST_PROCESS(run_queue_wrap, "test_queue_wrap", test_queue_wrap())
  `TEST_PROCESS(run_errors, "test_errors", test_errors())

  initial begin : run_reset
    int domain;
    @(test_start);
    domain = -1;
    for (int d = 0; d <= RXB; d++)
      if (test == {"test_reset_", domain_name(d)}) domain = d;
    if (domain >= 0) begin
      test_claimed++;
      test_reset(domain);
      finish_test();
    end
  end
  `TEST_PROCESS(run_clock_loss, "test_clock_loss", test_clock_loss())
  `TEST_PROCESS(run_move_back, "test_move_back", test_move_back())
  `TEST_PROCESS(run_lane_loss, "test_lane_loss", test_lane_loss())

  // FURTHER TEST GROUPS
  // Each file holds its tasks and their TEST_PROCESS lines.
  `include "tests/lanes.svh"
  `include "tests/management.svh"
  `include "tests/retransmit.svh"
  `include "tests/long.svh"
  `include "tests/distance.svh"
  `include "tests/reread.svh"
  `include "tests/backlog_mixed.svh"
  `include "tests/three_grants.svh"
  `include "tests/skid.svh"
  `include "tests/flight.svh"
  `include "tests/long_short.svh"
  `include "tests/idle_fallback.svh"
  `include "tests/sync_xon.svh"
  `include "tests/fallback_move.svh"
  `include "tests/fallback_reset.svh"
  `include "tests/move_watch.svh"
  `include "tests/move_unheard.svh"

  initial begin : unknown_test
    @(test_start);
    #1;
    if (test_claimed == 0) begin
      fail($sformatf("unknown test %s", test));
      finish_test();
    end
  end

  initial begin : stop_on_error
    if ($test$plusargs("stop_on_error")) begin
      wait (started);
      while (tb_errors() == 0) wait_us(10);
      finish_test();
    end
  end

  initial begin : watchdog
    wait (started);
    #(timeout_us * US);
    fail($sformatf("time-out after %0d us of simulated time", timeout_us));
    finish_test();
  end

endmodule
