# Run 45: queue paths of run 44, out of context

The whole-device routes of run 44 (commit 2d1df61, both images, seeds 1 to 4, static placer, router2) left shipping core_clk at 86.0, 84.9, 92.1 and 93.2 MHz on seeds 1 to 4, against 90 MHz. The upgrade image's core_clk is limited by the replay unit, which this record does not cover. Three of the shipping limits are in the queue:

| Seed | MHz | From | At | To | At | Routing on the first hop | Cells after it |
|---|---|---|---|---|---|---|---|
| 2 | 84.9 | queue.buffer.reader[1].out_group | 59,75 | queue.reader[1].engine.bq_data | 60,71 | 7.17 ns, into the multiplexer of group[1].blocks[3] at 56,65 | 3 PFUMX/LUT levels |
| 1 | 86.0 | core_stages[1].stage.unit_addr | 46,45 | queue.local_rdata | 51,61 | 6.10 ns, into queue.limit_ram at 42,63 | LUT RAM read, linked_tally, sent_tally's carry chain, 14 steps |
| 3 | 92.1 | queue.w_port (named w_channel_TRELLIS_FF_Q_2 by nextpnr) | 47,27 | queue.took_flags | 45,33 | 3.16 ns, into the port context multiplexers at 48,66 | 7 levels, then 1.78 and 1.27 ns back to took_late and took_flags |

Seed 4 stops in link_b's framer (ready_rd to skid_even), outside the queue.

## Causes and changes

Group select. flow/ebr_place.py spreads the eight EBRs of every group over the queue's EBR columns (46 to 80) and rows 46, 70 and 82, so the 5:1 multiplexer of one bit takes its inputs from five EBRs far apart. The per-reader out_group copy of the round before sat beside the reader, and its five bits fanned out to 144 multiplexer bits that the placer had spread over that area. Each EBR now has a kept flop of its group's select beside it (out_hit, 40 flops), and its 18 outputs are gated by that flop in kept LUTs. A group that is not selected drives zero, so the readers OR the five groups and no select net leaves an EBR. The select still follows every address and meets the EBR output register in the same cycle as before, so the fetch stays at 15 + W cycles and the prefetch arithmetic of doc/spec.rst is untouched. yosys merges the two readers' ORs into one, since they are now equal.

Register read. The queue's register stage sits where the decode, the limit writes, the drop counters and the refresh path pull it, 18 rows from the LUT RAMs. The core LATENCY of 2 leaves the unit one cycle from the stage to local_rdata, so staging the read inside the unit would add a cycle. The RAM reads now take their channel from bus_chan, a kept copy of the stage's channel field that loads from the core bus under the stage's own condition. It holds the same value in every cycle and can sit beside the RAMs, and LATENCY, the bridge and its proofs are unchanged.

Port contexts. w_port feeds the offers beside the write arbiter and the port contexts beside the buffer writes. The contexts now read and write through ctx_port, a kept copy of w_port, so the hop from the arbiter ends in a flop. The hop back from the page decision to took_late and took_flags is unchanged. On commit 8f190a5 only ctx_port was kept, and yosys merged w_port into it, so that netlist had one flop as before; commit c21bf85 keeps both.

## Figures

Out of context, `UNITS=chan_queue SEEDS="1 2" JOBS=2 bash flow/ooc/ooc_queue.sh` under `nice -n 19` (heap placer, 120 MHz asked), the before run on a `git archive` export of commit 2d1df61:

| Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | PFUMX | FF | Worst path, seed 1 | Worst path, seed 2 |
|---|---|---|---|---|---|---|---|
| 2d1df61 (before) | 116.71 | 117.26 | 6,347 | 917 | 3,425 | free_late_chan to pages_freed (8.57 ns) | free_late_chan to pages_freed (8.53 ns) |
| 8e2e718 less ctx_port (working tree) | 120.00 | 119.27 | 6,356 | 892 | 3,469 | link_valid to link_one (8.33 ns) | bus_chan to local_rdata (8.38 ns) |
| 8f190a5 (RTL of 8e2e718), ctx_port merged into w_port by yosys | 116.78 | 122.10 | 6,349 | 904 | 3,469 | link_valid to link_one (8.56 ns) | link_valid to link_one (8.19 ns) |
| c21bf85 (after) | 119.36 | 121.82 | 6,388 | 901 | 3,471 | link_chan to link_one (8.38 ns) | bus_chan to local_rdata (8.21 ns) |

The ooc_queue.sh wall time was 152.7 s before and 160.7 s on the working tree of commit 8e2e718 before ctx_port was added (185.6 s on commit 8f190a5, 218.1 s on commit c21bf85), with both seeds side by side and other jobs on the machine.

flow/logic_depth.py on the out-of-context netlists, before and after:

| From | To | 2d1df61 | after |
|---|---|---|---|
| the group select (out_group, then out_hit) | reader data (bq_data) | 4 | 5, of which 1 is the gate beside the EBR |
| register address (reg_addr, then bus_chan) | local_rdata | 15 | 14 |
| w_port, then ctx_port | took_flags | 8 | 8 (w_port itself 7) |

The deepest queue path of the shipping netlist of commit 2d1df61 is the drop counters' 32-bit saturating increment (pend_base to itself, 17 CCU2C and 2 LUTs), which is local to one unit and was left alone.

## Checks

- Shipping CI set (tests/cases/tb/ci.txt), `tb/run_tests.py --jobs 2` on the testbench of commit 8e2e718: 45 of 46 pass and the four-state run passes. test_backlog_mixed_frames fails as listed in tests/known_misses.txt, with the same 118 idle control words that its entry gives, and flow/check_misses.py on the shipping output alone reports 0 problems. The tests ran at about 1.5 times their listed wall times on the loaded machine, 50 minutes in all.
- The upgrade CI set (tests/cases/tb/upgrade_ci.txt) was not run, for lack of time after the shipping set. The changed modules are the same in both images, but the upgrade set is the only run of the queue beside the replay unit, so it must run before these changes are used.
- Lint of the shipping image (`verilator --lint-only -Wall -DSYNTHESIS`, as make lint) is clean. The upgrade image's lint was not run.
- The simulation checks of the copies (each out_hit against its group's select, each reader's data against the old multiplexer over the raw EBR outputs, bus_chan against the stage's channel field, ctx_port against w_port) were each seen to fail once on a planted copy in an Icarus bench of chan_queue and queue_buffer outside the repository, with random register reads of the queue and of another unit, one-word packets on the four ports and random buffer reads and writes. The planted copies: out_hit loaded from read_hit, the gates driven by latch_hit, bus_chan loaded on every request, and ctx_port loaded from last_port. The unchanged RTL passed the same bench for 20,000 cycles.
- No whole-device route was run on these changes, so their effect on the device's core_clk is not known. The out-of-context run places the queue without the device's EBR sites, so it does not reproduce the distances that caused the three paths.
