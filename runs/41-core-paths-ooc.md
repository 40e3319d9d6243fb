# Run 41: core_clk and transmit lane paths of run 40, out of context

Run 40 (netlists of commit 542e28a) left core_clk at 82.7 to 89.0 MHz on four runs and the transmit lane clocks at 129.7 to 145.5 MHz on two. We read each worst path in the run's report.json and placement.csv and in the unit's synthesized netlist, and changed the cause. No full-device route was made for this record; run 44 routes these changes. The figures below are out of context and logic depth only, so they say nothing yet about the device.

## Causes and changes

- took_late to walker.chain_count (upgrade seeds 2 and 3, 6 LUT levels, 11.24 to 11.99 ns, 9.76 to 10.50 ns of it routing). took_late drove 67 loads over the whole queue: the page decision, the offers beside the write arbiter, the refresh paths, the 32 channel flags, the counts, the pool count and, merged by yosys, the free list's own registered take. Its first hop to the page decision took 3.25 ns. The decision, the offers, the refresh paths and the flags now read kept copies (took_decide, took_offer, took_refresh, took_flags), took_late keeps the counts and the pool in a kept block, and the free list keeps its take apart.
- walker.chain_count to inputs[2].stage.spare_data (shipping seed 1, 4 levels, 12.09 ns, 10.96 ns routing, from 49,75 to 61,12). The walker's room went combinationally through the arbiter's pick into every input slice's ready. The room is now a register, taken from the count of the cycle before with one entry more. It never admits a word that the old room refused and holds the inputs back only while two chains wait, which a drop burst needs. A check in queue_walker stops on a room given with more than two chains queued and on a chain queue overflow.
- buffer.out_group to reader[0].engine.bq_data (shipping seed 3, 3 levels, 11.24 ns, 7.87 ns of routing on the first hop from 58,76 to 69,66). The one-hot group select was one register for both readers, with 134 loads per bit. Each reader now has a kept copy and its own select, with no added cycle. queue_reader is unchanged: each reader takes its own pair through its data_pair port.
- tx_lanes_a.lanes[0].transmitter.chunk_index to chunk (upgrade seed 4, 3 levels, 7.51 ns, 6.57 ns routing, 6 rows). Each lane chose its byte with an 8-way select on its chunk index. The payload now moves up a byte at every take and restarts at a load, so the chunk register loads the top byte from a flop. The chunk index is read only by a simulation assertion that compares every chunk with the byte it selects.
- tx_lanes_a.builder.s9_lane to s10_sum_positive (shipping seed 3, 145.5 MHz, 7 cells, 5.20 ns routing). The path is the running disparity's LUT RAM read, its written-flag select and the zero and sign compares in one cycle, not the ones count of stages 7 to 9. The read now happens in stage 9 into s9_sum, and stage 10 compares the register. The write-back stays in stage 11, two cycles after the read, inside the 12-cycle reissue spacing that the existing assertion checks.
- mgmt.bridges[8].bridge.settling to rdata_load (upgrade seed 4, 7.71 ns, 5.88 ns of routing after one LUT, 17 rows). The response load copies sit with the response register towards the mgmt side, and each was formed from settling[0] and rst_sync in one LUT at the domain side. Each byte now has two kept copies: load_ahead takes the reset-gated collect, as settling[0] does, and rdata_load copies it with no logic. A domain reset in the cycle before the acknowledge now loads the word one cycle after the acknowledge, with the access marked dropped, which every reader ignores.

## Out of context

Before is the RTL of commit 7426535 (from `git archive`). After is the changed RTL: the lane and bridge files as at commit f7fa65b, the queue as at commit c2bce7e. Commands, each with `nice -n 19`:

- `UNITS=chan_queue SEEDS="1 2" JOBS=2 bash flow/ooc/ooc_queue.sh` (heap placer, clk against 120 MHz)
- `SEEDS="1 2" sh flow/ooc/ooc_lane_tx.sh` (static placer, tx_clk against 200 MHz, core_clk against 120 MHz, RETRANSMIT = 1)
- `sh flow/ooc/ooc_mgmt.sh` (seed 1, static placer). It did not run before this change, because its file list missed lane_copy.v. The before run used the fixed script on the old RTL.

| Unit | Clock (aim MHz) | Seed | Before MHz | After MHz | Before worst path | After worst path |
|---|---|---|---|---|---|---|
| chan_queue | clk (120) | 1 | 127.55 | 131.44 | took_chan to pages_taken, 7.84 ns, 11 cells | take_chan to link_whole, 7.61 ns, 8 cells |
| chan_queue | clk (120) | 2 | 126.26 | 121.58 | discard_mark to discard_offer, 7.92 ns, 8 cells | free_late_chan to pages_freed, 8.23 ns, 17 cells |

The after rows are the queue RTL of commit c2bce7e. An earlier after run on commit 007ace4, before the free list's take was kept apart, gave 120.37 and 124.50 MHz (w_port to ctx_open, take_chan to link_one). chan_queue grows from 7,898 to 8,443 TRELLIS_COMB and from 3,410 to 3,421 TRELLIS_FF. The queue keeps its 120 MHz aim on both seeds. Its worst paths after the change are in the link stage and the freed-page count, which the change does not touch, so the spread between the seeds is placement; none of the named paths is worst in any run.

| Unit | Clock (aim MHz) | Seed | Before MHz | After MHz | Before worst path | After worst path |
|---|---|---|---|---|---|---|
| link_tx_lanes | tx_clk (200) | 1 | 220.8 | 205.0 | builder.s8_quarter to s9_ones, 4.53 ns | cdc.rd_ptr to cdc.block_ram.blocks[2], 4.88 ns |
| link_tx_lanes | tx_clk (200) | 2 | 221.2 | 217.7 | builder.s8_quarter to s9_ones, 4.52 ns | builder.s8_quarter to s9_ones, 4.59 ns |
| link_tx_lanes | core_clk (120) | 1 | 204.8 | 208.7 | fill_limit to cdc.wr_used | cdc.wr_used to cdc.wr_used |
| link_tx_lanes | core_clk (120) | 2 | 200.8 | 207.8 | cdc.wr_used to cdc.wr_used | fill_limit to cdc.wr_used |
| mgmt_top | dom_clk[7] txa (200) | 1 | 273.8 | 306.5 | bridges[7] rst_sync to captured_rdata | bridges[7] waiting to reg_wdata |
| mgmt_top | dom_clk[8] txb (200) | 1 | 274.3 | 277.2 | bridges[8] settled to reg_wdata | bridges[8] rst_sync to captured_rdata |
| mgmt_top | dom_clk[1] core (120) | 1 | 292.6 | 269.3 | bridges[1] rst_sync to dom_hit | bridges[1] rst_sync to captured_rdata |
| mgmt_top | mgmt_clk (67) | 1 | 129.9 | 135.4 | copy.copy_b to hub.done_rdata | copy.copy_b to hub.done_rdata |

link_tx_lanes grows from 2,299 to 2,406 TRELLIS_COMB and falls from 3,528 to 3,494 TRELLIS_FF (the 64-bit shifting payload against the 8-way select, less the chunk index copies). mgmt_top grows from 3,338 to 3,372 TRELLIS_COMB and from 3,068 to 3,108 TRELLIS_FF (the 40 load_ahead flops).

The units are placed compactly out of context, so none of the named paths is the worst one there, and the distances of run 40 (6 to 63 rows) do not appear. The lane unit's tx_clk falls on seed 1 to a path that this change does not touch (the CDC FIFO's read pointer into its EBR), and stays above 200 MHz.

## Depth of the named paths

`python3 flow/logic_depth.py NETLIST --from A --to B` on each run's synthesized unit netlist (a carry cell counts one level).

| Path | Before | After |
|---|---|---|
| took_late to walker.chain_count | 6, took_late with 67 loads | 5 from took_decide; no path from took_late, which keeps the counts and the pool; 7 from the free list's own take |
| walker.chain_count to inputs[2].stage.spare_data | 4 | 3 from the registered room; chain_count's deepest path now ends in the walker's own state (5) |
| buffer.out_group to bq_data | 4, one copy, 134 loads per bit | 4, one copy per reader, 134 loads per bit each |
| lanes[0].transmitter.chunk_index to chunk | 3 | no path; remaining to chunk 0, holding to remaining 1 |
| builder.s9_lane to s10_sum_nonzero and s10_sum_positive | 6 | s8_lane to s9_sum 3, s9_sum to s10_sum_positive 3 |
| bridges[8].bridge.settling and rst_sync to rdata_load | 1 | collect to load_ahead 1, load_ahead to rdata_load 0 |

The queue figures come from the after netlist of commit c2bce7e. The depth of the took_late and out_group paths does not change by design: the copies shorten the first hop and its fan-out, which only a route of the device shows. Most of the queue's 545 added TRELLIS_COMB are the second reader's select (134 loads per group bit).

## Checks

- The top-level CI sets on the RTL of commit 007ace4 (tb/run_tests.py --jobs 2 with tests/cases/tb/ci.txt and the four-state run, then tests/cases/tb/upgrade_ci.txt): 58 pass and 4 fail, the four listed misses of tests/known_misses.txt, with the same figures as listed (103 and 1,359 idle control words, 820 idle words, 1,043 words over the skid test's FIFO), and flow/check_misses.py passes on the joined output. Commit c2bce7e adds only a keep attribute, which simulation does not see.
- make lint passes on all three image configurations.
- make -C tb/unit regaccess passes at lane latency 1 and 4 with the bridge change.
- `make -C formal/bridge check` (the bridge proofs at latency 1 to 5, the cover task and the two planted faults, part of make regaccess-check) passes with the bridge change.
- The new copies were checked with flow/reset_copies.py on the unit netlists: the five took_late blocks and the free list's take one flop each and the ten out_group flops in chan_queue (commit c2bce7e), and 40 load_ahead and 40 rdata_load flops in mgmt_top. make reset-copies on both synthesized images was not run for this draft.
- Each new simulation check was seen to fail on a broken copy, in small Icarus benches kept outside the repository: a walker that gives room from a count of two in the cycle before (room check), and from three with the room check removed (overflow check), a lane whose payload moves four bits per take (chunk check), a buffer whose second reader loads its select a cycle early (select copy check), and a queue whose offer copy skips the first page of a packet (took_late copy check). The bridge's check stopped in tb/unit/reg_access_tb.sv at lane latency 1 on a copy whose rdata_load loads from settling[1], a cycle late.

## Not done

- No whole-device route was made, so none of the six paths is shown closed in the device. That needs the next route of both images.
- The word builder's ones count (s8_quarter to s9_ones, 4.52 to 4.59 ns out of context) is the unit's worst tx_clk path out of context and was left as it is. Written as two pair sums, yosys maps it to the same compressor and carry chain (7 levels).
- In the bridge, rst_sync still gates the 32 captured_rdata flops through their enable, which is the worst txb_clk path of mgmt_top out of context after the change (3.61 ns).
