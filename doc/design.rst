Line card FPGA design notes
===========================

These notes fix the units, their clock domains and the interfaces between them. The link format and every externally visible rule are in the specification.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module (file under rtl/)
     - Clock
   * - Top level, clocks, resets
     - linecard_top, clock_reset (top/)
     - all
   * - Common cells
     - async_fifo, sync_level, reset_sync (common/)
     - any
   * - Receive lanes, word lock, deskew, RX CDC
     - link_rx_lanes, lane_rx, ... (lane/)
     - rx 150, core
   * - Transmit lanes, striping, meta-framing, TX CDC
     - link_tx_lanes, lane_tx, ... (lane/)
     - tx 150, core
   * - Burst framer, scheduler, deframer, CRC24
     - burst_framer, link_scheduler, burst_deframer, crc24 (link/)
     - core
   * - Retransmission, upgrade image only
     - retx_link, retx_memory, secded_code, secded_correct (retx/)
     - core
   * - Channel queues
     - chan_queue (queue/)
     - core
   * - Classifier
     - classifier (classify/)
     - core
   * - MACs, RGMII, port FIFOs, counters
     - mac_port, mac_rx, mac_tx, rgmii_rx, rgmii_tx (mac/)
     - rxc, gtx 125, core
   * - SPI register port, register hub, clock monitors, MDIO
     - mgmt_top, spi_slave, reg_hub, reg_bridge, clock_monitor, mdio_master (mgmt/)
     - mgmt 50, every domain
   * - Plane failover
     - plane_failover (mgmt/)
     - core
   * - ECP5 primitive models for simulation
     - IDDRX2F, ODDRX2F, DELAYF, ... (sim/ecp5/)
     - simulation only

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock signal
     - Reset signal
     - MHz
   * - core
     - core_clk
     - core_rst
     - 90
   * - plane A transmit lanes
     - txa_clk (txa_eclk 300)
     - txa_rst
     - 150
   * - plane B transmit lanes
     - txb_clk (txb_eclk 300)
     - txb_rst
     - 150
   * - plane A receive lanes
     - rxa_clk (rxa_eclk 300)
     - rxa_rst
     - 150
   * - plane B receive lanes
     - rxb_clk (rxb_eclk 300)
     - rxb_rst
     - 150
   * - RGMII transmit
     - gtx_clk
     - gtx_rst
     - 125
   * - RGMII receive, port p
     - rxc[p]
     - rxc_rst[p]
     - 125
   * - management
     - mgmt_clk
     - mgmt_rst
     - 50

Every reset is active high, asserted asynchronously and released on the domain's clock by reset_sync in the top level. A unit sees only the resets of the domains it runs in. A clock-domain crossing always uses one of: async_fifo (Gray pointers), sync_level (two flops on a slow level), the register bridge (toggle handshake with held data), or reset_sync. An async_fifo refuses writes (full asserted) and reads (empty asserted) while either side is in reset, and restarts only after both sides have left reset. It has an input of each side's reset for that reason.

Receive lane domains are also held in reset while their forwarded clock is absent. The clock monitor in mgmt_clk drives that reset request.

Internal interfaces
-------------------

Link word stream
~~~~~~~~~~~~~~~~

Between the core and the lane units each link carries 65-bit words in core_clk: bit 64 is 1 for a control word and 0 for a data word, and bits 63:0 are the payload before scrambling. Framing-layer words of the meta-frame (sync, scrambler state, diagnostic, and skip words) never cross this interface. Retransmit control words do.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - tx_word[64:0], tx_valid
     - core to link_tx_lanes
     - word offered, taken when tx_ready is high
   * - tx_ready
     - link_tx_lanes to core
     - the TX CDC FIFO holds fewer than 32 words, judged from the synchronized read pointer
   * - rx_word[64:0], rx_valid
     - link_rx_lanes to core
     - received word, one per cycle at most, with no back-pressure
   * - rx_aligned
     - link_rx_lanes to core
     - receive link aligned, synchronized to core_clk
   * - rx_lane_status[7:0], rx_far_lane_status[7:0], rx_far_link_status, rx_far_retransmit
     - link_rx_lanes to core
     - this end's lane lock, and the far end's diagnostic fields, synchronized to core_clk

The core must keep tx_valid high whenever tx_ready is high, sending idle control words when no burst is ready. The core must take rx_word in every cycle that rx_valid is high.

Packet stream
~~~~~~~~~~~~~

Packets move inside the core as 64-bit words in network byte order, byte 0 in bits 63:56.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - data[63:0]
     - packet bytes
   * - valid, ready
     - handshake, a word moves when both are high
   * - sop, eop
     - first and last word of the packet
   * - bytes[2:0]
     - valid bytes in the last word, 0 meaning 8, defined with eop
   * - error
     - with eop: the packet is bad (FCS, length, overflow, abort) and must be dropped
   * - channel[4:0]
     - channel of the packet, defined with sop and held to eop where a unit needs it

The Ethernet FCS is checked and stripped by mac_rx and added again by mac_tx. Frames carried over the link have no FCS. The smallest packet is 60 bytes and the largest 1,996 bytes (a 2,000-byte frame without FCS).

Port side:

- mac_port p delivers its receive packet stream in core_clk from its port RX FIFO (one EBR). The classifier of port p takes it, looks at up to the first three words, and passes the same packet on with its channel (8 × p + priority), delayed by three words at most.
- chan_queue has four write inputs, one per classifier, and writes one word per core_clk cycle, interleaving ports word by word. A packet is linked into its channel only at its end, and a packet with error, or one that meets a full channel or pool, is dropped and counted.
- Downstream, mac_port p accepts a packet stream in core_clk into its port TX FIFO (store and forward). It asserts port_tx_xoff[p] when the FIFO fill passes the threshold of the specification, and port_tx_open[p] while a packet is partly written.

Queue to link
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - chan_ready[31:0]
     - chan_queue to both links
     - channel holds at least one whole packet
   * - burst_req_valid, burst_req_channel[4:0], burst_req_ready
     - link l to chan_queue
     - request for the next burst of a channel, accepted when ready is high
   * - burst data (packet stream) with last
     - chan_queue to link l
     - the words of one burst, cut by the burst rule, last on its final word

The queue cuts bursts itself, because it knows the rest of each packet. The two links share the queue's read port: each link has its own request and burst signals, and the queue serves the requests in turn. A link keeps at most two requests outstanding and places the words in its prefetch buffer. It starts a burst on the wire only when all of its words are there.

Link core
~~~~~~~~~

- burst_framer l takes bursts from its prefetch buffer and produces the link word stream, adding burst and idle control words with the CRC24 and the XON/XOFF calendar. It asserts tx_valid in every cycle that tx_ready is high.
- link_scheduler l chooses the next channel among those with chan_ready, whose port is on plane l (port_plane), and that the far end has XON. Strict priority between the eight levels, round robin between ports inside a level, one burst per grant.
- burst_deframer l takes rx_word, checks the CRC24, takes far-end XON/XOFF from each control word with a good CRC24 (far_xon[31:0], all XOFF while rx_aligned is low), and delivers the packets of every port p with accept_l[p] high to the mac_port TX inputs. It has no back-pressure. A packet for a port that does not accept it, or that breaks the one-open-packet rule, is dropped and counted.
- At most one plane accepts a port at a time, so the top level ORs the two deframers' per-port outputs into each mac_port TX input (dn_valid, dn_data, dn_sop, dn_eop, dn_bytes, dn_error, no ready). A port TX FIFO that overflows drops the packet and counts it.
- The XON/XOFF bits that framer l sends for channel c are 1 exactly when port c div 8 takes downstream packets from plane l, port_tx_xoff is low, and no move back holds it off (during a move back the channel with the port's open packet stays XON). The specification gives the reason port_tx_xoff has no exception.

Replay unit (upgrade image)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With RETRANSMIT = 1 each link_core holds a retx_link between its framer and the transmit lanes. The framer then only prefetches bursts. retx_link admits a whole burst from the prefetch buffer, writes its words with check bits into the replay buffer (1,024 × 72 bits) and its descriptor into the ring (512 × 72 bits, indexed by sequence bits 8:0), and frames every word that goes to tx_word. The deframer keeps the expected number and drops what it may not accept, and retx_link holds the request state, the restart handshake and the ack processing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - admission
     - window, buffer space and handshake checks, number N, descriptor fields
   * - copy 1, copy 2
     - prefetch word read, check bits, buffer write
   * - descriptor read
     - ring read of the pointer's number (or of an ack's number), syndrome, correction, three cycles
   * - S0
     - slot choice: data word, cut, burst or idle control word, retransmit control word; buffer read address
   * - S1
     - buffer output register
   * - S2
     - syndrome of the buffer word
   * - S3
     - corrected word, or control word with its EOP turned to error after an uncorrectable word
   * - S4
     - CRC24 over the registered word into tx_word

Every stage from S0 on moves only when tx_ready is high, and the buffer's read enable is tx_ready, so a stall holds the buffer output register. The receive side reaches the transmit side only through registers. An honoured request sets a pending jump that S0 takes at its next slot. An ack moves A, and one cycle later S0 takes from registers whether the ack covered the burst being sent, which it then cuts, and whether it passed the pointer, which then moves to A. A restart, fallback or failure clears the sequence state in the cycle after its cause. The buffer address comes only from descriptors and S0's own counter.

Plane control
~~~~~~~~~~~~~

plane_failover runs in core_clk. It drives accept_a[3:0] and accept_b[3:0] for the deframers. port_plane[3:0] holds each port's current plane (0 for A, 1 for B), reset to 4'b1100. It takes the per-plane failure inputs (clock lost from the clock monitor, rx_aligned, far-end link status), the move-back command from its registers, and the upstream and downstream packet-boundary signals of the link cores, and it drives port_plane, the per-port downstream hold-off, and the drop requests for packets in flight on a failed plane.

- chan_queue answers a rising drop_port_req[p] by discarding the rest of every partly sent packet of port p's channels, pulses drop_port_packet once for each packet it discards, and raises drop_port_done[p] when the port is clear. plane_failover counts the pulses in FAILOVER_DROPS.
- The end of every commanded move (any new MOVE_STATUS bit) raises move_ended for 16 core_clk cycles, long enough for the two-flop synchronizer in mgmt_clk, where its rising edge sets IRQ_STATUS bit 3. Move ends less than 16 cycles apart give one edge.
- mgmt_top takes move_ended and the four PLL lock signals with plane_failed on one sync_level: irq_sources bits 1:0 are plane_failed, 5:2 the inverted lock of the core, gtx, txa and txb PLLs (DOMAIN_CLOCK_ABSENT of those domains), and 6 is move_ended.

Register access
---------------

The host reaches every register through the SPI port in mgmt_clk. An address is 16 bits of 32-bit registers. Bits 15:12 select the domain and bits 11:0 the register inside it.

.. list-table::
   :header-rows: 1

   * - Bits 15:12
     - Domain
     - Units
   * - 0
     - mgmt
     - identity, scratch, domain status, clock monitors, MDIO
   * - 1
     - core
     - queue, classifier tables, link cores, failover, port FIFOs
   * - 2
     - gtx
     - MAC transmit counters
   * - 3 to 6
     - rxc0 to rxc3
     - MAC receive counters of port 0 to 3
   * - 7, 8
     - txa, txb
     - transmit lane status and counters
   * - 9, 10
     - rxa, rxb
     - receive lane status, lock and error counters, eye training results

Inside a domain the reg_bridge drives a local register bus. Every unit decodes its own address range and drives zero on read data outside it, and the bridge ORs the read data of its units.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - reg_req
     - one-cycle strobe of an access
   * - reg_write
     - 1 for a write
   * - reg_addr[11:0]
     - register address within the domain
   * - reg_wdata[31:0]
     - write data, held from reg_req to the cycle after it
   * - reg_rdata[31:0]
     - read data, valid LATENCY cycles after reg_req, zero outside the unit's range
   * - reg_hit
     - high LATENCY cycles after reg_req when the address belongs to the unit

LATENCY is a parameter of the bridge, 1 in every domain. An access with no reg_hit completes with an address error status. Addresses inside each domain are given to units as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - Range
     - Unit
   * - core
     - 12'h000 to 12'h0FF
     - plane_failover
   * - core
     - 12'h100 to 12'h1FF
     - chan_queue
   * - core
     - 12'h200 to 12'h3FF
     - classifier of port p at 12'h200 + 12'h080 × p (VLAN priority map, DSCP table, default)
   * - core
     - 12'h400 to 12'h4FF, 12'h500 to 12'h5FF
     - link core A, link core B (framer, scheduler, deframer counters)
   * - core
     - 12'h600 to 12'h6FF
     - mac_port core side (port FIFOs), 12'h040 per port
   * - gtx
     - 12'h000 to 12'h0FF
     - mac_tx of every port, 12'h040 per port
   * - rxc p
     - 12'h000 to 12'h03F
     - mac_rx of port p
   * - txa, txb, rxa, rxb
     - 12'h000 to 12'h0FF
     - lane unit of that domain

Counters are 32 bits, saturate at all ones, and clear on read unless a unit's table says otherwise.

Top-level ports
---------------

linecard_top has two parameters: RETRANSMIT (0 for the shipping image, 1 for the upgrade) and REPLAY_WORDS (replay window per link in 64-bit words). Every LVDS pair appears as one port, whose complement pin nextpnr places from the IO_TYPE.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Meaning
   * - ref_clk
     - in
     - LVCMOS25
     - 25 MHz reference
   * - reset_n
     - in
     - LVCMOS25
     - board reset from the host microcontroller
   * - rgmii_rxc[3:0], rgmii_rx_ctl[3:0], rgmii_rxd[15:0]
     - in
     - LVCMOS25
     - RGMII receive, port p on rxd[4p+3:4p]
   * - rgmii_txc[3:0], rgmii_tx_ctl[3:0], rgmii_txd[15:0]
     - out
     - LVCMOS25
     - RGMII transmit
   * - mdc, mdio, phy_reset_n
     - out, inout, out
     - LVCMOS25
     - PHY management
   * - pa_tx_lane[7:0], pa_tx_clk
     - out
     - LVDS
     - plane A transmit lanes and forwarded clock
   * - pa_rx_lane[7:0], pa_rx_clk
     - in
     - LVDS
     - plane A receive lanes and forwarded clock
   * - pb_tx_lane[7:0], pb_tx_clk, pb_rx_lane[7:0], pb_rx_clk
     - out, in
     - LVDS
     - plane B, as plane A
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - LVCMOS25
     - SPI register port
   * - spi_miso, irq_n
     - out
     - LVCMOS25
     - SPI data out, interrupt (open drain)

Register bridge
---------------

reg_hub in mgmt_clk turns each SPI access into a request to one domain. For every domain other than mgmt, a reg_bridge pair carries it: the mgmt side holds address, write flag and write data stable and toggles a request bit, and the domain side sees the toggle through two flops, issues reg_req, and returns read data, hit and a toggled acknowledge that the mgmt side also takes through two flops. The mgmt side knows each domain's reset and clock-absent state (synchronized into mgmt_clk), answers an access to such a domain at once with a domain error status, and realigns its request toggle to the acknowledge when the domain returns. An access that gets no acknowledge within 256 mgmt_clk cycles ends with a time-out status.
