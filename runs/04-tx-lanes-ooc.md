# Run 4: transmit lanes out of context after the shared word builder

The transmit lanes were rebuilt so that one word builder per link serves all eight lanes, and only the 67:4 gearbox stays per lane. `SEEDS="1 2 3 4" sh flow/ooc/ooc_lane_tx.sh` synthesized link_tx_lanes alone from commit 6bbf4cc (RETRANSMIT=1, the ODDRX2F swapped for a fabric stand-in) and placed and routed it on seeds 1 to 4 with the static placer, against 200 MHz on tx_clk and 120 MHz on core_clk, a third above the clocks. Four netlists decided the result.

- The first netlist never left abc9. With the CRC32 update split over four 16-bit groups of the folded word, abc9 had not finished after 30 minutes, and a module holding only those four terms had not finished after 5 minutes, while one with eight byte terms took 25 s. The builder now adds eight byte terms in its next stage and synthesizes in 40 s.
- The second netlist reached 172.2 to 177.8 MHz on tx_clk. Its worst path was the near-read count, a 10-bit subtract, compare and select from the registered FIFO fill into a Gray register. The readable count is now registered on its own.
- The third netlist reached 169.3 to 177.3 MHz. Its worst path started at the EBR's read data (`cdc.block_ram.blocks[0].ram.DOA17`, 4.10 ns clock-to-out), although the FIFO's RAM was two DP16KD in the 36-bit mode with the output register on port B. The timing database times DOA from CLKA under REGMODE_A, and in the 36-bit mode DOA carries the low half of port B's read, so nextpnr charged the unregistered figure to half the bits.
- The fourth netlist (commit 6bbf4cc), with four DP16KD of 1,024 × 18 bits (port A writes, port B reads through its output register, 0.72 ns), meets both targets on every seed.

```
Info: Max frequency for clock 'core_clk': 219.97 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'tx_clk': 216.22 MHz (PASS at 200.00 MHz)
```

| Seed | tx_clk MHz | core_clk MHz | worst tx_clk path |
|---|---|---|---|
| 1 | 216.2 | 220.0 | builder stage 4, folded word into a CRC32 term |
| 2 | 217.6 | 205.7 | lane gearbox, chunk index into the byte select |
| 3 | 218.4 | 216.4 | builder stage 4, folded word into a CRC32 term |
| 4 | 208.6 | 204.8 | lane gearbox, chunk index into the byte select |

Before the rebuild the unit reached 171 to 180 MHz on tx_clk, limited by the EBR's clock-to-out without the output register, with the per-lane CRC32 byte update next (6.4 ns in run 2).

| Per link | Before (commit 34505b0) | After |
|---|---|---|
| TRELLIS_COMB, out of context | not recorded | 2,668 |
| TRELLIS_FF, out of context | not recorded | 3,251 |
| LUT4 + 2 × CCU2C, `synth_ecp5 -noflatten` of link_tx_lanes | 3,790 | 2,773 |
| DP16KD | 2 | 4 |
| TRELLIS_DPR16X4 | not recorded | 25 |

The hierarchical count splits as 1,130 for the word builder, 152 for each lane, 156 for the TX CDC FIFO, 93 for the registers and 178 for the schedule and read counts.

Not checked here: hold, which nextpnr-ecp5 does not report, and the lanes inside the whole design, whose routing this run does not predict. The DP16KD model in sim/ecp5 follows the cell's use in this FIFO only, and no netlist simulation has compared it with the cell.
