# Run 10: shipping image with local reset copies and the registered core requests, seeds 1 and 2

The netlist is the shipping image of commit d62ee1d, which adds to run 8 a registered copy of the domain reset in each lane and port unit, a separate register read port in the queue, and the core register request registered beside each core unit with core latency 2. Same flow as run 8: `sh flow/synth.sh shipping`, `sh flow/pnr.sh` on seeds 1 and 2 side by side, static placer and router2 (222 s and 176 s of routing).

| Clock (target MHz) | run 8 seed 1 | run 8 seed 2 | run 10 seed 1 | run 10 seed 2 |
|---|---|---|---|---|
| core_clk (90) | 54.3 | 65.2 | 61.4 | 65.4 |
| txa_clk (150) | 112.6 | 115.4 | 96.0 | 102.2 |
| txb_clk (150) | 96.7 | 87.7 | 112.4 | 104.4 |
| rxa_clk (150) | 81.4 | 82.7 | 88.6 | 93.4 |
| rxb_clk (150) | 104.8 | 93.5 | 109.1 | 106.6 |
| gtx_clk (125) | 109.9 | 128.4 | 114.2 | 121.0 |
| rgmii_rxc[0..3] (125) | 124.8 to 139.2 | 135.0 to 150.0 | 112.9 to 139.5 | 119.8 to 157.7 |
| mgmt_clk (50) | 87.5 | 91.8 | 74.4 | 79.1 |
| hold violations | 0 | 0 | 0 | 0 |
| TRELLIS_COMB | 47,393 | 47,393 | 47,994 | 47,994 |

The register path no longer appears on core_clk, and the reset nets no longer set txb_clk or gtx_clk. Every clock except mgmt_clk still fails. The worst paths now:

```
core_clk, seed 1:  queue.took_chan -> pages_taken / pages_freed LUT RAM -> compare -> pool and full flags
                   3.55 ns logic, 12.74 ns routing
rxa_clk, seed 1:   rx_lanes_a.lanes[0].lane.rst_local -> rx_lanes_a.rx_rst_local (83,27) -> (18,19), 4.07 ns
                   2.56 ns logic, 8.73 ns routing
txa_clk, seed 1:   tx_lanes_a.builder.s3_folded -> CRC32 byte terms -> s4_term
                   2.73 ns logic, 7.68 ns routing
```

Yosys merged the reset copies of each clock into one flop, as the unit-level trial had shown, and the placer put plane A's copy at x = 83, on the wrong side of the device. The transmit word builder's CRC32 step, which meets 208 to 218 MHz out of context, spreads over up to six tiles in the full device.

The crossing check still fails seed 1: core_clk into gtx_clk 10.28 ns against 8.00 ns, and core_clk into rxa_clk 6.87 ns against 6.67 ns. Seed 2 passes it.

## What follows

- Keep one reset copy per unit: give each copy an input that yosys cannot merge (for example the unit's own reset release count), or instantiate the flops so that they keep their names.
- Pipeline the queue's full and pool flags by one cycle, as the queue's own out-of-context run (79 MHz) already shows is needed.
- Keep the word builder's CRC32 stages in one region, or split the byte terms over one more stage.
