# Run 32: every EBR bound to its site before placement

The netlists are those of run 28 (commit 7208693, both images), read unchanged. Each run is `sh flow/pnr.sh NETLIST OUTDIR SEED` (static placer, router2) from a clean export of the commit named in its column, where flow/ebr_place.py binds every DP16KD before placement and flow/ebr_check.py then compares the placement with the assignment. The free columns are run 28's own routes of the same netlists and seeds, without bound EBRs. Two of our runs went side by side on a machine also running other place-and-route jobs (load 6 to 12).

## The static placer's stall

Bound EBRs end the stall. Shipping seed 2 of run 28 held its EBR overlap at 17.2 % from iteration 605 to iteration 7,936, where it was stopped. With the EBRs bound, the static placer finished both seed 2 runs with no EBR overlap:

| Run | Static placer iterations | EBR overlap at the end | SA refinement |
|---|---|---|---|
| shipping seed 2, free (run 28) | 7,936, stopped | 17.2 % | not reached |
| shipping seed 2, bound (27ffc12) | 557 | 0.0 % | 332 s |
| upgrade seed 2, free (run 28) | 582 | 0.0 % | 508 s |
| upgrade seed 2, bound (27ffc12) | 563 | 0.0 % | 411 s |

The EBR check passed on every run of this record, for example:

```
ebr_check: plane_a 14, plane_b 14, queue_buffer 40, queue_tables 5, ports_bank0 20, ports_bank1 20, management 2
ebr_check: 115 EBRs placed, 115 assigned, 0 moved, 0 without a rule
ebr_check: PASS
```

## First rules (commit 27ffc12)

The first rules put each plane's EBRs in the edge columns (plane A from column 4, plane B from column 120), the queue buffer in the centre columns of rows 46, 70 and 82 with the free list and link table after it, and the ports in row 22.

Upgrade seed 2 placed but did not route. Router2's overused wires fell to 32 at iteration 150 and then rose to 417 at iteration 300 and 2,035 at iteration 333, when the run was stopped after about 20 minutes of routing. Run 28's free route of the same seed reached no overused wire at iteration 96. The same placement was routed again with `--router2-heatmap` up to iteration 120 (nextpnr is deterministic here, and both runs had 428 overused wires at iteration 17). runs/26-heat-summary.py over iterations 60 to 110 gives:

```
hottest 8 x 8 tiles: X 113 to 120, Y 70 to 77, 4346 (70 %)
    113 link_b.replay.retx.p_word[32]
     99 link_b.replay.retx.p_word[57]
cells placed in the box, by unit:
    503 link_b.replay
```

Link B's replay logic is drawn into the corner beside its replay EBRs, among plane B's receive lanes and CDC FIFO. The fix splits each plane's rule: the lane CDC FIFOs keep the edge columns, and the link core's EBRs start 22 columns in from the edge on their own side (commit 27d5df4, which also has the queue change below). With it, upgrade seed 2 placed (564 static iterations, SA 409 s) and routed with no overused wire at iteration 94 (340 s), against 96 iterations for the free route:

| Clock (target MHz) | free, seed 2 (run 28) | bound, seed 2 (27d5df4) |
|---|---|---|
| core_clk (90) | 96.6 | 95.8 |
| rxa_clk (150) | 141.5 | 123.2 |
| rxb_clk (150) | 144.8 | 142.1 |
| txa_clk (150) | 141.0 | 177.5 |
| txb_clk (150) | 141.8 | 145.9 |
| gtx_clk (125) | 130.9 | 128.5 |
| rgmii_rxc[0] (125) | 121.9 | 141.0 |
| rgmii_rxc[1] (125) | 129.1 | 141.4 |
| rgmii_rxc[2] (125) | 152.3 | 165.2 |
| rgmii_rxc[3] (125) | 128.4 | 125.0 |
| mgmt_clk (50) | 90.2 | 100.3 |

Hold is clean. The bound route misses rxa_clk, rxb_clk and txb_clk, and the free one those three, txa_clk and rgmii_rxc[0]. rxa_clk is 18 MHz worse than the free route, and its cause was not looked at. Its worst core_clk path now runs inside link B's deframer at the top right (`link_b.deframer.d0_control` (112,25) to (118,24)).

Shipping seed 4 routed with the first rules, but lost against the free route of run 28:

| Clock (target MHz) | free, seed 4 (run 28) | bound, seed 4 (27ffc12) | bound, seed 4 (f44417c) | bound, seed 4 (27d5df4) | bound, seed 2 (27ffc12) |
|---|---|---|---|---|---|
| core_clk (90) | 98.4 | 88.1 | 97.1 | 78.0 | 95.1 |
| rxa_clk (150) | 127.9 | 122.6 | 133.7 | 122.3 | 145.2 |
| rxb_clk (150) | 155.4 | 116.5 | 147.3 | 135.5 | 148.2 |
| txa_clk (150) | 164.3 | 139.1 | 164.4 | 164.9 | 153.9 |
| txb_clk (150) | 159.0 | 161.2 | 146.2 | 127.1 | 149.4 |
| gtx_clk (125) | 144.3 | 140.5 | 131.3 | 141.8 | 135.9 |
| rgmii_rxc[0] (125) | 149.9 | 130.1 | 150.7 | 150.7 | 136.4 |
| rgmii_rxc[1] (125) | 129.3 | 143.6 | 160.8 | 143.8 | 137.8 |
| rgmii_rxc[2] (125) | 118.7 | 138.2 | 151.1 | 151.2 | 127.4 |
| rgmii_rxc[3] (125) | 136.4 | 140.5 | 140.4 | 146.0 | 127.0 |
| mgmt_clk (50) | 96.5 | 68.7 | 101.1 | 89.1 | 80.4 |

No run has a hold violation. Router2 needed 53 iterations (165 s) for the free route of seed 4, and 166 (350 s), 80 (460 s) and 146 (346 s) for the three bound ones. Shipping seed 2 has no free figure, since run 28 stopped it in the placer.

The worst core_clk path ran from the queue control to the free list's logic across 28 columns (`queue.free_late_chan[0]` (67,72) to (39,73), 3.40 ns of routing), because the free list and link table had been given the leftover sites at columns 46 and 80. Commit f44417c places the two tables at the centre columns ahead of the buffer. On seed 4 it gives back core_clk (97.1 MHz) and mgmt_clk, and its worst core_clk path now stays inside the queue's write side (`queue.w_channel[4]` at (53,43) to (52,56)). It still misses rxb_clk (147.3) and txb_clk (146.2), where the free route missed rxa_clk and rgmii_rxc[2].

The final rules (commit 27d5df4) lost core_clk again on seed 4 (78.0 MHz). The worst path is not in the queue but on the register bus, from `core_addr[75]` at (75,12) to the VLAN table write of port 2's classifier at (74,13), with 3.58 ns of routing on its first net. In the shipping image that commit moves only the two EBRs of each link core. We have not found why the register bus got slower.

Shipping seeds 1 and 2 were then routed with the final rules as well (hold clean, EBR check PASS on both):

| Clock (target MHz) | free, seed 1 (run 28) | bound, seed 1 (27d5df4) | bound, seed 2 (27d5df4) |
|---|---|---|---|
| core_clk (90) | 99.4 | 88.6 | 92.3 |
| rxa_clk (150) | 151.3 | 111.3 | 133.8 |
| rxb_clk (150) | 143.4 | 115.2 | 137.0 |
| txa_clk (150) | 158.6 | 151.1 | 155.2 |
| txb_clk (150) | 159.0 | 161.3 | 155.8 |
| gtx_clk (125) | 134.0 | 129.4 | 144.5 |
| rgmii_rxc[0] to [3] (125) | 120.1 to 142.9 | 129.3 to 155.1 | 124.4 to 147.2 |
| mgmt_clk (50) | 95.7 | 97.7 | 94.5 |

On the shipping image the final rules lose core_clk and both receive lane clocks against the free routes of the same seeds (seed 1 by 10.8, 40.0 and 28.2 MHz). Binding the EBRs fixes the placer's stall and the upgrade's routing on seed 2, but as it stands it costs the shipping image timing, and the rules need more work before the release runs use them.

## Not done

- Every comparison above is one seed against one seed, and run 28's four free shipping seeds already spread core_clk from 94.9 to 99.4 MHz and rxb_clk from 143.4 to 155.4 MHz.
- flow/crossing_check.py and flow/reset_spread.py were not run on these routes, and `make pnr` (four seeds of both images) was not run with the EBRs bound.
- The placement pictures were drawn into each run folder and are not committed.
