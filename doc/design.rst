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
     - link_rx_lanes, lane_rx, rx_word_path, rx_eye_train, rx_deskew, rx_regs (lane/)
     - rx 150, core
   * - Transmit lanes, word builder, meta-framing, TX CDC
     - link_tx_lanes, tx_word_builder, lane_tx, tx_regs (lane/)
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
   * - Receive clock watch, one per plane
     - clock_watch (mgmt/)
     - rx 150, core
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

Every reset is active high, asserted asynchronously and released on the domain's clock by reset_sync in the top level. A unit sees only the resets of the domains it runs in. A clock-domain crossing always uses one of: async_fifo (Gray pointers), sync_level (two flops on a slow level), the register bridge (toggle handshake with held data), reset_sync, or a Gray-coded count that moves by at most one per cycle (the two read counts of the TX CDC FIFO, see Transmit lanes). An async_fifo refuses writes (full asserted) and reads (empty asserted) while either side is in reset, and restarts only after both sides have left reset. It has an input of each side's reset for that reason. Each side holds from a flop of its own, loaded from its reset and the other side's reset crossing, so the hold starts and ends one cycle after the reset (see the specification, Domain resets).

Receive lane domains are also held in reset while their forwarded clock is absent. The clock monitor in mgmt_clk drives that reset request.

The monitor is slow, so core_clk also watches each receive clock. clock_watch (watch_a, watch_b in the top level) divides rx_clk by a free-running 3-bit counter with no reset, whose top bit crosses into core_clk through sync_level. After 12 core_clk cycles with no change of that bit its stopped flag is set, and the top level drives the link core and plane_failover with rx_aligned & ~stopped, so every core_clk user sees one alignment. The flag goes back into rx_clk through a second sync_level (realign), which link_rx_lanes ORs into the deskew's stop input. When the clock returns, the deskew drops its frozen alignment before the watch lets go. The flag clears on the third change after the stop, and only while the lanes' own rx_aligned is low, so the plane comes back only through a fresh alignment. The specification derives the timing. The unit testbench tb/unit/clock_watch_tb.sv (make -C tb/unit watch, part of make regaccess-check) stops the receive clock at 40 phases against core_clk and requires the stop flag within 16 core_clk cycles of the last rx_clk edge (it measures 15, since the simulation has no metastability), no stop with the receive clock at a third of its rate, and a release only after the lanes report no alignment, at least nine rx_clk cycles after the return. A copy with a 20-cycle quiet time and one that releases on the first edge back must both fail it.

The watch takes its reset from its link core's copy of core_rst (link_rst). After a core reset it starts with the clock taken as running, so a clock that stopped before the reset is seen again 12 cycles after it, and its frozen alignment and far-end status reach the link core for that long. No word can arrive then, because the RX CDC FIFO stays shut until its stopped write side has seen the core reset end, and far_xon stays all XOFF from its reset.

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
     - the TX CDC FIFO holds fewer than 32 words and fewer than the lane side's read counts allow, both judged from synchronized values (see Transmit lanes)
   * - tx_fill[9:0]
     - link_tx_lanes to core
     - the TX CDC FIFO's fill as its write side judges it, words until they leave the FIFO's output register
   * - rx_word[64:0], rx_valid
     - link_rx_lanes to core
     - received word, one per cycle at most, with no back-pressure
   * - rx_aligned
     - link_rx_lanes to core
     - receive link aligned, synchronized to core_clk
   * - rx_lane_status[7:0], rx_far_lane_status[7:0], rx_far_link_status, rx_far_retransmit, rx_far_reported
     - link_rx_lanes to core
     - this end's lane lock, the far end's diagnostic fields, and whether every lane has delivered a diagnostic word with a good CRC32 since its meta-frame lock, synchronized to core_clk

The core may leave tx_valid low while tx_ready is high only while the TX CDC FIFO (tx_fill, the fill judged at the write side) and its own output buffer hold the low mark of 22 words or more. Below that it sends idle control words when no burst is ready. The core must take rx_word in every cycle that rx_valid is high.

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
- mac_rx decides each RX FIFO entry (start, middle, end or abort, with its word) beside its frame logic and writes it to the FIFO one rxc cycle later from a plain register stage, so the route to the EBR starts at a flop. The room flag is registered from the FIFO fill, which counts a write two cycles after it. Data entries are at least four cycles apart, so the flag still sees every earlier entry, and the FIFO limit of DEPTH − 3 keeps room for the entry, the end entry that follows it and the flag's own lag.
- mac_rx and mac_tx keep their counters in mac_counter_bank, a LUT RAM with a valid bit per slot in flip-flops. An update passes three stages (entry, RAM read, add and write). A register read is decoded from the port's registered request, registered in the bank and served one cycle later from that register, so the bridges of the gtx and rxc domains wait LATENCY 3. A slot restarts from the increment alone when a read of it is served in any cycle up to the increment's write. The read served in the write cycle is known from its request one cycle earlier, so the RAM write data is chosen from registers only. Updates of one slot in consecutive cycles are not allowed, and a simulation check stops on them. tb/mac/counter_bank_tb.v (make mac-unit) checks every served read against a reference model with random adds, reads and near-full slots, and must fail on a bank without the early term.
- chan_queue has four write inputs, one per classifier, and writes one word per core_clk cycle, interleaving ports word by word. A packet is linked into its channel only at its end, and a packet with error, or one that meets a full channel or pool, is dropped and counted. The write stage reads and writes the port contexts through ctx_port, a kept copy of its port number w_port. w_port stays beside the write arbiter for the offers, and the copy can sit beside the contexts, so the hop from the arbiter lands in a flop and not ahead of the page decision. A simulation check compares the two.
- chan_queue keeps four level bits per channel in registers, bit k set while the channel's use plus k reaches its limit. The write stage refuses a page on bit 0, or on bit 1 when the channel took a page in the cycle before. The level bits of the next word's channel are read a cycle ahead, for every port beside the write arbiter, so the 32-way channel multiplexer sits in the cycle before the page decision. The read is indexed by the staged word's own channel field, which relies on the classifier holding the packet's channel on every word, and it takes only register bits: level bits 2:0, which refresh paths write the channel, whether it took a page, and whether the write stage holds the same channel. In the write stage the page that this channel took in the cycle before is forwarded from took_late, so no per-channel register waits on the pool's grant. Three refresh paths recompute a channel's bits from the running counts in three register stages (read, margin, write): the channel that took a page, the one that freed a page, and the channel last addressed on the register bus. Each path adds every page the channel took after its read, so the bits always hold every page taken up to the cycle before. A page taken in a cycle in which no path writes the channel shifts its bits down by one place. A freed page counts from the fourth cycle after it is pushed back, and a CHANNEL_LIMIT write from the fourth cycle after the queue takes it, long before the host sees the write complete. A simulation check in chan_queue counts every channel's pages and the pool on its own and stops on a page taken at a limit, or refused below both limits with the latencies above.
- The page decision ends at registers. The pool count takes a page one cycle late, and the pool flag is two registers, for the count as it stands and for one page more, between which the page taken in the cycle before chooses. The pool flag therefore still counts every page taken at once, and a freed page or a POOL_SIZE write from the second cycle after it. The free list registers its take, so its state lags one cycle, and its page and availability outputs are forwarded past that take. Simulation checks compare each forwarded value with the value computed without the split, every cycle for the pool flag and the free list and wherever a page is decided for the stop bit: the per-channel stop registers of the earlier design, the earlier pool flag and the earlier free list run beside the RTL in simulation only.
- took_late, the page taken in the cycle before, has loads in four places that lie far apart: the page decision (the stop bit and the pool flag), the offers beside the write arbiter, the three refresh paths and the 32 channel flags. Each of these groups reads a kept copy of its own (took_decide, took_offer, took_refresh, took_flags), and took_late itself is left with the page counts and the pool count. The free list's registered take holds the same value and is kept apart from them as well. All six are loaded from the same value under the same reset, and a simulation check stops if one of the four copies differs from took_late.
- A bad, refused or cut packet is handed to queue_walker as a chain of pages, which it returns to the free list. Its chain queue holds four chains, and the write arbiter takes a word only while the walker has room. The room goes to the arbiter beside the input slices, so it is a register, taken from the chain count of the cycle before. That count can have grown by one since, so the room is given at two chains or fewer where the unregistered room allowed three. It therefore never admits a word that the unregistered room would have refused, and it holds the inputs back only while two chains wait, which takes a burst of drops. A simulation check in queue_walker stops on a room given with more than two chains queued and on a chain queue overflow.
- A register read of the queue addresses its LUT RAMs (limits, the page counts and the packet tallies, the drop counters) from bus_chan, a kept copy of the channel field of the queue's register stage. It loads from the core bus under the same condition as the stage, so it holds the same value, and the placer can put it beside the RAMs while the stage serves the decode and the writes. The read, the tally differences and the answer multiplexer then fit in the one cycle that the core LATENCY of 2 leaves the unit, with no added cycle. A simulation check stops when bus_chan differs from the stage's field.
- The buffer is two banks (even and odd words) of 5,120 × 72 in five groups, each group holding 1,024 words of both banks in eight DP16KD (1,024 × 18, port A writing, port B reading). A word leaves the write stage through one register stage and then the group's input stage, and each group has its own copy of the address, data and enables so that it can sit beside its EBRs. A read passes the group's input stage, the EBR and its output register (REGMODE OUTREG), and the group select follows the output register in the same cycle as the reader's output register. A read therefore takes three cycles, one more than with a central address, and a write reaches its EBR two cycles after the write stage. The reader reads a page only after its packet is linked, and a freed page is written again no sooner than three cycles after its last read, so the order of reads and writes is unchanged. The placement of flow/ebr_place.py spreads every group's eight EBRs over the queue's EBR columns, so a select in front of the readers fanned out over 34 columns and 36 rows (7.17 ns of routing on its first hop in the routes of run 44, runs/45-queue-select-ooc.md). Each EBR now has a kept flop of its group's select, and its 18 outputs are gated by that flop in kept LUTs beside it. A group that is not selected drives zero, so each reader only ORs the five groups, and no select net leaves an EBR. The select still follows the last address, read or not, the gates take the cycle of the reader's output register as before, and no cycle is added. Simulation checks compare every select flop with the group select computed once, and each reader's data with the old multiplexer over the raw EBR outputs.
- Downstream, mac_port p accepts a packet stream in core_clk into its port TX FIFO (store and forward). It asserts port_tx_xoff[p] when the FIFO fill passes the threshold of the specification, and port_tx_open[p] while a packet is partly written. The FIFO memory is built from segments of one EBR depth (512 rows of 35 bits), and each EBR output is registered before the multiplexer that selects the segment, so the gtx_clk read path runs from an EBR straight into a register at every depth (runs/05-tx-fifo-read-path.md).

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

The queue cuts bursts itself, because it knows the rest of each packet. The two links share the queue's read port: each link has its own request and burst signals, and the queue serves the requests in turn. A link keeps at most three requests outstanding and places the words in its prefetch buffer. It starts a burst on the wire only when all of its words are there.

Register slices
~~~~~~~~~~~~~~~

The queue and the classifiers sit in the centre of the device, the link cores at its two sides and the MACs along the top. Every core_clk interface between them is registered at both ends, and a path that still crosses half the device passes a register slice between the two, in linecard_top. A handshake uses skid_stage, a slice with a spare entry, so that ready is a register as well. The link cores' port list is unchanged, and each link core registers chan_ready, the burst words and port_tx_xoff at its input.

.. list-table::
   :header-rows: 1

   * - Interface
     - Sending end
     - Between
     - Receiving end
   * - classifier words (valid, ready)
     - skid_stage in the classifier
     -
     - skid_stage per port in chan_queue
   * - burst_req (valid, ready)
     - the scheduler's request register
     - skid_stage request_slice_a, _b beside each link core
     - skid_stage per link in chan_queue
   * - burst words (bq_*)
     - the reader's output register
     - bqa_mid, bqb_mid
     - link core input register
   * - chan_ready
     - chan_queue output register, loaded from the next flag values
     - ready_mid_a, ready_mid_b, masked by the port's plane after the slice
     - link core input register
   * - downstream words (dn_*)
     - the deframer's output register
     - dna_mid, dnb_mid, one per plane so both planes take the same number of cycles
     - the port's register in linecard_top
   * - port_tx_xoff
     - mac_port register
     - xoff_mid_a, xoff_mid_b
     - link core input register

The slices cost latency only, and the specification (Channel queues, Port transmit FIFO) counts it. Three rules depend on it:

- A link grants at most three bursts that are not yet started, and the reader's request FIFO takes three, so neither request slice ever holds a request back and a scheduler sees ready high whenever it asks.
- The port mask of each plane's scheduler is applied after the chan_ready slice, so a port leaves a plane's scheduler in the same cycle as it did without the slice.
- chan_queue takes drop_port_req three cycles late, so a request granted before a port's channels left the plane is queued at its reader before the discard looks for it.

The plane control signals from plane_failover (sched, accept, holdoff) and the register bus stages have no slice.

Link core
~~~~~~~~~

- burst_framer l takes bursts from its prefetch buffer and produces the link word stream, adding burst and idle control words with the CRC24 and the XON/XOFF calendar. It holds up to three granted bursts and raises the request for burst k + 3 when burst k starts. Where no whole burst is ready it waits while tx_fill and the output buffer hold 13 words or more and tx_limit is 32 (lanes_supplied), with its whole pipeline held, and writes an idle control word only below that. In the upgrade image the transmit pointer of retx_link follows the same rule. A burst whose port is not on the plane (accept low) is taken from the prefetch buffer unsent, also while tx_ready is low, and a dropped last burst is reported to FAILOVER_DROPS through window_packets. In the upgrade image retx_link drops such a burst instead, at its head stage below.
- link_scheduler l chooses the next channel among those with chan_ready, whose port is on plane l (port_plane), and that the far end has XON. Strict priority between the eight levels, round robin between ports inside a level, one burst per grant.
- burst_deframer l takes rx_word, checks the CRC24, takes far-end XON/XOFF from each control word with a good CRC24 (far_xon[31:0], all XOFF while rx_aligned is low), and delivers the packets of every port p that it takes to the mac_port TX inputs. It takes port p once accept_l[p] has been high for 128 core_clk cycles (ACCEPT_GUARD) and shows it on port_taken[p]. It has no back-pressure. A packet for a port that does not accept it, or that breaks the one-open-packet rule, is dropped and counted.
- The deframer holds each burst in a store of 64 words of 64 bits in LUT RAM until the control word that ends it has been checked. The store is four banks of 16 words, and each bank has its own registered copy of the write and read pointers (bits 5:0), loaded from the same next values as the pointers, and decodes its own write enable and read select from it. No pointer bit then reaches more than the 16 cells of one bank. A simulation check compares every copy with its pointer in every cycle. The burst decision (the CRC compare and the burst checks) is registered before it moves the pointers, and the data word is written a cycle later with it, so the compare and the pointer copies are a cycle apart. The store's room check therefore refuses a word while two places are free. The store stays in LUT RAM because an EBR would add a read cycle to the delivery path and 2 DP16KD per link, against the shipping image's 87 of 208.
- At most one plane accepts a port at a time, so the top level ORs the two deframers' per-port outputs into each mac_port TX input (dn_valid, dn_data, dn_sop, dn_eop, dn_bytes, dn_error, no ready). A port TX FIFO that overflows drops the packet and counts it.
- The XON/XOFF bits that framer l sends for channel c are 1 exactly when port c div 8 takes downstream packets from plane l (accept and port_taken both high), port_tx_xoff is low, and no move back holds it off (during a move back the channel with the port's open packet stays XON). The specification gives the reason port_tx_xoff has no exception.

Receive lanes
~~~~~~~~~~~~~

Only the gearbox is per lane. Each lane_rx holds the DELAYF and its move sequencer, the IDDRX2F, the 4:67 gearbox with bit slip, the word lock logic (rx_word_lock), the holding register of the completed word, which is the gearbox output register, and the register stages to and from the link's shared logic (see Lane stages below). The gearbox holds the 70-bit window that contains the word and the word's offset in it (0 to 3). The lane selects the two framing bits from it for word lock, and shifts the word to offset 0 ahead of its first outward stage, so the shared pipeline gets the 67-bit word with a zero offset field. The rest of the link's word path is shared by its eight lanes:

- rx_word_path takes completed words round robin, one per cycle, and runs one pipeline for the link: inversion and descrambling, word type, meta-frame lock, the scrambler state check, CRC32 over the meta-frame and the diagnostic word. Each lane's state (lock state, position, missed sync words, scrambler state, CRC32) sits in an 8-entry LUT RAM, read in the cycle after the grant (the word multiplexer and the state read take the grant from registered copies) and written back four cycles later. The write-back stage carries the lane one-hot as well, so each lane's valid bit is set from its own bit and its own cleared flag.
- rx_eye_train advances each lane's training state (8-entry LUT RAM) by one step as the lane's word passes the first stage, and sends DELAYF moves, bit slips and the hunt level back to the lane. It registers the word path's lane number and the lanes' staged flags on its own side before the state read. The state RAM is split into four groups of 22 bits, and each group reads with its own registered copy of the lane number and writes with its own copies of the write-back lane and enable, while the valid bits, the hold-off counters and the staged flags read a fifth copy. Routed runs had shown the single lane register driving the addresses of all 88 bits over 11 to 34 columns. The state is decoded one-hot in stage 2 together with the run and relock conditions. Stage 3 turns each branch of the state machine into an action term and registers a select per field and the commands, and stage 4 builds every field as an AND-OR of its selects, so neither stage has a priority chain. The state is written back four cycles after its read, and the lane's commands and flags are set from registers a cycle after stage 4. A per-lane hold-off counter, loaded as a command leaves, passes over a word of the lane that enters before the command's effect can come back through the stages.
- rx_deskew writes the words into one 32-entry LUT RAM, four words per lane, and reads a stripe in lane order once every lane holds a word. The sync flag that each entry keeps comes from rx_word_path, which sets it at a locked lane's sync position from the lane's count and, before lock, on a word that matches the sync word. Each lane's pointers, sync flags and arming take that lane's bit of a one-hot lane number, which rx_word_path registers beside the binary one, so no write decision decodes the lane. The stripe read keeps the lane read now one-hot and the next lane in a register of its own.
- rx_regs keeps the 33 event counters in LUT RAM behind one read-modify-write pipeline of four stages (gather and RAM read, forward, sum, write), which a register read enters. A slot of the same counter one, two or three slots behind another takes the value from the pipeline, because the RAM does not hold it yet, and a simulation check compares every sum with a plain copy of the counters. The forward stage also registers the counter's upper 28 bits plus one, in four blocks of seven, and for each block whether every block below it is all ones, so the sum stage adds only 4 bits and picks each block by that carry and its flag before the answer multiplexer. The register latency is four rx_clk cycles from the block's input, plus the request stage in link_rx_lanes.

The counter pipeline's selects and compares all start from flops. The block keeps three copies of the slot index (gather select, RAM address, valid select), each in a kept block, because yosys had merged the gather select into the RAM address copy and hung the gathers, the compares and the valid select on the net that addresses 33 words of LUT RAM. Every slot's compares against the slots one, two and three stages on are made a cycle early and registered: a scan slot's from the scan's next counter, which is a register of its own, and a request slot's from the counter of the address at the block's input, in separate flops, so that take_read has only the valid select in front of it. Each byte of the forwarding AND-OR takes its four selects from kept copies of its own, because one select flop for all 32 bits spread over 8 to 10 columns with 3.3 ns of routing in the route of shipping seed 1 on commit 2d1df61. The upper increment is split into four 7-bit blocks, so the longest carry behind the AND-OR is 4 cells (in the shipping netlist of commit c93361d 10 cells from a select copy to sum_upper_below, where 18 reached sum_upper_full on commit 2d1df61). None of this moves a slot, an answer or the latency. A simulation check holds the early compares to the compares of their own cycle. The unit bench tb/unit/lane_regs_tb.sv (make -C tb/unit lane-regs, part of make regaccess-check) drives random events (each counter at most once in 16 cycles), clearing reads, peeks and other accesses at least seven cycles apart, starts four counters below a long carry of the upper increment or near saturation, and requires every event to be read back exactly once and the saturating counter to read all ones. Copies with the scan slot's far compare or the request slot's landed compare made against the wrong stage, with the top block of the upper increment picked without the carry of the block below it, or without saturation must fail it. Out of context on seed 1 the lane unit reaches 185.6 MHz on commit c93361d, against 201.6 MHz on commit 2d1df61, whose worst path was in the deskew (runs/46-rx-counter-reset.md). Its worst path is now the counter sum from sum_value through the AND-OR and a 4-cell carry into sum_upper_below (5.39 ns, 3.44 ns of it routing), which abc maps with three cells for the AND-OR and three for the flag of the blocks below. Earlier out-of-context trials of an increment in two 14-bit halves joined in stage 3 (168.4 MHz on seed 1) and of the landed value and the RAM entry chosen in stage 1 (191.3 MHz) were dropped. Only a whole-device route shows whether the select copies take these paths off the worst list.

The arbiter keeps one pending bit per lane beside it. A lane's staged load pulse sets the bit in the cycle before its staged word changes, since the gearbox decides the load a cycle ahead, so the bit adds no cycle to a word's wait. The grant clears the bit. The state RAM, the training controller and the word multiplexer each take the grant from a copy of their own. Each shared unit, and the status logic of link_rx_lanes, takes the domain reset from a flop of its own as well. These flops and the lanes load from a first stage of kept copies of rx_rst (one per half of the lanes, one for the shared units), because the synchronizer sits with the clock module, 61 columns from plane A's register block in the route of upgrade seed 2 on commit 2d1df61 (doc/implementation.rst, Clock and reset plan).

The round robin search runs a cycle ahead of the grant. The next cycle's pending bits follow from the present ones, the grant register and the load pulses, so for each lane that may be the last one granted the arbiter registers, one-hot, the lane that the search picks after it. The grant then only selects the entry of the last granted lane (also held one-hot) and masks the lane granted in the cycle before. This gives in every cycle the grant of the one-cycle search it replaces. Each row's order after lane h is two windows of four lanes, the one from h + 1 and the one from h + 5, which ends with h. Each of the eight windows has its first request and its any-request as kept terms, and each entry is one function of at most three of them. The pending clear takes a grant copy of its own (grant_clear), so the search does not share the grant net with the selects, and a simulation check compares the copy with the grant. In run 40 abc had shared the masks along each row into chains, 8 LUT levels from the grant to the search register in the shipping image (7.61 ns, shipping seed 2). The keeps are not a hard boundary for abc, which still duplicates a next pending bit into a window term where that saves area. With rx_word_path synthesized alone (synth_ecp5, counted by flow/logic_depth.py) the search register is now 4 logic cells from the grant, against 5 before. In the lane unit's out-of-context netlist it is 4 to 5 cells (commits 1a3f15d and 3bab945), against 5 before, so the gain in the device is known only from a whole-device route.

The word multiplexer is split by lane pairs. Each pair has a select copy of its own, loaded from the grant, and reads its two staged words into a 67-bit window register beside them. Stage 2 takes the OR of the four windows, so no select spans the side and the word crosses to the pipeline from a register beside its lanes. The word still reaches stage 2 in the cycle after the select, so the split adds no cycle. The 9-bit head for the training controller keeps a select copy of its own and is read in the select cycle as before. A unit bench (tb/unit/word_path_tb.sv, make -C tb/unit word-path, part of make regaccess-check) compares the grant, the lane number, the head and the stage 2 word with the one-cycle search and a single select register in every cycle, and checks that every word is granted within 8 cycles of its pending bit. Copies with the search run on the present pending bits, or with one pair's select crossed, must fail it. Every copy carries a keep, but that the copies survive synthesis as separate flops has not been checked in a synthesized netlist.

The RX CDC FIFO sets READ_POINTER_STEPS = 2 in async_fifo, so its write side converts the synchronized read pointer from Gray code in two registered steps. A binary bit is the parity of its Gray bit and all bits above it: the first step registers that parity inside each block of three bits, and the second adds the parities of the whole blocks above, so no bit has more than four inputs in either step. In the lane unit's out-of-context netlist the steps take 2 and 3 logic cells, against 5 for the one-step conversion (runs/38-word-path-splits.md). The write side's fill then follows the reads one lane cycle later, so it can read one word high but never low. The read side, and with it a word's residence, is unchanged, and the other async_fifo instances convert in one step. A unit bench (tb/unit/async_fifo_tb.sv, make -C tb/unit fifo) runs both conversions side by side on the same traffic, with resets of either side, and requires the two-step pointer to equal the one-step pointer of the cycle before, the two fills to differ by at most one word, and the read sides to match. A copy with a broken second step must fail it.

The write side's fill in this FIFO is formed from registered pointers only. Both the fill with a write in this cycle (from a registered wr_ptr + 1) and the fill without one are subtracted from rd_ptr_at_wr in parallel, and wr_accept only selects which one wr_used takes, so wr_used sits behind one 10-bit carry chain and one LUT. The full flag is decoded from the registered wr_used on bits (bit 9, or bits 8 to 0 all set, for DEPTH − 1 or more), with no carry. In run 40 the one-step form closed a loop from wr_used through the carry chain of its full compare, wr_accept and the carry chain of the add back to wr_used (21 cells, 7.43 ns, shipping seed 4). The first split registered the full flag from the two subtractions, so the flag's input still passed a carry chain and a 9-input AND (11 levels with 5.28 ns of routing, upgrade seed 1 of the routes of commit 2d1df61, rxa_clk 142.3 MHz). Now the only loop runs from wr_used through the full decode and wr_accept into the select of wr_used. In the lane unit's out-of-context netlist of commit a35bfcd it takes three LUT levels, and wr_ptr or rd_ptr_at_wr reaches wr_used through five carry cells and one LUT (flow/logic_depth.py). abc first chained the AND of the nine low bits into four LUTs in a row (five levels round the loop), so the decode keeps two partial ANDs (bits 3 to 0 and 7 to 4) as kept nets.

The decoded flag has the value of the registered one in every cycle, because that register was loaded with the same decode of the value that wr_used took in the same edge. The fill and the full flag therefore keep the values of the one-step form, and no cycle of staleness is added. wr_used is wr_ptr less the read pointer of the cycle before, so it counts every word written up to this cycle and can read at most one word high, as stated above. The two readers see this as follows. The write gate (wr_accept) refuses a word at a fill of 511, so a fill that reads one high can refuse a word one cycle early and never takes a word into a full memory. The overflow flag of link_rx_lanes (a write offered at a fill of 511 stops deskew and realigns) fires in the same cycles as before. The stripe rate is at most 71.64 M words/s against 90 M reads, so neither fires in operation. The bench requires the fill to equal the one-cycle sum of the FIFO's own pointers and the full flag to follow it in every cycle. A copy whose full flag rises only at a fill of 512 must fail it.

A staged word that changes in cycle c is granted between c + 1 and c + 8, since at most seven other lanes can be ahead of it. A lane's next word arrives 16 or 17 cycles after its last, so it can be granted again 9 cycles after its previous grant at the earliest, and its state is written back well before. In simulation, rx_word_path checks this on every grant (lane_hazard) and stops on a load pulse that finds its lane's pending bit still set (word overrun). LUT RAM has no reset, so each lane has a valid bit in flip-flops for its word path state (state_valid) and for its training state. An entry without its valid bit reads as the initial state. The word path bit is cleared by the domain reset and by the lane's word lock loss, and the training bit by the domain reset and by RX_CONTROL. A write-back of a word read before such a clear is dropped.

Lane stages
^^^^^^^^^^^

A link's eight receive lanes sit at their pins over most of one side, and the word pipeline and the training controller lie 20 to 81 tiles away from them (run 40). Each signal between a lane and the shared logic therefore crosses S register stages owned by the lane, so that distance costs latency instead of timing. The stages are data registers with no enable and no reset, so they pack densely and the placer can spread them over the distance.

.. list-table::
   :header-rows: 1

   * - Direction
     - Signals
     - Bits
   * - lane to shared logic
     - staged word (67 bits at offset 0), load pulse, word lock state, sync header error and word lock loss pulses, delay busy
     - 72
   * - shared logic to lane
     - delay load, delay start, delay count, direction, slip forward, slip back, hunt
     - 11

Nothing goes back to a lane for the word. The holding register loads at most once in 16 cycles and keeps its word until the next load. The staged word changes S cycles after the holding register, and its load pulse arrives S cycles after the gearbox's decision, a cycle ahead of the staged word. The staged word is thus stable for 16 cycles after its pulse, and the arbiter reads it within 9. A pulse that finds its lane's pending bit still set is an overrun, which sets bit 17 of RX_LANE_STATUS until the domain reset. The sync header error and word lock loss pulses enter the counter pipeline from the stages as before. The reset does not reach the stages, because the domain reset lasts at least 16 cycles and the pulses are gated by the lane's reset before the first stage.

The delay count and direction are one bus from the controller to every lane, so yosys merged the stages of those six bits of all lanes with the same S into one flop each (opt_merge), and one lane's stage drove the delay sequencers of the other seven across the side. Every command and outward stage therefore has a keep on its always block, and so do the controller's lane copies. ``make lane-stages`` checks both synthesized images with flow/lane_stage_check.py: every bit of every lane's stages and of each controller's copies must come from a flop that no other checked bit shares, with exactly S stages per lane. It also synthesizes a small case of two lanes and a controller (tests/cases/lane_stages/two_lanes.v), which must pass, and the same case with the keep attributes removed, which must fail on the shared stage and copy flops. The word's five upper bits are zero and are added after the stages, so the outward stages are 72 bits wide.

The training controller sees a lane's busy flag and word lock only through the stages, so a command's effect reaches it 2S cycles later than without them. The loop from a word to the first word that shows its command's effect is 7 + 2S cycles, and the lane's hold-off counter passes over any word inside it (Relock and deskew, Lane stages, in the specification). In simulation, rx_eye_train stops on a read of a lane before its last state is written back and on a word judged inside a command's loop. The controller alone is benched by make -C tb/unit train, with copies that break each check.

S is set per lane by LANE_STAGES of link_rx_lanes, two bits per lane, and linecard_top gives plane A one stage on every lane (16'h5555) and plane B two (16'hAAAA). We chose it from sixteen routed placements: the eight of run 40 (commit 542e28a, both images, seeds 1 to 4, S = 2 on every lane) and the eight of commit 2d1df61 (the same images and seeds, S = 1 on plane A and 2 on plane B). flow/lane_stage_distance.py reads their placement.csv files and prints the table below. For each lane it takes the worst Manhattan distance over the runs from the lane's input cell at its pin to the median position of its word path pair (the pair's select and window register, which take the staged word) and to the median of the training controller's cells, and the same distances from the median of the lane's gearbox cells. It also gives the widest span from a flop of the gearbox's word offset to a flop of the lane's first outward stage.

The pin is the only fixed end, because the placer moves the gearbox and the stages with the shared logic. Between the pin and a shared register a signal takes S + 2 register hops: between the I/O cell and the lane's first or last flop (the gearbox input or the delay sequencer), the S stages, and into the shared unit. A hop of routing covers about 22 tiles at 150 MHz (6.05 ns of routing over 25 rows on the worst rxa_clk path of run 25). A lane therefore takes the least S from 1 to 3 for which both of its pin distances stay within 22 (S + 2) tiles, and each link takes the largest S of its lanes.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Pin to word path pair, tiles
     - Pin to controller, tiles
     - Gearbox to pair, tiles
     - Gearbox to controller, tiles
     - Offset to first stage, tiles
     - S for the lane
   * - plane A, lanes 0 to 7
     - 20 to 41
     - 41 to 50
     - 6 to 12
     - 22 to 37
     - 34 to 53
     - 1
   * - plane B, lanes 0 to 6
     - 48 to 53
     - 78 to 87
     - 7 to 14
     - 40 to 45
     - 35 to 48
     - 2
   * - plane B, lane 7
     - 26
     - 51
     - 5
     - 40
     - 45
     - 1

On both planes the controller, not the word path, sets S. Plane A stays within the 66 tiles of one stage with 16 to spare, and plane B within the 88 tiles of two stages with 1 to spare (lane 0 on upgrade seed 3 of commit 2d1df61, 81 in run 40). Plane B's lane 7 alone would take one stage, but it keeps the link's two, so that the lanes of a link reach the shared side in the order in which their gearboxes complete, which the deskew region count and the arbiter's re-entry case (test_lane_reentry) were worked for. The earlier choice, from run 28's placements with one stage allowed only within 30 tiles of the pin, gave S = 2 on every lane. The stages add S lane cycles each way.

The one lane path among the worst paths of those routes does not depend on S. On upgrade seed 3 (rxa_clk 146.2 MHz) lane 7's word offset at (22,7) selects a bit of the word into its first stage at (3,11), two LUT levels with 6.07 ns of routing. In that run lane 7's shift and window registers and its first stage sit along the pin (columns 2 to 22, median 3), while the offset sits with the gearbox's control 15 to 20 columns in, and its two flops reach all 67 word multiplexers. That span is 28 to 40 tiles with one stage on plane A and was 34 to 53 tiles with two in run 40, because the multiplexers lie ahead of the first stage whatever S is. The same path, lane 7's offset at (18,23) to its first stage at (2,20), was already the worst rxa_clk path of upgrade seed 3 in run 33 with two stages on every lane (130.5 MHz, 6.78 ns of routing). A second stage on plane A would therefore add a lane cycle each way and leave the path as it is, so S stays as it was. The path needs the offset copied per group of word bits beside the multiplexers, loaded with the take in the same cycle as the offset itself. rx_gearbox does not yet present its next offset for that, so the copies are not in the design.

Replay unit (upgrade image)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With RETRANSMIT = 1 each link_core holds a retx_link between its framer and the transmit lanes. The framer then only prefetches bursts. retx_link admits a whole burst from the prefetch buffer, writes its words with check bits into the replay buffer (REPLAY_WORDS × 72 bits, 1,024 or 1,536) and its descriptor into the ring (512 × 72 bits, indexed by sequence bits 8:0), and frames every word that goes to tx_word. The deframer keeps the expected number and drops what it may not accept, and retx_link holds the request state, the restart handshake and the ack processing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - head
     - registered copy of the prefetch queue's head entry, of its channel's truncation bit and of whether its port is on the plane
   * - admission
     - window, buffer space and handshake checks, number N, descriptor fields
   * - copy 1, copy B, copy 2
     - prefetch word read, fabric copy of the word, check bits, buffer write
   * - descriptor read
     - ring read of the pointer's number (or of an ack's number), fabric copy of the read word, syndrome, correction, four cycles
   * - S0
     - slot choice: data word, cut, burst or idle control word, retransmit control word; buffer read address
   * - S1
     - buffer output register
   * - SB
     - fabric copy of the buffer word
   * - S2
     - syndrome of the buffer word
   * - S3
     - corrected word, or control word with its EOP turned to error after an uncorrectable word
   * - S4
     - CRC24 over the registered word into tx_word

Every stage from S0 on moves only when the link core's two-word output buffer has room, and the replay buffer's read enable is that room signal, so a stall holds the buffer output register. The receive side reaches the transmit side only through registers. An honoured request sets a pending jump that S0 takes at its next slot. An ack moves A, and one cycle later S0 takes from registers whether the ack covered the burst being sent, which it then cuts, and whether it passed the pointer, which then moves to A. A restart, fallback or failure clears the sequence state in the cycle after its cause. The buffer address comes only from descriptors and S0's own counter.

A word chosen in S0 in cycle t is in tx_word in cycle t + 5, passes that buffer, and is written into the TX CDC FIFO at the end of cycle t + 6, 7 cycles in all. Stages SB and copy B and the fabric copy in the descriptor read exist for timing: the block RAM's clock-to-output delay (about 4.2 ns) leaves no room for a check-bit or syndrome tree in the same cycle at the out-of-context target. The descriptor passes one extra register as well, so that it is still written in the cycle of the burst's first data word, three cycles after admission.

No burst is admitted in the cycle after a pop of the prefetch queue or after a clear of the sequence state, the two events that change the registered head or its truncation bit. The words freed by an ack leave the used count one cycle after A moves, and the space check sees them one cycle after that. A burst freed in the shipping format leaves the count one cycle after its last read, which keeps the transmit pointer's slot choice out of the count's adders.

A retransmit control word is taken in one cycle, which registers its ack's distances from A and N, and its window check follows in the next cycle, in which the ring read of a lookup already runs. An ack that needs a read therefore moves A five cycles after its take, and one that needs none two cycles after. In simulation retx_link follows every taken ack with the decision of the unsplit logic, made from A and N in the cycle of the take, and reports an error on a restart, an apply or an ack value that differs from it. It also keeps the used count with the shipping format's release taken at once, and reports an error when the two counts differ by anything but that release.

linecard_top sets WINDOW_WORDS from REPLAY_WORDS: 1,024 in the 1,024-word buffer, 1,127 in the 1,536-word buffer of the deepened window. With a limit below the buffer, admission also compares the burst's length with a registered count of the words left under the limit, which is the limit less the used count, taken in the cycle before like the free-word count. The limit is 1,127 words only while a register (window_deep) is set, which is loaded from the far end's deep-window bit when the sequence state is cleared and falls as soon as the bit is taken as clear. The bit arrives with the other far-end fields: rx_word_path carries bit 35 of each good diagnostic word through stages 6 to 9 in registers of its own, link_rx_lanes ANDs the eight lanes and passes the result through a synchronizer of its own, and retx_link takes it under the 8-cycle rule of the retransmit-capable bit. On the transmit side tx_word_builder, built with DEEP_WINDOW = 1, adds a diagnostic bit register that follows the retransmit-capable bit, and with DEEP_WINDOW = 0 it builds the diagnostic word as before.

A fallback clears the transmit side in the cycle after it, as a restart does. The receiver leaves the retransmit format later, at the cut (specification, Capability and fallback). retx_link counts quiet cycles (quiet_count) while the link is aligned and no retransmit control word with a good CRC24 arrives, and sets both the count and far_quiet back to zero on such a word and whenever rx_aligned is low. far_quiet is set when the count reaches 540.

- If far_quiet is set at the fallback, the clear in the next cycle is the cut. It also clears the deframer's expected number through seq_clear, the discarding state and the replay watch, and raises abort_all.
- Otherwise the receiver stays in the retransmit format (rx_tail), and that clear leaves it alone. seq_active is active_q, rx_tail or the wait for the far end's capability. In the tail the receiver keeps E and its discarding state, and an accepted burst E ends a discard and a replay watch as before. No request and no retransmit control word goes out, because both need active_q.
- The cut is the first cycle of the fallback wait in which far_quiet is set. One cycle later seq_clear and abort_all are raised for one cycle (tail_cut) and the shipping format's rules apply.
- An activation ends the tail with the clear of both directions.
- cut_due marks that the cut is still to come and carries the abort. It is set at a fallback and at the first take of the far end's bit after a core reset when the bit is clear (reset_wait), which starts a fallback wait of its own with the receiver in the shipping format and nothing counted in FALLBACKS.

The fallback wait, in which no burst starts, ends when retransmission is active again or when far_quiet and 600 cycles since its start both hold. In the wait the ack time-out does not count while rx_aligned is low.

retx_link raises replay_due while a replay or the far end's held bursts can still bring a burst sent before a move's XOFF (specification, Replay watch and Fallback during a move back), and the link core ORs it into port_dn_open with the receive fault flag. While the receiver discards, replay_due is a flop (replay_doubt) that is set with a request made on a receive error, on the return of alignment or on resuming, and by a receive error or a cut burst during the discard. heard rises on a retransmit control word from the far end (the deframer's retx_valid, both restart flags clear, outside a handshake) whose answered field (retx_answered, bits 41:40) equals request_number while far_answered, the field of the far end's last such word, does not, once age_three, the cycles since the request three back, has reached 704, and only while far_known shows that no receive error, sequence gap or unaligned cycle came since the last such word. Every new request and every clear of the receiver drop it. age_zero to age_three shift at each new request and saturate at 704. replay_doubt clears when heard_time, a counter of aligned cycles since heard rose, reaches 96 with no receive error or cut burst since the request, or when the receiver returns to accepting. A renewal by the time-out leaves it clear. The transmit pointer puts honoured_number, the number of the last request honoured, into bits 41:40 of each retransmit control word. After the return to accepting replay_due follows release_busy, a flop that stays high for the 360 cycles of the hold release.

Three more flops and the handshake state hold replay_due high whatever the discarding state, so port_dn_open gains only an OR and a select between flops:

- replay_owed is set by the deframer's burst_shown while the receiver is in the retransmit format and not in a handshake, and clears when burst E is accepted or the receiver is cleared. A set wins over an acceptance in the same cycle, since the burst shown came after it. burst_shown is a register loaded for a burst that a good control word opened, that ends without being kept (closed, cut, or broken off by a loss of alignment or a retransmit control word) and whose number lies from E to E + 1,024. Data words that no good control word opened load nothing, since they can belong to a duplicate. The offset compare uses frame_seq and expected, which are both registers.
- fallback_wait holds the skid time at zero through this end's fallback wait, because the far end holds its committed bursts through its own.
- far_watch follows a 12-bit counter that fallback_wait and a low rx_far_link_status during the watch load with 2,070, and that counts down otherwise. The far end's link status comes from the receive lanes' diagnostic words (the AND over the eight lanes, each lane's field cleared at its loss of meta-frame lock) through their status synchronizer, so no new crossing is added.
- active_q && handshake holds it through this end's restart handshake, because the far end holds its granted bursts until it resumes.

retx_link takes core_rst itself and has five copies of it, one for each group of its loads: the transmit pointer with the word pipeline, the capability, admission, window and ack state, the receiver requests, the buffer copy with the descriptor write and read, and the events with the counters. Each copy is a kept flop, so all of them leave reset in the same cycle as the link core's own copy (Clock and reset plan in doc/implementation.rst).

Transmit pointer wait
^^^^^^^^^^^^^^^^^^^^^

S0 waits at the low mark instead of choosing an idle control word (specification, Low mark). The whole pipeline from S0 on holds during the wait, so the wait decision is part of the pipeline enable. Whether a slot is stuck (a burst slot in which no burst may start) takes the due check, the descriptor compare and the ack state, and decided in the same cycle that logic sat in front of the enable's whole fan-out. S0 therefore registers a cycle ahead whether the next slot will be stuck (slot_blocked). The pipeline holds when slot_blocked is set, the lanes hold the low mark, a burst is granted or admitted and not yet started, and no honoured request is pending. The enable is then a function of the output buffer's room, that register, the fill compare and a few flops.

slot_blocked is loaded from the terms that will hold in the next cycle:

- whether a burst runs then, from S0's own move in this cycle
- the due terms (urgent, the accepted count, the ack timer one below its limit), which stay set unless a retransmit control word goes out now
- the descriptor read's stage before d_*, compared with the pointer, which moves only with a start, a jump or an honoured request
- the descriptor count with this cycle's write

A term that can change within the cycle is taken toward blocked: an ack in its apply cycle, an ack one step before its apply with a request for sent_top, a pending jump, a pending honour and a clear. A guess toward blocked holds one cycle in which the pipeline could have moved, and the next load sees the real state.

The guess can miss a stuck slot only where a term of may_start changes by itself in the cycle: the capability bit falls, a handshake, a leave or a fallback wait starts, the active format changes, or the sequence state is cleared. may_start then stays low for much longer than a cycle, and no burst could start in it anyway, so at most one idle control word goes out at the start of such a change and the wait begins a cycle later. In simulation retx_link compares slot_blocked with the present stuck slot in every cycle where tx_ready is high and the wait is wanted, reports an error where the slot is stuck and slot_blocked is clear outside those changes, and prints at the end the number of cycles it held where the present slot could have moved.

Plane control
~~~~~~~~~~~~~

plane_failover runs in core_clk. It drives accept_a[3:0] and accept_b[3:0] for the deframers. port_plane[3:0] holds each port's current plane (0 for A, 1 for B), reset to 4'b1100. It takes the per-plane failure inputs (clock lost from the clock monitor, rx_aligned as gated by the receive clock watch, far-end link status), the move-back command from its registers, and the upstream and downstream packet-boundary signals of the link cores, and it drives port_plane, the per-port downstream hold-off, and the drop requests for packets in flight on a failed plane.

- chan_queue answers a rising drop_port_req[p] by discarding the rest of every partly sent packet of port p's channels, pulses drop_port_packet once for each packet it discards, and raises drop_port_done[p] when the port is clear. plane_failover counts the pulses in FAILOVER_DROPS.
- In the upgrade image, while retransmission is active on a moving port's old plane, the flip also needs a flag of the port (word_heard). It is set when that plane's link core reports retx_heard, a retransmit control word with a good CRC24 taken while retransmission is active, in a cycle where the skid time has passed. It clears whenever the skid count restarts or is below the skid time. The shipping image elaborates the flip as before.
- The end of every commanded move (any new MOVE_STATUS bit) raises move_ended for 16 core_clk cycles, long enough for the two-flop synchronizer in mgmt_clk, where its rising edge sets IRQ_STATUS bit 3. Move ends less than 16 cycles apart give one edge.
- mgmt_top takes move_ended and the four PLL lock signals with plane_failed on one sync_level: irq_sources bits 1:0 are plane_failed, 5:2 the inverted lock of the core, gtx, txa and txb PLLs (DOMAIN_CLOCK_ABSENT of those domains), and 6 is move_ended.

Transmit lanes
--------------

link_tx_lanes holds the TX CDC FIFO, one word builder for the eight lanes of its link, the eight lane gearboxes and the forwarded clock. The lanes run in step: one schedule in link_tx_lanes decides when every gearbox takes a chunk (11 bits, then 8) and when all eight copy their next word, which happens every 16 or 17 tx_clk cycles, four words in exactly 67 cycles.

At each word load the builder starts the next stripe and issues one lane word per cycle, lane 0 first, in a 12-stage pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - the word's kind from the meta-frame position, a FIFO word or a skip word for a payload position, the lane's scrambler state and CRC32 from LUT RAM
   * - 2
     - the 64-bit keystream, written back as the lane's new scrambler state
   * - 3
     - the clear payload (the state word takes its new state), scrambling, the CRC32 fold
   * - 4
     - the CRC32 update as partial sums of up to four folded bits each, ten per CRC bit (tx_crc32_groups)
   * - 5
     - the CRC32, each bit the xor of its partial sums
   * - 6
     - the CRC32 written back, and the diagnostic word's field
   * - 7 to 9
     - the ones in the sent payload, and in stage 9 the lane's running disparity from LUT RAM
   * - 10
     - the disparity word, and whether the running disparity is zero or positive
   * - 11
     - the inversion decision, the disparity written back, the 67-bit word and its one-hot lane write registered
   * - 12
     - the word into the lane's holding register

Each stripe's own word (sync, scrambler state, skip or diagnostic) is registered at the word load, so stage 1 makes one select per bit between it and the FIFO word. That select relies on every stripe having at most one kind and on FIFO reads only in payload stripes, which a simulation assertion checks. The eight holding registers take the word and their write enables straight from flops. The CRC32 update is cut into fixed groups of four folded bits because abc9, given the update as eight byte terms, shared their xors across the 32 outputs and built four to seven LUT levels. flow/gen_crc32_groups.py writes tx_crc32_groups.v from the polynomial.

The diagnostic word's three status bits (four with the deep-window bit) and the flag that says whether the issued lane's state entry has been written since the reset are chosen in the cycle before the issue, for the lane issued next, so stage 1 holds no eight-way lane select. The status levels come from synchronizers, so the earlier sample only adds a cycle to them. A lane's state is read in stage 1 and its last write-back, with its written flag, is in stage 11, and the flag is read a cycle before the issue, so a lane must not be issued again within 12 cycles. It is issued again only at the next stripe, at least 16 cycles later, and a simulation assertion checks the spacing. The running disparity is read in stage 9, so the LUT RAM read and the written flag's select have a cycle of their own ahead of the zero and sign compares, and it is written back in stage 11, two cycles later, far inside the spacing. LUT RAM has no reset, so a per-lane flag in flip-flops, cleared by the tx reset, makes an entry read as the seed and zero disparity until the lane's first word has passed. The first word after a reset is a sync word, which restarts the CRC32.

Each gearbox chooses its next chunk (bits 66:56, or one byte) a cycle before it takes it and holds it in a register of its own. The bits that enter the gearbox, its output nibble and the copy of the nibble beside the output cell therefore all come from flops of the lane, and only that last register drives the ODDRX2F. The payload of the word being sent moves up a byte at every take, so the next chunk's byte is always the top byte and the chunk register loads from flops with no select. A load comes only with the take of chunk 7 and restarts the payload at chunk 0, so the schedule's chunk index is not needed in the lane. A take never follows another take, and a word moves to the gearbox only together with a take, so the payload does not move between the choice and the take. Simulation assertions in lane_tx stop on a take in the cycle after a take or a load, and on a chunk that differs from the byte that the schedule's chunk index selects from the whole word.

The lane gearboxes copy their holding registers 7 cycles after the schedule's word load, and the builder writes lane l's holding register 12 + l cycles after it, so every write lands between two copies with at least 4 cycles to spare. The time from a FIFO read to the lane's first bit is set by these copies, not by the depth of the builder, so it does not change as long as every write lands before the next copy. A simulation assertion in lane_tx checks that each copy takes a word written since the previous one.

The builder reads the FIFO in the issue cycle of each payload word, with a registered read enable, and sends a skip word where the FIFO is empty. The FIFO instance counts a word as held until it leaves its output register (FILL_FROM_OUTPUT), so the core's rule of fewer than 32 words bounds every word held. Its RAM is four DP16KD placed by hand with their output registers (EBR_OUTPUT_REGISTER), because yosys infers no EBR output register and the EBR's clock-to-out (4.26 ns without it, 0.72 ns with it) would otherwise start a fabric path. Each runs as 1,024 × 18 bits with port A writing and port B reading, of which 512 words are used. Two EBRs in the 36-bit mode would do, but the timing database times the low half of a 36-bit read from port A's clock and register mode, which here is the write side, so nextpnr would see 4.1 ns on half the bits. sim/ecp5/DP16KD.v models only this use of the cell.

The four framing words of a meta-frame take no FIFO words, so 32 words could wait through them for up to 8 word times. The lane side therefore also limits the core by the reads that are certain to come. Four lane words take exactly 67 cycles, so every read is marked 67 cycles ahead by the word four positions earlier. Two counts are kept from the marks: the payload reads from 16 to 66 cycles ahead, and those from 0 to 15 cycles ahead that will find a word already in the FIFO. Each count moves by at most one per cycle and crosses to core_clk in Gray code, and the core writes only while the FIFO holds fewer words than their sum. A word written by the core becomes readable within 16 tx_clk cycles, crossings included, so every word is read within 67 cycles of the counts that admitted it. The first payload words after a reset have no marks and are sent as skip words. A simulation assertion compares both counts with the reads that follow them.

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

LATENCY is a parameter of the bridge, set per domain in mgmt_top, and every value from 1 to 5 is proved in formal/bridge. It is 5 in the two receive lane domains, 4 in the two transmit lane domains, 3 in the gtx and rxc domains and 2 in the core domain. Every core unit takes the request from a register stage of its own (reg_stage, twelve of them in linecard_top), and each port registers its rxc and gtx requests on entry. A stage loads only on accesses to its unit's range, so synthesis keeps the copies apart and the placer can put each one beside its unit. A core request then never has to cross the device and be decoded in the same cycle, at the cost of one more cycle of LATENCY. A receive lane unit takes the request through one register on the way and one on entry, decodes it, reads the counter RAM and sums before it answers, and a transmit lane unit registers the request on entry and answers exactly four cycles later. An access with no reg_hit completes with an address error status. Addresses inside each domain are given to units as follows.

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
   * - txa, txb
     - 12'h000 to 12'h0FF
     - lane unit of that domain
   * - rxa, rxb
     - 12'h000 to 12'h0FF, and its peek alias at 12'h100 to 12'h1FF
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

reg_hub in mgmt_clk turns each SPI access into a request to one domain, and a reg_bridge per domain other than mgmt carries it over a toggle handshake. At the start of an access the mgmt side stores the write flag, address and write data in its own registers and toggles its request bit. The domain side sees the toggle through two flops, issues reg_req with the stored fields, captures reg_rdata and reg_hit LATENCY cycles later and toggles its acknowledge two cycles after the capture, which the mgmt side takes through two flops. The answer (read data, hit and a dropped flag) changes only in the cycle in which the acknowledge toggles, so it crosses as held data, like the stored fields in the other direction. The mgmt side copies the held answer into flops of its own on every mgmt_clk edge, each copy loaded straight from its domain flop, and the hub and lane_copy read only the copies. Each answer bit then reaches mgmt_clk over one route into one flop, and the hub's selects and the late data write start from mgmt_clk flops. The acknowledge takes two mgmt_clk edges to pass its synchronizer, and the answer has settled by the second of them as long as its route is less than one mgmt_clk period longer than the acknowledge's. The copy taken at that edge is read in the answered cycle that follows, so the copies add no read latency. The read data register sits towards the mgmt side, so each byte loads on a chain of two kept copies of its own (load_ahead, then rdata_load), which follows the acknowledge's own two cycles after the capture. The second copy takes no reset. A domain reset in the cycle before the acknowledge drops the access and toggles the acknowledge, and the byte copies still load the captured word one domain cycle later. The word is then marked dropped, and every reader ignores it. A simulation check compares the copies with the handshake's own stages and stops on a load apart from the acknowledge that is not of a dropped access. A second check stops when an answer copy differs from the held answer in the answered cycle or while the bridge is idle, or when the held answer changed in the mgmt_clk cycle before its copy was taken, with the read data ignored under the dropped flag. A copy of the bridge that answers one mgmt_clk cycle early must stop it (make -C tb/unit regaccess-early).

An access ends in exactly one of two ways:

- The domain serves it and acknowledges it with the unit's answer.
- The domain is in reset when the toggle reaches it, or is reset while the access is on its bus, and acknowledges it as dropped. Whatever the access did before the reset, the reset undoes.

The mgmt side never takes a request back, and starts no access while one is outstanding. Nothing in the handshake has a reset, so a reset of either side alone never makes one side copy the other while it is moving.

Both resets are asserted asynchronously, which the handshake has to allow for:

- The mgmt reset does not gate the start. The hub's start strobe is a register that is already low in the first reset cycle, so a start in the cycle the reset rises is either made in full or not at all. With the reset as a gate, the hub marked an access outstanding that the bridge had refused, and the domain stayed locked out with 8'h83 until reconfiguration. For the same reason lane_copy's refresh start is not gated by the reset.
- The domain reset passes two flops in the bridge, and only that copy drives the handshake. A reset that reaches some flip-flops an edge before others then cannot split the toggle from the answer it carries.
- The two cycles between capture and acknowledge cover the unit. If a reset reached the unit's answer flip-flops before the capture, even one edge ahead of the bridge's synchronizer, it has passed both flops by the acknowledge edge and the access is dropped, so a partly reset answer is never given as served. The argument holds while the spread of the reset's routed delays stays under one domain clock period, which is not yet read from the router's report.

The hub
~~~~~~~

- It issues an access only to a domain that mgmt sees up (synchronized reset low and clock present), whose bridge has no access outstanding and no late outcome unread. Otherwise the host gets 8'h82 (domain down), 8'h84 (a listed receive lane register from the copy) or 8'h83.
- It waits at most 32 mgmt_clk cycles for the answer. The SPI status is due 39 cycles or more after the request at the fastest SCK, so the hub has settled every access when its status is sent. The SPI port also gives up a read whose status is due, or whose frame ends, before the hub has answered, and the hub treats that cycle as its time-out.
- When it stops waiting it answers 8'h83 and marks the access abandoned. The bridge's answer to an abandoned access, whenever it comes, goes to the domain's late entry (LATE_STATUS, LATE_DATA) and never to a later host access or to lane_copy's peek reads, whose answers the hub ignores. The entry stays until the host reads LATE_STATUS, and no host access is issued to the domain meanwhile, so no answer is overwritten unread.
- After an answer it holds the access in a HOLD state until the answer has reached the host: the last SCK rising edge of a read frame, or the cycle in which a write's status enters LAST_WRITE_STATUS. An mgmt reset in HOLD, or for a read the end of its frame, moves a domain's answer into the late entry. A LATE_STATUS read empties its entry at the end of HOLD, not when it is read.
- Abandoned flags and late entries have power-up values and no reset, so an access cut short by an mgmt reset is kept in the same way. The address and data of the late entries sit in LUT RAM indexed by domain. Answers of several domains can land in one cycle, so each is written in turn, one domain per cycle, within a few cycles of landing, and its domain stays claimed until then so that lane_copy cannot take the bridge's answer away. LAST_WRITE_STATUS has no reset either, and reads 8'h83 from the cycle a write is taken until its status is known.

Two windows remain. A reset in the status byte of a read leaves the host 8'h80 and zero data, because 8'h80 has a single bit set and MISO is low after the reset. A reset in the two or three cycles between the last SCK rising edge and its detection gives the value both to the host and to the late entry. Both are stated in the interface document. Closing the first would need a status code with more than one bit set, which changes the interface, and closing the second would need the SPI port to see an SCK edge before it happens.

Why an access is served at most once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bridge that realigns its request toggle to the acknowledge after a time-out is not safe. A domain whose clock returns just then can still hold the new toggle in its synchronizer and serve the access after all, and a read-to-clear counter is then cleared while the host has 8'h83. Here the toggle moves only when an access starts and the acknowledge only when the domain ends one, so the two ends agree on every access for any pattern of clock stops and resets. formal/bridge proves this for LATENCY 1 to 5 with abc pdr, with both clocks, both resets and every request left free, except that the domain starts in reset as it does after configuration:

- a unit sees reg_req only while an access is outstanding, once per access, and with that access's fields,
- every answer belongs to an outstanding access, and an answer that is not a drop carries exactly the data the unit drove for that access's address, LATENCY domain cycles after reg_req,
- an access is dropped only after the domain was in reset while it was outstanding,
- busy follows each access from its start to its answer, and the stored fields do not move meanwhile.

The register unit in the proof takes a rising domain reset up to one edge before the bridge's reset input does, and a reset is held for two edges at least. A copy of the bridge that takes back an outstanding request when another is offered, and one that acknowledges in the cycle after the capture, each fail the proof (make -C formal/bridge broken). The bridge of commit 550d596 passes this proof, because its fault was a split between its own flip-flops, which a model with one reset input per side cannot express. What remains is which outcome each case gives for an access A whose answer the hub has stopped waiting for:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome of A
   * - clock stops before the toggle is seen, returns before the monitor declares it absent
     - served once when the clock returns, answer in the late entry
   * - clock stops after reg_req, returns before the monitor declares it absent
     - the unit and the bridge's latency count stand still with the clock, so A is collected LATENCY domain cycles after reg_req as usual; served once, late
   * - monitor declares the clock absent, before or after the toggle is seen
     - the domain is held in reset, and its clock runs again under that reset before release (receive lanes: the start-up sequence runs the clock for 16 mgmt_clk cycles first; rxc: the reset holds until the monitor has seen four good windows). A is dropped, late outcome 8'h82. If the unit had already served a read, the counter it cleared is cleared by the reset in any case.
   * - clock returns with a reset that releases after two domain cycles (a PLL domain relocking)
     - A may be seen only after the release. It is then served once and sees reset values, as any access in the first cycle after a reset.
   * - domain reset while its clock runs
     - dropped within five domain cycles, normally before the hub stops waiting, so the host gets 8'h82

The hub's side is checked by the unit testbench tb/unit/reg_access_tb.sv (make -C tb/unit check): a read with the core clock stopped as the toggle goes out, a read with the gtx clock stopped after reg_req, a write with the txa clock stopped, a read dropped by a reset applied while the rxc0 clock was stopped, and a read pending while the monitor declares the rxc1 clock absent. Each checks the SPI status, LATE_PENDING, LATE_STATUS and LATE_DATA, that the unit served the access exactly once or never, and that accesses made meanwhile were refused and never reached the unit. The bench also sweeps a four-cycle mgmt reset over cycles 0 to 45 of a read-to-clear read of core and of rxa, counted from the request, and over cycles 0 to 20 of a core write. A read must be served at most once, its value must reach the host exactly once (in the frame or in a late entry of its own address) if it was served, nothing may stay outstanding, and the domain must take the next access. A write must read 8'h80 in LAST_WRITE_STATUS only if it was made. Last, rxa is brought up for about 8 us, less than one refresh turn, between two outages. The counter of the first outage must read zero with 8'h84 in the second, and an entry refreshed in between must return its new value. In each run 8 of the 92 reads, cut in their status byte, left the host 8'h80 and zero data with the value in the late entry, the first of the two windows above.

Three planted faults must fail the bench (make -C tb/unit regaccess-broken): a hub that issues to a domain with an access outstanding, a hub that never moves an answer to the late entry, and a copy whose rxa entries never go stale. The bench of commit bbe4d16 run on the mgmt RTL of commit 550d596 fails the new cases: the core is locked out from a reset 2 cycles into the read on, the rxa read's value is lost from 7 cycles on, LAST_WRITE_STATUS reads 8'h80 for a write that was not made, and the second outage returns 57 with 8'h84.

Copy of the receive lane registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

lane_copy keeps the copy that the interface document describes, in one EBR per receive lane domain (64 entries of 32 bits, one per offset 12'h000 to 12'h03F). A slot counter gives each domain one peek read of the next offset every 16 mgmt_clk cycles. The peek read is started on the domain's bridge with the alias address only while the bridge is free, the domain is up and the hub does not claim the bridge. The hub claims it from the cycle after it takes a host access for the domain until that access ends, and while a late answer of the domain waits to be written into its late entry, and waits in turn while a peek read is outstanding, so the two never start in the same cycle (a simulation check in mgmt_top stops on it).

- A flag per domain marks a peek read as lane_copy's own. It has no reset, so an answer that arrives after an mgmt reset is still told apart from a host answer.
- A peek answer that was served writes its entry from the alias address. A host read of a read-to-clear register that the domain served, in time or late, writes zero to its entry. Both come from the one bridge of the domain, one access at a time, so the entry is written in the order the domain answered.
- The hub reads the copy through a registered read port and answers 8'h84 one cycle later.
- A valid bit per entry, in flip-flops, is set by its peek answer and cleared for the whole domain when mgmt sees the domain come up. The domain reset has just cleared its counters then, so an entry from before would give an earlier outage's counts again. A read-to-clear entry without it reads zero, with 8'h84 as the interface requires, which is what the domain itself holds after its reset. A peek read answered before the domain went down always lands before it comes up, since a peek starts only while the domain is up and the reset is held for at least 18 domain cycles.

Crossings
~~~~~~~~~

Per bridge, the request toggle and the acknowledge each pass two flops. The domain reset passes two more in the domain clock, which only delays its assertion, since its release is already synchronous. The stored fields (45 bits) and the answer (34 bits) are held buses, and the routed delay of each bit must stay under one period of the receiving clock, like every other held bus. Each answer bit has a single route, from its domain flop into its copy in the bridge.
