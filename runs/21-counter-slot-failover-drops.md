# Run 21: the counter slot registered ahead, and the failover drop of granted bursts

The netlists are both images of commit 6a99c6c, which adds to run 20 the receive lane counter slot registered a cycle ahead of the gather (with a simulation check that it equals the request's counter or the scan) and the drop of a moved port's granted bursts at a failover (design review row 32), which adds a port check to the shipping framer's ready queue. Same flow as run 20 on a clean checkout. Placement took 319 to 528 s and routing 169 to 297 s.

| Clock (target MHz) | run 20, best of 4 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk (90) | 94.0 | 85.6 | 91.8 | 92.1 | 89.1 |
| txa_clk (150) | 166.9 | 158.4 | 159.7 | 166.1 | 122.8 |
| txb_clk (150) | 169.3 | 154.2 | 152.5 | 174.5 | 156.7 |
| rxa_clk (150) | 133.9 | 125.4 | 133.7 | 133.0 | 135.6 |
| rxb_clk (150) | 144.6 | 131.1 | 129.1 | 148.2 | 127.6 |
| gtx_clk (125) | 147.5 | 146.3 | 140.2 | 148.3 | 147.1 |
| rgmii_rxc[0..3] (125) | | 125.7 to 167.5 | 125.7 to 154.6 | 138.2 to 148.1 | 130.5 to 166.1 |
| mgmt_clk (50) | | 93.1 | 95.5 | 85.5 | 83.5 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every routed crossing is within its capture period. TRELLIS_COMB is 48,040. The upgrade image was placed in 543 s, but router2 did not converge: its overused wires fell to 144 at iteration 89 and rose to 657 by iteration 152, when the run was stopped after about 27 minutes of routing. Runs 17 to 19 routed the same image in 382 to 495 s, so its routing at 66 % of the device converges on some placements and not on others.

Seed 3 meets every clock but the two receive lane clocks: rxb_clk misses by 1.2 % and rxa_clk by 11 %. The worst receive paths are now the lane pipeline's own, with no register access among them:

```
rxa_clk  7.38 to 7.97 ns  word_path.s3_payload -> s4_data_term (64-input XOR of the CRC32 data term), s4_skip
                          word_path.requested -> valid_bits[n].read_now / lanes[n].word_taken (the grant)
                          regs.read_index -> regs.sum_value (counter RAM read and add, seed 1)
rxb_clk  6.75 to 7.83 ns  the same three kinds
core_clk 10.85 to 11.68 ns ports[n].classify.word_rd -> queue.w_page_chan, queue.w_page_chan -> free_list.out_count,
                          tx_lanes_b.cdc.wr_used -> framer.port_pending (seed 4)
```

The same paths take 5.2 to 5.4 ns out of context (run 16), so about 2 ns of each is the routing of the full device. Cutting them further needs a lane cycle more in the receive pipeline, which the move-back drain of the specification (160 cycles against a one-way path of 1.775 us) has no room for, or the CRC32 data term split over two stages with the state kept one word behind.

Runs 8, 10 and 17 to 21 are the attempts on the clocks of the shipping image, each with a different cause and fix. The best figures are seed 3 of this run for every clock but rxa_clk, which reached 135.6 MHz on seed 4.
