# Run 19: the shipping image on four seeds and the upgrade on two, with every unit fix of runs 12 to 16

The netlists are both images of commit 07ae513, which adds to run 18 the queue's later path cuts (run 12), the receive lane changes of run 16, the failover unit's registered drop sum and status flag, the registered rxc and gtx register requests (bridge LATENCY 2 there) and the registered MAC counter increments. `make pnr IMAGES=shipping SEEDS="1 2 3 4"` and `make pnr IMAGES=upgrade SEEDS="1 2"` ran side by side on a clean checkout (static placer, router2). Placement took 371 to 539 s and routing 205 to 382 s.

| Clock (target MHz) | shipping 1 | shipping 2 | shipping 3 | shipping 4 | upgrade 1 | upgrade 2 |
|---|---|---|---|---|---|---|
| core_clk (90) | 92.4 | 92.8 | 89.9 | 93.3 | 78.0 | 84.7 |
| txa_clk (150) | 148.4 | 167.5 | 169.6 | 145.2 | 171.3 | 147.8 |
| txb_clk (150) | 173.4 | 173.1 | 148.8 | 152.0 | 155.0 | 163.6 |
| rxa_clk (150) | 103.2 | 98.7 | 109.2 | 94.2 | 100.2 | 98.9 |
| rxb_clk (150) | 125.7 | 126.8 | 130.1 | 132.9 | 125.0 | 128.8 |
| gtx_clk (125) | 150.3 | 140.4 | 138.7 | 144.4 | 125.8 | 134.8 |
| rgmii_rxc[0..3] (125) | 148.2 to 160.1 | 135.2 to 148.5 | 136.3 to 164.6 | 149.9 to 170.6 | 119.0 to 141.6 | 125.8 to 153.9 |
| mgmt_clk (50) | 76.3 | 91.8 | 104.7 | 99.8 | 72.5 | 88.5 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Every routed crossing is within its capture period on all six runs. TRELLIS_COMB is 47,947 in the shipping image and 55,639 in the upgrade.

core_clk meets 90 MHz on three of the four shipping seeds, and seed 2 meets every clock but the two receive lane clocks. The transmit lanes meet 150 MHz on seeds 2 and 3 of both links and miss by up to 3 % on one link of seeds 1, 3 and 4 (the CDC fill into the peak register, the builder's lane sums). The worst paths:

```
shipping rxa_clk  9.69 to 10.62 ns  regs.address -> regs.gather_add       routing 8.2 to 9.0 ns
shipping rxb_clk  7.52 to 7.95 ns   word_path.requested -> word_path.select, regs.read_index -> regs.sum_add
shipping core_clk 10.72 to 11.13 ns deframer.rd_ptr -> deframer.store (LUT RAM), queue.w_page_chan -> queue.ctx_drop
upgrade  core_clk 12.82 ns          link_a.deframer.d1_word -> deframer.far_xon  routing 11.35 ns
upgrade  rgmii_rxc[0] 8.41 ns       ports[0].mac.rxc_addr -> receive_mac.reg_rdata
```

On rxa_clk, 144 to 173 inputs of the receive lane counters fail, all from the register request's address flop. The placer puts that flop at X = 88, beside the management unit's bridge, and the counters at X = 11 to 15 with plane A's lanes, so the request crosses the device and is decoded in one cycle. Plane B's lanes are on the bridge's side, which is why rxb_clk is 25 MHz faster. The next commit takes the request through one more register (rxa and rxb bridges at LATENCY 5, proved in formal/bridge) and forms the counter index from the incoming address.

## What failed or was not checked

Both receive lane clocks miss 150 MHz on every seed; the upgrade's core_clk reaches 78.0 and 84.7 MHz, set on seed 1 by plane A's deframer spread over the device. No run passes every clock, so no bitstream was packed.
