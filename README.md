# Access-shelf line card FPGA

This is the FPGA of the access-shelf line card, for the LFE5U-85F in CABGA381, speed grade 8, written in Verilog. It takes four RGMII gigabit ports, sorts their frames into 32 channels by port and priority, and carries them to the two traffic-manager cards over two backplane links (plane A on the left, plane B on the right). Each link has eight LVDS lanes per direction at 600 Mb/s with a forwarded clock and keeps Interlaken's structure: 64b/67b words striped over the lanes, meta-frames, and bursts delimited by control words with CRC24 and in-band XON/XOFF. Downstream, bursts from the traffic managers go back out of the ports. A host microcontroller reaches every register and counter over an SPI port.

Two images are built from one source and share one pinout and clock plan. The shipping image carries traffic in the link format of the specification. The upgrade image (RETRANSMIT = 1) adds burst retransmission: every burst is numbered, kept in an ECC-protected replay buffer and resent on request from the far end. Neither image meets its clocks in a full-device route yet (see Status).

## Building and testing

The test command is

```
make test
```

It runs its steps side by side on as many job slots as `nproc` reports (make -j with a jobserver, whose slots the testbench runners, the Verilator compiles and the planted-bug copies share): Verilator lint of both images; the check that doc/crossings.rst still lists every clock-domain crossing of the RTL; the link model's self-tests and known-answer tests, each with copies of the model that must fail; the SEC-DED check of the replay memories with a broken encoder that must fail; the register bridge proofs at latency 1 to 5 and the register access unit bench, each with planted faults that must fail (make regaccess-check); the pin check and its nine bad constraint files; nextpnr's hold analysis on a known-good and a known-bad case; the routed crossing check on a known-good and a known-bad case (make crossing-selftest); the check that every reset copy, reset crossing, FIFO hold and reset synchronizer keeps one flop per instance in both synthesized images, with a small case that must fail once its keep attributes are removed (make reset-copies); synthesis of both images with `synth_ecp5`; nextpnr's pack step for both, with the check of every edge clock and clock cell site; the comparison of the two packed images (pins, standards, banks, PLL and clock cells, clock constraints) and its self-test on a changed I/O standard; the top-level testbench's CI sets of both images in Verilator; and the planted-bug check of tests/mutants/table.csv, where each planted RTL bug must make a test that passes on the design fail (shipping rows with tests/cases/tb/mutants.txt, the retransmit row with tests/cases/tb/mutants_upgrade.txt), and the planted constraint bug must make the pin check fail. The planted-bug copies run beside the testbench sets and are judged against them at the end. The start order and the estimate of the wall time are in runs/11-ci-schedule.md. `.ci/run` installs the Debian packages it needs, checks that the FPGA tools of the machine image are present (yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, sby), and calls `make test` with an empty HOME.

A failing testbench test passes CI only while it is listed, with its reason, in tests/known_misses.txt; a listed test that starts to pass, or a failure that is not listed, fails CI.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | `make test`, the per-unit synthesis figures, and place and route of both images on seeds 1 to 4 side by side (static placer, router2), with a summary of every clock, hold and the routed clock-crossing delays |
| `make -f tb/tb.mk tb-upgrade-full` | all 43 tests of the upgrade image |
| `make mutants-retx` | the planted retransmit bugs of tests/mutants/retx_table.csv, each of which its own test must catch, and the listed misses of retx_missed.csv, which must still pass |
| `make -f tb/tb.mk tb-upgrade-ci TB_REPLAY_WORDS=1536` | the upgrade CI set on the deepened window, built into build/tb_upgrade_1536; `tb-upgrade-window` runs the window-depth tests of tests/cases/tb/upgrade_window.txt |
| `make model` | both Murphi models of the retransmit protocol (needs the Debian package rumur, about 5 minutes on 4 threads) |
| `make -C formal/murphi model-broken` | the twelve broken model variants, each of which must be reported |
| `make stats` | the link model's error and recovery statistics into doc/model_results.rst (about 4 minutes on 4 threads) |
| `make -f tb/tb.mk tb-four-state` | the Icarus four-state run after reset |
| `sh flow/ooc/ooc_<unit>.sh` | one unit placed and routed out of context |

Build results go to `build/`, which is not committed. Every result can be rebuilt from the committed files with `make release`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | link format, retransmission, failover and move back, domain resets, every budget with its arithmetic, the pin contradiction, the resource forecast |
| doc/interface.rst | pins, SPI protocol, register and counter map, and what happens where two requests meet |
| doc/design.rst | units, clock domains, internal interfaces, register bus |
| doc/implementation.rst | pin and bank plan, clock and reset plan, floorplan |
| doc/crossings.rst | every clock-domain crossing instance (generated by flow/crossing_list.py) |
| doc/design_review.rst | the review table and the tests or runs that cover each finding |
| doc/protocol_models.rst | the Murphi models, their sizes, results and what they leave out |
| doc/model_results.rst | error and recovery statistics of the link model (generated) |
| tb/README.rst | the top-level testbench and its tests |
| runs/ | a record of each place and route run that decided something |

## Status

Testbench and check figures come from `make test` on a clean checkout of the commit named in each row. Place-and-route figures come from the run records in runs/, each of which names the commit it routed: run 19 routed commit 07ae513 on four shipping seeds and two upgrade seeds, run 20 commit 3ebf322, which adds the receive lane register stage and the counter index and CDC fill registers, and run 21 commit 6a99c6c, which adds the counter slot register and the failover drop of granted bursts. The commits after 6a99c6c change the capability logic (review row 33, with a per-lane flag in the receive word path of both images), the tests and the documents; they were synthesized and packed in CI but not routed. `.ci/run` on a clean checkout of commit d099f39 passed in 13 min 45 s on this 15-core machine with nothing else running (197 core-minutes).

| Target | State | Figure and where it comes from |
|---|---|---|
| Packets cross the design both ways on both planes, checked against the C++ model, shipping image | met in simulation | CI set on a clean checkout of commit d099f39: 39 tests and the four-state run pass, none listed as a miss; 7 planted bugs caught |
| Upgrade image: retransmission, every finding and review case covered by a test | met in simulation | CI set (11 tests) passes on a clean checkout of commit d099f39; the full set (43 tests) passes on commit c6f0672 (`make -f tb/tb.mk tb-upgrade-full`), with test_rt_cut_mark on 19 of 20 seeds and test_rt_failover_clock failing on seed 302 before the fix of review row 32 (known issues 17 and 22) |
| 150 MHz receive lane clocks | not met | run 21: rxa_clk 125.4, 133.7, 133.0 and 135.6 MHz, rxb_clk 131.1, 129.1, 148.2 and 127.6 MHz on seeds 1 to 4; out of context 184.0 to 191.6 MHz against the 200 MHz aim (run 16) |
| 150 MHz transmit lane clocks | met on three of four seeds | run 21: txa_clk 158.4, 159.7, 166.1 and 122.8 MHz, txb_clk 154.2, 152.5, 174.5 and 156.7 MHz on seeds 1 to 4; out of context 213.9 to 219.9 MHz (run 15) |
| 90 MHz core clock | met on two of four seeds in run 21, three in runs 19 and 20 | run 21: 85.6, 91.8, 92.1 and 89.1 MHz on seeds 1 to 4; run 20: 90.8, 88.2, 94.0 and 92.0; upgrade image: 78.0 and 84.7 MHz in run 19 (run 21 stopped in routing) |
| 125 MHz RGMII and 50 MHz management clocks | met in the shipping image | run 21, seeds 1 to 4: gtx_clk 140.2 to 148.3, rgmii_rxc 125.7 to 167.5, mgmt_clk 83.5 to 95.5 MHz; upgrade image, run 19: rgmii_rxc[0] 119.0 MHz on seed 1 |
| Upgrade image routed at full size | met | runs 17 to 19 routed it on every seed tried (382 to 495 s of routing) once the congested area of run 9 was cleared (run 17); in run 20 placement did not finish and in run 21 routing did not converge, and both were stopped |
| Hold | met where analysed | every run from 17 on: no hold violation; `make hold-selftest` shows the analysis failing a known-bad case. I/O registers on edge clocks are not analysed |
| Routed clock-crossing delays within one receiving period | met | flow/crossing_check.py on every run from 17 on, self-test in CI (`make crossing-selftest`); asynchronous reset assertions are listed apart and not bounded |
| Every clock crossing listed | met | doc/crossings.rst, 97 instances, generated and checked in CI |
| Four seeds per image | met for the shipping image, two seeds for the upgrade | runs 19 to 21 routed seeds 1 to 4 of the shipping image side by side, run 19 seeds 1 and 2 of the upgrade image |
| Every port has its pin, bank and I/O standard; both images share pins and clock plan | met | `make pins`, 94 port bits, nine bad constraint files rejected; `make images` compares the packed images of both, and its self-test rejects a changed standard |
| Bitstream packs | not yet | no routed run meets every clock, so no configuration was packed |
| Shipping image about 37,000 LUTs and 76 EBR | not met, explained | run 19: 47,947 TRELLIS_COMB (57 %), 87 DP16KD; `make synth-units` on commit 3ebf322: 49,398 LUTs by unit (doc/implementation.rst, Resources) |
| Upgrade image about 44,000 LUTs and 140 EBR | LUTs not met | run 19: 55,639 TRELLIS_COMB (66 %), 115 DP16KD |
| Deepened retransmit window (a tenth deeper, 1,536 words) | met in simulation, not synthesized or routed whole | build/tb_upgrade_1536: the CI set and test_rt_window_fill pass on commit f518369 (WINDOW_USE reaches 1,536 words and 192 bursts); its link core reaches 124.5 and 128.8 MHz out of context (run 13); `make lint` covers the image |
| Retransmit protocol model-checked | met | `make model` from a clean checkout of commit 2762c2a; the round trip the models assume moved from 6.61 to 6.78 us since, and they were not run again |
| Error and recovery statistics | met | `make stats` from a clean checkout of commit 2762c2a reproduces doc/model_results.rst; the link model changes since leave its output byte for byte the same (one thread, scratch run) |
| Testbench line coverage 90 %, netlist smoke test, long Verilator runs | not run | the upgrade set's two lane-error runs (0.3 ms at 1e-5, 3 ms at 1e-6) are the only long runs |

## Known issues

One list, with a reason each. Items found by the testbench, by probes, by the models, by review or by reading are all here.

1. The receive lane clocks miss 150 MHz in every full-device route: run 19 (commit 07ae513) reached 94.2 to 109.2 MHz on rxa_clk and 125.7 to 132.9 MHz on rxb_clk over four shipping seeds. On rxa_clk the receive lane counters' register request crossed the device from the bridge and was decoded in one cycle, which the request stage of run 20 removed (rxa_clk 120.8 to 133.9 MHz). In run 21 (commit 6a99c6c) rxa_clk reaches 125.4 to 135.6 MHz and rxb_clk 127.6 to 148.2 MHz, limited by the lane pipeline's own paths with about 2 ns more routing than out of context: the CRC32 data term (a 64-input XOR), the grant to the lanes and the counter RAM read and add. Cutting them needs another lane cycle in the receive pipeline, which the move-back drain (160 cycles against a one-way path of 1.775 us) has no room for, or a two-stage CRC32 data term. The attempts are runs 8, 10 and 17 to 21, each with the cause it found and the fix that followed, and out of context the lanes reach 184.0 to 191.6 MHz against the 200 MHz aim (run 16).
2. core_clk meets 90 MHz on three of the four shipping seeds of run 19 (92.4, 92.8 and 93.3 MHz) and misses on seed 3 (89.9 MHz, the deframer's store read). In the upgrade image it reaches 78.0 and 84.7 MHz (run 19), set by plane A's deframer spread over the device (deframer.d1_word to far_xon, 11.35 ns of routing) and the queue. Run 21 meets 90 MHz on seeds 2 and 3 only (85.6 to 92.1 MHz), limited by the classifier's output handshake into the queue and the queue's page channel into its free list. The transmit lane clocks meet 150 MHz on seeds 1 to 3 of run 21 and miss on seed 4 (txa_clk 122.8 MHz, plane A's local reset copy into the CDC fill count); the upgrade's rgmii_rxc[0] missed on seed 1 of run 19 (119.0 MHz, the receive MAC's register read decode).
3. The queue meets its 120 MHz out-of-context aim by 3 to 5 % (123.9 to 125.6 MHz, run 12), with its worst paths spread over the unit. Its figure of 128 to 132 MHz at commit 34505b0 came from a netlist in which yosys had made every full flag constant, so that commit had no channel limits.
4. nextpnr does not constrain clock-crossing paths, so only placement bounds them. flow/crossing_check.py reads every routed crossing from nextpnr's per-input arrivals and checks it against the capture period; it passed on every run from 17 on. The assertion of an asynchronous reset into another domain's synchronizer is listed apart and not bounded (up to 10.4 ns), because the synchronizer takes the release.
5. The shipping image is 47,947 TRELLIS_COMB (run 19) against 37,200 forecast and 87 EBR against 76, and the upgrade 55,639 against 44,200 with 115 EBR. The receive lanes are still twice their share (9,272 LUTs for both links, run 16): the shared pipeline keeps one full 64-bit word path per link, each of the 33 counters keeps a 3-bit pending count in flip-flops, and the training controller is 721 LUTs a link. The transmit CDC FIFO takes 4 EBR per link instead of 2 to use the EBR output register, and the receive lane register copy takes 2.
6. Hold is analysed only between registers inside the device: nextpnr models the global clock insertion delay as zero and does not analyse the I/O registers on edge clocks or pin paths, which the I/O budgets of doc/implementation.rst cover. The external timing of RGMII receive is not closed (IDDRX1F clock insertion delay against the assumed PHY window).
7. The edge clock index inside a bank cannot be constrained: nextpnr's packer overrides a BEL attribute on ECLKSYNCB. flow/clock_check.py fails the flow if any edge clock or clock cell leaves its planned site.
8. No routed run meets every clock, so no bitstream has been packed from a routed design. The deepened window (REPLAY_WORDS = 1,536) is simulated and linted, and its link core reaches 124.5 and 128.8 MHz out of context (run 13), but the image was not synthesized or routed whole. Review row 44 notes that 1,536 words is half as deep again where the change asks for a tenth more; the specification rounds 1,127 words up to whole EBR pairs.
9. `make test` took 13 min 45 s on a clean checkout of commit d099f39 (28 min 17 s at commit d62ee1d before the schedule of run 11), with the machine otherwise idle; on a shared machine it takes longer, since every step shares one pool of `nproc` job slots. The test durations in tests/cases/tb/durations.txt come from that run of commit d099f39 and need regenerating when tests change. Under make's jobserver a runner killed while it holds slots loses them for the rest of that run, and `nproc` counts the whole machine even when it is shared (set JOBS there).
10. Register access: after a status of 8'h83 the host must read LATE_STATUS, or every later access to that domain keeps getting 8'h83. An mgmt reset while a read's status byte is being sent leaves the host 8'h80 with data 0 (the value is in LATE_DATA), and one in the two or three cycles between a read's last SCK edge and its detection reports the value twice. The bridge's drop-or-serve decision assumes the spread of each reset's routed delays is under one domain clock period, which is not checked from the router. The receive lane register copy misses events of the last 20.48 us before an outage, and its entries that do not clear on read can show values from before the domain's last return. The review of the change (doc/design_review.rst, rows 28 to 31) has not been repeated on the fixes, nor on the LATENCY values of this round (5 in the receive lane domains, 2 in gtx and rxc).
11. Every reset copy, reset crossing, FIFO hold and reset synchronizer now keeps one flop per instance, which `make reset-copies` checks on both synthesized images, but that each copy is placed beside its unit is seen only in the worst paths of runs 17 to 19. A CDC FIFO hold starts a cycle after its domain reset, so a word written in the first cycle of a reset is lost with the FIFO's contents (a transmit lane reset lets the core write one more word, and a port frame whose last entry lands in the first cycle of a core reset is lost without a count).
12. Receive lanes: the holding register is 72 bits (the gearbox's last shift moved into the shared pipeline); DESKEW_DEPTH now reads 0 to 4 in bits 2:0; the 4-word deskew region has no spare word at the worst case, which CI does not run exactly; the near-tap relock and its fallback to full training are not exercised in CI, and EYE shows the trained centre during a near-tap relock. One bit error in a scrambler state word costs a whole meta-frame on that lane. The counter pipeline's forwarding holds while three slots of one counter never follow each other, which the seven-cycle spacing of register requests ensures and nothing checks.
13. Finding 12 cannot occur in its literal form: the arbiter serves a lane that completes alone at once, so a lane one cycle ahead re-enters after 16 cycles. The shortest re-entry this arbiter allows is 10 cycles, which test_lane_reentry reaches. Finding 14 is caught through the relock time only (margin 1.4 us in test_rx_reset_stale), because deskew released no bad stripe in any run.
14. Transmit lanes: the 32-word residence bound is argued from the register stages, not proven, and the two read counts cross to core_clk separately, so a one-cycle skew could admit one or two extra words before the framing words; the testbench's residence check is the only cover. The first payload stripe after a transmit lane reset is always skip words. The 200 ns lane pipeline figure of the one-way path is measured, not derived. The word builder's stage-1 select relies on one kind per stripe, which only a simulation assertion checks, and its spare time before the next holding-register copy is 4 cycles. Nothing in CI checks that rtl/lane/tx_crc32_groups.v or rtl/link/crc24.v still match their generators.
15. sim/ecp5/DP16KD.v models only the EBR mode the TX CDC FIFO uses and was not compared with a vendor model; the DELAYF model's MOVE edge and DIRECTION sense were written without a table.
16. Link model: a cut burst in the shipping format aborts every open packet where the specification and the RTL abort only the packet on that channel, and a data word after an idle control word is not a framing error in the model. The specification's sentence that a framing error is treated as a CRC24 error on the control word that reveals it needs to say that this control word still opens the next burst, as RTL and model do. FRAMING_ERRORS also counts an internal burst-store overflow that cannot happen at the link rate.
17. Retransmission: a request applied in the very cycle in which its burst starts finds that burst not yet sent (retx_link moves sent_top one cycle later) and is taken as an empty replay, so the burst goes out whole and no hold follows. An ack lookup takes the descriptor ring's read port from the transmit pointer for one cycle, and every received retransmit control word holds admission until it has been taken. test_rt_cut_mark's cuts after 0, 1 and 3 words come from requests that the testbench writes over the far end's idle control words; one placed trial of seed 23 cut a burst after 31 words, which was not explained. An idle receiver renews its request every 8 us, so REQUEST_TIMEOUTS counts on an idle link. A retransmit control word inside a burst counts as a CRC24 error and a framing error. A restart abort in the cycle the deframer accepts a burst can lose that burst. DISCARDED_WORDS counts only the words of dropped bursts. Of retransmit control words within about 4 cycles of each other only the newest is kept. At a restart the rest of a truncated packet is dropped inside the link core without a queue discard. The replay path's added registers were argued, not model-checked (the replay pipeline model treats a descriptor read as one cycle), and test_rt_lane_errors_long's mean-recovery limit is still the old 6.61 us round trip, stricter than the specification's 6.78 us. The review of the retransmit unit (doc/design_review.rst, rows 32 to 44) fixed rows 32 (granted bursts of a moved port leaking after a failover, in both images) and 33 (the capability bit sampled before a relocked lane could report it), and left rows 34 to 44 open: a pending honoured request can put the transmit pointer behind A; acks are checked against admitted rather than sent bursts; after a restart a request numbered 0 is honoured; a fallback cuts the burst in progress and bursts sent during the fallback transition are lost; the ports-in-window flags wrap after about 1,920 bursts; the hold stops admission rather than the first sending; an uncorrectable descriptor while retransmission is not active clears the window. A relocked lane that never delivers a good diagnostic word keeps the last capability value taken, so a real fallback then comes only through the 256 us ack time-out. test_rt_failover_clock fails on seed 302 (not its listed seed): frame 57 of port 1, in plane A's window at the failover and counted in FAILOVER_DROPS, was still delivered on plane A after its restart and after a later frame of the same channel had arrived over plane B, which is the case finding 6 is about; the run was on the RTL of commit 22ddd50, before the fix of row 32, and was not repeated.
18. Planted retransmit bugs (tests/mutants/retx_table.csv and retx_missed.csv, `make mutants-retx`, outside CI): thirteen of fifteen rows are caught by the test meant for them; row 1 (scenario 4, no abort of open packets at a restart) is not, because the harness's loss allowance covers the packet that is lost uncounted, and row 13 is equivalent because bursts are at least 8 words. PACKETS_TRUNCATED is checked by no test. The table was run one row at a time, with a baseline gathered from passing runs of the same tests, not by one `make mutants-retx`. Four of the caught rows are caught only by a counter check.
19. Management: IRQ_STATUS bit 1 rises when a plane fails, also when both fail and no port moves. A loss of the gtx PLL lock can end a frame without TX_ER.
20. Testbench gaps: no test writes POOL_SIZE; the clocks that come from a PLL (core, gtx, txa, txb) are never stopped; a move blocked by the far end chaining downstream packets and the return to service after a far-end link-down are not run; the PHY model has plain registers; a test that forces one lane low must turn off the bit-exact lane check, which resets its accounting on an all-zero word; the primitive models are not timing-accurate, so eye training never sees a closing eye.
21. A clock stop of 5 to 10 us can be declared absent up to one monitor window after the clock is back, which then resets its domain and loses its frames and counts.
22. MISO changes 40 ns after SCK less the clock's ppm when an SCK edge falls on a mgmt_clk edge, so the interface's 40 ns minimum has no margin. test_rt_cut_mark fails on seed 375 on this check alone (MISO changed 40.0 ns after the SCK rising edge), with every check of its own met.
23. The Murphi models leave out three faults in one run, a second data direction and channel, XON/XOFF, ECC values, fallback and failover; liveness is checked as reachability only. They were not run again after the round trip moved from 6.61 to 6.78 us.
24. The testbench line coverage, the smoke test on the synthesized netlist and the long Verilator runs at the stated rates have not been run.
25. Two `synth_ecp5 -noflatten` runs of the same rx_eye_train source gave 741 and 721 LUTs; the cause was not looked into.
26. Failover of granted bursts (review row 32): in the shipping image a burst already in progress when tx_ready falls still finishes on the failed plane after its reset, and its packet is counted only if the queue discards a rest. In the upgrade image truncated rests are now dropped without waiting for buffer room, so they can go during a handshake or an ack lookup, which only the regression runs cover. test_rt_failover_prefetch depends on 60-byte frames filling the window exactly and probes the framer's ready count. The port check in the shipping framer's ready queue adds logic on core_clk.
27. Capability (review row 33): LINK_STATUS bit 2 still shows the raw AND of the lanes' far-end bits, so it reads 0 during a relock, and no register shows the value the core has taken. The 8-cycle filter assumes the separately synchronized bits differ by at most one cycle, which the router report does not check. test_rt_far_fallback was written together with the fix, changes the capability only on an idle link and turns off the taps' burst-number check at the change. Restart now comes about 0.5 us after a core reset instead of about 24 us, so the 8 us restart drain runs; every reset test that was run passes with it.
