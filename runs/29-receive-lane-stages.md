# Run 29: receive lane stages and the word-lock time-out

Whole-device routes left rxa_clk and rxb_clk at 125 to 148 MHz while the receive lanes reach 201 to 218 MHz out of context. The worst device paths ran between a lane at its pin and the link's shared logic: the training controller's delay count to a lane's phase flop (7.40 ns, 6.05 ns of it routing, run 25) and the word path's grant to the lanes (6.84 ns). Commit e113b7c moves every signal between a lane and the shared logic through two register stages owned by the lane (doc/design.rst, Lane stages). The grant no longer goes back to the lanes: the arbiter keeps a pending bit per lane, set by the staged load pulse and cleared by the grant. The same commit caps every hunt position and relock tap at the word-lock budget of 300 words (HUNT_WORDS, 511 before), and commit fa21bec raises the CHANNEL_LIMIT reset value from 320 to 704 pages for the longer outage figure that follows (doc/spec.rst, Relock and deskew and Channel queues).

We took S from the placements of run 28 (commit 7208693, shipping seeds 1, 3 and 4, upgrade seeds 1 to 4). Every lane's pin lies more than 30 tiles from the word pipeline or the controller in at least one placement (34 to 59 tiles at worst), so every lane has S = 2.

## Simulation

On commit fa21bec (RTL of this record):

| Set | Command | Result |
|---|---|---|
| shipping CI, 39 tests and the four-state run | `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/ci.txt --logs build/tb/logs --jobs 2` | 40 passed, 0 failed |
| upgrade CI, 13 tests | the same on build/tb_upgrade/obj/tb_top with tests/cases/tb/upgrade_ci.txt | 13 passed, 0 failed |
| lint | `make lint` | clean, all three images |
| crossings | `make crossings` | doc/crossings.rst unchanged, 97 instances |

test_lane_reentry still sees lane 7 of plane A one cycle ahead of the other seven (1,075 times) and a shortest re-entry of 10 cycles, so the write-back spacing check (lane_hazard) ran on the finding's case with the stages in place.

The two new simulation checks were shown to fail on bad input with scratch Icarus benches of rx_word_path and rx_eye_train alone, which are not committed. A load pulse on lane 0 in the cycle after its last one gave

```
ERROR: rtl/lane/rx_word_path.v:582: rx_word_path overrun_tb.dut: word overrun on lanes 00000001
```

and reads of lane 2 9 and then 7 cycles apart gave one error, on the second:

```
ERROR: rtl/lane/rx_eye_train.v:518: rx_eye_train busy_tb.dut: lane 2 read again 7 cycles after its last read, inside the busy loop of 9
```

## Out of context

`SEED=n sh flow/ooc/ooc_lane_rx.sh`, seeds 1 and 2 side by side on one core each, on commit 56253d4. The before column is try b of run 22 (commit 6fe2e0e), whose lane RTL is that of main.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk after (MHz) |
|---|---|---|---|
| 1 | 204.5 | 190.6 | 195.9 |
| 2 | 205.0 | 183.8 | 189.4 |

| Resource (nextpnr, per link) | 6fe2e0e | 56253d4 |
|---|---|---|
| LUT4 | 4,703 | 4,620 |
| Flip-flops | 3,524 | 4,040 |

The lane unit got slower out of context, by 14 and 21 MHz. Neither worst path is a stage:

```
seed 1  5.25 ns  regs.write_value -> regs.sum_upper_full, forward stage and the carry chain, 2.89 ns routing
seed 2  5.44 ns  train.t3_state -> train.t4_state, the training controller's next state, 4.02 ns routing
```

They are the counter forward stage of run 22 and the controller's next-state decision, both inside the shared logic, with more routing than before. An out-of-context run has no pins, so the stages shorten no path there, and the 516 flip-flops they add spread the shared logic. Whether the stages pay in the device is decided only by a whole-device route, which was not run.

## Not run

The whole-device place and route of either image, the planted-bug check (`make mutants`), `make test` as a whole, the full upgrade set, out-of-context seeds 3 and 4, and `make regaccess-check` (no register latency moved). The tests of finding 16 (a relock that locks only at the farthest near tap, a training with three closed hunt positions) are not part of this run. The testbench's own recovery limits (RELOCK_US 76.4 and TRAIN_RELOCK_US 131.0 in tb/tests/lanes.svh) still hold the old figures.
