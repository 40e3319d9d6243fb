# Run 14: reset crossings and FIFO holds kept per port, port units out of context

Run 10 showed two reset faults on gtx_clk and the rxc clocks. yosys had merged the reset crossings of the four port TX FIFOs (core_rst_at_gtx, gtx_rst_at_core) into one pair of flops, and with them the read-side hold LUT, so port 1's read logic took its hold from port 0's. Commit 8477dd3 kept the local reset copies apart, but its netlist still has one pair of crossing flops for the four ports and one write-side hold LUT that all four share. The port RX FIFOs' hold LUT took rxc_rst straight from the synchronizer in the clock module, which costs 3.9 to 4.8 ns of routing before the fill counter.

The fix keeps every reset crossing and reset synchronizer per instance with a keep attribute on its always block, and gives each side of each CDC FIFO (async_fifo, mac_tx_fifo) a hold flop of its own, loaded from the domain reset and the other side's crossing. The synchronizer then drives one flop input per FIFO side. The hold starts and ends one cycle after the reset, which doc/spec.rst (Domain resets) now states.

## Flops per reset block

`python3 flow/reset_copies.py` on the shipping image synthesized with `sh flow/synth.sh shipping`, before on the RTL of commit 8477dd3, after on that of commit 0d86fe9. Each count is instances times bits, so a merged block shows fewer.

| Block | Instances × bits | Before | After |
|---|---|---|---|
| mac_tx_fifo gtx_rst_at_core | 4 × 2 | 2 | 8 |
| mac_tx_fifo core_rst_at_gtx | 4 × 2 | 2 | 8 |
| mac_tx_fifo write hold (wr_hold, core_held) | 4 × 2 | one LUT for all four ports | 8 |
| mac_tx_fifo read hold (gtx_rst_local and a LUT before) | 4 × 1 | 4 | 4 |
| mac_rx_fifo rxc_rst_at_core | 4 × 2 | 0 (merged into the FIFO's own crossing) | 8 |
| async_fifo rd_rst_at_wr, wr_rst_at_rd | 8 × 2 each | 16, 16 | 16, 16 |
| async_fifo wr_hold, rd_hold | 8 × 1 each | a LUT each | 8, 8 |
| reset_sync meta, count and hold | 11 × 2, 11 × 6 | 22, 66 | 22, 66 |
| mac_port rxc_rst_local, gtx_rst_local | 4 × 1 each | 4, 4 | 4, 4 |
| link_rx_lanes, link_tx_lanes local copies | 2 × 1 each | 2, 2 | 2, 2 |
| lane_rx, lane_tx local copies | 16 × 1 each | 16, 16 | 16, 16 |
| TRELLIS_FF, whole image | | 30,159 | 30,202 |
| LUT4, whole image | | 33,984 | 34,088 |

`make synth reset-copies` on commit c51402c, which changes only comments after 0d86fe9, gives the same counts in both images and the same shipping totals (upgrade image 39,576 LUT4 and 33,841 TRELLIS_FF). The local copies of commit 8477dd3 already survived, and the async_fifo crossings were never merged because no two of them share both clock and reset. On a small case of two async_fifo instances on one pair of resets (tests/cases/reset_copies/two_units.v) the crossings and holds keep 4 and 2 flops with the keep attributes and drop to 2 and 1 without them, and the reset_sync meta flops drop from 6 to 4.

## Out of context

Commands: `sh flow/ooc/ooc_mac.sh build/mac/ooc_seedN N` (port 0 with an 8 KB TX FIFO, rgmii_rxc and gtx_clk against 167 MHz, core_clk against 120 MHz) and `SEED=N sh flow/ooc/ooc_tx_fifo.sh` (16 KB TX FIFO with mac_tx, whose harness now gives the MAC a registered reset copy as mac_port does), static placer, N = 1 and 2, on the working tree of commit 0d86fe9.

| Unit | Seed | rgmii_rxc MHz | gtx_clk MHz | core_clk MHz | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| mac_port | 1 | 187.6 | 184.3 | 169.3 | 2,707 | 2,074 |
| mac_port | 2 | 170.8 | 186.7 | 154.0 | 2,707 | 2,074 |
| mac_tx_fifo 16 KB | 1 | | 186.4 | 150.2 | 876 | 798 |
| mac_tx_fifo 16 KB | 2 | | 186.4 | 147.3 | 876 | 798 |

Every clock meets its target on both seeds, and no reset net is on a worst path. The same TX FIFO script gave 189.4 and 190.8 MHz on gtx_clk and 142.6 and 151.9 MHz on core_clk on seeds 1 and 2 in run 5. The port was not run out of context on the RTL before this change, so it has no before figures. The worst paths:

```
mac_port seed 2, rgmii_rxc:  harness scan register -> receive_mac register decode -> reg_rdata LSR
                             1.76 ns logic, 4.09 ns routing, 5.86 ns
mac_port seed 1, rgmii_rxc:  cdc_fifo.rd_gray_sync -> Gray decode -> rd_ptr_at_wr, 5.33 ns
mac_port seed 2, gtx_clk:    transmit_mac.crc -> CRC32 terms -> crc, 1.48 ns logic, 3.88 ns routing
tx_fifo both seeds, gtx_clk: bank[0] EBR DOB (4.26 ns clock-to-out) -> out_parts, 5.37 ns
tx_fifo seed 2, core_clk:    sop_q -> room compare -> wr_row, 2.50 ns logic, 4.29 ns routing
```

The worst rgmii_rxc path of seed 2 has 0.13 ns in hand. It starts at the harness's scan chain, which stands for the request register of reg_bridge, and ends at the clear of the receive MAC's read data register.

## Not checked

- No full-device place and route was run, so it is not shown that the kept flops are placed beside their ports or that the run 10 paths are gone.
- Out of context the reset synchronizers sit next to the port, so these runs cannot show the routing from the clock module that run 10 measured.
- Hold is not reported by nextpnr-ecp5.
