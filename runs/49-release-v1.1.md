# Run 49: release 1.1

`make release` ran on a clean checkout of commit 2ac10fc from 09:28 and was stopped in its `make test` when `make reset-copies` failed on a stale rule (the queue's group select had become a kept flop beside each EBR). It was resumed at 09:45 on commit 1e6a02a, which changes only that rule, with the syntheses and testbench binaries kept by their stamps, and ended after 3,743 s. Its netlist builds failed on a bit select of a probe that the netlist lacks; commit 8cf156e fixed the wrapper and both netlist builds and smoke runs were made on it in the same build folder. The RTL is that of commit 2ac10fc: run 44's changes plus the second round (runs 45 to 48: the per-EBR group select, the queue's register read from a kept bus copy, the lane counter sum in four blocks with kept select copies per byte, a receive reset stage by the lanes, the RX CDC full flag from the registered fill, the transmit pointer's wait decided a cycle ahead, the move-back drain of 224 cycles, the cut mark test's stimulus).

`make test` passed (63 of 64 testbench runs, the one failure test_backlog_mixed_frames listed). All eight routes converged, with router2 taking 275 to 370 s. No run is clean, so the release rule is not met and the shipping image is not frozen. The flash image was assembled from the committed seeds and flow/flash_check.py passed it.

| Clock (target MHz) | ship 2 run 44 | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 run 44 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 84.9 | 93.0 | 88.4 | 91.8 | 93.7 | 77.6 | 84.7 | 90.4 | 85.5 | 84.4 |
| txa_clk (150) | 178.1 | 165.3 | 171.1 | 172.9 | 144.0 | 176.4 | 160.8 | 167.7 | 162.5 | 177.2 |
| txb_clk (150) | 184.3 | 188.1 | 168.2 | 179.8 | 178.2 | 174.5 | 180.4 | 173.7 | 181.9 | 185.2 |
| rxa_clk (150) | 160.5 | 142.9 | 149.5 | 147.6 | 148.2 | 146.2 | 154.4 | 152.3 | 148.2 | 129.7 |
| rxb_clk (150) | 153.6 | 143.0 | 150.0 | 130.0 | 140.3 | 157.4 | 149.5 | 146.4 | 132.8 | 133.8 |
| gtx_clk (125) | 144.8 | 140.9 | 145.2 | 135.7 | 148.0 | 138.6 | 143.1 | 146.9 | 136.0 | 146.5 |
| mgmt_clk (50) | 94.8 | 92.6 | 91.6 | 96.2 | 102.0 | 89.8 | 101.0 | 91.7 | 93.0 | 94.1 |
| judged | fails | fails | fails | fails | fails | fails | fails | fails | fails | fails |

The RGMII receive clocks are 132.8 to 179.3 MHz, apart from rgmii_rxc[2] at 117.3 MHz on upgrade seed 3. No run has a hold violation, the worst crossing is 10.56 ns of 20.00 into mgmt_clk and the worst reset spread 7.05 ns of 11.11 (queue.control_rst). Utilization is 49,714 TRELLIS_COMB (shipping) and 57,700 (upgrade) with 87 and 115 DP16KD.

## Worst paths

| Clock | Run | MHz | Target | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | U4 | 84.4 | 90 | 11.85 | 9.04 | 15 | tx_lanes_a.cdc.wr_used | 2,71 | link_a.replay.retx.read_addr | 14,63 |
| core_clk | U3 | 84.7 | 90 | 11.81 | 9.38 | 14 | tx_lanes_b.cdc.wr_used | 123,43 | link_b.replay.retx.accepted_since | 108,47 |
| core_clk | U2 | 85.5 | 90 | 11.70 | 9.92 | 8 | queue.ctx_port | 49,29 | queue.took_decide | 47,24 |
| core_clk | S1 | 88.4 | 90 | 11.31 | 9.03 | 12 | tx_lanes_b.cdc.wr_used | 115,53 | link_b.framer.port_pending[0] | 95,68 |
| rgmii_rxc[2] | U3 | 117.3 | 125 | 8.52 | 7.41 | 4 | ports[2].mac.receive_mac.state | 75,23 | ports[2].mac.receive_mac.held | 67,29 |
| rxa_clk | U4 | 129.7 | 150 | 7.71 | 6.83 | 3 | rx_lanes_a.word_path.s3_payload | 8,33 | rx_lanes_a.word_path.s4_partial | 4,43 |
| rxa_clk | S2 | 142.9 | 150 | 7.00 | 4.69 | 14 | rx_lanes_a.regs.read_value | 30,47 | rx_lanes_a.regs.sum_upper_below | 33,44 |
| rxa_clk | S3 | 147.6 | 150 | 6.77 | 4.77 | 11 | rx_lanes_a.regs.write_value | 28,45 | rx_lanes_a.regs.sum_upper_below | 31,43 |
| rxa_clk | S4 | 148.2 | 150 | 6.75 | 5.07 | 8 | rx_lanes_a.regs.sum_add | 25,50 | rx_lanes_a.regs.reg_rdata | 26,48 |
| rxa_clk | U2 | 148.2 | 150 | 6.75 | 4.68 | 11 | rx_lanes_a.regs.bytes[0].take_sum | 26,40 | rx_lanes_a.regs.sum_upper_below | 32,42 |
| rxa_clk | S1 | 149.5 | 150 | 6.69 | 4.39 | 14 | rx_lanes_a.regs.read_value | 29,49 | rx_lanes_a.regs.sum_upper_below | 33,45 |
| rxb_clk | S3 | 130.0 | 150 | 7.69 | 5.39 | 14 | rx_lanes_b.regs.bytes[0].take_write | 84,74 | rx_lanes_b.regs.sum_upper_below | 80,68 |
| rxb_clk | U2 | 132.8 | 150 | 7.53 | 5.23 | 14 | rx_lanes_b.regs.write_value | 77,79 | rx_lanes_b.regs.sum_upper_below | 81,73 |
| rxb_clk | U4 | 133.8 | 150 | 7.48 | 7.08 | 1 | rx_lanes_b.deskew.ram_address | 95,85 | rx_lanes_b.deskew.ram.0.12$DPRAM_COMB3 | 122,80 |
| rxb_clk | S4 | 140.3 | 150 | 7.13 | 5.00 | 13 | rx_lanes_b.regs.write_value | 76,68 | rx_lanes_b.regs.sum_upper_below | 80,68 |
| rxb_clk | S2 | 143.0 | 150 | 7.00 | 4.93 | 10 | rx_lanes_b.regs.bytes[0].take_write | 79,76 | rx_lanes_b.regs.sum_upper_below | 78,69 |
| rxb_clk | U1 | 146.4 | 150 | 6.83 | 4.53 | 14 | rx_lanes_b.regs.bytes[1].take_write | 77,78 | rx_lanes_b.regs.sum_upper_below | 80,73 |
| rxb_clk | U3 | 149.5 | 150 | 6.69 | 4.38 | 14 | rx_lanes_b.regs.bytes[0].take_write | 76,80 | rx_lanes_b.regs.sum_upper_below | 80,75 |
| rxb_clk | S1 | 150.0 | 150 | 6.67 | 4.66 | 8 | rx_lanes_b.regs.bytes[1].take_sum | 79,74 | rx_lanes_b.regs.sum_upper_below | 79,71 |
| txa_clk | S4 | 144.0 | 150 | 6.95 | 5.75 | 3 | tx_lanes_a.cdc.rd_ptr | 20,72 | tx_lanes_a.cdc.block_ram.blocks[0].ram | 4,82 |

- The upgrade image's core_clk rose from 72.6 to 77.6 MHz to 84.4 to 90.4 with the wait decided ahead, and the transmit pointer's base is gone from the worst paths. The new core limit is the TX CDC FIFO's write-side fill (cdc.wr_used) into the low-mark compare and on into the transmit pointer's read address, the framer's port_pending and accepted_since, 12 to 15 levels.
- The receive lane clocks fell against run 44: the counter sum in four blocks (commit c93361d) put its block flag (sum_upper_below) at the end of 8 to 14 levels from the forwarding selects, on 13 of 16 receive figures. Upgrade seed 4 has the word path's stage 3 to 4 over 10 rows (129.7 MHz) and plane B's deskew RAM address 27 columns from its RAM (133.8 MHz).

## Simulations

| Step | Result |
|---|---|
| Long runs, 10 ms | all eight pass: one plane 4.0978 Gb/s (shipping) and 4.0963 (upgrade); four ports of 64-byte frames on one plane 3.4698 Gb/s of 3.429 offered (101.20 % of the offered load) in both images with no frame lost; downstream 4.1038 in both |
| Four-state runs | pass on both images |
| Netlist smoke | test_smoke passes on both synthesized netlists (commit 8cf156e wrapper) |
| Coverage | shipping 2,241 of 2,363 lines (94.8 %, 47 tests), upgrade 2,435 of 2,612 (93.2 %, 64 tests); 61 uncovered ranges, 23 of them without a reason, so `make coverage` fails; failing tests in the coverage builds: test_backlog_mixed_frames (101 idle words), test_rt_backlog_mixed_frames (256) and test_rt_ack_unsent (3 bursts admitted and unsent where the test expects 1 or 2, which the third granted burst allows) |

![upgrade seed 1](49-placement.png)

## What failed or went unchecked

- The release rule: no run meets every clock. The committed seeds stay shipping 2 and upgrade 3, since none of the eight routes is clean.
- doc/coverage.rst was not regenerated from this run, because 23 ranges have no reason yet.
- `make mutants-retx` and upgrade_failover_seeds.txt were not rerun on this commit.
