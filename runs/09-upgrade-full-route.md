# Run 9: upgrade image at full size, seed 1, stopped in routing

The netlist is the upgrade image of commit 74d75b6 (RETRANSMIT = 1, REPLAY_WORDS = 1,024): `sh flow/synth.sh upgrade`, then `sh flow/pnr.sh` on seed 1, static placer and router2. It was run once, beside the shipping image's run 8, to see the upgrade at full size.

| | shipping, run 8 seed 1 | upgrade, run 9 seed 1 |
|---|---|---|
| LUT4 and CCU2C after synthesis | 34,089 and 3,490 | 39,194 and 4,659 |
| TRELLIS_COMB | 47,393 (56 %) | 55,428 (66 %) |
| TRELLIS_FF | 29,796 | 33,427 |
| DP16KD | 87 | 115 |

The EBR count grows by 28: 12 for the replay buffers and descriptor rings of both links, and 16 for the port TX FIFOs, which the specification deepens by one far-end window.

Placement finished in about 20 minutes. Router2 then ran for 32 minutes and did not converge: overused wires fell to 121 by iteration 50 and then moved between 58 and 256 up to iteration 348, where the run was stopped and nextpnr reported no routed figure and no hold result. The placer's own estimates before routing are below. On run 8 they differed from the routed figures by up to about a quarter either way (seed 1: core_clk 50.7 estimated against 54.3 routed, txb_clk 124.8 against 96.7).

| Clock | Target (MHz) | Estimate after placement (MHz) |
|---|---|---|
| core_clk | 90 | 44.4 |
| rxa_clk, rxb_clk | 150 | 73.1, 126.4 |
| txa_clk, txb_clk | 150 | 95.9, 116.7 |
| gtx_clk | 125 | 87.0 |
| rgmii_rxc[0..3] | 125 | 121.6, 100.0, 134.1, 142.2 |
| mgmt_clk | 50 | 95.4 |

## What follows

The upgrade image inherits every path of run 8 (reset nets across the device, the queue's full flags) and adds the replay path, which reached 95.8 MHz out of context (run 7). At 66 % the routing no longer converges in the time of a run, so the area of item 5 of the known issues has to come down before the upgrade can close: the receive lanes' counters and word path, and the upgrade's own 5,100 LUT4 and 1,170 carry cells. The fixes of run 8 (local reset copies, the queue's register port and the registered core requests) are in the next commit and have not been routed in either image.
