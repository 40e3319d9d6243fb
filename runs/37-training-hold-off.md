# Run 37: training controller hold-off

Runs 33 and 34 left the receive lane clocks limited by the training controller's stage 3 decision (t3_in to t4_state, 7 to 9 LUT levels, 7.28 to 8.70 ns) and by the word path's lane number reaching the state read (read_lane to t2_state, 22 rows, 7.20 ns). The decision could not take another cycle, because the busy loop of 5 + 2S cycles had to fit inside the 9-cycle re-read of a lane.

Commits b0e2bad and 86d0b8b give each lane a hold-off counter in the controller instead. A command to a lane loads the lane's counter with 2 + 2S as it leaves, and a word of the lane whose counter still runs at the state read is passed over (doc/spec.rst, Lane stages). The lane number, the head bits and the staged busy and lock flags are registered on the controller's side before the state read. The decision now takes two stages: stage 3 turns each branch into an action term and registers a select per field and the commands, and stage 4 builds each field as an AND-OR of its selects. The state is written back four cycles after its read. S may be 1 to 3 per lane and stays 2. The loop is 11 cycles at S = 2 and 13 at S = 3, so a command costs at most one word more than its busy time.

The specification's recount puts the longest training at 2,173 words (242.7 us, 27 words more than before) and the longest recovery with its replay at 249.5 us. One port's 69-byte frames then need 701 pages over that outage, so CHANNEL_LIMIT's reset value of 704 pages stands.

## Simulation

All figures on the RTL of commit 86d0b8b (the testbench of commit 703bd1b), each test once with its CI seed, `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list <list> --logs build/tb/logs --jobs 2` with a list of the lane tests of tests/cases/tb/ci.txt, and the same with `--jobs 1` on build/tb_upgrade/obj/tb_top. The shipping set also ran once on commit b94e58d, before the stage-2 multiplexers moved, with the same figures to the last digit.

| Test | Figure | Limit of the test | Against 256 us |
|---|---|---|---|
| test_relock_near_tap | relock at the fourth near tap 171.5 us, no failover | 216.5 us | 84.5 us under |
| test_training_closed_hunt | training with three closed hunt positions 167.1 us (152.8 us on commit 31615d2), no failover | 213.0 us | 88.9 us under |
| test_relock_error_burst | relock 38.4 us (all lanes) and 29.1 us (lane 5); training on command 82.4 us, ends spread 14.8 us | 76.4, 131.0, 35.8 us | |
| test_relock_clock_stop | relock after a 2 us stop 27.7 us; training after the clock's return 75.3 us | 76.4, 131.0 us | |
| test_lane_word_slip | relock 32.6 and 34.6 us | 76.4 us | |
| test_rx_reset_stale | relock after a rxa reset 75.3 and 74.1 us, rxb 70.6 us | 131.0 us | |
| test_reset_rxa, test_reset_rxb | relock after the reset 68.4 and 82.6 us | 131.0 us | |
| test_lane_reentry | shortest re-entry 10 cycles, both rx_eye_train checks silent | 10 cycles | |
| test_xoff_clock_stop | 69 words after the stop | 135 words | |
| test_lane_loss, test_clock_loss, test_lane_counters_clock_stop, test_access_lane_clock_stop, test_errors, test_smoke | pass | | |
| test_rt_lane_errors (upgrade) | mean recovery 3.99 and 4.22 us, longest 6.03 and 12.29 us | 6.78, 14.2 us | |
| test_rt_xoff_clock_stop (upgrade) | 74 words after the stop | 135 words | |
| test_rt_relock_capability (upgrade, not in the CI set) | pass | | |

All 16 shipping tests and the 3 upgrade tests passed. The closed-hunt training is 14.3 us longer than on commit 31615d2, exactly one meta-frame (128 words): the words that the hold-off passes over moved the lock past a sync word. No other figure of these tests was compared with the RTL before the change.

The controller's own bench, `make -C tb/unit train train-broken`, passed on commit 86d0b8b: every lane trained from reset, after a lock loss and after a retrain, 98 words passed over, a shortest re-read of 9 cycles and no error. The copy with the write-back 10 cycles after the read stopped on `lane 1 read again before its last state was written back`, and the copy with every hold-off a cycle short on `lane 3 judged a word that entered 4 cycles after a command, inside the loop of 5`. The bench's cycle counts were the same on commits b0e2bad and 86d0b8b.

## Out of context

The lane unit, `SEED=n nice -n 19 sh flow/ooc/ooc_lane_rx.sh`, seeds 1 and 2 one after the other, on commit 703bd1b (before) and 86d0b8b (after). rx_clk is asked at 217.4 MHz.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk before, after (MHz) |
|---|---|---|---|
| 1 | 202.3 | 180.5 | 184.5, 184.5 |
| 2 | 161.8 | 204.0 | 183.1, 177.5 |

| Resource (nextpnr, per link) | 703bd1b | 86d0b8b |
|---|---|---|
| LUT4 | 5,789 | 5,772 |
| Flip-flops | 4,788 | 5,082 |

The controller is in none of the four worst paths, which lie in the counter pipeline and the word path:

```
before seed 1  4.94 ns  regs.take_read -> regs.sum_upper_full, the counter sum's carry chain, 2.58 ns routing
before seed 2  6.18 ns  word_path.state_valid -> word_path.s2_clear, 5 logic cells, 4.89 ns routing
after seed 1   5.54 ns  regs.sum_value -> regs.sum_upper_full, the counter sum's carry chain, 3.18 ns routing
after seed 2   4.90 ns  word_path.s5_state -> word_path.lane_state, the state RAM write, 3.59 ns routing
```

The unit figures move by 20 to 40 MHz between seeds on logic the change does not touch, so they say little about the controller. The controller was therefore also placed and routed alone at a 300 MHz request, with `yosys -p "read_verilog -DSYNTHESIS rtl/lane/rx_eye_train.v; synth_ecp5 -top rx_eye_train; write_json train.json"` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json train.json --placer static --seed 1 --timing-allow-fail`. That script is not committed. LUT levels below count each LUT4, PFUMX, L6MUX21 and carry cell on the deepest path into a register group of the synthesized netlist.

| rx_eye_train alone, seed 1 | 703bd1b | b94e58d | 86d0b8b |
|---|---|---|---|
| Fmax | 218.7 MHz | 232.7 MHz | 265.0 MHz |
| Worst path | t2_state -> t3_tap_centre, 4.57 ns, 2.99 routing | t2_state -> t3_near_tap, 4.30 ns, 2.71 routing | cleared -> holdoff (retrain into the counters), 3.77 ns, 2.55 routing, 3 LUTs |
| Deepest decision into the state | 6 (t4_state) | 5 (t4_rem_keep), 3 (t5_state) | 5 (t4_state_write), 3 (t5_state) |
| Deepest stage 2 | 7 (t3_tap_centre) | 6 | 5 (carry chains of t3_near_up, t3_distance, t3_pick_right) |
| LUT4, flip-flops | 505, 493 | | 495, 800 |

The decision that routed runs 33 and 34 named now spans two registers, and neither half is the worst path of the controller alone. Whether the receive lane clocks gain in the device is decided only by whole-device routes, which this run did not make.

## Not run

- Whole-device place and route of either image, so the effect on rxa_clk and rxb_clk is not known.
- `make test` as a whole, the rest of the CI sets, the full upgrade set and `make mutants`. `make lint` and `make crossings` (101 instances, doc/crossings.rst unchanged) passed on commit 86d0b8b.
- A formal equivalence check of the split decision against the single-stage one. Equality is shown only by the simulations above.
- The finding-19 top-level test (lanes re-read at the shortest spacing during a sweep and a hunt), which is written separately.
- The late write-back copy in the full testbench (test_lane_reentry on a copy of commit 86d0b8b made with tb/unit/eye_train_copy.py). Its Verilator build was stopped unfinished on the loaded machine, so the re-read check was seen to stop only in the unit bench.
