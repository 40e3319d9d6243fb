# Run 38: receive word path splits, out of context

Runs 33 and 34 left three of the receive lane clock's worst device paths inside the link's shared word path: the lane select into the staged word copy (`word_path.select` to `s2_window`, 21 rows, 7.35 and 7.40 ns in run 34), the arbiter's search (`word_path.requested` to `above`, 8 LUT levels, 7.34 ns in run 33) and the RX CDC FIFO's read pointer conversion (`cdc.rd_gray_sync` to `rd_ptr_at_wr`, 8 LUT levels, 6.77 ns in run 33). This branch splits each of them without moving a grant or a word by a cycle (doc/design.rst, Receive lanes):

- The arbiter's search runs a cycle ahead on the next cycle's pending bits, once for every lane that may be the last grant, into one-hot registers. The grant only picks the entry of the last granted lane.
- Each lane pair has a select copy of its own and reads its two staged words into a window register. Stage 2 takes the OR of the four windows, so `s2_window` and the select over all eight lanes are gone.
- The RX CDC FIFO converts the synchronized read pointer in two registered steps (async_fifo parameter READ_POINTER_STEPS, set to 2 by link_rx_lanes only). Only the write side's fill lags a lane cycle more.

Two paths of those runs are not touched here: `word_path.read_lane` to `train.t2_state` belongs to the training controller's side, and lane 7's `window_offset` to `out_stages[1]` lies inside lane_rx. The ports that the training controller uses (read_valid, read_lane, read_head) keep their timing.

## Logic depth

The logic cells (LUT4, PFUMX, L6MUX21, CCU2C) on the longest chain between two groups of flops of a synthesized netlist were counted by a first version of flow/logic_depth.py, which took the two name patterns as positional arguments and did not follow LUT RAM reads; the script now in the repository counts the same cells and also passes through LUT RAM reads. The lane unit's figures are from the out-of-context netlists below (seed 1, commit 703bd1b before, the final commit of this branch after). The arbiter's figures are also given for rx_word_path synthesized alone with `synth_ecp5`, because abc fills any path that is shorter than the netlist's deepest one up to that depth when it saves area.

| Path | Before | After |
|---|---|---|
| pending bits to the grant's lane number, lane unit | 7 | search 5, grant 4 |
| pending bits to the grant's lane number, rx_word_path alone | 7 (6 to `above`) | search 5, grant 4 |
| lane select to the word register | 3 (`select` to `s2_window`) | 1 (pair `select` to pair `window`) |
| word register to stage 3 | 2 | 3 (the OR of four windows) |
| RX CDC read pointer, Gray to binary | 5 | 2 and 3 |
| head select to the controller's `t2_head` | 3 | 3 |

A first version of the FIFO split converted the upper five bits in the first step and the lower five in the second. abc built both halves as chains, one gate per bit, and the steps took 4 and 5 cells, no better than the one-step conversion. Registering each bit's parity inside blocks of three bits and adding the block parities in the second step leaves no bit more than four inputs in a step. The first arbiter version kept the search entries as 3-bit lane numbers and the last grant as a number; its 8-to-1 selection became a tree of PFUMX and L6MUX21 cells, 8 cells to the grant in rx_word_path alone. One-hot entries and a keep on the next pending bits brought both halves to 4 and 5.

## Out of context

`SEED=n sh flow/ooc/ooc_lane_rx.sh`, one seed at a time under `nice`, beside other jobs on the machine. The before column is a clean export of commit 703bd1b.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 202.3 | 200.1 | 184.5 | 184.9 |
| 2 | 161.8 | 181.3 | 183.1 | 180.2 |

| Resource (nextpnr, one link) | Before | After |
|---|---|---|
| LUT4 | 5,789 | 5,931 |
| Flip-flops | 4,788 | 5,069 |

The flip-flops grow by 281: four 67-bit pair windows against one, the 64-bit search register and the one-hot last grant, the head select copy and the FIFO's first step.

Worst rx_clk paths:

```
before seed 1  4.94 ns  regs.take_read -> regs.sum_upper_full, the counter sum's carry chain, 2.58 ns routing
before seed 2  6.18 ns  word_path.state_valid -> word_path.s2_clear, 5 logic steps, 4.89 ns routing, 15 rows
after seed 1   5.00 ns  regs.write_value -> regs.sum_upper_full, the counter sum's carry chain, 2.35 ns routing
after seed 2   5.52 ns  regs.write_value -> regs.sum_upper_full, the counter sum's carry chain, 2.86 ns routing
```

After the change no word path register ends a worst path on either seed. An out-of-context run has no pins, so the distance paths of the device do not appear in it, and seed 2's before run was limited by the state read (state_valid to s2_clear, 15 rows), which this change does not touch, so its gain comes from placement, not from the splits. Only a whole-device route decides whether these splits pay, and none was run.

## Simulation

Unit benches (make -C tb/unit word-path word-path-broken fifo fifo-broken, part of `make regaccess-check`), on the final commit:

| Bench | Result |
|---|---|
| word_path_tb, 60,000 cycles | PASS: 28,150 grants equal to the one-cycle search, 4,565 cycles with more than one load, longest wait 8 cycles from the pending bit, shortest return 9 cycles |
| word_path_tb on a copy whose search reads this cycle's pending bits | FAIL, `grant differs from the single-cycle round robin` at 73.0 ns |
| word_path_tb on a copy with one pair's select crossed | FAIL, `stage 2 word differs from the single select` at 87.0 ns |
| async_fifo_tb, 60,028 words | PASS: widest fill 511, 46,177 write cycles with the two fills one word apart |
| async_fifo_tb on a copy that keeps only the last block parity | FAIL, `two-step read pointer is not the one-step pointer a cycle late` at 147.0 ns |

The bench's shortest return of 9 cycles comes from the one-cycle search itself: a lane served last of eight comes back at once when the other lanes' next words are later than its own. That is inside the 5 + 2S = 9 cycles of the training busy loop and the write-back four cycles after a read.

Top-level tests, `python3 tb/run_tests.py --binary ... --list ... --only ...` under `nice -n 19`. The RTL of commit 8d6c39f carries the same grants, words and read pointers as the final one (the unit benches compare both versions with the same references), and the final commit changes no RTL line after commit 7ed9f4d but a comment.

| Set | RTL | Tests | Result |
|---|---|---|---|
| shipping CI set, lane tests | 8d6c39f | test_smoke, test_errors, test_reset_rxa, test_reset_rxb, test_clock_loss, test_lane_loss, test_lane_reentry, test_relock_error_burst, test_relock_clock_stop, test_lane_word_slip, test_rx_reset_stale, test_lane_counters_clock_stop, test_access_lane_clock_stop, test_relock_near_tap, test_training_closed_hunt, test_xoff_clock_stop | 16 passed (2 jobs) |
| shipping CI set, lane tests | 7ed9f4d | test_relock_near_tap, test_training_closed_hunt, test_xoff_clock_stop, test_relock_error_burst, test_lane_counters_clock_stop, test_lane_reentry, test_rx_reset_stale | 7 passed (1 job) |
| upgrade CI set, lane tests | 7ed9f4d | test_rt_basic, test_rt_tap_check, test_rt_lane_errors, test_rt_xoff_clock_stop, test_rt_failover_prefetch | 5 passed (1 job) |

On commit 7ed9f4d, test_rx_reset_stale and test_access_lane_clock_stop first ran out of the runner's 900 s limit, at 601 us of simulated time, with the machine at a load of 30 to 39 on 15 cores. Run again with `--timeout 3000`, test_rx_reset_stale passed in 1,415 s of wall time (175 s on commit 8d6c39f), and test_lane_reentry took 904 s against 60 s. test_access_lane_clock_stop was still running, at 817 us of simulated time, when this record was written. The other nine shipping lane tests were not run again on commit 7ed9f4d.

The lane_hazard, word overrun and busy loop checks run in every one of them. test_lane_reentry reports the same figures as before the change: plane A's lane 7 one cycle ahead 1,075 times, and a shortest re-entry of 10 cycles at the closest offsets.

The shipping image's synthesis for the kept-copy check (`sh flow/synth.sh shipping`, then flow/reset_copies.py with the word path lines) had not finished after 75 minutes on the loaded machine, so the check of the grant and select copies in the synthesized netlist was not made, and its lines are not in tests/cases/reset_copies/linecard.txt.

## Not run

Whole-device place and route of either image, `make test` as a whole, the rest of the upgrade CI set, `make reset-copies` on either image, and `make crossings` (no crossing instance was added or removed).
