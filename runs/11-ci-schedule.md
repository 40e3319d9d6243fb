# Run 11: the CI schedule, from 28 minutes towards 20

`.ci/run` on a clean checkout of commit d62ee1d passed in 28 min 17 s on 15 cores, with 206 core-minutes of user time. We rebuilt its timeline from the file times of that run's build directory and the wall time that tb/run_tests.py prints for each test. Every check of that run is still in the schedule below, with the same lists, seeds, planted bugs, proofs and self-tests. No RTL or test changed.

## Where the 28 minutes went

| Minutes | Running | Busy cores |
|---|---|---|
| 0 to 3.7 | both syntheses, both testbench builds (Verilator `-j 2` each), the short checks | 6 to 10 |
| 3.7 to 7 | both syntheses, 5 shipping and 5 upgrade tests | 12 |
| 7 to 13.5 | both syntheses, 5 shipping tests | 7 |
| 13.5 to 15.1 | pack of both images one after the other, the last shipping tests | 4 to 6 |
| 15.1 to 21 | planted bugs, 4 copies at a time, each a full Verilator build and then 3 tests | 8 to 12 |
| 21 to 28.3 | the last two copies, the upgrade row alone from minute 24 | 3 to 5 |

The chain that set the 28 minutes was the shipping testbench build (3.7 min), then its 38 tests on 5 jobs (11.4 min), then the planted-bug check (13.2 min). That check waited for the whole testbench set because it needs the set's results as its baseline. Its upgrade row, the longest, is the last row of the table, so it started only when a worker came free at minute 21. The two syntheses (12.7 and 13.4 min) and the pack finished at minute 15.0, just before the testbench set. The cores were busy for 206 of the 424 core-minutes of the run (49 %).

Four things wasted time:
- `make -j8` at the top and fixed counts inside (5 tests per testbench set, 2 compile jobs per Verilator build, 4 planted-bug copies of 3 tests each) never added up to 15 cores, and left 8 idle from minute 7 to 13.5.
- The tests started in list order, so test_move_timeout (153 s) started at minute 12.6.
- Every planted-bug copy rebuilt the whole testbench, about 230 CPU seconds, although it changes one RTL line.
- The pack of the shipping image waited for the upgrade synthesis.

## The new schedule

- `make test` runs `make -j$(nproc)` with a fifo jobserver. The testbench runners (tb/run_tests.py), the planted-bug runner (flow/mutants.py) and the Verilator C++ compiles all take their job slots from make's pool, so at most `nproc` working processes run at any time. Each of them is single-threaded, and the runners only wait.
- The prerequisites of `ci-steps` are listed in start order: the upgrade synthesis, the shipping synthesis, then both testbench builds. The pack of each image follows its own synthesis, and the image self-test needs only the shipping pack.
- Verilator no longer builds the model itself (`--binary -j 2` became `--cc --exe --main --timing`). A recursive make compiles one generated file per job, without output groups.
- Each testbench set starts its longest tests first, from the wall times in tests/cases/tb/durations.txt (flow/test_durations.py wrote them from the runner output of the run above). A test missing from that list starts first.
- The planted-bug copies start as soon as both testbench builds exist and run beside the testbench sets. `mutants.py run` records each copy's outcomes, and `mutants.py judge` applies the same rule as before once the baseline exists: a planted RTL bug counts as caught only when a test that passes on the unchanged design fails on the copy.
- A copy's build starts from the objects of the unchanged design's build (tb/reuse_objects.sh). Verilator writes every file anew, and only the files whose text changed are copied into the object directory, so make recompiles only those. This is done only when the makefile differs in nothing but the tree's path and the testbench C++ sources are identical. Given a seed whose makefile said `-O2` for `-O1`, the script took none of its objects and reported all 55 generated files as changed, so make would compile every one.
- flow/check_misses.py now also takes the test lists and fails when a listed test has no result line, so a runner that stops early cannot pass. On the run above with the line of test_mdio removed it reports `test_mdio is in the test lists but has no result` and exits 1. The old form passed that input.

## Verilator flags

The build never had `-march=native`. Verilator's `-O3` stays, and the C++ stays at `-O1`. `--x-assign fast` and `--x-initial unique` are now written out. They are Verilator's defaults: the generated C++ is byte-identical with and without them. With them, no explicit X assignment is randomized and every variable without a reset starts at zero. So the tests see exactly what they saw before.

We tried `-O2` for the fast path and the runtime library (`-O1` for the slow path). It took 469 CPU seconds to compile against 262. test_smoke, run side by side with the `-O1` binary under the same load, took 112.5 s against 117.5 s, about 4 % faster. Across the whole CI that saving is smaller than the extra compile time, so we kept `-O1`.

## Pieces timed on their own

All of these ran on this machine with 2 jobs while other work kept the load between 8 and 17, so the absolute times are slower than on an idle machine. CPU seconds are user time.

| Piece | Before | After |
|---|---|---|
| Shipping testbench build, `make -f tb/tb.mk tb-build` | 122 s, 224 CPU s (2 output groups, load 8) | 155 s, 275 CPU s (one file per job, load 15) |
| The same build, longest single C++ compile | about 105 s (a group of 15 files) | 12.4 s |
| Planted-bug copy of row 1, testbench build | 181 s, 327 CPU s from scratch (one file per job, load 12) | 23 s, 22 CPU s from the unchanged design's objects |
| test_smoke, `-O1` | 80.4 s (load 8), 117.5 s (load 15) | kept |
| test_smoke, `-O2` | | 112.5 s (load 15), not taken |

In the copy of row 1 the reused build recompiled one generated file (Vtb_top_tb_top__24.cpp) and relinked. Every design object was byte-identical to a build of the same copy from scratch. The model's channel.o and endpoint.o differed only in the source path that `assert` embeds, and their code was identical.

In the planted-bug run on this branch (below), rows 1, 2, 3 and 5 each recompiled one generated file, in 7 to 9 s after Verilator. Rows 6 and 7 change a member of the design's class, so Vtb_top_tb_top.h changed and 44 and 47 files were recompiled (325 s and 292 s on the one or two slots they had). The reuse saves nothing for such a row, but costs nothing either.

## Estimate for 15 cores

We placed every step of the measured run on 15 job slots, in the new start order, with the durations measured in that run: the syntheses 805 s and 763 s, the testbench builds as 275 CPU seconds in files of up to 12 s, the planted-bug builds of rows 1, 2, 3 and 5 at 23 s and those of rows 6 and 7 as full builds, and each test and planted-bug test at its wall time in that run. Those wall times were taken with 7 to 12 other processes running, close to the load of the new schedule. The tests of this branch's run below took between 0.8 and 1.35 times those figures, on 2 slots of a machine loaded by other work.

| Figure | Run of commit d62ee1d | Estimate |
|---|---|---|
| Wall time | 28 min 17 s | 14.0 min; 16.1 min if every process runs 15 % slower, 18.2 min at 30 % |
| Work | 206 core-minutes | 177 core-minutes |
| Core use | 49 % | 84 % |
| Testbench sets judged | 15.1 min | 11.3 min |
| Planted bugs judged | 28.3 min | 12.0 min |

The upgrade synthesis (805 s), its pack and the image comparison now set the wall time. The testbench side ends about 2 minutes before them. The 177 core-minutes fit in 11.8 minutes of 15 cores, so the slack covers a slower machine. Below 13 to 14 minutes only a shorter synthesis would help, which this change does not touch.

## Pieces run on this branch

`make -j2 --jobserver-style=fifo JOBS=2 tb-ci mutants` ran on the tree of commit e39d12e, on 2 job slots while the machine's load stood at 14 to 20.

- The upgrade set passed, 10 of 10, longest first (test_rt_cut_mark 214.2 s).
- The shipping set ran test_move_timeout, test_relock_error_burst and test_rx_reset_stale (all pass). Then a SIGTERM from outside this run ended its runner and the test it ran (`make: [Makefile:161: tb-ci-shipping] Terminated (ignored)`). The new check in tb-ci failed the run as it should: `tests: 13 pass, 0 fail, of which 0 listed, 35 problems`, one `has no result` line for each test that did not run.
- All seven planted-bug rows ran beside the two sets. A process count of the run's process group every 10 s (142 samples) never found more than 2 simulations or compilers at once.
- The seven shipping tests of tests/cases/tb/mutants.txt then ran again on their own (all pass), and `mutants.py judge` with that baseline caught all seven rows, each by the same tests as in the run of commit d62ee1d. With test_lane_loss taken out of the baseline, judge reported rows 1 and 2 as not caught and exited 1.
- The other 28 shipping tests then ran one at a time (`tb/run_tests.py --jobs 1 --only ...`), and all passed. With the three of the first run and the seven above, `flow/check_misses.py` over both lists gave `tests: 48 pass, 0 fail, of which 0 listed, 0 problems`, and judge with that baseline again caught all seven rows.
- `make pack images image-selftest` with the netlists of the run of commit d62ee1d passed (90 s on one job): each image packed by its own target, both clock checks clean, `image_compare: 94 I/O cells, 20 clock cells, 28 clock constraints, 6 edge clocks compared, 0 differences`, and the self-test rejected the changed I/O standard.
- `make lint` is clean.

## What was not run

The whole CI was not run on 15 cores: the machine was shared, so the estimate above stands in for a measurement. Neither synthesis was run on this branch, the shipping set ran in three parts and not under one make run, and the short checks (formal, unit bench, model, pins, hold) were not run here, since their recipes did not change. The first CI run on 15 cores should replace the estimate, and its runner output should regenerate tests/cases/tb/durations.txt:

```
python3 flow/test_durations.py --source "make test on a clean checkout of commit <commit>, 15 cores" \
    --output tests/cases/tb/durations.txt build/tb-ci-shipping.out build/tb-ci-upgrade.out
```

## Measured

`.ci/run` on a clean checkout of commit d099f39, on the same 15-core machine with nothing else running, passed in 13 min 45 s (197 core-minutes of user time), against the estimate of 14.0 minutes. That commit has three more testbench tests than the run above (test_queue_wrap, test_failover_tx_reset and test_rt_failover_prefetch), the reset copy and crossing self-tests and one more bridge proof. tests/cases/tb/durations.txt was regenerated from its runner output with the command above.
