# Run 4: receive lanes with the shared word path, out of context

The receive lane unit was rebuilt so that only the gearbox and word lock stay per lane and one word pipeline, one training controller, one deskew memory and one counter pipeline serve the eight lanes of a link. Each step below was run with `SEED=n sh flow/ooc/ooc_lane_rx.sh` (rx_clk asked at 200 MHz, core_clk at 120 MHz, static placer). The LUT figure is nextpnr's "Total LUT4s" for one link, which includes carry and LUT RAM cells.

The first netlist (commit 856f43c) reached 57.8, 58.0 and 57.5 MHz on seeds 1 to 3. Its worst path was the CRC32 state update, 20 LUTs deep:

```
Info:   clk-to-q  0.40  0.40 Source word_path.s4_state_TRELLIS_FF_Q_39.Q
Info:    routing  0.90  1.29 Net word_path.crc[28] (65,52) -> (64,52)
...
Info: 4.64 ns logic, 12.65 ns routing
```

The CRC and the keystream were written as loops over 64 bit steps. yosys kept them as chains, and abc9 spent 663 s on the module. Written as GF(2) matrices they map to balanced XOR trees, abc9 takes 6 s, and seed 1 reached 139.6 MHz. The paths that limited the later steps were, in turn: the CRC compare, the deskew write enable waiting on the region fill, the arbiter's rotation, the relock-try arithmetic in the training controller, the counter RAM read behind a multiplexed index, the deskew read address, the grant-to-state-valid decode, and the training controller's tap arithmetic. Each was cut by a register or by moving the arithmetic a stage ahead. Leaving the gearbox's last shift to the shared pipeline (commit 70e5727) removed one 67-bit multiplexer per lane.

| Step | Seeds run | rx_clk (MHz) | LUT4 |
|---|---|---|---|
| first netlist, 856f43c | 1, 2, 3 | 57.8, 58.0, 57.5 | 7,001 |
| GF(2) matrices | 1 | 139.6 | 5,751 |
| CRC verdict split, arbiter and deskew write | 1, 2 | 148.1, 144.2 | 5,666 |
| counter index and relock tries registered, deskew read address, 0bc7df8 | 1, 2 | 161.2, 139.5 | 5,740 |
| gearbox shift shared, grant lane and deskew write registered, 70e5727 | 1 | 165.0 | 4,580 |
| training tap arithmetic ahead, arbiter priority from the grant register | 1, 2, 3, 4 | 169.7, 172.5, 165.4, 169.6 | 4,592 |

core_clk (the RX CDC FIFO's read side) met 120 MHz on every run, at 175 to 192 MHz (188.7, 186.4, 189.2 and 186.4 MHz on the four seeds of the last step). The last step's netlist has 2,782 flip-flops and 2 EBR per link.

The 200 MHz aim is not met on any seed. The remaining worst paths are each about 5.8 to 6.2 ns and mostly routing (4 to 4.6 ns): the arbiter from the eight lanes' full flags to the grant, the meta-frame lock to the lane's lock flag, and the counter pipeline's saturating adder. The next step is to register the lanes' requests beside the arbiter, which adds a lane cycle to the lane receive pipeline of the specification's round trip, and to split the counter sum from its saturation. Neither was tried.
