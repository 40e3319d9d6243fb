# Run 4: the replay path of link_core out of context

We placed and routed link_core with the replay unit alone, `RETRANSMIT=1 sh flow/ooc/ooc_link.sh` (seed 1, static placer, clk constrained to 120 MHz, a third above the 90 MHz core clock). The run was repeated after each of three changes to rtl/retx/retx_link.v. Every figure below is the lower of nextpnr's two frequency reports for clk.

| Commit of retx_link.v | clk MHz | Worst path |
|---|---|---|
| a99dd40 | 82.8 | window count (N − A) into the cut decision of the transmit pointer, then into the buffer space count |
| 4f5e4fa, first part | 93.3 | window count into the admission check, then into the space count |
| 4f5e4fa | 94.6 | ack window check into the clear of the sequence state, then into the buffer write enable |
| e26a490, 4ec5b97 | 95.8 | head entry of the prefetch queue (LUT RAM) through the truncation flag of its channel into admission and the space count |

The changes were:

- An ack moves A first, and the cut of a covered burst and the pointer's jump follow one cycle later from registers (4f5e4fa).
- Admission compares window and space counts that were registered one cycle earlier, and no two bursts are admitted in consecutive cycles, so every check sees the admission before it (4f5e4fa).
- A restart, fallback or failure clears the sequence state in the cycle after its cause (e26a490).

The last run used 7,882 TRELLIS_COMB, 2,941 TRELLIS_FF, 73 TRELLIS_RAMW and 8 DP16KD for one link core with its replay unit. The worst path is 10.44 ns, of which 7.79 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source framer.ready_rd_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      logic  0.18  7.26 Source replay.retx.admit_LUT4_Z.F
Info:      setup  0.00  10.44 Source replay.retx.used_TRELLIS_FF_Q_9.DI
```

The core clock's 90 MHz is met out of context with 6 % to spare, and the aim of 120 MHz is missed. The replay unit has not been routed in the whole upgrade image, where the core clock reached 97.2 MHz in run 2 without it, so the margin in place is not known. The next change would register the admission decision itself, which costs one cycle per burst on the copy into the replay buffer. Hold and the routed crossing delays were not checked.
