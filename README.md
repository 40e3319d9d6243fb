# Access-shelf line card FPGA

This is the FPGA of the access-shelf line card, for the LFE5U-85F in CABGA381, speed grade 8, written in Verilog. It takes four RGMII gigabit ports, sorts their frames into 32 channels by port and priority, and carries them to the two traffic-manager cards over two backplane links (plane A on the left, plane B on the right). Each link has eight LVDS lanes per direction at 600 Mb/s with a forwarded clock and keeps Interlaken's structure: 64b/67b words striped over the lanes, meta-frames, and bursts delimited by control words with CRC24 and in-band XON/XOFF. Downstream, bursts from the traffic managers go back out of the ports. A host microcontroller reaches every register and counter over an SPI port.

Two images are built from one source and share one pinout and clock plan. The shipping image carries traffic in the link format of the specification. The upgrade image (RETRANSMIT = 1) adds burst retransmission: every burst is numbered, kept in an ECC-protected replay buffer and resent on request from the far end. Neither image meets its clocks in a full-device route yet (see Status).

## Building and testing

The test command is

```
make test
```

It runs its steps side by side on as many job slots as `nproc` reports (make -j with a jobserver, whose slots the testbench runners, the Verilator compiles and the planted-bug copies share): Verilator lint of both images; the check that doc/crossings.rst still lists every clock-domain crossing of the RTL; the link model's self-tests and known-answer tests, each with copies of the model that must fail; the SEC-DED check of the replay memories with a broken encoder that must fail; the MAC counter bank bench against its reference model, with a bank that must fail (make mac-unit); the register bridge proofs at latency 1 to 5, the register access unit bench and the receive clock watch bench, each with planted faults that must fail (make regaccess-check); the EBR placement check on a small case, which must fail where the case is placed freely, where an EBR is under no rule and where an input is missing or broken (make ebr-selftest); the pin check and its nine bad constraint files; nextpnr's hold analysis on a known-good and a known-bad case; the routed crossing check on a known-good and a known-bad case (make crossing-selftest); the check that every reset copy, reset crossing, FIFO hold and reset synchronizer keeps one flop per instance in both synthesized images, with a small case that must fail once its keep attributes are removed (make reset-copies); synthesis of both images with `synth_ecp5`; nextpnr's pack step for both, with the check of every edge clock and clock cell site; the comparison of the two packed images (pins, standards, banks, PLL and clock cells, clock constraints) and its self-test on a changed I/O standard; the top-level testbench's CI sets of both images in Verilator; and the planted-bug check of tests/mutants/table.csv, where each planted RTL bug must make a test that passes on the design fail (shipping rows with tests/cases/tb/mutants.txt, the retransmit row with tests/cases/tb/mutants_upgrade.txt), and the planted constraint bug must make the pin check fail. The planted-bug copies run beside the testbench sets and are judged against them at the end. The start order and the estimate of the wall time are in runs/11-ci-schedule.md. `.ci/run` installs the Debian packages it needs, checks that the FPGA tools of the machine image are present (yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, sby), and calls `make test` with an empty HOME.

A failing testbench test passes CI only while it is listed, with its reason, in tests/known_misses.txt; a listed test that starts to pass, or a failure that is not listed, fails CI.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | `make test`, the per-unit synthesis figures, place and route of both images on seeds 1 to 4 side by side (static placer, router2, the committed seed of each image started first: SHIPPING_SEED 4, UPGRADE_SEED 1 in the Makefile), the summary of every clock, hold, the routed crossing check and each reset's routed spread (flow/timing_summary.py, which judges the release rule), both bitstreams packed with ecppack, the flash image, and the release simulations |
| `make pnr-runs`, `make pnr-summary` | the eight routed runs alone, and their summary into build/release_summary.md. Every run binds each EBR to its site before placement (flow/ebr_place.py) and fails if the placer moved one (flow/ebr_check.py, ebr_check.txt in the run folder); `PNR_EBR_PLACE=` leaves the EBRs to the placer |
| `python3 flow/worst_paths.py LABEL=report.json ...` | each missed clock's worst path of nextpnr reports with its coordinates and routing share (`--all` for every clock) |
| `make flash` | the 128 Mbit flash image with ecpmulti: the upgrade as primary at 0x000000, the shipping image as golden at 0x400000 and again as the alternate at 0x800000, checked by flow/flash_check.py, and a copy whose jump names the primary image that must fail |
| `make release-sims` | `make coverage` (line coverage of both images, doc/coverage.rst), `make netlist-smoke` (test_smoke on both synthesized netlists), `make four-state-images` and `make long-runs` (10 ms runs at the stated rates) |
| `make -f tb/tb.mk tb-upgrade-full` | all 53 tests of the upgrade image (tests/cases/tb/upgrade_full.txt) |
| `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/gaps.txt --logs build/tb/gaps --jobs 3` | the shipping tests that are too long for CI: POOL_SIZE, each PLL stop, a chained move, a far-end return |
| `make mutants-retx` | the planted retransmit bugs of tests/mutants/retx_table.csv, each of which its own test must catch, and the listed misses of retx_missed.csv, which must still pass |
| `make -f tb/tb.mk tb-upgrade-ci TB_REPLAY_WORDS=1536` | the upgrade CI set on the deepened window, built into build/tb_upgrade_1536; `tb-upgrade-window` runs the window-depth tests of tests/cases/tb/upgrade_window.txt |
| `make model` | both Murphi models of the retransmit protocol (needs the Debian package rumur, about 5 minutes on 4 threads) |
| `make -C formal/murphi model-broken` | the twelve broken model variants, each of which must be reported |
| `make stats` | the link model's error and recovery statistics into doc/model_results.rst (4 min 9 s on 3 threads on commit 7208693) |
| `make shipping-frozen` | the digest of the shipping image's elaborated logic and pin constraints (flow/logic_print.sh) against that of the tag shipping-1.0; not in CI while no such tag exists |
| `make generated` | the generated CRC files against their generators (in CI), with a changed copy that must fail |
| `make floorplan-selftest`, `make reset-spread-selftest` | the placers keep cells in a region; the routed reset spread check fails on a known-bad case (the second is in CI) |
| `sh flow/ooc/ooc_<unit>.sh` | one unit placed and routed out of context |
| `python3 flow/io_budget.py --report REPORT` | the pin budgets of doc/implementation.rst from the Trellis speed-8 cell figures and a routed run's report; `--self-test` |

Build results go to `build/`, which is not committed. Every result can be rebuilt from the committed files with `make release`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | link format, retransmission, failover and move back, domain resets, every budget with its arithmetic, the pin contradiction, the resource forecast |
| doc/interface.rst | pins, SPI protocol, register and counter map, and what happens where two requests meet |
| doc/design.rst | units, clock domains, internal interfaces, register bus |
| doc/implementation.rst | pin and bank plan, clock and reset plan, floorplan, routed crossing table, pin budgets, flash layout, resources by unit |
| doc/coverage.rst | line coverage of both images and a reason for every uncovered range |
| doc/crossings.rst | every clock-domain crossing instance (generated by flow/crossing_list.py) |
| doc/design_review.rst | the review table and the tests or runs that cover each finding |
| doc/protocol_models.rst | the Murphi models, their sizes, results and what they leave out |
| doc/model_results.rst | error and recovery statistics of the link model (generated) |
| tb/README.rst | the top-level testbench and its tests |
| runs/ | a record of each place and route run that decided something |

## Status

Testbench and check figures come from `.ci/run` on a clean checkout of the commit named in each row. `.ci/run` on a clean checkout of commit 7208693 passed in 16 min 10 s on this 15-core machine while both images were synthesized beside it. Place-and-route figures come from the run records in runs/, each of which names the commit it routed. Run 28 (both images on seeds 1 to 4) was started on commit 7208693, whose RTL is that of this README's commit; its reports were not read into a record before this commit, so the clock rows below give the latest recorded runs, whose RTL is older.

| Target | State | Figure and where it comes from |
|---|---|---|
| Packets cross the design both ways on both planes, checked against the C++ model, shipping image | met in simulation | CI set on a clean checkout of commit 7208693: 40 of 40 tests and the four-state run pass, none listed as a miss; the planted bugs of tests/mutants/table.csv are each caught |
| Upgrade image: retransmission, every finding and review case covered by a test | met in simulation, with the gaps of known issue 17 | CI set (13 tests) passes on a clean checkout of commit 7208693. The tests of review rows 34 to 43 and of the retransmit weaknesses fail on the RTL of commit 66a6192 and pass on that of 9d0f66d (tb/README.rst, Results on the upgrade image); the full set of 53 tests was not run on commit 7208693 |
| 150 MHz receive lane clocks | not met | run 21 (commit 6a99c6c): rxa_clk 125.4 to 135.6 MHz, rxb_clk 127.6 to 148.2 MHz on seeds 1 to 4; out of context 201.2 to 218.4 MHz (run 22) |
| 150 MHz transmit lane clocks | met on three of four seeds | run 21: txa_clk 158.4, 159.7, 166.1 and 122.8 MHz, txb_clk 154.2 to 174.5 MHz on seeds 1 to 4 |
| 90 MHz core clock, both images | not met | run 21: shipping 85.6, 91.8, 92.1 and 89.1 MHz on seeds 1 to 4; upgrade 84.2 MHz on seed 2 of commit 1825d8d (run 26) |
| 125 MHz RGMII and 50 MHz management clocks | management met; RGMII not met in the upgrade | run 21, shipping seeds 1 to 4: gtx_clk 140.2 to 148.3, rgmii_rxc 125.7 to 167.5, mgmt_clk 83.5 to 95.5 MHz; upgrade rgmii_rxc[0] 111.2 MHz (run 26, seed 2) |
| Upgrade image routed at full size on every seed | not met | run 26: commit 1825d8d converged on seed 2 and not on seed 1 |
| Hold | met where analysed | every run from 17 on: no hold violation; `make hold-selftest` shows the analysis failing a known-bad case. I/O registers on edge clocks are bounded in the pin budgets of doc/implementation.rst, not by nextpnr |
| Routed clock-crossing delays within one receiving period, each reset's routed spread under one period | met where routed | flow/crossing_check.py on every run from 17 on; flow/reset_spread.py runs in flow/timing_summary.py; both checks have self-tests that fail on a known-bad case (`make crossing-selftest`, `make reset-spread-selftest`) |
| Floorplan judged by routed runs | done, not used | run 25: plane regions before placement are honoured by every placer (0 of 735 cells outside in `make floorplan-selftest`), but cost 4 to 8 MHz of core_clk and 6 to 13 MHz of the receive lane clocks in the shipping image and left the upgrade unroutable, so the release places without them (doc/implementation.rst, Floorplan) |
| Bitstreams and flash image | flow ready, no image meets its clocks | `make release` packs every routed run with ecppack and assembles the flash image with `make flash`; no bitstream of a run that meets every clock exists, and none is committed |
| Every clock crossing listed | met | doc/crossings.rst, generated and checked in CI |
| Every port has its pin, bank and I/O standard; both images share pins and clock plan | met | `make pins`, nine bad constraint files rejected; `make images` compares the packed images of both, and its self-test rejects a changed standard |
| Pin timing budgets (RGMII, lanes, SPI, MDIO) | met on assumed board and PHY figures | doc/implementation.rst, Pin budgets, from flow/io_budget.py on the reports of run 25: every margin positive; RGMII receive closes with the PHY's receive clock delay off (setup 0.245 ns, hold 0.353 ns for an assumed 1.2 to 2.4 ns clock insertion). The clock insertion delay, PHY, board and far-end figures are assumed, and no board was used |
| Shipping image about 37,000 LUTs and 76 EBR | not met, explained | 46,068 TRELLIS_COMB and 87 DP16KD (nextpnr's utilization of run 28, seed 1); the measured cause of each unit above its forecast is in doc/implementation.rst, Resources |
| Upgrade image about 44,000 LUTs and 140 EBR | LUTs not met | 56,792 TRELLIS_COMB and 115 DP16KD packed for commit 015de43; run 28's figure was not read |
| Deepened retransmit window (a tenth deeper, 1,536 words) | met in simulation, not synthesized or routed whole | build/tb_upgrade_1536: the CI set and test_rt_window_fill pass on commit f518369; its link core reaches 124.5 and 128.8 MHz out of context (run 13) |
| Retransmit protocol model-checked | met | `make model` after the round trip moved to 6.78 us (doc/protocol_models.rst); the models hold no timing, so their results stand |
| Error and recovery statistics | met | `make stats` on commit 7208693 regenerated doc/model_results.rst with the one-way path of 1.775 us |
| Line coverage at least 90 % per image | shipping met, upgrade not met | doc/coverage.rst, commit 0c9610d: shipping 93.5 % of 1,944 lines (39 tests), upgrade 89.6 % of 2,141 lines (43 tests) |
| Netlist smoke test, four-state runs | met | test_smoke passes on the synthesized netlists of both images of commit 66a6192; the Icarus four-state run passes for both images (tb/README.rst) |
| Long runs at the stated rates (10 ms) | met on the runs made | 6 runs of 10 ms on the RTL of commit 66a6192: all pass but the upgrade image's one-plane run at the worst load, 3.938 of 4.103 Gb/s; on commit f51f0d4 that run passes at 4.0948 Gb/s (known issue 29) |
| Shipping image frozen, release 1.0 | not done | no routed run of the shipping image meets every clock, so no tag was made; `make shipping-frozen` is ready for the tag |

## Known issues

One list, with a reason each. Items found by the testbench, by probes, by the models, by review or by reading are all here.

1. The receive lane clocks miss 150 MHz in every full-device route. The latest recorded full-device figures are run 21's (rxa_clk 125.4 to 135.6 MHz, rxb_clk 127.6 to 148.2 MHz). Out of context the lanes reach 201.2, 205.0, 204.5 and 218.4 MHz on four seeds (run 22, commit 6fe2e0e), so the 4.6 ns aim of about 215 MHz is met on one seed; the worst paths are the counter pipeline's forward stage and the read index into take_read. The cuts of run 21's three path kinds are in: the CRC32 data term over two stages, a registered grant with per-lane copies, the counter RAM read registered with forwarding checked in simulation, one-hot deskew and write-back lanes and the training decode a stage earlier. The receive pipeline took two lane cycles from the held margin of the one-way table (15 to 17 cycles, 113.3 ns, held margin 273.3 ns). The next step is a sixth register stage in the lane register path or a per-value increment in the counter pipeline. The attempts are runs 8, 10, 16 to 22 and 28.
2. core_clk: in run 21 the shipping image met 90 MHz on two of four seeds (85.6 to 92.1 MHz); the upgrade reached 84.2 MHz on commit 1825d8d (run 26). The paths that runs 21 and 26 named are registered: skid stages from the classifiers into the queue and for burst requests, register slices on the burst words, chan_ready, downstream words and port XOFF, the page channel's stop bit read ahead, the TX two-word output buffer, the deframer's store room flag and a registered far_xon.
3. The queue meets its 120 MHz out-of-context aim by 3 to 5 % (run 12) and reached 116.9 to 120.9 MHz in run 23 after its interfaces were registered.
4. nextpnr does not constrain clock-crossing paths, so only placement bounds them; flow/crossing_check.py checks every routed crossing against the capture period on every run, and flow/reset_spread.py checks each reset's routed spread. The assertion of an asynchronous reset into another domain's synchronizer is listed apart and not bounded, because the synchronizer takes the release.
5. Resources: the shipping image is far above its forecast (46,068 TRELLIS_COMB and 87 DP16KD (nextpnr's utilization of run 28, seed 1) against about 37,000 LUTs and 76 EBR) and the upgrade too (56,792 TRELLIS_COMB and 115 DP16KD for commit 015de43). The MAC counters moved to LUT RAM (MACs 11,778 to 7,481 LUTs) and the hub's late outcomes to LUT RAM (management 5,135 to 4,478) on commits 67e3c4d to 1825d8d; the receive lanes remain twice their share. doc/implementation.rst, Resources, gives the measured cause of each unit.
6. Hold is analysed only between registers inside the device: nextpnr models the global clock insertion delay as zero and does not analyse the I/O registers on edge clocks or pin paths. The pin budgets bound them on an assumed insertion delay of 1.2 to 2.4 ns, which the Trellis database does not hold and no vendor figure found through search grounded.
7. The edge clock index inside a bank cannot be constrained: nextpnr's packer overrides a BEL attribute on ECLKSYNCB. flow/clock_check.py fails the flow if any edge clock or clock cell leaves its planned site.
8. No routed run meets every clock, so no bitstream of a closed design exists; the release flow packs every routed run and assembles the flash image from the committed seeds' bitstreams. The deepened window (REPLAY_WORDS = 1,536) is simulated and linted, and its link core reaches 124.5 and 128.8 MHz out of context (run 13), but the image was not synthesized or routed whole. Review row 44 notes that 1,536 words is half as deep again where the change asks for a tenth more; the specification rounds 1,127 words up to whole EBR pairs.
9. `make test` took 16 min 10 s on a clean checkout of commit 7208693 with two full-image syntheses beside it. Every step shares one pool of `nproc` job slots; on a shared machine set JOBS. Under make's jobserver a runner killed while it holds slots loses them for the rest of that run. The test durations in tests/cases/tb/durations.txt need regenerating when tests change.
10. Register access: after a status of 8'h83 the host must read LATE_STATUS, or every later access to that domain keeps getting 8'h83. An mgmt reset while a read's status byte is being sent leaves the host 8'h80 with data 0 (the value is in LATE_DATA), and one in the two or three cycles between a read's last SCK edge and its detection reports the value twice. An answer that arrives while its domain is down, or after it was down with the access outstanding, now counts as dropped (8'h82, no data), which changes an outcome the host sees. The receive lane register copy misses events of the last 20.48 us before an outage. The bridge's drop-or-serve decision assumes each reset's routed spread is under one domain period, which flow/reset_spread.py checks on every routed run. The late outcomes' data is written to LUT RAM one domain per cycle, and a LATE_DATA read before it is written stops the simulation only (an assertion).
11. A CDC FIFO hold starts a cycle after its domain reset, so a word written in the first cycle of a reset is lost with the FIFO's contents (a transmit lane reset lets the core write one more word, and a port frame whose last entry lands in the first cycle of a core reset is lost without a count). That each reset copy sits beside its unit is seen only in the worst paths of the runs.
12. Receive lanes: DESKEW_DEPTH reads 0 to 4 in bits 2:0; the 4-word deskew region has no spare word at the worst case, which CI does not run exactly; the near-tap relock and its fallback to full training are not exercised in CI, and EYE shows the trained centre during a near-tap relock. One bit error in a scrambler state word costs a whole meta-frame on that lane. The counter pipeline's forwarding holds while three slots of one counter never follow each other, which the spacing of register requests ensures and a simulation check watches.
13. Finding 12 cannot occur in its literal form: the arbiter serves a lane that completes alone at once. The shortest re-entry this arbiter allows is 10 cycles, which test_lane_reentry reaches. Finding 14 is caught through the relock time only (margin 1.4 us in test_rx_reset_stale).
14. Transmit lanes: the 32-word residence bound is argued from the register stages, not proven, and the two read counts cross to core_clk separately, so a one-cycle skew could admit one or two extra words before the framing words; the testbench's residence check is the only cover. The first payload stripe after a transmit lane reset is always skip words. The word builder's stage-1 select relies on one kind per stripe, which only a simulation assertion checks.
15. sim/ecp5/DP16KD.v models only the EBR mode the TX CDC FIFO uses; sim/ecp5/check/dp16kd_check.sh compares it with the DP16KD simulation model yosys installs, outside make test. The DELAYF model follows the vendor simulation library's behaviour; that library's DELAYF holds its delay at 0 or 127 until LOADN, which the model does not reproduce.
16. Link model and specification agree on the cut burst and the data word after an idle control word, each with a model self-test. FRAMING_ERRORS also counts an internal burst-store overflow that cannot happen at the link rate.
17. Retransmission: review rows 34 to 43 are fixed in the RTL or in the specification (rows 41 and 43 and the rule for the rest of a truncated packet), each with a test that fails on the old RTL, except row 38 (bursts lost in the fallback transition), whose fault test_rt_fallback_load did not show failing on the old RTL. A restart abort in the cycle in which the deframer accepts a burst is fixed, but test_rt_restart_sweep passes on both RTLs, so that case is covered by reading only. The cut after 31 words on seed 23 came from the test's search, not the RTL. The replay path's added registers were argued, not model-checked (the replay pipeline model treats a descriptor read as one cycle). A relocked lane that never delivers a good diagnostic word keeps the last capability value taken, so a real fallback then comes only through the 256 us ack time-out. The loss rule for acknowledged SOP bursts compares totals per direction, so an uncounted loss can be covered by the count of a packet lost before its SOP burst was acknowledged. The upgrade's failover drop sum and the start's corrected flag are one cycle later since commit 6e3b417 (window_packets and ECC_CORRECTED), and the upgrade CI set passed on it; the full set was not rerun.
18. Planted retransmit bugs (tests/mutants/retx_table.csv and retx_missed.csv, `make mutants-retx`, outside CI): row 1 is now caught by test_rt_restart_open_packet; row 6 was retired because its line was deleted, and row 16 replaced it (caught by test_rt_ecc_data_double on commit 7208693); row 13 is equivalent because bursts are at least 8 words. The rows were run one at a time, not by one `make mutants-retx` on the current tree.
19. Management: IRQ_STATUS bit 1 rises when a plane fails, also when both fail and no port moves; the interface document states this rule. A loss of the gtx PLL lock ending a frame without TX_ER was not reproduced in test_pll_stop_gtx.
20. Testbench gaps: the tests of POOL_SIZE, each PLL stop, a chained move and a far-end return are listed in tests/cases/tb/gaps.txt outside CI and were not all run on the current binary; the PHY model has plain registers; a test that forces one lane low must turn off the bit-exact lane check; the primitive models are not timing-accurate, so eye training never sees a closing eye.
21. A clock stop of 5 to 10 us can be declared absent up to one monitor window after the clock is back, which then resets its domain and loses its frames and counts.
22. MISO is launched on the falling mgmt_clk edge, which gives 10 ns of margin against the interface's 40 ns figure; test_rt_cut_mark's seeds 375 and 307 failed on the MISO check alone in the runs of tb/README.rst and were not rerun with the falling-edge launch.
23. The Murphi models leave out three faults in one run, a second data direction and channel, XON/XOFF, ECC values, fallback and failover; liveness is checked as reachability only.
24. Upgrade line coverage is 89.6 %, 8 lines short of 90 % (doc/coverage.rst, commit 0c9610d).
25. Two `synth_ecp5 -noflatten` runs of the same rx_eye_train source gave 741 and 721 LUTs; the cause was not looked into.
26. Failover of granted bursts (review row 32): in the shipping image a burst already in progress when tx_ready falls still finishes on the failed plane after its reset, and its packet is counted only if the queue discards a rest. test_rt_failover_prefetch depends on 60-byte frames filling the window exactly. test_rt_failover_clock passed on 21 seeds including 302, and each other upgrade failover and move test on 10 seeds, on commit 66a6192; of the shipping failover and move tests 7 of the 50 planned runs ran, as the machine was loaded.
27. Capability (review row 33): LINK_STATUS bit 2 shows the raw AND of the lanes' far-end bits, so it reads 0 during a relock, and no register shows the value the core has taken.
28. ecpmulti takes a golden image only beside two other inputs, so the shipping image is in the flash twice (golden at 0x400000, alternate at 0x800000). doc/implementation.rst, Flash, states from the vendor's dual-boot note that a corrupted primary image makes the device load the golden one; what it does after that is not stated, and no board was used.
29. The upgrade image started a burst only once its last word was in the replay buffer, so at the worst one-plane load (1,797-byte frames) 7.7 M words/s of plane A went out as idle control words and 78 of 2,948 frames were dropped (test_long_one_plane, 3.938 of 4.103 Gb/s, commit 66a6192). Since commit f51f0d4 a burst starts once its descriptor and first word are written, and the 10 ms run carries 4.0948 Gb/s (99.80 %) with no frame lost (tb/README.rst, Worst load on one plane). Open: from a backlog the upgrade image still leaves about 1 M words/s for replay where the specification counts 3.29; by the specification's prefetch arithmetic it cannot start bursts of fewer than 13 words back to back, so four ports of 64-byte frames on one plane (53.57 M words/s) are estimated at about 52 M words/s and were not simulated; the replay pipeline model (formal/murphi/replay_pipeline.m) still advances its written count with a burst's last word and was not changed or rerun for the earlier start.
30. The classifiers' VLAN_INDEX and VLAN_ENTRY registers are documented in doc/interface.rst since commit 189c9db; the rest of the register map was brought up to the decode in the same change and was not compared again after later RTL changes.
31. Icarus needs every signal declared before its first use; tb/four_state/hoist.py moves declarations in a copy where a file still has such a use. retx_link.v no longer needs it.
