# Run 57: release flow on the answered request number

The eight routes ran on a clean checkout of commit 41dd16d from 22:50 to 23:12 UTC (`make pnr-runs`, a fresh build folder, 21 min 43 s). `make release` then ran on a clean checkout of commit 9e52629 in the same build folder from 23:13 to 00:01 UTC (47 min 24 s, RELEASE_JOBS=10 beside other simulations). Between the two commits only the testbench and its documents changed, so both syntheses gave the same netlists and the release kept the eight routes by their stamps.

The RTL changes the replay watch of a move back:

- Bits 41:40 of every retransmit control word return the number of the last request that the sending end honoured.
- The watch of a request ends when the far end's number changes to the request's and 96 aligned cycles (the echo margin) have passed, or when burst E is accepted. The far-end error rule of run 56 (far_flag, far_error, far_accepting) and its 620-cycle answer count are gone.
- No answer is taken as heard within 704 cycles (the answer time) of the request three back, because the request four back has the same number.

Before this change the watch took a far end that discards since its resume and has not heard our request for one that answered with an empty replay, so test_rt_move_unheard_opening and test_rt_move_unheard_realign lost their packet on commit 998db37 (16 of 16 runs, both window depths, seeds 175, 176, 275 and 276). On commit 41dd16d the same 16 runs pass, each move completing after the far end's replay was accepted on the old plane. The third rule came from the message model, which reached a stale answer through renewals overtaking an answer on its way; no testbench test reaches it. A first route of the echo without that rule (commit d0ca4b2, 22:11 to 22:38 UTC) gave the same shipping figures and upgrade core_clk of 73.8 to 85.3 MHz; it was not used further.

`make test` passed: shipping CI 53 of 54 with the listed test_backlog_mixed_frames, upgrade CI 36 of 36 with the two new tests, the planted bugs caught. Long runs 8 of 8, both netlist smoke tests and both four-state runs passed, and the flash image from shipping seed 2 and upgrade seed 3 passed its check. Coverage: shipping 94.9 % of 2,386 lines (53 tests), upgrade 93.7 % of 2,690 lines (87 tests), 59 uncovered ranges and 23 without a reason. The coverage step reports an error, because its runs include the three failures of known issue 46. Outside the release, on commit 9e52629's testbench and the RTL of 41dd16d, upgrade_full.txt passed 85 of 87 (test_rt_ack_unsent and test_rt_backlog_mixed_frames failing, known issue 46) and upgrade_window.txt at 1,536 words 27 of 28 (test_rt_skid_worst_flight failing, known issue 50).

| Clock (target MHz) | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 99.5 | 94.8 | 86.3 | 92.6 | 79.5 | 76.8 | 84.5 | 78.6 |
| gtx_clk (125) | 129.4 | 138.0 | 137.2 | 140.9 | 117.6 | 133.9 | 120.4 | 129.3 |
| txa_clk (150) | 172.9 | 164.6 | 174.0 | 172.4 | 179.6 | 167.8 | 172.2 | 162.5 |
| txb_clk (150) | 187.2 | 179.9 | 172.8 | 188.0 | 163.7 | 159.3 | 141.8 | 155.1 |
| rxa_clk (150) | 151.4 | 136.4 | 142.1 | 139.7 | 152.4 | 145.3 | 145.6 | 152.7 |
| rxb_clk (150) | 145.2 | 158.6 | 151.6 | 140.5 | 143.5 | 146.2 | 153.6 | 136.1 |
| rgmii_rxc lowest (125) | 131.0 | 138.7 | 138.0 | 141.6 | 132.3 | 147.3 | 100.5 | 110.0 |
| judged | fails | fails | fails | fails | fails | fails | fails | fails |

No run is clean, so the release rule is not met and the shipping image is not frozen. The committed shipping seed misses only rxb_clk (145.2 MHz). The shipping netlist is the one of run 56 but for source line attributes (digest dfb09d02... unchanged), and its seeds placed differently. Hold is clean on every run, the worst crossing is 7.24 ns of 8.00 into core_clk (upgrade seed 3) and the worst reset spread 6.90 ns of 11.11 (queue.control_rst, upgrade seed 1). Utilization is 49,665 TRELLIS_COMB and 87 DP16KD (shipping) and 59,350 and 127 (upgrade).

The worst paths (flow/worst_paths.py) lie outside the changed logic, which adds a 2-bit field to the transmit word and a few flops and counters to the receive side of the replay unit:

```
| core_clk | u3 | 79.5 | 90 | 12.57 | 9.72 | 14 | link_a.replay.retx.next_seq | 29,80 | link_a.scheduler.burst_req_channel | 46,86 |
| core_clk | u1 | 76.8 | 90 | 13.02 | 10.46 | 12 | link_a.replay.retx.pointer | 17,80 | link_a.replay.retx.sent_top | 17,79 |
| core_clk | s3 | 86.3 | 90 | 11.58 | 9.41 | 16 | queue.took_chan | 39,26 | queue.pages_taken.0.5$DPRAM_COMB1 | 40,29 |
| rxb_clk | s2 | 145.2 | 150 | 6.89 | 4.58 | 14 | rx_lanes_b.regs.read_value | 83,76 | rx_lanes_b.regs.sum_upper_below | 80,71 |
| rgmii_rxc[3] | u2 | 100.5 | 125 | 9.95 | 8.11 | 8 | ports[3].mac.receive_fifo.cdc_fifo.rd_gray_sync | 102,12 | ports[3].mac.receive_fifo.cdc_fifo.rd_ptr_at_wr | 97,13 |
```

Not run here: the two new tests at the longer flight pass their own checks (the moves complete after the replay) but fail the testbench's flight check, which needs ack round trips that a plane with no upstream traffic does not give. The stale-number guard has no testbench test. This FPGA flow has no ECO scripts or patches, so none are kept.

![upgrade seed 3, the committed seed, drawn by flow/placement_png.py](57-placement.png)
