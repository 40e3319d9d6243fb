# Run 39: reset copies and ack split in the replay unit, link core out of context

Run 34's two routed upgrade seeds missed core_clk in the replay unit. On seed 1 the unit's single reset copy (link_b.replay.retx.rst, the top level's replay_rst) reached words_left 35 columns away: 12.59 ns, 10.74 ns of it routing, 79.4 MHz. On seed 2 the ack state decision took 17 logic steps from A (link_a.replay.retx.base to ack_state, 11.14 ns, 89.7 MHz). Run 33's upgrade seed 3 named a third path, from the same reset copy into the used count (14 logic steps, 11.21 ns).

The reset copy drove the logic of every part of the unit, and it also entered logic: advance (tx_ready and not in reset) gates the whole transmit side, and the admission's pop took the reset as a term. The used count subtracted both the ack's freed words and, in the shipping format, the length of the burst whose last word was read in that cycle, so the reset ran through the transmit pointer's slot choice and two adders into it. The ack decision compared the ack and N with A, each a subtraction, in the cycle in which it chose the next state.

## Changes

- retx_link takes core_rst itself and keeps five copies of it, one each for the transmit pointer with the word pipeline, the capability, admission, window and ack state, the receiver requests, the buffer copy with the descriptor write and read, and the events with the counters. Each falls one cycle after core_rst, as replay_rst did, so the link core still leaves reset in one cycle. The receiver request state moved to its own always block for this.
- The take of a retransmit control word registers the ack's distance from A and N's distance from A. The window check and the next state follow in the next cycle (ACK_CHECK, which replaces ACK_LOOKUP). The ring read of a lookup starts in that cycle as before, so an ack that needs a read moves A five cycles after its take as before, and the ack round trip of doc/spec.rst stays at 9 cycles of processing. An ack that needs no read moves A one cycle later than before, and an ack outside the window starts its restart one cycle later.
- The shipping format's release joins the ack's freed words in the register `released`, so it leaves the used count one cycle after the last read.
- Planted retransmit rows 3 and 15 follow their lines, whose reset term is now window_rst.

## Out of context

Command: `RETRANSMIT=1 SEED=n OUT=... sh flow/ooc/ooc_link.sh`, static placer, clk against 120 MHz, before on the RTL of commit 703bd1b (from `git archive`), after on that of commit f92a10d. Out of context the replay_rst input is a port without a launching flop, so nextpnr times none of the reset paths before the change. Both runs used 73 TRELLIS_RAMW and 8 DP16KD. The after rows add 122 TRELLIS_COMB and 27 TRELLIS_FF: the five copies and the registered distances.

| RTL | Seed | clk MHz | TRELLIS_COMB | TRELLIS_FF | Worst path | ns | Routing ns | Logic steps |
|---|---|---|---|---|---|---|---|---|
| before | 1 | 131.0 | 8,025 | 3,558 | framer.rd_ptr to scheduler.burst_req_channel | 7.63 | 5.58 | 11 |
| before | 2 | 119.3 | 8,025 | 3,558 | framer.wr_ptr to scheduler.burst_req_channel | 8.38 | 6.38 | 9 |
| after | 1 | 134.1 | 8,147 | 3,585 | deframer.d1_word to deframer.store[1].write_copy | 7.46 | 5.78 | 7 |
| after | 2 | 131.8 | 8,147 | 3,585 | deframer.d1_crc to deframer.store[3].write_copy | 7.59 | 5.90 | 7 |

The worst path of the link core out of context lies in the framer, scheduler or deframer in every run, none of which this change touches, so the differences between the rows are placement and the figures do not show the replay unit's own paths. The unit is placed compactly out of context, and the 35 columns of run 34 come from its spread across plane B's side in the device.

## Depth of the named paths

`python3 flow/logic_depth.py link_core.json --from A --to B` on each run's synthesized netlist counts the cells on the deepest path between the two groups of flops (an input port counts as a flop). It counts a carry cell once, so its figures are lower than nextpnr's logic steps for the same path.

| Path | Before | After |
|---|---|---|
| A (base) to ack_state | 11 | no path: A reaches only ack_offset and ack_span |
| any replay flop to ack_state | 11, from field_ack | 9, from ack_offset through the window compare |
| reset to used | 12, from the replay_rst port | 7, from window_rst |
| any replay flop to used | 14, from words_left through the shipping format's release | 11, from head_word through the space check and admission |
| reset to words_left | 6, from the replay_rst port | 6, from pointer_rst |
| any replay flop to words_left | 8, from ack_timer | 11, from accepted_since through the slot choice and the start decision |

The before figures come from the netlist of the before run on seed 1, the after figures from that of the after run on seed 1 (both seeds of one RTL share their netlist). The split takes A off the ack state decision and shortens both reset paths in cells, and the copies take the distance out of them. The start decision's cone into words_left came out three cells deeper, although its logic is unchanged but for advance taking pointer_rst (the slot choice, due and may_start are as before), so the mapping chose another structure there. Out of context it is not on the worst path, and whether it matters in the device was not measured.

## Reset copies in the upgrade image

`sh flow/synth.sh upgrade build/upgrade` on commit f92a10d (40,615 LUT4, 40,500 TRELLIS_FF, 115 DP16KD), then `python3 flow/reset_copies.py --image upgrade build/upgrade/linecard.json tests/cases/reset_copies/linecard.txt`:

```
    2 flops, expected     2  ok     rtl/retx/retx_link.v:107 pointer_rst
    2 flops, expected     2  ok     rtl/retx/retx_link.v:111 window_rst
    2 flops, expected     2  ok     rtl/retx/retx_link.v:115 request_rst
    2 flops, expected     2  ok     rtl/retx/retx_link.v:119 memory_rst
    2 flops, expected     2  ok     rtl/retx/retx_link.v:123 count_rst
reset_copies: all 24 blocks hold one flop per instance and bit
```

The same check fails when the copies are not kept. link_core with RETRANSMIT = 1 was synthesized with the out-of-context script's yosys commands from a copy of commit f92a10d's rtl/ whose retx_link.v had its keep attributes removed, and checked against one flop per copy:

```
    1 flops, expected     1  ok     rtl/retx/retx_link.v:107 pointer_rst
    0 flops, expected     1  WRONG  rtl/retx/retx_link.v:111 window_rst
    0 flops, expected     1  WRONG  rtl/retx/retx_link.v:115 request_rst
    0 flops, expected     1  WRONG  rtl/retx/retx_link.v:119 memory_rst
    0 flops, expected     1  WRONG  rtl/retx/retx_link.v:123 count_rst
reset_copies: 4 of 5 blocks do not hold one flop per instance and bit
```

yosys merged the five copies into one, as it did with the port copies before run 14. The same rules pass on the netlist of the after run with the attributes in place.

## Simulation

The upgrade testbench was built from commit f92a10d (`make -f tb/tb.mk tb-build TB_IMAGE=upgrade`) and run with tb/run_tests.py one or two tests at a time.

| Set | Result |
|---|---|
| tests/cases/tb/upgrade_ci.txt | 15 of 16 pass; test_rt_backlog_short_frames fails as listed, with 1,367 idle words as on commit 692ceea |
| the same set with TB_REPLAY_WORDS=1536 (`make -f tb/tb.mk tb-upgrade-ci TB_REPLAY_WORDS=1536`) | 15 of 16 pass, the same listed miss with the same figure |
| tests of upgrade_full.txt outside the CI set | 10 of the 43 ran, all pass: test_rt_failover_clock, test_rt_window_fill, test_rt_fallback_load, test_rt_reset_core, test_rt_ack_replay, test_rt_stale_ack_far, test_rt_reset_txa, test_rt_reset_txb, test_rt_reset_rxa, test_rt_reset_rxb. The other 33 were not run: on a machine loaded about 30 deep the tests ran at a tenth of their usual speed (test_rt_reset_core 1,230 s of wall time for the same 1,381.8 us as in tb/reruns.rst) |

Each split is checked against the unsplit logic inside retx_link in every one of these tests (SPLIT CHECKS, a simulation check that stops the test with an error). Two planted copies showed that the check fires. Each was built from a copy of the tree with one line changed and run on one test:

- the window compare written as ack_offset < ack_span: test_rt_basic stops at 92.7 us with `ack 0 started a restart that the unsplit check did not`;
- the shipping format's release one word short: test_rt_fallback_load stops at 293.8 us with `used count 33, the unsplit count 32 with 0 words still to leave`.

The first version of the change took the five copies from the link core's replay_rst, one cycle behind the rest of the link core. test_rt_tap_check and test_rt_basic then failed at 7.213 us on the testbench's rule that the link core offers a word whenever the lanes take one (`plane A: tx_valid low while tx_ready is high`): the TX CDC FIFO took words a cycle before the replay unit left reset. The copies now load core_rst, as every other copy does, and both tests pass.

## Not run

No whole-device route was made, so whether each copy is placed beside its sub-block, and the routed figures of the three named paths, are not known. The shipping image was not synthesized again; its netlist does not hold retx_link, and the reset copy rules that name the upgrade image are skipped for it. The Murphi replay pipeline model was not run again: it takes an ack as a free input in any cycle, and the split changes only the cycle in which an ack acts.

Also not run: `make mutants-retx` (planted rows 3 and 15 were only checked to match exactly one line of the new retx_link.v), `make test` as a whole, the four-state run and the netlist smoke test of the upgrade image, and the 1536-word window out of context.
