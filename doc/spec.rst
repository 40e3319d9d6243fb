Line card FPGA specification
============================

Link format
-----------

Each backplane link carries one stream of 64-bit words per direction, striped over eight lanes of 600 Mb/s. The structure follows the Interlaken Protocol Definition (Revision 1.2, sections 5.3 to 5.5), with the choices below fixed for this product. Both ends are ours, so no option is negotiated except the retransmit capability.

Word coding
~~~~~~~~~~~

Every lane word is 67 bits. Bit 66 is sent first on the wire, bit 0 last. In each 150 MHz lane cycle four bits pass through the DDR cell, and the earliest of the four is D0 of the ODDRX2F or Q0 of the IDDRX2F.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 66
     - inversion
     - 1 when bits 63 to 0 are sent inverted
   * - 65:64
     - framing
     - 01 data word, 10 control word, 00 and 11 invalid
   * - 63:0
     - payload
     - scrambled payload

Byte 0 of a data word is bits 63 to 56, so a packet is carried in network byte order. In the last word of a packet the unused bytes are zero.

The transmitter keeps a running disparity RD, the number of ones minus the number of zeros sent so far on the lane, starting at 0. For each new word it first forms the word with bit 66 clear and the payload already scrambled, and takes its disparity D over all 67 bits. When RD and D are both nonzero and of the same sign, bits 63 to 0 are inverted and bit 66 is set. RD then adds the disparity of the 67 bits as sent. The receiver inverts bits 63 to 0 back whenever bit 66 is set and never checks disparity.

Scrambler
~~~~~~~~~

Each lane has an additive scrambler with the polynomial x^58 + x^39 + 1 and a 58-bit state S. For each payload bit, from bit 63 down to bit 0, the keystream bit is k = S[57] xor S[38], the sent bit is the payload bit xor k, and the state shifts as S = {S[56:0], k}. The state advances by 64 steps on every word, framing words included. The sync word and the scrambler state word are sent in clear, and every other word is scrambled. Framing bits 65:64 and the inversion bit are never scrambled.

After a transmit reset, lane l (0 to 7) starts with S = 58'h2DA_5A5A_5A5A_5A5A xor (l + 1). The scrambler state word carries the state S that scrambles the word after it. The receiver loads that state after it has meta-frame lock, and counts a scrambler state mismatch when its own running state differs.

Meta-frame
~~~~~~~~~~

Every lane sends meta-frames of 128 words, and all eight lanes start their meta-frames in the same lane cycle.

.. list-table::
   :header-rows: 1

   * - Position
     - Word
     - Payload (bits 63:0), all sent as control words
   * - 0
     - sync
     - 64'h78F6_78F6_78F6_78F6
   * - 1
     - scrambler state
     - block type 6'b001010 in bits 63:58, state S in bits 57:0
   * - 2
     - skip
     - 64'h1E1E_1E1E_1E1E_1E1E
   * - 3 to 126
     - payload
     - 124 words of the link's word stream
   * - 127
     - diagnostic
     - block type 6'b011001 in bits 63:58, fields below

The diagnostic word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - 6'b011001
   * - 57:36
     - zero
   * - 35
     - deep window (1 in the upgrade image with the 1,127-word window while retransmission is enabled, else 0)
   * - 34
     - retransmit capable (1 in the upgrade image while retransmission is enabled, else 0)
   * - 33
     - lane status: this lane is word-locked and meta-frame-locked at the receiver of this end
   * - 32
     - link status: this end's receive link is aligned on all eight lanes
   * - 31:0
     - CRC32 of the lane's meta-frame

The CRC32 uses the Castagnoli polynomial 0x1EDC6F41, starts at all ones and is sent inverted. It covers the unscrambled payload bits 63 to 0 of all 128 words of the meta-frame, from the sync word to the diagnostic word, taking bit 63 of each word first and the diagnostic word with bits 31:0 as zero. The framing bits are not covered.

A skip word may also stand in any payload position. The transmitter sends one whenever its CDC FIFO is empty at a payload slot, and the receiver drops skip words in payload positions without counting them. In normal operation the core keeps the FIFO from running dry, so skip words in payload positions appear only after reset and while the core is stopped.

Striping
~~~~~~~~

The link's word stream is dealt to the lanes round robin, lane 0 first: word i of the stream goes to lane i mod 8 at payload slot i div 8 of that lane. All lanes advance their payload slots together, so a stripe is the eight words that share a lane slot. The receiver rebuilds the stream by reading the lanes in the same order after deskew and removes skip words. Bursts, control words and meta-frames have no fixed relation to stripes.

Lock
~~~~

.. list-table::
   :header-rows: 1

   * - Lock
     - Declared after
     - Lost after
   * - Word lock (per lane)
     - 32 consecutive words with a valid framing field
     - 16 invalid framing fields in one block of 64 words, the blocks counted from lock
   * - Meta-frame lock (per lane)
     - 2 consecutive sync words 128 words apart
     - 4 consecutive sync positions without a good sync word
   * - Link alignment
     - all eight lanes meta-frame-locked and deskewed
     - any lane losing meta-frame lock, or a deskew FIFO over- or underflow

Before word lock the receiver slips one bit after every invalid framing field. Deskew must absorb two words of skew between the earliest and the latest lane. That figure is an assumed backplane property, not a measured one.

Control words
~~~~~~~~~~~~~

The link word stream contains data words and three kinds of control word. Bit 63 of a control word is 1 for burst and idle control words and 0 for framing-layer words (sync, scrambler state, skip, diagnostic, retransmit).

Burst and idle control word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - 1
     - burst or idle control word
   * - 62
     - type
     - 1 burst control word, a burst follows; 0 idle control word
   * - 61
     - SOP
     - the burst that follows starts a packet
   * - 60:57
     - EOP format
     - for the burst that precedes: 4'b0000 no end of packet; 4'b0001 end of packet with error, drop it; 4'b0010 cut, the preceding burst is never accepted; 4'b1bbb end of packet with bbb valid bytes in the last word, 3'b000 meaning 8
   * - 56
     - reset calendar
     - 1 when bits 55:40 carry channels 0 to 15, 0 when they carry channels 16 to 31
   * - 55:40
     - XON/XOFF
     - bit 55 - k is the state of channel k + 16 × entry, 1 for XON
   * - 39:37
     - sequence high
     - 0 in the shipping format; sequence number bits 10:8 in a burst control word of the retransmit format
   * - 36:32
     - channel
     - channel of the burst that follows, 0 when type is 0
   * - 31:24
     - multiple use
     - 0 in the shipping format; sequence number bits 7:0 in a burst control word of the retransmit format
   * - 23:0
     - CRC24
     - see below

The transmitter alternates the two calendar entries on successive burst and idle control words. Each control word ends the preceding burst, if there is one, and a burst always ends with a burst or idle control word. Every burst has 1 to 32 data words, except a cut burst, which may end after 0 to 31.

After a core reset the framer no longer knows whether it had a burst open, so the first word it sends is an idle control word with EOP format 4'b0000 and a CRC24 over itself alone. The far end may still hold a burst open from before the reset, and it tells the two cases apart as described under Receiving packets.

The CRC24 uses the polynomial x^24 + x^23 + x^21 + x^20 + x^17 + x^15 + x^13 + x^12 + x^8 + x^4 + x^2 + x + 1 (24'h328B63). It starts at all ones and is sent inverted. It covers the data words since the previous control word, in order, and then this control word with bits 23:0 as zero, each word taken bit 63 first. The CRC24 of an idle control word with no burst before it therefore covers that word alone.

Retransmit control word, used only in the retransmit format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - 6'b010010
     - block type
   * - 57:47
     - ack
     - sequence number of the next burst this end expects; every earlier burst is accepted
   * - 46
     - request
     - replay requested from the burst numbered in ack
   * - 45:44
     - request number
     - kept on a repeat, advanced for a new request
   * - 43
     - restart
     - this end has cleared its sequence state
   * - 42
     - restart acknowledge
     - this end has seen the far end's restart and cleared its own state for it
   * - 41:40
     - answered request number
     - number of the last request that this end has honoured, 0 after it clears its sequence state
   * - 39:24
     - zero
     -
   * - 23:0
     - CRC24
     - over this word alone, bits 23:0 as zero

A retransmit control word stands only between bursts, after the burst or idle control word that ends the previous burst.

Burst rules
~~~~~~~~~~~

- A packet is cut into bursts of at most 256 bytes. When the rest of a packet is more than 32 words but fewer than 40, the next burst takes half of it, rounded up, so that no burst but a whole short packet has fewer than 8 words.
- Upstream, bursts of different channels may interleave freely.
- Downstream, the sender keeps at most one packet open per destination port (channel c belongs to port c div 8). The receiver drops and counts a packet that arrives while another packet of the same port is open, and the packet that was open is ended with an error.
- A channel's XON/XOFF bit is acted on at the next burst boundary, so a packet can stop halfway under XOFF. A move back, which must see the port's open packet end, keeps that channel XON until the packet has ended. The port FIFO needs no such exception (see Downstream flow control).
- The transmitter starts a burst only when all of its words are ready, so a burst is never interrupted by a skip word.

Receiving packets
-----------------

The deframer holds each burst until the control word that ends it has been checked, and delivers it to the port side only when the burst is accepted. A burst is accepted in the shipping format when the control words that start and end it both have a good CRC24, the ending one is not a cut, and it has 1 to 32 data words. In the retransmit format it must also carry the expected sequence number.

- A burst without SOP on a channel that has no open packet is discarded and counted in BURSTS_IGNORED. After an abort, each channel is therefore ignored until its next SOP.
- A burst with SOP on a channel whose packet is still open ends that packet with an error, counted in PACKETS_ABORTED.
- A packet that ends with the error EOP code is delivered with its error flag, and the port drops it. It is counted in PACKETS_ABORTED.
- A downstream packet shorter than 60 bytes or longer than 1,996 bytes is dropped and counted in LENGTH_DROPS.
- Packets of a port that does not take packets from this plane are dropped at their SOP and counted in WRONG_PLANE_DROPS.

A plane takes a port's packets only 128 core_clk cycles (ACCEPT_GUARD) after the port has moved to it, and stops within two core_clk cycles of the port leaving. The guard keeps the port silent until the other plane's deframer has delivered or dropped what it holds, so the two planes never write one port TX FIFO in the same cycle. A traffic manager may start a packet as soon as it hears XON, so the framer sends XON for the port's channels only once the guard has ended (see Downstream flow control).

The traffic manager's receiver follows the same rules, without the one-open-packet rule, since upstream bursts of different channels interleave freely.

Burst boundaries
~~~~~~~~~~~~~~~~

The receiver knows from its own state whether a burst is open. A burst control word with a good CRC24 opens one, and the next burst or idle control word ends it. A control word with EOP format 4'b0000 therefore ends the open burst without an end of packet, or ends nothing when no burst is open. Its CRC24 covers the data words since the previous control word, so the receiver checks it the same way in both cases.

The idle control word that a transmitter sends first after its core reset is the one case where the two ends disagree. The transmitter has no burst open, while the receiver may still hold one from before the reset. That word's CRC24 covers itself alone, so it fails if any data word of the open burst has arrived. If none has, the CRC24 is good and the receiver sees a burst with no data words. Such a burst is never accepted, because it cannot come from a transmitter that follows the burst rules.

Framing errors are a burst with no data words that does not end with the cut code, a burst with more than 32 data words, and a data word after a good idle control word and before the next burst control word. The receiver drops the burst and treats a framing error as a CRC24 error on the control word that reveals it, except that it is counted in FRAMING_ERRORS and not in CRC24_ERRORS, and that this control word, whose own CRC24 is good, still opens the burst that it starts. A cut burst with no data words is not an error. Every cut burst whose ending control word has a good CRC24 is counted in CUT_BURSTS, in both formats.

After a burst or idle control word with a bad CRC24, and after alignment returns, the receiver drops data words without further error until the next good burst or idle control word. The CRC24 keeps running over the dropped words, so that control word can still be checked, and it opens the next burst if it is a burst control word. A retransmit control word changes none of this state.

Aborts
~~~~~~

A link error in the shipping format aborts every packet open on that link. Link errors are a CRC24 error on a burst or idle control word, a framing error and a loss of link alignment. Each open packet is ended with an error, so the port drops it, and counted in PACKETS_ABORTED. A cut burst also aborts the packet open on its channel, because in the shipping format nothing will resend it. The same abort of every open packet follows each restart and failover in the retransmit format, and the cut at which the receiver leaves the retransmit format after a fallback (Capability and fallback).

Without the abort, the head of a packet before the error and the tail of a later packet on the same channel would be joined and delivered as one good packet. The Ethernet FCS is stripped at ingress and added again at egress, so nothing else would detect the splice.

A retransmit control word with a bad CRC24 is counted in CRC24_ERRORS and aborts nothing in the shipping format. A burst or idle control word whose bit 63 was hit looks like one, and it is still caught, because the next control word then fails its CRC24 or shows a framing error.

Downstream flow control
-----------------------

The XON/XOFF bit that framer l sends for channel c of port p is 1 exactly when all of these hold:

- port p takes downstream packets from plane l, that is, p is on plane l and the deframer's guard since the move has ended (see Receiving packets),
- port_tx_xoff[p] is low,
- no move back holds the port off, or channel c holds the port's open packet during a move back.

port_tx_xoff[p] is high while the port TX FIFO holds 464 words or more, judged in core_clk from the write pointer and the synchronized read pointer, and while the FIFO's gtx side is in reset. It applies to the channel of the open packet as well. The threshold exceeds one maximum frame (250 words), so whenever XOFF is asserted the FIFO holds at least one whole frame, the MAC is sending, and XOFF will clear. A packet stopped halfway by XOFF therefore always completes.

This is stricter than the XON rule in the design notes, which also exempts the open packet's channel from port_tx_xoff. We drop that exemption because the far end may start the channel's next packet before it sees the XOFF that follows the end of the open one. That packet is then open in turn and keeps the channel XON, so a backlogged channel would never stop and the port FIFO would overflow.

The transmitter acts on a channel's bit at the next burst boundary. It checks the bit when it grants a burst, and at most three granted bursts may wait in the prefetch buffer behind the burst on the wire. The FIFO depth, the threshold and the skid are derived under Budgets.

Retransmission
--------------

In the upgrade image each link direction runs go-back-N on its own. The protocol was model-checked in Murphi before its RTL was written, in formal/murphi/retransmit_link.m (the messages between the two ends) and formal/murphi/replay_pipeline.m (the transmitter's replay pipeline, cycle by cycle). doc/protocol_models.rst gives their sizes and results. Where a rule below was forced by a counterexample, the rule names the model and the scenario, or the broken copy, of doc/protocol_models.rst that shows what goes wrong without it.

Transmitter
~~~~~~~~~~~

The framer writes the data words of every burst into the replay buffer and a descriptor into a ring indexed by the burst's sequence number. A transmit pointer reads the buffer towards the TX CDC FIFO and builds every control word at that moment from the descriptor, so the XON/XOFF bits, the ack fields and the CRC24 are current even in a replayed burst. Idle and retransmit control words are made there too.

- Sequence numbers are 11 bits and wrap. A burst control word carries bits 10:8 in its bits 39:37 and bits 7:0 in its bits 31:24. An idle control word carries zero there.
- The transmitter keeps A, the oldest burst not yet acknowledged, N, the first burst that has never been sent, and M, the number that the next admitted burst takes. A burst counts as sent from the cycle in which its burst control word is sent. Bursts N to M − 1 are in the buffer and wait for their first sending. At most 1,023 bursts are admitted and not acknowledged ((M − A) mod 2,048 ≤ 1,023), whatever the window depth. With 1,024 outstanding, a replay that arrives after the receiver has accepted the whole window lies exactly half the sequence space from the expected number, where a duplicate cannot be told from a gap (retransmit_link.m, scenario 2).
- A new burst is admitted only while (M − A) mod 2,048 < 1,023, all of its words fit in the free buffer words, and the window with them stays within its limit (see Window limit below). It also waits during a restart handshake and during the hold that follows an honoured request. Idle control words keep flowing meanwhile, with flow control and acks.
- Each retransmit control word received is taken in two steps, the ack first. Its ack field a is valid when (a − A) mod 2,048 ≤ (N − A) mod 2,048. A burst admitted but never sent lies outside this range, because the far end cannot have received it. A then becomes a, the descriptors and buffer words of the bursts before it are freed, and a hold ends once A has moved past the requested burst. An ack outside this range starts a restart.
- Then, if the request flag is set, the request is for n = a, the value just taken as the ack. The transmitter records the 2-bit request number of every request it honours and returns it in the answered field of every retransmit control word that it builds from the next cycle on. A request whose number differs from the recorded one is honoured, and one with the same number is a repeat, which contributes only its ack.
- To honour a request for n < N, the transmitter stops the burst in progress at the next word, even mid-burst and mid-stripe, and the next control word ends it with the cut EOP code. Without the mark, that control word would carry a good CRC24 over exactly the words sent, and the short burst would be accepted (retransmit_link.m, scenario 3). Burst n starts in the control word that carries the cut, or in a later one if its descriptor is not yet read. Bursts n to N − 1 follow in order with their original channel, SOP and EOP, and the hold keeps new bursts back until an ack above n arrives. The hold acts on admission: from the honoured request until A passes n, no burst is admitted. Bursts admitted before the request and not yet sent (N to M − 1, at most three) go out behind the replay in order. They were granted under XON and are the three granted bursts that the XOFF skid already counts (Downstream flow control), so the hold still keeps every later burst in the channel queues, where XOFF acts. The hold stops only new bursts, since holding the replay as well deadlocks the link (replay_pipeline.m, copy hold_all).
- A request for n = N is an empty replay: nothing has been sent from n on, and bursts N to M − 1 go out as they are. It is honoured and counted in REQUESTS_HONOURED, nothing is cut or resent, no hold follows, and new bursts may start at once. It arises from an error on an idle link, after a relock, and on a resume from a restart before the far end has sent a burst. It must not start a restart.
- A new request that arrives during a replay is honoured in the same way, from its own n.
- When an ack passes the transmit pointer, the pointer moves to the new A. This holds also for an honoured replay that has not started yet, for example while tx_ready is low: when an ack passes its burst n before it starts, the replay starts from the new A. When the ack covers the burst being sent, which can only be a replay of a burst that the far end already holds, that burst is cut at the next word, so its buffer words can be allocated again from the next cycle. Otherwise the pointer sends the rest of the burst from freed words (replay_pipeline.m, scenario 8).

Between two ends that follow these rules every ack and request lies in [A, N]. The message model checks this as an assertion, so a restart caused by a value outside the range means a fault. The recorded request number saves link time but does not guard delivery, because with the cut mark in place a second replay brings only duplicates. The message model finds no error when every request is honoured (doc/protocol_models.rst, Runs).

The replay pipeline has no bypass around the descriptor ring or the replay buffer, so a read in the cycle of a write to the same entry returns the old contents. It follows these rules:

- The descriptor is written in the cycle in which the burst's first data word is written, and the burst counts as written from that cycle. The transmit pointer sees the new count one cycle later. A pointer that sees N at once reads the descriptor in the cycle of its write and starts the burst from the old entry (replay_pipeline.m, scenario 7).
- The other data words follow one per cycle with no pause, so the transmit pointer, which reads at most one word per cycle, never reads a word before it is written. A copy that pauses lets a burst that started at its first word read an unwritten word (replay_pipeline.m, broken copy copy_stall).
- The transmit pointer reads the descriptor of its burst in every cycle, also while tx_ready is low, and starts a burst only from a descriptor read for that same sequence number. A descriptor register held over a stall may have been read before the descriptor was written (replay_pipeline.m, scenario 9).
- Each data word is read one cycle before it is sent, into a buffer output register that holds while tx_ready is low.
- An honoured request, or an ack that covers the burst being sent, empties the output register, and the next word sent is the control word that carries the cut.
- Buffer words freed by an ack can be allocated from the next cycle.
- The window limit is a count of its own, below the buffer's size. Before each burst the used words plus the burst's length are compared with the limit. A comparison with the buffer's size, or one that leaves out the new burst's length, lets more words out than the far end holds (replay_pipeline.m, broken copies window_buffer and window_length).

The RTL settles the points that the rules above leave open as follows.

- A burst is admitted from the framer's prefetch buffer once it is whole there. It takes the number N at admission, its descriptor is written three cycles later together with its first word, and its other words follow one per cycle. The count of described bursts, which the transmit pointer compares with its number when it issues a descriptor read, is a register that follows the descriptor's write, so no descriptor is used from a read in the cycle of its write. A new burst can therefore start while its copy is still running. The copy never stalls and writes one word per cycle, and the first data word is read at least five cycles after its write, so a read never overtakes the copy. An ack or a request always refers to a burst that the far end has seen, by which time the copy has ended.
- Admission also needs fewer than 511 bursts outstanding, so the ring of 512 entries can never alias. This never binds with bursts of 8 words or more.
- No two bursts are admitted in consecutive cycles, so the window and space checks can use counts registered one cycle earlier and still see every admission. The head of the prefetch queue is registered, so no burst is admitted in the cycle after a pop or after a clear of the sequence state either. Words freed by an ack reach the space check two cycles after A moves.
- Bursts that are in the buffer but have never been sent count against the framer's limit of three bursts waiting, so the XOFF skid is the same as in the shipping image.
- A burst at the head of the prefetch queue whose port is not on the plane, or that belongs to the rest of a packet cut by a restart, is taken from the prefetch buffer and written nowhere. It needs neither window nor buffer room, so it goes also during a restart handshake.
- An ack that moves A needs the start address of burst a, which is read from the descriptor ring through the transmit pointer's read port. The ack's window check takes the cycle after the word is taken, on its distances from A and N registered at the take, and the ring read runs in that same cycle, so the ack is applied 5 core_clk cycles after its word reaches the unit. An ack of N, or one equal to A, needs no read and is applied 2 cycles after its word reaches the unit. No burst is admitted in the meantime. An ack outside the window starts its restart in the cycle of its check. While one word is being taken, one more can wait. A newer word replaces the waiting one, except that a waiting word with the request flag set is replaced only by a word with the request flag or a restart flag set. A word dropped in this way carries only an ack, which comes again in the sender's next word within 1 us, so no request is ever lost to a later word that does not carry one.
- No burst starts in the cycle in which a request for n = N is applied. The count of bursts sent moves one cycle after a start, so such a request would find burst N not yet sent while it was starting. The request is then an empty replay, and burst N starts in the next cycle as a first sending. A request for n < N may meet a start in the same cycle, and the burst that starts is cut after 0 data words.
- The transmit pointer cuts a burst at the next word by sending the control word with the cut code in place of the next data word. Words already read out of the buffer are sent before it. The replay starts in a later control word, because the descriptor of burst n needs 4 cycles to be read and corrected.
- An ack that covers the burst being sent cuts it at the transmit pointer's first slot after A has moved, before any further word of it is read. A freed word is written again no sooner than three cycles after A moves, so no word is read after it has been reused.
- In the upgrade image with retransmission not active, bursts take the same path and are freed as soon as their last word has been read out, and sequence fields are sent as zero. Their words leave the used count in the cycle after the last read.

Receiver
~~~~~~~~

The receiver keeps E, the number of the burst it expects, and is either accepting or discarding. It is discarding exactly while a request of its own is outstanding. After a fallback it keeps E and this state, and makes no request, until the cut (Capability and fallback).

- A burst is accepted when it meets the rules of Receiving packets and carries the number E. E then advances, and the outstanding request, if any, is satisfied, so the receiver returns to accepting.
- A burst numbered n is classified by d = (n − E) mod 2,048. d = 0 is the expected burst, 1 to 1,024 a sequence gap, and 1,025 to 2,047 a duplicate, which is dropped silently and counted in DUPLICATES_DROPPED. While at most 1,023 bursts are outstanding d = 1,024 cannot occur. It is taken as a gap because the request that a gap makes brings the ends back into step, by a replay, or by a restart if E lies outside the far end's window. A silent drop would stall the link until the ack time-out failed the plane.
- A cut burst is dropped and makes no request, because a cut is always followed by a replay that includes the cut burst, or the cut burst is one that the receiver already holds.
- Receive errors are a burst, idle or retransmit control word with a bad CRC24, a sequence gap, a framing error, and a loss of word lock or alignment. In the retransmit format a retransmit control word while a burst is open is a framing error as well.
- A receive error while accepting makes a new request at once, with the next request number and ack field E. The receiver then discards every burst until burst E is accepted and counts the discarded words in DISCARDED_WORDS. A receive error while discarding makes no new request, because the replay already asked for starts from E.
- The request stays outstanding until burst E is accepted, and every retransmit control word sent meanwhile carries the request flag, the same request number and ack field E. A new request number is taken only on a receive error while accepting, on the return of alignment, on the request time-out and on resuming from a restart.
- The return of alignment always makes a new request, even while one is outstanding, because the replay asked for before may have been lost in the outage. The request made when the lock was lost stops the far end sending new bursts into the outage.
- The request time-out is 720 core_clk cycles (8 us), counted from the first retransmit control word that carries the current request number. If burst E has not been accepted by then, the receiver makes a new request with the next number. This is the only way out of an error that arrives while a request is outstanding, such as a second error on the replayed burst or an error on the first burst after a resume. Without it the link hangs (retransmit_link.m, scenario 6). The timer stops while alignment is lost.
- On an idle link the far end answers a request with an empty replay and sends nothing, so the request stays outstanding and the time-out renews it every 8 us until the next burst is accepted. Each renewal costs one retransmit control word sent at once, one count in REQUESTS_SENT and REQUEST_TIMEOUTS here and one in REQUESTS_HONOURED at the far end. It moves no data and starts no hold. On a link that stays idle after an error REQUEST_TIMEOUTS therefore rises by 125 per millisecond, which by itself shows no fault. A move back waits for such a request only until its answer time has passed (see Replay watch).
- XON/XOFF bits are taken from every burst and idle control word with a good CRC24, also while discarding, and retransmit control words are acted on in every state.

The 2-bit request number wraps, so a request can meet the number that the far end recorded only after three newer ones have all been lost, and then the next time-out moves past it. That costs time, not correctness, because the cut mark keeps a stale replay from being accepted.

Acks
~~~~

A retransmit control word is sent:

- when 90 core_clk cycles (1 us) have passed since the last one, whatever the traffic, so that lost acks are repaired and the far end's ack time-out sees the link alive,
- when 16 bursts have been accepted since the last one,
- at once after a new request and at every change of the restart or restart acknowledge flag.

It carries the state of this end at the moment it is built, never an answer to one particular word. The receive side must take every word as it arrives and never wait for room to send a retransmit control word, or the two ends can deadlock with both links full (retransmit_link.m, copy coupled_queues).

A retransmit control word stands only between bursts. When one falls due while the next burst is ready, the transmit pointer must end the burst on the wire with an idle control word, send the retransmit control word, and start the next burst with a burst control word. Under a backlog each retransmit control word therefore costs two words, and the replay margin under Budgets counts both.

Restart
~~~~~~~

A restart clears the sequence state of both directions at both ends. An end starts one, as initiator:

- when its core domain leaves reset,
- when retransmission becomes active on the link,
- on an uncorrectable descriptor,
- on an ack or request outside its window,
- when its plane fails, so that the plane can return to service only through a restart.

An end that clears its state drops its window and counts the outstanding bursts in WINDOW_LOST. It sets M = N = A = 0 and E = 0, sets both its recorded request number and its own request number to 0, and withdraws any outstanding request. A request numbered 0 that arrives after the restart is therefore a repeat and contributes only its ack. The first request that can be honoured is the one numbered 1 that the far end makes when it resumes. A burst in progress is ended with the cut code. It aborts every packet open at its receiver and ignores each channel until its next SOP. Without that abort, the tail of a packet sent after the restart joins the head of an older packet that was open (retransmit_link.m, scenario 4). A burst that the receiver accepts in the cycle of the abort is handled after it, as on a channel with no open packet: with SOP it is delivered and opens its packet, without SOP it is ignored. Every burst accepted is therefore either delivered or counted, and the burst store stays in step with its delivery records. It also drops the rest of every packet it had partly admitted to the window, and counts those packets in PACKETS_TRUNCATED in the cycle after the restart. The rest still leaves the queue through the scheduler as usual and is dropped at the transmitter, as it comes to the head of the prefetch buffer, up to and including the channel's next burst with EOP, so it needs no window or buffer room. This covers the up to three bursts of the rest that were granted before the restart. The queue itself discards only at a failover (Plane failover, Failover). A receiver must not rely on that drop, because a far end may send such a rest after the restart. The rest has no SOP and is dropped as above.

Each end owns the restart flag (bit 43) and the restart acknowledge flag (bit 42) of its own retransmit control words, and the two ends' restarts run as two independent four-phase handshakes.

1. The initiator clears its state and sends restart = 1 in every retransmit control word.
2. An end that receives a retransmit control word with a good CRC24 and restart = 1 while its own acknowledge is clear clears its state and sends restart acknowledge = 1 in every retransmit control word.
3. On restart acknowledge = 1 the initiator lowers restart to 0.
4. On the first good retransmit control word with restart = 0 the responder lowers restart acknowledge to 0 and resumes.
5. On restart acknowledge = 0, after it has lowered restart, the initiator resumes.

An end is in the handshake while it initiates or acknowledges a restart. Only an end that has resumed starts bursts, accepts bursts and takes the ack and request fields of the words it receives, and it takes them only from retransmit control words with both restart flags clear. While in the handshake it sends ack 0 with no request, and idle control words keep carrying flow control. When both ends start at once, each also acknowledges the other's restart, which clears its state again to no effect because neither has sent a burst since, and each resumes once its own and the other's flags are down. Each completed handshake is counted in RESTARTS.

An initiator whose restart follows a reset of its own core domain ignores restart acknowledge for the restart drain time (720 core_clk cycles, 8 us) after the reset ends, while it already sends restart = 1. An acknowledge still in flight may belong to a handshake from before the reset. Taken for the new one, it lets this end resume before the far end has cleared for the new restart. The far end clears later, after this end has already accepted bursts, so acks fall outside its window and its renumbered bursts can be taken for duplicates (retransmit_link.m, scenario 1). The drain must outlast every word that the far end sent before it heard this end's restart: a control-word slot for the first restart word (0.56 us), the one-way path there (1.78 us) and the one-way path back (1.78 us), 4.11 us in all. A restart without a reset keeps its handshake state and needs no drain.

An end that resumes makes a new request at once, for E = 0 with request number 1. The far end may have resumed first and sent bursts that this end dropped while it was still in the handshake. If no later burst shows a gap, nothing else asks for them, and the link stalls (retransmit_link.m, scenario 5). If nothing was sent, the request is an empty replay.

ECC
~~~

Replay buffer words and descriptors are protected by a (72,64) Hsiao SEC-DED code. Data bit i has the i-th 3-of-8 column in lexicographic order for i < 56, and the (i − 56)-th 5-of-8 column for i from 56 to 63. A column is the set of check bits that the data bit enters, and the sets are ordered as sorted lists of check-bit indices, so data bit 0 enters check bits 0, 1 and 2 and data bit 56 enters check bits 0 to 4. Check bit j is bit 64 + j of the stored word. A descriptor holds start address, length, channel, SOP, EOP format and its own sequence number, padded with zeros to 64 bits, and a stored number that differs from the ring index counts as uncorrectable.

.. list-table::
   :header-rows: 1

   * - Descriptor bits
     - Field
   * - 10:0
     - start address in the replay buffer
   * - 16:11
     - length in words
   * - 21:17
     - channel
   * - 22
     - SOP
   * - 26:23
     - EOP format of the burst's ending control word
   * - 37:27
     - sequence number
   * - 48:38
     - packet ends admitted before this burst, so a dropped window can be counted in packets
   * - 63:49
     - zero

ECC_INJECT flips bit 0 of the stored word for a single error and bits 0 and 1 for a double error. A corrected error in a descriptor is counted when the transmit pointer starts its burst, so a descriptor that is read for every cycle of a wait is counted once per use.

- A single-bit error is corrected and counted in ECC_CORRECTED.
- An uncorrectable data word is sent as read, and its burst ends with the error EOP code, so the far end drops the packet and ignores the channel until its next SOP. It is counted in ECC_DATA_FAILS. The later bursts of that packet are sent as usual, without SOP, and the far end ignores them and counts them in BURSTS_IGNORED. The error code stays with the burst that holds the word, because a replay can start at any burst: an error code moved to the packet's last burst would be lost when a replay starts after the bad word, and the far end could then accept the packet with the bad word in it.
- An uncorrectable descriptor starts a restart and is counted in ECC_DESCRIPTOR_FAILS. With retransmission not active there is no handshake to run. The transmitter then drops every burst in the buffer, which holds only bursts not yet sent, counts them in WINDOW_LOST, counts the packets it had partly sent in PACKETS_TRUNCATED and drops their rests as after a restart. Its receiver is not affected, so no packet open there is aborted. The far end receives the head of each truncated packet without its end, and ends that packet with an error at the next SOP on its channel (Receiving packets).

Capability and fallback
~~~~~~~~~~~~~~~~~~~~~~~

An end advertises the retransmit-capable bit in its diagnostic words while it runs the upgrade image with LINK_CONTROL bit 0 set. Retransmission is active on a link while this end advertises the bit and the far end's last diagnostic word with a good CRC32 on each of the eight lanes carries it.

The receive lanes clear a lane's far-end fields when it loses meta-frame lock and fill them again from its first diagnostic word with a good CRC32. A relocked lane therefore reads as a far end that does not advertise until that word arrives, and one bit error in the 8,576 bits of a meta-frame fails its CRC32, so on a marginal lane this can last several meta-frames after the link has realigned. The lanes also report whether every lane has delivered a diagnostic word with a good CRC32 since it last gained meta-frame lock. The core takes the far end's bit only while the link is aligned and every lane has reported in this way, and only after the bit and both conditions have held for 8 core_clk cycles, because they cross into core_clk on separate synchronizers. At all other times it keeps the last value it took. A relock is therefore never taken for a far end that stopped advertising.

After a core reset it sends no burst and accepts none until it has taken the bit once, so no burst goes out in a format that the far end does not expect, and none is taken in a format that this end does not know yet. A core reset leaves the receive lanes as they are, so the bit is normally taken within 10 core_clk cycles of the end of the reset, and the restart that follows waits out the restart drain (see Restart). When it becomes active, the end starts a restart, and the retransmit format begins when the handshake completes. When it stops being active, the end falls back to the shipping format at the next burst boundary: its transmitter drops its window as in a restart, and the change is counted in FALLBACKS. Unlike a restart it cuts nothing. Its receiver leaves the retransmit format later, at the cut described below, and aborts the open packets there. From the cycle in which retransmission stops being active no burst is admitted or started, the burst in progress is sent to its last word, and the window is dropped once that word has been sent. The control word that ends the burst still follows with its EOP, so the far end receives the burst whole. In the shipping format a received retransmit control word is checked for its CRC24 and otherwise ignored (see Aborts), except by the quiet count below.

After a fallback the end starts no burst until the cut below has come and 600 core_clk cycles (6.67 us) have passed since the fallback. Until the retransmit control words stop, the far end may still run the retransmit format. It would drop every burst sent in the shipping format as a gap or a duplicate, while this end frees each burst once it has been sent, so those packets would be lost. The 600 cycles from the fallback keep its first burst behind the far end's cut, as described below. A far end that still advertises falls back within 16.7 us of this end's bit going clear, and one that stopped advertising has fallen back already, so on a link with working diagnostic words bursts wait at most about 25 us (16.7 us, the one-way path of 2.32 us on the longer backplane for the far end's last retransmit control word, and 6 us). Bursts are still admitted during the wait and the ack time-out runs for them (Plane failover), so a far end that never leaves the retransmit format fails the plane within 256 us instead of stalling it. The ack time-out stops while alignment is lost during the wait, because the quiet count cannot run then, and a link that stays unaligned fails the plane through its own cause.

The receiver keeps the retransmit format after the fallback until the far end has fallen back as well, because until then the far end may still send in the retransmit format, replays included. Taken in the shipping format, a replay would deliver again bursts that were first sent before it, and first sendings that follow a lost burst would be delivered ahead of its replay. The far end's own fallback drops the rest of every packet that it had partly sent, and such a packet must not stay open here, or the next SOP on its port would be refused under the one-open-packet rule (Burst rules). The diagnostic words cannot show the far end's fallback, because after a fallback that this end started the far end keeps advertising the bit. The retransmit control words show it. A far end sends one at least every 1.48 us while it runs the retransmit format (the ack interval and one 32-word burst at the lanes' rate), and none after its fallback.

- The quiet count runs in every cycle in which the link is aligned and no retransmit control word with a good CRC24 arrives. Such a word and every loss of alignment set it back to zero, because a link that is not aligned shows nothing of the far end's format.
- The far end counts as fallen back once the quiet count has reached 540 core_clk cycles (6 us, six ack intervals). The first cycle of a fallback wait in which it has is the cut. If it has already reached 540 when this end falls back, the fallback itself is the cut. An activation during the wait ends the wait, and its restart clears the receiver in place of the cut.
- Until the cut the receiver keeps E and its discarding state and takes bursts by the rules of Receiver, but it makes no request, since no retransmit control word goes out after a fallback. A replay that the far end sends for a request made before the fallback is therefore taken in order, and the bursts that follow a burst lost before the cut are dropped.
- At the cut the receiver leaves the retransmit format. E goes back to 0 and the discarding state ends, every packet still open is ended with an error and counted in PACKETS_ABORTED, and the shipping format's rules apply from the next burst. A burst is judged by the format in force at the control word that ends it, so a burst that opens before the cut and ends after it is taken in the shipping format, and the replay watch ends with the cut.

The cut falls between the far end's bursts of the two formats:

- Every burst that the far end sent in the retransmit format arrives before the cut. The far end's last burst arrives at most 1.48 us after its last retransmit control word, plus 0.46 us by which the fill of its TX CDC FIFO can stretch the gap, so 540 cycles still cover two retransmit control words lost in a row to CRC24 errors (4.90 us). A loss of alignment sets the count back, so it cannot shorten this.
- No burst that the far end sends after its fallback arrives before the cut while the link stays aligned. Its first burst leaves 600 cycles after its fallback or later, and so after its last retransmit control word by at least as much. The fill of the far end's TX CDC FIFO can bring the two 0.46 us (41 cycles) closer on the way, so the burst arrives at least 19 cycles after the quiet count has reached 540. When the far end fell back first, it also waits for this end's retransmit control words to stop, so its first burst arrives at least the round trip and 540 cycles after this end's last retransmit control word, which is after this end's fallback.
- After a core reset an end that takes the bit as clear the first time has not fallen back, but the far end may have done so just before, and may still wait for the retransmit control words that this end sent before its reset. The end therefore waits as after a fallback, from the cycle in which it takes the bit, and its receiver runs the shipping format with the cut still to come: it starts no burst until the cut and 600 cycles, and at the cut it ends every open packet, since the far end's last bursts in the retransmit format may have opened packets here. This is not counted in FALLBACKS. A burst that arrives before the cut because alignment was lost across the far end's fallback and returned after its wait is taken by the rules of Receiver, and one that does not carry E is dropped.

This holds whichever end falls back first, and for a host write of LINK_CONTROL as for a far end that stops advertising. Nothing that the far end sent in the retransmit format is taken in the shipping format, and a packet that the far end sends after its fallback is never refused for one that it opened before.

Once the far end stops advertising, this end falls back within 16.7 us: up to one meta-frame to the far end's next diagnostic word on each lane (14.3 us), the one-way path of the longer backplane (2.32 us) and the 8 cycles (0.09 us). One lane's good diagnostic word with the bit clear is enough. Each meta-frame in which every lane fails its CRC32 adds 14.3 us, and while a relocked lane has not yet reported the bit is not taken at all. The ack time-out (23,040 core_clk cycles, 256 us) is the only cause of Plane failover that a far end which stopped advertising sets off, because it stops sending acks. It is more than 15 times the fallback time, so a fallback on a link with working diagnostic words comes first and the plane stays in service.

Window limit
~~~~~~~~~~~~

The window is the words written to the replay buffer and not yet acknowledged, including those of bursts that wait for their first sending. It has a limit L of its own, at most the buffer's size. The admission check compares it before every burst, so a burst of W words is admitted only while the window holds at most L − W words.

.. list-table::
   :header-rows: 1

   * - Image
     - Replay buffer (REPLAY_WORDS)
     - L toward a far end with the deep-window bit
     - L toward a far end without it
   * - upgrade
     - 1,024 words
     - 1,024
     - 1,024
   * - upgrade, deepened window
     - 1,536 words
     - 1,127
     - 1,024

An end that runs the deepened window sets the deep-window bit (bit 35) of its diagnostic words while it sets the retransmit-capable bit. The receive lanes keep the far end's bit per lane under the rules of bit 34: a lane's bit is cleared when the lane loses meta-frame lock and set again only from a diagnostic word with a good CRC32, and the core takes the AND over the eight lanes together with bit 34, under the same 8-cycle rule and only while every lane has reported. A far end without the bit, such as an upgrade image with the 1,024-word window, therefore counts as 1,024 words.

The limit rises to 1,127 words only in the cycle after this end clears its sequence state, when the window is empty. The first such clear is the restart that activation runs, and every later restart, responder clear, fallback and failover takes the bit afresh. The limit falls back to 1,024 words as soon as the far end's bit is taken as clear, and a window that then holds more than 1,024 words admits nothing until acks bring it under the limit. A far end stops advertising only when its image changes, and the core reset that follows starts a restart there, which drops this end's window as well. A far end whose bit is taken after its restart word has already cleared this end's state gets the deep limit only at the next clear, which is the cautious side.

WINDOW_USE bit 31 shows the deep limit in use and bit 30 the far end's bit as taken. Each port TX FIFO holds one far-end window, and a far end uses its deep limit only toward an end that advertises the bit, so each end sizes its FIFOs from its own depth (see Port transmit FIFO).

Plane failover
--------------

plane_failover holds each port's plane, by default ports 0 and 1 on plane A and ports 2 and 3 on plane B. A plane is in service while it is not failed. It fails on any of these causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - clock lost
     - the clock monitor in mgmt_clk counts rising edges of the forwarded clock divided by 32 (rxa_clk toggling a flop every 16 cycles, 4.6875 MHz) in windows of 512 mgmt_clk cycles, 48 edges when present; a window with fewer than 24 edges declares the clock absent, and four consecutive windows with 40 to 56 edges declare it present again
   * - alignment lost
     - rx_aligned low for 23,040 core_clk cycles (256 us) without a break
   * - far-end link down
     - while rx_aligned is high, the far end's link status bit low for 23,040 core_clk cycles without a break
   * - ack time-out
     - retransmission active or a fallback waiting for the far end (Capability and fallback), bursts admitted and not acknowledged (M ≠ A), and A unchanged for 23,040 core_clk cycles; bursts that wait for their first sending count, so a transmitter that stops sending is caught too

A failed plane returns to service once its clock is present, it is aligned and the far end reports its link up, all for 23,040 core_clk cycles without a break, and, with retransmission active, once a restart handshake has completed.

The divider of the forwarded clock is reset only by the board reset, synchronized to the divided clock, never by the clock-absent hold of its own domain, which would otherwise keep it stopped for good. RXC clocks are monitored in the same way (125 MHz divided by 32, 40 edges per window, absent below 20, present after four windows with 34 to 46) for the register bridges only.

The three time thresholds are longer than any recovery that should not move traffic. A lost word lock relocks in 76.4 us at the trained tap and in 212.1 us at the farthest near tap, and a receive lane reset trains and relocks in 242.7 us at worst (Relock and deskew). A replay takes 7.9 us more, the ack round trip on the longer backplane of the deepened window (see Round trip and replay window), so the longest recovery ends 5.4 us before the 256 us thresholds.

Receive clock stop
~~~~~~~~~~~~~~~~~~

The receive lanes report rx_aligned from their own clock, so when a plane's forwarded clock stops the level reaching core_clk freezes, and the far end's XON bits stay as they were. The clock monitor needs up to 20.5 us to call the clock absent, and in that time about 1,430 words would go out with no XOFF heard. core_clk therefore watches each receive clock itself. A flop in the receive domain changes every 4 rxa_clk (or rxb_clk) cycles and passes a two-flop synchronizer into core_clk. When no change has been seen for 12 core_clk cycles, the clock counts as stopped, and every core_clk user of the plane's alignment (deframer, far_xon, the retransmit receiver, plane_failover and the status registers) takes it as lost. The deframer then sets every far_xon bit of the plane to XOFF and ends its open packets as on any loss of alignment, and in the upgrade image the receiver requests a replay.

Changes arrive every 26.7 ns, and sampling and metastability can add two core_clk cycles, so a running clock leaves at most 5 cycles between seen changes. A receive clock down to a third of its rate is still never taken as stopped.

The stop is measured from the last rxa_clk edge, and in the worst case the flop changed on that edge.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk cycles
   * - change captured by the first synchronizer flop, one cycle more if it goes metastable
     - 2
   * - second synchronizer flop
     - 1
   * - change detected, quiet count cleared
     - 1
   * - quiet count reaches 12, stop flag set
     - 12
   * - deframer's alignment register
     - 1
   * - far_xon cleared, no further grant
     - 1
   * - Total, stop to XOFF
     - 18 (200 ns)

After far_xon clears, the framer still sends what it has committed, one burst on the wire and three granted (17 stripe slots, 1.898 us, as in the skid time under Move back). The last of those words then crosses the transmit half of the one-way path: the core transmit pipeline (88.9 ns), the TX CDC synchronizer and residence (480.0 ns), the lane transmit pipeline (200.0 ns), the held margin (273.3 ns) and serialization (111.7 ns), 1.154 us in all. Upstream words therefore stop leaving the plane's lanes within 0.200 + 1.898 + 1.154 = 3.252 us of the stop. At the lane rate of 71.64 M words/s that is at most 233 words after the stop, control words included, against the far end's skid of 467 words (545 on the longer backplane).

An XOFF that the stop swallows does not stretch the far end's skid either. The core reads every word that reached the RX CDC FIFO before the stop, so a swallowed XOFF was not yet written when rxa_clk stopped. From its write, the one-way path allows 19 core_clk cycles to far_xon (3 for the pointer synchronizer, 8 of FIFO backlog and 8 for the deframer check). The watch clears far_xon 18 cycles after the stop, which is no later than that, so the far end receives at most its skid after its XOFF. With a quiet time of 32 cycles the watch would take 38 cycles, 0.21 us more than the skid time allows, and up to 16 words more than the skid could arrive.

A plane fails over on the clock monitor's verdict, not on the watch, so the failover table below is unchanged.

When the clock returns, alignment is regained only through the lanes' normal path:

- The stop flag crosses back into the receive domain as a level. Within three rxa_clk cycles of the clock's return the deskew drops its alignment (counted in ALIGN_LOSSES if the link was still aligned), so the flag that froze at the stop never reaches the core again.
- The watch releases the plane on the third change after the return, at least 9 rxa_clk cycles after it, and only while the lanes report no alignment. The deframer then still sees rx_aligned low.
- A stop too short for the monitor leaves the lane domain out of reset. Lanes that lost word lock relock at their trained taps as after any lost word lock (see Relock and deskew), and the deskew aligns again on the next sync words. rx_aligned rises only then, and the deframer takes nothing until its next good control word.
- After a longer stop the monitor has called the clock absent, the plane has failed over, and the lane domain stays in reset until the monitor sees the clock present again. The watch releases as soon as the clock returns, because the reset has already cleared the lanes' alignment. Training and relock follow the end of the reset (131 us).

Failover
~~~~~~~~

When a plane fails while the other is in service, every port on it moves to the other plane in the next core_clk cycle, and FAILOVER_COUNT, LAST_FAILOVER_TIME and LAST_FAILOVER_CAUSE are updated. When a plane returns to service while the other is failed, the ports of the failed plane move to it in the same way. When both planes are failed, no port moves.

- Upstream, a packet of the port that is partly sent on the failed plane has its rest discarded from the queue, and in the upgrade image every packet not fully acknowledged on the failed plane is dropped with the window. Both are counted in FAILOVER_DROPS, one count per packet. The dropped window holds at most 1,127 words with the deepened window (1,024 with the present one), so at most 140 bursts of 8 words (128) and as many packets, which the link core reports in one cycle on its 11-bit count. The surviving plane's scheduler takes the port's channels as soon as the discard is done, and not before, because a burst requested earlier would carry the rest of a packet whose head went out on the failed plane. Packets that have not started stay in their queues and go out on the new plane in order.
- The failed plane's framer drops every burst of the port that it has been granted and has not started, at most three in its prefetch buffer, whatever the state of its lanes or of its restart handshake. In the upgrade image these are the bursts not yet admitted to the replay buffer. Each packet whose last burst is dropped there is counted in FAILOVER_DROPS, except one that is already counted with the window, so every packet is counted once. Without the drop, a burst held by the handshake (upgrade image) or by a transmit lane in reset (shipping image) would go out on the failed plane once it came back, behind newer packets of its channel that the other plane had delivered.
- The failed plane's link core starts a restart and drops its window, so nothing sent on it before the failover can arrive after packets sent on the new plane.
- Downstream, the port takes packets only from the new plane, and the failed plane's open packets of the port are aborted and counted in that link's PACKETS_ABORTED. The new plane's deframer takes the port's packets once its guard of 128 core_clk cycles has ended, and its framer sends XON for the port's channels from the next control word after that.

More generally, a framer never starts, or admits into the replay buffer, a burst of a port that is not on its plane. A move back never meets the rule, because step 1 below waits until the old plane holds no burst of the port. Every channel therefore moves at a packet boundary, and per-channel order holds. The 1 ms limit closes as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst time
   * - loss seen by the far end's receiver (4 bad sync positions of 128 words)
     - 57.2 us
   * - far end's next diagnostic word (128 lane words)
     - 14.3 us
   * - far-end link-down threshold, 23,040 core_clk cycles
     - 256.0 us
   * - synchronizers and decision, 8 core_clk cycles, and the queue's 3-cycle delay of the discard request (see Channel queues), 11 cycles
     - 0.1 us
   * - discard of partly sent packets, one page per cycle for at most 32 channels of 32 pages, 1,024 core_clk cycles
     - 11.4 us
   * - the new plane's guard and XON set, 130 core_clk cycles from the move
     - 1.4 us
   * - XON on the new plane reaches the far end: 67 words to the right calendar entry (1.0 us) and the one-way path (1.7 us)
     - 2.7 us
   * - Total, far-end link down, the slowest cause
     - 343.1 us

A lost clock is seen within two monitor windows (1,024 mgmt_clk cycles, 20.5 us), lost alignment within 57.2 us plus 256 us, and an ack time-out within 256 us of the last ack, so every cause closes within 1 ms with at least 656 us to spare.

Move back
~~~~~~~~~

A write to MOVE_COMMAND moves a port to a plane in service without losing a packet. Steps 1 and 2 start together.

1. Upstream, the port's channels get no new packet on the old plane, and packets already started there finish. The step is done in the shipping image 224 core_clk cycles (2.49 us) after the port's last burst left the framer, and in the upgrade image when every burst of the port is acknowledged. The drain must outlast the one-way path of the longer backplane (2.318 us, 208.6 cycles), so that the port's last burst has reached the far end's deframer before the port can flip. We add 15 cycles (0.17 us) of margin. The drain was 160 cycles (1.8 us) when it was set for the present backplane's 1.775 us.
2. Downstream, the old plane's framer sends XOFF for the port's channels, except the channel that holds the port's open packet, which stays XON until that packet ends, and the deframer still takes the port's packets. A packet that opens later keeps its channel XON in the same way, because the far end may have started it before it saw the XOFF, and a packet stopped halfway would never end. The step is done when no packet of the port is open and the skid time (682 core_clk cycles) has passed since the last XON-to-XOFF change of the port's channels on the old plane. In the upgrade image a burst sent before the XOFF may still come as a replay, so the old plane's receiver also holds the skid time at zero while a replay can still bring one (see Replay watch below):

   - in the cycle of every receive error,
   - while it discards after a request made on a receive error, on the return of alignment or on resuming, until burst E is accepted or the far end has returned the request's number and the echo margin (96 core_clk cycles) has passed, with no receive error and no cut burst since the request, and until burst E is accepted, whatever the far end returns, once a burst that shows burst E sent has been seen (see Replay watch below),
   - while it discards after a receive error or a cut burst that came later, until the next request has been answered in the same way,
   - for the hold release of 360 core_clk cycles after it returns to accepting (see Hold release below),
   - while its restart handshake lasts,
   - while its fallback wait lasts and for the far-end wait watch of 2,070 core_clk cycles after it (see Fallback during a move back below).

   While retransmission is active on the old plane, the step also waits, once the skid time has passed, for a retransmit control word with a good CRC24 from the old plane's far end. It left the far end no earlier than the skid time less the one-way path back, so after the far end's committed bursts, and it follows them on the link. A far end in the retransmit format sends one at least every 1.48 us, so on a working link this adds at most that. A far end that has fallen back sends none and holds its committed bursts through its fallback wait, and the step then waits for this end's own fallback, its wait and the far-end wait watch after it.

   A renewal by the request time-out after such an answer is not waited for. On an idle link, where the receiver keeps discarding with its request outstanding, the step is therefore done at most one answer time (704 core_clk cycles) and one skid time after the last request that is waited for, once the far end hears that request.

3. The port's plane then flips in one cycle, and the new plane's scheduler takes the port's channels. Its framer sends XON for them once its deframer takes the port, 130 core_clk cycles after the flip.

A packet belongs to a plane only once the far end has started it. A packet that the far end queued toward the old plane and had not started by the flip goes out on the new plane, in order with the rest of its channel. Kept back for the old plane, it would wait there under XOFF and go out when the port next moves back, after newer packets of its channel sent on the other plane. The line card takes it then from the port's current plane, so the reorder would pass every drop counter. The traffic-manager model of the testbench takes such packets back once the port has flipped.

A far end that keeps one channel backlogged can chain packets on it for as long as the backlog lasts, since each new packet can start before the XOFF after the last one arrives. A move that has not reached step 3 within 90,000 core_clk cycles (1 ms) of its command is therefore abandoned. The port stays on its plane, its channels return to normal, and MOVE_STATUS reports the abandon, so no packet is lost and the host can try again. A failover cancels every move in progress.

The skid time is the worst time from the XON-to-XOFF change in our framer to the arrival of the last word that the far end sent under XON. Both images are built for the longer backplane of the deepened window, whose flight is 0.543 us longer each way (Round trip and replay window), because the shipping image is frozen before that backplane is served and is the fallback on it. The constant is taken from the longer backplane's column.

.. list-table::
   :header-rows: 1

   * - Part
     - Present backplane
     - Longer backplane
   * - decision to framer, 3 core_clk cycles
     - 0.033 us
     - 0.033 us
   * - wait for a control word with the channel's calendar entry: 67 words, 9 stripe slots
     - 1.005 us
     - 1.005 us
   * - one-way path to the far end's deframer
     - 1.775 us
     - 2.318 us
   * - far end's committed bursts: one on the wire and three granted, 132 words, or 136 with the two idle and retransmit control word pairs that can fall in that time, 17 stripe slots
     - 1.898 us
     - 1.898 us
   * - one-way path back
     - 1.775 us
     - 2.318 us
   * - Total
     - 6.487 us, 584 core_clk cycles
     - 7.573 us, 682 core_clk cycles

The skid time is 682 core_clk cycles (7.58 us). On the present backplane a move back therefore waits 98 cycles (1.09 us) longer than it must.

Replay watch
^^^^^^^^^^^^

A replay starts at the receiver's expected burst E, and only when the far end honours a request. A far end that has sent burst E or later cuts its stream at the next word and resends from E. A far end that has sent nothing from E on answers with an empty replay and resends nothing later without a new request, so no burst sent before the XOFF can still come from it. This is the state of an idle link after a receive error or a resume (see Receiver).

The receiver learns that the far end has heard its request from the answered field of the far end's retransmit control words. The far end has heard the present request when a retransmit control word with a good CRC24 and both restart flags clear, taken while this end has resumed, carries the present request number in its answered field and the last such word before it did not, with no receive error and no loss of alignment between the two. Every new request and every clear of the sequence state withdraw this. An equal number alone is not enough, because the numbers wrap. After three lost renewals the far end's recorded number can equal ours, and the far end then takes our request for a repeat and honours nothing. A far end that honours our request changes its recorded number, so the change shows unless a word is lost around it, and then a later request is watched in its place.

A number also comes round after four new requests in quick succession. The far end's answer to the request four back carries our present number as well, and it can still arrive, or that request can still reach the far end and be answered, for one answer time after the request three back took its place. The receiver therefore takes no answer as heard until the answer time (704 core_clk cycles) has passed since it made the request three back. The answer is still kept as the far end's last number. A far end that has heard none of the later requests keeps returning the old number for as long as it hears nothing, and after outages in both directions the first word that this end takes can carry it. The two words must therefore follow each other with nothing lost between them, so that the change happened at the far end while this end was watching. Four new numbers within one answer time need receive errors while accepting or short losses of alignment in quick succession, and the watch then waits for a later request.

The honour comes before the first word that returns its number, so a replay that it starts follows that word on the link. Between the two the far end can send up to four idle control words while it reads the descriptor of burst E, the burst control word of the replay, 32 data words and the control word that ends the burst. The echo margin covers them:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - 38 words after the word that returns the number, 5 stripe slots
     - 0.558 us
   * - the framing words of one meta-frame, 4 stripe slots
     - 0.447 us
   * - Total, rounded up to 96 core_clk cycles
     - 1.067 us

The watch of a request therefore ends when the far end has heard it and 96 aligned cycles have passed since, with no receive error and no cut burst since the request, or when burst E is accepted. A far end that has not heard the request is never taken as answered. This covers a far end that discards since its resume and loses our words to CRC24 errors, which leaves no trace in its request flag, alignment or link status, since a receive error while discarding makes no request, and also a far end that discards after an error of its own or has lost alignment. The watch then holds until the far end hears a renewal and its replay of burst E is accepted, or until the move is abandoned after 1 ms with no packet lost.

On a working link the far end's answer reaches this end within the answer time of the request's first retransmit control word:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - one-way path to the far end's deframer, on the longer backplane
     - 2.318 us
   * - far end's processing of the request, 9 core_clk cycles
     - 0.100 us
   * - the far end's next retransmit control word, an ack interval and a control-word slot
     - 1.558 us
   * - the fill of its TX CDC FIFO
     - 0.460 us
   * - one-way path back
     - 2.318 us
   * - echo margin
     - 1.067 us
   * - Total, 704 core_clk cycles
     - 7.82 us

The answer time must stay below the request time-out of 720 cycles, so that a renewal finds the watched request answered when nothing was lost and does not carry the wait on. A lost request word delays the answer to a renewal, which is then watched in its place.

A burst that the receiver has seen and not accepted since it last accepted one shows that the far end has sent burst E if it was opened by a burst control word with a good CRC24 and numbered from E to E + 1,024. A cut burst counts when its number lies in that range. Bursts numbered below E are duplicates and show nothing, and so does a burst whose opening control word had a bad CRC24, because after an acceptance it can be a duplicate. A renewal that reaches the far end after burst E has left brings a replay of E, which this end has already accepted. After a burst that shows burst E sent, the far end holds burst E until an ack passes it, and it replays burst E as soon as it hears a request, so the step waits until burst E is accepted, whatever the far end returns. Only a restart, a fallback or a failover drops burst E from the far end's window first, and each of them ends the wait.

A renewal by the request time-out asks again for the same E. If the last request that was waited for was answered with no receive error and no cut burst since, nothing has been lost in between, so the far end answers the renewal with an empty replay or finds burst E already sent. A burst E that has left the far end whole arrives as a first sending and is accepted, which starts the hold release. A burst E still on its way out is cut, and the receiver then waits as after a receive error, until burst E is accepted or the next request has been answered. The renewal itself is not waited for, because the answer time and the skid time after it would not fit between two renewals 720 cycles apart, and the step would never be done on an idle link. The wait ends at the answer only while the receiver discards. A receiver that accepts burst E waits out the hold release instead.

Fallback during a move back
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A far end that falls back holds the bursts that it granted under XON until its fallback wait ends, at least 600 cycles after its fallback and 540 quiet cycles after this end's last retransmit control word reaches it, so the committed bursts of a move back can leave it long after the skid time. This end sends its last retransmit control word no later than its own fallback, which follows the far end's within 16.7 us when the far end stopped advertising, and the step waits for that fallback because no retransmit control word comes from the far end meanwhile. The old plane's receiver then holds the skid time at zero through its own fallback wait, which lasts at least 540 cycles from its fallback.

.. list-table::
   :header-rows: 1

   * - Part
     - Time after this end's fallback
   * - one-way path of this end's last retransmit control word, on the longer backplane
     - 2.318 us
   * - the far end's quiet count after it, 540 core_clk cycles
     - 6.000 us
   * - one-way path back
     - 2.318 us
   * - far end's committed bursts, as in the skid time
     - 1.898 us
   * - fill of its TX CDC FIFO
     - 0.460 us
   * - Last committed burst, at most
     - 12.994 us
   * - this end's fallback wait, at least 600 core_clk cycles, and the skid time
     - 14.245 us

When the far end falls back at a time T after this end, its wait ends no later than T + 6.667 us or the end in the table, whichever is later. In the first case its committed bursts arrive by T + 8.565 us and the one-way path p of the far end's bursts. Its last retransmit control word that reaches this end left it no earlier than 4.44 us before T, with two lost in a row, and arrives after its own one-way path, which is at most 0.46 us shorter than p, so this end's quiet count runs out no earlier than T + 1.10 us + p and the step comes no earlier than T + 8.68 us + p. The margin is 0.11 us with two lost words and 3.07 us with none.

These bounds hold while the far end's receive direction stays aligned. Its quiet count starts again at each of its own losses of alignment, which this end sees only in the link status bit of the far end's diagnostic words, one per lane and meta-frame (14.29 us). An outage that costs a lane its meta-frame lock lasts at least one meta-frame, since the lock returns only on two sync words 128 words apart, so at least one diagnostic word in every such outage shows the status low. The old plane's receiver therefore holds the skid time at zero for a far-end wait watch of 2,070 core_clk cycles (23.0 us) after the end of its own fallback wait, and again after every cycle in which the far end's link status, as last taken, is low. The status reads low also while this end's own lane has lost its lock.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - the far end's wait after its realignment, 540 core_clk cycles
     - 6.000 us
   * - the first diagnostic word of an outage that starts before that wait ends, at most one meta-frame
     - 14.290 us
   * - its one-way path, on the longer backplane, and the status synchronizer
     - 2.350 us
   * - Total after the far end's status was last seen high again
     - 22.640 us
   * - the far-end wait watch
     - 23.000 us

Before any low status is seen, the far end's wait ends no later than 3.79 us after this end's wait ends (T + 6.667 us against this end's quiet count at T + 1.10 us + p, with p at least the present backplane's 1.775 us), and the first diagnostic word of an outage that starts before then arrives within 3.79 + 14.29 + 2.35 = 20.43 us of the end of this end's wait. A far end that realigns ends its wait and sends its held bursts within 6.000 + 1.898 + 0.460 + 2.318 = 10.676 us of its realignment, which is before this end takes its status as high, so the skid time after the watch covers them with more than 20 us to spare.

An outage shorter than a meta-frame, a deskew over- or underflow without a loss of meta-frame lock, can fall between two diagnostic words. One such outage that starts before the far end's wait ends delays that end by at most 14.29 + 6.00 us, and its held bursts then arrive within 3.79 + 20.29 + 4.68 = 28.76 us of the end of this end's wait, which the watch and the skid time (30.58 us) still cover. Short outages that follow each other between diagnostic words are not covered. The watch also needs one of the eight lanes to deliver each diagnostic word with a good CRC32.

Hold release
^^^^^^^^^^^^

A far end that honours our request starts no new burst until an ack above the requested burst reaches it (see Transmitter). Bursts of the moving port that it granted under XON before our XOFF arrived, up to one on the wire and three granted, wait behind that hold and leave only when it ends. A skid time counted from the return to accepting would end before they arrive, and they would be dropped at SOP once the port had flipped (design review finding 24). In the upgrade image the link core therefore keeps the port's downstream open flag, which holds the skid time at zero, for a hold release after the receiver returns to accepting:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - the first ack after the accepted burst, at most one ack interval, 90 core_clk cycles
     - 1.000 us
   * - control-word slot
     - 0.558 us
   * - one-way path to the far end, on the longer backplane
     - 2.315 us
   * - far end's ack processing and window release, 9 core_clk cycles
     - 0.100 us
   * - Total, rounded up to 360 core_clk cycles
     - 4.00 us

The skid time that follows covers the held bursts as it covers any committed bursts, since they leave the far end after the release and arrive within the committed bursts' time and the one-way path back. Its decision, calendar wait and one-way path out count as margin after an error, because the XOFF has reached the far end by then: the receiver returns to accepting only after its request has crossed to the far end and the replay has come back, two one-way paths after the error, and the XOFF went out no later than the error. A move back that meets a receive error therefore waits 360 + 682 = 1,042 core_clk cycles (11.6 us) after the return to accepting. A lost ack is not counted: it is an error on the other direction of the link, which this end cannot see.

Domain resets
-------------

Each domain has its own reset (see the design notes), asserted asynchronously and released on its own clock. DOMAIN_SOFT_RESET holds any domain but mgmt in reset, so each reset can be applied alone. The rule for every port, inside the device and at its pins, is that no port accepts a transfer while the logic behind it is in reset:

- A CDC FIFO (async_fifo and the port TX FIFO) refuses writes and reads from the second cycle of a reset of either side, and restarts empty only after each side has seen both out of reset. Each side holds from a flop of its own clock, so a word written in the first cycle of a reset is lost with the words the FIFO already holds, and a word read in that cycle was written before the reset. In the first cycle after a reset ends its FIFOs still show full at the write side and empty at the read side, so no word is lost or taken twice.
- A register access to a domain in reset, or without its clock, completes at once with status 8'h82 and does nothing. A read of a listed receive lane register of rxa or rxb is answered instead from mgmt's copy of the last refresh, with status 8'h84.
- A register access that is pending when its domain is reset is dropped by the domain and never served after the reset ends. One that is still pending when the hub's 32-cycle limit ends (the domain's clock has stopped) completes with 8'h83, and its outcome, served once or dropped, is kept in the domain's LATE_STATUS and LATE_DATA.
- The RGMII receive side ignores frames, the SPI port ignores frames, and a receive lane domain ignores its lanes, while in reset.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - What happens in mid-traffic
   * - core
     - Queues, packets in flight inside the core and every core register are lost, and the registers return to their reset values, port_plane included. The port RX FIFOs refuse, so the MACs drop and count arriving frames as RX_OVERFLOW_DROPS. The port TX FIFOs refuse, so a MAC in mid-frame sends the rest with TX_ER and counts TX_UNDERRUNS (see RGMII transmit below). The TX CDC FIFOs run dry and the lanes send skip words, so the far end sees a CRC24 error on the next control word. Both link cores start a restart when the reset ends, or in the shipping format start with an idle control word.
   * - txa, txb
     - The lane transmit logic restarts (scrambler, disparity, meta-frame position). The TX CDC FIFO refuses, tx_ready stays low and the framer holds its next word. Words in the FIFO are lost, and the lanes send all-zero words, so the far end loses word lock and aborts its open packets (shipping) or requests a replay (upgrade, nothing lost). The forwarded clock keeps running, so the far end does not see a clock loss. The far end relocks within 76.4 us of the end of the reset, and a reset longer than about 180 us makes the far end fail the plane.
   * - rxa, rxb
     - Lock, deskew, eye training results and the lane counters are cleared. rx_aligned falls, so every channel of the plane is XOFF for our scheduler, and the deframer aborts open packets (shipping) or requests a replay (upgrade). The lanes retrain and relock within 242.7 us of the end of the reset, under the failover threshold. The same hold applies while the forwarded clock is absent. Reads of the listed lane registers answer from mgmt's copy with status 8'h84 during the reset. When the domain is up again every counter entry of the copy reads zero until the domain has refreshed it.
   * - gtx
     - A frame on the RGMII wire is ended with one error byte (see RGMII transmit below). The port TX FIFOs refuse and restart empty, and the packets they held are lost and not counted. port_tx_xoff is high for every port, and a downstream packet that arrives anyway is dropped and counted in TX_FIFO_DROPS. The MAC transmit counters are cleared.
   * - rxc p
     - The frame being received on port p is lost. The port RX FIFO refuses and restarts. A packet that the core had partly read is ended with an error, dropped by the queue and counted in RX_ABORTS. Port p's receive counters are cleared.
   * - mgmt
     - SPI frames are ignored, MDIO is idle and irq_n is released. The clock monitors report every clock present until their first full window after the reset, so an mgmt reset does not reset a lane domain or fail a plane. DOMAIN_SOFT_RESET clears, which releases any domain it held. phy_reset_n follows only reset_n and PHY_CONTROL, so the PHYs keep their links. An access that a register bridge holds outstanding stays so through the mgmt reset, and its outcome goes to LATE_STATUS and LATE_DATA, as does an answer that had not yet reached the host. The mgmt reset clears neither of them, nor LAST_WRITE_STATUS, nor the copy of the receive lane registers.

RGMII transmit
~~~~~~~~~~~~~~

A frame that the MAC cannot finish must still reach the wire with an error, so that the PHY corrupts it and the far end drops it.

- Underrun. The port TX FIFO is filled store-and-forward, so it runs dry inside a frame only when it restarts, after a core reset. The rest of the frame is lost with the FIFO and its length is unknown. The MAC therefore sends error bytes (TX_EN and TX_ER high, TXD 8'h00) from the first missing byte until the frame holds 64 bytes after the SFD, and at least one error byte, then the inter-frame gap. It counts TX_UNDERRUNS. Padding to 64 bytes gives the far end an errored frame of legal length, not a fragment that a receiver may discard without counting.
- gtx reset. The MAC and its FIFO read side are held in reset at once, and nothing behind the RGMII output may act. Only the output register keeps working for one gtx_clk cycle: in the first cycle of the reset, if the MAC had a frame byte due (TX_EN high), that byte goes out as an error byte, and from the second cycle TX_EN stays low until the reset ends. The frame is not counted, since the MAC transmit counters are cleared. This needs gtx_clk to run into the reset, which holds for a soft reset through DOMAIN_SOFT_RESET and for the board reset. A reset caused by the loss of the gtx PLL's lock may find the clock already stopped, and then the frame can end without TX_ER.

Loss accounting
---------------

Each end counts a lost packet as a packet only if it saw that packet. The receiver counts a packet that it opened with an accepted SOP burst and does not deliver, and a packet that it refuses at its SOP, in PACKETS_ABORTED, OPEN_PACKET_DROPS, WRONG_PLANE_DROPS or LENGTH_DROPS, or at the port in TX_FIFO_DROPS. The sender counts a packet that it stops part way, or drops whole from a failed plane, in PACKETS_TRUNCATED or FAILOVER_DROPS. A packet cut short at the sender can therefore be counted at both ends.

A packet that is lost before the receiver has accepted its SOP burst is not counted as a packet.

- In the shipping format a link error loses every burst that ends after the last control word that the receiver found good before the error, up to and including the first one that it finds good after it. The later bursts of a packet whose SOP burst was among them arrive without an open packet and are counted one by one in BURSTS_IGNORED. A packet whose bursts were all among them, such as a packet of one burst, leaves only the count of the error that lost it, in CRC24_ERRORS, FRAMING_ERRORS or ALIGN_LOSSES.
- In the retransmit format the link loses nothing outside a restart, fallback or failover. The sender then counts the dropped window as bursts in WINDOW_LOST, so a packet whose bursts were all in the window shows only there. At an activation, the packets whose bursts cross the link between the two ends' changes of format may be lost, uncounted where their SOP burst was not accepted. At a fallback the receiver's change of format is the cut (Capability and fallback). A burst lost before the cut is replayed only for a request that the far end heard before its fallback, so the packets from that burst to the cut may be lost, counted in PACKETS_ABORTED where their SOP burst was accepted.
- A reset of the core or gtx domain loses the packets held there without a count (see Domain resets).

A testbench can therefore demand a packet count for every lost packet whose SOP burst was accepted. A packet whose SOP burst lies in the span of an injected link error, or in a dropped window, may be lost with only the counts above.

Budgets
-------

Link rate
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Raw rate
     - 8 lanes × 600 Mb/s
     - 4.8 Gb/s
   * - Lane word time
     - 67 bits / 600 Mb/s
     - 111.67 ns
   * - After 64b/67b
     - 4.8 Gb/s × 64 / 67, or 8 / 111.67 ns
     - 4.585 Gb/s, 71.64 M words/s
   * - After meta-framing
     - × 124 / 128
     - 4.442 Gb/s, 69.40 M words/s
   * - Core word slots
     - 90 MHz, one word per cycle
     - 90 M words/s per link

Upstream load
~~~~~~~~~~~~~

A frame of F bytes occupies F + 20 byte times on the wire, so each port sends 10^9 / (8 (F + 20)) frames per second. Over the link the frame has no FCS and takes w = ceil((F − 4) / 8) data words and b = ceil(w / 32) burst control words. We computed the load 4 × (w + b) × 10^9 / (8 (F + 20)) for every F from 64 to 2,000 bytes. It peaks at F = 1,797 bytes, where 225 data words just need an eighth burst. A few sizes:

.. list-table::
   :header-rows: 1

   * - F (bytes)
     - w
     - b
     - Frames/s, 4 ports (M)
     - Load (M words/s)
     - Load (Gb/s)
   * - 64
     - 8
     - 1
     - 5.952
     - 53.57
     - 3.429
   * - 69
     - 9
     - 1
     - 5.618
     - 56.18
     - 3.596
   * - 512
     - 64
     - 2
     - 0.940
     - 62.03
     - 3.970
   * - 1,518
     - 190
     - 6
     - 0.325
     - 63.72
     - 4.078
   * - 1,797
     - 225
     - 8
     - 0.275
     - 64.12
     - 4.103
   * - 2,000
     - 250
     - 8
     - 0.248
     - 63.86
     - 4.087

At the worst size the link has 69.40 − 64.12 = 5.29 M words/s left, 7.6 % of its payload rate. In the upgrade image one retransmit control word goes out per microsecond, because at this load 16 bursts take 7.3 us and the timer fires first. Under a backlog each one needs an idle control word before it (see Acks), so acks take 2 × 1.00 = 2.00 M words/s (2.88 %), not the 1.00 M words/s of one word each. That leaves 3.29 M words/s (4.7 %) for replay. A replay resends at most one round trip of words, 6.78 us × 71.64 M words/s = 486 words, and the margin takes 148 us to recover it. The link carrying all four ports at the worst load can therefore absorb about 6,800 replays per second, one error in about 7 × 10^5 bits on the link. On the longer backplane of the deepened window a replay resends up to 7.86 us × 71.64 M words/s = 563 words, recovered in 171 us, so the link absorbs about 5,800 replays per second, one error in about 8 × 10^5 bits.

Round trip and replay window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-way path runs from the framer's output to the far end's acceptance decision. The pipeline figures are allowances that the RTL must stay within. The register slices between the queue, the link cores and the ports lie outside this path.

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - Time
   * - Core transmit pipeline (buffer read, ECC, control word, CRC24)
     - 8 core_clk cycles
     - 88.9 ns
   * - TX CDC write-pointer synchronizer
     - 3 lane cycles
     - 20.0 ns
   * - TX CDC residence, 32 words at most (see TX CDC FIFO below)
     - 69 lane cycles, of which the design uses 67
     - 460.0 ns
   * - Lane transmit pipeline (word builder, holding register, gearbox), read to first bit
     - 30 lane cycles
     - 200.0 ns
   * - Held margin of the lane transmit path (see TX CDC FIFO below), less the four lane cycles that the lane receive pipeline took from it
     - 286.6 ns − 26.7 ns
     - 260.0 ns
   * - Serialization
     - one word, 111.67 ns
     - 111.7 ns
   * - Flight and DELAYF (assumed backplane figure)
     -
     - 20.0 ns
   * - Lane receive pipeline (gearbox, 2 lane stages, arbiter wait of up to 7 cycles, grant register, shared word pipeline)
     - 15 + 2 + 2 lane cycles
     - 126.7 ns
   * - Deskew
     - 2 words, assumed backplane skew
     - 223.3 ns
   * - RX CDC FIFO
     - 8 lane cycles to write a stripe, 3 core_clk cycles synchronizer, 8 core_clk cycles backlog
     - 175.6 ns
   * - Deframer check
     - 8 core_clk cycles
     - 88.9 ns
   * - One-way path
     -
     - 1.775 us

The core transmit pipeline of the upgrade image takes 7 core_clk cycles from the slot choice to the TX CDC FIFO write, and that of the shipping image 5, counted in cycles in which tx_ready is high. One of them is the link core's two-word output buffer, which alone takes tx_ready from the lane block and puts one word more ahead of every word. Both stay within the allowance, so the one-way path and the skid time built on it stand.

The deframer registers each word twice before its check, so it decides on a burst in the third cycle after the closing control word leaves the RX CDC FIFO. The far end's XON/XOFF bits of a control word pass one more register and reach far_xon in the fourth cycle. Both stay within the deframer check of 8 cycles. The decision is registered before it moves the burst store's pointers, and each data word is written to the store in that same later cycle. The delivery record is still written in the cycle after the decision and read at least one cycle later, after the burst's last word is in the store, so the decision, far_xon and the words to the port keep their cycles and the tables above stand.

TX CDC FIFO
^^^^^^^^^^^

The core writes only while the FIFO holds fewer than 32 words, judged from the synchronized read pointer, and fewer than the lane side's reads of the next 67 lane cycles will take. Four lane words take exactly 67 lane cycles, so those reads are known in advance, and the limit shrinks ahead of the four framing words of each meta-frame. Reads less than 16 lane cycles ahead count only for words already in the FIFO, because a word written now may not be readable in time for them. Every word written is then read within 67 lane cycles of the limit that admitted it, and so of its write, also while the FIFO refills after a reset of either side. That is 447 ns, inside the 460 ns (69 lane cycles) of the budget. Without the second limit, 32 words written just before the four framing words would wait for 8 word times (893 ns).

A word then takes at most 30 lane cycles (200 ns) from its read to its first bit on the lane, through the word builder, the lane's holding register and the gearbox. The top-level testbench measured at most 302.5 ns from the read to the last bit at the far end's sampler (test_tx_fifo_fill, seed 4, under full load, commit 6bbf4cc, and the same on commit d348492, where the word builder grew from 11 to 12 stages). Less one word of serialization (111.7 ns) that leaves 190.8 ns to the first bit. The one-way path keeps the 286.6 ns by which these two figures undercut the earlier allowance of 946.6 ns as a held margin, so that every figure derived from it below stands.

Each transmit lane registers its nibble once more beside its output cell, because the gearbox and the output cell are placed apart. That adds one lane cycle (6.7 ns) to the 190.8 ns measured to the first bit, and the 197.5 ns stay inside the 30 lane cycles of the table's row.

The lane receive pipeline has since taken two lane cycles (13.3 ns) out of that margin: the grant is registered beside the arbiter before the copies that take the word, and the CRC32 data term is summed over two stages. Its row grows from 15 to 17 lane cycles (100.0 to 113.3 ns), the held margin shrinks from 286.6 to 273.3 ns, and the one-way path stays 1.775 us. The lane state is still written back four cycles after its read, inside the shortest re-entry of 9 cycles.

The two register stages between each receive lane and the word pipeline (Lane stages) take two lane cycles more (13.3 ns) from the same margin. The row grows to 19 lane cycles (126.7 ns), the held margin shrinks to 260.0 ns, and the one-way path stays 1.775 us. The stages on the training commands and the busy flag lengthen training steps but not the path of a word. Plane A's lanes have since taken one stage (Lane stages), so its words arrive a lane cycle earlier, and the row keeps plane B's two.

The word pipeline's arbiter searches a cycle ahead of its grant, and each lane pair reads its words into a register of its own ahead of stage 2 (design notes, Receive lanes). Both give the grants and the stage 2 word in the same cycles as before, so the row stays at 19 lane cycles. The write side of the RX CDC FIFO converts the read pointer in two steps, which delays only its own fill by a lane cycle. The RX CDC row counts the write pointer's way to the core side, which is unchanged, so the one-way path stays 1.775 us. The fill that the lane side compares with 511 words for an overflow can read one word more than with a one-step conversion and never less, and it stays a few words because the core reads every word at once. The write gate's full flag is decoded from the same fill in the same cycle, so it refuses a word at most one cycle early and never lets one into a full memory.

A retransmit control word waits for a control-word slot behind at most the rest of one burst and the idle control word that ends it, 33 words or 5 stripe slots (558 ns). The ack round trip is:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - burst n and its ending control word reach the far end
     - 1.786 us
   * - ack interval, 90 core_clk cycles
     - 1.000 us
   * - control-word slot
     - 0.558 us
   * - ack back, one-way path
     - 1.775 us
   * - the ack is lost, its repeat one ack interval later
     - 1.000 us
   * - the repeat's control-word slot
     - 0.558 us
   * - ack processing and window release, 9 core_clk cycles
     - 0.100 us
   * - Ack round trip
     - 6.78 us

The ack processing runs from the retransmit control word at the deframer's output to the admission check that sees the freed words. The word is taken in the next cycle, the descriptor of the new A is read and corrected in the four after (the first of them also holds the ack's window check), A moves in the cycle after that, and the used count and the space check take one cycle each, so the check sees the freed words 9 cycles after the word. The window must hold at least twice the round trip at the peak rate: 2 × 6.78 us × 71.64 M words/s = 972 words, rounded up to whole EBR pairs of 512 × 72 bits. That gives 1,024 words per link (2 pairs, 4 EBR), which covers a round trip of up to 7.1 us. The plan's 2,048 words do not follow from its own 6 us. Bursts are never shorter than 8 words, so at most 128 bursts are outstanding, and the descriptor ring of 512 entries × 72 bits (2 EBR per link, indexed by sequence bits 8:0) never fills before the words do.

The window limit of 1,127 words covers a round trip of 1,127 / (2 × 71.64 M words/s) = 7.866 us, 1.086 us more than the present 6.78 us. We call the backplane with 0.543 us more flight in each direction the longer backplane. The skid time, the skid and the port TX FIFO's XOFF threshold of both images are set for it (Move back, Port transmit FIFO).

The request time-out must exceed the replay round trip with one lost request: a control-word slot (0.56 us), the one-way path (1.78 us), the request's processing at the far end (0.10 us), the cut and the replayed burst (0.56 us), the way back (1.78 us), and a lost request with its repeat (1.56 us), 6.32 us in all. We use 720 core_clk cycles (8 us).

Deepened window
^^^^^^^^^^^^^^^

The deepened window is sized for a longer backplane with 0.54 us more flight in each direction, so the one-way path becomes 1.775 + 0.54 = 2.315 us. Every other part of the round trip stays as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present backplane
     - Longer backplane
   * - one-way path
     - 1.775 us
     - 2.315 us
   * - ack round trip (burst n reaches the far end, ack interval, slot, ack back, lost ack and its repeat, processing)
     - 6.78 us
     - 7.86 us
   * - twice the round trip at 71.64 M words/s
     - 972 words
     - 1,126 words
   * - window limit, and the round trip it covers
     - 1,024 words, 7.15 us
     - 1,127 words, 7.87 us
   * - replay buffer in whole EBR pairs
     - 1,024 words, 4 EBR
     - 1,536 words, 6 EBR
   * - request time-out needed, against 720 core_clk cycles (8 us)
     - 6.32 us
     - 7.41 us
   * - restart drain needed, against 720 core_clk cycles (8 us)
     - 4.11 us
     - 5.19 us

The window is the limit of 1,127 words (see Window limit), not the buffer, so the 409 words that whole EBR pairs add above it hold no window. The ring stays at 512 entries, against at most 140 bursts of 8 words in 1,127 words. The ack interval (90 core_clk cycles) is an input to the round trip, not a result of it, and stays as it is. The request time-out and the restart drain keep their 720 cycles, with 0.59 us and 2.81 us to spare. The ack time-out and the other failover thresholds of 256 us do not depend on the flight.

Port transmit FIFO
~~~~~~~~~~~~~~~~~~

The skid S is the most data that can arrive after port_tx_xoff rises and before the far end stops. The far end sends for the skid time less the path back plus the words already in flight on that path. port_tx_xoff passes a register slice between the ports and each link core, so it reaches the framer one cycle later than a hold-off does, and a word that the deframer accepts passes a slice on its way to the port TX FIFO. S therefore lasts the skid time and 2 core_clk cycles. On the longer backplane that is 7.573 + 0.022 = 7.595 us, which at the peak rate of 71.64 M words/s is 545 words (544.1 rounded up), and on the present backplane 6.509 us and 467 words. Every image is sized for the longer backplane. In the upgrade image a whole replay window of the far end may also still be due: bursts sent under XON before the error that were discarded, and that the replay brings after the XOFF. The FIFO depth D, in 72-bit words, must satisfy D ≥ X + S + W, where X is the XOFF threshold and W the far end's window, and X must exceed one maximum frame of 250 words.

.. list-table::
   :header-rows: 1

   * - Image
     - W (words)
     - D (words)
     - D − X with X = 464
     - S + W, S = 545
     - EBR per port
   * - shipping
     - 0
     - 1,024
     - 560
     - 545
     - 4
   * - upgrade
     - 1,024
     - 2,048
     - 1,584
     - 1,569
     - 8
   * - upgrade, deepened window, X = 873 (below)
     - 1,127
     - 2,560
     - 1,687
     - 1,672
     - 10

The plan's 6 KB (768 words) cannot be built from 72-bit EBR pairs and does not hold the window, so every image grows the FIFO to 1,024 + W words rounded up to whole EBR pairs of 512 words. With D = 1,024 + W, D − S − W is 1,024 − 545 = 479 words, so X must be at most 479. We set X = 464 in both images (XOFF_WORDS of mac_port), which keeps 15 words in hand, and 93 on the present backplane. X stays above one maximum frame by 214 words. The threshold was 576 words for two granted bursts (skid 435) and 544 for three on the present backplane (skid 467). At 544 the shipping FIFO would overflow by 65 words under the worst skid of the longer backplane. The figures leave the MAC's own drain out (15.6 M words/s, another 118 words in the skid time) as unclaimed margin. The 2,560-word FIFO needs pointers for a depth that is not a power of two.

With the deepened window the far end's window is 1,127 words, so the FIFO holds 2,151 words, 2,560 in whole pairs. Its XOFF threshold is its own: the shared threshold X raised by the 409 words that the pairs add above 1,024 + 1,127, so D − X_deep = (1,024 − X) + 1,127, the room of a 1,024-word FIFO plus the window. With X = 464 it is 873 words. The rule allows X_deep ≤ 2,560 − 1,127 − 545 = 888 words, which it meets exactly when X ≤ 479, so the deepened window keeps the same 15 words in hand.

Channel queues
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Capacity
     - 40 EBR, 10,240 words of 72 bits in pages of 8 words
     - 1,280 pages, 80 KB
   * - Write demand
     - 4 ports × 125 MB/s / 8 bytes
     - 62.5 M words/s of 90 M (69 %)
   * - Read capacity
     - two words per core_clk cycle
     - 180 M words/s against 2 × 69.40 M (77 %)
   * - Fill after the longest lane recovery, 250.6 us, with no drain
     - worst at F = 69 bytes: 9 words take 2 pages, 4 × 1.404 M frames/s × 2 pages × 250.6 us
     - 2,815 pages, of 1,280
   * - The same for the two ports of one plane
     - 2 × 1.404 M frames/s × 2 pages × 250.6 us
     - 1,408 pages, of 1,280
   * - Fill at the worst load size
     - F = 1,797 bytes, 29 pages, 4 × 68,795 frames/s × 250.6 us (two ports: 1,000)
     - 2,000 pages, of 1,280
   * - Catch-up at the worst load
     - a full pool, 44 frames of 225 words, 9,900 link words at 3.29 M words/s (upgrade) or 5.29 M words/s (shipping)
     - 3.01 ms, 1.87 ms
   * - Catch-up at F = 69 bytes
     - a full pool, 1,280 pages of 4.5 words, 5,760 words at 69.40 − 56.18 − 2.00 M words/s (upgrade)
     - 0.51 ms

The outage figure is the longest recovery that does not fail the plane (Relock and deskew): a training with three closed hunt positions and its relock, 242.7 us, and a replay, 7.9 us on the longer backplane. The queue does not hold such an outage at the worst load. With four ports on one plane the pool is full after 1,280 / (4 × 1.404 M × 2) = 114 us at 69 bytes, and with the two ports of one plane after 228 us. Packets that then meet the full pool are dropped whole and counted in the channel's drop counter, and every channel keeps its order. At the worst load size the pool holds the outage of two ports (1,000 pages) but not of four.

CHANNEL_LIMIT resets to 704 pages, at least one port's 1.404 M × 2 × 250.6 us = 703.8 pages of 69-byte frames in that outage, so a port whose traffic is all of one priority meets the pool before its channel limit. The 704 pages cover an outage of up to 250.62 us, 0.06 us more than the figure, so any recount that lengthens the recovery must raise the reset value. The shipping image has no replay, so its outage is 242.7 us and the same reset value leaves it 7.9 us.

The queue sits between the two link cores, and every path from it to a link core, to the classifiers and from the deframers to the ports passes register slices (see the design notes, Register slices). They add latency and cost no throughput:

.. list-table::
   :header-rows: 1

   * - Path
     - Added core_clk cycles
   * - classifier to the queue's write arbiter
     - 2
   * - burst request, scheduler to its reader
     - 2
   * - burst words, reader to prefetch buffer
     - 1
   * - chan_ready, queue to scheduler
     - 1
   * - words, deframer to port TX FIFO
     - 1
   * - port_tx_xoff, port to framer
     - 1

A scheduler never requests a channel on a flag that is out of date. The flag falls 2 cycles after a reader takes the channel's last whole packet and reaches the scheduler's pick 4 cycles later, and until then the channel is pending at that scheduler, because it stays pending until the burst has left the prefetch buffer, at least 17 cycles after the take. A port that moves at a failover reaches the new plane's scheduler only once its discard is done (see Failover), at least 8 cycles after the discard took the partly sent packet, when the flag it reads already shows the take.

The failed plane's scheduler can be granted a burst of the moved port up to 3 cycles after the port left it, because its view of the port mask is that old. The request then takes 2 cycles through the slices to its reader. The queue therefore takes drop_port_req 3 cycles late, so the discard finds such a request queued and waits for it, with a cycle in hand. This holds only if no granted request waits in a slice, so that 2 cycles is the longest path from a grant to its reader as well as the shortest. A link has at most three bursts granted and not yet received (the framer counts a burst in flight until its last word arrives), and a request leaves its reader's FIFO when its burst is set up, before its last word is read, so the FIFO holds at most three requests. It has three entries and never refuses one, and neither slice ever holds a request back. With two entries, three grants in cycles 0, 1 and 2 of a failover would leave the third request in the queue's slice until the reader had set up the first, which takes up to a whole burst read, out of the discard's sight. Otherwise the request could take its burst from the packet behind the discarded one and leave the rest of that packet to the new plane. A simulation check in chan_queue stops on a request that reaches its reader after a discard of its channel was set up, or for a channel that holds no whole packet.

Prefetch and the low mark
~~~~~~~~~~~~~~~~~~~~~~~~~

A link holds at most three bursts granted and not yet started in its prefetch buffer. Under a backlog the request for burst k + 3 is raised in the cycle after burst k starts and granted one cycle later. It reaches the reader 2 cycles after the grant, is set up in the reader's next slot and read from the slot after. The read passes the input stage of its EBR group, the EBR and the EBR's output register, and the group select follows that register in the same cycle as the reader's output register, so the buffer takes 3 cycles. The first word is in the prefetch buffer 14 or 15 cycles after burst k started, depending on the slot, and a burst of W words is whole after 15 + W cycles at most. The slices add 3 of these cycles and the group input stage 1. A separate register after the group select would add one more.

In the upgrade image a burst that is whole in the prefetch buffer waits 9 cycles more before the transmit pointer can start it. The head of the prefetch queue is registered (1 cycle), the descriptor and first word are written 3 cycles after admission, the count of described bursts follows 1 cycle later, and the descriptor read takes 4 cycles. Burst k + 3 can then start 23 + W cycles after burst k. Until the start waited only for the descriptor, it waited for the burst's last word, W − 1 cycles more.

We write D for these times, 15 cycles in the shipping image (whole) and 23 in the upgrade image (startable). Between the framing words of a meta-frame the lanes take 71.64 M words/s, 0.796 words per core_clk cycle, and averaged over a meta-frame 69.40 M words/s, 0.771 words per cycle. The rules below use the faster rate.

Bursts k to k + 2 and their three control words leave in 1.256 (Wk + Wk+1 + Wk+2 + 3) cycles. Burst k + 3 is ready in time if

  D + Wk+3 ≤ 1.256 (Wk + Wk+1 + Wk+2 + 3).

Otherwise the framer waits for it, and the TX CDC FIFO must hold 0.796 (D + Wk+3) − (Wk + Wk+1 + Wk+2 + 3) words of credit above the low mark when the wait starts. For equal sizes the margin is 2.77 W + 3.77 − D cycles, so it is least at W = 8 and holds for every W from 8 to 32 in both images. Mixed sizes need credit when a long burst follows short ones:

.. list-table::
   :header-rows: 1

   * - Bursts k to k + 2, then k + 3 (words)
     - Leave in (cycles)
     - Shipping, D + W and margin (cycles)
     - Upgrade, D + W and margin (cycles)
     - Credit needed, shipping and upgrade (words)
   * - 8, 8, 8, then 8
     - 33.9
     - 23, +10.9
     - 31, +2.9
     - 0, 0
   * - 16, 16, 16, then 16
     - 64.1
     - 31, +33.1
     - 39, +25.1
     - 0, 0
   * - 32, 32, 32, then 32
     - 124.4
     - 47, +77.4
     - 55, +69.4
     - 0, 0
   * - 8, 8, 8, then 16
     - 33.9
     - 31, +2.9
     - 39, −5.1
     - 0, 4.1
   * - 8, 8, 16, then 32
     - 44.0
     - 47, −3.0
     - 55, −11.0
     - 2.4, 8.8
   * - 8, 8, 8, then 32
     - 33.9
     - 47, −13.1
     - 55, −21.1
     - 10.4, 16.8
   * - 32, 8, 8, then 32
     - 64.1
     - 47, +17.1
     - 55, +9.1
     - 0, 0

At the average rate the three 8-word bursts leave in 35.0 cycles, which gives margins of 12.0 and 4.0 cycles at W = 8.

The credit bridges one late burst, but a backlog that repeats the pattern cannot be carried whole. Two bounds chain: burst k + 1 starts no sooner than Wk + 1 cycles after burst k, because the framer writes one word per cycle, and burst k + 3 no sooner than D + Wk+3 cycles after burst k. In a backlog that repeats a 32-word burst and three 8-word bursts (L0, S1, S2, S3, L4, ...), L4 starts at least 33 cycles (L0 and its control word) plus D + 32 cycles (L4 requested at the start of S1) after L0. The group of 60 words then takes at least 80 cycles in the shipping image and 88 in the upgrade image, 67.5 and 61.4 M words/s, while the lanes take 69.40 and, less the acks, 67.40 M words/s. The FIFO drains by about 1.7 words in every group in the shipping image and 6 in the upgrade image, and once the credit is spent an idle control word goes out in each group. No FIFO depth or low mark changes this, because the bound does not involve the FIFO. Only a shorter D or a request raised before burst k starts (a fourth granted burst, which the skid and the failover drop do not allow) would. test_backlog_mixed_frames builds exactly this backlog: the shipping image measured 80 cycles from L0 to L4 in every group and 95 idle control words in 168 bursts (seed 85, the RTL of this section before the low mark rose to 22 words). The test stays a listed miss. flow/backlog_model.py (table capacity) gives 67.52 and 61.42 M words/s for the repeated group.

Low mark
^^^^^^^^

While a burst is on its way, the framer writes an idle control word only while the TX CDC FIFO and the link core's output buffer together hold fewer than L = 22 words, counting the FIFO's fill as its write side judges it. A burst is on its way from its grant until the framer starts it, and in the upgrade image until the transmit pointer starts it, replays included, and the transmit pointer follows the same rule. Otherwise it waits: its pipeline holds, no word is offered to the output buffer, and the next word it writes is the control word that starts the next burst, or an idle control word once the count is below L. A retransmit control word that falls due, a cut and the start of an honoured replay are never held. The count only falls during a wait, because the output buffer drains into the FIFO and nothing refills it. With no burst on its way the framer writes idle control words whenever the FIFO takes them, as it did before the low mark, so that a backlog starts from a full FIFO and with the whole credit below.

L covers the framer's own latency from the decision to the lanes. In the worst case:

- the fill misses the lanes' reads of the last 3 core_clk cycles (the read pointer's two synchronizer flops, the binary pointer and the fill register), or 4 when the first synchronizer flop goes metastable,
- the first word after the wait reaches the FIFO 2 cycles after the decision, through the output buffer,
- it can be read from the sixth lane clock edge after its write, or the seventh when the write pointer's first synchronizer flop goes metastable (two synchronizer flops, the binary pointer, the read into the EBR's output register and the move into the FIFO's output register),
- the lanes meanwhile read stripes of 8 words in 8 consecutive lane cycles, 16 or 17 cycles apart, while the framer refills at one word per core_clk cycle.

For this latency alone 12 words would do. L must also carry the lanes over the four framing words of each meta-frame. From 67 lane cycles before them the FIFO's fill limit (see TX CDC FIFO) falls as the reads end, and reads less than 16 lane cycles ahead count only for words already in the FIFO. The words of the last stripes before the framing words must therefore be in the FIFO, or be written while their reads are still 16 or more lane cycles away. A wait that ends as the limit starts to fall leaves the FIFO near the low mark, and from there the framer cannot catch up, because the FIFO refuses every word that only a near read could use. With L = 13 this sent a skip word on each plane in test_tx_fifo_fill (seed 4, commit c598290). We traced plane A's skip word at 274.68 us: the framer waited while the fill fell from 27 to 13 words under a limit of 32, the limit then fell from 30 to 2 within 25 core_clk cycles while the framer wrote idle control words, the FIFO refused every word from a fill of 11 on, and the next stripe found 7 of its 8 words.

We checked L with a cycle model of the framer, the output buffer, the FIFO's pointers, its fill limit with the rule for near reads, and the lanes' read schedule (flow/backlog_model.py, table low-mark). With both synchronizers a cycle slow on every crossing and bursts 24 to 80 cycles late, a payload read finds the FIFO empty at L = 18 and never from L = 20. L = 22 keeps two words in hand. The model also reproduces the skip words at L = 13.

The framer waits whatever the fill limit. An earlier version waited only while the limit was a full 32 words, to stay clear of the framing words, and that condition caused the idle control words of the upgrade image under a backlog of 64-byte frames (8 in 374 bursts, test_rt_backlog_short_frames, seed 154, commit c598290). There the transmit pointer reaches each burst boundary 1 to 3 cycles before the next burst can start. The two counts that make up the limit cross into core_clk apart, so the limit reads 31 or 33 for single cycles, and a boundary that met such a cycle wrote an idle control word one cycle before the burst could start (445.55 us). The real fall of the limit ahead of the framing words did the same (446.37 us, limit 24, the FIFO refusing words in the next cycle anyway). With L = 22 the FIFO holds the words of the last stripes without the condition.

The smaller credit costs idle control words where long bursts follow short ones at random. In four backlogs of 600 bursts with a tenth from 1,518-byte frames (flow/backlog_model.py, table low-mark, without the near-read rule) the model gives none at L = 13 and 20 in the shipping image, 6 to 9 at L = 22, and 86 to 97 (L = 20) and 117 to 148 (L = 22) in the upgrade image, where the fetch takes 8 cycles longer. L = 22 trades these for the skip words that a lower mark lets through ahead of the framing words.

The fill limit stays 32 words. A wait that starts with the FIFO at its limit and the output buffer full lasts until the lanes have read 34 − 21 = 13 words, 16.3 cycles at the lane rate. That credit covers every case of the table above in the shipping image, the worst (10.4 words) with 2.6 to spare, and in the upgrade image every case but three 8-word bursts followed by a 32-word burst, which needs 16.8 words and can cost up to 4 idle control words. The residence bound of 32 words, the one-way path, the round trip and the skids therefore stand. A word that is already in the framer's pipeline when a wait starts waits with it, but the lanes keep reading the 22 or more words ahead of it, so it leaves the lanes no later than if it had joined the FIFO at once. XON/XOFF bits, acks, the cut code and the closing word of a fallback are carried by the word chosen after the wait, so they are no older than before.

The credit comes back only while the framer writes faster than the lanes read, at most 1 − 0.796 = 0.204 words per cycle, and during the four framing words of each meta-frame, when the lanes read nothing for 40 cycles. Four ports at line rate do not keep up a repeated group of a long burst behind three short ones (Prefetch and the low mark): the port of the long bursts is served one burst in four, which drains its backlog far faster than its line rate fills it, and the mix returns to the proportions of the line rates.

An idle control word that ends a burst before a retransmit control word is part of the ack (see Acks) and is not written for want of a burst. A backlog that meets an empty prefetch buffer, as after an XOFF of every channel, starts from a FIFO at its limit. The first three bursts are granted together and read one after another, about one word per cycle each, so the FIFO drains while they are fetched, and an idle control word can fall before the second or the third burst. When the framer waited at the low mark with nothing granted, the backlog started with the FIFO at L and no credit, and in the upgrade image an idle control word fell before the fourth burst too (test_rt_backlog_short_frames, seed 154, 445.20 us, low mark of 22 words). From the fourth burst on, each burst is requested when the burst three ahead of it starts, and no idle control word goes out between bursts while every burst meets the rule above with the credit in hand. No payload position gets a skip word.

One plane carries four ports at line rate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From a backlog the framer carries the lanes' rate unless the prefetch rule holds it back. For the upgrade image that rate is 67.40 M words/s, because under a backlog each retransmit control word takes an idle control word with it, 2.00 M words/s (see Upstream load). We computed what the framer carries for four ports at line rate, with the bursts of the ports spread in proportion to their burst rates, in two ways (flow/backlog_model.py on commit 468daf5, table capacity):

- with no credit, a lower bound: burst k + 1 starts when burst k and its control word have left at the lanes' rate, and no sooner than D + Wk+1 cycles after burst k − 2,
- with the credit of 13 words (Low mark): the framer writes at most one word per cycle and runs at most 13 words ahead of the lanes, and every slot in which the lanes find no word is lost to an idle control word.

The load is that of Upstream load, data words and burst control words.

.. list-table::
   :header-rows: 1

   * - F (bytes), four ports
     - Load (M words/s)
     - Shipping, no credit
     - Shipping, credit
     - Upgrade, no credit
     - Upgrade, credit
   * - 64
     - 53.57
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 69
     - 56.18
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 72
     - 54.35
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 128
     - 57.43
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 317
     - 62.31
     - 65.91
     - 69.40
     - 62.34
     - 66.95
   * - 512
     - 62.03
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 1,024
     - 63.22
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 1,518
     - 63.72
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 1,797
     - 64.12
     - 69.40
     - 69.40
     - 67.40
     - 67.40
   * - 2,000
     - 63.86
     - 69.40
     - 69.40
     - 67.40
     - 67.40

The credit columns were computed for the credit of 13 words with the model of commit 25d18a2, the others with that of commit 468daf5. Over every frame size from 64 to 2,000 bytes, all four ports alike, the least margin with the credit is 5.28 M words/s in the shipping image at 1,797 bytes, where the load is highest and the lanes' rate binds, and 3.25 M words/s in the upgrade image at 1,853 bytes (3.28 with a credit of 22 words). With no credit the margin falls to 3.60 and 0.02 M words/s at 317 bytes, whose 40 words make a 32-word and an 8-word burst, so that the four ports' 8-word bursts come three in a row before a 32-word burst. Over every mix of four ports drawn from the sizes at which the burst pattern changes (64, 65, 69, 72, 73, 100, 128, 264, 272, 317, 325, 333, 576, 581, 1,024, 1,518, 1,797 and 2,000 bytes) the least margin with the credit is again that of four ports of 1,797 bytes in both images (5.28 and 3.28 M words/s). With no credit the worst mix is three ports of 317 bytes and one of 2,000 bytes in the shipping image (65.88 against 62.70 M words/s), and one port of 64 bytes and three of 2,000 bytes in the upgrade image (60.68 against 61.29 M words/s), so the upgrade image needs the credit to carry that mix. These figures come from the model, not from a simulation of the RTL. In simulation the upgrade image carried 66.65 M words/s of data and burst start words from a backlog of 1,797-byte frames (test_one_plane_backlog, seed 150, commit 25d18a2, one 40 us window), 2.53 M words/s above the load where the model gives 3.28. The difference is idle control words written while the transmit pointer waited with the FIFO below the low mark, about 1.1 M words/s, mostly for the descriptor read and the copy into the replay buffer.

Relock and deskew
~~~~~~~~~~~~~~~~~

A lane word takes 111.67 ns (16.75 lane cycles), and every figure below is counted in words as they pass the word pipeline.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Time
   * - Word lock: 66 wrong bit offsets at about 4 words each, then 32 valid framing fields
     - 300 words
     - 33.5 us
   * - Meta-frame lock: up to 128 words to the first sync word, 128 to the second
     - 256 words
     - 28.6 us
   * - Deskew, one meta-frame at most
     - 128 words
     - 14.3 us
   * - Relock at the trained tap after lost word lock
     - 684 words
     - 76.4 us
   * - Relock that locks only at the fourth near tap
     - 1,899 words
     - 212.1 us
   * - Eye training with three closed hunt positions, then relock
     - 2,173 words
     - 242.7 us

Word lock is a budget, not a bound: at a wrong offset the framing field of scrambled data is valid half the time, so 2 words per offset is the mean. New bursts wait during a relock, as the receiver requested a replay when the lock was lost.

The word-lock budget is also the controller's time-out (HUNT_WORDS = 300). Every hunt position of a training and every tap tried by a relock is given up after 300 words without word lock, counted from the first judged read that finds the lane no longer busy.

Lane stages
^^^^^^^^^^^

Every signal between a lane and the shared logic of its link crosses S register stages that the lane owns. S is chosen per lane from the routed distances and set by LANE_STAGES of link_rx_lanes (doc/design.rst, Receive lanes). Every lane of a link takes the same S, 1 on plane A and 2 on plane B. The staged word, its load pulse, the word lock state and events and the busy flag all arrive S cycles late, so their order at the shared side is that of the lane, and with one S per link the lanes of a link reach the shared side in the order in which their gearboxes complete. The training controller's commands reach the lane S cycles late as well.

The arguments below that involve S hold lane by lane (the hold-off, the training loop and the re-read spacing) or link by link (deskew and the arrival order). Where a figure is needed for both links it is counted at the larger S, 2.

A lane's word enters the training controller in cycle r, where the lane number and the staged busy and word lock flags are registered beside the controller. The lane's state is read in r + 1, the decision takes r + 3 and r + 4, and the state is written back at the end of r + 5, four cycles after its read. The next word of the same lane enters at least 9 cycles after the last, because a word arrives 16 or 17 cycles after the one before and the arbiter delays it by at most 7, so its read always finds the state written and needs no forwarding. A simulation check in rx_eye_train stops on a read of a lane whose last state has not been written back.

A command leaves the controller at the end of r + 5 and reaches the lane's sequencer at r + 6 + S. The lane raises busy, or drops word lock when hunt falls, at r + 7 + S, and the first word that shows it enters the controller at r + 7 + 2S. This loop is 9 cycles at S = 1, 11 at S = 2 and 13 at S = 3, so from S = 2 it is longer than the shortest re-read of 9 cycles. Each lane therefore has a hold-off counter in the controller, loaded with 2 + 2S as a command leaves for the lane (a delay load or move, a slip, or a change of hunt). RX_CONTROL's retrain clears hunt on every lane and loads every counter. A word whose lane's counter still runs when its state is read is not judged: its state is not written and it sends no command, and the controller waits for the lane's next word. At S = 1 the counter is loaded with 4, but the lane's next word enters 9 cycles after the last at the earliest, so no word is passed over. A simulation check in rx_eye_train stops on a judged word that entered within 1 + 2S cycles of a command leaving for its lane. It watches the command outputs, not the counters.

The k-th word of a lane after the one entering in cycle r enters no earlier than r + ⌊16.75 k⌋ − 7, because the lane's words are 16 or 17 cycles apart, 16.75 on average, and each waits 2 to 9 cycles for its read. A command keeps the lane busy for B cycles (4n for a move of n taps, 5 for a load, none for a slip or a change of hunt), and every word that enters up to r + 6 + 2S + B is passed over or finds the lane busy. A command therefore costs every word k with ⌊16.75 k⌋ ≤ 13 + 2S + B. At S = 1 each command costs the same words or fewer, so the figures below, counted at S of 2 or 3, bound plane A as well. For S of 2 or 3 that is one word for a slip, a change of hunt or a load, at most 2, 3, 4 and 5 words for moves of 4, 8, 12 and 16 taps, and at most 8 for a move of 31 taps. A loop of up to 16 cycles passes over at most one word per command. A sweep step of 4 taps takes 11 words (two passed over or busy, one settling, eight measured) and about 184 lane cycles, or 46 lane cycles per tap.

Recovery times
^^^^^^^^^^^^^^

A relock after lost word lock keeps the trained tap. If word lock does not return there within 300 words, the lane tries 4 and 8 taps either side of the trained tap (+4, −4, +8 and −8 taps, each a move from the last try), 300 words each, and only then trains again in full. The longest relock that stays in service locks only at the fourth near tap:

- the read that finds the lock lost, 1 word
- the trained tap and three near taps, 4 × 300 = 1,200 words
- moves of 4, 8, 12 and 16 taps, each passing over or finding busy at most 2, 3, 4 and 5 words, 14 words
- word lock, meta-frame lock and deskew at the fourth near tap, 684 words

That is 1,899 words or 212.1 us. A lane that finds no lock at any of the five taps trains again.

A full training runs after a receive lane reset, after the forwarded clock returns and on RX_CONTROL. Each lane advances by one step with each of its own words, so the lanes train in parallel. The worst case that still recovers has three closed hunt positions (taps 0, 16 and 32) and an eye at tap 48:

- the load of tap 0, its read and one word passed over or busy, 2 words
- three closed hunt positions, 3 × 300 = 900 words, and three moves of 16 taps, 3 × 5 = 15 words
- word lock at the fourth hunt position, 300 words, and the word passed over after hunt falls, 1 word
- the sweep from tap 48 to tap 124, 20 measurements, 9 words for the first and 11 for each after, 218 words
- a slip at the last measurement, 1 word
- the pick, 1 word
- the move to the centre, at most 105 taps in four moves of up to 31 taps: the four reads that decide them, 8, 8, 8 and 4 words passed over or busy, and the read that finds the centre, 33 words
- the unwinding of at most 8 slips, each a read and a word passed over, and the read that raises hunt with the word passed over after it, 18 words
- word lock, meta-frame lock and deskew at the centre, 684 words

That is 2,173 words or 242.7 us. Each of the training's 38 commands is counted with the words it costs: the load, which also raises hunt, three hunt moves, the fall of hunt at lock, 19 sweep steps, a slip at the last measurement, four centring moves, eight unwinding slips and the final rise of hunt. Both figures lie under the 256 us thresholds of Plane failover, the training by 13.3 us. A replay after the recovery takes one ack round trip more, 7.9 us on the longer backplane of the deepened window (6.8 us on the present one), so the longest recovery without a failover is 250.6 us, and the queue's outage figure below uses it.

Deskew
^^^^^^

The lanes are aligned on their sync positions. A meta-frame-locked lane marks its sync position from its own word count, whatever word arrives there, and a lane that is not yet locked marks each word that matches the sync word. A damaged sync word on a locked lane therefore costs only that meta-frame's CRC32, one count in the lane's CRC32_ERRORS, and counts toward the 4 consecutive misses of Lock. It costs neither meta-frame lock nor alignment.

Each lane has a region of 4 words in the link's deskew memory. A stripe is released once every lane holds its word, and the earliest lane must hold its words until its word of that stripe is read out. Lane word boundaries are at most 2 words (33.5 lane cycles) apart. A lane's word reaches the deskew memory 5 + S to 12 + S lane cycles after its holding register loads (7 to 14 on plane B, 6 to 13 on plane A), because it crosses S stages and the arbiter can put seven other lanes ahead of it. Every lane of a link has the same S, so the stages add no skew between the lanes of a link. A link whose lanes had different S would see its lane skew grow by the largest difference, up to 2 cycles at S of 1 to 3, and the wait below would grow by as much; this region was not recounted for that case. The release check and the stripe read add at most 10 cycles before the earliest lane's word is read. That lane's word therefore waits at most 33.5 + 7 + 10 = 50.5 lane cycles after it is written, and three more of its words, 16 or 17 cycles apart (50 cycles for three), can arrive in that time, so the region fills to exactly 4 words. A word written in the cycle its lane's oldest word is read is not an overflow. The region sits in LUT RAM.

Timing constants
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
     - Time
   * - ack interval
     - 90 core_clk
     - 1 us
   * - request time-out
     - 720 core_clk
     - 8 us
   * - skid time of a move back
     - 682 core_clk
     - 7.58 us
   * - echo margin of a request watched by a move back, upgrade image
     - 96 core_clk
     - 1.07 us
   * - answer time of a request watched by a move back, upgrade image
     - 704 core_clk
     - 7.82 us
   * - far-end wait watch of a move back after a fallback, upgrade image
     - 2,070 core_clk
     - 23.0 us
   * - hold release of a move back after a receive error, upgrade image
     - 360 core_clk
     - 4.00 us
   * - upstream drain of a move back, shipping image
     - 224 core_clk
     - 2.49 us
   * - move time-out
     - 90,000 core_clk
     - 1 ms
   * - alignment-lost, far-end link-down and ack time-out thresholds, and return to service
     - 23,040 core_clk
     - 256 us
   * - clock monitor window
     - 512 mgmt_clk
     - 10.24 us
   * - receive clock watch, time without a seen change
     - 12 core_clk
     - 0.13 us
   * - port TX FIFO XOFF threshold, both images
     - 464 words
     -
   * - TX CDC FIFO low mark, with the link core's output buffer
     - 22 words
     -
   * - port TX FIFO XOFF threshold, deepened window (464 + 409)
     - 873 words
     -
   * - word lock time-out of a hunt position or relock tap (HUNT_WORDS)
     - 300 lane words
     - 33.5 us
   * - longest eye training with its relock, all lanes
     - 2,173 lane words
     - 242.7 us
   * - restart drain after a reset
     - 720 core_clk
     - 8 us
   * - register access time-out
     - 32 mgmt_clk
     - 0.64 us
   * - refresh of the receive lane register copy, each register
     - 1,024 mgmt_clk
     - 20.48 us

Pins and banks
--------------

The requirements place RGMII ports on the top and bottom of the device. The CABGA381 package does not allow it, and we keep the package's figure. In the device database we counted the bonded pins of each bank:

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - Bonded pins
     - Clock inputs (true pin)
   * - 0
     - top
     - 27
     - PCLKT0_0, PCLKT0_1, ULC_GPLL1T_IN
   * - 1
     - top
     - 33
     - PCLKT1_0, PCLKT1_1, URC_GPLL1T_IN
   * - 2, 3
     - right
     - 34, 33
     - PCLKT2_0, PCLKT2_1, PCLKT3_0, PCLKT3_1
   * - 6, 7
     - left
     - 33, 32
     - PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1
   * - 8
     - bottom
     - 13
     - none
   * - 4
     - bottom
     - 0 (24 sites on the die, none bonded)
     -

The 205 bonded pins match the device's user I/O count. All 13 pins of bank 8 are configuration pins (D0 to D7, CSN, CS1N, WRITEN, DOUT/CSON, HOLDN/DI). An RGMII port needs 12 pins (RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0]), and its RXC needs a clock input, which bank 8 lacks. The bottom cannot take a single port. All four ports therefore sit on the top banks: 48 of their 60 pins, with RXC of ports 0 to 3 on PCLKT0_0, PCLKT0_1, PCLKT1_0 and PCLKT1_1. ref_clk (ULC_GPLL1T_IN), MDC, MDIO and phy_reset_n take 4 more, leaving 8.

Resource forecast
-----------------

We wrote this forecast before the RTL. The LUT figures are the requirements' estimates. The EBR figures follow from the memories above, and we neither pad nor cut the design to meet the requirements' EBR column.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT forecast
     - EBR, shipping
     - EBR, upgrade
     - EBR, after the tenth
     - Memories
   * - Lane gearing, eye training, word lock (32 lanes)
     - 6,000
     - 0
     - 0
     - 0
     - none
   * - Deskew, meta-framing, lane CDC FIFOs (2 links)
     - 3,000
     - 8
     - 8
     - 8
     - 2 EBR per direction per link; deskew in LUT RAM
   * - Burst framing, channel mux, CRC (2 links)
     - 8,000
     - 4
     - 4
     - 4
     - prefetch, 2 per link
   * - Channel queues (32 channels)
     - 5,000
     - 40
     - 40
     - 40
     - 1,280 pages
   * - MACs with FIFOs and counters (4 ports)
     - 8,000
     - 20
     - 36
     - 44
     - per port 1 RX and 4, 8 or 10 TX
   * - Classifier (4 ports)
     - 3,200
     - 4
     - 4
     - 4
     - 1 per port for the priority tables
   * - Retransmit (2 links, upgrade only)
     - 7,000
     - 0
     - 12
     - 16
     - window 4 or 6 and descriptors 2 per link
   * - SPI register port, statistics, failover
     - 4,000
     - 4
     - 4
     - 4
     - counters
   * - Total
     - 37,200 shipping, 44,200 upgrade
     - 80
     - 108
     - 120
     - of 208

The requirements' figures are 76 EBR for the shipping image and 140 for the upgrade. The shipping image needs 4 more for the port TX FIFOs, and the upgrade 32 fewer, since the derived window is 4 EBR per link rather than 32. The classifier tables hold 216 bits per port (PCP and DSCP maps), which may equally sit in LUT RAM, so the classifier may need fewer EBR than forecast. The table is not updated with synthesized figures.

