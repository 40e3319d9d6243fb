# Run 36: `make release` of v1.0 (commit c80bbf9)

Release 1.0 is one `make release` that ran in four segments on one build folder, each a resumption of the one before. Every step keeps a stamp of the content of its inputs, so each segment redid only what had not finished or whose inputs had changed. The netlists, RTL and testbench are those of commit b44473c throughout, which is also the RTL of runs 33 and 34.

| Segment | Commit, checkout | Time (UTC) | What ran | How it ended |
|---|---|---|---|---|
| A | 703bd1b, clean | 00:31 to 01:21 | `make test` (44 min beside other work), then the steps | stopped by hand in the release simulations, to show the resumption |
| B | 703bd1b, same tree | 01:22 to 01:57 | the steps again | stopped: the routes had 11 min of CPU after 32 min |
| C | b44473c, clean | 01:57 to 03:08 (4,293 s) | `make test` (changed inputs), then routes and simulations | every step ran, the flash image failed on the missing committed upgrade bitstream |
| D | c80bbf9, clean | 03:10 to 03:26 (919 s) | `make test` (changed inputs), summary, flash | complete, exit status 2: the release rule fails and the coverage target fails on its two listed misses |

Segment B's log shows what A had finished:

```
stage.py: build/release/test.stamp is up to date
stage.py: build/four_state/upgrade.stamp is up to date
stage.py: build/four_state/shipping.stamp is up to date
```

Segment D kept every route with its exit status, the 102 coverage runs, the six long runs, both netlist builds and smoke runs, the four-state runs and the unit synthesis, and its steps ended after 30 s:

```
stage.py: build/shipping/seed2.stamp is up to date, exit status 1 kept
stage.py: build/upgrade/seed1.stamp is up to date, exit status 124 kept
test_rt_lane_errors_long     PASS  sim    3701.4 us  wall  459.3 s  kept
release: steps ended after 30 s
```

## What the segments found

- Segment A's netlist builds stopped in Verilator on the distance tests' probes of each lane's DELAYF tap, which sit below a generate loop index that tb/netlist_wrapper.py did not parse. The wrapper now ties such probes to 0 (commit b44473c), as it does other probes that test_smoke does not read.
- Stopping segment A left its eight routes running, because `timeout` puts each route in a process group of its own. They were ended by hand. `make release` now runs its steps in a session of their own and ends the session when it is stopped.
- In segment B the routes got about a third of a core each. The kernel's per-session scheduling groups gave the release's whole session one share against the other sessions' processes. Session grouping was turned off on the machine for the rest of the run (a machine setting, not in the repository).
- Upgrade seed 1, committed from runs 33 and 34, did not converge within the 3,000 s limit (579 overused wires at iteration 590). In run 33, which had no limit, it routed. The committed upgrade seed became 3, which routed in run 33 and here (commit c80bbf9), and segment D resumed with the routes kept.

## Routes

| Image, seed | Result | core_clk | txa_clk | txb_clk | rxa_clk | rxb_clk | gtx_clk | rgmii_rxc[0..3] | mgmt_clk |
|---|---|---|---|---|---|---|---|---|---|
| shipping 2 (committed) | routed, fails | 98.6 | 151.8 | 147.8 | 138.9 | 157.5 | 129.6 | 132.1 to 160.3 | 87.7 |
| shipping 3 | routed, fails | 89.96 | 175.0 | 155.4 | 137.4 | 146.8 | 128.5 | 129.6 to 159.8 | 79.6 |
| shipping 1 | stopped at 3,000 s, 780 overused at iteration 395 | | | | | | | | |
| shipping 4 | stopped, 915 overused at iteration 339 | | | | | | | | |
| upgrade 3 (committed) | routed, fails | 89.2 | 173.4 | 141.4 | 130.5 | 154.1 | 138.2 | 141.4 to 161.2 | 88.2 |
| upgrade 1 | stopped, 579 overused at iteration 590 | | | | | | | | |
| upgrade 2 | stopped, 83 overused at iteration 890 | | | | | | | | |
| upgrade 4 | stopped, 496 overused at iteration 628 | | | | | | | | |

The three routed runs give exactly the figures of the same seeds in run 33. None has a hold violation. Every routed crossing is within its capture period (worst 12.56 ns of 20.00 into mgmt_clk) and every reset spread within one period (worst 4.99 ns of 6.67, a transmit lane's local reset). Every EBR check passed with no EBR moved. The release rule is not met for either image, so the shipping image is not frozen.

```
timing_summary: build/shipping/seed2: txb_clk 147.8 MHz below 150 MHz
timing_summary: build/shipping/seed2: rxa_clk 138.9 MHz below 150 MHz
timing_summary: build/upgrade/seed3: core_clk 89.2 MHz below 90 MHz
release rule: NOT met
```

| Clock | Run | MHz | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | upg 3 | 89.2 | 11.21 | 8.51 | 14 | link_b.replay.retx.rst | 68,61 | link_b.replay.retx.used | 103,51 |
| core_clk | ship 3 | 89.96 | 11.12 | 9.99 | 4 | queue_rst | 48,57 | queue.inputs[2].stage.spare_data | 55,6 |
| rxa_clk | upg 3 | 130.5 | 7.66 | 6.78 | 2 | rx_lanes_a.lanes[7].lane.gearbox.window_offset | 18,23 | rx_lanes_a.lanes[7].lane.out_stages[1].stage | 2,20 |
| rxa_clk | ship 3 | 137.4 | 7.28 | 5.61 | 7 | rx_lanes_a.train.t3_in | 18,18 | rx_lanes_a.train.t4_state | 23,18 |
| rxa_clk | ship 2 | 138.9 | 7.20 | 6.03 | 3 | rx_lanes_a.word_path.read_lane | 21,36 | rx_lanes_a.train.t2_state | 19,14 |
| rxb_clk | ship 3 | 146.8 | 6.81 | 4.85 | 8 | rx_lanes_b.train.t3_in | 84,85 | rx_lanes_b.train.t4_state | 79,86 |
| txb_clk | upg 3 | 141.4 | 7.07 | 6.01 | 4 | tx_lanes_b.lanes[6].transmitter.chunk_index | 119,20 | tx_lanes_b.lanes[6].transmitter.held | 124,24 |
| txb_clk | ship 2 | 147.8 | 6.76 | 5.39 | 4 | tx_lanes_b.cdc.rd_ptr | 116,40 | tx_lanes_b.cdc.block_ram.blocks[0].ram | 120,82 |

![shipping seed 2](36-placement.png)

## Bitstreams, flash image and simulations

- ecppack packed the three routed runs. `make flash` assembled the 128 Mbit image from upgrade seed 3 (primary at 0x000000) and shipping seed 2 (golden at 0x400000 and alternate at 0x800000), flow/flash_check.py passed it, and the copy whose jump names the primary image failed the check as it must.
- Long runs (10 ms at the stated rates), the netlist smoke test and the four-state runs all pass on both images. Line coverage is 94.1 % (shipping, 43 tests) and 92.6 % (upgrade, 59 tests). The figures are in tb/README.rst and doc/coverage.rst. Of the 102 coverage runs only the two listed misses fail (test_backlog_short_frames and test_rt_backlog_short_frames, finding 18).

## Wall time

Segment C is the nearest to a whole run from a clean checkout: 4,293 s (71.6 min) on this 15-core machine, with other work at low priority beside it. It kept from earlier segments only the two syntheses (about 7 min inside `make test`), the unit synthesis and the four-state runs. Its `make test` took 20 min and its steps 3,443 s. The routes end at the 3,000 s limit, and the long runs (21 to 28 min each) and the coverage runs fill the rest.

## Not run or not met

- The release rule, on every clock of the committed seed of either image.
- Five of eight routes did not converge within the limit.
- The coverage reasons of tb/coverage_reasons.txt were moved to the present line numbers after the run, and doc/coverage.rst was regenerated from the run's coverage files with them. The figures are the run's own.
