# Run 33: the distance changes routed whole, both images

The netlists are both images of commit 3137ac5, which adds to run 28 the receive lane stages (S = 2) with the 300-word lock wait, each lane's word shifted to offset 0 before its stages, the receive clock watch, the queue buffer in five EBR groups with request stages and output registers, the split queue control paths, the deframer store's pointer copies, the MAC counter read stage and receive FIFO write stage, one more transmit output register per lane, a reset copy for each replay unit, the bridge response enable off the handshake, and the replay path's early burst start. `make pnr-runs` routed both images on seeds 1 to 4 with every EBR bound before placement (flow/ebr_place.py, the rules of that commit), and flow/pnr.sh routed shipping seeds 1 and 4 and upgrade seeds 1 and 2 again with the EBRs left to the placer. Twelve runs went side by side. Synthesis: 48,623 TRELLIS_COMB and 87 DP16KD in the shipping image, 56,626 and 115 in the upgrade.

| Clock (target MHz) | run 28, best of 3 | ship 2 | ship 3 | ship 1 free | ship 4 free | upg 1 | upg 3 |
|---|---|---|---|---|---|---|---|
| core_clk (90) | 99.4 | 98.6 | 89.96 | 84.8 | 85.8 | 84.6 | 89.2 |
| txa_clk (150) | 164.3 | 151.8 | 175.0 | 161.6 | 156.2 | 162.3 | 173.4 |
| txb_clk (150) | 159.0 | 147.8 | 155.4 | 162.9 | 141.0 | 115.3 | 141.4 |
| rxa_clk (150) | 151.3 | 138.9 | 137.4 | 132.1 | 115.0 | 147.8 | 130.5 |
| rxb_clk (150) | 155.4 | 157.5 | 146.8 | 132.9 | 151.2 | 136.3 | 154.1 |
| gtx_clk (125) | 144.3 | 129.6 | 128.5 | 146.1 | 151.9 | 132.8 | 138.2 |
| rgmii_rxc[0..3] (125) | 120.1 to 149.9 | 132.1 to 160.3 | 129.6 to 159.8 | 147.9 to 152.9 | 145.4 to 154.7 | 125.0 to 165.7 | 141.4 to 161.2 |
| mgmt_clk (50) | 98.0 | 87.7 | 79.6 | 95.6 | 101.8 | 82.5 | 88.2 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Every routed crossing is within its capture period and every reset spread within one period (flow/timing_summary.py). Each bound run's EBR check passed with no EBR moved. The MAC clocks, which run 28 lost on the counter and receive FIFO paths, now pass in every run.

Routing did not converge on every run. The six runs below were stopped after about 50 minutes of routing, to free the machine for the release run. With the EBRs bound, shipping seeds 1 and 4 had risen to 622 and 762 overused wires (iterations 357 and 308), and upgrade seeds 2 and 4 stood at 12 and 171 (iterations 560 and 492). Without binding, upgrade seeds 1 and 2 had risen to 2,806 and 2,325. No shipping seed stalled in the placer.

## Worst paths

| Clock | Run | MHz | Target | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clk | upg 1 | 84.6 | 90 | 11.82 | 10.15 | 7 | link_b.deframer.d0_framing | 115,25 | link_b.deframer.crc_state | 115,18 |
| core_clk | ship 1 free | 84.8 | 90 | 11.79 | 10.31 | 6 | ports[0].classify.out_stage.rst | 55,50 | ports[0].mac.receive_fifo.up_data | 30,40 |
| core_clk | ship 4 free | 85.8 | 90 | 11.66 | 9.62 | 9 | link_a.deframer.d1_word | 55,16 | link_a.deframer.store[1].write_copy | 56,25 |
| core_clk | upg 3 | 89.2 | 90 | 11.21 | 8.51 | 14 | link_b.replay.retx.rst | 68,61 | link_b.replay.retx.used | 103,51 |
| core_clk | ship 3 | 90.0 | 90 | 11.12 | 9.99 | 4 | queue_rst | 48,57 | queue.inputs[2].stage.spare_data | 55,6 |
| rxa_clk | ship 4 free | 115.0 | 150 | 8.70 | 6.68 | 9 | rx_lanes_a.train.t3_in | 26,3 | rx_lanes_a.train.t4_state | 23,3 |
| rxa_clk | upg 3 | 130.5 | 150 | 7.66 | 6.78 | 2 | rx_lanes_a.lanes[7].lane.gearbox.window_offset | 18,23 | rx_lanes_a.lanes[7].lane.out_stages[1].stage | 2,20 |
| rxa_clk | ship 1 free | 132.1 | 150 | 7.57 | 5.55 | 9 | rx_lanes_a.train.t3_in | 29,6 | rx_lanes_a.train.t4_state | 28,3 |
| rxa_clk | ship 3 | 137.4 | 150 | 7.28 | 5.61 | 7 | rx_lanes_a.train.t3_in | 18,18 | rx_lanes_a.train.t4_state | 23,18 |
| rxa_clk | ship 2 | 138.9 | 150 | 7.20 | 6.03 | 3 | rx_lanes_a.word_path.read_lane | 21,36 | rx_lanes_a.train.t2_state | 19,14 |
| rxa_clk | upg 1 | 147.8 | 150 | 6.77 | 4.93 | 8 | rx_lanes_a.cdc.rd_gray_sync | 3,61 | rx_lanes_a.cdc.rd_ptr_at_wr | 4,59 |
| rxb_clk | ship 1 free | 132.9 | 150 | 7.52 | 5.56 | 8 | rx_lanes_b.train.t3_in | 115,69 | rx_lanes_b.train.t4_state | 117,72 |
| rxb_clk | upg 1 | 136.3 | 150 | 7.34 | 5.49 | 8 | rx_lanes_b.word_path.requested | 89,80 | rx_lanes_b.word_path.above | 87,84 |
| rxb_clk | ship 3 | 146.8 | 150 | 6.81 | 4.85 | 8 | rx_lanes_b.train.t3_in | 84,85 | rx_lanes_b.train.t4_state | 79,86 |
| txb_clk | upg 1 | 115.3 | 150 | 8.67 | 7.61 | 4 | tx_lanes_b.lanes[6].transmitter.chunk_index | 119,21 | tx_lanes_b.lanes[6].transmitter.held | 123,23 |
| txb_clk | ship 4 free | 141.0 | 150 | 7.09 | 5.95 | 4 | tx_lanes_b.builder.issue_lane | 87,19 | tx_lanes_b.builder.s1_plain | 91,21 |
| txb_clk | upg 3 | 141.4 | 150 | 7.07 | 6.01 | 4 | tx_lanes_b.lanes[6].transmitter.chunk_index | 119,20 | tx_lanes_b.lanes[6].transmitter.held | 124,24 |
| txb_clk | ship 2 | 147.8 | 150 | 6.76 | 5.39 | 4 | tx_lanes_b.cdc.rd_ptr | 116,40 | tx_lanes_b.cdc.block_ram.blocks[0].ram | 120,82 |

The lane paths of run 28 are gone: no worst receive path is a word path shift, a counter read or a command from the shared logic to a lane. What limits each clock now:
- rxa_clk and rxb_clk: the training controller's stage 3 decision (t3_in to t4_state, 7 to 9 LUT levels inside the controller), the distance between the word path's lane number and the training state read (read_lane to t2_state, 22 rows), and in one run lane 7's shift into its first outward stage, which the placer put 16 columns from the gearbox.
- txb_clk: the transmit gearbox's chunk multiplexer into `held`, which is still placed at the pin although `nibble` now has a register of its own there, and, in ship 2, plane B's transmit read pointer routed 42 rows to its EBR in row 82. Commit 5efde80 moved each lane block's CDC FIFO to the EBR rows beside its own pins, which run 34 then showed to leave no shipping seed routable, so the rule is back to that of this run.
- core_clk: the deframer's burst decision (`keep`, a 24-bit CRC compare and the burst checks) into the store pointer copies, the deframer's CRC state, the replay unit's reset copy into its window count, and the queue reset copy fanned over the five queue inputs.

![shipping seed 2](33-placement.png)

The picture is shipping seed 2 with its EBRs bound (one square per tile, colour by unit).

## What follows

The training controller's stage 3 decision needs splitting over two stages, and the deframer's burst decision a cycle of its own. Neither fits before the release run, which routes commit 5efde80's rules on the same RTL.
