# Run 40: the closure changes routed whole, both images

The netlists are both images of commit 542e28a, which adds to the release's RTL (run 36) the training controller's hold-off and two-stage decision (run 37), the word path's search a cycle ahead with a select copy per lane pair and the RX CDC FIFO's two-step pointer conversion (run 38), the replay unit's five reset copies and split ack check (run 39), the deframer's registered burst decision, the queue's and classifiers' reset copies and the bridges' response load copy per byte, each transmit lane's chunk chosen a cycle ahead with the word builder's selects, plane B's transmit FIFO bound to row 46, and the register hub's copies of the access domain and landing pick that the heat maps of run 35 pointed at. `make pnr-runs` routed both images on seeds 1 to 4 side by side, with the EBRs bound and the 3,000 s limit, from 04:11 UTC on a machine running CI beside it. Later commits change simulation checks and comments only.

Every one of the eight runs converged, against three of eight in run 36, with router2 taking 238 to 368 s. Upgrade seed 1 meets every clock with no hold violation, every crossing and reset spread within its period and the EBR check passed, the first run to do so. The release rule still fails: the committed seeds (shipping 2, upgrade 3) each miss a clock, and no second shipping seed is clean.

| Clock (target MHz) | ship 2 run 36 | ship 2 | ship 1 | ship 3 | ship 4 | upg 3 run 36 | upg 3 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk (90) | 98.6 | 92.4 | 82.7 | 89.0 | 99.3 | 89.2 | 88.9 | 91.0 | 83.4 | 94.1 |
| txa_clk (150) | 151.8 | 177.0 | 165.2 | 145.5 | 178.0 | 173.4 | 169.9 | 154.1 | 175.8 | 133.2 |
| txb_clk (150) | 147.8 | 178.7 | 182.8 | 177.1 | 176.2 | 141.4 | 173.6 | 158.0 | 150.9 | 129.7 |
| rxa_clk (150) | 138.9 | 131.4 | 159.7 | 130.9 | 134.7 | 130.5 | 142.0 | 155.0 | 139.1 | 158.1 |
| rxb_clk (150) | 157.5 | 151.5 | 156.5 | 144.8 | 153.4 | 154.1 | 132.5 | 153.0 | 136.1 | 135.1 |
| gtx_clk (125) | 129.6 | 145.7 | 147.6 | 150.5 | 148.7 | 138.2 | 141.0 | 133.0 | 141.5 | 140.4 |
| rgmii_rxc[0..3] (125) | 132.1 to 160.3 | 129.2 to 174.6 | 129.9 to 172.2 | 154.3 to 170.4 | 153.4 to 165.6 | 141.4 to 161.2 | 143.5 to 159.3 | 137.3 to 159.7 | 129.8 to 172.8 | 142.3 to 165.0 |
| mgmt_clk (50) | 87.7 | 97.8 | 90.8 | 90.3 | 88.9 | 88.2 | 89.2 | 68.9 | 95.2 | 78.0 |
| router2 (s) | 455 | 238 | 334 | 263 | 367 | 468 | 313 | 368 | 255 | 354 |
| judged | fails | fails | fails | fails | fails | fails | fails | clean | fails | fails |

Shipping seeds 1 and 4 and upgrade seeds 1, 2 and 4 did not converge within the limit in run 36. Utilization is 48,467 TRELLIS_COMB (shipping) and 56,403 (upgrade) with 87 and 115 DP16KD. No run has a hold violation, the worst crossing is 12.83 ns of 20.00 into mgmt_clk, and the worst reset spread 6.72 ns of 11.11 (queue.control_rst).

```
timing_summary: build/shipping/seed2: rxa_clk 131.4 MHz below 150 MHz
timing_summary: build/upgrade/seed3: core_clk 88.9 MHz below 90 MHz
timing_summary: build/upgrade/seed3: rxa_clk 142.0 MHz below 150 MHz
timing_summary: build/upgrade/seed3: rxb_clk 132.5 MHz below 150 MHz
upgrade: committed seed 3 fails, other seeds clean: 1: release rule NOT met
```

## Worst paths

| Clock | Run | MHz | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | ship 1 | 82.7 | 12.09 | 10.96 | 4 | queue.walker.chain_count | 49,75 | queue.inputs[2].stage.spare_data | 61,12 |
| core_clk | upg 2 | 83.4 | 11.99 | 10.50 | 6 | queue.took_late | 51,72 | queue.walker.chain_count | 50,74 |
| core_clk | upg 3 | 88.9 | 11.24 | 9.76 | 6 | queue.took_late | 51,71 | queue.walker.chain_count | 51,72 |
| core_clk | ship 3 | 89.0 | 11.24 | 10.29 | 3 | queue.buffer.out_group | 58,76 | queue.reader[0].engine.bq_data | 69,66 |
| rxa_clk | ship 3 | 130.9 | 7.64 | 6.35 | 5 | rx_lanes_a.regs.read_index | 26,52 | rx_lanes_a.regs.gather_add[1] | 19,50 |
| rxa_clk | ship 2 | 131.4 | 7.61 | 5.78 | 8 | rx_lanes_a.word_path.grant | 14,41 | rx_lanes_a.word_path.choice | 10,43 |
| rxa_clk | ship 4 | 134.7 | 7.43 | 4.95 | 21 | rx_lanes_a.cdc.wr_used | 4,43 | rx_lanes_a.cdc.wr_used | 5,43 |
| rxa_clk | upg 2 | 139.1 | 7.19 | 5.35 | 8 | rx_lanes_a.lanes[1].lane.word_load | 14,28 | rx_lanes_a.word_path.choice | 14,30 |
| rxa_clk | upg 3 | 142.0 | 7.04 | 5.62 | 6 | rx_lanes_a.regs.read_index | 21,47 | rx_lanes_a.regs.take_read | 23,41 |
| rxb_clk | upg 3 | 132.5 | 7.55 | 6.25 | 5 | rx_lanes_b.regs.read_index | 75,80 | rx_lanes_b.regs.gather_add[2] | 79,87 |
| rxb_clk | upg 4 | 135.1 | 7.40 | 6.36 | 2 | rx_lanes_b.train.t1_lane | 93,84 | rx_lanes_b.train.t2_state | 82,79 |
| rxb_clk | upg 2 | 136.1 | 7.35 | 6.00 | 3 | rx_lanes_b.lanes[0].lane.command_stages[2].stage | 90,72 | rx_lanes_b.lanes[5].lane.phase | 124,63 |
| txa_clk | upg 4 | 133.2 | 7.51 | 6.57 | 3 | tx_lanes_a.lanes[0].transmitter.chunk_index | 12,90 | tx_lanes_a.lanes[0].transmitter.chunk | 18,84 |
| txb_clk | upg 4 | 129.7 | 7.71 | 7.14 | 1 | mgmt.bridges[8].bridge.settling | 65,59 | mgmt.bridges[8].bridge.rdata_load | 69,42 |

- Routing convergence: the heat maps of run 35 put the lasting overuse on four select nets of the register hub at the centre, which now have copies. This run changed much else at once, so it does not show which change brought the convergence, and no heat map was read on it.
- The training controller's stage 3 decision, run 36's receive lane limit, is gone from the worst paths. The receive clocks now stop at the lane register block's counter read (regs.read_index to gather_add and take_read), the word path's grant into its choice (8 levels), the RX CDC FIFO's write-side fill count (21 levels in a carry chain), and the controller's lane number into its state read across 11 to 34 columns (t1_lane to t2_state).
- core_clk stops in the queue: took_late and the walker's chain count, and the walker into an input slice 63 rows away. The replay unit and the deframer are gone from the worst paths.
- Transmit lanes pass on six of eight runs. Upgrade seed 4 misses on a chunk index 6 rows from its chunk register and on a bridge's response load copy 17 rows from its settling flop.

![upgrade seed 1](40-placement.png)

## What follows

- Committed seeds stay as they are (shipping 2, upgrade 3), since a seed is not chosen by its timing. Upgrade seed 1 is the second clean run the rule needs once the committed seed is clean.
- The lane register block's counter read and the word path's grant-to-choice step are the next receive lane limits, and the queue's took_late and walker paths the next core_clk ones.
- No release was made from these netlists, so no coverage, long run or netlist smoke test has run on them.
