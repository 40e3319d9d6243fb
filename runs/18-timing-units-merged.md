# Run 18: both images with the queue flag pipeline, the CRC32 groups, the replay registers and the FIFO holds

The netlists are both images of commit 133d893, routed with `make pnr SEEDS=1` on a clean checkout (static placer, router2). Against run 17 (commit 82184bc) it adds the queue's three-stage flag pipeline (run 12), the word builder's CRC32 groups and registered holding word (run 15), the replay unit's registered admission and memory reads (run 13) and a kept hold flop on each side of every CDC FIFO (run 14). Placement took 658 s and 899 s and routing 288 s and 432 s.

| Clock (target MHz) | shipping, run 17 | shipping, run 18 | upgrade, run 17 | upgrade, run 18 |
|---|---|---|---|---|
| core_clk (90) | 67.5 | 78.4 | 61.7 | 82.3 |
| txa_clk (150) | 118.0 | 157.5 | 112.1 | 126.4 |
| txb_clk (150) | 108.0 | 157.1 | 121.0 | 147.9 |
| rxa_clk (150) | 97.5 | 110.8 | 94.9 | 114.2 |
| rxb_clk (150) | 104.6 | 101.3 | 100.3 | 113.9 |
| gtx_clk (125) | 123.2 | 119.7 | 106.7 | 121.3 |
| rgmii_rxc[0..3] (125) | 133.7 to 148.6 | 118.9 to 147.1 | 115.2 to 148.0 | 113.3 to 139.7 |
| mgmt_clk (50) | 92.1 | 62.4 | 79.9 | 81.0 |
| hold violations | 0 | 0 | 0 | 0 |
| routed crossing check | passes | passes | passes | passes |
| TRELLIS_COMB | 47,716 | 47,678 | 55,321 | 55,584 |

Both transmit lane clocks of the shipping image meet 150 MHz for the first time, and the upgrade's core_clk rises by a third. The worst paths now:

```
shipping core_clk      12.76 ns  queue.w_page_chan -> queue.free_list.out_page          routing 10.88 ns
upgrade  core_clk      12.15 ns  queue.w_page_chan -> queue.free_list.out_page          routing 10.36 ns
shipping rxb_clk        9.88 ns  rx_lanes_b.regs.take_index -> regs.fetched_add          routing 8.22 ns
upgrade  rxb_clk        8.78 ns  lanes[0].lane.rst_local -> word_path.grant_lane        routing 6.63 ns
shipping rgmii_rxc[0]   8.41 ns  mgmt.bridges[3].bridge.reg_addr -> receive_mac.reg_rdata routing 6.63 ns
shipping gtx_clk        8.36 ns  transmit_mac.event_frame -> bytes_counter.value         routing 6.25 ns
upgrade  txa_clk        7.91 ns  lanes[2].transmitter.chunk_index -> transmitter.held
```

The free-list path is the one that the queue's later commit c1ebeba shortens (a ring of free pages and the page channel formed beside the arbiter), which this netlist does not carry yet. The rgmii_rxc and gtx_clk paths are the register request from the bridge, decoded in the cycle it arrives, and a MAC counter's increment reaching its adder across the port; commit 2f692af registers both beside the port. The receive lane paths are those that the receive lane changes of run 16 address out of context.

Only seed 1 was routed. mgmt_clk lost 30 MHz in the shipping image (the hub's domain select into its read data, 14.2 ns of routing) and still meets 50 MHz.
