# core_clk closure: the transmit pointer's low-mark wait out of the pipeline enable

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

The wait is gone from the worst out-of-context path. The upgrade link core grows by 92 LUTs.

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

PLACEHOLDER

## Not done or not run

PLACEHOLDER
