# Run 8: shipping image with the shared lane word paths, seeds 1 and 2

The netlist is the shipping image of commit 758a864, the first with both rebuilt lane units, the register access fixes and the shipping gaps: `sh flow/synth.sh shipping`, then `sh flow/pnr.sh` on seeds 1 and 2 side by side, static placer and router2. Router1 had not converged after 25 minutes on the netlist of the receive lanes alone (137,000 arcs left and falling by about 200 a minute), so this run moved flow/pnr.sh to router2, which routed in 258 s.

| | run 2 (widelut, seed 1) | run 8, seed 1 | run 8, seed 2 |
|---|---|---|---|
| TRELLIS_COMB | 58,421 (69 %) | 47,393 (56 %) | 47,393 (56 %) |
| DP16KD | 81 | 87 | 87 |
| core_clk (90 MHz) | 97.2 | 54.3 | 65.2 |
| txa_clk, txb_clk (150 MHz) | 155.5, 165.3 | 112.6, 96.7 | 115.4, 87.7 |
| rxa_clk, rxb_clk (150 MHz) | 109.5, 142.7 | 81.4, 104.8 | 82.7, 93.5 |
| gtx_clk (125 MHz) | 145.8 | 109.9 | 128.4 |
| rgmii_rxc[0..3] (125 MHz) | 149.6 to 174.1 | 124.8 to 139.2 | 135.0 to 150.0 |
| mgmt_clk (50 MHz) | 115.6 | 87.5 | 91.8 |
| hold violations | not checked | 0 | 0 |

Both seeds fail, so nextpnr wrote no bitstream.

## Causes

Three kinds of path set the figures, and none of them is the lane word path that the rebuild targeted.

The receive and transmit lane clocks, gtx_clk and one RXC start at the output register of their domain's reset synchronizer, which the placer puts near the middle of the device because the reset also reaches the register bridges and the monitors there. The reset then crosses the device into logic that uses it as a synchronous input:

```
clk-to-q  0.40  0.40 Source clocks.rxa_reset.hold_TRELLIS_FF_Q.Q
routing   5.68  6.08 Net dom_rst[9] (101,50) -> (18,21)
...                  rx_lanes_a.lanes[*].lane.word_full (LUT chain)
2.22 ns logic, 10.07 ns routing                                     (rxa_clk, seed 1)

clk-to-q  0.40  0.40 Source clocks.txb_reset.hold_TRELLIS_FF_Q.Q
routing   9.63 10.03 Net dom_rst[8] (106,56) -> (93,14)
0.57 ns logic, 10.82 ns routing                                     (txb_clk, seed 2)
```

On core_clk the worst path of seed 1 starts at the register bridge's address register, placed by the management unit, and reaches the queue's LUT RAM read ports, whose data feed the compare chain of the queue's full flags in the same cycle:

```
clk-to-q  0.40  0.40 Source mgmt.bridges[1].bridge.reg_addr_TRELLIS_FF_Q.Q
routing   6.18  6.57 Net dom_reg_addr[13] (80,57) -> (37,89)
...                  queue.pages_freed, queue.limit_ram, queue.pages_taken (CCU2C) -> queue.full
3.46 ns logic, 14.97 ns routing
```

Seed 2's core path lies inside the queue alone, from queue.took_chan through the pages_taken LUT RAM and the same compare chain, 15.3 ns (3.4 ns logic). The queue reached 128 to 132 MHz out of context, so the full device spreads this path over about four times the wire.

The crossing check of flow/timing_summary.py fails both seeds as well: the routed worst path from core_clk into rxa_clk is 8.61 ns (seed 1) and 7.06 ns (seed 2) against the 6.67 ns period, and core_clk into rgmii_rxc[1] is 8.19 ns against 8.00 ns on seed 1. nextpnr does not time these paths, so the placer is free to stretch them.

## Tried and not kept

A floorplan that kept each link core on the side of its own lanes (flow/floorplan.py, region constraints before placement) made the placer's own core_clk estimate worse on the same netlist, 45.6 MHz against 54.2 MHz, because the queue's read port then sits between two distant users. It is not part of the flow.

## What follows

- Each unit gets a registered copy of its domain reset for its synchronous logic, so that no reset net crosses the device in a timed path.
- The queue's register read gets its own read port, the core register request is registered beside each unit, and the core domain's bridge latency rises to match.
- The queue's full-flag path (LUT RAM, then a CCU2C compare) is pipelined.
- The crossing bound needs the crossing flops of each lane CDC FIFO kept beside each other, which the placer does not do for untimed paths.
