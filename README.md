# Access-shelf line card FPGA

This is the FPGA of the access-shelf line card, for the LFE5U-85F in CABGA381, speed grade 8, written in Verilog. It takes four RGMII gigabit ports, sorts their frames into 32 channels by port and priority, and carries them to the two traffic-manager cards over two backplane links (plane A on the left, plane B on the right). Each link has eight LVDS lanes per direction at 600 Mb/s with a forwarded clock and keeps Interlaken's structure: 64b/67b words striped over the lanes, meta-frames, and bursts delimited by control words with CRC24 and in-band XON/XOFF. Downstream, bursts from the traffic managers go back out of the ports. A host microcontroller reaches every register and counter over an SPI port.

Two images are built from one source and share one pinout and clock plan. The shipping image carries traffic in the link format of the specification. The upgrade image (RETRANSMIT = 1) adds burst retransmission: every burst is numbered, kept in an ECC-protected replay buffer and resent on request from the far end. Neither image meets its clocks on its committed seed yet (see Status).

## Building and testing

The test command is

```
make test
```

It runs its steps side by side on as many job slots as `nproc` reports (make -j with a jobserver, whose slots the testbench runners, the Verilator compiles and the planted-bug copies share): Verilator lint of both images; the check that doc/crossings.rst still lists every clock-domain crossing of the RTL; the link model's self-tests and known-answer tests, each with copies of the model that must fail; the SEC-DED check of the replay memories with a broken encoder that must fail; the MAC counter bank bench against its reference model, with a bank that must fail (make mac-unit); the register bridge proofs at latency 1 to 5 and the unit benches of tb/unit (register access, with a bridge that answers a cycle early, receive clock watch, training controller, receive word path, CDC FIFO, lane registers, and damaged sync words through the word path and deskew), each with planted faults that must fail (make regaccess-check); the EBR placement check on a small case, which must fail where the case is placed freely, where an EBR is under no rule and where an input is missing or broken (make ebr-selftest); the pin check and its nine bad constraint files; nextpnr's hold analysis on a known-good and a known-bad case; the routed crossing check on nine small cases, among them a fast Gray count far from its slow synchronizer, which a bound by the capture period alone would pass (make crossing-selftest); the check that every reset copy, reset crossing, FIFO hold and reset synchronizer keeps one flop per instance in both synthesized images, with a small case that must fail once its keep attributes are removed (make reset-copies); the check that every receive lane keeps its own flops for each command and outward stage and each training controller its lane copies in both synthesized images, with a small case of two lanes that must fail once its keep attributes are removed (make lane-stages); synthesis of both images with `synth_ecp5`; nextpnr's pack step for both, with the check of every edge clock and clock cell site; the comparison of the two packed images (pins, standards, banks, PLL and clock cells, clock constraints) and its self-test on a changed I/O standard; the top-level testbench's CI sets of both images in Verilator; and the planted-bug check of tests/mutants/table.csv, where each planted RTL bug must make a test that passes on the design fail (shipping rows with tests/cases/tb/mutants.txt, the retransmit row with tests/cases/tb/mutants_upgrade.txt), and the planted constraint bug must make the pin check fail. The planted-bug copies run beside the testbench sets and are judged against them at the end. The start order and the estimate of the wall time are in runs/11-ci-schedule.md. `.ci/run` installs the Debian packages it needs, checks that the FPGA tools of the machine image are present (yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog, sby), and calls `make test` with an empty HOME.

A failing testbench test passes CI only while it is listed, with its reason, in tests/known_misses.txt; a listed test that starts to pass, or a failure that is not listed, fails CI.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | `make test`, then place and route of both images on seeds 1 to 4 side by side (static placer, router2, each run stopped and counted as not routed after PNR_TIME_LIMIT seconds, 3,000 by default), the per-unit synthesis figures and the release simulations on one pool of RELEASE_JOBS job slots (`nproc` by default): the eight routes take a slot each and start first, the long runs and netlist builds next, and the other simulations take every slot the routes leave and all of them once the routes end. Then the summary of every clock, hold, the routed crossing check and each reset's routed spread (flow/timing_summary.py, which judges the release rule), and the flash image. Each step keeps a stamp of the content of its inputs in build/ (flow/stage.py, and per test in tb/run_tests.py `--resume`), so a stopped `make release` goes on from its last finished step and a changed input redoes only what depends on it. `make stage-selftest` (in CI) shows both kinds of stamp failing on broken copies |
| Committed seeds | SHIPPING_SEED 2 and UPGRADE_SEED 3 in the Makefile. A committed seed may be chosen from the final RTL's four routes; in release 1.1 (run 49) none of the eight routes meets every clock, so there is no clean seed to choose and the seeds stay as in release 1.0, where each converged within the 3,000 s limit |
| `make pnr-runs`, `make pnr-summary` | the eight routed runs alone, and their summary into build/release_summary.md. Every run binds each EBR to its site before placement (flow/ebr_place.py) and fails if the placer moved one (flow/ebr_check.py, ebr_check.txt in the run folder); `PNR_EBR_PLACE=` leaves the EBRs to the placer |
| `python3 flow/worst_paths.py LABEL=report.json ...` | each missed clock's worst path of nextpnr reports with its coordinates and routing share (`--all` for every clock) |
| `make flash` | the 128 Mbit flash image with ecpmulti: the upgrade as primary at 0x000000, the shipping image as golden at 0x400000 and again as the alternate at 0x800000, checked by flow/flash_check.py, and a copy whose jump names the primary image that must fail |
| `make release-sims` | `make coverage` (line coverage of both images, doc/coverage.rst), `make netlist-smoke` (test_smoke on both synthesized netlists), `make four-state-images` and `make long-runs` (10 ms runs at the stated rates) |
| `make -f tb/tb.mk tb-upgrade-full` | all 85 tests of the upgrade image (tests/cases/tb/upgrade_full.txt) |
| `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/gaps.txt --logs build/tb/gaps --jobs 3` | the shipping tests that are too long for CI: POOL_SIZE, each PLL stop, a chained move, a far-end return |
| `make mutants-retx` | the planted retransmit bugs of tests/mutants/retx_table.csv, each of which its own test must catch, and the listed misses of retx_missed.csv, which must still pass |
| `make -f tb/tb.mk tb-upgrade-ci TB_REPLAY_WORDS=1536` | the upgrade CI set on the deepened window (a 1,127-word limit in a 1,536-word buffer), built into build/tb_upgrade_1536; `tb-upgrade-window` runs the window-depth tests of tests/cases/tb/upgrade_window.txt. `+far_window=1024` or `1127` sets the far-end model's window, which the model advertises with the deep-window bit (tb/README.rst) |
| `make model` | both Murphi models of the retransmit protocol (needs the Debian package rumur): link, link_progress, link_heard and pipeline passed in 128, 40, 61 and 108 s on 4 threads with the model files of this README's commit, beside a release run; each check must finish within 300 s, which link and pipeline overran in some runs beside other work at normal priority |
| `make -C formal/murphi model-broken` | the nineteen broken model variants, each of which must be reported |
| `make stats` | the link model's error and recovery statistics into doc/model_results.rst, at the present one-way path of 1.775 us and at the longer backplane's 2.315 us with the 1,127-word window (25 min 39 s on 2 threads with the tool of commit 5cd9fbf; STATS_ARGS takes other values) |
| `make shipping-frozen`, `make freeze-selftest` | the digest of the shipping image's elaborated logic and pin constraints (flow/logic_print.sh) against the committed freeze file flow/shipping_freeze.txt, which flow/freeze_write.sh writes from a commit and which names that commit and the yosys version; no tag is needed. It fails while no freeze file is committed. The self-test (in CI) passes an unchanged small case and fails a changed constraint, a changed cell, a freeze file from another yosys version and a missing freeze file |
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

The status figures come from run 58 (runs/58-release-answer-baseline.md): the eight routes on a clean checkout of commit 1fe8e0b and `make release` on a clean checkout of commit b82a5d1 in the same build folder, which kept the routes by their stamps, since only documents changed in between. The RTL holds the mends of design review rows 67 to 69, 72 to 78, 82 and 84 (fallback and move back), and this README's commit has that RTL. Run 58 is not a release: no run of either image meets every clock, so the release rule is not met and the shipping image is not frozen. The shipping image digest (flow/logic_print.sh) is dfb09d02..., as in release 1.2, since the mends change only logic of the upgrade image. This FPGA flow has no ECO scripts or patches, so none are kept. Release 1.2 is run 52 on commit 0dabf6e, release 1.1 run 49 on commit 1e6a02a and release 1.0 run 36 on commit c80bbf9. Figures of rows not from run 58 name their own run.

| Target | State | Figure and where it comes from |
|---|---|---|
| Packets cross the design both ways on both planes, checked against the C++ model, shipping image | met in simulation | run 58's `make test` (commit b82a5d1): the shipping CI set with the four-state run passes 53 of 54, the failure being test_backlog_mixed_frames (known issue 46), which is listed in tests/known_misses.txt, and the 7 planted bugs are each caught. `.ci/run` on a clean checkout of commit e69ebd4 (the code of this README's commit) passed in 13 min 45 s with nothing else running, with the same 53 of 54 shipping runs and the listed miss, the upgrade CI set 36 of 36 and the 7 planted bugs caught |
| Upgrade image: retransmission, every finding and review case covered by a test | met in simulation, with the gaps of known issues 17, 46, 49, 50 and 53 | the upgrade CI set (36 tests) passes 36 of 36 in run 58's `make test`; run 58's coverage build ran upgrade_full.txt (87 tests) at the 1,024-word window: 85 pass, test_rt_backlog_mixed_frames and test_rt_ack_unsent failing (known issue 46). On the RTL of commit 1fe8e0b upgrade_window.txt at the 1,536-word window passed 27 of 28, test_rt_skid_worst_flight failing (known issue 50) |
| Design review findings 16 to 18 (rows 51 to 53) | met in simulation | test_relock_near_tap 171.5 us and test_training_closed_hunt 152.8 us with no failover; 69 and 91 words after a clock stop under XOFF against 135; under the short-frame backlog test_backlog_short_frames and test_rt_backlog_short_frames send 0 idle control words between bursts and 0 skip words on commit 25d18a2 (101 and 1,367 before the three granted bursts and the low mark) |
| Design review findings 19 to 22 (rows 54 to 57) | 19 met in simulation, 20 and 21 in the design, 22 not met | the training controller writes a lane's state back 4 cycles after its read, with checks that fail on late copies in its unit bench, and test_train_reread passed on the controller's own change (commit 86d0b8b); the three-entry request FIFO, the three granted bursts and the low mark are in the design (commit 25d18a2), test_skid_worst passes at the 464-word threshold, and a repeated 32-word burst behind three 8-word bursts still gets idle control words (known issue 46) |
| Link faults and the crossing bound found after release 1.1 (design review rows 62 to 66) | met in simulation and on every run of run 58 | each row's tests failed on commit eaf55bc and pass in run 58's `make test`; the routed crossing check passes on all eight runs of run 58 |
| Fallback and move back (design review rows 67 to 69, 72 to 78, 82 and 84) | met in simulation, routed in run 58 | test_rt_fallback_unheard, test_rt_fallback_replay, test_rt_move_fallback_hold and test_rt_move_unheard_request failed on commit 9de197e and pass; test_rt_reset_far_fallback and test_rt_fallback_retrain failed on the RTL of commit fe49bed and pass; test_rt_move_far_realign, test_rt_move_unseen_burst and test_rt_move_damaged_duplicate (rows 77 and 78 and the unheard request after a loss of alignment) failed on commit eab8e0c at both window depths and two seeds each (12 of 12) and pass on commit 5a0b039 (12 of 12); test_rt_move_unheard_opening and test_rt_move_unheard_realign (row 84, a far end that discards since its resume and hears nothing) failed on commit 998db37 at both window depths and four seeds each (16 of 16) and pass on commit 1fe8e0b (16 of 16); all are in run 58's upgrade CI set (tb/README.rst). Row 82 has no test, nor have row 84's guard against a request number that comes round early and its rule that a change counts only between two words with nothing lost between them. Rows 70, 79 to 81 and 83 are open (known issue 53) |
| 150 MHz receive lane clocks | not met | run 58: rxa_clk 136.4 to 159.9 MHz, rxb_clk 129.9 to 158.6 MHz, both met on no run; committed seeds: shipping 2 at 151.4 and 145.2, upgrade 3 at 159.9 and 140.4 |
| 150 MHz transmit lane clocks | met on seven of eight runs | run 58: txa_clk 164.6 to 183.8 MHz, txb_clk 138.3 (upgrade seed 2) to 188.0 MHz |
| 90 MHz core clock, both images | shipping met on seeds 1, 2 and 4, upgrade not | run 58: shipping 86.3 to 99.5 MHz (99.5 on the committed seed 2), upgrade 78.1 to 88.1 MHz (78.1 on the committed seed 3) |
| 125 MHz RGMII and 50 MHz management clocks | not met on three of eight runs | run 58: gtx_clk 122.1 to 140.9 MHz, missed on upgrade seeds 3 and 4; mgmt_clk 86.0 to 98.0 MHz; the lowest rgmii_rxc 121.5 (upgrade seed 1, rgmii_rxc[0]) to 142.6 MHz, missed on upgrade seed 1 only; rgmii_rxc[3] (known issue 51) is met on every run |
| Both images routed at full size on every seed | met | run 58: all eight runs converged, the upgrade image on its 1,536-word buffer |
| Release rule (every clock and hold on the committed seed and one other) | not met | run 58: no run is clean; the committed shipping seed 2 misses only rxb_clk (145.2 MHz) |
| EBRs placed before placement, kept by the placer | met | run 58: every EBR check passed; `make ebr-selftest` (in CI) shows the check failing on a freely placed case, an EBR under no rule and a missing input (runs/32-ebr-placement.md) |
| Hold | met where analysed | run 58 and every run from 17 on: no hold violation; `make hold-selftest` shows the analysis failing a known-bad case. I/O registers on edge clocks are bounded in the pin budgets of doc/implementation.rst, not by nextpnr |
| Routed clock-crossing delays within the smaller of the launch and capture periods, each reset's routed spread under one period | met on every run | run 58: worst crossing 6.57 ns of 8.00 into core_clk (upgrade seed 3), worst reset spread 4.31 ns of 6.67 (tx_lanes_a.lanes[2].transmitter.rst_local, upgrade seed 1); both checks have self-tests that fail on a known-bad case |
| Floorplan judged by routed runs | plane regions not used, EBR sites used | run 25: plane regions cost 4 to 8 MHz of core_clk and 6 to 13 MHz of the receive lane clocks, so the release places without them; the EBR sites of flow/ebr_place.py are bound in every release run (doc/implementation.rst, Floorplan) |
| Bitstreams and flash image | packed and assembled, no committed-seed image meets its clocks | run 58: ecppack packed all eight routed runs; `make flash` assembled the flash image from shipping seed 2 and upgrade seed 3, and flow/flash_check.py passed it and failed its copy with a wrong jump. None is committed |
| Every clock crossing listed | met | doc/crossings.rst, generated and checked in CI, with the receive clock watch's synchronizers |
| Every port has its pin, bank and I/O standard; both images share pins and clock plan | met | `make pins`, nine bad constraint files rejected; `make images` compares the packed images of both, and its self-test rejects a changed standard |
| Pin timing budgets (RGMII, lanes, SPI, MDIO) | met on assumed board and PHY figures | doc/implementation.rst, Pin budgets, from flow/io_budget.py on the reports of run 25. The clock insertion delay, PHY, board and far-end figures are assumed, and no board was used |
| Shipping image about 37,000 LUTs and 76 EBR | not met, explained | 49,665 TRELLIS_COMB and 87 DP16KD (run 58); the measured cause of each unit above its forecast is in doc/implementation.rst, Resources |
| Upgrade image about 44,000 LUTs and 140 EBR | LUTs not met | 59,306 TRELLIS_COMB and 127 DP16KD (run 58, the deepened window) |
| Deepened retransmit window (a tenth deeper: a 1,127-word limit in 1,536 words, the deep-window bit, design review findings 23 to 26) | met in simulation but for known issues 49 and 50, routed, clocks not met | the upgrade image of run 52 is the deepened window: 59,059 TRELLIS_COMB and 127 DP16KD, all four seeds routed, none clean. On commit ab1123f the upgrade CI set passed 24 of 24 at both depths (build/tb_upgrade and build/tb_upgrade_1536), and on commit 0e554c4 upgrade_window.txt at 1,536 words 16 of 17, test_rt_skid_worst_flight failing as it does on commit eaf55bc (known issue 50). The window tests test_rt_window_fill, test_rt_skid_window, test_rt_skid_window_cross and test_rt_flight_load passed there |
| Retransmit protocol model-checked | met | `make model` and `make -C formal/murphi model-broken` at commit f55e019 (doc/protocol_models.rst): the replay pipeline model starts a burst at its first word and holds a 4-word window limit in a 6-word buffer, 273,168 states, no error; all fifteen broken copies reported. With the answered request number (the model files of this README's commit, make model as above, model-broken in about 450 s on 4 threads beside other work, before the last edits of the model, which touched comments only): link_heard, the message model with the answered field, its heard rule and both heard properties at two faults and one packet, 18,418,327 states, no error; the other checks keep their counts; all nineteen broken copies reported, among them the plain equality, the heard state kept across a new request, the missing wait after the request three back and (with the exact guard of EXACT_WAIT) the missing far_known |
| Error and recovery statistics | met | `make stats` with the tool of commit 5cd9fbf regenerated doc/model_results.rst for both backplanes: the present rows equal those of commit 7208693, and at the longer backplane the upgrade image loses no packet, its mean recovery at 10^-6 on lane 0 grows from 4.30 to 5.20 us and its queues peak at 32,274 bytes |
| Line coverage at least 90 % per image | figures met, reasons not complete | run 58: shipping 94.9 % of 2,386 lines (53 tests), upgrade 93.7 % of 2,692 lines (87 tests); 23 of the 59 uncovered ranges have no reason yet, so `make coverage` fails, and doc/coverage.rst still holds run 36's note (known issue 24) |
| Netlist smoke test, four-state runs | met | run 58: test_smoke on both synthesized netlists and the Icarus four-state run of both images |
| Long runs at the stated rates (10 ms) | met | run 58: all eight pass (test_long_one_plane, _line_rate, _one_plane_short and _downstream on both images); the rates of run 52 are in its record |
| Shipping image frozen, releases 1.0 to 1.2 | releases made, shipping not frozen | release 1.2 is run 52, release 1.1 run 49, release 1.0 run 36 (Releases below). No shipping run of the final RTL meets every clock on the committed seed, so flow/shipping_freeze.txt is not committed and `make shipping-frozen` is not in CI; `make freeze-selftest` (in CI) fails a changed constraint, a changed cell, another yosys version and a missing freeze file |

## Releases

| Version | Commit | Run record | Unmet targets |
|---|---|---|---|
| 1.0 | c80bbf9 | runs/36-release-v1.0.md | release rule (no committed seed meets every clock: shipping 2 misses rxa_clk, upgrade 3 misses core_clk and both receive lane clocks), design review finding 18 (short-frame backlog), LUT and EBR forecasts, shipping image not frozen |
| 1.1 | 1e6a02a | runs/49-release-v1.1.md | release rule (no run meets every clock: receive lane clocks on every run, upgrade core_clk), design review finding 22 (mixed backlog), coverage reasons for 23 ranges, LUT and EBR forecasts, shipping image not frozen |
| 1.2 | 0dabf6e | runs/52-release-v1.2.md | release rule (no run meets every clock: receive lane clocks, core_clk, rgmii_rxc[3] of the upgrade image), design review finding 22 (mixed backlog), coverage reasons for 20 ranges, design review rows 67 to 70, LUT and EBR forecasts, shipping image not frozen |

## Known issues

One list, with a reason each. Items found by the testbench, by probes, by the models, by review or by reading are all here.

1. The receive lane clocks miss 150 MHz. Run 58 gives rxa_clk 136.4 to 159.9 MHz and rxb_clk 129.9 to 158.6 MHz, both met on no run; the lane register block (the counter sum into sum_upper_below, 8 to 14 levels, and the byte take flags) limits 8 of its 11 receive misses, a lane's gearbox window 2 and the word path's pair window 1. Run 57 gave rxa_clk 136.4 to 152.7 MHz and rxb_clk 136.1 to 158.6 MHz. Run 56 gave rxa_clk 139.4 to 160.9 MHz and rxb_clk 127.0 to 152.8 MHz, both met on shipping seed 3 only; the lane register block (counter sum into sum_upper_below and reg_rdata, 7 to 14 levels) limits 7 of its 11 receive misses, the word path's pair window and choice and two lane stages the rest. Run 53 gave rxa_clk 142.5 to 157.1 MHz and rxb_clk 136.8 to 153.0 MHz, both met on shipping seed 3 only, the counter sum into sum_upper_below limiting 8 of its 11 receive misses (10 to 14 levels). Run 52 (release 1.2) gives rxa_clk 128.7 to 161.2 MHz and rxb_clk 130.3 to 153.6 MHz, both met on shipping seeds 3 and 4 only; run 49 gave 129.7 to 154.4 and 130.0 to 150.0 MHz. The limit of run 52 is the lane register block's counter sum into sum_upper_below (14 LUT levels, 4.6 to 4.9 ns of routing in 6.9 to 7.2 ns) on every committed-seed miss. Attempts: the shared word path with its pipeline cuts (runs 8 to 22), the plane regions (run 25), the distance changes (run 33), the closure changes of run 40, and the fifth round (runs 41 to 47: the lane register block's kept slot copies and early compares, the word path's window terms, the RX CDC fill and full flag from registered pointers, the training state RAM in four groups with kept address copies, every lane stage kept per lane with `make lane-stages` in CI, S = 1 on plane A and 2 on plane B from flow/lane_stage_distance.py, the receive reset staged by the lanes, the counter sum in four blocks). The last of these moved the limit into the block flag of the counter sum (sum_upper_below, 8 to 14 levels from the forwarding selects) on 13 of 16 figures of run 49; other limits are the word path's stage 3 to 4 over 10 rows and plane B's deskew RAM address 27 columns from its RAM (upgrade seed 4). The first-route figures of run 44 came before the counter sum split and suggest it should be taken back or rebuilt with its block flag registered; this was not routed.
2. In run 58 core_clk misses on every upgrade run (78.1 to 88.1 MHz, 78.1 on the committed seed 3) and on shipping seed 3 (86.3 MHz), and is met on shipping seeds 1, 2 and 4 (94.8, 99.5 and 92.6). Its upgrade limits are the queue's late free and take channels into its page count RAMs (8 to 16 levels, seeds 3 and 4), plane A's next_seq into the scheduler's burst_req_channel (16 levels, seed 1) and plane B's head_word into admit_open (8 levels, seed 2), none of which the replay watch touches; the shipping miss is the queue's took_chan into its page count RAM (16 levels). In run 57, on the RTL before the watch's baseline rule, upgrade core_clk was 76.8 to 84.5 MHz, limited by plane A's replay unit on its transmit side (next_seq or pointer into sent_top, clear and burst_req_channel). In run 56 core_clk missed on every upgrade run (78.0 to 84.2 MHz) and on shipping seeds 1, 2 and 4 (83.5, 87.6 and 89.5 MHz), and is met on shipping seed 3 (90.1). Its upgrade limit is plane A's next_seq into the replay unit's initiator (14 levels, seeds 2 to 4), into which the move-back mends add no logic, and the queue's context copy into took_decide (8 levels, seed 1), which also limits the shipping seeds. In run 53 core_clk missed on every upgrade run (78.8 to 87.9 MHz) and on the committed shipping seed 2 (89.7 MHz), and was met on shipping seeds 1, 3 and 4. Its upgrade limit in run 53 was the TX CDC FIFO's write count through the low-mark and burst-start terms into the replay unit's clear and initiator (14 to 21 levels, seeds 2 and 3) and plane A's next_seq into initiator (12 levels, seed 4). Before that, core_clk missed 90 MHz on every upgrade run (71.6 to 82.8 MHz in run 52, 80.4 on the committed seed 3) and on shipping seeds 1 and 4 (89.4 and 82.4); the committed shipping seed meets it (91.9). In run 52 the upgrade limit is the queue's context copy into took_offer (queue.ctx_port, 8 levels, 10.65 ns of routing in 12.44 ns, seed 3) and the transmit pointer into sent_top of plane A's replay unit (12 levels, seed 4); in run 49 it was the TX CDC FIFO's write-side fill through the low-mark compare into the transmit pointer's read address (12 to 15 levels). The low-mark wait of the three granted bursts sat in front of the transmit pointer's pipeline enable and cut the upgrade to 72.6 to 77.6 MHz in run 44; deciding it a cycle ahead (run 48) brought it back to 84.4 to 90.4 MHz in run 49. Run 52's upgrade netlist is the deepened window, while run 49's upgrade figures come from the 1,024-word buffer, so the two are not a like-for-like comparison.
3. The queue reaches 119.36 and 121.82 MHz out of context on seeds 1 and 2 (run 45), against its 120 MHz aim; seed 1 stops at link_chan to link_one. The free-list and pool-flag splits are compared with the unsplit logic in simulation; only the free list has a planted-fault bench (tests/queue/free_list_check.sh). The copy checks of run 45 were seen to fail in a bench outside the repository.
4. nextpnr does not constrain clock-crossing paths, so only placement bounds them. flow/crossing_check.py checks every routed crossing on every run against the smaller of its launch and capture periods: nextpnr lists one arrival at an input for each launching clock and names the clock of one of them, which is judged on that clock, and the others are judged on the fastest of the launching clocks that the netlist trace finds. An input whose launching clock cannot be traced, or that nextpnr times from its own clock alone while the netlist reaches another, fails the check. The 184 inputs of the I/O registers cannot be mapped to the netlist and are taken as the report gives them; their count is written to each run's crossings.txt. The self-test's small cases are routed with --lpf-allow-unconstrained and --timing-allow-fail, which the release routes never use. flow/reset_spread.py checks each reset's routed spread. The assertion of an asynchronous reset into another domain's synchronizer is listed apart and not bounded, because the synchronizer takes the release. The register answers cross into mgmt_clk through kept copies in each bridge, loaded on every mgmt_clk edge, so they toggle whatever the host does. That a copy is read only once it holds the settled answer rests on the answer's route being shorter than the acknowledge's plus one mgmt_clk period, which the crossing bound keeps, and on a simulation check that zero-delay simulation can trip only for a read a whole cycle early.
5. Resources: the shipping image is far above its forecast (48,623 TRELLIS_COMB and 87 DP16KD in run 33 against about 37,000 LUTs and 76 EBR) and the upgrade too (56,626 TRELLIS_COMB and 115 DP16KD). The lane stages add about 4,100 flip-flops. doc/implementation.rst, Resources, gives the measured cause of each unit from earlier runs and still names queue_bank, which the queue groups replaced.
6. Hold is analysed only between registers inside the device: nextpnr models the global clock insertion delay as zero and does not analyse the I/O registers on edge clocks or pin paths. The pin budgets bound them on an assumed insertion delay of 1.2 to 2.4 ns, which the Trellis database does not hold and no vendor figure found through search grounded.
7. The edge clock index inside a bank cannot be constrained: nextpnr's packer overrides a BEL attribute on ECLKSYNCB. flow/clock_check.py fails the flow if any edge clock or clock cell leaves its planned site.
8. No routed run meets every clock, so no bitstream of a closed design exists; the release flow packs every routed run and assembles the flash image from the committed seeds' bitstreams. The deepened window, a limit of 1,127 words in the 1,536-word buffer, is the upgrade image that flow/synth.sh builds, and run 52 routed it on four seeds.
9. `.ci/run` took 13 min 45 s on a clean checkout of commit e69ebd4 (the code of this README's commit: shipping CI 53 of 54 with the listed miss, upgrade CI 36 of 36, 7 planted bugs caught) with nothing else running, 15 min 28 s on commit f0a58a7 beside a Murphi run of 4 threads, 12 min 27 s on commit 86cc4e3, 12 min 47 s on a clean checkout of commit f401342, 12 min 28 s on commit e864d16 and 13 min 41 s on commit 765d672 on this 15-core machine with nothing else running, and 31 min 31 s on commit dc472f3 (same code) with JOBS=7 beside eight routes. Every step shares one pool of `nproc` job slots; on a shared machine set JOBS. Under make's jobserver a runner killed while it holds slots loses them for the rest of that run. The test durations in tests/cases/tb/durations.txt need regenerating when tests change, and were not regenerated for the tests added since commit 703bd1b.
10. Register access: after a status of 8'h83 the host must read LATE_STATUS, or every later access to that domain keeps getting 8'h83. An mgmt reset while a read's status byte is being sent leaves the host 8'h80 with data 0 (the value is in LATE_DATA), and one in the two or three cycles between a read's last SCK edge and its detection reports the value twice. An answer that arrives while its domain is down, or after it was down with the access outstanding, now counts as dropped (8'h82, no data), which changes an outcome the host sees. The receive lane register copy misses events of the last 20.48 us before an outage. The bridge's drop-or-serve decision assumes each reset's routed spread is under one domain period, which flow/reset_spread.py checks on every routed run. The late outcomes' data is written to LUT RAM one domain per cycle, and a LATE_DATA read before it is written stops the simulation only (an assertion).
11. A CDC FIFO hold starts a cycle after its domain reset, so a word written in the first cycle of a reset is lost with the FIFO's contents (a transmit lane reset lets the core write one more word, and a port frame whose last entry lands in the first cycle of a core reset is lost without a count). That each reset copy sits beside its unit is seen only in the worst paths of the runs.
12. Receive lanes: DESKEW_DEPTH reads 0 to 4 in bits 2:0; the 4-word deskew region has no spare word at the worst case, which CI does not run exactly; EYE shows the trained centre during a near-tap relock. One bit error in a scrambler state word costs a whole meta-frame on that lane. The counter pipeline's forwarding holds while three slots of one counter never follow each other, which the spacing of register requests ensures and a simulation check watches. A lane word overrun is asserted in simulation and held in RX_LANE_STATUS bit 17, which only the domain reset clears; it is not a counter. S is 1 on plane A's lanes and 2 on plane B's, chosen from the pin distances of run 40's eight placements (flow/lane_stage_distance.py, doc/design.rst, Receive lanes), which were made with S = 2 everywhere, so plane A's single stage has not been routed whole yet. Plane B's lane 7 would take 1 by the rule and keeps the link's 2; the deskew region was not recounted for lanes of one link with different S. The training figure of the specification (239.6 us for three closed hunt positions) counts lock at the fourth position, and the testbench measured 152.8 us.
13. Finding 12 cannot occur in its literal form: the arbiter serves a lane that completes alone at once. test_lane_reentry reaches a re-entry of 10 cycles; the word path's unit bench reaches 9 when other lanes pause, which the training controller's write-back 4 cycles after its read still covers. Finding 14 is caught through the relock time only (margin 1.4 us in test_rx_reset_stale).
14. Transmit lanes: the 32-word residence bound is argued from the register stages, not proven, and the two read counts cross to core_clk separately, so a one-cycle skew could admit one or two extra words before the framing words; the testbench's residence check is the only cover. The first payload stripe after a transmit lane reset is always skip words. The word builder's stage-1 select relies on one kind per stripe, which only a simulation assertion checks.
15. sim/ecp5/DP16KD.v models only the EBR mode the TX CDC FIFO uses; sim/ecp5/check/dp16kd_check.sh compares it with the DP16KD simulation model yosys installs, outside make test. The DELAYF model follows the vendor simulation library's behaviour; that library's DELAYF holds its delay at 0 or 127 until LOADN, which the model does not reproduce.
16. Link model and specification agree on the cut burst and the data word after an idle control word, each with a model self-test. FRAMING_ERRORS also counts an internal burst-store overflow that cannot happen at the link rate.
17. Retransmission: review rows 34 to 43 are fixed in the RTL or in the specification, each with a test that fails on the old RTL; row 38 is shown by test_rt_fallback_burst, and the abort in the cycle of an acceptance by test_rt_abort_accept, which forces a fallback there because a restart never meets that cycle (its hold rises with its clear). The replay path's added registers were argued, not model-checked. A relocked lane that never delivers a good diagnostic word keeps the last capability value taken, so a real fallback then comes only through the 256 us ack time-out. The loss rule is per packet downstream (each loss matched to the counter of the place it was lost); two packets lost in one place still share a counter, losses before the last core reset are not checked, and upstream still compares totals per direction.
18. Planted retransmit bugs (tests/mutants/retx_table.csv, `make mutants-retx`, outside CI): on the release commit c80bbf9 every one of the 14 table rows, rows 10 and 13 of the earlier run included, made a passing test fail (tb/reruns.rst). The one listed miss, formerly held equivalent, was caught by test_rt_short_bursts since its line compares with the transmit pointer's described count, so it moved to the table, which now has 15 rows and no listed miss. Rows 3 and 15 follow lines that the replay unit's reset copies rewrote after that run and were not run again. Row 6 was retired because its line was deleted and row 16 replaced it. flow/mutants.py stops at the first row it cannot plant.
19. Management: IRQ_STATUS bit 1 rises when a plane fails, also when both fail and no port moves; the interface document states this rule. A loss of the gtx PLL lock ending a frame without TX_ER was not reproduced in test_pll_stop_gtx.
20. Testbench gaps: the PHY model has plain registers; a test that forces one lane low must turn off the bit-exact lane check; the eye model closes taps by adding random bit errors (tb/tests/distance.svh), not by timing. tb/run_tests.py names each log after its test only, so one list with a test on several seeds must not run with more than one job. tb/reruns.rst records the outside-CI sets on commit 31615d2: the full upgrade set 58 of 59 (the listed backlog miss failing), tests/cases/tb/gaps.txt 7 of 7, the shipping failover and move tests 50 of 50 on ten seeds each, test_rt_failover_clock 21 of 21 with seed 302, test_rt_cut_mark on seeds 375 and 307 (known issue 22); test_rt_failover_lane, test_rt_failover_prefetch and test_rt_move_back of upgrade_failover_seeds.txt were not run. On the release commit c80bbf9 upgrade_failover_seeds.txt ran in full: 50 of 51 pass, and test_rt_move_back fails on seed 401 (known issue 47, since passed on seeds 401 to 420 with the testbench of commit f55e019).
21. A clock stop of 5 to 10 us can be declared absent up to one monitor window after the clock is back, which then resets its domain and loses its frames and counts.
22. MISO is launched on the falling mgmt_clk edge, which gives 10 ns of margin against the interface's 40 ns figure; test_rt_cut_mark's seeds 375 and 307, which failed on the MISO check alone before that change, pass on commit 31615d2 with no SPI error.
23. The Murphi models leave out three faults in one run (the message model with the answered field passed once at three faults and one packet, outside `make model`), a second data direction and channel, XON/XOFF, ECC values, fallback and failover; liveness is checked as reachability only. The replay pipeline model collapses the RTL's three-stage copy and descriptor pipelines into one cycle, admits from current counts where the RTL uses counts a cycle old, and runs one fixed window limit, so the deep-window bit of review finding 25 is not in it. The window limit is in the model and in the specification's replay pipeline rules; whether the RTL compares it before each burst is not checked by the model. The message model has no time: the wait of 704 cycles after the request three back is taken as a bound of the links, the replay watch's echo margin is not in it, and its exact guard (EXACT_WAIT) was checked only at two faults. `make model` runs each check under a 300 s limit, which link and pipeline exceeded in some runs beside other work at normal priority.
24. Line coverage of run 58: shipping 94.9 % of 2,386 lines, upgrade 93.7 % of 2,692 lines. 23 of its 59 uncovered ranges have no reason in tb/coverage_reasons.txt yet, mostly lines that moved or were added in the fifth closure round and the fallback mends, so `make coverage` fails and doc/coverage.rst was not regenerated; it still holds release 1.0's note (94.1 % and 92.6 %). Three lines of rx_eye_train.v (the head select's cases for a word offset other than 0) can no longer be reached and were left in the RTL.
25. Two `synth_ecp5 -noflatten` runs of the same rx_eye_train source gave 741 and 721 LUTs; the cause was not looked into.
26. Failover of granted bursts (review row 32): in the shipping image a burst already in progress when tx_ready falls still finishes on the failed plane after its reset, and its packet is counted only if the queue discards a rest. test_rt_failover_prefetch depends on 60-byte frames filling the window exactly. test_rt_failover_clock passed on 21 seeds including 302, and each other upgrade failover and move test on 10 seeds, on commit 66a6192; of the shipping failover and move tests 7 of the 50 planned runs ran, as the machine was loaded.
27. Capability (review row 33): LINK_STATUS bit 2 shows the raw AND of the lanes' far-end bits, so it reads 0 during a relock, and no register shows the value the core has taken.
28. ecpmulti takes a golden image only beside two other inputs, so the shipping image is in the flash twice (golden at 0x400000, alternate at 0x800000). doc/implementation.rst, Flash, states from the vendor's dual-boot note that a corrupted primary image makes the device load the golden one; what it does after that is not stated, and no board was used.
29. The upgrade image started a burst only once its last word was in the replay buffer, so at the worst one-plane load (1,797-byte frames) 7.7 M words/s of plane A went out as idle control words and 78 of 2,948 frames were dropped (test_long_one_plane, 3.938 of 4.103 Gb/s, commit 66a6192). Since commit f51f0d4 a burst starts once its descriptor and first word are written, and the 10 ms run carries 4.0948 Gb/s (99.80 %) with no frame lost (tb/README.rst, Worst load on one plane). From a backlog the upgrade image now leaves 2.53 M words/s for replay where the specification counts 3.29 (test_one_plane_backlog, seed 150, commit 25d18a2: 66.65 M words/s of data and burst start words against the 64.12 needed, in one 40 us window; about 1 M words/s before the three granted bursts and the low mark). In that window 2.65 M words/s of the 69.30 M words/s of payload positions carried no data or burst start: 0.75 M words/s of retransmit control words and about 0.68 of idle control words before them (the specification counts 2.00 for both), and 1.10 M words/s of idle control words written while the transmit pointer waited for a burst with the TX CDC FIFO below its low mark, for the descriptor read (0.53), the copy into the replay buffer (0.35), admission, ack processing and the prefetch (0.23). The cause is the replay path's start latency of 23 + W cycles, which the 13 words of credit above the low mark do not always bridge between bursts of 1,797-byte frames; the specification's replay margin counts none of it. Four ports of 64-byte frames on one plane (test_long_one_plane_short) were not simulated on this change. The replay pipeline model (formal/murphi/replay_pipeline.m) counts a burst as written at its first word since commit 581e7c0 and passes (doc/protocol_models.rst).
30. The classifiers' VLAN_INDEX and VLAN_ENTRY registers are documented in doc/interface.rst since commit 189c9db; the rest of the register map was brought up to the decode in the same change and was not compared again after later RTL changes.
31. Icarus needs every signal declared before its first use; tb/four_state/hoist.py moves declarations in a copy where a file still has such a use. retx_link.v no longer needs it.
32. The queue's outage figure is now the longest lane recovery, 246.4 us, against 100 us before. At the worst load the pool does not hold it: four ports of 69-byte frames need 2,768 pages of 1,280 and fill the pool after 114 us, and at 1,797-byte frames two ports fit (983 pages) and four do not. Packets that meet the full pool are dropped and counted. CHANNEL_LIMIT's reset value went from 320 to 704 pages, above one port's 692 pages over the outage.
33. Design review finding 18 (row 53) is met in simulation since commit 25d18a2: under a backlog of 64-byte frames on one plane test_backlog_short_frames and test_rt_backlog_short_frames send 0 idle control words between bursts (103 and 1,359 on commit dc472f3) and 0 skip words. The framer holds three granted bursts and waits at a TX CDC FIFO low mark of 22 words instead of writing idle control words while a burst is on its way (doc/spec.rst, Prefetch and the low mark). A low mark of 13 words let the lanes run dry ahead of the meta-frame's framing words (one skip word per plane in test_tx_fifo_fill), and waiting only under a full fill limit left 8 idle control words in the upgrade image; both were traced (tb/README.rst, Three granted bursts and the low mark). test_long_one_plane_short, four ports of 64-byte frames on one plane, was not run on this change.
34. Receive clock watch: the watch fires after 12 quiet core cycles, not the 32 of the plan, so that an XOFF cut off by a clock stop stays inside the far end's skid of 435 words (doc/spec.rst, Receive clock stop). If core_clk resets while a receive clock is already stopped, the link core sees the frozen alignment and far-end status for 12 cycles; no words arrive then and far_xon stays all XOFF, but the retransmit unit could take a stale capability bit. A stop too short for the clock monitor now adds one to ALIGN_LOSSES and makes the lanes realign.
35. EBR placement and routing convergence: with the EBRs bound, five of eight runs of run 36 did not converge within 3,000 s of routing; the heat maps of run 35 put the lasting overuse on four select nets of the register hub at the centre (128 to 142 loads), and in run 40, with those nets copied and the other closure changes, all eight runs converged in 238 to 368 s of router2. Run 40 changed much at once, so which change brought the convergence is not shown, and no heat map was read on it. Each comparison of bound and free placements in runs 32 and 33 is one seed against one seed. Moving each lane block's CDC FIFO beside its own pins (commit 5efde80) left no shipping seed routable in run 34 and was withdrawn; plane B's transmit FIFO alone now takes row 46. A failed EBR check or a run stopped at PNR_TIME_LIMIT fails the run in flow/timing_summary.py.
36. Since the response enable was copied per byte (rdata_load, a kept copy of settled for each byte), a bridge whose domain reset meets settled takes the captured word into its response register instead of keeping the last one; every reader ignores it under resp_reset (reg_hub and lane_copy, read but not proved), and the bridge proofs at latency 1 to 5 pass. A simulation check stops if a copy differs from settled, and it was not seen to fail. The MAC counter read is served a cycle after its decode (gtx and rxc bridges at LATENCY 3), with a bench against a reference model (make mac-unit); the receive MAC's FIFO write stage has no bench of its own and is covered by the top-level tests only.
37. The six distance tests take 40 to 115 s of wall time each and add about 5 minutes to the CI sets; tests/cases/tb/durations.txt is generated and was not regenerated for them.
38. `make release` completed once, as run 36, over four segments on one build folder (runs/36-release-v1.0.md). Its nearest to a whole run from a clean checkout (segment C) took 71.6 min on this 15-core machine, keeping only the syntheses, the unit synthesis and the four-state runs from before. The kernel's per-session scheduling groups, if on, give the release's session one share against other sessions' work: in segment B the routes got a third of a core each until the grouping was turned off. A route stopped at its time limit keeps that result with its stamp, so the same netlist and settings are not routed again by a later `make release`. Each test's stamp holds the digest of its binary, so a rebuild that changes the binary reruns every release test of that image.
39. Run 40's other misses: transmit lanes on upgrade seed 4 (a lane's chunk index 6 rows from its chunk register, 133.2 MHz, and a bridge's response load copy 17 rows from its settling flop, 129.7 MHz) and shipping seed 3 (the word builder's ones count, 145.5 MHz). The committed seeds stay shipping 2 and upgrade 3, which run 40 does not change, since a seed is not chosen by its timing.
40. Training controller: each lane has a hold-off counter (2 + 2S cycles from a command, a loop of 7 + 2S) and the decision takes two stages; the state is written back 4 cycles after its read. The checks that stop on a re-read before the write-back and on a word judged inside a hold-off were seen to fail on copies in the controller's unit bench (make -C tb/unit train-broken), not in the top-level testbench. The two-stage decision is compared with the old one in simulation only. The recount gives the longest training 242.7 us and the longest recovery 249.5 us, and CHANNEL_LIMIT's 704 pages cover 250.6 us, 1.1 us more. The testbench's LANE_TRAINING_US limit (42 lane cycles a tap) is below the specification's 46. Stage 2's carry arithmetic is still 5 cells deep. test_train_reread (finding 19) is in tests/cases/tb/gaps.txt, not in CI. The state RAM reads and writes in four groups of 22 bits, each with kept copies of the lane number, the write-back lane and the enable (run 40's t1_lane to t2_state over 11 to 34 columns). `make -C tb/unit train-equiv` (outside CI, it takes the reference from the git history) runs the single-address controller of commit 7426535 beside it in the unit bench and requires equal outputs in every cycle, and a copy with one RAM group written to the wrong lane must fail it; that copy passes the bench's own checks.
41. Receive word path: the round robin searches a cycle ahead and each lane pair reads through its own select copy, and the RX CDC FIFO converts its read pointer in two registered steps; unit benches compare each with the old logic (make -C tb/unit word-path fifo, with broken copies). Lane pairs go by index, not by pin position (plane A's lanes 2 and 3 are five ball rows apart). The 9-bit head select to the training controller still crosses the side in one cycle, and the four pair windows put a 4-input OR into stage 2. The RX CDC overflow fill can read one word higher than before.
42. Replay unit: five kept copies of core_rst (one per sub-block) and the ack window check a cycle after the take. An ack that needs no ring read is applied a cycle later than before, and an ack outside the window reads the ring once to no purpose before its restart. The deepest path into words_left's enable grew from 8 to 11 cells in synthesis. A simulation check compares each ack's decision and the used count with the unsplit logic. On this change 26 of the 59 tests of upgrade_full.txt and the upgrade CI set on both window depths ran. The Murphi replay pipeline model was rerun for the first-word start and the window limit (commit 581e7c0), but it applies an ack in one cycle, so the split is not in it.
43. Deframer, queue, classifiers and bridges: the burst decision is registered ahead of the store pointers and the store refuses a word with two places free (was one), which no test reaches. The CRC loop (64 data bits into crc_state) is still one cycle. The queue's and classifiers' own reset copies release two cycles after core_rst, one cycle before the first register request can reach them. Their splits were compared with the unsplit units in benches outside the repository; the top-level CI sets pass. flow/reset_copies.py counts flops per always block, so two single-flop copy blocks of one instance that yosys merged into one flop would pass.
44. Transmit lanes: each lane's chunk is chosen a cycle ahead, so only a flop feeds held and the pin, and the word builder's selects and each lane's written flag are decided a cycle before the issue. The written flag is read with no forwarding, correct while a lane is issued 12 cycles or more after its previous issue (16 or 17 in operation), which only a simulation assertion checks; the diagnostic status bits are sampled one transmit cycle earlier. The comparison with the old lane logic was made with a bench outside the repository. Plane A's transmit FIFO is still spread over rows 46 to 82.
45. Register hub: the access domain and the landing pick each have a kept copy per byte of the read data and the domain one for the lane register copy, from router2's heat maps of shipping seed 1 and upgrade seed 2 (runs/35-routing-heatmap.md), which put 79 to 90 % of the lasting overuse at the centre on those four nets of 128 to 142 loads. The heat maps were read over 11 minutes of routing each. Simulation checks compare every copy with its original.
46. Findings 20 to 22 (doc/design_review.rst rows 55 to 57): the reader's request FIFO takes three requests and the framer holds three granted bursts (commit 25d18a2). The port TX FIFO's XOFF threshold is 464 words in both images and the move-back skid time 682 cycles, both set for the longer backplane of finding 23; test_skid_worst passes (404 words after a rise, 931 of 1,024 words for X + S + W). Finding 22 is not met: a backlog that repeats a 32-word burst behind three 8-word bursts takes at least 80 core cycles per group of 60 words (88 in the upgrade image) because the long burst is requested only when the first short burst starts, against 77.8 at the lanes' rate, so test_backlog_mixed_frames (118 idle control words in 169 bursts, seed 85) stays a listed miss and test_rt_backlog_mixed_frames (312 idle control words in 168 bursts, seed 157, counting the idle control words of acks, which the test does not set apart) fails outside CI. A shorter fetch or a fourth granted burst would change the skid, the failover drop and the request FIFO and needs a review of its own. The low mark of 22 words leaves 13 words of credit, which bridges a single such burst in the shipping image and not in the upgrade image; in the cycle model, backlogs with a tenth of their bursts from 1,518-byte frames get 6 to 9 idle control words per 600 bursts in the shipping image and 117 to 148 in the upgrade image at this mark, none at 13 words (doc/spec.rst, Low mark). These mixes were not simulated on the RTL. test_failover_three_grants and test_rt_failover_three_grants now force the case of finding 20 (reader A's request pick held until after the discard looks); both failed on commit 7426535 and on a copy with a two-entry request FIFO and passed on commit 25d18a2, and neither is in CI or ran in release 1.1. test_rt_ack_unsent fails on release 1.1 (coverage build): 3 bursts wait admitted and unsent where the test allows 1 or 2, which the third granted burst makes possible; the test's limit was not changed, and it is listed here, not in CI. The upstream drain of a move back is 224 core cycles (2.49 us) since commit 87b3378, above the longer backplane's one-way path of 2.32 us; the 15 cycles of margin are a choice, not derived. tests/known_misses.txt holds CI tests only, so the failures outside CI are recorded in tb/README.rst and the review table.
47. test_rt_move_back failed on seed 401 of the release commit: a downstream packet of channel 12 arrived out of order 46 us after port 1 moved back to plane A, with every drop counter at 0. The cause was the testbench's traffic-manager model, which kept a packet queued for plane A but not started across port 1's move to plane B and sent it after the move back, behind newer packets of its channel. The model now takes such packets back at each flip (doc/spec.rst, Move back, states the far end's rule), seed 401 is in the upgrade CI set, and test_rt_move_back passed on seeds 401 to 420 with commit f55e019 (tb/reruns.rst). With the changed testbench both CI sets passed but for their listed misses; the other seed lists were not run. A packet that the far end has started on a plane that then fails still stays queued there with the packets behind it, so the model never sends those on the new plane.
48. test_rt_cut_mark (upgrade CI set, seed 107) failed on the three-granted-burst RTL because the bursts now start a fixed 9 cycles after the releasing ack, while the test placed requests at least 12 idle control words after the far end's word, so no request met a burst start and no burst was cut after 0 data words; the long search then filled the queue pool and 15 frames were dropped and counted. The RTL follows the rule that a request meeting a start cuts the burst after 0 words. The test's floor went to 8 idle words and ports are topped up only while fewer than 24 frames are outstanding (commits ba8f4ba, 9a25fa1); it passes on seed 107 (1 cut after 0 words on plane A, 2 on B, no loss) and in `make test` of release 1.1, and was run on no other seed. A 0-word cut is now a one-cycle target.
49. Deepened window (design review findings 23 to 26, doc/spec.rst Window limit, Deepened window, Hold release, Port transmit FIFO):
    - The link model sends the deep-window bit and agrees its window at each restart, so the testbench no longer forces the far end's bit. On commit 0e554c4 upgrade_window.txt ran at the 1,536-word depth (16 of 17, known issue 50) and the upgrade CI set at both depths; upgrade_window_seeds.txt, upgrade_flight.txt and the 1,536-word CI set beyond one run have not run.
    - The limit rises only when the sequence state is cleared, so a far end whose bit is taken after its restart word has cleared this end gets the deep limit only at the next clear.
    - The hold release of a move back after a receive error (360 cycles) counts no lost ack, since that is an error on the other direction that this end cannot see. test_rt_move_back_rx_error, the test of finding 24, passes in the upgrade CI set at both depths; it did not fail on the RTL before the hold release at flight 0. The move back now ends its hold through the replay watch of doc/spec.rst (review row 64).
    - The deepened image's XOFF threshold is the shared one plus 409 words, 873 with the shared 464, against the 888 that D - S - W allows on the longer backplane. No test has measured it.
    - CHANNEL_LIMIT's 704 pages cover the upgrade's outage of 250.6 us by 0.06 us.
    - Coverage, the long runs and the four-state run still build the upgrade RTL at its top-level default, the 1,024-word window, while make synth, the routes of run 52 and the netlist smoke test take the 1,536-word image. The Murphi models, which have no window limit apart from the buffer, were not rerun.
    - doc/design_review.rst rows 59 to 61 still describe their tests as planned, and rows on the earlier 576-word threshold describe the RTL before it.
    - IMAGE (16'h0001) reports the buffer, 1,536 words, not the limit.
    - test_rt_failover_prefetch (known issue 26) fills the window in use with 8-word bursts, which on the deep limit is 1,120 of 1,127 words, so a 200-byte frame still waits.
    - The failover table and the receive clock stop figures are shared by both images and still use the present flight.
    - flow/logic_print.sh now digests the netlist by structure, so a digest that the old script wrote must be made again. On the old script the shipping digest of commit 7426535 and of this change differed (c8bed34c... against 5369974e...) only through yosys's object counter and order; on the new one both are 9314b273....
50. test_rt_skid_worst_flight (seed 159) and test_rt_move_back_flight (seed 160) fail on the 1,536-word build and pass on the 1,024-word one. The first reports "port 1 downstream skid time is 7.600 us, above the limit of 7.600 us" at 416.340 us on commit 0e554c4 and in the same way on commit eaf55bc. The second reports "port 1 never held XOFF with a packet partly written for the skid time" on commit eaf55bc, on that commit with the XON or the replay watch mend alone, and on commit 0e554c4 (at 722.189 us), where the test waits for the port TX FIFO's XOFF at the deeper threshold of 873 words. Neither was traced. Both are outside CI. In run 52's coverage build, on the 1,024-word window, both pass.
51. Synchronized Gray pointers are converted to binary in the cycle after the synchronizer, so their conversion is a long path of its own in the capturing domain. In run 52 rgmii_rxc[3] of the upgrade image misses 125 MHz on seeds 1, 3 and 4 (103.6 MHz on seed 4: the receive FIFO's rd_gray_sync into rd_ptr_at_wr, 8 levels, 7.8 ns of routing in 9.7 ns, the two ends 4 columns apart), and txb_clk misses 150 MHz on shipping seed 3 through the TX CDC FIFO's wr_gray_sync into wr_ptr_at_rd (9 levels, 142.1 MHz). No change was made to these FIFOs.
52. Link mends of review rows 62 to 65, what they leave open:
    - Damaged sync words: the harness damages a chosen lane's sync words (tb_tm_inject_sync); its other error injection still skips positions 0 to 2 and 127 of a meta-frame, so no test damages the other framing words. The specification's list of causes of lost alignment does not name the deskew's loss when the lanes' heads disagree on the sync flag. Out of context the receive lanes gave 168.5 and 176.5 MHz on seeds 1 and 2 against 180.0 and 178.6 before the change (runs/51-sync-flag-ooc.md), with worst paths outside the changed logic.
    - XON after the guard: ACCEPT_GUARD (128 core_clk cycles) is not derived in the documents as long enough for the other plane to drain. After a link core reset the far end keeps the XON it heard before, so packets that it sends just after the reset land inside the guard and are refused, as before the mend. The failover table adds the guard in series with the upstream discard, which overstates the total. The early-XON fault needs the closing control word of the first burst inside the guard, so test_rt_failover_fast_answer reached it on seeds 311 and 313 and not on 312. The downstream failover excuse of the older tests matches by port and time, not by plane.
    - Replay watch: the watch of a request ends only when the far end's retransmit control words return the request's number in their answered field (bits 41:40) and the echo margin of 96 cycles has passed, or when burst E is accepted (review row 84, doc/spec.rst, Replay watch). A far end that never hears our request therefore holds a move back until its replay is accepted, or until the move is abandoned after 1 ms with no loss. Once a burst numbered from E on shows burst E sent, the watch holds until E is accepted (review row 72). The echo margin rests on the order that the specification gives the far end's transmitter (the honour, then the word that returns its number, then the replay within 38 words and one meta-frame's framing words), which the link model follows; a far end whose transmitter pauses longer between the two is not covered. The answer time on a working link (704 cycles) is 16 cycles below the request time-out, so a slower answer makes the renewal the watched request in its place and delays the move by one time-out. No answer is taken as heard within one answer time of the request three back, a guard that the message model found needed, and a change counts only between two words with no receive error or outage between them, a rule found by working the model's timeline by hand; no testbench test reaches either, and the model's guard is wider than the 704-cycle wait, so the model does not show the second rule's case. The wait after a later receive error or cut burst passed a double-corruption case on a copy without it, so no test shows it is needed.
    - Fallback cut: the cut relies on the far end's retransmit control words, so three of them lost in a row can leave a cut packet open. The RTL drops a second SOP on a channel whose packet is open (OPEN_PACKET_DROPS), where the link model delivers it. test_rt_fallback_load sends three packets per channel and passes on the RTL before the mend. The seeds barely move the fallback timing, which follows the meta-frame phase.
    - The harness's loss accounting accepts a counted loss where the specification allows none, so test_rt_fallback_open and test_failover_fast_answer check each packet themselves.
53. Fallback and move back (doc/design_review.rst, rows 67 to 84): rows 67 to 69, 72 to 78, 82 and 84 are mended in the RTL of run 58. Open:
    - Row 83 (low): a link that keeps losing alignment inside a fallback wait, each outage under 256 us, neither ends the wait nor fails the plane, since the ack time-out stops while unaligned. A fix was written once (commit d72de13) and is not in the RTL.
    - Row 79 (medium, older): one lost XOFF on the other direction exceeds the skid margin of 0.005 us. Row 80 (medium, older): a renewal's replay of duplicates can outlast the hold release on the longer backplane. Row 81 (low): a far end's shipping bursts that arrive between a realignment and the cut are dropped, uncounted where no SOP was accepted. Row 70 (low, older): a receive error in the cycle of the acceptance that ends a discard makes no request.
    - The far-end wait watch of row 77 sees the far end's outages only through the link status bit of its diagnostic words. It covers every outage that costs a lane its meta-frame lock and one shorter outage (a deskew over- or underflow) between two diagnostic words, not short outages that follow each other, and it needs one lane of eight to deliver each diagnostic word with a good CRC32. It adds 23.0 us after every fallback wait to a move back that overlaps one.
    - Row 84: test_rt_move_unheard_opening and test_rt_move_unheard_realign complete their moves at +flight_ns=540 but fail the testbench's flight check there, which needs acks of upstream bursts that these planes do not carry, so they are not shown at the longer flight. The guard against a request number that comes round within one answer time was found by the message model, and the rule that a change counts only between two words with nothing lost between them by reasoning; neither has a testbench test.
    - Row 82 has no test in the repository, because the link model holds no grant through a restart handshake; a probe outside the repository showed the fault on commit 32e2971 and was not rerun on the mend. Rows 73 to 76 were worked on the specification and have no test of their own; test_rt_reset_far_fallback and test_rt_fallback_retrain cover rows 75 and 74. A test of a move whose old plane falls back after the move started was planned and not written; test_rt_move_far_realign has the far end fall back about 1 us before the move starts.
    - LINK_STATUS bit 6 shows the deframer's discarding state, not the receiver's, during the receive tail. The link model's held grants keep one channel per port and are dropped on activation, restart or core reset; the harness keeps a moving port's packets with a far end in its fallback wait until 2 us after the wait. test_rt_abort_accept reaches the abort in the cycle of an acceptance by forcing far_quiet at a forced fallback. None of the fallback and move-back tests ran at +flight_ns=540, and tests/cases/tb/durations.txt was not regenerated for them.
    - The fallback cut of the far end's first shipping burst keeps 19 cycles beyond the TX CDC FIFO's 41 (600-cycle transmit wait, row 73); no test reaches the FIFO's extremes.
