Design review
=============

The plan was reviewed before any design work by readers who had no part in it and got only the requirements and the plan. Each finding below has a failing case worked through the plan, and the plan was fixed before the specification was written. The second table holds four cases that the fixed plan still left open. The specification settles them, and each has a verdict.

The "Covered by" column names what exists and whether it has run. So far we have three kinds of check:

- the Murphi models in formal/murphi/ (make model, make model-broken). doc/protocol_models.rst lists their checks and broken copies. Every check has passed, every broken copy has been reported, and a second run with two threads gave the same verdicts.
- the self-tests of the link model (model/test/selftest.cpp, make -C model test). All 24 pass.
- the top-level testbench in tb/, whose tests (test_smoke, test_interleave_ports, test_open_packet_violation, test_tx_fifo_fill, test_xoff, test_errors, test_reset_<domain>, test_clock_loss, test_move_back) run in the CI set of make test, where every one of them passes.

The upgrade image has its own tests (test_rt_*, listed in tb/README.rst), run with the link model's retransmit end as both traffic managers. The rows below say which of them passed on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). On the later RTL of commit ad6d213 only upgrade_ci.txt and six more tests were run, and all passed (tb/README.rst).

Findings
--------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One store-and-forward FIFO per port meets interleaved channels. Port 0 gets bursts P1, Q, P2 from channels 0 and 7, and the MAC sends P[0:255] + Q as one 356-byte frame with a good FCS. With three 1,996-byte packets open at 256 bytes each, 5,376 bytes sit in the FIFO with no whole frame past the XOFF point, and the port deadlocks.
     - high
     - A sender keeps at most one packet open per destination port. The deframer drops and counts a packet that breaks the rule and ends the open one with an error.
     - RTL: rtl/link/burst_deframer.v ends the open packet with an error and drops the new one when an SOP arrives on a port with an open packet. Model self-tests port_rule_violation and port_rule_obeyed pass. Testbench test_interleave_ports (both planes interleave their ports at full rate, no corruption) and test_open_packet_violation (three violations, OPEN_PACKET_DROPS and PACKETS_ABORTED 3 each, later packets intact) pass in the CI set of make test.
   * - 2
     - The TX CDC FIFO sits full: the core offers 90 M words/s, the lanes take 69.40 M, so a 512-word FIFO adds 7.4 us to every XOFF, ack and request, and the downstream skid outgrows the port FIFO.
     - high
     - The core writes only while the FIFO holds fewer than 32 words, judged from the synchronized read pointer. Every FIFO residence enters the budgets of the specification.
     - Testbench test_tx_fifo_fill (TX CDC peak of each link under full load, downstream skid against 6 us) and test_xoff (far-end XOFF to the last burst start against 5.95 us) pass in the CI set of make test. The link model's statistics run uses a 32-word TX CDC FIFO but does not check its fill.
   * - 3
     - The replay buffer could not tell control words from data, and idle words filled the window: on a lightly loaded link burst k + 1 waited behind about 8,180 idle words that no ack frees.
     - high
     - Only burst data enters the buffer, with a descriptor ring indexed by sequence number. Every control word is rebuilt at the read side, and idle and retransmit words are made there.
     - replay_pipeline.m: check pipeline passes (safety, deadlock and liveness), and the broken copies no_seen_delay, no_stall_reread, no_overtake_cut, hold_all and hold_all_progress are each reported. Model self-tests retransmit_all_sizes and empty_replay pass. Upgrade image: test_rt_sparse (24 single packets 20 to 60 us apart, alternating direction, over 1.4 ms; each delivered within 30 us, WINDOW_USE 0 between them), test_rt_short_bursts and test_rt_window_fill pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 4
     - A cut burst carried a good CRC24, so a late repeated request truncated a packet: the third request was honoured while the receiver was inside burst m, and the cut m was accepted without its tail.
     - high
     - The cut EOP code marks a cut burst, which is never accepted. Requests carry a 2-bit number, and each number is honoured once. Duplicates are dropped silently.
     - retransmit_link.m: check link passes, and the broken copy no_cut_mark reports a burst accepted without all its data (scenario 3). Model self-test retransmit_random_errors passes and sees cuts, repeated requests and duplicates. Upgrade image: test_rt_repeat_request (each far-end request copied into its next three retransmit control words; each number honoured once, each burst replayed once) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). test_rt_cut_mark (requests meet bursts in progress; every cut carries the cut code, the far end drops every one, each new request number is honoured once) failed there with 60 requests per plane, because none met a burst before its first data word. With 100 requests per plane it passes there with its listed seed (cuts after 0, 1 and more words: 2, 6 and 51 on plane A, 2, 5 and 49 on plane B), but another seed (307) again found no cut after 0 words, so that case is reached by chance.
   * - 5
     - A reset of one domain was not seen as a sequence restart: after a core reset the line card expects burst 0 while the far end's window holds 2,040 to 11, so bursts 0 to 9 are delivered twice, starting with a headless fragment.
     - high
     - The restart flag and restart acknowledge of the retransmit control word run a handshake. Both ends clear their sequence state, accept nothing until it completes, and count the window as lost.
     - retransmit_link.m: check link passes with a reset of either end, and the broken copies no_drain (scenario 1) and no_abort (scenario 4) are reported. Model self-tests retransmit_core_reset, restarts_back_to_back and restarts_under_errors pass. Testbench test_reset_core, test_reset_txa, test_reset_txb, test_reset_rxa and test_reset_rxb cover the shipping image only, and pass in the CI set of make test. Upgrade image: test_rt_reset_core, test_rt_reset_txa, test_rt_reset_txb, test_rt_reset_rxa, test_rt_reset_rxb, test_rt_reset_far_core, test_rt_stale_ack, test_rt_stale_ack_far and test_rt_restart_open_packet (no duplicate, no splice, drops counted, restart held at least 8 us after a core reset) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The drain itself is not seen at the pins: the RTL raises restart only about 24 us after its core reset, once it has taken the far end's capability bit, so the stale acknowledge words that test_rt_stale_ack puts in find no handshake to end.
   * - 6
     - Failover ignored unacknowledged bursts: P1 of channel 3 is unacknowledged on plane A when A fails, P2 goes out on plane B, and a relocked A replays P1 after P2.
     - high
     - At failover every packet of a moved port that is partly sent or not fully acknowledged on the failed plane is dropped and counted, its replay stops, and the plane returns only through a restart.
     - Shipping part built in rtl/mgmt/plane_failover.v: the ports move in the next cycle and the rest of each partly sent packet is dropped from the queue. The upgrade part (window dropped and counted, restart before return) is specified but not built, and neither model contains failover. Testbench test_clock_loss (plane A's clock stops under load, every port on plane B within 1 ms, cause and counters) passes in the CI set of make test, and test_lane_loss (a lane of plane A lost past the 256 us alignment threshold, failover within 1 ms but not before 256 us, return to service no sooner than 256 us after realignment) passes there too. FAILOVER_DROPS counts each packet whose rest the queue discards, and the new plane's scheduler waits for the discard; no committed test checks that count yet. Upgrade image: test_rt_failover_clock (every port on plane B 22 us after the clock stop, the window dropped and counted, per-channel order kept, return to service only through a restart) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). test_rt_failover_lane (a lane of plane A lost past the alignment threshold, the same checks) passes there too, as on a99dd40. On the RTL of commit 44e7544 it failed, because a packet of port 0 that started on plane B at the failover was abandoned after its first bursts and the next packet of its channel started inside it.
   * - 7
     - Register handshakes broke across a one-domain reset: after a core reset the held request toggle differs from the cleared acknowledge and an old write runs again, and with plane A's clock stopped a lane counter read hangs the SPI port.
     - medium
     - Each domain's reset and clock-absent state is synchronized into mgmt_clk. Accesses to such a domain complete at once with status 8'h82, and the toggle is realigned before the domain's first access.
     - Testbench test_reset_<domain> for all eleven domains (an access during the reset, and accesses swept over the first cycles after it) passes in the CI set of make test. Upgrade image: test_rt_reset_<domain> for all eleven domains passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full), and test_rt_failover_clock reads plane A's RX_LANE_STATUS with the clock stopped and gets status 82 at once.
   * - 8
     - Replayed bursts bypassed XOFF: during a 100 us lost lock the far end keeps filling its window toward port 0, and at resync about 45 KB arrives for a 6 KB FIFO.
     - high
     - The receiver requests a replay when it sees the error, lost lock included, and the transmitter starts no new burst until the requested burst is acknowledged. The window follows from the ack round trip, and the port TX FIFO holds one threshold, the skid and one window (2,048 words in the upgrade image).
     - Specified: the hold after a request, one window in the skid, and a port TX FIFO of 2,048 words in the upgrade image. retransmit_link.m holds new bursts until the requested burst is acked, and the broken copy hold_all shows that the replay itself must still go. Model self-tests retransmit_lane_lost and xoff pass. The shipping part (no TX FIFO overflow under XOFF) is in test_tx_fifo_fill and test_xoff, written and not run. Upgrade image: test_rt_lost_lock_backlog (a downstream lane of plane A lost for 100 us while port 0 is backlogged in XOFF; port 0 TX FIFO peak 969 of 2,048 words, no drop, nothing lost) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 9
     - A commanded move back dropped packets in flight: the plane flips while the old plane still sends port 0 traffic until it sees XOFF, and all of it is dropped.
     - medium
     - The move runs in steps: XOFF on the old plane while still accepting, wait for the open packet and the skid time, then flip and send XON on the new plane.
     - RTL: rtl/mgmt/plane_failover.v and rtl/link/ (see No. 15). Testbench test_move_back (port 1 moved to plane B and back while its full TX FIFO holds it in XOFF, no loss in the accounting) passes in the CI set of make test, and as test_rt_move_back in the upgrade image on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 10
     - With a 9,216-word window and 9-word bursts, 1,024 bursts are outstanding, so bursts m − 1,024 and m + 1,024 share a number and a duplicate looks like a gap.
     - low
     - At most 1,023 bursts are outstanding, whatever the window depth.
     - retransmit_link.m at 8 numbers and 3 outstanding: check link passes, and the broken copy window_half (4 outstanding) reports a burst half the sequence space from the expected one (scenario 2). Model self-test window_limits passes. Upgrade image: test_rt_window_duplicates (the far-end model as the sender with a 16,384-word window; 1,023 minimum bursts outstanding, the 1,024th waits, the line card's held request then brings a replay that it drops as duplicates, with no request, no gap and nothing delivered twice) and test_rt_window_fill (the line card's window stops at 1,024 words and 128 bursts with every ack withheld) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The line card's own limit is not reached in a test: its 1,024-word window holds 128 minimum bursts.
   * - 11
     - The requirements' bottom-bank RGMII ports do not exist in this package: bank 8, the only bonded bottom bank, has 13 configuration pins and no clock input, and a port needs 12 pins including one.
     - medium
     - All four ports go on top banks 0 and 1, 48 of 60 pins. The specification records the count and keeps the package's figure.
     - flow/pin_check.py checks every port of both images against the package database, and tests/pins/run.sh feeds it the nine constraint edits of tests/cases/pins that it must reject. No run is recorded yet.


Cases settled in the specification
----------------------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Verdict
     - Covered by
   * - 12
     - Splice after an error. In the shipping format a CRC24 error on the control word between P2 and P3 of a three-burst packet drops P2, and P3, without SOP, is appended to the open P1. The MAC sends P1 + P3 with a fresh FCS. After a restart the same happens with the rest of a packet whose head was delivered.
     - high
     - After every restart, fallback and failover, and in the shipping format after every CRC24 error or loss of alignment, the receiver ends every open packet with an error, and each channel is ignored until its next SOP.
     - Fixed for the shipping format in rtl/link/burst_deframer.v. A bad CRC24 on a burst or idle control word, a framing error and the fall of alignment each end every open packet with an error, and bursts without SOP are ignored until the next SOP. A bad CRC24 on a retransmit control word is counted and aborts nothing, and the next control word still catches a damaged burst word. The restart part is settled in the specification and retransmit_link.m but not built yet.
     - Shipping part: test_errors (bit errors on every lane of both planes, and a lane of plane B lost, with packets open; PACKETS_ABORTED must rise and the accounting must hold) passes in the CI set of make test. Model self-tests shipping_losses_counted and shipping_lane_lost_counted pass. Restart part: retransmit_link.m checks that no delivered packet is spliced, and the broken copy no_abort is reported (scenario 4). Upgrade image: test_rt_restart_open_packet (restarts from a far-end core reset, a far-end forced restart, an uncorrectable descriptor and a line card core reset, each with packets open at the receiver, which are aborted and counted) and test_rt_error_splice (error bursts on both directions with long packets open; nothing lost, aborted or spliced) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The rest of a packet sent without its SOP after a restart is not produced, because the far-end model discards it itself.
   * - 13
     - A second error on the replayed burst hangs the link. The receiver asked for burst 40 and, already discarding, makes no new request when the replayed 40 takes a CRC24 error, while the transmitter waits for an ack of 40 before any new burst.
     - high
     - If burst E is not accepted within the request time-out (720 core_clk cycles) of the last new request, the receiver makes a new request with the next number.
     - Not built yet. Settled in the specification (a request time-out counted from the first send of each request number) and in retransmit_link.m.
     - retransmit_link.m: check link_progress (one fault, liveness) passes, and the broken copy no_time_out breaks liveness (scenario 6). Model self-test retransmit_random_errors passes and needs at least one request time-out. Upgrade image: test_rt_replay_error (a burst and two of its replays corrupted each way; two time-outs each way, nothing lost) and test_rt_request_timeout (the next request number 8.04 us after the first sending of the last) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 14
     - A request for the next unsent burst forced a restart. On an idle link with A = N = 57 a bit error hits an idle control word and the receiver asks for 57. A restart would abort a packet that is open at the receiver while its next burst waits under XOFF.
     - medium
     - A request for n = N is an empty replay: honoured and counted, nothing is resent, and new bursts may start at once.
     - Not built yet. Settled in the specification (n = N is an empty replay, with no hold and no restart) and in retransmit_link.m.
     - retransmit_link.m: checks link and link_progress pass with empty replays (a resume before the far end has sent a burst makes one). Model self-test empty_replay passes (errors on an idle link give empty replays and no restart after the first). Upgrade image: test_rt_empty_replay (a request for the next unsent burst while a packet waits halfway under XOFF at the far end is honoured without resend, cut or restart, and the packet completes; the same the other way round) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 15
     - A move back deadlocked when XOFF stopped a packet halfway. Port 0 moves from B to A while packet P of channel 2 is half sent on B. XOFF on channel 2 stops P at a burst boundary, and the flip waits for an end of P that never comes.
     - high
     - During a move the channel that holds the port's open packet stays XON until the packet ends, and the flip waits until no packet of the port is open and the skid time (540 core_clk cycles) has passed since the last XOFF. A move not done within 1 ms is abandoned without loss.
     - Fixed in rtl/mgmt/plane_failover.v and rtl/link/. Under hold-off the open packet's channel stays XON (link_core.v) and the scheduler starts no new packet of the port (link_scheduler.v). The flip waits until neither direction has a packet of the port open, the upstream drain of 160 cycles has passed and the skid time of 540 cycles has run since the last packet closed. A move is abandoned after 90,000 cycles and cancelled by a failover. The upgrade-image conditions (receiver accepting, window acknowledged) are not built yet.
     - Testbench test_move_back passes in the CI set of make test. It moves the port each way with a packet stopped halfway by XOFF. No test yet covers the 1 ms abandon (No. 19).


Found while deriving the specification
--------------------------------------

These came out of the budget arithmetic and have not been through an independent review.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Keeping the open packet's channel XON against port_tx_xoff lets a backlogged channel run for ever: after packet k ends, the far end starts k + 1 on the same channel before our XOFF reaches it, k + 1 is then the open packet and keeps the channel XON, and the port FIFO overflows at up to 71.64 M words/s against a drain of 15.6 M.
     - high
     - port_tx_xoff applies to every channel of the port. The threshold of 576 words exceeds one maximum frame, so a FIFO in XOFF always holds a whole frame and drains.
     - RTL: rtl/link/link_core.v sends XOFF for every channel of a port while its port_tx_xoff is high, and rtl/mac/mac_port.v sets it at 576 words. Testbench test_xoff (one port fed far past its line rate, NEAR_XON off for it, FIFO peak between 576 and 1,024 words, no TX_FIFO_DROPS) passes in the CI set of make test.
   * - 17
     - The plan's port TX FIFO of 6 KB does not hold one threshold, the skid of 426 words and a far-end window of 1,024 words, and 768 words of 72 bits cannot be built from EBR pairs.
     - high
     - The FIFO is 1,024 + W words: 1,024 in the shipping image, 2,048 in the upgrade, 2,560 after the tenth.
     - RTL: the shipping port TX FIFO holds 1,024 words (8,192 bytes in rtl/mac/mac_tx_fifo.v). Testbench test_tx_fifo_fill and test_xoff check the peak against 1,024 words and count no TX_FIFO_DROPS, and pass in the CI set of make test. The upgrade depths wait for the retransmit RTL.
   * - 18
     - The plan's replay window of 2,048 words does not follow from its 6 us round trip, which needs 2 × 6.61 us × 71.64 M words/s = 947 words.
     - low
     - The window is 1,024 words per link (4 EBR) and 1,536 after the tenth.
     - The link model's statistics run (doc/model_results.rst) uses a 1,024-word window at the worst load and delivered the offered 3.947 Gb/s at every error rate up to 10^-6 on all lanes. No testbench test until the retransmit RTL exists.
   * - 19
     - With the move-back exemption, a far end that keeps one channel backlogged can chain packets on it for as long as the backlog lasts, so a move may never reach its flip.
     - medium
     - A move not done within 90,000 core_clk cycles (1 ms) is abandoned, the port stays on its plane and nothing is lost.
     - RTL: rtl/mgmt/plane_failover.v abandons a move after 90,000 core_clk cycles and reports it in MOVE_STATUS. No test yet.


Found by the models
-------------------

These came out of the Murphi models and the link model's statistics run, and have not been through an independent review.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - An ack needs an idle control word before it under a backlog. A retransmit control word stands only between bursts, so when one falls due while the next burst is ready, the burst on the wire must first be ended by an idle control word. The budget had charged one word per ack, 1.00 M words/s, and left 4.29 M words/s for replay.
     - low
     - Each ack costs two words under a backlog, 2.00 M words/s. The replay margin at the worst load is 3.29 M words/s (4.7 %), a replay of one round trip takes 144 us to recover, and the link absorbs about 6,900 replays per second.
     - The link model sends the idle control word and its statistics run (doc/model_results.rst) includes the cost. No testbench test until the retransmit RTL exists.
   * - 21
     - The interface document claimed that each lost packet is counted once. In the shipping format a packet whose SOP burst is lost shows only as ignored bursts, and a one-burst packet lost to a bad control word shows only as a CRC24 error.
     - medium
     - The specification states the real rule under Loss accounting, and the interface document's sentence follows it.
     - Model self-tests shipping_losses_counted and shipping_lane_lost_counted pass, and the statistics run checks every lost packet against the drop counters and CRC24 errors. Testbench test_errors passes in the CI set of make test.
   * - 22
     - The idle control word that a transmitter sends first after its core reset has EOP format 4'b0000, like a control word that ends a burst without EOP. A receiver that saw the start of a burst but none of its data words finds a good CRC24 and an empty burst, which it would accept as burst E.
     - medium
     - The receiver tells the two apart by its own burst state and rejects every burst with no data words as a framing error. In the shipping format this aborts the open packets, and in the retransmit format it makes a request.
     - retransmit_link.m treats such an end as an error, and check link passes. RTL: rtl/link/burst_deframer.v accepts no empty burst. The link model (model/src/endpoint.cpp) still accepts one and must follow the specification. No testbench test resets the far end's core yet.
   * - 23
     - A burst exactly 1,024 from the expected number was classed as a duplicate and dropped silently. It cannot occur while at most 1,023 bursts are outstanding, but after a fault it would leave the link stalled until the ack time-out failed the plane.
     - low
     - Distance 1,024 is a gap and makes a request, which the far end honours or answers with a restart.
     - retransmit_link.m makes that distance an error, and the broken copy window_half reaches it. The link model (model/src/endpoint.cpp) still classes it as a duplicate and must follow the specification. Not built in RTL.
