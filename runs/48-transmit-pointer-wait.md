# Run 48: the transmit pointer's low-mark wait out of the pipeline enable

The whole-device routes of the three-granted-burst RTL (commit 25d18a2, whose RTL is that of commit 444f5eb) put the upgrade image's core_clk at 72.6 to 77.6 MHz, against 83.4 to 94.1 MHz in run 40. Every worst path ran through the replay unit's new low-mark wait. `idle_wait` needed the slot choice (due, from the ack timer, urgent and the accepted count) and may_start (the descriptor compare and the ack state), and it gated `advance`, which enables every stage of the transmit pipeline, the replay buffer's read and, in the shipping format, the release into base and eop_base. The out-of-context route of the base shows the same chain: accepted_since through urgent, the framer's word_in term, cut_pending's carry chain and advance into the output buffer's skid_odd, 11 logic cells and 6.56 ns of routing.

## Change

- retx_link registers a cycle ahead whether the next slot will be stuck (`slot_blocked`): no burst running, nothing due and no burst startable. Its inputs are S0's own move in this cycle, the due terms that hold unless a retransmit control word goes out, the descriptor read's stage before d_* against the pointer, and the descriptor count with this cycle's write. Terms that can change in the cycle are taken toward blocked (doc/design.rst, Transmit pointer wait).
- `advance` is tx_ready, not in reset, and not (slot_blocked with the wanted wait). The wanted wait is the low-mark compare, the framer's granted count or pointer against N, and honour_pending, all from flops.
- link_core compares the low mark as a select of three compares on tx_fill by skid_count, which has the same value for every count the buffer can hold, so no adder sits in front of the framer's and the replay unit's enables.
- burst_framer.v was not changed (see below).

In simulation retx_link reports an error in every cycle where tx_ready is high, the wait is wanted, the present slot is stuck and slot_blocked is clear, except in the cycle where a term of may_start changes by itself (capability fall, handshake, leave or fallback start, format change, clear). It prints the number of cycles held where the present slot could have moved.

## Out of context

Command: `RETRANSMIT=1 OUT=... sh flow/ooc/ooc_link.sh` (seed 1, static placer, clk against 120 MHz), before on a checkout of commit 444f5eb and after on the RTL of commit 87b3378.

| Image | Commit | clk | TRELLIS_COMB | TRELLIS_FF | Worst path |
|---|---|---|---|---|---|
| upgrade | 444f5eb | 110.9 MHz | 8,110 | 3,672 | retx.accepted_since to skid_odd through advance, 11 cells, 2.06 ns logic, 6.56 ns routing |
| upgrade | 87b3378 | 127.4 MHz | 8,202 | 3,673 | framer.wr_ptr to scheduler.burst_req_channel, 10 cells, 1.92 ns logic, 5.53 ns routing |
| shipping | 444f5eb | 149.0 MHz | 4,331 | 1,742 | |
| shipping | 783363e | 157.8 MHz | 4,371 | 1,742 | |

The wait is gone from the worst out-of-context path. The upgrade link core grows by 92 LUTs and the shipping link core by 40. The shipping worst paths were not compared.

## Logic depth

Command: `python3 flow/logic_depth.py --from FROM --to TO NETLIST` on the upgrade image synthesized whole with `make build/upgrade/linecard.json` (flow/synth.sh, synth_ecp5), before on the netlist that the whole-device routes of the three-granted-burst RTL were made from (not rebuilt here) and after on commit 87b3378. Levels count LUT4, PFUMX, L6MUX21 and CCU2C cells.

| From | To | Before | After |
|---|---|---|---|
| `link_a\.replay\.retx\.` | `link_a\.replay\.retx\.(base\|eop_base)` | 14, ack_timer through urgent, honour_pending, skid_push, cut_pending, pending_eop's enable | 9, pointer through the pointer/N compare, the wait, skid_push, need_end's enable |
| `link_a\.` | `link_a\.replay\.retx\.sb_word` (stage SB enable) | 9, from skid_count | 5, from pointer |
| `link_a\.` | `link_a\.replay\.retx\.read_addr` | 12, from skid_count | 11, from pointer |
| `link_a\.` | `link_a\.replay\.retx\.slot_blocked` | | 11, from pointer |

The deep logic now ends in slot_blocked, one flop, where it ended in the enable of every pipeline stage. slot_blocked takes 11 levels because its in_burst term uses `starting`, which holds may_start. Without that term a start would be followed by a held cycle whenever the descriptor read no longer matches the old pointer. That trade was not tried. read_addr keeps its depth because its own enable is the slot choice.

## Simulation

The upgrade testbench was built from commit 87b3378 (`make -f tb/tb.mk TB_IMAGE=upgrade tb-build`) and the tests ran with `tb/run_tests.py --jobs 1` beside other work.

| Test (seed) | Base, commit 25d18a2 | Commit 87b3378 | Cycles held by slot_blocked where the slot could move (A, B) |
|---|---|---|---|
| test_rt_backlog_short_frames (154) | pass, 0 idle control words, 0 skip words | pass, 0 idle control words, 0 skip words | 10, 0 |
| test_rt_backlog_mixed_frames (157) | fails outside CI, 312 idle control words in 168 bursts | fails the same way, 312 idle control words | measured on an earlier build, see below |
| test_rt_cut_mark (107) | listed miss: 0 of 45 placed cuts after 0 words on plane A, 1 of 48 on B, 15 frames dropped | the same: 0 of 45, 1 of 48, 15 frames dropped | 15, 13 |

The other 14 tests of the upgrade CI set passed (test_rt_tap_check, test_rt_basic, test_rt_stale_ack, test_rt_handshake_drop, test_rt_request_timeout, test_rt_empty_replay, test_rt_failover_prefetch, test_rt_ecc_data_double, test_rt_ecc_descriptor_double, test_rt_lane_errors, test_rt_request_zero, test_rt_close_words, test_one_plane_backlog, test_rt_xoff_clock_stop), so the set gives 15 of 16 with the listed miss, as on the base. No run reported the slot_blocked error, and no run held more than 15 cycles where the slot could have moved.

test_rt_backlog_mixed_frames ran on a build of the same retx_link logic that printed every cycle instead of counting, with the low-mark compare still written as an adder (same value); it gave the same 312 idle control words and 4 held cycles. It was not rerun on the final build.

The check was seen to fail on a copy of commit 87b3378 whose guess compares the pointer with d_* instead of the stage before it (`d_pointer && d_ok && d_seq == pointer` for `r2_pointer && r2_ok && r2_seq == pointer`), so it misses the cycle in which an ack's ring lookup takes the descriptor read. Built into its own folder and run with `tb/run_tests.py --stop-on-error`, test_rt_backlog_short_frames (seed 154) stopped at 458.89 us with `retx_link tb_top.dut.link_a.replay.retx: slot stuck while slot_blocked is clear, an idle control word at the low mark`.

## Move-back drain

The shipping image's upstream drain of a move back (DRAIN_TIME in plane_failover) was 160 core cycles (1.8 us), set for the present backplane's one-way path of 1.775 us. On the longer backplane the one-way path is 2.318 us (208.6 cycles), so the drain is now 224 cycles (2.49 us), 15 cycles above it (doc/spec.rst, Move back). The counter stays 8 bits wide. On a shipping testbench built from commit 783363e, test_move_back (seed 19), test_backlog_short_frames (seed 84, 0 idle control words and 0 skip words under the backlog) and test_tx_fifo_fill (seed 4) passed. test_move_timeout and test_backlog_mixed_frames were started after them and stopped unfinished at the end of the session, and test_tx_fifo_fill was not run on the upgrade build.

## Not done or not run

- burst_framer.v was not changed. Its wait reads the head entry's port from the four-entry ready queue and port_here in the same cycle, and a registered guess would need the next head after a pop or a first write and the next port mask. The shipping CI set (46 runs, about 41 min) could not have been rerun on such a change before the release routes. The framer's enable only gains the low-mark compare without an adder, whose value is unchanged.
- Neither image was routed whole.
- The shipping CI set, upgrade_full.txt (test_rt_move_back among them), `make lint` and the planted-bug sets were not run. Only the part of the link core and retx_link lint with -Wall was checked by hand.
- The cycles in which slot_blocked may miss a stuck slot (a capability fall, the start of a handshake, a leave or a fallback wait, a format change, a clear) are argued in doc/design.rst and excluded from the check. No test counts how often they occur or shows the idle control word that they allow.
- The README's status line on finding 46 and the review table still give the drain as 160 cycles.
