Design review
=============

The plan was reviewed before any design work by readers who had no part in it and got only the requirements and the plan. Each finding below has a failing case worked through the plan, and the plan was fixed before the specification was written. The second table holds four cases that the fixed plan still left open. The specification settles them, and each has a verdict.

The "Covered by" column names what exists and whether it has run. So far we have three kinds of check:

- the Murphi models in formal/murphi/ (make model, make model-broken). doc/protocol_models.rst lists their checks and broken copies. Every check has passed, every broken copy has been reported, and a second run with two threads gave the same verdicts.
- the self-tests of the link model (model/test/selftest.cpp, make -C model test). All 26 pass.
- the top-level testbench in tb/, whose tests (test_smoke, test_interleave_ports, test_open_packet_violation, test_tx_fifo_fill, test_xoff, test_errors, test_reset_<domain>, test_clock_loss, test_move_back, test_lane_loss, the lane tests of tb/tests/lanes.svh and the management tests of tb/tests/management.svh) run in the CI set of make test. "Passes in the CI set" means the clean checkout of commit d099f39, where every one of them passed. On the RTL of commit c3c8583 the shipping CI set ran again (make -f tb/tb.mk tb-test, two jobs): 38 tests and the four-state run passed, and test_access_lane_clock_stop failed as listed in tests/known_misses.txt. The upgrade CI set was not run on that commit.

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
     - The core writes only while the FIFO holds fewer than 32 words, judged from the synchronized read pointer, and fewer than the lane side's reads of the next 67 lane cycles can take, so no word waits through the framing words of a meta-frame. Every FIFO residence enters the budgets of the specification.
     - RTL: rtl/lane/link_tx_lanes.v counts the reads and a simulation assertion compares the counts with the reads that follow. The testbench counts every TX CDC FIFO's occupancy (at most 32 words) and each word's residence (at most 0.46 us) in every test. test_tx_fifo_fill (occupancy and residence under full load, TX_CDC_PEAK, downstream skid against 6.04 us) and test_xoff (far-end XOFF to the last burst start against 4.27 us) pass in the CI set of make test. The link model's statistics run uses a 32-word TX CDC FIFO but does not check its fill.
   * - 3
     - The replay buffer could not tell control words from data, and idle words filled the window: on a lightly loaded link burst k + 1 waited behind about 8,180 idle words that no ack frees.
     - high
     - Only burst data enters the buffer, with a descriptor ring indexed by sequence number. Every control word is rebuilt at the read side, and idle and retransmit words are made there.
     - replay_pipeline.m: check pipeline passes (safety, deadlock and liveness), and the broken copies no_seen_delay, no_stall_reread, no_overtake_cut, hold_all and hold_all_progress are each reported. Model self-tests retransmit_all_sizes and empty_replay pass. Upgrade image: test_rt_sparse (24 single packets 20 to 60 us apart, alternating direction, over 1.4 ms; each delivered within 30 us, WINDOW_USE 0 between them), test_rt_short_bursts and test_rt_window_fill pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 4
     - A cut burst carried a good CRC24, so a late repeated request truncated a packet: the third request was honoured while the receiver was inside burst m, and the cut m was accepted without its tail.
     - high
     - The cut EOP code marks a cut burst, which is never accepted. Requests carry a 2-bit number, and each number is honoured once. Duplicates are dropped silently.
     - retransmit_link.m: check link passes, and the broken copy no_cut_mark reports a burst accepted without all its data (scenario 3). Model self-test retransmit_random_errors passes and sees cuts, repeated requests and duplicates. Upgrade image: test_rt_repeat_request (each far-end request copied into its next three retransmit control words; each number honoured once, each burst replayed once) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). test_rt_cut_mark (requests meet bursts in progress; every cut carries the cut code, the far end drops every one, each new request number is honoured once) failed there with 60 requests per plane, because none met a burst before its first data word. With 100 requests per plane it passes there with its listed seed (cuts after 0, 1 and more words: 2, 6 and 51 on plane A, 2, 5 and 49 on plane B), but another seed (307) again found no cut after 0 words, so that case is reached by chance. Since the receive word path took two more lane cycles (commit c48e085) it fails on its CI seed (107), where no placed request cut a burst after exactly 3 words, and it is listed in tests/known_misses.txt. The cut itself is still made and dropped on that seed.
   * - 5
     - A reset of one domain was not seen as a sequence restart: after a core reset the line card expects burst 0 while the far end's window holds 2,040 to 11, so bursts 0 to 9 are delivered twice, starting with a headless fragment.
     - high
     - The restart flag and restart acknowledge of the retransmit control word run a handshake. Both ends clear their sequence state, accept nothing until it completes, and count the window as lost.
     - retransmit_link.m: check link passes with a reset of either end, and the broken copies no_drain (scenario 1) and no_abort (scenario 4) are reported. Model self-tests retransmit_core_reset, restarts_back_to_back and restarts_under_errors pass. Testbench test_reset_core, test_reset_txa, test_reset_txb, test_reset_rxa and test_reset_rxb cover the shipping image only, and pass in the CI set of make test. Upgrade image: test_rt_reset_core, test_rt_reset_txa, test_rt_reset_txb, test_rt_reset_rxa, test_rt_reset_rxb, test_rt_reset_far_core, test_rt_stale_ack, test_rt_stale_ack_far and test_rt_restart_open_packet (no duplicate, no splice, drops counted, restart held at least 8 us after a core reset) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The drain itself is not seen at the pins: the RTL raises restart only about 24 us after its core reset, once it has taken the far end's capability bit, so the stale acknowledge words that test_rt_stale_ack puts in find no handshake to end.
   * - 6
     - Failover ignored unacknowledged bursts: P1 of channel 3 is unacknowledged on plane A when A fails, P2 goes out on plane B, and a relocked A replays P1 after P2.
     - high
     - At failover every packet of a moved port that is partly sent or not fully acknowledged on the failed plane is dropped and counted, its replay stops, and the plane returns only through a restart.
     - Shipping part built in rtl/mgmt/plane_failover.v: the ports move in the next cycle and the rest of each partly sent packet is dropped from the queue. Neither model contains failover. Testbench test_clock_loss (plane A's clock stops under load, every port on plane B within 1 ms, cause and counters) passes in the CI set of make test, and test_lane_loss (a lane of plane A lost past the 256 us alignment threshold, failover within 1 ms but not before 256 us, return to service no sooner than 256 us after realignment) passes there too. FAILOVER_DROPS counts each packet whose rest the queue discards, and the new plane's scheduler waits for the discard. Testbench test_far_link_down cuts a lane into plane A's far end, which then reports its receive link down while plane A stays aligned. It requires the failover no sooner than 256 us and within the specification's 341.7 us, and FAILOVER_DROPS equal to the packets of the moved ports that plane A left partly sent, one of them held halfway by the far end's XOFF. It passes in the CI set of make test, and it failed on the commit before the discard fix, where the rest of the held packet went out on plane B without SOP and FAILOVER_DROPS read 0. Upgrade image: test_rt_failover_clock (every port on plane B 22 us after the clock stop, the window dropped and counted, per-channel order kept, return to service only through a restart) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). test_rt_failover_lane (a lane of plane A lost past the alignment threshold, the same checks) passes there too, as on a99dd40. On the RTL of commit 44e7544 it failed, because a packet of port 0 that started on plane B at the failover was abandoned after its first bursts and the next packet of its channel started inside it.
   * - 7
     - Register handshakes broke across a one-domain reset: after a core reset the held request toggle differs from the cleared acknowledge and an old write runs again, and with plane A's clock stopped a lane counter read hangs the SPI port.
     - medium
     - Each domain's reset and clock-absent state is synchronized into mgmt_clk. Accesses to such a domain complete at once with status 8'h82. The mgmt side never takes a request back: an access ends only when the domain serves it or its reset drops it, an access that times out is reported in LATE_STATUS and LATE_DATA, and formal/bridge proves the handshake for LATENCY 1 to 4.
     - Testbench test_reset_<domain> for all eleven domains (an access during the reset, and accesses swept over the first cycles after it) passes in the CI set of make test. test_access_clock_race (port 0's RXC stopped under a read of RX_FRAMES and back 12 cycles before to 9 cycles after the 32-cycle time-out: the count shows exactly once, in the read, in LATE_DATA or in the next read; then every RXC stopped until declared absent, an access to it gets 82, and one landing 0 to 5 cycles after it is back is served) and test_access_lane_clock_stop (a lane counter read as plane A's clock stops, and one landing a cycle after plane B's domain is back from a clock stop) pass in the CI set on commit 3405d03. Since the receive word path took two more lane cycles (commit c48e085), test_access_lane_clock_stop fails on its CI seed: the late answer and the copy both show the two errors, so they are seen twice. It is listed in tests/known_misses.txt and the cause has not been traced. test_access_clock_race failed on the bridge before late outcomes existed (commit b8f2f3f: a timed-out read cleared RX_FRAMES unseen in 5 of 6 judged cases). The clocks that come from a PLL (core, gtx, txa, txb) are not stopped in any test. Upgrade image: test_rt_reset_<domain> for all eleven domains passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full), and test_rt_failover_clock reads plane A's RX_LANE_STATUS with the clock stopped and gets status 82 at once.
   * - 8
     - Replayed bursts bypassed XOFF: during a 100 us lost lock the far end keeps filling its window toward port 0, and at resync about 45 KB arrives for a 6 KB FIFO.
     - high
     - The receiver requests a replay when it sees the error, lost lock included, and the transmitter starts no new burst until the requested burst is acknowledged. The window follows from the ack round trip, and the port TX FIFO holds one threshold, the skid and one window (2,048 words in the upgrade image).
     - Specified: the hold after a request, one window in the skid, and a port TX FIFO of 2,048 words in the upgrade image. retransmit_link.m holds new bursts until the requested burst is acked, and the broken copy hold_all shows that the replay itself must still go. Model self-tests retransmit_lane_lost and xoff pass. The shipping part (no TX FIFO overflow under XOFF) is covered by test_tx_fifo_fill and test_xoff, which pass in the CI set of make test (rows 16 and 17). Upgrade image: test_rt_lost_lock_backlog (a downstream lane of plane A lost for 100 us while port 0 is backlogged in XOFF; port 0 TX FIFO peak 969 of 2,048 words, no drop, nothing lost) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 9
     - A commanded move back dropped packets in flight: the plane flips while the old plane still sends port 0 traffic until it sees XOFF, and all of it is dropped.
     - medium
     - The move runs in steps: XOFF on the old plane while still accepting, wait for the open packet and the skid time, then flip and send XON on the new plane.
     - RTL: rtl/mgmt/plane_failover.v and rtl/link/ (see No. 15). Testbench test_move_back (port 1 moved to plane B and back while its full TX FIFO holds it in XOFF, no loss in the accounting) passes in the CI set of make test, and as test_rt_move_back in the upgrade image on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 10
     - With a 9,216-word window and 9-word bursts, 1,024 bursts are outstanding, so bursts m − 1,024 and m + 1,024 share a number and a duplicate looks like a gap.
     - low
     - At most 1,023 bursts are outstanding, whatever the window depth.
     - retransmit_link.m at 8 numbers and 3 outstanding: check link passes, and the broken copy window_half (4 outstanding) reports a burst half the sequence space from the expected one (scenario 2). Model self-tests window_limits and sequence_distance_half (a burst 1,024 numbers ahead is a gap, 1,025 a duplicate) pass, and make model-test checks that sequence_distance_half fails on a copy with the old rule, which took 1,024 as a duplicate. Upgrade image: test_rt_window_duplicates (the far-end model as the sender with a 16,384-word window; 1,023 minimum bursts outstanding, the 1,024th waits, the line card's held request then brings a replay that it drops as duplicates, with no request, no gap and nothing delivered twice) and test_rt_window_fill (the line card's window stops at 1,024 words and 128 bursts with every ack withheld) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The line card's own limit is not reached in a test: its 1,024-word window holds 128 minimum bursts.
   * - 11
     - The requirements' bottom-bank RGMII ports do not exist in this package: bank 8, the only bonded bottom bank, has 13 configuration pins and no clock input, and a port needs 12 pins including one.
     - medium
     - All four ports go on top banks 0 and 1, 48 of 60 pins. The specification records the count and keeps the package's figure.
     - flow/pin_check.py checks every port of both images against the package database, and tests/pins/run.sh feeds it the nine constraint edits of tests/cases/pins that it must reject. Both run in make test. On commit 189c9db make pins passed (94 port bits, 0 errors, the pin table of the interface document matching) and make pin-selftest passed all 10 cases (the committed file accepted, each edit rejected with its expected message). make images compares the packed images of both and passes in CI, and its self-test rejects a changed I/O standard. The four top-bank ports are not a test of the bottom-bank requirement, which this package cannot meet (doc/spec.rst).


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
     - Fixed for the shipping format in rtl/link/burst_deframer.v. A bad CRC24 on a burst or idle control word, a framing error and the fall of alignment each end every open packet with an error, and bursts without SOP are ignored until the next SOP. A bad CRC24 on a retransmit control word is counted and aborts nothing, and the next control word still catches a damaged burst word. The restart part is settled in the specification and retransmit_link.m, and built in the upgrade image: the deframer ends every open packet at a restart, a fallback and a failover.
     - Shipping part: test_errors (bit errors on every lane of both planes, and a lane of plane B lost, with packets open; PACKETS_ABORTED must rise and the accounting must hold) passes in the CI set of make test. Model self-tests shipping_losses_counted and shipping_lane_lost_counted pass. Restart part: retransmit_link.m checks that no delivered packet is spliced, and the broken copy no_abort is reported (scenario 4). Upgrade image: test_rt_restart_open_packet (restarts from a far-end core reset, a far-end forced restart, an uncorrectable descriptor and a line card core reset, each with packets open at the receiver, which are aborted and counted) and test_rt_error_splice (error bursts on both directions with long packets open; nothing lost, aborted or spliced) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full). The rest of a packet sent without its SOP after a restart is not produced, because the far-end model discards it itself.
   * - 13
     - A second error on the replayed burst hangs the link. The receiver asked for burst 40 and, already discarding, makes no new request when the replayed 40 takes a CRC24 error, while the transmitter waits for an ack of 40 before any new burst.
     - high
     - If burst E is not accepted within the request time-out (720 core_clk cycles) of the last new request, the receiver makes a new request with the next number.
     - Settled in the specification (a request time-out counted from the first send of each request number) and in retransmit_link.m, and built in rtl/retx/retx_link.v (REQUEST_TIMEOUT, 720 core_clk cycles).
     - retransmit_link.m: check link_progress (one fault, liveness) passes, and the broken copy no_time_out breaks liveness (scenario 6). Model self-test retransmit_random_errors passes and needs at least one request time-out. Upgrade image: test_rt_replay_error (a burst and two of its replays corrupted each way; two time-outs each way, nothing lost) and test_rt_request_timeout (the next request number 8.04 us after the first sending of the last) pass on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 14
     - A request for the next unsent burst forced a restart. On an idle link with A = N = 57 a bit error hits an idle control word and the receiver asks for 57. A restart would abort a packet that is open at the receiver while its next burst waits under XOFF.
     - medium
     - A request for n = N is an empty replay: honoured and counted, nothing is resent, and new bursts may start at once.
     - Settled in the specification (n = N is an empty replay, with no hold and no restart) and in retransmit_link.m, and built in rtl/retx/retx_link.v. A request applied in the cycle its burst starts is also taken as empty (README known issue 17).
     - retransmit_link.m: checks link and link_progress pass with empty replays (a resume before the far end has sent a burst makes one). Model self-test empty_replay passes (errors on an idle link give empty replays and no restart after the first). Upgrade image: test_rt_empty_replay (a request for the next unsent burst while a packet waits halfway under XOFF at the far end is honoured without resend, cut or restart, and the packet completes; the same the other way round) passes on the RTL of commit 4f5e4fa (make -f tb/tb.mk tb-upgrade-full).
   * - 15
     - A move back deadlocked when XOFF stopped a packet halfway. Port 0 moves from B to A while packet P of channel 2 is half sent on B. XOFF on channel 2 stops P at a burst boundary, and the flip waits for an end of P that never comes.
     - high
     - During a move the channel that holds the port's open packet stays XON until the packet ends, and the flip waits until no packet of the port is open and the skid time (544 core_clk cycles) has passed since the last XOFF. A move not done within 1 ms is abandoned without loss.
     - Fixed in rtl/mgmt/plane_failover.v and rtl/link/. Under hold-off the open packet's channel stays XON (link_core.v) and the scheduler starts no new packet of the port (link_scheduler.v). The flip waits until neither direction has a packet of the port open, the upstream drain of 160 cycles has passed and the skid time of 544 cycles has run since the last packet closed. A move is abandoned after 90,000 cycles and cancelled by a failover. In the upgrade image the flip also waits while the port has bursts in the window (port_window) and while the receiver discards (link_core.v).
     - Testbench test_move_back passes in the CI set of make test. It moves the port each way with a packet stopped halfway by XOFF. test_move_timeout covers the 1 ms abandon (No. 19). Upgrade image: test_rt_move_back passes on the RTL of commit 4f5e4fa, and its check of withheld acks passes on commit 22ddd50 (row 47). No test moves a port while the receiver discards.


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
     - The plan's port TX FIFO of 6 KB does not hold one threshold, the skid of 433 words and a far-end window of 1,024 words, and 768 words of 72 bits cannot be built from EBR pairs.
     - high
     - The FIFO is 1,024 + W words: 1,024 in the shipping image, 2,048 in the upgrade, 2,560 after the tenth.
     - RTL: the shipping port TX FIFO holds 1,024 words (8,192 bytes in rtl/mac/mac_tx_fifo.v). Testbench test_tx_fifo_fill and test_xoff check the peak against 1,024 words and count no TX_FIFO_DROPS, and pass in the CI set of make test. The upgrade image builds the FIFO with 1,024 + REPLAY_WORDS words (rtl/top/linecard_top.v), 2,048 by default, and test_rt_lost_lock_backlog (peak 969 of 2,048 words, no drop) passes on the RTL of commit 4f5e4fa. The 2,560 words after the tenth are built in the testbench of TB_REPLAY_WORDS=1536, whose CI set passes on commit f518369, and no test fills them.
   * - 18
     - The plan's replay window of 2,048 words does not follow from its 6 us round trip, which needs 2 × 6.78 us × 71.64 M words/s = 972 words.
     - low
     - The window is 1,024 words per link (4 EBR) and 1,536 after the tenth.
     - The link model's statistics run (doc/model_results.rst) uses a 1,024-word window at the worst load and delivered the offered 3.947 Gb/s at every error rate up to 10^-6 on all lanes. RTL: retx_link.v defaults to REPLAY_WORDS = 1,024. test_rt_window_fill (the window stops at 1,024 words and 128 bursts with every ack withheld) passes on the RTL of commit 4f5e4fa, and with TB_REPLAY_WORDS=1536 on commit f518369 (1,536 words, 192 bursts). No test measures the round trip that sizes the window.
   * - 19
     - With the move-back exemption, a far end that keeps one channel backlogged can chain packets on it for as long as the backlog lasts, so a move may never reach its flip.
     - medium
     - A move not done within 90,000 core_clk cycles (1 ms) is abandoned, the port stays on its plane and nothing is lost.
     - RTL: rtl/mgmt/plane_failover.v abandons a move after 90,000 core_clk cycles and reports it in MOVE_STATUS. Testbench test_move_timeout holds a packet of port 1 halfway on plane A by the far end's XOFF, so its move to plane B cannot complete. The move must end between 990 us and 1,016 us after its command (register polls), with only the abandon in MOVE_STATUS, the port still on plane A with its channels XON, and nothing lost; the same move then completes. The test holds the move with an upstream packet, not with the chained downstream packets of the failing case. It passes in the CI set of make test.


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
     - The link model sends the idle control word and its statistics run (doc/model_results.rst) includes the cost. RTL: retx_link.v sends a retransmit control word only after a closing control word has ended the burst on the wire. No testbench test measures the cost against the replay margin. The upgrade tests with acks under load (test_rt_lane_errors, test_rt_lost_lock_backlog) pass on the RTL of commit 4f5e4fa.
   * - 21
     - The interface document claimed that each lost packet is counted once. In the shipping format a packet whose SOP burst is lost shows only as ignored bursts, and a one-burst packet lost to a bad control word shows only as a CRC24 error.
     - medium
     - The specification states the real rule under Loss accounting, and the interface document's sentence follows it.
     - Model self-tests shipping_losses_counted and shipping_lane_lost_counted pass, and the statistics run checks every lost packet against the drop counters and CRC24 errors. Testbench test_errors passes in the CI set of make test.
   * - 22
     - The idle control word that a transmitter sends first after its core reset has EOP format 4'b0000, like a control word that ends a burst without EOP. A receiver that saw the start of a burst but none of its data words finds a good CRC24 and an empty burst, which it would accept as burst E.
     - medium
     - The receiver tells the two apart by its own burst state and rejects every burst with no data words as a framing error. In the shipping format this aborts the open packets, and in the retransmit format it makes a request.
     - retransmit_link.m treats such an end as an error, and check link passes. RTL: rtl/link/burst_deframer.v accepts no empty burst. The link model (model/src/endpoint.cpp) rejects one too, and its self-test empty_burst_rejected checks that. Testbench test_link_faults makes plane B's far end send a burst with no data words and a good CRC24, the shape of this case, and FRAMING_ERRORS must count it. It passes in the CI set of make test. In the upgrade image test_rt_reset_far_core resets the far end's core twice and passes on the RTL of commit 4f5e4fa. No test puts the far end's first idle control word behind a burst start that the line card has seen, which is the case itself.
   * - 23
     - A burst exactly 1,024 from the expected number was classed as a duplicate and dropped silently. It cannot occur while at most 1,023 bursts are outstanding, but after a fault it would leave the link stalled until the ack time-out failed the plane.
     - low
     - Distance 1,024 is a gap and makes a request, which the far end honours or answers with a restart.
     - retransmit_link.m makes that distance an error, and the broken copy window_half reaches it. The link model follows the specification: its self-test sequence_distance_half (1,024 ahead a gap, 1,025 a duplicate) passes and fails on a copy with the old rule (row 10). RTL: burst_deframer.v takes an offset of 1 to 1,024 as a gap and 1,025 to 2,047 as a duplicate. No testbench test sends a burst 1,024 ahead of the expected one.

Review of the shared lane word path
-----------------------------------

The first synthesis put the lane units at 30,644 LUTs against a forecast of 9,000, so the lanes were rebuilt: each lane keeps its gearbox, and the eight lanes of a link share one word pipeline, one word builder, one eye-training controller and one counter bank. A reader who had no part in the change worked cases through it against the requirements and the whole plan, and the four faults below were fixed in the plan before the RTL was written.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - A lane can come back to the shared word pipeline 9 cycles after its last word. All eight lanes finish a word in cycle 0, and lane 7 is taken last, in cycle 7. Its next word ends in cycle 16 (67 bits are 16 lane cycles and 3 bits) and is taken at once. In a 12-stage pipeline the state from the earlier word is only written back in cycle 18, so the new word is descrambled one word behind and its own write-back then undoes the update. The lane's data and CRC32 stay wrong while nothing on the line shows it.
     - high
     - A lane's state is written back within 8 cycles of its read, or the arbiter passes over a lane whose previous word is still in the pipeline. A simulation check covers the spacing.
     - RTL: rx_word_path (rtl/lane/) writes a lane's state back three cycles after its read, and its lane_hazard check, which every testbench build compiles, stops the run if a lane is granted while its previous word is in flight. Testbench test_lane_reentry sets plane A's lane 7 one cycle ahead of the other seven, then word-end offsets that bring a lane back 10 cycles after its last grant, probes both word pipelines and checks the traffic end to end. It passes in the CI set on commit 3405d03. The round-robin arbiter always takes a lane that completes alone first, so the 9-cycle case of the failing case does not arise: a model of the arbiter over 5,000 random offsets (python3 tb/reentry_offsets.py) gives 10 cycles at the shortest. A copy of commit 8ac8fd8 with the write-back 8 cycles later failed the test (seed 23) (plane A never realigned at the 10-cycle offsets and packets were lost), and with the check following that late write-back it stopped the run during bring-up.
   * - 25
     - Training the eight lanes one after another breaks the relock budget and the failover timers. After a clock stop every lane trains again. At one word per DELAYF step, 128 steps take 14.3 us per lane and 114 us for eight in turn, so recovery takes at least 190 us against the 76 us of the plan, failover timers set from 76 us fail the plane on every retraining and drop its unacknowledged packets, and the queue overflows after about 120 us of outage.
     - high
     - All eight lanes train at once, with each lane's training state in the shared controller. A relock after lost lock keeps the trained tap. The relock budget, the failover timers and the outage figure use the training time that results.
     - RTL: rx_eye_train trains the eight lanes of a link at once and keeps the trained tap on a relock. Testbench test_relock_error_burst (16 us of random bits on every lane of plane A, then on one lane: realigned 38.4 and 29.1 us after the burst against the 76.4 us of the specification; eye training on command realigned in 82.4 us against 131 us, the lanes' training ends 14.8 us apart; no failover) and test_relock_clock_stop (a 2 us clock stop relocks in 24.4 us with no failover; after a 60 us stop the plane fails once on its lost clock, trains and realigns 75.3 us after the lane reset ends against 131 us, with the lanes' training ends 22.2 us apart against one lane's sweep of 35.8 us, and no alignment-lost cause) pass in the CI set on commit 3405d03. A copy of commit 42e95a5 whose controller trains an untrained lane only after every lower lane is trained failed test_relock_clock_stop (seed 23): bring-up took 315 us, only three lanes had trained 171 us after the 60 us stop, the plane did not realign in that time, and the alignment-lost cause was set.
   * - 26
     - The lane state in LUT RAM outlives lock loss and resets. Lane 3 loses word lock and locks again one whole word off. Its entry still says meta-frame locked at the old position, so its words land in the wrong deskew slots for 512 words while alignment reads good. After a reset of the receive lane domain alone, all eight entries carry on from their old state, because a reset does not reach LUT RAM.
     - high
     - Each lane has a valid bit in flip-flops, cleared by the domain reset and by word lock loss. An entry without it reads as the initial state.
     - RTL: rx_word_path keeps a valid bit per lane in flip-flops, cleared by the domain reset and by word lock loss. Testbench test_lane_word_slip (lane 3 of plane A lost and back one word later, then one word earlier) and test_rx_reset_stale (rxa reset alone twice, rxb once, in mid-traffic) require the relock within the specification (32.6 and 34.6 us against 76.4 us after the slips, 70.6 to 75.3 us against 131 us after the resets) and then 120 us with no CRC24 error, abort, drop or alignment loss, and pass in the CI set on commit 3405d03. A copy of commit 8ac8fd8 without the valid bits, whose lane state only the locked words write, failed test_lane_word_slip (seed 21) (relock 89.7 and 91.8 us against 76.4 us) and one of the three resets of test_rx_reset_stale (seed 22, 132.4 us against 131 us). It delivered no corrupt word, because deskew released no stripe while the stale lane's sync words were misplaced, so only the relock time showed the fault, the reset case by a small margin.
   * - 27
     - A plane's lane counters cannot be read while its clock is absent. Plane A's card is pulled, its forwarded clock stops and its lane domain is held in reset, so every read of its per-lane counters ends with the domain error status for as long as the card is out, and the host cannot tell which lane failed.
     - medium
     - A copy of the counters in mgmt, refreshed at a fixed interval, answers while the lane domain has no clock or is in reset, and its status (8'h84) says that the data is stale.
     - RTL: rtl/mgmt/lane_copy.v keeps the copy and refreshes it every 20.48 us through the peek alias of rx_regs. Testbench test_lane_counters_clock_stop (every lane register of plane A read twice with status 84 and the counts not yet read, or the values from before the stop, once the clock is declared absent; the peek alias and a write get 82; the counters read zero after the return) and test_access_lane_clock_stop (a lane counter read as the clock stops: its two errors seen exactly once, in the read, the copy or LATE_DATA) pass in the CI set on commit 3405d03. Both failed on the design before the copy existed (commits 14b4649 and b8f2f3f: status 82 and data 0).


Review of the distance change
-----------------------------

The floorplan change makes distance cost latency: every signal between a receive lane and the link's shared logic passes register stages owned by the lane, and the queue buffer gets a register stage per group of EBRs. A reader who had no part in it reviewed the change against the requirements and the design as built, and found the three faults below. Their tests were written from the fixed plan before the RTL fixes, and each ran once with its listed seed on the RTL of commit 54d7488, before the fixes, from the testbench of commit 903ec00 (tb/README.rst, Distance tests).

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - Training and a near-tap relock can outlast the 256 us failover thresholds. A relock whose lane locks only at the fourth near tap waits 511 words at the trained tap and at three near taps, then needs 684 words of lock and deskew, 2,738 words or 305.7 us. A training with three closed hunt positions takes 2,496 words, 278.7 us, against the 131 us stated. The plane fails while its lane recovers, and even a relock that locks at the first try (133.6 us) exceeds the queue's 100 us outage figure.
     - medium
     - Each hunt position and each relock tap waits for word lock no longer than the word-lock budget of 300 words. The worst relock is then about 211.5 us and the worst training about 208 us, and the queue's outage figure and the channel limits come from the longer of the two.
     - test_relock_near_tap (limit 216.5 us) and test_training_closed_hunt (limit 213.0 us), both with no failover. Before the fix the relock took 271.5 us from the loss of alignment and plane A failed over (seed 81), and the training took 238.6 us from the command, with no failover (seed 82). Both are listed in tests/known_misses.txt. On a scratch copy with only the 300-word wait (tb/README.rst) they passed at 171.5 and 167.1 us. With the fix and the lane stages (commit 692ceea) they pass at 171.5 and 152.8 us with no failover, and are off the list.
   * - 52
     - A stopped forwarded clock leaves alignment and XON stale for 20.6 us. Plane A's forwarded clock stops while its far end still receives. rx_aligned is cleared only by a reset clocked on rxa_clk, and far_xon keeps its last bits until the monitor declares the clock absent after 20.5 us. Up to 1,430 words go out unthrottled and an XOFF is never heard, against a far-end skid of 435 words.
     - medium
     - core_clk watches each receive clock through a divided toggle. With no edge for 32 core cycles the plane's alignment is taken as lost, and all its channels turn XOFF within about 0.5 us.
     - test_xoff_clock_stop (shipping) and test_rt_xoff_clock_stop (upgrade): at most 135 data and burst control words on plane A after the stop. Before the fix plane A sent 1,008 such words (seed 83) and 802 in the upgrade image (seed 153). With the watch, which fires after 12 quiet core cycles rather than 32 so that an XOFF cut off by the stop stays inside the far end's skid (doc/spec.rst, Receive clock stop), they send 69 and 91 words on commit 692ceea and pass.
   * - 53
     - Register stages on the queue buffer break the prefetch rule for 8-word bursts. An address stage and a read stage make the fetch 16 + W cycles, 24 at W = 8 against 23.35 for two bursts on the wire, so a backlog of 64-byte frames gets an idle control word before every second burst, and the upgrade loses 3.0 M words/s of replay margin at that size.
     - low
     - The read stage is the existing output register of each EBR group, with the select after it. Only the address stage adds a cycle, and 15 + W holds at W = 8.
     - test_backlog_short_frames (shipping) and test_rt_backlog_short_frames (upgrade): no idle control word between bursts while at least 24 frames of 64 bytes wait for plane A. Before the fix, where the fetch takes 14 + W cycles, the shipping image already sent 13 idle control words in 375 bursts (seed 84), because two bursts of 8 words left the framer in as few as 21 core cycles, not the 23.35 of the rule, which counts the average payload rate. The fix's 15 + W is therefore not expected to pass. The upgrade image sent 2,244 idle control words in 313 gaps over 369 bursts (seed 154). With the fix and the replay path's earlier burst start (commit 692ceea) the shipping image sends 101 idle control words and the upgrade image 1,367, so both stay listed in tests/known_misses.txt. The fetch of 15 + W cycles does not keep up with bursts that leave in 21 cycles, and the replay path's start rule (23 + W cycles) holds only for bursts of 13 words or more. The finding is open.

Review of the closure and short-burst change
--------------------------------------------

The routed runs of the distance change left the receive lanes limited by the training controller's decision, which the plan had tied to the 9-cycle re-read of a lane, and the short-frame backlog of row 53 open. The plan was changed: a hold-off counter per lane in the training controller, copies of the word path's lane select, three granted bursts in the framer's prefetch buffer, an idle control word only below a TX CDC FIFO low mark, and the upgrade's core paths. A reader who had no part in the change reviewed it against the requirements, the plan and the specification as built, and found the four faults below. Their tests were written from the fixed plan and the findings before the RTL that meets them (tb/README.rst, Short-burst and training tests).

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - The training state's write-back can fall behind the lane's next read. Lane 3 waits at a closed hunt position, so no command is issued and the hold-off does not run. Its word is read in cycle 100 and its count goes from 120 to 121, written back in cycle 110 with six added decision stages. Its next word is read in cycle 109 and still sees 120. One word is lost from the count, so the 300-word wait overruns its budget, and in a sweep a measured error is lost and a bad tap reads as open.
     - high
     - A lane's state is written back within 8 cycles of its read, or the state in flight is forwarded to a later read of the same lane. A simulation check stops on a re-read before the write-back.
     - test_train_reread (gaps.txt, seed 86): plane A's lanes at the word-end offsets of test_lane_reentry and one lane's eye closed below tap 44 and above tap 84, eye training on command; each closed hunt position must last 300 to 302 of the lane's words, each sweep step at most 11, and the trained tap and width must match those of the same eye trained at the ordinary spacing. It passes on commit 703bd1b (write-back 3 cycles after the read: 300, 300 and 300 words, tap 55 both times) and on the training controller's hold-off (commit 86d0b8b: 301, 300 and 300 words). A scratch copy of commit 703bd1b with the write-back 11 cycles after the read failed it (304 words at tap 0, sweep steps of 12 and 13 words, no realignment within 273 us and a failover). The write-back check of the RTL is not this test's, and it was not seen here.
   * - 55
     - A third granted request can escape the failover discard. Three packets become ready together on plane A. Port 0 leaves A in cycle 0, and A's scheduler, with a port mask up to 3 cycles old, grants channels 8 and 9 in cycles 0 and 1 and channel 0 in cycle 2. The reader's two-entry request FIFO holds 8 and 9, so channel 0's request waits in a slice. The discard looks at cycle 5, finds nothing of port 0 and ends. Plane B sends the first burst of channel 0's packet, A's held request later takes the second burst and A's framer drops it, so the packet is delivered 256 bytes short with good CRCs and no count.
     - high
     - The reader's request FIFO takes three requests, and the discard's delay is checked again against the longest path from a grant to its reader.
     - test_failover_three_grants (gaps.txt, seed 87) and test_rt_failover_three_grants (upgrade_full.txt, seed 158): one 600-byte packet each on channels 10, 9 and 0 behind a far-end XOFF on plane A. Reader A's pick of requests (not its discard pick) is forced off from the XON until 12 cycles after the discard has looked, as when its slots are taken, so every granted request waits between the scheduler and the reader. Plane A's far-end link-down cause is forced for one cycle 0, 2 and 5 cycles after the first grant, so that the ports leave plane A 2 cycles before the third grant, in its cycle, or after it. A trial reaches the case when the discard looks while all three granted requests wait, the last for port 0, and the probe reports where channel 0's request waits (top slice, queue slice or request FIFO entry). One trial must reach it, and every frame must be delivered whole or counted. On the RTL of commit 7426535 both fail for want of the case: the framer grants two bursts ahead, so channel 0 is never granted while reader A is held (0 of 3 trials), and 6 frames are lost and 6 counted in FAILOVER_DROPS in each image. On the RTL of commits c598290 and 25d18a2 (three granted bursts, three-entry request FIFO, not yet in the design) test_failover_three_grants passes: 3 of 3 trials reach the case, channel 0's request waits in the top slice when the discard looks 1 cycle after its grant and in FIFO entry 2 in the other trials, and 9 frames are lost and 9 counted. On a copy of that RTL with REQUEST_DEPTH 2 it fails: chan_queue's simulation check stops the run in the first trial (a request of link 0 reached its reader for channel 0 after its discard was set up), and with that stop turned off (+verilator+error+limit+50) the test's own checks report plane B continuing a packet of channel 0 that it never started in every trial and 9 frames lost against FAILOVER_DROPS 6. The copy was made of commit c598290 only. test_rt_failover_three_grants passes on the RTL of commit 25d18a2 in the same way (9 frames lost and 9 counted) and was not run on the copy. The row stays open until that RTL is in the design.
   * - 56
     - One more granted burst breaks the port TX FIFO's depth rule. The far end's committed bursts become one on the wire and three granted (136 words, 1.898 us), so the skid time grows to 584 core cycles and the skid to 467 words. D − X then falls 19 words short of S + W in every image (shipping 448 against 467).
     - medium
     - The skid time, the XOFF threshold, the move-back skid time and the far end's figure are derived again in the specification.
     - test_skid_worst (ci.txt, seed 88, listed miss) and test_rt_skid_worst (upgrade_full.txt and upgrade_window.txt, seed 156): port 1 offered long packets far past its line rate, and at each rise of port_tx_xoff the far end sends on for the time that one burst on the wire and three granted allow (4.26 us). The limits follow from the specification's arithmetic in the test, not from the design's constants: S = 467 words from a skid time of 584 cycles, W the far end's window (1,024, or the limit of 1,127 on the 1,536-word buffer), D = 1,024 + the replay buffer, so the threshold X applied (the fill before each rise) must be at most D − S − W = 557. The words after a rise against S, the fill at the rise plus those words against D and the TX_FIFO_PEAK high-water mark against D are judged as well, with no TX_FIFO_DROPS or WRONG_PLANE_DROPS, and at least S − 97 words must follow some rise. On the RTL of commit 7426535 both fail on X = 576 against 557, with at most 405 and 389 words after a rise, fill plus words 981 and 965, high-water marks 893 and 873. On the RTL of commit c598290 (threshold 544) test_skid_worst passes: X 544, at most 412 words after a rise, fill plus words 956, high-water mark 864, skid time 6.00 us against 6.511. On that of commit 25d18a2 (threshold 464) it passes with X 464, 404 words and a high-water mark of 780. Neither RTL is in the design yet. test_rt_skid_worst passes on the RTL of commit 25d18a2 (X 464, high-water mark 760). On the deepened window of commit 7426535 it passes, since D = 2,560 and W = 1,127 leave X ≤ 966 (X 576, high-water mark 873), and so does its flight twin (X ≤ 888).
   * - 57
     - The three-burst prefetch rule fails for mixed burst sizes. A 32-word burst behind three 8-word bursts needs 47 cycles (shipping) or 55 (upgrade) to be whole or startable, while the three bursts leave in 35.0. The framer waits 12 or 20 cycles while the FIFO drains 9.3 or 15.4 words, so an idle word goes out unless the fill stays that far above the low mark, and the fill limit is 32 words.
     - medium
     - The rule is stated over the sizes of the three bursts ahead. The low mark and the fill limit are derived from the decision latency and this longest wait, and the round trip and skids are derived again if the fill limit rises.
     - test_backlog_mixed_frames (ci.txt, seed 85, listed miss) and test_rt_backlog_mixed_frames (upgrade_full.txt, seed 157): at each level one port with a 1,518-byte frame and three with six 64-byte frames behind a far-end XOFF on plane A, then no idle control word between bursts while at least 24 frames wait, with at least one 32-word burst behind three of 8 words, and no skip word in a payload position. As in test_backlog_short_frames, an idle control word followed by a retransmit control word (the close of a burst for an ack) and idle control words before the fourth burst are counted apart. On the RTL of commit 7426535 they count 803 idle control words in 170 bursts (17 before the fourth burst) and 1,063 in 170 (45 before acks, 26 before the fourth burst), with no skip word. On the RTL of commit c598290 test_backlog_mixed_frames counts 77 idle control words in 168 bursts (18 before the fourth burst), in runs of two to five after every third 8-word burst ahead of a 32-word burst (+backlog_trace), which is the finding's case, and on that of commit 25d18a2 it counts 101 in 169 and test_rt_backlog_mixed_frames 257 in 168 (39 before acks), so the finding is not met there either. test_long_one_plane_short (long.txt, seed 204) was not run again. The row is open.

Review of the window change
---------------------------

The plan gained its last change, the retransmit window deepened by a tenth for a longer backplane: a window limit of 1,127 words of its own, compared before each burst, in a 1,536-word buffer per link, which covers 0.54 us more flight each way. A reader who had no part in the change reviewed it against the requirements, the plan, and the specification and README as built, and found the four faults below. The tests of row 58 were written from the finding before the RTL that meets it. Rows 59 to 61 belong to the window change itself, whose tests are planned and not yet written. The testbench's ``+flight_ns=N`` adds N ns of flight between the lane pins and both far ends, each way on both planes (tb/README.rst, Longer backplane).

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - The shipping image overflows its port TX FIFO at the longer backplane. The deeper window covers 0.54 us more flight each way, so the skid time with three granted bursts becomes 682 core cycles and the skid 545 words. The shipping port TX FIFO of 1,024 words with its XOFF threshold at 544 has 480 words above it and overflows by 65 under the worst skid. A move back flips after 584 cycles while bursts sent under XON arrive until 7.58 us, so up to 78 words are dropped at SOP. The shipping image is the fallback on that backplane.
     - medium
     - The shared constants are set for the longer backplane before the shipping image is frozen: the XOFF threshold at or below 479 words and the move-back skid time about 682 cycles.
     - test_skid_worst_flight (ci.txt, seed 89, listed miss), test_rt_skid_worst_flight (upgrade_full.txt and upgrade_window.txt, seed 159), test_move_back_flight (ci.txt, seed 90, listed miss) and test_rt_move_back_flight (upgrade_full.txt, seed 160), all at 540 ns of added flight each way. The skid tests are those of row 56 with S = 545 words from a skid time of 682 cycles and the far end's XOFF hold lengthened by the flight, so X must be at most 479. The move tests move port 1 to plane B and back, each time with a packet stopped halfway by XOFF, and hand the old plane's far end one 64-byte packet on a channel of its own, timed from the last XON-to-XOFF change of the port's channels on the old plane so that its SOP reaches the link core as late as a far end at the budget's paths could send it (6.64 us after the change, from a measured hand-over path); one move must reach that case, and WRONG_PLANE_DROPS must stay 0, the TX_FIFO_PEAK high-water mark within D and nothing lost. On the RTL of commit 7426535 all four fail. The skid tests fail on X = 576 against 479, and the shipping one also on the fill at the rise plus the words after it, 1,071 against 1,024 (495 words after a rise). The move tests reach the case, and each late packet that does is dropped in WRONG_PLANE_DROPS: in the shipping image both moves, with the late SOP 7.02 and 6.58 us after the change and the port flipped at 6.33 us, and in the upgrade image both moves, 6.69 and 6.66 us against 6.33 us. On the RTL of commit 25d18a2 (XOFF threshold 464 words, move-back skid time 682 cycles, not yet in the design) test_skid_worst_flight passes (X 464, fill plus words 951, high-water mark 843) and so does test_move_back_flight, whose late packets arrive 6.68 and 6.67 us after the change, open on the old plane, and hold the flip until they have ended, with WRONG_PLANE_DROPS 0. In the upgrade image test_rt_skid_worst_flight (X 464, high-water mark 850) and test_rt_move_back_flight (late SOPs 6.69 us after the change in both moves, WRONG_PLANE_DROPS 0) pass on that RTL as well. On the RTL of commit c598290 (threshold 544, skid time 584) test_skid_worst_flight fails on X. The row stays open until that RTL is in the design.
   * - 59
     - A receive error early in a move back lets the port flip before the far end's held bursts arrive. In the upgrade image, port 1 backlogged with 64-byte packets, XOFF goes out at 0 and a CRC24 error at 0.2 us restarts the skid time, which ends at 6.69 us. The far end honours the replay request at 2.63 us, before our XOFF reaches it, so up to three port-1 bursts that it granted under XON wait behind its hold. The hold ends at 8.40 us, those bursts arrive from about 10.2 us, after the port flipped, and are dropped at SOP. Raising the constant for the longer backplane does not close it.
     - medium
     - After a receive error the move-back wait counts from the receiver's return to accepting, plus the far end's hold release (ack interval, control-word slot, one-way path and processing).
     - Planned with the window change, not yet written: test_rt_move_back with a CRC24 error on the old plane 0.2 to 6 us after the XOFF and a 64-byte backlog on the moving port, at no added flight and at 540 ns, with WRONG_PLANE_DROPS at 0 and every channel in order.
   * - 60
     - The two ends never agree on the window depth. Only the retransmit capability is advertised. A card on the present upgrade (port TX FIFO 2,048 words) facing a far end with the deeper window needs 467 + 1,127 = 1,594 words above its threshold against 1,504, 90 words short, and 168 at the longer backplane. A deeper-window sender overruns a far end sized for 1,024 by 103 words. Both happen while a field update rolls out.
     - medium
     - A deep-window bit in the diagnostic word. A sender uses 1,127 words only while the far end advertises it, and a far end without it counts as 1,024, taken at the restart that activation already runs.
     - Planned with the window change, not yet written: the worst-skid test with the line card at each window depth against the far-end model at the other, checking the window in use and the port TX FIFO's high-water mark. test_rt_skid_worst and its flight twin run both ends at one depth and take W as 1,127 on the 1,536-word build.
   * - 61
     - The change was sized from a stale round trip. The plan took 947 words (6.61 us) where the specification has 972 (6.78 us), and the specification still says that the deeper window covers 10.7 us, because it takes the whole 1,536-word buffer as the window. With the whole buffer as the window the upgrade port TX FIFO would hold 2,016 words above its threshold against 2,081 needed.
     - low
     - The change is based on 972 words. The window is a limit of 1,127 words of its own, compared before each burst, and covers 7.87 us (0.54 us more each way). The 10.7 us figure goes.
     - Planned with the window change, not yet written: test_rt_window_fill stopping at 1,127 words with a 1,536-word buffer, and the upgrade CI set at 540 ns of added flight with no window-full wait at full load. Until then test_rt_window_fill takes the whole buffer as the window.

Link faults after release 1.1
-----------------------------

Four faults of the RTL that lost or refused traffic which the specification says must pass, and a routed check that passed crossings it claimed to bound, were found after release 1.1 by working cases through the RTL and the specification. Each test below was written from the specification before the RTL that mends its fault, and was seen failing on the RTL of commit eaf55bc before the mend was merged.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - One damaged sync word drops the link's alignment. With the link aligned, lane 3's sync word arrives with one payload bit flipped and its framing field intact. rx_word_path passed out_sync from the sync word match, and rx_deskew drops alignment when the lanes' heads disagree on the flag, so ALIGN_LOSSES counted 1, the shipping image aborted the open downstream packet and the upgrade image requested a replay. The damaged meta-frame was also not counted in CRC32_ERRORS, because a meta-frame was checked only when it had started on a good sync word.
     - high
     - A meta-frame-locked lane takes the sync flag from its position count and a lane not yet locked from the match (doc/spec.rst, Deskew). Every meta-frame that ends while its lane is locked is checked for CRC32.
     - test_sync_word_idle, test_sync_word_packet, test_sync_word_two and test_sync_word_three (ci.txt) and their test_rt_ twins (upgrade_ci.txt), seeds 301 to 303: 24 of 24 failed on commit eaf55bc. The unit bench make -C tb/unit sync-damage, with copies of the old flag and the old CRC rule that must fail (make test).
   * - 63
     - The new plane sends XON for a port before its deframer takes the port. near_xon followed the plane's accept a cycle after the flip, while the deframer refuses the port for ACCEPT_GUARD (128 core_clk cycles) and counts its SOPs in WRONG_PLANE_DROPS. A traffic manager that answers XON within 0.1 us on lanes without skew lost the first packet of 4 to 8 of 8 moves, and one packet of plane A after a failover.
     - high
     - near_xon also needs the deframer's guarded accept (port_taken), so XON rises 130 cycles after the flip, at a move, a failover, a link core reset and power-up. The failover table gains the 1.4 us.
     - test_move_fast_answer and test_failover_fast_answer (ci.txt) and their test_rt_ twins (upgrade_ci.txt), with a far end that answers XON at once: seeds 311 to 313 failed on commit eaf55bc, apart from test_rt_failover_fast_answer on seed 312, which passed there.
   * - 64
     - In the upgrade image a move never completes while the old plane's downstream is idle. link_core counted retx_discarding as an open packet of every port, and the receiver stays discarding on an idle link from its resume request until a burst is accepted, so MOVE_STATUS read 0 after 155 us and the move was abandoned after 1 ms. The same followed a receive error on a link that then stayed idle.
     - high
     - The move waits for a replay only while one can still come (doc/spec.rst, Move back step 2 and Replay watch): a watched request must be heard by the far end, which returns its number, with the echo margin of 96 cycles after that and no receive error and no cut burst, or burst E accepted, and the hold release of 360 cycles follows a return to accepting.
     - test_rt_move_idle (upgrade_ci.txt, upgrade_window.txt, seed 164): failed on commit eaf55bc at both window depths and seeds 164, 264 and 364.
   * - 65
     - After a fallback that the line card starts, a packet sent after both ends have fallen back is dropped. The traffic manager takes the capable bit as set for up to a meta-frame more and starts packet P in the retransmit format, the line card opens P in the shipping format, the traffic manager falls back and drops the rest of P, and its next packet Q of the port was refused under the one-open-packet rule (OPEN_PACKET_DROPS 1).
     - high
     - The far end counts as fallen back after 540 core_clk cycles with no retransmit control word, and every packet still open is then ended with an error. Bursts wait 540 cycles from this end's fallback as well as for the quiet time (doc/spec.rst, Capability and fallback). The link model follows the same rule.
     - test_rt_fallback_open (upgrade_ci.txt, upgrade_window.txt, seed 165): failed on commit eaf55bc at both window depths and seeds 165, 265 and 365. The link model's self-test fallback_open_packets, with a copy without the cut that must fail (make model-test).
   * - 66
     - The routed crossing check bounded every data crossing by the capture period. A Gray count launched on a 6.67 ns clock into core_clk (11.11 ns) was allowed 11.11 ns, so a count it never held could be captured. On routes of commit eaf55bc with the new bound no Gray pointer misses, but the register answer path into mgmt_clk reached 8.72 ns (shipping) and 11.10 ns (upgrade) against 6.67 ns, because the hub selected among the domains' held answers behind 3 to 8 LUT levels.
     - medium
     - flow/crossing_check.py bounds each crossing by the smaller of its launch and capture periods, judging each arrival that nextpnr names on its own launching clock and the others on the fastest of the rest. Each register bridge reads its held answer through mgmt_clk copies loaded straight from the domain flops.
     - make crossing-selftest (CI) with a fast Gray count far from its slow synchronizer, which the old check passed (runs/50-crossing-bound.md). On the eight routes of run 52 every crossing is within its new bound, the register answers into mgmt_clk at most 3.31 ns of 6.67.

The mends of rows 62 to 65 were then reviewed on commit 0e554c4 by a reader who had no part in them, who worked cases through the changed RTL and specification and ran probe tests outside the repository for row 67. The cases that held are listed after the table. Rows 67 to 69 are fixed since, with the rows of the next section, row 70 is open, and row 71 is fixed in the documents and its margin widened by row 73.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 67
     - A fallback while a replay is on its way delivers packets twice and out of order, and no counter moves. Plane A carries a downstream backlog of 60- to 100-byte packets on channels 0 and 1, one burst control word is corrupted so that plane A requests a replay, the far end keeps taking the capable bit as set for 30 us, and the host clears LINK_CONTROL bit 0 of plane A 2.0 us after the request. From its fallback the receiver no longer checks sequence numbers, so it takes the far end's first sendings that it had just discarded as gaps and then the replay of its own request: packets 330 to 341 of channel 1 arrived after packet 350 and packets 342 to 350 twice (seed 1), with every drop counter at 0. This is older than the mends, which did not change the receiver at a fallback.
     - high
     - Fixed. The receiver keeps the retransmit format after a fallback, with E and its discarding state and no request, until the cut at the far end's 540 quiet cycles, and leaves it there with the abort (doc/spec.rst, Capability and fallback).
     - test_rt_fallback_replay (upgrade_ci.txt, upgrade_window.txt, seed 167): four fallbacks 0.5 to 2.8 us after a request; failed on commit 9de197e at both window depths and seeds 167 and 267 (78 and 83 reorder and duplicate errors). The link model's self-test fallback_replay_in_order, with a copy of the old rule that must fail (make model-test).
   * - 68
     - A move back that overlaps a fallback of the old plane loses bursts that the far end took under XON. An end in its fallback wait admits bursts but starts none, and step 2's skid time does not see that wait. On the longer backplane, with plane A's bit cleared at 0 us and a move of port 1 at 5.6 us under a port 1 backlog, the traffic manager falls back at 4 us and starts nothing until 10 us while it admits port 1 bursts until the XOFF reaches it at 8.9 us; they reach plane A from 12.3 us, after the flip at 13.2 us, and are dropped in WRONG_PLANE_DROPS. With the wait of 270 quiet cycles before row 65 the line-card-first case held nothing back; with the far end falling back first, bursts were held for up to about 25 us before and after.
     - medium
     - Fixed. While retransmission is active on the old plane, step 2 also waits for a retransmit control word that arrives after the skid time, which a far end in its fallback wait does not send, and the old plane's receiver holds the skid time at zero through its own fallback wait (doc/spec.rst, Move back step 2, Fallback during a move back). The link model holds up to three granted bursts through its fallback wait.
     - test_rt_move_fallback_hold (upgrade_ci.txt, upgrade_window.txt, seed 168): failed on commit 9de197e at both window depths and seeds 168 and 268 (WRONG_PLANE_DROPS 3). The link model's self-test fallback_held_grants, with a copy that holds nothing that must fail.
   * - 69
     - The second abort of row 65 is skipped when the far end was only unheard at this end's fallback. The quiet count runs while receive alignment is lost, so after a loss of alignment at 0 us on an idle link (realigned at 12 us) and a host clear at 7 us the far end already counts as quiet, no second abort follows, and a packet that the far end opens after 12 us and cuts at its own fallback at about 20 us leaves its port's next packet refused (OPEN_PACKET_DROPS 1).
     - low
     - Fixed. The quiet count runs only while the link is aligned and starts again at every loss of alignment, so the cut and the end of the transmit wait come only after 540 aligned quiet cycles.
     - test_rt_fallback_unheard (upgrade_ci.txt, upgrade_window.txt, seed 166): failed on commit 9de197e at both window depths and seeds 166 and 266 (OPEN_PACKET_DROPS 2, both Q lost). The link model's self-test fallback_quiet_aligned, with a copy of the old count that must fail.
   * - 70
     - A receive error in the cycle of the acceptance that ends a discard makes no request. After an empty replay the start word of burst E+1 follows E's closing control word damaged; rx_fault and burst_accepted meet in one cycle, the request needs the receiver not discarding, and E+1 is lost with no request, so on an idle link only the far end's ack time-out (256 us) catches it. This is older than the mends.
     - low
     - Open. Let a receive error in the cycle of an acceptance make its request.
     - Worked on the RTL, not simulated.
   * - 71
     - The fallback times of Capability and fallback used the present backplane's one-way path of 1.78 us, and the argument that the cut of row 65 comes before the far end's first packet in the shipping format left out that the far end's TX CDC FIFO can shorten the gap by up to about 16 cycles, leaving a margin of about 7 cycles that rests on the first burst of a packet being at least 17 words. The probe measured the SOP 573 and 600 cycles after the last retransmit control word, against the cut at about 542.
     - low
     - The fallback bounds now use the longer backplane's 2.32 us (16.7 us and about 25 us). The margin of the cut is stated here and in known issue 52 of the README, and was not widened.
     - Documents only.

Cases that held: one to three damaged sync words on a lane locked a meta-frame before cost one CRC32 error each and no alignment, and the fourth loses lock; a lane that loses word lock cannot arm deskew from stale state, and a lane that is not locked still marks sync from the match; XON comes 130 cycles after a link core reset, power-up, a failover and a flip, never during a move back within the guard, and goes off a cycle after the port leaves; an error in the answer time holds the replay watch until the next request is answered, one lost request fits in the answer time and more in the skid margin, a renewal after a clean answer is rightly not watched, and 620 cycles stay below the 720-cycle time-out; the fallback cut held with either end first and both at once, a far end that re-activates during the wait, a host write of 0 then 1 during the wait, two lost retransmit control words in a row, a plane failure during the wait and step 1 waiting for the bursts held in the wait; and the shipping image's logic is unchanged by the mends of rows 64 and 65.

Fallback and move back after release 1.2
----------------------------------------

Row 72 is the fourth of four cases, worked with the three of rows 67 to 69, that lost or reordered downstream packets around a fallback or a move back. Its test was written from the specification before the RTL that mends it, and failed on the RTL of commit 9de197e. The new rules of Capability and fallback and Move back were then read by a reader who had no part in them, who worked cases through the specification by hand and simulated nothing. Rows 73 to 76 came from that reading and are fixed in the specification and the RTL. A second reader then worked cases through the changed RTL of commit 32e2971 and ran probe tests outside the repository, which gave rows 82 and 83. Rows 77, 78 and 82 are fixed since in one change of the RTL (commit 15eadc1), each with a test written from the specification that fails on the RTL before it, and rows 79 to 81 and 83 are open.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 72
     - A move back stops waiting for a replay before the far end has heard the request. A 100-byte packet of port 0 reaches plane A with a flipped bit, plane A requests a replay, and every word toward the far end is damaged for the next 40 us, so the far end hears neither the request nor its renewals. The replay watch of row 64 ended at the answer time, since no further receive error came, port 0 flipped, and the replay that followed the outage was dropped at SOP (WRONG_PLANE_DROPS 1). On commit eaf55bc, before row 64, the move waited for the acceptance and the packet arrived.
     - high
     - Fixed. A burst seen and not accepted that shows burst E sent (opened by a good control word and numbered from E to E + 1,024, cut bursts included) holds the watch until burst E is accepted, whatever the far end returns. Where none was seen, the watch holds until the far end returns the request's number (row 84, doc/spec.rst, Replay watch).
     - test_rt_move_unheard_request (upgrade_ci.txt, upgrade_window.txt, seed 169): failed on commit 9de197e at both window depths and seeds 169 and 269.
   * - 73
     - The receive tail drops a far end's first shipping burst that arrives before the cut. With a transmit wait equal to the quiet time, the far end's TX CDC FIFO can bring its last retransmit control word and its first burst after the fallback up to 0.46 us closer, so the burst could close before this end's cut and be dropped as out of sequence without a count, where before it was taken and ended with a count.
     - low
     - Fixed. An end starts no burst until 600 cycles after its fallback, 60 more than the quiet time, which leaves 19 cycles beyond the FIFO's 41.
     - Worked on the specification; no test reaches the FIFO's extremes.
   * - 74
     - A receive outage during the fallback wait fails the plane. The quiet count stops while alignment is lost, so a lane retrain of up to 242.7 us in the wait keeps the wait going, and the ack time-out, which counts admitted bursts, would fail the plane at 256 us, although such a recovery must not move traffic.
     - low
     - Fixed. The ack time-out stops while alignment is lost during the wait, and a link that stays unaligned fails the plane through its own cause; row 83 is what this leaves open.
     - Worked on the specification and the RTL.
   * - 75
     - An end leaving a core reset with the far end just fallen back sends shipping bursts into the far end's receive tail. The far end stopped advertising at 0 us, this end was reset from 3 to 4 us and took the bit as clear, and it sent at once, while the far end waited for 540 quiet cycles after this end's last retransmit control word; those bursts were dropped without a count.
     - low
     - Fixed. An end that takes the bit as clear the first time after a core reset waits as after a fallback, with its receiver in the shipping format and its cut still to come, and counts nothing in FALLBACKS.
     - Worked on the specification; the link model follows it.
   * - 76
     - The rules did not say that an activation ends the wait and the cut, which format judges a burst that opens before the cut and ends after it, or that the cut ends the replay watch. A shipping burst numbered 0 before the cut could otherwise leave a watch that never ends.
     - low
     - Fixed in the specification. The RTL already acted so.
     - Documents only.
   * - 77
     - A move back that overlaps a fallback loses the far end's held bursts when the other direction also loses alignment. The far end's quiet count stops while it is not aligned, so its fallback wait, and with it the bursts that it holds, can outlast this end's wait and skid time by the outage.
     - medium
     - Fixed. The skid time is held at zero for a far-end wait watch of 2,070 cycles (23.0 us) after this end's fallback wait and after every cycle in which the far end's link status bit, taken from its diagnostic words, is low. Every outage that costs meta-frame lock spans at least one diagnostic word (doc/spec.rst, Fallback during a move back).
     - test_rt_move_far_realign (upgrade_ci.txt, upgrade_window.txt, seed 172): failed on commit eab8e0c at both window depths and seeds 172 and 272 (the three held bursts dropped at SOP 68.9 us after the flip), passes on commit 5a0b039.
   * - 78
     - A damaged duplicate can hold an idle-link move back until it is abandoned. Burst E is accepted, a renewal already on its way makes the far end replay E, and the replay arrives with its opening control word damaged and data words behind it, which shows burst E + 1 sent. The far end answers the next request with an empty replay, so the watch waits for a burst that never comes, and the move is abandoned after 1 ms. No packet is lost.
     - medium
     - Fixed without a change of the link format. A burst whose opening control word was lost no longer shows burst E sent. The case that this clause covered, a request that the far end does not hear, is covered instead by the answered request number of row 84, which also covers a burst sent while alignment was lost, whose replay an outage of the other direction held back.
     - test_rt_move_damaged_duplicate (seed 174) for the damaged duplicate and test_rt_move_unseen_burst (seed 173) for the lost burst and the unheard request, both in upgrade_ci.txt and upgrade_window.txt. Each failed on commit eab8e0c at both window depths and two seeds (the idle move still waiting 167 us after its command, and the late replay dropped at SOP), and passes on commit 5a0b039.
   * - 79
     - One lost XOFF on the other direction exceeds the skid time's margin of 0.005 us on the longer backplane, by up to one calendar wait of 1.005 us. In the upgrade image the retransmit control word after the skid time can then have left the far end before its last committed burst. This is older than the mends.
     - medium
     - Open. Hold the skid time at zero while the far end's retransmit control words carry the request flag and at each new request from it.
     - Worked on the specification, not simulated.
   * - 80
     - A renewal's replay of duplicates can outlast the hold release on the longer backplane. Burst E is accepted as a first sending just after a renewal leaves, the far end honours the renewal 2.98 us later and replays E to N − 1, and the committed single-burst packets behind it can arrive up to 0.9 us after the flip. This is older than the mends.
     - medium
     - Open. Hold the skid time at zero in the cycle of every duplicate and every cut burst.
     - Worked on the specification, not simulated.
   * - 81
     - Shipping bursts of a far end that fell back while this end's receive direction was not aligned, and that arrive between the realignment and the cut, are taken by the Receiver rules and dropped, since they do not carry E. Up to 6 us of downstream traffic is lost, uncounted where no SOP burst was accepted.
     - low
     - Open. The receiver cannot tell those bursts from a far end in the retransmit format that sends after a loss; the specification states the behaviour.
     - Worked on the specification, not simulated.
   * - 82
     - A move back flips while the old plane runs a restart handshake. The far end restarts during the skid time, the receiver's clear ends the replay watch, the skid time runs out in the handshake, and a restart word from the far end meets the wait for a retransmit control word after the skid time, while the far end still holds its granted bursts until it resumes. A probe flipped port 0 2.5 us before the far end resumed.
     - medium
     - Fixed. The skid time is held at zero while the old plane's receiver is in a restart handshake (replay_due gains active_q && handshake), and the request made at its resume holds it until the far end, once resumed, returns that request's number.
     - A probe test outside the repository (seed 7, restart forced at skid count 350) on commit 32e2971; not in the repository, since the link model holds no grant through a handshake. No test in the repository shows the fix.
   * - 83
     - With the ack time-out stopped while alignment is lost in a fallback wait, a link that realigns for less than 540 cycles and loses alignment again, each outage shorter than 256 us, neither ends the wait nor fails the plane: the alignment-lost cause never fires and the ack time-out counts only the short aligned spells.
     - low
     - Open. Let the ack time-out count every cycle of the wait against 46,080 cycles (512 us), so one outage up to 256 us does not fail the plane and a flapping link fails it within 1 ms.
     - Worked on the RTL, not simulated.
   * - 84
     - A move back still loses a packet where the far end discards since its resume and does not hear the request. With no upstream traffic since power-up, the far end's request flag stays set with nothing wrong, and a far end in that state that loses our words to CRC24 errors shows nothing different: its flag, alignment and link status hold, and an empty replay shows nothing either. The watch of row 78 therefore took the unheard request for an empty replay at the answer time. A request made on a damaged opening control word, and a burst lost while alignment was lost, each lost their packet at SOP (WRONG_PLANE_DROPS 1) when the far end heard a renewal after the flip.
     - high
     - Fixed with a change of the link format. Bits 41:40 of the retransmit control word return the number of the last request that the sending end honoured, and the watch ends only once the far end's number changes to the present request's and the echo margin of 96 cycles has passed, or burst E is accepted. A change counts only between two words with no receive error or outage between them, and not within one answer time (704 cycles) of the request three back, whose predecessor had the same number. The far-end error rule of row 78 and the answer time count are gone from the RTL. Both ends, the link model and the message model follow (doc/spec.rst, Replay watch; doc/protocol_models.rst).
     - test_rt_move_unheard_opening (seed 175) and test_rt_move_unheard_realign (seed 176), in upgrade_ci.txt, upgrade_full.txt and upgrade_window.txt, on a plane with no upstream traffic since power-up and a far end that receives every word damaged for 40 and 67.9 us (tb_rt_far_deaf): each failed on commit 998db37 at both window depths and seeds 175, 176, 275 and 276 (16 of 16, the replay dropped at SOP) and passes on commit 1fe8e0b (16 of 16, the move completed after the replay was accepted). The guard against a number that comes round early was found by the message model (doc/protocol_models.rst) and has no testbench test.

Review of the register access change
------------------------------------

The register access change (bridges that never take a request back, late outcomes, the copy of the receive lane registers) was reviewed against the requirements, the plan and the change itself by a reader who had no part in it. The reader worked each case with probe benches on the RTL of commit 550d596 and argued the fourth at flip-flop level. The four faults below were then fixed. The checks named are make -C formal/bridge check and make -C tb/unit check, which make regaccess-check runs.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - An mgmt reset in the cycle after the hub starts a bridge. The bridge refused the start because of its mgmt reset term, while the hub marked the access outstanding. Nothing could clear the mark, so every later access to the domain got 8'h83 until reconfiguration, and for rxa or rxb the next peek answer was recorded as the host access's outcome.
     - medium
     - The bridge's start is no longer gated by the mgmt reset, and neither is lane_copy's refresh start. The hub ignores answers to lane_copy's peek reads.
     - The unit bench sweeps a reset over cycles 0 to 45 of a core and an rxa read, and checks that nothing stays outstanding, that the late entry names the access's own address and that the next access is served. It fails on commit 550d596 (the core is locked out from cycle 2) and passes at lane latency 1 and 4.
   * - 29
     - An mgmt reset after the hub's answer and before the SPI status lost a served read-to-clear value with no late entry. A write taken by the SPI port but not yet issued was lost, and LAST_WRITE_STATUS then read 8'h80.
     - low
     - The hub holds an answer until the host has sampled its last bit, or until the write status is stored. An mgmt reset or an early frame end before that moves it into the late entry. LAST_WRITE_STATUS has no reset and reads 8'h83 from the moment a write is taken until its status is known.
     - The same sweep, and one over cycles 0 to 20 of a core write, check that a served value reaches the host exactly once and that 8'h80 means the write was made. It fails on commit 550d596 (values lost from cycle 7, 8'h80 for a write not made) and passes at lane latency 1 and 4. A planted hub that never moves an answer fails it. Two windows of two or three cycles remain and are stated in the interface document.
   * - 30
     - rxa up for less than one refresh turn between two outages. The copy still held the counts of the first outage, and the second outage returned them again with 8'h84, so a host that counts once per outage counted them twice.
     - low
     - Every copy entry of a domain is marked stale when the domain comes up, and a stale read-to-clear entry reads zero with 8'h84 until its next refresh.
     - The unit bench brings rxa up for about 8 us between two outages and expects zero with 8'h84 from the counter of the first outage in the second, and the refreshed value of an entry read while up. It fails on commit 550d596 (57 again with 8'h84) and passes at lane latency 1 and 4. A planted copy that never goes stale fails it.
   * - 31
     - A domain reset that rises close to a clock edge reached the bridge's flip-flops in different cycles, because each reset is asserted asynchronously and the bridge used it as a synchronous term. The acknowledge could toggle with part of the answer reset, giving 8'h80 with a wrong value or 8'h81 for a valid register.
     - low
     - The bridge passes its domain reset through two flops and uses only that copy. It acknowledges two cycles after the capture, so a reset that reached the unit before the capture always drops the access. This holds while the spread of the reset's routed delays stays under one domain period.
     - formal/bridge proves the bridge at LATENCY 1 to 5 with a unit that takes the reset up to one edge ahead of the bridge, and a bridge that acknowledges one cycle after the capture fails it. The split inside the old bridge cannot be expressed in the proof, so commit 550d596 passes it. The routed spread of the resets is not checked.


Review of the retransmit unit
-----------------------------

The retransmit part of the specification (Retransmission, Capability and fallback, and the retransmit rules of Plane failover and Move back) was read against the requirements, the plan and findings 3 to 10 above, and against doc/protocol_models.rst. rtl/retx/retx_link.v and rtl/link/link_core.v were then read in full against the specification, with the sequence checks of rtl/link/burst_deframer.v, the prefetch buffer of rtl/link/burst_framer.v, the far-end status path of rtl/lane/rx_word_path.v and rtl/lane/link_rx_lanes.v, and the return-to-service latch of rtl/mgmt/plane_failover.v. The memories and the SEC-DED code were not read in detail. Each case below was worked on the RTL and the specification by hand, and none was run in simulation unless its row says so (only rows 32 and 33 were). Line numbers are those of commit 8477dd3. Rows 32 to 36 and 38 to 43 have been fixed since, each in the RTL or the specification as its row says, row 37 no longer holds after the fix of row 33, row 44 is open, and rows 45 to 50 come from the planted bugs below. The line numbers of the fixed rows refer to commit 8477dd3 and no longer match the RTL. The tests named for rows 34 to 43 ran on commit bc82afb, each once with the seed given. The RTL of the later commit b2be5ac differs from it only in holding a burst start back for a request for sent_top alone, and on that commit the upgrade CI set passed.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - A failover leaves granted bursts in the failed plane's prefetch buffer, and they go out later on that plane. The framer holds up to two granted bursts (burst_framer.v:126 to 167), and nothing empties them when the port moves, because channel_live only clears up_open (burst_framer.v:317). retx_link.v:329 and 331 admit them once the restart that the failover started (line 276) has completed, whatever the port's plane, and that handshake can complete well before the plane returns to service (plane_failover.v:111 to 117 gates only the return). Ports 0 and 1 are on plane A under load, and A's prefetch holds Q, a one-burst packet of channel 3 granted just before A's clock stops. Channel 3 moves to plane B and its next packets go out there. When A's clock returns, A realigns and completes its handshake, and Q goes out on A behind newer packets of channel 3 that B has already delivered. It is not counted in FAILOVER_DROPS or WINDOW_LOST. The SOP burst of a longer packet leaks the same way, while the queue discards and counts the rest, so the far end gets a head that never ends. The specification (Plane failover, Failover) covers packets partly sent, in the window and still in the queue, but not granted bursts that have left the queue and were never sent.
     - high
     - Fixed. The specification (Plane failover, Failover) now has the failed plane drop every granted burst of a moved port that it has not started, and count in FAILOVER_DROPS each packet whose last burst it drops, unless the window already counts it. A framer never starts or admits a burst of a port that is not on its plane. In the upgrade image retx_link.v takes such a burst from the prefetch buffer without writing it and without waiting for room, so it goes during the restart handshake too, and reports its packet through window_packets. The shipping image held granted bursts in the same way only while tx_ready stayed low across the failover (a transmit lane reset long enough for the far end to report its link down), and then sent them as soon as the reset ended. Its sequencer in burst_framer.v now drops them the same way, whatever tx_ready does, and link_core.v passes the count to FAILOVER_DROPS. Both use the port's accept input as its plane, which flips on a move back only after the old plane holds nothing of the port.
     - test_rt_failover_prefetch (seed 142, in upgrade_ci.txt and upgrade_full.txt) fills plane A's window exactly with its acks withheld, so a one-burst packet Q of channel 3 waits in the prefetch buffer, then stops plane A's clock, sends three newer packets of channel 3 on plane B and brings plane A back. On the RTL before the fix it failed on seeds 1 and 142: Q left on plane A at 591 us, after plane B had delivered the newer packets, and FAILOVER_DROPS was 128. With the fix it passes on seed 142 (FAILOVER_DROPS 129, WINDOW_LOST 128, Q the only frame lost). test_failover_tx_reset (seed 57, shipping CI set) holds plane A's transmit lanes in reset until the far end reports its link down. Before the fix plane A's prefetch buffer still held its 2 bursts 2 us after the flip and plane A started 2 packets of the moved ports once the reset ended. With the fix it held none 2 us after the flip, with tx_ready still low, no packet started late and FAILOVER_DROPS was 3 for the 3 frames lost.
   * - 33
     - The far end's capability is sampled once, 22.7 us after each relock, before a lane that took a bit error can report it. retx_link.v:125 to 141 takes rx_far_retransmit 2,048 core_clk cycles after alignment returns and tracks it from then on. A lane that lost meta-frame lock has its far-end status cleared (rx_word_path.v:509 to 512) until a diagnostic word with a good CRC32 arrives, one every 128 words (14.3 us). Lane 3 of plane A loses lock and relocks. One bit error in the 8,576 bits of its first meta-frame after lock (0.9 % at 10^-6, 8 % at 10^-5) fails that CRC32, so its next good diagnostic word comes 28.6 us after lock. The core samples the bit as 0, falls back (line 271), drops the window, aborts every open packet and counts FALLBACKS, and a meta-frame later it activates and restarts. A relock, which the requirements want recovered by replay with nothing lost, loses the window instead. The rule in the specification (Capability and fallback) causes this.
     - medium
     - Fixed in commit f1843d1. rx_word_path keeps a flag per lane that a diagnostic word with a good CRC32 sets and the loss of meta-frame lock clears, and link_rx_lanes passes the AND of the eight flags to the core as rx_far_reported. retx_link (lines 118 to 149) takes the far end's bit only while the link is aligned and every lane has reported, once the bit and both conditions have held for 8 core_clk cycles. The specification (Capability and fallback) states the rule and bounds a real fallback at 16.2 us, well inside the 256 us ack time-out. A core reset no longer waits 22.7 us for the bit, which changes row 37.
     - test_rt_relock_capability loses lane 3 of plane A's downstream and brings it back with bit errors at 10^-3 until 30 us after the realignment. It passes on commit f1843d1 on seeds 141, 7 and 333, with FALLBACKS, RESTARTS and WINDOW_LOST 0 and nothing lost. It fails on the RTL of commit 22ddd50 on seeds 141 and 7 (seed 141: plane A left the retransmit format 22.8 us after it realigned, FALLBACKS 1, RESTARTS 1, WINDOW_LOST 9), as it did on 8477dd3. test_rt_far_fallback (seed 142) has plane A's far end clear its bit on an idle link. The line card falls back 9.0 us later against the 16.2 us limit, counts FALLBACKS 1, carries traffic in the shipping format, and returns through one restart when the bit is set again, with nothing lost. A copy of the RTL whose far-end bit, once taken as set, never clears fails it (no fallback within 60 us, FALLBACKS 0). Both tests are in upgrade_full.txt and not in a CI set. On the same commit the upgrade CI set and 31 further tests of upgrade_full.txt passed, every one but test_rt_lane_errors_long, which was not run.
   * - 34
     - An honoured request that is still waiting for tx_ready can put the transmit pointer behind A. The specification (Retransmission, Transmitter) moves the pointer to the new A whenever an ack passes it. retx_link.v:823 to 835 sets honour_pending and later loads the pointer from honour_seq. If a request for n is honoured while tx_ready is low, and a later word acks a > n before tx_ready rises (the far end asked for n and then took n from its first sending), the pointer is loaded with n < A. pointer_written (line 473) is then false for good, no burst starts, and the ack time-out (line 984) does not run, because sent_top equals A once the rest is acked. Only idle words go out until a receive error at the far end brings a new request. The two words arrive at least one ack interval (90 cycles) apart, and tx_ready stays low that long only in a transmit lane reset, after which the far end always requests again, so no case was found that stays stuck.
     - low
     - Fixed in the RTL and the specification (Retransmission, Transmitter, and the ack time-out of Plane failover). An ack applied while a replay start is pending moves honour_seq up to the new A when it passes it, and the pointer does not take honour_seq in the cycle in which an ack is applied, so it can no longer be loaded behind A. The ack time-out now runs while any admitted burst is unacknowledged (next_seq against base instead of sent_top), so a pointer that stops sending fails the plane within 256 us.
     - test_rt_pointer_behind (seed 207) passes on commit bc82afb. On the RTL of commit 66a6192 it fails: no new burst left plane A after the transmit lane reset, the replay pointer stayed at 13 behind A = 14.
   * - 35
     - The ack window counts bursts that were admitted but never sent. retx_link.v:233 takes an ack a when (a − A) ≤ next_seq − A, and next_seq includes up to two bursts that are in the buffer and have never been sent. An ack or request above sent_top cannot come from a far end that follows the rules, and the specification makes such a value start a restart. The RTL takes it instead: the ack frees bursts that were never sent, and a request there is not an empty replay (line 727), so the pointer jumps past sent_top and skips bursts. The specification's N (the next new burst) leaves open whether a burst counts from admission or from its first sending. The pipeline model uses sent_top.
     - low
     - Fixed in the RTL and the specification. N is now defined as the first burst never sent, and M as the number of the next admitted burst. retx_link checks each ack and request against sent_top, so a value above it starts a restart, as the specification requires, and the bursts that wait in the buffer unsent can no longer be freed or skipped.
     - test_rt_ack_unsent (seed 206) passes on commit bc82afb. On the RTL of commit 66a6192 it fails: plane A raised no restart within 150 us of the reset after an ack of a burst never sent.
   * - 36
     - After a restart the specification sets the recorded request number to 0 (Retransmission, Restart), so a request numbered 0 is a repeat. retx_link.v:920 clears honoured_valid instead, and a request numbered 0 is then honoured. No loss follows, because an end resumes with request number 1, but the RTL and the specification differ.
     - low
     - Fixed in the RTL. honoured_valid is gone, and a restart sets the recorded request number to 0, so a request numbered 0 after a restart is a repeat, as the specification says. The specification (Restart) now states the consequence.
     - test_rt_request_zero (seed 202) passes on commit bc82afb. On the RTL of commit 66a6192 it fails: burst 0 was replayed twice, after the request numbered 0 and after the far end's request numbered 1.
   * - 37
     - The restart after a core reset comes only with the capability bit, so the drain never applies. The specification lists the core reset as a cause of a restart and gives it the 8 us drain (Retransmission, Restart). After its reset the RTL stays inactive until the far end's bit has settled (2,048 aligned cycles), and raises restart at least 22.7 us after the reset, when since_reset (line 774) has long reached DRAIN_TIME. INIT_DRAIN (line 899) is never entered. The stale acknowledge words of scenario 1 are gone after 4.11 us, so the wait for the capability bit protects the handshake, not the drain, and the specification does not say so.
     - low
     - Overtaken by the fix of row 33. The core now takes the far end's bit within about 10 core_clk cycles of the end of its reset, so the restart starts at once and INIT_DRAIN holds it for the drain time, as the specification says.
     - test_rt_reset_core (seed 117) on commit f1843d1: restart raised 0.51 us and lowered 9.00 us after the reset ended, on both planes. test_rt_stale_ack (seed 103) passed with the drain cut to one cycle before that commit (README known issue 17). On a copy of f1843d1 with DRAIN_TIME 1 it now fails: restart lowered 1.67 to 3.91 us after each reset, and plane B's far end answered one restart for two core resets. On commit b2be5ac the test passes again with the same figures (0.51 and 9.00 us).
   * - 38
     - The specification falls back at the next burst boundary (Capability and fallback). The RTL clears the state in the cycle after fall_back (retx_link.v:278) and cuts the burst in progress at the next word (line 628), so in the shipping format the far end aborts that channel's packet.
     - low
     - Fixed in the RTL and the specification (Capability and fallback). No burst is admitted or started from the cycle in which retransmission stops being active, the burst in progress runs to its last word, and the state is cleared only once it has been sent, so nothing is cut and the ending control word still goes out with its EOP.
     - test_rt_fallback_load (seed 203) passes on commit bc82afb with no burst cut at the fallback. On the RTL of commit 66a6192 seed 203 cut no burst either, because its host write lands at a random cycle and the fault needs a burst in progress. test_rt_fallback_burst (seed 153) therefore forces LINK_CONTROL bit 0 low in a cycle in which an upstream burst of plane A has at least 16 data words left, and then writes the register. On the RTL of commit 6636ab8, which is that of 66a6192, the fallback came with 32 data words left and the burst was cut (1 cut seen on the upstream tap). On commit 10de116 it came with 32 words left too, and nothing was cut.
   * - 39
     - The specification leaves open the time in which this end has fallen back and the far end still runs the retransmit format, up to a meta-frame and the far end's settle time. This end's bursts then carry number 0 and no retransmit control word, the far end drops them as gaps or duplicates, and this end frees each as soon as it is read out (self_release, line 561). The host clears LINK_CONTROL bit 0 under load, and the packets sent in that time are lost, seen only in the far end's DISCARDED_WORDS.
     - low
     - Fixed in the RTL and the specification (Capability and fallback). After a fallback no burst starts until no retransmit control word with a good CRC24 has arrived for the quiet time of the specification (Capability and fallback), which shows that the far end has left the retransmit format too. Bursts are still admitted during the wait, the ack time-out runs for them, and a plane failure during the wait drops them with the window, so a far end that never falls back fails the plane instead of stalling it. A far end that does not follow the same rule still loses its own bursts sent in the transition.
     - test_rt_fallback_load (seed 203) passes on commit bc82afb: plane A fell back 5.79 us after the write and its far end 9.11 us after, and in between plane A started no burst and the far end discarded nothing. On the RTL of commit 66a6192 plane A started 2 bursts in that time and the far end discarded their 32 words.
   * - 40
     - The ports-in-window flags alias after a wrap. retx_link.v:975 to 977 keeps the number of each port's last admitted burst and flags the port while (port_last − base) < outstanding. After about 1,920 later bursts of other ports the 11-bit distance wraps, and a port with nothing outstanding is flagged for up to a window of bursts. Step 1 of a move back (Plane failover, Move back) waits for it. This delays the move and loses nothing.
     - low
     - Fixed in the RTL. Each port has a flag that its admitted burst sets and that clears once A has passed the port's last burst, and the port's window bit needs it, so the flag can no longer alias after a wrap.
     - test_rt_window_flags_wrap (seed 204) passes on commit bc82afb. On the RTL of commit 66a6192 it fails: port 1, with nothing outstanding on plane A, did not move to plane B while plane A's acks were withheld.
   * - 41
     - The hold after an honoured request stops admission, not the first sending. The specification starts no new burst from the request until burst n is acked (Retransmission, Transmitter, and finding 8). The RTL holds only admission (retx_link.v:329), so up to two bursts admitted before the request and never sent go out behind the replay while the hold lasts. They were granted under XON and are the two granted bursts of the skid, so the skid holds, but the rule reads otherwise.
     - low
     - Fixed in the specification (Retransmission, Transmitter). The hold is now a rule on admission: from the honoured request until A passes n no burst is admitted, and the bursts admitted before the request and not yet sent (at most two, the granted bursts of the XOFF skid) go out behind the replay. The RTL was right.
     - test_rt_lost_lock_backlog (seed 131, upgrade_full.txt) passes on commit b2be5ac. Between the replay of burst 5 and the ack past it 1 burst not seen before left, within the 2 that the rule allows, and 3 followed within 3 us of the ack. The RTL did not change for this row, so there is no run that fails before the fix. Planted bug 5 (no hold) still fails the test on commit b2be5ac.
   * - 42
     - An uncorrectable descriptor while retransmission is not active clears the window and aborts every packet open at this end's receiver (drop_inactive, retx_link.v:277, and abort_all, line 292). The specification covers only the active format.
     - low
     - Fixed in the RTL and the specification (ECC). With retransmission not active an uncorrectable descriptor drops the bursts in the buffer, all of them unsent, counts them in WINDOW_LOST and their packets in PACKETS_TRUNCATED, and drops the rests, but no longer aborts the packets open at this end's receiver. The far end closes each truncated head at its channel's next SOP, a rule now written under Receiving packets.
     - test_rt_ecc_inactive (seed 205) passes on commit bc82afb. On the RTL of commit 66a6192 it fails: 2 packets open at plane A's receiver were aborted and 2 downstream packets lost for an uncorrectable upstream descriptor.
   * - 43
     - A receiver with nothing coming keeps its request alive. The request stays outstanding until burst E is accepted (Retransmission, Receiver). After an error on an idle link the far end answers with an empty replay and sends nothing, so the request times out and is renewed every 8 us for as long as the link stays idle, each time with a retransmit control word and an empty replay (README known issue 17). The specification leaves this case open.
     - low
     - Fixed in the specification (Retransmission, Receiver). The renewal every 8 us on an idle link is stated with its cost: one retransmit control word, one count in REQUESTS_SENT and REQUEST_TIMEOUTS and one in REQUESTS_HONOURED at the far end, no data and no hold, so REQUEST_TIMEOUTS rises by 125 per millisecond on a link left idle after an error. The RTL was right.
     - test_rt_idle_renewal (seed 210) fails on commit bc82afb and on the RTL of commit 66a6192 alike, on its check that REQUESTS_SENT rises by one more than REQUEST_TIMEOUTS (13 and 13 over 100 us, within the 11 to 15 renewals expected). The two counters are read one register access apart, so a renewal can fall between the reads, and the check needs to allow for that.
   * - 44
     - The requirements deepen the retransmit window by a tenth. The specification (Round trip and replay window) builds 1,536 words, half as deep again, because the buffer comes in 512-word pairs, and the port TX FIFOs grow with it to 2,560 words. A limit of 1,127 words in the 1,536-word buffer would give the tenth.
     - low
     - Open. Record the arithmetic in the specification, or limit the window to 1,127 words.
     - No test. REPLAY_WORDS = 1,536 is not simulated (README known issue 8).

Planted retransmit bugs
~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was broken alone in a copy of the RTL of commit 8477dd3, with one operator of flow/mutants.py on one line, and the copy's upgrade testbench ran the test named for that rule once, with its seed from tests/cases/tb/upgrade_full.txt and +stop_on_error. The same tests passed on the unchanged RTL. tests/mutants/retx_table.csv holds the rows whose test failed, and tests/mutants/retx_missed.csv the rows whose test passed. make mutants-retx runs both tables outside CI and fails if a row of the first passes or a row of the second is caught. Rows 1 to 12 ran from the tree of commit 20cf9ba and rows 13 to 15 from that of commit 92b2025, whose RTL is that of commit 8477dd3 and whose tests differ from it only by test_rt_relock_capability, through python3 flow/mutants.py run with the test command of make mutants-retx, one copy at a time. make mutants-retx itself ran once on rows 4 and 13 only, and passed.

Rows that a strengthened test now catches moved from the second table to the first. Each ran alone on a copy of the RTL of commit 22ddd50, with the strengthened tests and the listed seeds, through python3 flow/mutants.py run with a table of those rows and the test command of make mutants-retx (objects seeded from the build of the unchanged tree, one copy at a time), and python3 flow/mutants.py judge against the same tests run on the unchanged tree.

Row 6 (the ECC failure term of the replay end code turned from OR to AND) is retired: its line, with the term ecc_failed_word, was deleted from retx_link.v in commit b7d3f47, so make mutants-retx stopped at it. Row 16 takes its place on the remaining line, the AND of the burst end and ecc_failed turned to OR, with the same test. On the tree of commit 7208693 it ran alone through python3 flow/mutants.py run with the test command of make mutants-retx and the seed of tests/cases/tb/upgrade_full.txt: test_rt_ecc_data_double failed on the copy. The unchanged tree was not run with that test in the same run.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule broken
     - Test
     - Outcome
   * - 2
     - no restart when retransmission becomes active, so a core reset is not seen as a restart (finding 5)
     - test_rt_reset_core
     - caught: the tap saw a renumbered burst 0 taken for a replay of the old burst 0
   * - 3
     - no restart at a failover (finding 6)
     - test_rt_failover_clock
     - caught, only because plane A never returned to service; the window drop itself was not judged
   * - 4
     - no request time-out (case 13)
     - test_rt_replay_error
     - caught: the second replay never came
   * - 6
     - an uncorrectable data word leaves its burst's EOP as it is (ECC)
     - test_rt_ecc_data_double
     - caught: an upstream frame arrived with a wrong byte
   * - 7
     - no restart on an uncorrectable descriptor at a burst start (ECC)
     - test_rt_ecc_descriptor_double
     - caught by ECC_DESCRIPTOR_FAILS 0
   * - 8
     - no retransmit control word on the 1 us timer (finding 3)
     - test_rt_sparse
     - caught: a single packet was not delivered within 60 us
   * - 9
     - ECC_CORRECTED counts every cycle (ECC)
     - test_rt_ecc_data_single
     - caught by ECC_CORRECTED
   * - 10
     - ECC_CORRECTED counts every burst start (ECC)
     - test_rt_ecc_descriptor_single
     - caught by ECC_CORRECTED
   * - 11
     - DUPLICATES_DROPPED counts only during a handshake (scenario 2, finding 10)
     - test_rt_window_duplicates
     - caught by DUPLICATES_DROPPED 0
   * - 1
     - no abort of open packets at a restart (scenario 4, case 12)
     - test_rt_restart_open_packet
     - not caught, row 45
   * - 5
     - no hold after an honoured request (finding 8)
     - test_rt_lost_lock_backlog
     - caught: 11 bursts never sent before left between the replay and the ack past the requested burst, row 46
   * - 12
     - a port's window flag follows the other ports' bursts (finding 9)
     - test_rt_move_back
     - caught: port 1 moved to plane B 22.6 us after plane A's acks were withheld, row 47
   * - 13
     - the transmit pointer takes a descriptor read in the cycle before its burst counts as written (scenario 7)
     - test_rt_short_bursts
     - not caught, row 48
   * - 14
     - no request when word lock or alignment is lost alone (finding 8)
     - test_rt_lost_lock_backlog, test_rt_reset_rxa
     - caught by test_rt_reset_rxa: the first request left only after alignment returned, row 49
   * - 15
     - the failover's window count on every cycle, and no PACKETS_TRUNCATED at other restarts (finding 6)
     - test_rt_failover_clock
     - caught by FAILOVER_DROPS 40,931 against at most 13 packets not fully acknowledged, row 50

Scenario 9 and finding 7 have no row. The descriptor pipeline rereads every cycle whatever tx_ready does, and a burst starts only three cycles after it counts as written, so no single operator brings back a descriptor held over a stall. Finding 7 has no retransmit logic in rtl/retx or link_core.v, and its register bridge has planted faults in make regaccess-check.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - test_rt_restart_open_packet does not see a missing abort at a restart. With the abort removed (burst_deframer.v:291, RETRANSMIT != 0 made == 0) the test passes on seed 109. The next SOP of the port still ends the open packet with an error under the one-open-packet rule, so PACKETS_ABORTED rises as the test demands, and the far-end model discards the rest of a packet it had partly sent, so no tail without SOP arrives to be spliced. Downstream accounting is off in the test, and 12 packets were lost against 7 on the unchanged RTL without a failure. Scenario 4 therefore has no test that fails without its rule.
     - high
     - Open. Give the far-end model a mode that sends the rest of a truncated packet after the restart, and require in the test that the open packet is aborted at the restart itself and that no more packets are lost than the restart explains. A check that OPEN_PACKET_DROPS stays 0 was tried on the RTL of commit 22ddd50 and did not catch the planted bug (seed 109): the next packet of the open packet's channel was lost without any count, and the harness allows for it through the far end's WINDOW_LOST of 58 bursts.
     - No test fails without the rule. test_rt_restart_open_packet passes on the unchanged RTL and also on the planted bug (seed 109). Row 1 of tests/mutants/retx_missed.csv.
   * - 46
     - No test covered the line card's hold after an honoured request. With the hold set only on empty replays (retx_link.v:817) test_rt_lost_lock_backlog passed on seed 131 with the same figures as on the unchanged RTL, because it covers the far-end model's hold, and the taps check only numbers and replay contents, which stay right when new bursts follow the replay.
     - medium
     - test_rt_lost_lock_backlog now ends with the line card's own hold. A far-end XOFF of 100 us builds a backlog of eight long frames on one channel, and after its release a corrupted upstream data word makes the far end request a replay. The far end's next 8 retransmit control words are frozen, so the ack past the requested burst comes about 8 us after the replay starts, where under a backlog it would come before the replay ends. Between the replay and that ack at most 2 bursts that the tap has not seen before may leave (the two that may wait in the buffer unsent), and at least one new burst must follow within 3 us of the ack. On the unchanged RTL of commit 22ddd50 seed 131 gives 1 and 3. With the planted bug 11 left during the hold and the test failed. The first version of the check, without the frozen words, passed on the planted bug, because the ack came while the replay was still running.
     - test_rt_lost_lock_backlog passes on the RTL of commit 22ddd50 (seed 131) and fails on the planted bug. Row 5 of tests/mutants/retx_table.csv. See row 41.
   * - 47
     - test_rt_move_back could not see a move that flips before the port's bursts are acknowledged. With each port's window flag following the other ports' admissions (retx_link.v:975) it passed on seed 132. No error falls during the move, so nothing is replayed on the old plane after the flip.
     - medium
     - test_rt_move_back now ends with a move of port 1 from plane A to plane B while port 1 sends long frames on plane A and the far end's retransmit control words are frozen for 40 us, so that its acks are withheld. PORT_PLANE must not flip while they are withheld, and the move must complete once they return. On the unchanged RTL of commit 22ddd50 the move completed 14.8 us after the acks returned (seed 132, register polls of 7.4 us). With the planted bug port 1 flipped 22.6 us after the acks were withheld. The test does not corrupt bursts during the move, so a replay on the old plane after the flip is still not provoked.
     - test_rt_move_back passes on the RTL of commit 22ddd50 (seed 132) and fails on the planted bug. Row 12 of tests/mutants/retx_table.csv.
   * - 48
     - Scenario 7 cannot arise in this RTL. With pointer_written true for the burst being written (retx_link.v:473, < made <=) test_rt_short_bursts passes on seed 113. The descriptor is written with the burst's first word and a burst has at least 8 words, so the read that the pointer uses was made after the descriptor's write. The planted bug is equivalent at any burst of 4 words or more.
     - low
     - None needed while bursts have at least 4 words. The row stays listed as equivalent.
     - No test can fail, because the planted bug is equivalent. test_rt_short_bursts passes on the unchanged RTL and on the planted bug (seed 113). Row 13 of tests/mutants/retx_missed.csv.
   * - 49
     - No test lost lock without damaged words first. With d1_token taken out of the receive errors (burst_deframer.v:237) test_rt_lost_lock_backlog passes on seed 131 with the same two requests as on the unchanged RTL, because the lost lane's last words fail their CRC24 before word lock is lost, and that error makes the request. A loss of alignment with no damaged word, such as a receive lane reset or a deskew overflow, would make no request until alignment returns, so the far end keeps sending new bursts into the outage.
     - low
     - test_rt_reset_rxa and test_rt_reset_rxb now wait until the line card's receiver is accepting, and require its request on the upstream tap before the reset ends. On the unchanged RTL of commit 22ddd50 it left 6.65 us after the reset command (seed 125), which includes the 5.6 us SPI write. With the planted bug the first request came only after alignment returned, and test_rt_reset_rxa failed.
     - test_rt_reset_rxa passes on the RTL of commit 22ddd50 (seed 125) and fails on the planted bug. test_rt_reset_rxb has the same check and was not run on the planted bug. Row 14 of tests/mutants/retx_table.csv, whose check now runs test_rt_reset_rxa beside test_rt_lost_lock_backlog.
   * - 50
     - test_rt_failover_clock did not read FAILOVER_DROPS, and no test checks PACKETS_TRUNCATED. With clear_failover stuck high (retx_link.v:288) FAILOVER_DROPS grows by the window's packet count in every cycle and PACKETS_TRUNCATED never counts, yet the test passed on seed 129 with the same output as on the unchanged RTL. The harness reads drop counters only for a direction that lost something, and nothing was lost.
     - medium
     - Partly fixed. test_rt_failover_clock and test_rt_failover_lane read FAILOVER_DROPS after the failover and require it at most the packets of plane A's upstream window counted at the tap from the ack seen 3 us before the loss, plus two for the bursts that may wait in the buffer unsent, with the clock stopped at least those counted from the last ack before the stop, no rise afterwards, and at least the upstream frames lost. On the unchanged RTL of commit 22ddd50 seed 129 reads 11 against 11 to 13 before the two were added, and the planted bug reads 40,931 against the same bound. Without the two, seed 301 read 13 against 10 to 12, and with them seeds 129 and 301 pass. On seed 302 the check passes (9 for 9 to 12) but the test then fails on per-channel order (tb/README.rst, Results). PACKETS_TRUNCATED is still checked nowhere, because no test yet knows how many packets a restart leaves partly sent.
     - test_rt_failover_clock for FAILOVER_DROPS: passes on seeds 129 and 301 and fails on the planted bug, and failed on seed 302 on per-channel order on the RTL of commit 22ddd50, before the fix of row 32, which was not run again (README known issue 17). test_rt_failover_lane has the same check. Row 15 of tests/mutants/retx_table.csv. PACKETS_TRUNCATED has no test.
