# Run 50: routed crossings against the launch period

The netlists are both images of commit eaf55bc (the upgrade at its 1,536-word buffer), each placed and routed once on its committed seed with `make pnr-shipping-2 pnr-upgrade-3` (static placer, router2, EBRs bound by flow/ebr_place.py, no regions). The crossing check of the present commit, which bounds each arrival by the smaller of its launch and capture periods, was then run on both reports, and so was the check of commit eaf55bc, which bounded every crossing by the capture period alone.

Both routes converged, in 176 s (shipping) and 268 s (upgrade) of router2. Neither meets every clock, and neither has a hold violation. The EBR check passed on both, and every reset spread is within its period (worst 4.57 of 6.67 ns on tx_lanes_b.regs_rst_local, shipping, and 6.14 of 11.11 ns on queue.control_rst, upgrade).

| Clock (target MHz) | shipping seed 2 | upgrade seed 3 |
|---|---|---|
| core_clk (90) | 84.2 | 71.9 |
| txa_clk (150) | 164.2 | 160.8 |
| txb_clk (150) | 164.1 | 144.8 |
| rxa_clk (150) | 152.3 | 156.8 |
| rxb_clk (150) | 144.5 | 140.6 |
| gtx_clk (125) | 127.7 | 129.5 |
| mgmt_clk (50) | 92.6 | 87.1 |
| rgmii_rxc[0] to [3] (125) | 143.2 to 172.4 | 146.4 to 157.3 |
| TRELLIS_COMB, DP16KD | 49,711, 87 | 58,871, 127 |

## Crossings

The Gray pointers that the capture period let through are all short on these routes. The worst into core_clk is 1.64 ns (plane B's RX CDC FIFO write pointer, shipping) against 6.67 ns, and the worst anywhere is 2.41 ns (port 0's RGMII RX FIFO read pointer, upgrade) against 8.00 ns.

| Into | Bound before (ns) | Bound now (ns) | Shipping worst (ns) | Upgrade worst (ns) |
|---|---|---|---|---|
| core_clk from the lane clocks | 11.11 | 6.67 | 1.75 | 2.38 |
| core_clk from gtx_clk | 11.11 | 8.00 | 4.80 | 6.26 |
| core_clk from rgmii_rxc | 11.11 | 8.00 | 1.37 | 1.38 |
| mgmt_clk, the register hub's answer | 20.00 | 6.67 | 8.72 | 11.10 |
| mgmt_clk, the hub's outcome flags | 20.00 | 6.67 or 8.00 | within | within |
| every other capture clock | its period | unchanged or lower | within | within |
| inputs over their bound | 0 | | 34 | 32 |

The misses are all in the register hub's answer path. Each register bridge holds its answer on its own domain clock, and the hub selects the answer of the domain it serves, byte by byte, into done_rdata, done_status and the late-data LUT RAM (late_store) on mgmt_clk. Every one of these inputs has all ten bridge clocks among its launching clocks, so its bound is 6.67 ns.

```
crossing into posedge mgmt_clk: 8.72 ns exceeds the 6.67 ns bound (mgmt.hub.done_status_TRELLIS_FF_Q_DI_PFUMX_Z_BLUT_LUT4_Z -> mgmt.hub.done_status_TRELLIS_FF_Q.M, ...)
crossing into posedge mgmt_clk: 8.32 ns exceeds the 6.67 ns bound (mgmt.copy.copy_b.0.0_DOA6_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_24 -> mgmt.hub.done_rdata_TRELLIS_FF_Q_1.DI, ...)
crossing into posedge mgmt_clk: 7.53 ns exceeds the 6.67 ns bound (mgmt.copy.copy_a.0.0_DOA2_..._PFUMX_Z_BLUT_LUT4_Z -> mgmt.hub.done_rdata_TRELLIS_FF_Q_14.M, ..., from posedge rxb_clk)
```

| Inputs | Shipping | Upgrade |
|---|---|---|
| done_rdata, arrivals of the bridge clocks only | 32, 7.22 to 8.32 ns | 17, 6.73 to 7.43 ns |
| done_rdata, the arrival named as rxb_clk's | none | 3, 6.83 to 7.53 ns |
| done_rdata, done_status and late_store, arrivals that include the hub's own mgmt_clk state | 1, 8.72 ns | 11, 9.07 to 11.10 ns |
| late_store, arrivals of the bridge clocks only | 1, 6.82 ns | none |

In shipping seed 2 the capture flop of done_rdata bit 1 is at (66, 47), and the bridges' answer flops that reach it lie in columns 47 to 90 and rows 39 to 64, behind 3 to 8 LUT levels of the select. A region around the hub would shorten the routes but not the select, and was not tried. Where the hub's own mgmt_clk state shares an input, nextpnr names only one of its arrivals, so the others, the hub's 20 ns paths among them, are held to 6.67 ns. These figures are therefore an upper bound on the crossing arrivals of those inputs.

A mend that adds no feature is a kept mgmt_clk register per bridge beside the hub, loaded from the bridge's held answer when the synchronized acknowledge arrives, so that each crossing is one hop from flop to flop and the select runs from mgmt_clk flops. It costs about 34 flops per bridge and one mgmt_clk cycle on every register read. It is RTL work on reg_hub and was not tried here.

## Check faults found on these reports

The first version of the traced bound refused 33 inputs per image as undetermined. nextpnr splits a LUT RAM into one cell per bit (late_store...$DPRAM_COMB0 to 3, input WD), which the trace did not map, and the trace reached mdio's synchronizer through the pin's own tristate driver while nextpnr launches it from the pad. It also judged every arrival at an input on the fastest launching clock, so a held outcome flag one LUT from its gtx_clk bridge (1.92 ns) failed on the hub's own 9.17 ns mgmt_clk path. The check now maps the LUT RAM bits, reads a bidirectional pin from its pad and judges the arrival that nextpnr names on its own clock, which left no input undetermined and the 34 and 32 misses above.

We then traced every input that nextpnr times from its own clock alone, about 89,000 (shipping) and 102,000 (upgrade). The trace reached another clock at 432 and 864 of them, the output registers of the RX CDC, RGMII RX and port TX FIFOs. Their EBRs are 36 bits wide, where every output bit is read on CLKB, and the trace had taken DOA from CLKA, the write clock. With that mended the trace agrees with nextpnr on every input it can map, so the check now fails any such input whose trace leaves its clock. The 184 inputs of the I/O registers cannot be mapped and are counted in crossings.txt. The final check gives the same 34 and 32 misses, in 4.5 and 5.4 s per run.

## Not run

Seeds other than the committed ones, `make pnr-summary` over four seeds, the I/O budgets, the flash image and any simulation were not run. flow/timing_summary.py was run on these two runs with the other seeds absent, and it judged both images as failing.
