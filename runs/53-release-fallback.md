# Run 53: release flow on the fallback and move-back mends

`make release` ran on a clean checkout of commit 32e2971 from 09:14 to 10:02 UTC (47 min), with nothing resumed. The RTL is release 1.2's with the mends of design review rows 67 to 69 and 72 to 75: the receiver keeps the retransmit format after a fallback until the cut, the quiet count runs only while aligned, the transmit wait after a fallback is 600 cycles, a core reset that takes the far end's bit as clear waits as after a fallback, the ack time-out stops while the wait is unaligned, the replay watch holds once a burst shows burst E sent, and a move back waits for a retransmit control word after the skid time and through the old plane's fallback wait.

It ended in error on two counts:

- The coverage run of the full upgrade set failed test_rt_abort_accept (seed 154): "no fallback abort met a burst acceptance in 8 trials". The test reached the abort in the cycle of an acceptance by forcing a fallback, which no longer aborts at once. It now takes the far end as quiet at the forced fallback, so the fallback's own clear is the cut; it passed on seeds 154 and 254 on commit a892004 (RTL of 32e2971). The other two failures of that set, test_rt_ack_unsent and test_rt_backlog_mixed_frames, are known issue 46. Coverage: shipping 94.9 % of 2,386 lines, upgrade 93.4 % of 2,665 lines, 24 of 60 uncovered ranges without a reason.
- The release rule is not met: shipping seed 3 is clean, the committed shipping seed 2 misses core_clk (89.7 MHz) and both receive lane clocks, and no upgrade seed is clean.

A review of the changed RTL on this commit found rows 82 and 83 (a flip during a restart handshake, a flapping link escaping the ack time-out in the wait), whose fixes (commit d72de13) were reverted before landing because no route of them completed: runs 54 and 55 on them stopped in `make test`, on a shipping testbench that named the replay unit and on Verilator's internal error for a task called by its hierarchical name in the planted bug's copy. The landed RTL is this run's.

`make test` passed (shipping CI 53 of 54 with the listed test_backlog_mixed_frames, upgrade CI 30 of 30 with the four new tests, the planted bugs caught). Long runs 8 of 8, four-state and netlist smoke passed, the flash image checked. Hold is clean on every run.

| Clock (target MHz) | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 89.7 | 95.4 | 92.4 | 98.6 | 87.9 | 84.2 | 86.4 | 78.8 |
| gtx_clk (125) | 143.3 | 148.7 | 141.6 | 114.1 | 133.0 | 110.6 | 133.5 | 119.8 |
| txa_clk (150) | 169.4 | 173.7 | 182.6 | 183.8 | 172.8 | 152.0 | 152.7 | 158.8 |
| txb_clk (150) | 166.1 | 161.1 | 166.5 | 165.6 | 157.2 | 154.2 | 141.1 | 167.8 |
| rxa_clk (150) | 142.5 | 143.3 | 153.6 | 142.5 | 144.2 | 148.1 | 153.4 | 157.1 |
| rxb_clk (150) | 139.8 | 149.7 | 153.0 | 151.2 | 149.6 | 141.1 | 143.9 | 136.8 |
| rgmii_rxc lowest (125) | 146.9 | 132.2 | 137.8 | 147.4 | 129.4 | 132.5 | 117.5 | 135.0 |
| judged | fails | fails | clean | fails | fails | fails | fails | fails |

The upgrade core_clk limit moved to the TX CDC FIFO's write count through the low-mark and burst-start terms into the replay unit's clear and initiator (14 to 21 levels, seeds 2 and 3) and plane A's next_seq into initiator (12 levels, seed 4); none of it runs through the new tail, watch or move logic, which are flops.

![upgrade seed 3, the committed seed, drawn by flow/placement_png.py](53-placement.png)
