# Run 47: RX CDC full flag and lane stages on the routes of run 44

The eight whole-device routes of run 44 (commit 2d1df61, both images, seeds 1 to 4) left two rxa_clk paths in the receive lanes that the lane register block does not own:

```
rxa_clk upg 1  142.3 MHz  7.03 ns  5.28 routing  11 levels  rx_lanes_a.cdc.wr_ptr (4,56) -> rx_lanes_a.cdc.fill_from_registers.used_full (3,63)
rxa_clk upg 3  146.2 MHz  6.84 ns  6.07 routing   2 levels  rx_lanes_a.lanes[7].lane.gearbox.window_offset (22,7) -> rx_lanes_a.lanes[7].lane.out_stages[1].stage (3,11)
```

## RX CDC full flag

The previous change registered the full flag from the two parallel subtractions (fill with and without a write). Its input therefore still ran through a 10-bit carry chain (five CCU2C cells), the 9-input AND of the DEPTH − 1 decode and the select. In the routed path the carry chain's last output took 2.69 ns to reach the first LUT of the decode.

The flag is now decoded from the registered fill, wr_used, with no carry. It is the same function of the value that the old register was loaded with in the same edge, so it has the same value in every cycle and no staleness is added. wr_used keeps the carry chain and one select. abc first chained the decode into four LUTs in a row (commit 138ee7f), so two partial ANDs (bits 3 to 0 and 7 to 4) are kept nets (commit a35bfcd). The readers are unchanged: the write gate still refuses a word at a fill of 511, and the overflow flag of link_rx_lanes fires in the same cycles (doc/design.rst, Receive lanes).

`python3 flow/logic_depth.py link_rx_lanes.json --from A --to B` on the seed 1 out-of-context netlists (a carry cell counts once):

| Path | 2d1df61 | 138ee7f | a35bfcd |
|---|---|---|---|
| wr_ptr or rd_ptr_at_wr to the full flag register | 8 | no register | no register |
| wr_ptr or rd_ptr_at_wr to wr_used (cdc_fill) | 6 | 6 | 6 |
| full flag register round its loop | 3 | | |
| wr_used round its loop through the full decode | no loop | 5 | 3 |
| full flag or wr_used to the pointer enables (wr_accept) | 1 | 4 | 2 |
| wr_used to cdc_overflow in link_rx_lanes | 6 | 6 | 6 |

wr_accept is now two LUTs from a flop where it was one. It drives the enables of wr_ptr, wr_gray and wr_ptr_ahead, the selects of wr_used and the write enable of the FIFO's EBRs. The compare `cdc_fill >= 511` in link_rx_lanes still goes through a carry chain (6 levels). That file was not changed here.

| Check | Commit | Result |
|---|---|---|
| make -C tb/unit fifo | a35bfcd | PASS: 60,028 words, widest fill 511, 46,177 write cycles with the fills one apart, 72,725 full cycles, the same figures as on 2d1df61 |
| make -C tb/unit fifo-broken | a35bfcd | both copies FAIL: blocks (686,714 errors), full (112,210 errors, the flag raised only at a fill of 512: "two-step full flag does not follow its fill") |
| make lint | a35bfcd | passes |

The sixteen lane tests of the shipping CI set (run 37's list) ran on commit cf56ac6 with their CI seeds, `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list <the sixteen tests and seeds of tests/cases/tb/ci.txt> --logs build/tb/lane_logs --jobs 2`, 25 min 35 s of wall time: 16 passed, 0 failed. Every measurement, drop counter line and result line is the same as in the integration's own CI logs of those tests, which ran the RTL of commit 2d1df61 with a later testbench (commit 1126088, whose RTL is that of 2d1df61). Among them are test_relock_near_tap 171.519 us, test_training_closed_hunt 152.802 us, test_lane_reentry 10 cycles and test_xoff_clock_stop 80 words against a limit of 168 (run 43 gives 68 words against 135, measured before the integration).

## Lane stages

flow/lane_stage_distance.py now also prints the widest span from a lane's word offset flops to the flops of its first outward stage. We ran it on the eight placements of commit 2d1df61 (S = 1 on plane A, 2 on plane B) and on the eight of run 40 (S = 2 on every lane).

| Lanes | Pin to pair | Pin to controller | Offset to first stage, 2d1df61 | Offset to first stage, run 40 | S |
|---|---|---|---|---|---|
| plane A, 0 to 7 | 20 to 41 | 41 to 50 | 28 to 40 | 34 to 53 | 1 |
| plane B, 0 to 6 | 48 to 53 | 78 to 87 | 29 to 43 | 31 to 48 | 2 |
| plane B, 7 | 26 | 51 | 36 | 45 | 1, kept at the link's 2 |

The pin columns are the worst of all sixteen placements. The pin rule of doc/design.rst still gives S = 1 on plane A (50 of 66 tiles) and S = 2 on plane B (87 of 88 tiles, lane 0 on upgrade seed 3, against 81 in run 40). LANE_STAGES stays 16'h5555 on plane A and 16'hAAAA on plane B, and LANE_UNITS in the Makefile stays as it was.

The upgrade seed 3 path does not depend on S. On upgrade seed 3 lane 7's shift and window registers and its first stage are placed along the pin (columns 2 to 22, median 3), and the offset with the gearbox's control 15 to 20 columns in. The offset's two flops select all 67 bits of the word ahead of the first stage, whatever S is, and the span was wider with two stages in run 40. The same path was the worst rxa_clk path of upgrade seed 3 in run 33, with S = 2 on every lane (lane 7, (18,23) to (2,20), 130.5 MHz, 6.78 ns of routing). A second stage on plane A would add a lane cycle each way and leave the path in place.

The path needs copies of the offset, one per group of word bits beside its multiplexers, each loaded on the take in the same cycle as window_offset. rx_gearbox holds the next offset in its `offset` register but does not present it, and lane_rx cannot rebuild it. A copy loaded a cycle late would need the word, its pulse and the lane state delayed by a cycle too, which lengthens the training loop past the hold-off that rx_eye_train derives from LANE_STAGES. Neither change was made, so the path stays.

`make -j2 lane-stages` on commit 8810be3 (RTL of cf56ac6) synthesized both images and passed: 83 own stage flops on every plane A lane, 166 on every plane B lane and 31 own copy flops in each controller, with the two-lane case passing with its keeps and failing without them (36 shared bits). It took 13 min 36 s. Against the integration's netlists of commit 2d1df61:

| Cells | shipping 2d1df61 | shipping 8810be3 | upgrade 2d1df61 | upgrade 8810be3 |
|---|---|---|---|---|
| LUT4 | 36,465 | 36,482 | 41,439 | 41,392 |
| TRELLIS_FF | 37,179 | 37,177 | 41,727 | 41,725 |

The two flops fewer in each image are the full flag registers that the decode replaced, one per link. The LUT counts move by 17 and −47 cells.

## Out of context

Command: `SEED=n sh flow/ooc/ooc_lane_rx.sh` under `nice -n 19`, two runs at a time, each on a clean `git archive` export of the commit named, with other jobs on the machine. rx_clk is asked at 217.4 MHz. Wall time is that of the whole script (synthesis, placement, routing).

| Commit | Seed | rx_clk MHz | core_clk MHz | LUT4 | FF | Worst rx_clk path | ns | Routing ns | Wall time |
|---|---|---|---|---|---|---|---|---|---|
| 2d1df61 (before) | 1 | 201.6 | 174.7 | 5,975 | 5,516 | deskew.write_ptr[0] to deskew.overflow | 4.96 | 3.67 | 1 min 54 s |
| 2d1df61 (before) | 2 | 201.8 | 179.5 | 5,975 | 5,516 | regs.decoded_lane to regs.selected_data | 4.96 | 3.66 | 2 min 2 s |
| 138ee7f | 1 | 203.5 | 163.8 | 5,952 | 5,515 | word_path.state_valid to word_path.s2_clear | 4.91 | 3.62 | 2 min 8 s |
| 138ee7f | 2 | 183.5 | 178.9 | 5,952 | 5,515 | regs.take_landed to regs.sum_upper_full | 5.45 | 3.09 | 1 min 46 s |
| a35bfcd (after) | 1 | 193.5 | 175.4 | 5,970 | 5,515 | deskew.write_ptr[0] to deskew.overflow | 5.17 | 3.86 | 2 min 21 s |
| a35bfcd (after) | 2 | 188.9 | 182.0 | 5,970 | 5,515 | regs.decoded_lane to regs.selected_data | 5.30 | 4.00 | 2 min 17 s |

No FIFO path is the worst rx_clk path in any of these runs, before or after. The spread between them comes from the deskew and register block paths, which this change does not touch, so it is placement. The unit is tied to its pins, and these runs leave its I/O cells free, so they do not stand for the device. Only whole-device routes show whether the full flag path leaves the worst list.

## Not run

- Whole-device place and route of these commits.
- The other synthesized-image checks (`make reset-copies`, `make crossings`). The FIFO's two kept nets are plain wires, not flops, and no crossing was added or removed.
- The rest of the shipping CI set, the upgrade CI set and `make test` as a whole.
