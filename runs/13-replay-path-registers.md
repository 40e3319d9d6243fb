# Run 13: the replay path of link_core out of context, registered

We placed and routed link_core with the replay unit alone, as in run 7 (`RETRANSMIT=1 SEED=n sh flow/ooc/ooc_link.sh`, static placer, clk constrained to 120 MHz), on seeds 1 and 2 after each change to rtl/retx/retx_link.v, up to the RTL of commit b7d3f47. During the steps each change was synthesized once with the script's commands and both seeds were placed from that netlist; seed 2 of commit 8477dd3 was run the same way from that commit's rtl/. The figure is nextpnr's final frequency report for clk. The last row of each image was repeated with the script itself on commit b7d3f47, once per seed, and gave the same figures. We then ran the shipping link core (`RETRANSMIT=0`) on the same two seeds.

| Step | Seed 1 MHz | Seed 2 MHz | Worst path after the step |
|---|---|---|---|
| commit 8477dd3, before | 95.8 | 103.8 | prefetch queue head (LUT RAM) through its channel's truncation bit into admission and the used count |
| head of the prefetch queue registered, used count with admission last | 105.9 | 106.7 | population count of the open packets into window_packets |
| packet counts summed per byte first, one cycle later | 114.4 | 109.4 | ack against A, then the ring's start address into the used count |
| ack passes A taken with the word, freed words leave the count one cycle after A moves | 116.3 | 122.2 | descriptor ring read (DP16KD clock-to-output 4.10 ns) into the syndrome |
| ring read and replay buffer read copied into the fabric before the syndrome | 121.7 | 116.6 | prefetch read (4.26 ns) into the check bits of the copy |
| prefetch word copied into the fabric before the check bits, descriptor write delayed to match | 129.8 | 134.8 | window count into the ack check, the restart decision and the handshake state |
| shipping link core, RETRANSMIT=0 | 155.5 | 156.2 | deframer store pointer into the frame check and the store's write enable |

The causes were of two kinds. Admission read the prefetch queue's LUT RAM, selected the channel's truncation bit and drove the used count's three-term adder in one cycle, and the ack path put a compare and the ring's start address in front of the same adder. The other kind is the block RAM itself: a DP16KD without its output register reaches its data pins about 4.2 ns after the clock, which leaves too little of the 8.33 ns for a 64-bit parity tree. Each of the three memories feeding a SEC-DED tree now has a fabric register behind it.

The last netlist used 7,814 TRELLIS_COMB, 3,348 TRELLIS_FF, 73 TRELLIS_RAMW and 8 DP16KD, against 7,882, 2,941, 73 and 8 before. The worst path of seed 1 is now 7.70 ns, 3.06 ns of it logic:

```
Info:   clk-to-q  0.40  0.40 Source replay.retx.base_TRELLIS_FF_Q_1.Q
Info:      logic  0.29  2.74 Source replay.retx.outstanding_CCU2C_S1_4$CCU2_COMB1.F
Info:      logic  0.31  7.43 Source replay.retx.initiator_TRELLIS_FF_Q_DI_PFUMX_Z_1_BLUT_LUT4_Z.OFX
Info:      setup  0.00  7.70 Source replay.retx.initiator_TRELLIS_FF_Q.M
```

The added registers cost cycles, and doc/spec.rst carries them. A word now takes 6 core_clk cycles from the slot choice to the TX CDC FIFO, inside the allowance of 8. An ack moves A one cycle later and frees its words two cycles later. The round trip's window release now counts the 9 cycles from the ack word to the space check, where it counted 2 and the RTL took 7 before this change, so the ack round trip grows from 6.70 to 6.78 us and the window needs 972 words of its 1,024. A burst waits one more cycle before admission, and none is admitted in the cycle after a clear. The next burst's descriptor now arrives 4 cycles after a burst starts, so a burst of fewer than 4 words would leave a gap before the next one; link bursts are at least 8 words, since no packet is shorter.

The upgrade CI set (tests/cases/tb/upgrade_ci.txt, 10 tests, 2 jobs) passed on this RTL, built before a last change to two comments, and test_smoke and test_errors passed on the shipping image. No run printed a hold violation count, which nextpnr prints only when it is not zero. Not checked: the whole upgrade image, which was not routed, so the margin in place is not known. The deepened window (REPLAY_WORDS = 1,536, set with chparam on link_core in the same commands) was placed and routed from one netlist on seeds 1 and 2: 124.5 and 128.8 MHz with 8,076 TRELLIS_COMB, 3,366 TRELLIS_FF and 10 DP16KD, the worst path of seed 1 running from A through the written check of the transmit pointer into the start decision and the corrected-word event (8.03 ns, 6.25 ns of it routing). It was not simulated here. The Murphi replay pipeline model reads a descriptor in one cycle and was not changed or run again, since the added stages come after each memory's read and leave the cycle in which it samples the memory as it was.
