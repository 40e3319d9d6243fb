# Run 43: training controller copies, lane stages kept per lane, S per link

Run 40 left two rxb_clk paths that end in the training controller or in a lane's command stages:

```
rxb_clk upg 4  135.1 MHz  7.40 ns  6.36 routing  2 levels  rx_lanes_b.train.t1_lane (93,84) -> rx_lanes_b.train.t2_state (82,79)
rxb_clk upg 2  136.1 MHz  7.35 ns  6.00 routing  3 levels  rx_lanes_b.lanes[0].lane.command_stages[2].stage (90,72) -> rx_lanes_b.lanes[5].lane.phase (124,63)
```

The first is one 3-bit register driving the read address of the 88-bit state RAM (22 LUT RAM cells), the valid bits and the hold-off counters at once. The state RAM now reads and writes in four groups of 22 bits. Each group has kept copies of the read lane, the write-back lane and the write enable, and the flags and hold-off counters read a fifth copy. The copies load in the same cycles as the registers they replace, so no cycle moves.

The second path crosses from lane 0 to lane 5. The controller sends the delay count and direction to every lane on one bus, so each lane's stages of those six bits have the same input, and yosys merged them across the lanes with the same S (opt_merge). In each of run 40's two netlists, 168 command stage bits (6 bits, 7 lanes, 2 stages, 2 links) were driven by lane 0's flops. The outward stages (word, load, lock state, events, busy) were not merged. Only their five constant zero bits were not flops. Every stage now carries a keep, and the zero bits are added after the stages.

## Netlist check

flow/lane_stage_check.py finds, for every lane, the flop behind each bit of each command and outward stage, and for each controller the flops of its lane copies, and fails on a bit that shares its flop with another or comes from no flop. `make lane-stages` runs it on both images and on a small case of two lanes and a controller, with and without the keep attributes.

| Netlist | Result |
|---|---|
| run 40, shipping and upgrade (commit 542e28a) | fails: 168 shared command stage bits and 160 constant outward bits each |
| commit 4e5cf7d, shipping and upgrade | passes: 166 own stage flops per lane, 31 own copy flops per controller |
| two-lane case with keep | passes |
| two-lane case with the keeps removed | fails: 12 shared command stage bits, 24 shared controller copy bits |

Synthesis of both images on commit 4e5cf7d against run 40's netlists:

| Cells | shipping run 40 | shipping | upgrade run 40 | upgrade |
|---|---|---|---|---|
| LUT4 | 35,587 | 35,665 | 40,455 | 40,541 |
| TRELLIS_FF | 37,566 | 37,782 | 42,114 | 42,330 |
| TRELLIS_DPR16X4 | 832 | 836 | 832 | 836 |

The 216 added flops are the 168 unmerged stage bits and 48 controller copies. Each RAM group of 22 bits takes 6 cells of 4 bits, 2 more per link.

## Equal behaviour

`make -C tb/unit train train-broken` passes with the same figures as before the change: every lane trained 17,248 cycles after reset, 96 after lane 5's lock loss and 17,660 after the retrain, shortest re-read 9 cycles, 98 words passed over. The late and short copies still stop on their checks. `make -C tb/unit train-equiv` runs the controller of commit 7426535 beside the new one on the same inputs and compares every output in all 35,133 cycles of the bench, with no difference. A copy with group 3 written to the wrong lane differs in 8,307 cycles and is caught, although it passes the bench's own checks.

The sixteen lane tests of the shipping CI set (the list of run 37) ran on commit 4e5cf7d, one at a time with their CI seeds, `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list <the sixteen tests and their seeds from tests/cases/tb/ci.txt> --logs build/tb/lane_logs --jobs 1`. All sixteen pass, and every figure that run 37 gives is the same to its last digit except one word in test_xoff_clock_stop.

| Test | Commit 4e5cf7d | Run 37 (commit 86d0b8b) |
|---|---|---|
| test_relock_near_tap | 171.5 us | 171.5 us |
| test_training_closed_hunt | 167.1 us | 167.1 us |
| test_relock_error_burst | 38.4, 29.1, 82.4 us, spread 14.8 us | the same |
| test_relock_clock_stop | 27.7, 75.3 us | the same |
| test_lane_word_slip | 32.6, 34.6 us | the same |
| test_rx_reset_stale | 75.3, 74.1, 70.6 us | the same |
| test_reset_rxa, test_reset_rxb | 68.4, 82.6 us | the same |
| test_lane_reentry | shortest re-entry 10 cycles | 10 cycles |
| test_xoff_clock_stop | 68 words | 69 words |
| test_lane_loss, test_clock_loss, test_lane_counters_clock_stop, test_access_lane_clock_stop, test_errors, test_smoke | pass | pass |

test_xoff_clock_stop on a clean export of commit 7426535 also measures 68 words, so the one word comes from the commits between run 37 and that commit, not from this change.

## Stages per lane

flow/lane_stage_distance.py reads the eight placements of run 40 and prints, per lane, the worst distance from the lane's pin and from its gearbox to its word path pair and to the training controller (doc/design.rst, Receive lanes, has the rule and the table). Between the pin and a shared register a signal takes S + 2 hops of at most 22 tiles, and a link takes the largest S of its lanes.

| Lanes | Pin to pair | Pin to controller | S |
|---|---|---|---|
| plane A, 0 to 7 | 20 to 30 | 41 to 50 | 1 |
| plane B, 0 to 6 | 48 to 53 | 72 to 81 | 2 |
| plane B, 7 | 26 | 46 | 1, kept at the link's 2 |

So linecard_top sets LANE_STAGES to 16'h5555 on plane A and 16'hAAAA on plane B. The specification's arguments for S were rechecked: the hold-off, the training loop and the re-read spacing are per lane and hold at S = 1 (the loop is 9 cycles, no word passed over), deskew and the arrival order hold per link because every lane of a link has one S, and the one-way path keeps plane B's two stages. The rule rests on positions placed with two stages on plane A, and on the 22-tile hop of run 25.

The same sixteen tests ran on the change (`--binary build/s1/tb/obj/tb_top`), and all pass. The plane A training with three closed hunt positions is one meta-frame shorter, because at S = 1 no word is passed over, and two figures move by 20 ns. The rest are equal.

| Test | S = 2 on plane A | S = 1 on plane A |
|---|---|---|
| test_training_closed_hunt | 167.1 us | 152.8 us |
| test_relock_near_tap | 171.499 us | 171.519 us |
| test_relock_error_burst, training on command | 82.397 us | 82.377 us |
| test_relock_clock_stop, relock after 2 us | 27.742 us | 27.722 us |
| test_lane_word_slip, slip by -67 bits | 34.628 us | 34.608 us |
| test_lane_reentry | 10 cycles | 10 cycles |
| test_xoff_clock_stop | 68 words | 68 words |

Two upgrade lane tests ran on the change as well (`--binary build/s1/tb_upgrade/obj/tb_top`) and pass: test_rt_lane_errors with mean recoveries of 3.97 and 4.23 us and longest 6.03 and 12.39 us (run 37: 3.99, 4.22, 6.03, 12.29 us, on an older commit), and test_rt_xoff_clock_stop with 73 words after the stop (run 37: 74). Neither was run on the upgrade image without the change.

Both images were synthesized again with the change and `make lane-stages` passed with one stage expected on plane A (83 own stage flops per lane). Given two stages for plane A instead, the check fails on the 16 missing second stages. Plane A has 664 flops fewer (8 lanes of 83 bits): 41,666 TRELLIS_FF in the upgrade image and 37,118 in the shipping image.

## Out of context

`SEED=n nice -n 19 sh flow/ooc/ooc_lane_rx.sh`, seeds 1 and 2, on a clean export of commit 7426535 (before) and on commit c45c270 (after). The unit's LANE_STAGES default of two stages on every lane is unchanged, so this compares the controller copies and the kept stages only. rx_clk is asked at 217.4 MHz and missed on every run, as in runs 37 and 38.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk before, after (MHz) |
|---|---|---|---|
| 1 | 184.6 | 198.6 | 182.8, 187.8 |
| 2 | 183.7 | 187.1 | 166.4, 186.7 |

| Resource (nextpnr, per link) | 7426535 | c45c270 |
|---|---|---|
| LUT4 | 5,871 | 5,899 |
| Flip-flops | 5,363 | 5,476 |

The worst rx_clk path of each run is outside the controller and the stages:

```
before seed 1  5.42 ns  regs.sum_value -> regs.sum_upper_full, the counter sum's carry chain, 3.06 ns routing
before seed 2  5.44 ns  deskew.read_ptr -> deskew.overflow, 6 cells, 4.02 ns routing
after seed 1   5.04 ns  regs.write_value -> regs.sum_upper_full, the counter sum's carry chain, 2.68 ns routing
after seed 2   5.34 ns  regs.take_write -> regs.sum_upper_full, the counter sum's carry chain, 2.99 ns routing
```

In the unit's netlist each bit of the controller's single lane register drove 39 to 54 cell inputs and each write-back lane bit 26. Each read copy now drives 7 to 11 and each write copy 6 (10 for the copy that yosys shares with t5_lane, which also addresses the results RAM). The logic between the lane copies and t2_state stays 3 cells (the valid select into the flops' reset input, flow/logic_depth.py). The out-of-context unit places the lanes freely, so it cannot show the 11 to 34 columns of the device route, and a third above 150 MHz (200 MHz) is reached on neither seed, by 1.4 and 12.9 MHz, on the counter sum and the deskew read of units outside this change.

## Not run

- Whole-device place and route, so neither path is shown gone, and plane A's single stage has not been routed.
- The rest of the shipping CI set, the upgrade set and `make test` as a whole.
- The other lane tests on commit 7426535 itself (their figures are compared with run 37's).
- A recount of the deskew region for lanes of one link with different S.
- The out-of-context unit with plane A's single stage.
