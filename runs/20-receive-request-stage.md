# Run 20: the receive lane register request staged, four shipping seeds

The netlists are both images of commit 3ebf322, which adds to run 19 one register on the receive lane register request's way from the management unit (rxa and rxb bridges at LATENCY 5, proved in formal/bridge like 1 to 4), the counter index formed from the incoming address, and the TX CDC fill registered beside its peak register. Same flow as run 19: `make pnr IMAGES=shipping SEEDS="1 2 3 4"` and `make pnr IMAGES=upgrade SEEDS="1 2"` side by side on a clean checkout. Placement took 368 to 488 s and routing 212 to 259 s.

| Clock (target MHz) | run 19, best of 4 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk (90) | 93.3 | 90.8 | 88.2 | 94.0 | 92.0 |
| txa_clk (150) | 169.6 | 140.0 | 166.9 | 162.6 | 151.6 |
| txb_clk (150) | 173.4 | 166.6 | 169.3 | 155.1 | 146.6 |
| rxa_clk (150) | 109.2 | 120.8 | 131.0 | 133.9 | 130.4 |
| rxb_clk (150) | 132.9 | 131.7 | 134.9 | 144.6 | 143.4 |
| gtx_clk (125) | 150.3 | 147.5 | 145.7 | 146.0 | 139.2 |
| rgmii_rxc[0..3] (125) | 135.2 to 170.6 | 140.5 to 163.6 | 130.5 to 161.3 | 139.2 to 156.9 | 127.3 to 158.6 |
| mgmt_clk (50) | 104.7 | 92.4 | 85.6 | 79.0 | 91.8 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every routed crossing is within its capture period. TRELLIS_COMB is 48,550. The upgrade image was not placed: on both seeds the static placer was still legalizing after 55 minutes (its overlap stuck at 2.4 % of logic cells on seed 2, against 7 to 15 minutes in runs 17 to 19), and both runs were stopped.

The request stage took the register path off rxa_clk: the lane counters no longer appear among its worst inputs (144 to 173 failing inputs in run 19, 0 to 27 here), and rxa_clk gains 11 to 36 MHz. Seed 3 meets every clock but the two receive lane clocks, which now miss by 11 % and 4 %. The worst paths:

```
rxa_clk  7.47 to 8.28 ns  word_path.requested -> grant_lane / lanes[n].word_taken, word_path.s3_payload -> s4_data_term (CRC32 data term)
                          regs.request -> regs.gather_add (seed 4)
rxb_clk  6.92 to 7.59 ns  word_path.requested -> read_lane, word_path.s3_payload -> s4_data_term / s4_skip
core_clk 10.63 to 11.34 ns ports[n].classify.word_rd -> queue.w_page_chan / w_data, queue.w_page_chan -> queue.ctx_drop
```

These are the out-of-context worst paths of run 16 (5.2 to 5.4 ns there) with about 2 ns more routing, and the classifier's output handshake into the queue, which crosses from each port to the middle of the device in one cycle. The receive lane clocks remain the target not met; the next commit registers the counter slot a cycle ahead, which removes the request flop from the gather path.
