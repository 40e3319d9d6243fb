# Run 56: release flow on the move-back watch mends

The eight routes ran on a clean checkout of commit 5a0b039 from 16:55 to 17:42 UTC (`make pnr-runs`, a fresh build folder). `make release` then ran on a clean checkout of commit 163bdd0 in the same build folder from 17:44 to 18:27 UTC (43 min). Between the two commits only the testbench and the documents changed, so both syntheses gave the same netlists, and the release kept the eight routes by their stamps and ran everything else, `make test` included.

The RTL mends design review rows 77, 78 and 82 on top of run 53's:

- The replay watch's answer time counts also from the end of the far end's error state, a retransmit control word with the request flag set after one with it clear, judged across this end's own outages, and from the end of a low far-end link status. While the receiver discards, either state starts the watch again.
- A burst whose opening control word was lost no longer shows burst E sent, since after an acceptance it can be a duplicate.
- The skid time is held at zero for a far-end wait watch of 2,070 cycles after this end's fallback wait and after every cycle with the far end's link status low, and through this end's restart handshake.

The first form of the watch (commit 15eadc1) held the answer time on every far-end request flag. In the full upgrade set it failed test_rt_move_idle at both depths: on a link idle since power-up the far end keeps its resume request outstanding until it accepts an upstream burst, so its flag never falls, and both idle moves waited 3,085 cycles against the test's 1,266. Commit 5a0b039 takes the far end as in error only from a flag that follows a clear one. On it upgrade_full.txt passed 80 of 82 at 1,024 words and upgrade_window.txt 22 of 23 at 1,536 words, the failures being test_rt_ack_unsent, test_rt_backlog_mixed_frames (known issue 46) and test_rt_skid_worst_flight (known issue 50), as on run 53's RTL. The routes of commit 15eadc1 were stopped and not used.

`make test` passed: shipping CI 53 of 54 with the listed test_backlog_mixed_frames, upgrade CI 34 of 34 with the three new tests, the planted bugs caught. Long runs 8 of 8, both netlist smoke tests and both four-state runs passed, and the flash image from shipping seed 2 and upgrade seed 3 passed its check. Coverage: shipping 94.9 % of 2,386 lines (53 tests), upgrade 93.7 % of 2,679 lines (85 tests), 59 uncovered ranges and 23 without a reason. The coverage step reports an error, because its runs include the three failures of known issue 46 (test_backlog_mixed_frames, test_rt_ack_unsent, test_rt_backlog_mixed_frames). Hold is clean on every run, the worst crossing is 7.98 ns of 8.00 into core_clk (shipping seed 1) and the worst reset spread 6.47 ns of 11.11 (link_rst[1], shipping seed 2).

| Clock (target MHz) | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 87.6 | 83.5 | 90.1 | 89.5 | 84.2 | 84.0 | 80.5 | 78.0 |
| gtx_clk (125) | 141.8 | 128.4 | 145.2 | 135.8 | 131.7 | 122.2 | 128.8 | 127.2 |
| txa_clk (150) | 156.1 | 157.0 | 166.3 | 185.4 | 171.8 | 172.1 | 165.6 | 162.5 |
| txb_clk (150) | 173.9 | 161.3 | 143.3 | 136.0 | 172.0 | 173.3 | 175.9 | 166.6 |
| rxa_clk (150) | 140.5 | 143.2 | 159.8 | 152.3 | 145.2 | 145.7 | 160.9 | 139.4 |
| rxb_clk (150) | 144.0 | 150.5 | 152.8 | 141.9 | 127.0 | 138.7 | 143.9 | 130.9 |
| rgmii_rxc lowest (125) | 148.1 | 148.7 | 149.6 | 127.0 | 119.9 | 113.7 | 127.2 | 116.0 |
| judged | fails | fails | fails | fails | fails | fails | fails | fails |

No run is clean, so the release rule is not met and the shipping image is not frozen. Shipping seed 3, clean in run 53 on the same shipping logic, misses txb_clk at 143.3 MHz here: the shipping netlist differs from run 53's only in its source line attributes, which moved with link_core.v, and that was enough to change the placement. Utilization is 49,748 TRELLIS_COMB and 87 DP16KD (shipping) and 59,134 and 127 (upgrade).

The worst paths (flow/worst_paths.py) are outside the changed logic, which adds a few flops and counters to the replay unit:

```
| core_clk | upg3 | 84.2 | 90 | 11.88 | 9.05 | 14 | link_a.replay.retx.next_seq | 31,79 | link_a.replay.retx.initiator | 24,67 |
| core_clk | upg1 | 84.0 | 90 | 11.91 | 10.13 | 8 | queue.ctx_port | 59,20 | queue.took_decide | 38,29 |
| core_clk | ship2 | 87.6 | 90 | 11.41 | 9.75 | 7 | queue.ctx_port | 51,17 | queue.took_decide | 44,33 |
| rxb_clk | upg3 | 127.0 | 150 | 7.87 | 5.57 | 14 | rx_lanes_b.regs.landed_value | 75,83 | rx_lanes_b.regs.sum_upper_below | 77,78 |
| rxa_clk | ship2 | 140.5 | 150 | 7.12 | 5.44 | 8 | rx_lanes_a.regs.sum_add | 24,53 | rx_lanes_a.regs.reg_rdata | 32,45 |
```

Not run here: the three new tests at the longer flight (+flight_ns=540), and row 82 in any test, since the link model holds no grant through a restart handshake. This FPGA flow has no ECO scripts or patches, so none are kept.

![upgrade seed 3, the committed seed, drawn by flow/placement_png.py](56-placement.png)
