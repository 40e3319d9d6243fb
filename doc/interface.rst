Line card FPGA interface
========================

The host microcontroller reaches every register of the FPGA through the SPI register port. Registers are 32 bits wide at 16-bit word addresses, and bits 15:12 of an address select the clock domain that holds the register (see the design notes). The traffic ports are four RGMII ports and the two backplane links, whose format is given in the specification.

Register conventions
--------------------

- Access codes are R (read only), R/W (read and write) and RC (read, cleared by the read).
- Bits not listed read as zero, and writes to them are ignored. A write to an R or RC register is ignored and completes with status OK. The late-outcome registers are the exception: a write to LATE_PENDING, LATE_STATUS or LATE_DATA completes with the address error 8'h81.
- An address that is not listed completes with an address error, for reads and writes alike.
- Every register takes its reset value when its domain leaves reset, except the late-outcome registers of mgmt (LATE_PENDING, LATE_STATUS, LATE_DATA), LAST_WRITE_STATUS, PHY_CONTROL (cleared by reset_n alone), and the classifiers' VLAN tables (zero at configuration, kept through a core reset).
- A counter is 32 bits, saturates at 32'hFFFF_FFFF and clears on read. It counts from zero again after its domain is reset.
- A read that completes with any status other than OK clears nothing when it completes. A read that ended with 8'h83 can still be served later, and its value is then kept in LATE_DATA (see Late outcomes).
- Where a table gives a register for channel c, port p, lane l or DSCP value d, the address is the base plus that index.

Management domain
-----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h0000
     - DEVICE_ID
     - R
     - 32'h4C43_0001
     - 31:16 design code 16'h4C43, 15:0 register map version 1
   * - 16'h0001
     - IMAGE
     - R
     - per image
     - 0 retransmit image (RETRANSMIT), 31:16 replay buffer per link in words (REPLAY_WORDS, 0 in the shipping image); a 1,536-word buffer holds the deepened window of 1,127 words
   * - 16'h0002
     - SCRATCH
     - R/W
     - 0
     - 31:0 free for the host
   * - 16'h0003
     - DOMAIN_RESET
     - R
     -
     - bit d: domain d is in reset, for d = 1 to 10 as in address bits 15:12
   * - 16'h0004
     - DOMAIN_CLOCK_ABSENT
     - R
     -
     - bit d: the clock of domain d is absent (the clock monitor of every domain, and for core, gtx, txa and txb also the PLL lock); after a PLL's lock returns the bit stays set until the monitor has seen four good windows, so it can stay set for about five monitor windows (51.2 us) after the clock returns, past the end of the domain's reset
   * - 16'h0005
     - DOMAIN_EVENTS
     - RC
     - 0
     - bit d: domain d has entered reset or lost its clock since the last read
   * - 16'h0006
     - DOMAIN_SOFT_RESET
     - R/W
     - 0
     - bit d (1 to 10): hold domain d in reset while set; bit 0 is ignored
   * - 16'h0007
     - IRQ_STATUS
     - RC
     - 0
     - 0 a DOMAIN_EVENTS bit was set, 1 a plane was declared failed (a failed bit of PLANE_STATUS rose), also when no port moves because the other plane has failed too; the move of ports to a plane that returns to service while the other is failed sets no bit, and FAILOVER_COUNT counts it, 2 an MDIO transaction ended, 3 a commanded move ended (a MOVE_STATUS bit was set: completed, refused, abandoned or cancelled)
   * - 16'h0008
     - IRQ_ENABLE
     - R/W
     - 0
     - 3:0 enable of the IRQ_STATUS bits; irq_n is low while any enabled status bit is set
   * - 16'h0009
     - LAST_WRITE_STATUS
     - R
     - 8'h80
     - 7:0 status of the last SPI write, 8'h83 from the cycle the write is taken until its status is known; kept through an mgmt reset
   * - 16'h0010 to 16'h0015
     - CLOCK_COUNT
     - R
     - 0
     - 8:0 rising edges of the divided clock in the last monitor window: 16'h0010 rxa, 16'h0011 rxb, 16'h0012 + p rxc p
   * - 16'h0020
     - MDIO_COMMAND
     - R/W
     - 0
     - 28 read (1) or write (0), 25:21 PHY address, 20:16 PHY register, 15:0 write data; a write starts a clause 22 transaction
   * - 16'h0021
     - MDIO_STATUS
     - R, bit 30 RC
     - 0
     - 31 busy, 30 a command was written while busy and discarded, 15:0 data of the last read transaction
   * - 16'h0022
     - PHY_CONTROL
     - R/W
     - 0
     - 0 hold phy_reset_n low; cleared by reset_n only, so an mgmt reset leaves it
   * - 16'h0030
     - LATE_PENDING
     - R
     - 0
     - bit d: LATE_STATUS of domain d holds an outcome, bit 16 + d: an access to domain d that ended with 8'h83 is still outstanding
   * - 16'h0030 + d
     - LATE_STATUS
     - R, bit 31 RC
     - 0
     - for domain d = 1 to 10: 31 an outcome is held, 30 the access is still outstanding, 28 the access was a write, 27:16 its register address, 7:0 its outcome while bit 31 is set (8'h80 served, 8'h81 served with no register at the address, 8'h82 dropped by the domain reset); a read that returns bit 31 set empties the entry
   * - 16'h0040 + d
     - LATE_DATA
     - R
     - 0
     - read data of the last outcome held for domain d (0 for a write or for outcome 8'h81 or 8'h82), kept until the domain's next late outcome


MDC runs at mgmt_clk / 20 (2.5 MHz). A transaction sends a 32-bit preamble and a 32-bit frame and takes 25.6 us.

LATE_PENDING, LATE_STATUS and LATE_DATA are zero at configuration and keep their values through an mgmt reset, so that no outcome of an access is lost with it. LAST_WRITE_STATUS is kept as well. Their use is described under the SPI register port.

Core domain
-----------

Plane failover, 16'h1000 to 16'h10FF:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h1000
     - PORT_PLANE
     - R
     - 4'b1100
     - bit p: current plane of port p, 0 for A and 1 for B
   * - 16'h1001
     - MOVE_COMMAND
     - R/W
     - 0
     - write: 3:0 ports to move, 7:4 target plane of each port (bit 4 + p); read: 3:0 ports with a move in progress, 7:4 their target planes
   * - 16'h1002
     - MOVE_STATUS
     - RC
     - 0
     - 3:0 move completed, 7:4 move refused, 11:8 move abandoned after the move time-out, 15:12 move cancelled by a failover; one bit per port in each field
   * - 16'h1003
     - PLANE_STATUS
     - R
     -
     - bit 0 + k for plane k (A = 0, B = 1): 1:0 failed, 3:2 forwarded clock present, 5:4 receive aligned (low while core_clk sees the plane's receive clock stopped), 7:6 far end reports its receive link up, 9:8 read as 0 (retransmission state is LINK_STATUS bit 3), 11:10 in service (not failed)
   * - 16'h1004
     - FAIL_CAUSE
     - RC
     - 0
     - 3:0 causes seen on plane A, 11:8 on plane B: bit 0 clock lost, 1 alignment lost too long, 2 far-end link down too long, 3 ack time-out
   * - 16'h1005
     - FAILOVER_COUNT
     - RC
     - 0
     - failovers that moved at least one port
   * - 16'h1006
     - LAST_FAILOVER_TIME
     - R
     - 0
     - TIME_NOW at the last failover
   * - 16'h1007
     - LAST_FAILOVER_CAUSE
     - R
     - 0
     - 3:0 causes as in FAIL_CAUSE, 8 failed plane, 19:16 ports moved
   * - 16'h1008
     - TIME_NOW
     - R
     - 0
     - microseconds since the core domain left reset, wraps
   * - 16'h1009
     - FAILOVER_DROPS
     - RC
     - 0
     - upstream packets dropped because their port moved at a failover: partly sent, or in the upgrade image not fully acknowledged, on the failed plane, or granted to its framer and not started there


Channel queues, 16'h1100 to 16'h11FF:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h1100 + c
     - CHANNEL_LIMIT
     - R/W
     - 704
     - 10:0 page limit of channel c; a value above 1,280 acts as 1,280
   * - 16'h1120 + c
     - CHANNEL_DROPS
     - RC
     - 0
     - packets of channel c dropped at the channel limit or with the pool exhausted
   * - 16'h1140 + c
     - CHANNEL_USE
     - R
     - 0
     - 10:0 pages held by channel c, 26:16 whole packets waiting in channel c
   * - 16'h1160
     - POOL_SIZE
     - R/W
     - 1,280
     - 10:0 pages that all channels together may hold; a value above 1,280 acts as 1,280
   * - 16'h1161
     - POOL_FREE
     - R
     - 1,280
     - 10:0 pages not held by any channel or packet being written
   * - 16'h1162
     - POOL_MIN_FREE
     - RC
     - 1,280
     - 10:0 lowest POOL_FREE since the last read; the read reloads it with the present POOL_FREE


A page is 8 words of 64 bits. A packet takes pages as it is written, and a packet that would take a channel past its limit, or the pool past POOL_SIZE, is dropped whole.

Classifier of port p, 16'h1200 + 16'h80 × p:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - PCP_MAP
     - R/W
     - 24'hFAC688
     - bits 3k + 2 to 3k: priority for VLAN PCP value k (reset maps k to k)
   * - 16'h01
     - DEFAULT_PRIORITY
     - R/W
     - 0
     - 2:0 priority of a frame that neither map classifies
   * - 16'h02
     - CLASSIFY_CONTROL
     - R/W
     - 3
     - 0 use the VLAN table and PCP_MAP for tagged frames, 1 use DSCP_MAP for IPv4 and IPv6
   * - 16'h03
     - VLAN_INDEX
     - R/W
     - 0
     - 11:0 VID of the VLAN table entry that VLAN_ENTRY reaches
   * - 16'h04
     - VLAN_ENTRY
     - R/W
     - 0 at configuration
     - 3 valid, 2:0 priority of the entry at VLAN_INDEX; a write sets the entry and adds 1 to VLAN_INDEX (4,095 wraps to 0), a read returns the entry and leaves the index
   * - 16'h40 + d
     - DSCP_MAP
     - R/W
     - d[5:3]
     - 2:0 priority for DSCP value d


The outer VLAN tag (TPID 16'h8100 or 16'h88A8) decides first: a valid VLAN table entry for its VID gives the priority, and otherwise PCP_MAP does. An untagged IPv4 (EtherType 16'h0800) or IPv6 (16'h86DD) frame with bit 1 of CLASSIFY_CONTROL set takes its DSCP through DSCP_MAP. Every other frame takes DEFAULT_PRIORITY: a tagged frame with bit 0 clear, an untagged frame of another type or with bit 1 clear, and a frame too short to hold the field. The channel is 8 × p + priority. The VLAN table (4,096 entries in one EBR per port) is zero at configuration and is not cleared by a core reset, so the host loads it once with consecutive VLAN_ENTRY writes after one VLAN_INDEX write.

Link cores, plane A at 16'h1400 and plane B at 16'h1500:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - LINK_STATUS
     - R
     -
     - 0 receive aligned (low while core_clk sees the plane's receive clock stopped), 1 far end reports its receive link up, 2 far end retransmit capable, 3 retransmission active, 4 restart handshake in progress, 5 window full, 6 receiver discarding (a request of its own outstanding, also on an idle link after a resume or an error), 15:8 far-end lane status, 23:16 this end's lane status
   * - 16'h01
     - LINK_CONTROL
     - R/W
     - RETRANSMIT
     - 0 retransmission enabled; always 0 in the shipping image
   * - 16'h02
     - FAR_XON
     - R
     - 0
     - bit c: far end's XON for channel c (all 0 while not aligned)
   * - 16'h03
     - NEAR_XON
     - R
     - 0
     - bit c: XON sent for channel c
   * - 16'h04
     - WINDOW_USE
     - R
     - 0
     - 15:0 replay buffer words held, 26:16 bursts outstanding, 30 far end's deep-window bit as taken, 31 window limit of 1,127 words in use
   * - 16'h05
     - ECC_INJECT
     - R/W
     - 0
     - test injection into the next write, each bit clears itself when applied: 0 one bit of a replay buffer word, 1 two bits of it, 2 one bit of a descriptor, 3 two bits of it
   * - 16'h10
     - BURSTS_SENT
     - RC
     - 0
     - bursts sent, replays included
   * - 16'h11
     - BURSTS_ACCEPTED
     - RC
     - 0
     - bursts received and accepted
   * - 16'h12
     - CRC24_ERRORS
     - RC
     - 0
     - received control words with a bad CRC24
   * - 16'h13
     - XOFF_TIME
     - RC
     - 0
     - core_clk cycles in which a channel on this plane held a whole packet and was XOFF at the far end
   * - 16'h14
     - OPEN_PACKET_DROPS
     - RC
     - 0
     - packets dropped for breaking the one-open-packet rule
   * - 16'h15
     - WRONG_PLANE_DROPS
     - RC
     - 0
     - packets dropped because their port does not take packets from this plane
   * - 16'h16
     - PACKETS_ABORTED
     - RC
     - 0
     - received packets ended with an error: aborted by the receiver (in the shipping format a CRC24 error, a framing error, lost alignment, or a cut burst on the packet's channel; in the retransmit format a restart, a failover, or the cut at which the receiver leaves the retransmit format after a fallback; the one-open-packet rule in both) or received with the error EOP code
   * - 16'h17
     - BURSTS_IGNORED
     - RC
     - 0
     - bursts discarded because their channel was waiting for a start of packet
   * - 16'h18
     - LENGTH_DROPS
     - RC
     - 0
     - received packets shorter than 60 or longer than 1,996 bytes, dropped
   * - 16'h19
     - PACKETS_TRUNCATED
     - RC
     - 0
     - upstream packets whose rest was discarded from the queue after a restart or fallback
   * - 16'h1A
     - CUT_BURSTS
     - RC
     - 0
     - received bursts ended with the cut code by a control word with a good CRC24, with 0 to 32 data words
   * - 16'h1B
     - FRAMING_ERRORS
     - RC
     - 0
     - framing errors, counted at the control word with a good CRC24 that reveals them: a burst with no data words and no cut code, a burst with more than 32 data words, data words after an idle control word
   * - 16'h20
     - REQUESTS_SENT
     - RC
     - 0
     - replay requests with a new request number
   * - 16'h21
     - REQUESTS_HONOURED
     - RC
     - 0
     - received requests honoured, empty replays included
   * - 16'h22
     - BURSTS_REPLAYED
     - RC
     - 0
     - bursts sent again
   * - 16'h23
     - DUPLICATES_DROPPED
     - RC
     - 0
     - received bursts numbered before the expected one
   * - 16'h24
     - SEQUENCE_GAPS
     - RC
     - 0
     - received bursts numbered after the expected one
   * - 16'h25
     - REQUEST_TIMEOUTS
     - RC
     - 0
     - new requests made because the expected burst did not arrive in time
   * - 16'h26
     - RESTARTS
     - RC
     - 0
     - restart handshakes completed
   * - 16'h27
     - WINDOW_LOST
     - RC
     - 0
     - bursts outstanding when the window was dropped (restart, fallback, failover)
   * - 16'h28
     - ECC_CORRECTED
     - RC
     - 0
     - single-bit errors corrected in replay buffer words and descriptors
   * - 16'h29
     - ECC_DATA_FAILS
     - RC
     - 0
     - uncorrectable replay buffer words (burst ended with error EOP)
   * - 16'h2A
     - ECC_DESCRIPTOR_FAILS
     - RC
     - 0
     - uncorrectable descriptors (restart forced)
   * - 16'h2B
     - FALLBACKS
     - RC
     - 0
     - changes from the retransmit format to the shipping format
   * - 16'h2C
     - DISCARDED_WORDS
     - RC
     - 0
     - received words discarded while waiting for a replay or a restart
   * - 16'h2D
     - ACK_TIMEOUTS
     - RC
     - 0
     - ack time-outs seen


The registers at offsets 16'h04, 16'h05 and 16'h20 to 16'h2D read as zero in the shipping image, where writes to them are ignored. A lost packet is counted as a packet only where it was seen, downstream in the link's PACKETS_ABORTED, OPEN_PACKET_DROPS, WRONG_PLANE_DROPS or LENGTH_DROPS or the port's TX_FIFO_DROPS once its SOP burst has been accepted, and upstream in FAILOVER_DROPS or PACKETS_TRUNCATED when it was stopped part way, while a packet whose SOP burst is lost on the link or in a dropped window shows only in BURSTS_IGNORED for its later bursts, in CRC24_ERRORS, FRAMING_ERRORS or ALIGN_LOSSES, or as bursts in WINDOW_LOST, by the loss accounting rule of the specification. A one-open-packet violation loses two packets: the new one in OPEN_PACKET_DROPS and the open one in PACKETS_ABORTED.

Port FIFOs, core side, port p at 16'h1600 + 16'h40 × p:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - TX_FIFO_STATUS
     - R
     - 0
     - 11:0 fill in words, 16 port_tx_xoff (also set while either side of the FIFO is in reset), the flag of the core_clk cycle before the fill of bits 11:0, 17 a packet is partly written
   * - 16'h01
     - TX_FIFO_DROPS
     - RC
     - 0
     - downstream packets dropped because the FIFO was full or its gtx side was in reset
   * - 16'h02
     - TX_FIFO_PEAK
     - RC
     - 0
     - 11:0 highest fill since the last read; the read reloads it with the present fill
   * - 16'h03
     - RX_ABORTS
     - RC
     - 0
     - upstream packets ended with an error because the port RX FIFO restarted


MAC transmit, gtx domain, port p at 16'h2000 + 16'h40 × p:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - TX_FRAMES
     - RC
     - 0
     - frames sent whole
   * - 16'h01
     - TX_BYTES
     - RC
     - 0
     - bytes of those frames, destination address to FCS
   * - 16'h02
     - TX_UNDERRUNS
     - RC
     - 0
     - frames cut short because the FIFO restarted; from the cut they are sent as error bytes (TX_EN and TX_ER) up to 64 bytes after the SFD, at least one


MAC receive, rxc p domain, at 16'h3000 + 16'h1000 × p:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - +16'h000
     - RX_FRAMES
     - RC
     - 0
     - good frames passed to the core
   * - +16'h001
     - RX_BYTES
     - RC
     - 0
     - bytes of those frames, destination address to FCS
   * - +16'h002
     - RX_FCS_ERRORS
     - RC
     - 0
     - frames with a bad FCS
   * - +16'h003
     - RX_LENGTH_ERRORS
     - RC
     - 0
     - frames shorter than 64 or longer than 2,000 bytes
   * - +16'h004
     - RX_OVERFLOW_DROPS
     - RC
     - 0
     - frames dropped because the port RX FIFO had no room or its core side was in reset
   * - +16'h005
     - RX_SYMBOL_ERRORS
     - RC
     - 0
     - carriers with RX_ER, in the preamble or in the frame
   * - +16'h006
     - RX_STATUS
     - R
     - 0
     - in-band status of the PHY: 0 link up, 2:1 speed, 3 full duplex
   * - +16'h007
     - RX_PREAMBLE_ERRORS
     - RC
     - 0
     - carriers dropped because a byte before the SFD was neither 8'h55 nor the SFD (8'hD5)
   * - +16'h008
     - RX_SFD_MISSING
     - RC
     - 0
     - carriers that ended after one or more 8'h55 bytes and no SFD


A carrier is a run of cycles with RX_DV high, and every bad carrier is counted once. Before the SFD the first bad event decides and the rest of the carrier is ignored: RX_ER is a symbol error, a byte other than 8'h55 a preamble error, and the end of the carrier a missing SFD. A carrier whose first byte is the SFD is a frame, since a PHY may shorten the preamble. After the SFD a bad frame is counted in the first of these that applies: symbol error, length error, FCS error, overflow.

Transmit lanes, txa at 16'h7000 and txb at 16'h8000:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - TX_LANE_STATUS
     - R
     - 0
     - 0 meta-framing running, 1 retransmit-capable bit being sent
   * - 16'h01
     - SKIP_WORDS
     - RC
     - 0
     - skip words sent in payload positions
   * - 16'h02
     - TX_CDC_PEAK
     - RC
     - 0
     - 5:0 highest TX CDC FIFO fill seen at the lane side since the last read


Receive lanes, rxa at 16'h9000 and rxb at 16'hA000:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 16'h00
     - RX_LANE_STATUS
     - R
     - 0
     - 7:0 word lock, 15:8 meta-frame lock, 16 link aligned, 17 word overrun (a lane's word arrived at the word pipeline before its last word was taken, sticky until the domain reset), 31:24 eye training done, bit l for lane l
   * - 16'h01
     - ALIGN_LOSSES
     - RC
     - 0
     - losses of link alignment, including the one forced when rx_clk returns after a stop seen by core_clk
   * - 16'h02
     - RX_CONTROL
     - R/W
     - 0
     - 0 write 1 to train every lane again; the bit clears itself, so it reads 0
   * - 16'h08 + l
     - EYE
     - R
     - 0
     - 6:0 DELAYF tap at the eye centre, 14:8 eye width in taps, 15 training passed
   * - 16'h10 + l
     - SYNC_HEADER_ERRORS
     - RC
     - 0
     - invalid framing fields while word-locked
   * - 16'h18 + l
     - CRC32_ERRORS
     - RC
     - 0
     - meta-frames with a bad CRC32 while meta-frame-locked
   * - 16'h20 + l
     - SCRAMBLER_MISMATCHES
     - RC
     - 0
     - scrambler state words that differ from the running state
   * - 16'h28 + l
     - WORD_LOCK_LOSSES
     - RC
     - 0
     - losses of word lock
   * - 16'h30 + l
     - DESKEW_DEPTH
     - R
     - 0
     - 2:0 words held in the lane's deskew region, 0 to 4

Each of these registers can also be read at 16'h100 above its offset (16'h9100 to 16'h9137 for rxa, 16'hA100 to 16'hA137 for rxb). Such a peek read answers exactly as a read at the offset, with the same status and data, but it clears no RC counter. A write to the peek range is ignored and completes with status OK. The management unit uses the peek range to keep its copy of these registers.


SPI register port
-----------------

The port is an SPI target in mode 0 (SCK idle low, data sampled on the rising edge), most significant bit first. It samples SCK, CS_N and MOSI in mgmt_clk (50 MHz) through two flops.

.. list-table::
   :header-rows: 1

   * - Frame
     - Host sends on MOSI
     - FPGA sends on MISO
     - SCK cycles
   * - write
     - 8'h02, address[15:0], data[31:0]
     - nothing
     - 56
   * - read
     - 8'h0B, address[15:0], then 8 turnaround cycles
     - status[7:0], data[31:0] after the turnaround
     - 72


A read is issued when the last address bit has been sampled, and a write when the last data bit has been sampled. A frame with another command, or one that ends before its last bit, issues nothing. MISO is low outside the status and data bits.

.. list-table::
   :header-rows: 1

   * - Timing
     - Value
   * - SCK frequency
     - 10 MHz at most
   * - SCK high and SCK low
     - 40 ns each at least
   * - CS_N falling to the first SCK rising edge
     - 50 ns at least
   * - last SCK falling edge to CS_N rising
     - 50 ns at least
   * - CS_N high between frames
     - 100 ns at least
   * - MISO change after an SCK rising edge
     - 40 ns to 80 ns


The FPGA changes MISO after each rising edge instead of on the falling edge, because the two-flop sampling of SCK would otherwise leave too little setup time at 10 MHz. The host samples MISO on the rising edge as usual. The rising edge is seen in mgmt_clk 2 to 3 periods after it arrives, and MISO leaves from a flop on the falling edge of mgmt_clk half a period later, so it changes 50 to 70 ns after the SCK rising edge plus the output buffer delay. That leaves 10 ns to the 40 ns minimum and 10 ns less the output buffer delay to the 80 ns maximum.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 8'h80
     - OK
   * - 8'h81
     - address error: unknown domain, or no register at the address
   * - 8'h82
     - domain in reset or its clock absent; nothing was done
   * - 8'h83
     - time-out: the domain did not answer in time, or the access was not issued because an earlier one to the domain is still outstanding or its late outcome has not been read
   * - 8'h84
     - domain in reset or its clock absent; the data is the copy from the last refresh (receive lane registers of rxa and rxb only)


The status of a write is kept in LAST_WRITE_STATUS. Status codes have bit 7 set so that a MISO stuck low reads as an invalid status.

The turnaround gives the domain 8 SCK periods, 40 mgmt_clk cycles at 10 MHz. The hub waits at most 32 mgmt_clk cycles from the request for the domain's answer, so the status is always settled when it is due. An access normally ends within 12 cycles of its request, a few more when it waits for a refresh read of the register copy (below). The unit testbench measured at most 11 cycles with lane register bus latency 1 and 13 with latency 4, with core latency 2 and a refresh read in front included (make -C tb/unit regaccess, commit f84c04f). An access that the domain has not answered within the 32 cycles ends with 8'h83, a write as well (LAST_WRITE_STATUS). A read that is still pending when its status is due, which only happens with SCK above its limit, or whose frame ends before the status, is treated the same way. A read that the domain has answered is held by the hub until the host has sampled its last data bit. If its frame ends early, or an mgmt reset comes first, the answer goes to the domain's late entry instead (below).

Late outcomes
~~~~~~~~~~~~~

An access that was issued and ended with 8'h83 stays outstanding in the domain's register bridge, because the mgmt side never takes a request back. Later the domain either serves it once, with the address and data of that access, or drops it unserved because it was reset first. Either outcome is kept in LATE_STATUS and LATE_DATA of the domain, so that a read-to-clear value that is returned late is not lost.

- A write that is served late takes effect then.
- While an access to a domain is outstanding, or its outcome is held and not yet read, every new access to that domain ends with 8'h83 and is not issued, unless the domain is down, in which case it is answered as usual with 8'h82 or 8'h84.
- The host clears the way by reading LATE_STATUS of the domain. A read that returns bit 31 set empties the entry, and LATE_DATA keeps the data until the next late outcome of the domain.
- An access that was refused with 8'h83 leaves no entry, so bits 31 and 30 of LATE_STATUS tell an issued access from a refused one.
- An access cut short by an mgmt reset is kept in the same way. So is an answer that the domain gave but that had not yet reached the host, a read's in its frame or a write's in LAST_WRITE_STATUS. The host then gets no status or a damaged one, and LAST_WRITE_STATUS reads 8'h83.
- A read of LATE_STATUS empties the entry only once its own answer has reached the host, so an mgmt reset or an early frame end in between leaves the entry to be read again.
- A write that reads 8'h83 in LAST_WRITE_STATUS was made if the late entry of its domain names it (bit 28 and its address) with outcome 8'h80, and was not made if no entry names it.

An mgmt reset leaves the host two cases that it cannot tell from the frame alone:

- A reset while the status byte of a read is being sent can leave the host with status 8'h80 and zero data, because MISO is low from the reset on and the first status bit is the only one set. The value is then in the late entry of the domain, and LATE_PENDING shows it.
- A reset in the two or three mgmt_clk cycles between the last SCK rising edge of a read and its detection in mgmt_clk leaves the value both in the frame and in the late entry.

Copy of the receive lane registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mgmt keeps a copy of every listed register of the receive lanes (the 51 registers at offsets 12'h000 to 12'h002 and 12'h008 to 12'h037 of rxa and rxb), so that the host can still see them while the domain is in reset or has lost its forwarded clock. The copy is refreshed through the lanes' peek alias at offset 12'h100 + n, which reads as offset n and clears nothing. A write to the alias is ignored and completes with status OK. While the domain is up, every listed register is read once in each turn of 1,024 mgmt_clk cycles (20.48 us), one offset every 16 cycles. A refresh read waits for a host access to the domain that is in progress, and a host access waits for a refresh read in progress. A refresh read that cannot start within its 16 cycles is skipped for that turn.

.. list-table::
   :header-rows: 1

   * - Access to rxa or rxb while the domain is down
     - Outcome
   * - read of a listed register
     - status 8'h84 with the copy, nothing cleared
   * - read of any other address, alias included
     - status 8'h82, data 0
   * - write
     - status 8'h82, nothing done


- A read of a read-to-clear register (ALIGN_LOSSES, SYNC_HEADER_ERRORS, CRC32_ERRORS, SCRAMBLER_MISMATCHES, WORD_LOCK_LOSSES) that the domain served, in time or late, sets its copy entry to zero, so the copy holds only events that the host has not yet been given.
- A read with 8'h84 clears nothing, so repeated reads during one outage return the same value, and the host must count it once.
- Events counted after the last refresh before the domain went down are not in the copy, at most 20.48 us of them. The domain reset then clears its counters.
- When the domain comes up again, every entry is marked stale, because the domain reset has cleared the counters the copy stood for. A stale entry of a read-to-clear register reads as zero until its next refresh read, so a return of the domain shorter than one turn never gives the counts of an earlier outage a second time. A stale entry of any other register keeps its last refreshed value. Copy values not read during the outage are lost when the domain comes up.
- The copy is zero at configuration and is kept through an mgmt reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - reset_n
     - Low asserts every domain reset. Each reset is released on its own clock once reset_n is high and the domain's PLL is locked or its clock is present.
   * - rgmii_rx*
     - RGMII at 1000 Mb/s with RXC edge-aligned to the data: the host must turn the PHY's receive clock delay off through MDIO (doc/implementation.rst, RGMII receive). Frames of 64 to 2,000 bytes with a good FCS are passed on without FCS. Frames are ignored while the port's rxc domain is in reset, and dropped and counted in RX_OVERFLOW_DROPS while the core is in reset.
   * - rgmii_tx*
     - RGMII at 1000 Mb/s with TXC edge-aligned: the host must turn the PHY's transmit clock delay on through MDIO. A frame is sent once it is whole in the port TX FIFO, with 7 preamble bytes, the SFD, the FCS added, and at least 12 idle bytes after it. TX_CTL is low while gtx is in reset.
   * - mdc, mdio
     - IEEE 802.3 clause 22 management at 2.5 MHz, driven by MDIO_COMMAND. Idle (mdc low, mdio released) while mgmt is in reset.
   * - phy_reset_n
     - Low while reset_n is low or PHY_CONTROL bit 0 is set. A reset of mgmt alone leaves the PHYs running.
   * - pa_*, pb_*
     - Backplane links in the format of the specification. A transmit lane sends all-zero words, which the far end sees as lost word lock, while its tx domain is in reset. The forwarded clock keeps running through a tx domain reset.
   * - spi_*
     - SPI register port above. Frames are ignored while mgmt is in reset.
   * - irq_n
     - Open drain, low while IRQ_STATUS and IRQ_ENABLE share a set bit.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Requests that meet
     - Outcome
   * - Any counter
     - increment in the cycle of a clearing read
     - The read returns the value before the increment, and the counter keeps the increment.
   * - RC status bits
     - event in the cycle of a clearing read
     - The read returns the old value and the bit stays set, so the event shows in the next read.
   * - POOL_MIN_FREE, TX_FIFO_PEAK, TX_CDC_PEAK
     - update in the cycle of the read
     - The read returns the old value and the register reloads with the updated value.
   * - CHANNEL_LIMIT, POOL_SIZE
     - host write below the present use
     - No page is freed. New packets of that channel, or of every channel, are dropped until the use falls below the new limit. A packet being written obeys the new limit from its next page.
   * - PCP_MAP, DSCP_MAP, DEFAULT_PRIORITY, CLASSIFY_CONTROL
     - host write while a frame is being classified
     - Each frame reads the tables once. The order between the write and a frame classified in the same cycle is free, and the frame gets either value.
   * - LINK_CONTROL
     - host write during traffic
     - The change acts at the next burst boundary through the fallback or restart of the specification.
   * - MOVE_COMMAND
     - command for a port that is already moving
     - Refused for that port (MOVE_STATUS refused), started for the other selected ports.
   * - MOVE_COMMAND
     - move toward a plane that is not in service, or toward the plane the port is on
     - Refused, or for the port's own plane completed at once.
   * - MOVE_COMMAND and failover
     - failover during a move
     - The failover wins. Every move in progress is cancelled (MOVE_STATUS cancelled) and every port on the failed plane moves to the other plane.
   * - Failover
     - both planes fail in one cycle
     - No port moves, both causes are recorded, and FAILOVER_COUNT stays. When one plane returns to service, the ports on the other move to it as a failover.
   * - Queue read port
     - both links request in one cycle
     - Served in turn, the link served last waits one turn. A channel is only ever requested by the link of its port's plane, because a move waits for the old plane to drain.
   * - Queue write port
     - words from several classifiers in one cycle
     - One word per cycle, round robin between ports. The order between ports is free, and within a port it is kept.
   * - Port TX FIFO
     - downstream packet that does not fit
     - The packet is dropped whole and counted in TX_FIFO_DROPS, and the packets after it are kept.
   * - Port TX XON
     - FIFO XOFF and a move back in one port
     - A channel is XON only when neither holds it off, except the move-back exemption of the open packet in the specification.
   * - Retransmit control word
     - ack and request in one word
     - The ack is applied first, then the request.
   * - Register bridge
     - access to a domain in reset or without its clock
     - Status 8'h82 at once, a write is discarded, a read returns 0, and the domain sees nothing. A read of a listed receive lane register returns the copy with 8'h84 instead.
   * - Register bridge
     - domain enters reset while an access to it is pending
     - The domain drops the access unserved and it completes with 8'h82. If the domain's clock has stopped, the drop comes only when the clock runs again under the reset, so the access ends with 8'h83 and the drop shows in LATE_STATUS as outcome 8'h82. Whether a write took effect before the reset is free, and the reset clears it in either case.
   * - Register bridge
     - access in the first cycle after the domain leaves reset
     - Served normally and sees reset values. The mgmt side declares the domain up only after the synchronized reset has cleared.
   * - Register bridge
     - domain clock stops while an access is pending, and returns
     - The access ends with 8'h83 and stays outstanding. If the clock returns before the clock monitor declares it absent, the domain serves the access once, late, and LATE_STATUS and LATE_DATA hold the outcome. Once the monitor has declared it absent, the domain is held in reset while its clock runs again and drops the access (outcome 8'h82). The access is never served twice, nor with the address or data of another access.
   * - Register bridge
     - new access to a domain with an access outstanding or a late outcome unread
     - Not issued, status 8'h83, unless the domain is down (8'h82 or 8'h84).
   * - LATE_STATUS
     - read in the cycle in which the late outcome arrives
     - The read returns the access as outstanding (bit 30) and empties nothing, and the next read returns the outcome.
   * - Register copy
     - host access and refresh read of one receive lane domain
     - One at a time through the domain's bridge. The host access waits for a refresh read in progress, and no refresh read starts while a host access waits or runs.
   * - Register copy
     - host read of a read-to-clear lane register
     - When the domain serves it, in time or late, the copy entry is set to zero. A refresh read answered before it has written its entry already, and one answered after it reads the counter after the clear.
   * - SPI port
     - new frame while the hub is still busy with the previous one
     - The new access is not issued and completes with 8'h83. Within the SPI timing this cannot happen, because the hub ends every access within 32 mgmt_clk cycles, or for a read that it answered, at the last SCK rising edge or CS_N rising of its frame.
   * - SPI port
     - mgmt reset during an access
     - An access not yet started on its bridge is never issued. One started is kept outstanding and its outcome goes to the late entry, as does an answer not yet given to the host. The limits are under Late outcomes.
   * - MDIO
     - MDIO_COMMAND written while busy
     - The command is discarded and MDIO_STATUS bit 30 is set.
   * - MOVE_COMMAND and failover
     - command in the cycle in which a plane fails
     - The ports the command starts are cancelled at once (MOVE_STATUS cancelled), and the ports it refuses are refused. A command while one plane is failed finds every port on the other plane, so it completes at once for that plane and is refused for the failed one.
   * - FAILOVER_DROPS
     - drops from both link cores and the queue in one cycle
     - They are summed into one step before the count takes them, so none is lost. A read in that cycle returns the count before them and the count keeps them.
   * - Port TX FIFO
     - words of both planes for one port
     - Never in one cycle. A port is accepted by one plane at a time, and a newly accepting deframer keeps the port silent for 128 core_clk cycles (ACCEPT_GUARD) so that the other plane's store has emptied. The new plane sends XON for the port's channels only after that guard, 130 core_clk cycles after the move, and NEAR_XON shows them XOFF until then, so no packet sent under XON reaches the deframer inside the guard.
   * - ECC_INJECT
     - host write in the cycle in which an earlier injection is applied
     - The new injection is kept for the next write, and the applied one clears.
   * - VLAN_ENTRY
     - host write while a frame looks up the same VID
     - The table has one port for each, and the order is free: the frame gets the old or the new entry.
   * - RX_CONTROL
     - retrain command while training runs or traffic flows
     - Every lane of the link starts full training again from its first step. The command wins over the training step of the same cycle, and EYE and the training-done bits of RX_LANE_STATUS clear at once.
   * - CHANNEL_LIMIT, POOL_SIZE
     - host write and a page decision close together
     - A CHANNEL_LIMIT write acts on page decisions from the fourth core_clk cycle after it, a POOL_SIZE write from the second. A decision before that uses the old value.


Pins
----

The pin table is generated from the constraint file by flow/pin_table.py and placed between the markers below.

.. pin-table-begin

.. Generated by flow/pin_table.py from constraints/linecard.lpf; do not edit.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Bank
     - Standard
     - Pin function
     - Other settings
   * - irq_n
     - T19
     -
     - 3
     - LVCMOS25
     -
     - OPENDRAIN=ON
   * - mdc
     - D16
     -
     - 1
     - LVCMOS25
     -
     -
   * - mdio
     - B17
     -
     - 1
     - LVCMOS25
     -
     - PULLMODE=UP
   * - pa_rx_clk
     - F2
     - E2
     - 7
     - LVDS
     - PCLKT7_0
     - DIFFRESISTOR=100
   * - pa_rx_lane[0]
     - G3
     - F3
     - 7
     - LVDS
     - PCLKT7_1
     - DIFFRESISTOR=100
   * - pa_rx_lane[1]
     - H4
     - G5
     - 7
     - LVDS
     - GR_PCLK7_1
     - DIFFRESISTOR=100
   * - pa_rx_lane[2]
     - H5
     - H3
     - 7
     - LVDS
     - GR_PCLK7_0
     - DIFFRESISTOR=100
   * - pa_rx_lane[3]
     - C1
     - D1
     - 7
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pa_rx_lane[4]
     - D2
     - E1
     - 7
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pa_rx_lane[5]
     - A2
     - B1
     - 7
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pa_rx_lane[6]
     - B2
     - C2
     - 7
     - LVDS
     - VREF1_7
     - DIFFRESISTOR=100
   * - pa_rx_lane[7]
     - E5
     - F5
     - 7
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pa_tx_clk
     - C4
     - B4
     - 7
     - LVDS
     -
     -
   * - pa_tx_lane[0]
     - G2
     - F1
     - 6
     - LVDS
     - PCLKT6_1
     -
   * - pa_tx_lane[1]
     - J4
     - J5
     - 6
     - LVDS
     - GR_PCLK6_0
     -
   * - pa_tx_lane[2]
     - K2
     - J1
     - 6
     - LVDS
     -
     -
   * - pa_tx_lane[3]
     - K4
     - K5
     - 6
     - LVDS
     -
     -
   * - pa_tx_lane[4]
     - M4
     - N5
     - 6
     - LVDS
     -
     -
   * - pa_tx_lane[5]
     - N3
     - M3
     - 6
     - LVDS
     -
     -
   * - pa_tx_lane[6]
     - N2
     - M1
     - 6
     - LVDS
     -
     -
   * - pa_tx_lane[7]
     - P1
     - P2
     - 6
     - LVDS
     -
     -
   * - pb_rx_clk
     - L19
     - M19
     - 3
     - LVDS
     - PCLKT3_0
     - DIFFRESISTOR=100
   * - pb_rx_lane[0]
     - L20
     - M20
     - 3
     - LVDS
     - PCLKT3_1
     - DIFFRESISTOR=100
   * - pb_rx_lane[1]
     - L16
     - L17
     - 3
     - LVDS
     - GR_PCLK3_0
     - DIFFRESISTOR=100
   * - pb_rx_lane[2]
     - L18
     - M18
     - 3
     - LVDS
     - GR_PCLK3_1
     - DIFFRESISTOR=100
   * - pb_rx_lane[3]
     - N16
     - M17
     - 3
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pb_rx_lane[4]
     - N18
     - P17
     - 3
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pb_rx_lane[5]
     - N17
     - P16
     - 3
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pb_rx_lane[6]
     - R16
     - R17
     - 3
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pb_rx_lane[7]
     - N19
     - N20
     - 3
     - LVDS
     -
     - DIFFRESISTOR=100
   * - pb_tx_clk
     - U18
     - U17
     - 3
     - LVDS
     -
     -
   * - pb_tx_lane[0]
     - C18
     - D17
     - 2
     - LVDS
     - URC_GPLL0T_IN
     -
   * - pb_tx_lane[1]
     - D18
     - E17
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[2]
     - F17
     - G18
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[3]
     - H18
     - H17
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[4]
     - K16
     - K17
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[5]
     - C20
     - D19
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[6]
     - E20
     - F19
     - 2
     - LVDS
     -
     -
   * - pb_tx_lane[7]
     - G19
     - H20
     - 2
     - LVDS
     - GR_PCLK2_1
     -
   * - phy_reset_n
     - C17
     -
     - 1
     - LVCMOS25
     -
     -
   * - ref_clk
     - A6
     -
     - 0
     - LVCMOS25
     - ULC_GPLL1T_IN
     -
   * - reset_n
     - R18
     -
     - 3
     - LVCMOS25
     -
     - PULLMODE=UP
   * - rgmii_rx_ctl[0]
     - C11
     -
     - 0
     - LVCMOS25
     - PCLKC0_0
     -
   * - rgmii_rx_ctl[1]
     - A8
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rx_ctl[2]
     - C12
     -
     - 1
     - LVCMOS25
     - PCLKC1_0
     -
   * - rgmii_rx_ctl[3]
     - C14
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_rxc[0]
     - B11
     -
     - 0
     - LVCMOS25
     - PCLKT0_0
     -
   * - rgmii_rxc[1]
     - A10
     -
     - 0
     - LVCMOS25
     - PCLKT0_1
     -
   * - rgmii_rxc[2]
     - B12
     -
     - 1
     - LVCMOS25
     - PCLKT1_0
     -
   * - rgmii_rxc[3]
     - D11
     -
     - 1
     - LVCMOS25
     - PCLKT1_1
     -
   * - rgmii_rxd[0]
     - A11
     -
     - 0
     - LVCMOS25
     - PCLKC0_1
     -
   * - rgmii_rxd[1]
     - B10
     -
     - 0
     - LVCMOS25
     - GR_PCLK0_0
     -
   * - rgmii_rxd[2]
     - A9
     -
     - 0
     - LVCMOS25
     - GR_PCLK0_1
     -
   * - rgmii_rxd[3]
     - C10
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rxd[4]
     - A7
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rxd[5]
     - B8
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rxd[6]
     - C8
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rxd[7]
     - D8
     -
     - 0
     - LVCMOS25
     -
     -
   * - rgmii_rxd[8]
     - E11
     -
     - 1
     - LVCMOS25
     - PCLKC1_1
     -
   * - rgmii_rxd[9]
     - D12
     -
     - 1
     - LVCMOS25
     - GR_PCLK1_0
     -
   * - rgmii_rxd[10]
     - E12
     -
     - 1
     - LVCMOS25
     - GR_PCLK1_1
     -
   * - rgmii_rxd[11]
     - A12
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_rxd[12]
     - D14
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_rxd[13]
     - E14
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_rxd[14]
     - A15
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_rxd[15]
     - B15
     -
     - 1
     - LVCMOS25
     -
     -
   * - rgmii_tx_ctl[0]
     - E10
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_tx_ctl[1]
     - C7
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_tx_ctl[2]
     - B13
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_tx_ctl[3]
     - D15
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txc[0]
     - B9
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txc[1]
     - E8
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txc[2]
     - A13
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txc[3]
     - C15
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[0]
     - D10
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[1]
     - C9
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[2]
     - E9
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[3]
     - D9
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[4]
     - C6
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[5]
     - D7
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[6]
     - E7
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[7]
     - D6
     -
     - 0
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[8]
     - C13
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[9]
     - D13
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[10]
     - E13
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[11]
     - A14
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[12]
     - E15
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[13]
     - A16
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[14]
     - B16
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - rgmii_txd[15]
     - C16
     -
     - 1
     - LVCMOS25
     -
     - SLEWRATE=FAST
   * - spi_cs_n
     - R20
     -
     - 3
     - LVCMOS25
     -
     - PULLMODE=UP
   * - spi_miso
     - U20
     -
     - 3
     - LVCMOS25
     -
     -
   * - spi_mosi
     - T20
     -
     - 3
     - LVCMOS25
     -
     -
   * - spi_sck
     - P20
     -
     - 3
     - LVCMOS25
     -
     -

.. pin-table-end

