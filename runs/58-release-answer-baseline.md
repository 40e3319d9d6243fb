# Run 58: release flow on the answered request number with its baseline rule

The eight routes ran on a clean checkout of commit 1fe8e0b from 01:17 to 01:49 UTC (`make pnr-runs`, a fresh build folder). `make release` then ran on a clean checkout of commit b82a5d1 in the same build folder from 01:49 to 02:41 UTC (51 min 25 s, RELEASE_JOBS=10 beside other simulations and model checks). Between the two commits only documents changed, so the release kept the eight routes by their stamps.

The RTL is that of run 57 (runs/57-release-answered-number.md) with one more rule in the replay watch. A change of the far end's answered number counts only between two retransmit control words taken with no receive error, sequence gap or unaligned cycle between them (far_known). A far end that hears none of our later requests keeps returning an old number, and after outages in both directions the first word taken could carry a number equal to ours while the kept value dated from before the outage. The case was found by working the message model's timeline by hand. The model's guard for the request four back is wider than the 704-cycle wait and hides it, and no testbench test reaches it.

On commit 1fe8e0b test_rt_move_unheard_opening and test_rt_move_unheard_realign pass at both window depths and seeds 175, 176, 275 and 276 (16 of 16) with the same figures as on run 57's RTL. Each move completes after the far end's replay is accepted on the old plane. They failed on commit 998db37 in all 16 runs. Outside the release, upgrade_full.txt passed 85 of 87 at 1,024 words (test_rt_ack_unsent and test_rt_backlog_mixed_frames failing, known issue 46) and upgrade_window.txt at 1,536 words 27 of 28 (test_rt_skid_worst_flight failing, known issue 50).

`make test` passed: shipping CI 53 of 54 with the listed test_backlog_mixed_frames, upgrade CI 36 of 36, the 7 planted bugs caught. Long runs 8 of 8, both netlist smoke tests and both four-state runs passed, and the flash image from shipping seed 2 and upgrade seed 3 passed its check. Coverage: shipping 94.9 % of 2,386 lines (53 tests), upgrade 93.7 % of 2,692 lines (87 tests, 85 passing, test_rt_ack_unsent and test_rt_backlog_mixed_frames failing), 59 uncovered ranges and 23 without a reason, so the coverage step reports an error, as in runs 56 and 57. The release summary then reports the release rule not met.

| Clock (target MHz) | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 99.5 | 94.8 | 86.3 | 92.6 | 78.1 | 86.6 | 88.1 | 84.8 |
| gtx_clk (125) | 129.4 | 138.0 | 137.2 | 140.9 | 124.5 | 128.3 | 137.3 | 122.1 |
| txa_clk (150) | 172.9 | 164.6 | 174.0 | 172.4 | 183.8 | 171.1 | 182.2 | 177.4 |
| txb_clk (150) | 187.2 | 179.9 | 172.8 | 188.0 | 177.7 | 163.9 | 138.3 | 163.5 |
| rxa_clk (150) | 151.4 | 136.4 | 142.1 | 139.7 | 159.9 | 155.9 | 147.5 | 147.8 |
| rxb_clk (150) | 145.2 | 158.6 | 151.6 | 140.5 | 140.4 | 129.9 | 138.6 | 134.7 |
| rgmii_rxc lowest (125) | 131.0 | 138.7 | 138.0 | 141.6 | 138.4 | 121.5 | 142.6 | 136.0 |
| judged | fails | fails | fails | fails | fails | fails | fails | fails |

No run is clean, so the release rule is not met and the shipping image is not frozen. The shipping netlist and routes are those of run 57 (same logic, same seeds, same figures); its committed seed misses only rxb_clk (145.2 MHz). Hold is clean on every run, the worst crossing is 6.57 ns of 8.00 into core_clk (upgrade seed 3) and the worst reset spread 4.31 ns of 6.67 (tx_lanes_a.lanes[2].transmitter.rst_local, upgrade seed 1). Utilization is 49,665 TRELLIS_COMB and 87 DP16KD (shipping) and 59,306 and 127 (upgrade).

The worst paths (flow/worst_paths.py) lie outside the replay watch. Upgrade core_clk is limited by the queue's late free and take channels into its page count RAMs and by plane A's replay admission into the scheduler:

```
| core_clk | u3 | 78.1 | 90 | 12.81 | 10.48 | 16 | queue.free_late_chan | 47,47 | queue.pages_freed.2.5$DPRAM_COMB0 | 38,29 |
| core_clk | u1 | 86.6 | 90 | 11.54 | 8.59 | 16 | link_a.replay.retx.next_seq | 31,78 | link_a.scheduler.burst_req_channel | 35,80 |
| rxb_clk | u1 | 129.9 | 150 | 7.70 | 6.94 | 2 | rx_lanes_b.lanes[2].lane.gearbox.window_offset | 101,75 | rx_lanes_b.lanes[2].lane.ok_here | 98,89 |
| rxb_clk | s2 | 145.2 | 150 | 6.89 | 4.58 | 14 | rx_lanes_b.regs.read_value | 83,76 | rx_lanes_b.regs.sum_upper_below | 80,71 |
| txb_clk | u2 | 138.3 | 150 | 7.23 | 5.86 | 4 | tx_lanes_b.cdc.rd_ptr | 118,45 | tx_lanes_b.cdc.block_ram.blocks[3].ram | 114,46 |
```

Not run here: the two new tests at the longer flight complete their moves after the replay but fail the testbench's flight check, which needs acks of upstream bursts that these planes do not carry. Neither the guard for the request four back nor the baseline rule has a testbench test. This FPGA flow has no ECO scripts or patches, so none are kept.

![upgrade seed 3, the committed seed, drawn by flow/placement_png.py](58-placement.png)
