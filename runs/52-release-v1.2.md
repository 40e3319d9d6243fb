# Run 52: release 1.2

`make release` ran on a clean checkout of commit 0dabf6e from 05:02 to 05:49 UTC (47 min: `make test` 11.5 min, the release steps 2,055 s), with nothing resumed. The RTL is that of commit eaf55bc plus the mends of design review rows 62 to 66: the sync flag of a locked lane from its position (rx_word_path), XON after the deframer's guard (link_core, burst_deframer), the replay watch of a move back in the upgrade image and the fallback cut of the far end's open packets (retx_link), and the register bridges' mgmt_clk answer copies that bring the register answers inside the new crossing bound. The upgrade image is the deepened window (1,127-word limit in a 1,536-word buffer), routed whole for the first time.

`make test` passed: the shipping CI set 53 of 54 with the listed test_backlog_mixed_frames failing, the upgrade CI set 26 of 26, and the 7 planted bugs caught. All eight routes converged, with router2 taking 162 to 265 s. No run is clean, so the release rule is not met and the shipping image is not frozen.

| Clock (target MHz) | ship 2 run 50 | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 run 50 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 84.2 | 91.9 | 89.4 | 90.6 | 82.4 | 71.9 | 80.4 | 80.1 | 71.6 | 82.8 |
| txa_clk (150) | 164.2 | 156.3 | 159.7 | 167.4 | 169.3 | 160.8 | 161.8 | 185.5 | 159.5 | 166.6 |
| txb_clk (150) | 164.1 | 164.2 | 172.5 | 142.1 | 163.5 | 144.8 | 168.1 | 175.7 | 162.8 | 174.1 |
| rxa_clk (150) | 152.3 | 138.5 | 135.7 | 154.6 | 161.2 | 156.8 | 152.5 | 154.0 | 128.7 | 144.7 |
| rxb_clk (150) | 144.5 | 138.3 | 134.5 | 153.6 | 152.9 | 140.6 | 139.1 | 130.3 | 136.1 | 151.1 |
| gtx_clk (125) | 127.7 | 147.4 | 133.5 | 137.2 | 136.6 | 129.5 | 137.5 | 139.4 | 124.3 | 128.4 |
| mgmt_clk (50) | 92.6 | 97.0 | 95.2 | 78.6 | 93.1 | 87.1 | 87.0 | 83.9 | 93.2 | 84.5 |
| rgmii_rxc lowest (125) | 143.2 | 128.7 | 124.4 | 143.4 | 137.3 | 146.4 | 108.3 | 114.1 | 130.0 | 103.6 |
| judged | fails | fails | fails | fails | fails | fails | fails | fails | fails | fails |

Run 50 is the committed seeds of commit eaf55bc, before the mends. No run has a hold violation. Every routed crossing is within the smaller of its launch and capture periods on every run, the worst being 7.22 ns of 8.00 into core_clk (upgrade seed 1, gtx_clk to core_clk). The register answers into mgmt_clk, which reached 8.72 and 11.10 ns of 6.67 in run 50, are at most 3.31 ns now, one route from each domain flop to its copy. The worst reset spread is 6.90 ns of 11.11 (link_rst[1], shipping seed 1). Utilization is 49,667 TRELLIS_COMB (shipping) and 59,059 (upgrade) with 87 and 127 DP16KD.

```
timing_summary: build/shipping/seed3: txb_clk 142.1 MHz below 150 MHz
timing_summary: build/shipping/seed4: core_clk 82.4 MHz below 90 MHz
data into posedge mgmt_clk: 1.38 ns from posedge rxa_clk, bound 6.67 ns, mgmt.bridges[9].bridge.dom_rdata_TRELLIS_FF_Q_8 -> mgmt.bridges[9].bridge.mgmt_rdata_TRELLIS_FF_Q_13.M
release rule: NOT met (every clock met, hold clean, crossings within the smaller of their launch and capture periods, reset spreads within one period, on the committed seed and on at least one other, for every image)
```

## Worst paths

| Clock | Run | MHz | Target | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | U2 | 71.6 | 90 | 13.97 | 11.45 | 12 | link_a.replay.retx.next_seq | 27,77 | link_a.replay.retx.current_seq | 21,83 |
| core_clk | U1 | 80.1 | 90 | 12.48 | 9.92 | 12 | link_a.replay.retx.next_seq | 26,77 | link_a.replay.retx.current_seq | 20,85 |
| core_clk | U3 | 80.4 | 90 | 12.44 | 10.65 | 8 | queue.ctx_port | 54,20 | queue.took_offer | 43,30 |
| core_clk | S4 | 82.4 | 90 | 12.14 | 9.71 | 10 | core_stages[5].stage.unit_addr | 47,13 | ports[1].classify.dscp_ram.1.2$DPRAM_COMB3 | 45,11 |
| core_clk | U4 | 82.8 | 90 | 12.08 | 9.56 | 12 | link_a.replay.retx.pointer | 18,79 | link_a.replay.retx.sent_top | 17,78 |
| core_clk | S1 | 89.4 | 90 | 11.19 | 10.06 | 4 | link_b.deframer.rst | 76,63 | link_b.framer.port_pending[3] | 92,66 |
| gtx_clk | U2 | 124.3 | 125 | 8.05 | 3.78 | 0 | ports[3].mac.transmit_fifo.bank[0].segment[1].ram.0.0 | 100,22 | ports[3].mac.transmit_fifo.out_parts | 99,25 |
| rgmii_rxc[2] | S1 | 124.4 | 125 | 8.04 | 6.92 | 4 | ports[2].mac.receive_mac.state | 83,12 | ports[2].mac.receive_mac.held | 73,3 |
| rgmii_rxc[3] | U4 | 103.6 | 125 | 9.66 | 7.82 | 8 | ports[3].mac.receive_fifo.cdc_fifo.rd_gray_sync | 103,13 | ports[3].mac.receive_fifo.cdc_fifo.rd_ptr_at_wr | 99,16 |
| rgmii_rxc[3] | U3 | 108.3 | 125 | 9.24 | 7.40 | 8 | ports[3].mac.receive_fifo.cdc_fifo.rd_gray_sync | 106,9 | ports[3].mac.receive_fifo.cdc_fifo.rd_ptr_at_wr | 98,7 |
| rgmii_rxc[3] | U1 | 114.1 | 125 | 8.77 | 6.93 | 8 | ports[3].mac.receive_fifo.cdc_fifo.rd_gray_sync | 105,9 | ports[3].mac.receive_fifo.cdc_fifo.rd_ptr_at_wr | 97,15 |
| rxa_clk | U2 | 128.7 | 150 | 7.77 | 5.46 | 14 | rx_lanes_a.regs.bytes[0].take_landed | 26,37 | rx_lanes_a.regs.sum_upper_below | 30,39 |
| rxa_clk | S1 | 135.7 | 150 | 7.37 | 6.41 | 2 | rx_lanes_a.cdc.wr_hold | 13,48 | rx_lanes_a.cdc.inferred.mem.0.1 | 4,70 |
| rxa_clk | S2 | 138.5 | 150 | 7.22 | 4.92 | 14 | rx_lanes_a.regs.bytes[0].take_landed | 27,51 | rx_lanes_a.regs.sum_upper_below | 32,48 |
| rxa_clk | U4 | 144.7 | 150 | 6.91 | 4.61 | 14 | rx_lanes_a.regs.write_value | 28,38 | rx_lanes_a.regs.sum_upper_below | 32,40 |
| rxb_clk | U1 | 130.3 | 150 | 7.67 | 5.73 | 11 | rx_lanes_b.regs.bytes[2].take_write | 73,78 | rx_lanes_b.regs.sum_upper_below | 77,78 |
| rxb_clk | S1 | 134.5 | 150 | 7.43 | 5.20 | 14 | rx_lanes_b.regs.write_value | 83,73 | rx_lanes_b.regs.sum_upper_below | 80,69 |
| rxb_clk | U2 | 136.1 | 150 | 7.35 | 5.04 | 14 | rx_lanes_b.regs.bytes[0].take_write | 74,85 | rx_lanes_b.regs.sum_upper_below | 76,78 |
| rxb_clk | S2 | 138.3 | 150 | 7.23 | 4.93 | 14 | rx_lanes_b.regs.write_value | 80,69 | rx_lanes_b.regs.sum_upper_below | 82,66 |
| rxb_clk | U3 | 139.1 | 150 | 7.19 | 4.88 | 14 | rx_lanes_b.regs.write_value | 75,80 | rx_lanes_b.regs.sum_upper_below | 76,78 |
| txb_clk | S3 | 142.1 | 150 | 7.04 | 5.02 | 9 | tx_lanes_b.cdc.wr_gray_sync | 121,48 | tx_lanes_b.cdc.wr_ptr_at_rd | 117,47 |

- The receive lane clocks are limited by the lane register block's counter sum into sum_upper_below, 11 to 14 levels, on 8 of the 9 receive misses, as in run 49. Shipping seed 1's rxa_clk is the RX CDC FIFO's write hold into its RAM across 22 rows.
- The upgrade core_clk misses on every seed: plane A's transmit pointer into current_seq and sent_top (12 levels, seeds 1, 2 and 4) and the queue's context copy into took_offer (8 levels, seed 3). None of these paths runs through the logic that the mends changed; the fallback wait and the replay watch are flops.
- rgmii_rxc[3] of the upgrade image and txb_clk of shipping seed 3 miss through a synchronized Gray pointer converted to binary in the cycle after its synchronizer (8 and 9 levels).
- Shipping seeds 3 and 4 miss one clock each, txb_clk and core_clk.

## Simulations

| Step | Result |
|---|---|
| Long runs, 10 ms | all eight pass: one plane 4.0969 Gb/s (shipping) and 4.0965 (upgrade); four ports of 64-byte frames on one plane 3.4697 and 3.4698 Gb/s of 3.429 offered (101.20 %) with no frame lost; downstream 4.1038 in both |
| Four-state runs | pass on both images (4 sample points, 47 output bits each) |
| Netlist smoke | test_smoke passes on both synthesized netlists, 54 + 53 downstream packets on planes A + B |
| Coverage | shipping 2,264 of 2,386 lines (94.9 %, 53 tests), upgrade 2,474 of 2,649 (93.4 %, 76 tests); 60 uncovered ranges, 20 of them without a reason, so `make coverage` fails; failing tests in the coverage builds: test_backlog_mixed_frames (101 idle words), test_rt_backlog_mixed_frames (256) and test_rt_ack_unsent (3 bursts admitted and unsent where the test expects 1 or 2), as in run 49 |
| Flash image | assembled from shipping seed 2 and upgrade seed 3; flow/flash_check.py passed it and failed the copy whose jump names the primary image |

![shipping seed 2](52-placement.png)

## What failed or went unchecked

- No run meets every clock, so no bitstream of a closed design exists and the shipping image is not frozen.
- The mends were not timed out of context one by one, apart from the receive lanes (run 51).
- The coverage, long-run and four-state builds take the upgrade RTL at its top-level default of 1,024 words, while the routes and the netlist smoke test take the 1,536-word image.
