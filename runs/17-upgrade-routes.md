# Run 17: both images with the core reset copies, and the upgrade image routed at full size

The netlists are both images of commit 82184bc, routed with `make pnr SEEDS=1` on a clean checkout (static placer, router2). Against run 10 this commit adds a kept copy of each unit's registered reset (yosys had merged the copies of each clock into one flop), a kept copy of core_rst for the queue, each link core with its lane CDC sides, each port and each classifier, a register for each port's downstream word beside its FIFO, and a port TX FIFO read multiplexer without select lines.

## Why run 9 did not route

We routed the upgrade netlist of commit d62ee1d again on seeds 1 and 2 with `--router2-heatmap` before the change. It did not converge either: on seed 1 the overused wires stayed between 48 and 100 from router iteration 81 to 272, where both seeds were stopped. The congestion maps of the last 60 iterations put the persistent overuse in one area of about 6 by 6 tiles, at X 75 to 80 and Y 16 to 21, where the placer had put ports 2 and 3, plane B's replay unit and plane B's TX CDC FIFO. These nets took most of it:

```
168 dom_rst[5]                                       rgmii_rxc[2] reset, raw into the port's FIFO logic
150 ports[2].mac.transmit_fifo.out_part[2]            one-hot segment select, 35 loads each
128 tx_lanes_b.cdc.wr_accept
 96 ports[2].mac.transmit_fifo.in_flight              load enable of 350 segment registers
 95 link_b.replay.retx.crc_state[20]
 78 link_b.replay.retx.p_word[10]
 50 core_rst                                          3,738 loads from one flop
```

The port TX FIFO now clears the outputs of the segments it does not select at each fetch (the EBR output reset), so its multiplexer is an OR with no select or enable nets (2ba11cd: 1,003 to 877 TRELLIS_COMB out of context at 20 KB, gtx_clk 190.3 and 186.5 MHz). The reset copies of 8477dd3 and 82184bc take the reset nets off that area.

## Results

The upgrade image routed: router2 reached no overused wire at iteration 149 and finished in 495 s, after 554 s of placement.

| Clock (target MHz) | shipping, run 10 seed 1 | shipping, run 17 seed 1 | upgrade, run 17 seed 1 |
|---|---|---|---|
| core_clk (90) | 61.4 | 67.5 | 61.7 |
| txa_clk (150) | 96.0 | 118.0 | 112.1 |
| txb_clk (150) | 112.4 | 108.0 | 121.0 |
| rxa_clk (150) | 88.6 | 97.5 | 94.9 |
| rxb_clk (150) | 109.1 | 104.6 | 100.3 |
| gtx_clk (125) | 114.2 | 123.2 | 106.7 |
| rgmii_rxc[0..3] (125) | 112.9 to 139.5 | 133.7 to 148.6 | 115.2 to 148.0 |
| mgmt_clk (50) | 74.4 | 92.1 | 79.9 |
| hold violations | 0 | 0 | 0 |
| routed crossing check | passes | passes | passes |
| TRELLIS_COMB | 47,994 | 47,716 | 55,321 (66 %) |
| DP16KD | 87 | 87 | 115 |

The crossing check is the one of commit 46a17e6, which times every register input that a path from another clock reaches, from nextpnr's per-input arrivals. Run 10's seed 1 failure (core_clk into gtx_clk, 10.28 ns) was the assertion of core_rst into an asynchronous reset of a synchronizer, which the check now lists apart. The worst data crossing of these runs is 12.2 ns into mgmt_clk against 20 ns.

The worst paths of run 17:

```
shipping core_clk  14.81 ns  queue.free_late_chan -> queue.full              routing 11.32 ns
upgrade  core_clk  16.21 ns  queue.took_chan -> queue.full                   routing 13.16 ns
                   14.46 ns  queue.free_list.out_page
                   13.81 ns  failover.failover_drops
                   12.78 ns  link_b.replay.retx.p_word
shipping rxa_clk   10.26 ns  lanes[2].lane.word_taken -> word_path.grant_lane routing 7.58 ns
shipping txb_clk    9.26 ns  builder.s3_folded -> builder.s4_term              routing 6.52 ns
upgrade  gtx_clk    9.37 ns  transmit_fifo segment EBR -> out_parts            routing 5.11 ns
upgrade  rgmii_rxc[0] 8.68 ns  ports[0].mac.rxc_rst_local -> receive_mac.fcs_counter
```

The core reset no longer appears in the core_clk paths, and rgmii_rxc[1..3] and mgmt_clk meet their targets in both images. The deframer and port FIFO paths of run 10 are gone from the shipping image's core_clk list, the classifier's worst input is down from 13.25 to 11.84 ns, and the list now starts with the queue's flags and free list, then the failover counters (11.44 ns) and, in the upgrade, the replay unit.

## What follows

The queue's flag pipeline, the word builder's CRC32 groups, the receive arbiter, the replay unit's registered reads and the FIFO holds come next; each was timed out of context on its own. The upgrade's gtx_clk path is the EBR clock-to-out of a segment with 5.1 ns of routing to its fabric register. Only seed 1 was routed.
