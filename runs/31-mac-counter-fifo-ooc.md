# Run 31: MAC counter read stage and receive FIFO write stage, one port out of context

Run 28 (shipping image of commit 54d7488) missed 125 MHz on three MAC clocks. The worst paths were all in the MAC register and FIFO write logic:

```
gtx_clk seed 3        119.3 MHz  8.38 ns, 6.90 routing, 7 levels  ports[2].mac.gtx_addr -> gtx_req/gtx_write decode -> transmit_mac.counters fresh/updated -> count (LUT RAM WD)
rgmii_rxc[2] seed 4   118.7 MHz  8.42 ns, 7.13 routing, 6 levels  rxc_addr -> decode -> receive_mac.counters fresh -> updated -> count (LUT RAM WD)
rgmii_rxc[3] seed 1   120.1 MHz  7.03 ns routing, 5 levels        receive_mac.frame_good (84,19) -> room -> fifo_data (45,26)
```

## Cause and fix

The counter bank's clearing read changed the RAM write data in the cycle of the read, so the register decode of the registered request, the slot compare and the fresh multiplexer sat in one cycle in front of the LUT RAM. Commit 860b92e registers the read and its slot in the bank and serves the read one cycle later. The read that races an update's write is known from its request a cycle ahead and folded into update_fresh, so the write data comes from registers only. The race outcome is kept: the read returns the value before the increment and the counter keeps the increment. The gtx and rxc bridges go from LATENCY 2 to 3.

The receive MAC chose its FIFO word from frame_good, the room flag and the write_held decision in the cycle that drove fifo_data, which sits at the EBR. Commit 58f0206 decides the entry beside the frame logic and copies it into fifo_write and fifo_data one cycle later.

## Results

Both runs are `flow/ooc/ooc_mac.sh OUTDIR 1` (port 0 at its own pins, 167 MHz on rgmii_rxc and gtx_clk, 120 MHz on core_clk, seed 1), before on commit 54d7488 and after on commit 58f0206.

| Figure | Before | After |
|---|---|---|
| rgmii_rxc | 177.3 MHz | 195.1 MHz |
| gtx_clk | 176.7 MHz | 186.5 MHz |
| core_clk | 159.8 MHz | 166.4 MHz |
| LUT4 of mac_port (yosys stat) | 1,180 | 1,191 |
| TRELLIS_FF of mac_port | 1,439 | 1,487 |

Worst paths, as reported by nextpnr:

```
before gtx_clk    5.66 ns, 4.19 routing, 7 levels  gtx_addr -> gtx_req/gtx_write decode -> counters.updated -> count (RAMW)
before rgmii_rxc  5.64 ns, 3.98 routing, 7 levels  event_length -> add_slot -> counters.entry_fresh
after  gtx_clk    5.36 ns, 1.10 routing, 0 levels  transmit_fifo EBR -> out_parts
after  rgmii_rxc  5.13 ns, 3.29 routing, 8 levels  cdc_fifo rd_gray_sync -> rd_ptr_at_wr (Gray to binary)
```

Both MAC clocks were already above the 165 MHz aim before the change, so the out-of-context run does not show the device failure. It shows only that the gtx register path is gone from the top and that no new path took its place. The whole-device routes on four seeds were not run for this change. They decide whether the three paths above close in the device.
