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

Testbench and check figures come from `make test` on a clean checkout of the commit named in each row. Place-and-route figures come from the run records in runs/, each of which names the netlist it routed. Run 10 routed the shipping image of commit d62ee1d, whose RTL this commit carries; run 8 routed the shipping image of commit 758a864 before the reset copies and the core register pipeline, and run 9 the upgrade image of commit 74d75b6. `.ci/run` on a clean checkout of commit d62ee1d passed in 28 min 17 s.

| Target | State | Figure and where it comes from |
|---|---|---|
| Packets cross the design both ways on both planes, checked against the C++ model, shipping image | met in simulation | CI set on a clean checkout of commit d62ee1d: 37 tests and the four-state run pass, none listed as a miss; 7 planted bugs caught |
| Upgrade image: retransmission, every finding and review case covered by a test | met in simulation | CI set (10 tests) and test_rt_lane_errors_long pass on commit f518369, and test_rt_cut_mark on 20 seeds from 1 to 400 (tb/README.rst, Results); the rest of the full set was last run on the RTL of commit 4f5e4fa, where its two failures had the causes fixed since |
| 150 MHz receive lane clocks | not met | run 10: rxa_clk 88.6 and 93.4 MHz, rxb_clk 109.1 and 106.6 MHz on seeds 1 and 2; out of context 165.4 to 172.5 MHz against the 200 MHz aim (run 4) |
| 150 MHz transmit lane clocks | not met | run 10: txa_clk 96.0 and 102.2, txb_clk 112.4 and 104.4 MHz; out of context 208.6 to 218.4 MHz (run 6) |
| 90 MHz core clock | not met | run 10: 61.4 and 65.4 MHz; out of context against the 120 MHz aim, link_core with the replay unit 129.8 and 134.8 MHz and the shipping link_core 155.5 and 156.2 MHz on seeds 1 and 2 (run 11, RTL of commit b7d3f47) |
| 125 MHz RGMII and 50 MHz management clocks | 125 MHz not met, 50 MHz met | run 10: gtx 114.2 and 121.0, rxc 112.9 to 157.7, mgmt 74.4 and 79.1 MHz; the port TX FIFO at the upgrade depth 186 to 189 MHz out of context (run 5) |
| Upgrade image routed once at full size | not met | run 9: placed at 66 %, router2 did not converge in 32 minutes and was stopped; the placer's estimates are in runs/09-upgrade-full-route.md |
| Hold | met where analysed | runs 8 and 10, both seeds: no hold violation; `make hold-selftest` shows the analysis failing a known-bad case. I/O registers on edge clocks are not analysed |
| Routed clock-crossing delays within one receiving period | not met on seed 1, met on seed 2 | run 10 seed 1: core_clk into gtx_clk 10.28 ns against 8.00 ns, into rxa_clk 6.87 ns against 6.67 ns; seed 2 within every period (flow/timing_summary.py) |
| Every clock crossing listed | met | doc/crossings.rst, 97 instances, generated and checked in CI |
| Four seeds per image | not run | runs 8 and 10 routed seeds 1 and 2 of the shipping image, run 9 seed 1 of the upgrade image |
| Every port has its pin, bank and I/O standard; both images share pins and clock plan | met | `make pins`, 94 port bits, nine bad constraint files rejected; `make images` compares the packed images of both, and its self-test rejects a changed standard |
| Bitstream packs | not yet | no routed run passes timing, so nextpnr writes no configuration to pack |
| Shipping image about 37,000 LUTs and 76 EBR | not met, explained | run 10: 47,994 TRELLIS_COMB (57 %), 87 DP16KD; 58,421 in run 2 (doc/implementation.rst, Resources) |
| Upgrade image about 44,000 LUTs and 140 EBR | LUTs not met | run 9: 55,428 TRELLIS_COMB (66 %), 115 DP16KD |
| Deepened retransmit window (a tenth deeper, 1,536 words) | met in simulation, not synthesized or routed | build/tb_upgrade_1536: the CI set and test_rt_window_fill pass on commit f518369 (WINDOW_USE reaches 1,536 words and 192 bursts), and 8 of the 9 window-depth tests passed on the RTL of e6bc215, the ninth being test_rt_window_fill before its fix (tb/README.rst, Results); `make lint` covers the image |
| Retransmit protocol model-checked | met | `make model` from a clean checkout of commit 2762c2a; the round trip the models assume moved from 6.61 to 6.78 us since, and they were not run again |
| Error and recovery statistics | met | `make stats` from a clean checkout of commit 2762c2a reproduces doc/model_results.rst; the link model changes since leave its output byte for byte the same (one thread, scratch run) |
| Testbench line coverage 90 %, netlist smoke test, long Verilator runs | not run | the upgrade set's two lane-error runs (0.3 ms at 1e-5, 3 ms at 1e-6) are the only long runs |

## Known issues

One list, with a reason each. Items found by the testbench, by probes, by the models, by review or by reading are all here.

1. No clock except mgmt_clk meets its target in a full-device route. Run 8 (commit 758a864) found three kinds of path: each domain's reset leaving its synchronizer near the middle of the device and crossing it into logic that uses it as a synchronous input (up to 9.6 ns of routing), the core register address reaching the queue's LUT RAM read ports that feed its full flags in the same cycle (18.4 ns), and the queue's own full-flag path (12.4 to 15.3 ns). Run 10 (commit d62ee1d) carries the fixes of the first two: the register path is gone, but yosys merged the reset copies of each clock into one flop, which the placer put on the far side for plane A's receive lanes, and the queue path and the transmit word builder's CRC32 step (about 10 ns in the full device against 208 MHz out of context) now set core_clk at 61.4 and 65.4 MHz and the lane clocks at 88.6 to 112.4 MHz. The attempts so far: router1, which did not converge (run 5, stopped), a floorplan of the link cores, which made the placer's estimate worse, run 8 with router2, and run 10 with the two fixes.
2. Out of context the queue reaches 79 MHz against 120 MHz (flow/ooc/ooc_queue.sh, seed 1), limited by the full-flag path of item 1. The same unit reached 128 to 132 MHz at commit 34505b0; the change that lengthened the path has not been found.
3. The routed worst path from core_clk into rxa_clk is 8.61 ns (seed 1) and 7.06 ns (seed 2) against 6.67 ns, and into rgmii_rxc[1] 8.19 ns against 8.00 ns (seed 1). nextpnr does not time crossing paths and has no maximum-delay constraint, so only placement can bound them.
4. The receive lanes reach 165 to 173 MHz out of context against the 200 MHz aim (run 4). The remaining paths are about 6 ns, mostly routing: the arbiter's requests to its grant, meta-frame lock to the lane lock flag, and the counter adder. Registering the requests beside the arbiter would add a lane cycle to the receive pipeline and was not tried. Out of context, link_core meets its 120 MHz aim on seeds 1 and 2 in both images (run 11, up from 95.8 MHz with the replay unit in run 7), but the replay unit has not been routed inside the whole upgrade image.
5. The shipping image is 47,994 TRELLIS_COMB (run 10) against 37,200 forecast and 87 EBR against 76, and the upgrade 55,428 (run 9) against 44,200. The receive lanes are still twice their share (9,086 LUTs for both links): the shared pipeline keeps one full 64-bit word path per link, each of the 33 counters keeps a 3-bit pending count in flip-flops, and the training controller is 634 LUTs a link. The transmit CDC FIFO takes 4 EBR per link instead of 2 to use the EBR output register, and the receive lane register copy takes 2.
6. Hold is analysed only between registers inside the device: nextpnr models the global clock insertion delay as zero and does not analyse the I/O registers on edge clocks or pin paths, which the I/O budgets of doc/implementation.rst cover. The external timing of RGMII receive is not closed (IDDRX1F clock insertion delay against the assumed PHY window).
7. The edge clock index inside a bank cannot be constrained: nextpnr's packer overrides a BEL attribute on ECLKSYNCB. flow/clock_check.py fails the flow if any edge clock or clock cell leaves its planned site.
8. Only seeds 1 and 2 of the shipping image and seed 1 of the upgrade image were routed, no run passes, and so no bitstream has been packed from a routed design. The deepened window (REPLAY_WORDS = 1,536) is simulated and linted but was not synthesized or routed.
9. `make test` took 28 min 17 s on a clean checkout of commit d62ee1d (206 core-minutes on a machine shared with other runs), not about 20. The schedule of run 11 (one pool of `nproc` job slots, syntheses first, longest tests first, planted-bug copies beside the testbench sets and built from the unchanged design's objects) is estimated at 14 minutes on 15 cores from that run's step times (16 to 18 minutes if every process runs 15 to 30 % slower), but has not been run on 15 cores. The upgrade synthesis (13.4 minutes in that run) then sets the wall time. The test durations in tests/cases/tb/durations.txt come from that run and need regenerating when tests change. test_queue_wrap, added to the shipping CI set since, takes about 130 s more.
10. Register access: after a status of 8'h83 the host must read LATE_STATUS, or every later access to that domain keeps getting 8'h83. An mgmt reset while a read's status byte is being sent leaves the host 8'h80 with data 0 (the value is in LATE_DATA), and one in the two or three cycles between a read's last SCK edge and its detection reports the value twice. The bridge's drop-or-serve decision assumes the spread of each reset's routed delays is under one domain clock period, which is not checked from the router. The receive lane register copy misses events of the last 20.48 us before an outage, and its entries that do not clear on read can show values from before the domain's last return. The review of the change (doc/design_review.rst, rows 28 to 31) has not been repeated on the fixes.
11. The register-access and lane-reset timing margins rest on reading reg_bridge.v: a build with a four-stage reset copy in the units still passed test_reset_rxa and test_reset_gtx. Yosys merges the reset copies of one clock into one flop (run 10), so the copies do not yet stay beside their units.
12. Receive lanes: the holding register is 72 bits (the gearbox's last shift moved into the shared pipeline); DESKEW_DEPTH now reads 0 to 4 in bits 2:0; the 4-word deskew region has no spare word at the worst case, which CI does not run exactly; the near-tap relock and its fallback to full training are not exercised in CI, and EYE shows the trained centre during a near-tap relock. One bit error in a scrambler state word costs a whole meta-frame on that lane.
13. Finding 12 cannot occur in its literal form: the arbiter serves a lane that completes alone at once, so a lane one cycle ahead re-enters after 16 cycles. The shortest re-entry this arbiter allows is 10 cycles, which test_lane_reentry reaches. Finding 14 is caught through the relock time only (margin 1.4 us in test_rx_reset_stale), because deskew released no bad stripe in any run.
14. Transmit lanes: the 32-word residence bound is argued from the register stages, not proven, and the two read counts cross to core_clk separately, so a one-cycle skew could admit one or two extra words before the framing words; the testbench's residence check is the only cover. The first payload stripe after a transmit lane reset is always skip words. The 200 ns lane pipeline figure of the one-way path is measured, not derived.
15. sim/ecp5/DP16KD.v models only the EBR mode the TX CDC FIFO uses and was not compared with a vendor model; the DELAYF model's MOVE edge and DIRECTION sense were written without a table.
16. Link model: a cut burst in the shipping format aborts every open packet where the specification and the RTL abort only the packet on that channel, and a data word after an idle control word is not a framing error in the model. The specification's sentence that a framing error is treated as a CRC24 error on the control word that reveals it needs to say that this control word still opens the next burst, as RTL and model do. FRAMING_ERRORS also counts an internal burst-store overflow that cannot happen at the link rate.
17. Retransmission: a request applied in the very cycle in which its burst starts finds that burst not yet sent (retx_link moves sent_top, the first burst never started, one cycle later) and is taken as an empty replay, so the burst goes out whole and no hold follows. A far end that follows the rules gets the burst it asked for, but a request for the burst being started can never cut it before its first data word. An ack lookup takes the descriptor ring's read port from the transmit pointer for one cycle, so it can hold back a burst start by a cycle, and every received retransmit control word holds admission until it has been taken. test_rt_cut_mark's cuts after 0, 1 and 3 words come from requests that the testbench writes over the far end's idle control words, not from the far end's own request logic; one placed trial of seed 23 cut a burst after 31 words where its neighbours cut after 0 or 1, which was not explained. An idle receiver renews its request every 8 us, so REQUEST_TIMEOUTS counts on an idle link. A retransmit control word inside a burst counts as a CRC24 error and a framing error. A restart abort in the cycle the deframer accepts a burst can lose that burst. DISCARDED_WORDS counts only the words of dropped bursts. Of retransmit control words within about 4 cycles of each other only the newest is kept. At a restart the rest of a truncated packet is dropped inside the link core without a queue discard. Scenarios 2, 4, 7 and 9, findings 3 and 5 to 10, review cases 12 and 13 and the ECC tests were not shown to fail on broken RTL. The retransmit unit's decisions in doc/spec.rst have not had an independent review.
18. Management: IRQ_STATUS bit 1 rises when a plane fails, also when both fail and no port moves. A loss of the gtx PLL lock can end a frame without TX_ER. rgmii_tx samples the asynchronously asserted gtx reset.
19. Testbench gaps: no test writes CHANNEL_LIMIT or POOL_SIZE, so the queue's new flag refresh is untested; the clocks that come from a PLL (core, gtx, txa, txb) are never stopped; a move blocked by the far end chaining downstream packets and the return to service after a far-end link-down are not run; the PHY model has plain registers; a test that forces one lane low must turn off the bit-exact lane check, which resets its accounting on an all-zero word; the primitive models are not timing-accurate, so eye training never sees a closing eye.
20. A clock stop of 5 to 10 us can be declared absent up to one monitor window after the clock is back, which then resets its domain and loses its frames and counts.
21. MISO changes 40 ns after SCK less the clock's ppm when an SCK edge falls on a mgmt_clk edge, so the interface's 40 ns minimum has no margin. test_rt_cut_mark fails on seed 375 on this check alone (MISO changed 40.0 ns after the SCK rising edge), with every check of its own met.
22. The Murphi models leave out three faults in one run, a second data direction and channel, XON/XOFF, ECC values, fallback and failover; liveness is checked as reachability only. They were not run again after the round trip moved from 6.61 to 6.78 us.
23. The testbench line coverage, the smoke test on the synthesized netlist and the long Verilator runs at the stated rates have not been run.
24. Yosys warns "Drivers conflicting with a constant driver" on one 32-bit register of chan_queue; it was not investigated.
