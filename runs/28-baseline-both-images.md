# Run 28: both images of commit 7208693 on four seeds, the baseline for the distance changes

The netlists are both images of commit 7208693 (the RTL of commit 54d7488), synthesized on a clean checkout with `make synth` and routed with `make pnr-runs` (static placer, router2, no floorplan, eight runs side by side). Synthesis took 7 minutes. The shipping image placed and routed in 13 minutes on seeds 1, 3 and 4. The figures below were read from each run's report.json by flow/timing_summary.py and flow/worst_paths.py.

| Clock (target MHz) | run 21, best of 4 | ship 1 | ship 3 | ship 4 | upg 1 | upg 2 | upg 4 |
|---|---|---|---|---|---|---|---|
| core_clk (90) | 92.1 | 99.4 | 94.9 | 98.4 | 80.0 | 96.6 | 93.0 |
| txa_clk (150) | 166.1 | 158.6 | 139.0 | 164.3 | 145.5 | 141.0 | 153.9 |
| txb_clk (150) | 174.5 | 159.0 | 154.2 | 159.0 | 168.7 | 141.8 | 145.5 |
| rxa_clk (150) | 135.6 | 151.3 | 129.3 | 127.9 | 129.8 | 141.5 | 132.6 |
| rxb_clk (150) | 148.2 | 143.4 | 144.0 | 155.4 | 122.4 | 144.8 | 158.3 |
| gtx_clk (125) | 148.3 | 134.0 | 119.3 | 144.3 | 124.6 | 130.9 | 121.3 |
| rgmii_rxc[0..3] (125) | | 120.1 to 142.9 | 128.0 to 134.8 | 118.7 to 149.9 | 126.7 to 139.4 | 121.8 to 152.3 | 117.2 to 148.7 |
| mgmt_clk (50) | | 95.7 | 98.0 | 96.5 | 80.7 | 90.2 | 75.1 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

TRELLIS_COMB is 46,068 in the shipping image and 54,107 in the upgrade, with 87 and 115 DP16KD. Every routed crossing is within its capture period (worst 13.32 ns of 20.00 into mgmt_clk, upgrade seed 4) and every reset spread within one period (worst 6.39 ns of 11.11 for queue_rst, shipping seed 1). No run meets every clock, so the release rule is not met for either image.

Two runs did not finish:
- Shipping seed 2 stalled in the static placer, with the RAM overlap at 17.2 % from iteration 4,000 to 7,165 (41 minutes). It was stopped.
- Upgrade seed 3 placed but did not converge in routing. Its overused wires fell to 575 at iteration 34 and rose to 3,656 by iteration 108, when it was stopped.
Upgrade seed 2, which stalled in placement on commit 66a6192, placed and routed here.

## Worst paths

nextpnr reports one path per clock and run, so the table gives each missed clock's worst path in every run where it missed. Coordinates are the placement grid (column, row).

| Clock | Run | MHz | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | upg 1 | 80.0 | 12.49 | 11.01 | 6 | link_b.deframer.rst | 97,57 | link_b.replay.retx.pointer | 63,73 |
| gtx_clk | ship 3 | 119.3 | 8.38 | 6.90 | 7 | ports[2].mac.gtx_addr | 104,19 | transmit_mac.counters.count (LUT RAM) | 99,11 |
| gtx_clk | upg 4 | 121.3 | 8.24 | 4.14 | 0 | ports[3].mac.transmit_fifo segment RAM | 105,22 | transmit_fifo.out_parts | 93,23 |
| gtx_clk | upg 1 | 124.6 | 8.03 | 6.55 | 7 | ports[2].mac.gtx_addr | 114,27 | transmit_mac.counters.count (LUT RAM) | 108,16 |
| rgmii_rxc[0] | upg 2 | 121.8 | 8.21 | 6.37 | 8 | ports[0].mac.rxc_addr | 97,31 | receive_mac.counters.entry_fresh | 93,27 |
| rgmii_rxc[2] | upg 4 | 117.2 | 8.53 | 7.05 | 7 | ports[2].mac.rxc_addr | 105,27 | receive_mac.counters.count (LUT RAM) | 95,25 |
| rgmii_rxc[2] | ship 4 | 118.7 | 8.42 | 7.13 | 6 | ports[2].mac.rxc_addr | 96,20 | receive_mac.counters.count (LUT RAM) | 87,23 |
| rgmii_rxc[3] | ship 1 | 120.1 | 8.33 | 7.03 | 5 | ports[3].mac.receive_mac.frame_good | 84,19 | receive_mac.fifo_data | 45,26 |
| rxa_clk | ship 4 | 127.9 | 7.82 | 6.71 | 4 | rx_lanes_a.word_path.s2_window | 8,21 | word_path.s3_payload | 10,30 |
| rxa_clk | ship 3 | 129.3 | 7.74 | 6.23 | 6 | rx_lanes_a.regs.read_index | 47,12 | regs.take_read | 40,13 |
| rxa_clk | upg 1 | 129.8 | 7.70 | 6.46 | 5 | rx_lanes_a.word_path.s2_window | 10,17 | word_path.s3_payload | 10,30 |
| rxa_clk | upg 4 | 132.6 | 7.54 | 5.71 | 8 | rx_lanes_a.train.t3_in | 10,6 | train.t4_state | 6,7 |
| rxa_clk | upg 2 | 141.5 | 7.07 | 6.03 | 2 | rx_lanes_a.regs.retrain | 44,15 | lanes[5].lane.gearbox.slip_back | 3,5 |
| rxb_clk | upg 1 | 122.4 | 8.17 | 7.41 | 2 | mgmt.bridges[10].bridge.acknowledge | 120,32 | bridge.dom_reset | 120,32 |
| rxb_clk | ship 1 | 143.4 | 6.97 | 5.73 | 5 | rx_lanes_b.word_path.s2_window | 117,78 | word_path.s3_payload | 110,86 |
| rxb_clk | ship 3 | 144.0 | 6.94 | 5.34 | 7 | rx_lanes_b.regs.read_index | 103,63 | regs.take_read | 111,60 |
| rxb_clk | upg 2 | 144.8 | 6.91 | 6.02 | 3 | rx_lanes_b.word_path.s3_payload | 117,78 | word_path.s4_partial | 114,88 |
| txa_clk | ship 3 | 139.0 | 7.20 | 6.26 | 3 | tx_lanes_a.lanes[0].transmitter.held | 9,67 | transmitter.nibble | 4,65 |
| txa_clk | upg 2 | 141.0 | 7.09 | 5.78 | 5 | tx_lanes_a.lanes[1].transmitter.chunk_index | 11,68 | transmitter.held | 3,73 |
| txa_clk | upg 1 | 145.5 | 6.87 | 5.94 | 3 | tx_lanes_a.lanes[0].transmitter.chunk_index | 6,65 | transmitter.held | 2,75 |
| txb_clk | upg 2 | 141.8 | 7.05 | 5.73 | 5 | tx_lanes_b.lanes[3].transmitter.chunk_index | 119,11 | transmitter.held | 123,14 |
| txb_clk | upg 4 | 145.5 | 6.87 | 6.12 | 2 | mgmt.bridges[8].bridge.acknowledge | 110,37 | bridge.dom_rdata (enable) | 104,33 |

Routing is 75 to 90 % of every path. The receive lane paths that run 25 named (the training controller's delay count to a lane's phase flop, the word path's grant) are gone since the registered grant and the one-hot deskew. What is left falls into these groups:
- The shared word path's stage 2, where the lane's offset (s2_window[71:70]) selects one of four shifts of the 67-bit word ahead of the descrambler. The offset bits reach 67 multiplexers spread over 9 rows. The shift belongs in the lane, before its word is staged towards the shared side.
- Commands between the shared training controller or counter block and the lanes (retrain to a lane's slip, the counter RAM read), which the lane stages of the plan cover.
- The MAC statistics counters, whose clearing read changes the LUT RAM's write data in the cycle it is decoded, and the receive MAC's FIFO write decision, spread over 40 columns.
- The transmit lanes' gearbox, whose output nibble register is pulled to the output cell at the pin while its multiplexers stay with the sending register.
- The register bridges' domain side, where the handshake compare enables 32 response flops, and the upgrade's replay unit, which shares the deframer's reset copy 38 columns away.

![upgrade seed 2](28-placement.png)

The picture is upgrade seed 2 (one square per tile, colour by unit). The queue (green) sits in the left half between plane A's link core and the MACs, not in the centre.

## What follows

The lane stages and the queue buffer stages of the plan, the EBRs placed before placement, the shift moved into the lanes, a registered clearing read in the MAC counters, one more transmit output register per lane, the bridge response enable taken off the handshake, and a reset copy for each replay unit. All go into the next routed run of both images.
