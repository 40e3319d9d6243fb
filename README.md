# Access-shelf line card FPGA

This is the FPGA of the access-shelf line card, for the LFE5U-85F in CABGA381, speed grade 8, written in Verilog. It takes four RGMII gigabit ports, sorts their frames into 32 channels by port and priority, and carries them to the two traffic-manager cards over two backplane links (plane A on the left, plane B on the right). Each link has eight LVDS lanes per direction at 600 Mb/s with a forwarded clock and keeps Interlaken's structure: 64b/67b words striped over the lanes, meta-frames, and bursts delimited by control words with CRC24 and in-band XON/XOFF. Downstream, bursts from the traffic managers go back out of the ports. A host microcontroller reaches every register and counter over an SPI port.

Two images share one pinout and clock plan. The shipping image is built here. The upgrade image adds burst retransmission, whose protocol is specified and model-checked but whose RTL is not written yet, so the flow refuses to build it.

## Building and testing

The test command is

```
make test
```

It runs, in order: Verilator lint of the whole design; the link model's self-tests (two of them must also fail on copies with the model's old receive rules for a sequence distance of 1,024 and an empty burst) and its known-answer tests (which must also fail on a copy with a wrong CRC24 polynomial); the pin check on the top-level ports and its nine bad constraint files; synthesis of the shipping image with `synth_ecp5`; nextpnr's pack step; the top-level testbench's CI set in Verilator; and the planted-bug check of tests/mutants/table.csv, where each planted RTL bug must make a test of tests/cases/tb/mutants.txt fail that passes on the design, and the planted constraint bug must make the pin check fail. `.ci/run` installs the Debian packages it needs, checks that the FPGA tools of the machine image are present (yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog), and calls `make test` with an empty HOME.

A failing testbench test passes CI only while it is listed, with its reason, in tests/known_misses.txt; a listed test that starts to pass, or a failure that is not listed, fails CI.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | `make test`, the per-unit synthesis figures, and place and route of every image on seeds 1 to 4 side by side, with a timing summary |
| `make model` | both Murphi models of the retransmit protocol (needs the Debian package rumur, about 5 minutes on 4 threads) |
| `make -C formal/murphi model-broken` | the twelve broken model variants, each of which must be reported |
| `make stats` | the link model's error and recovery statistics into doc/model_results.rst (about 4 minutes on 4 threads) |
| `make -f tb/tb.mk tb-four-state` | the Icarus four-state run after reset |

Build results go to `build/`, which is not committed. Every result can be rebuilt from the committed files with `make release`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | link format, retransmission, failover and move back, domain resets, every budget with its arithmetic, the pin contradiction, the resource forecast |
| doc/interface.rst | pins, SPI protocol, register and counter map, and what happens where two requests meet |
| doc/design.rst | units, clock domains, internal interfaces, register bus |
| doc/implementation.rst | pin and bank plan, clock and reset plan, floorplan |
| doc/design_review.rst | the review table and the tests or runs that cover each finding |
| doc/protocol_models.rst | the Murphi models, their sizes, results and what they leave out |
| doc/model_results.rst | error and recovery statistics of the link model (generated) |
| tb/README.rst | the top-level testbench and its tests |
| runs/ | a record of each place and route run that decided something |

## Status

Test figures come from `make test` on the commit that carries this README. Place-and-route figures come from run 2 (runs/02-widelut-fifo-register.md), which names the netlist it routed; run 3, on the first commit with every unit, was stopped in congested routing (runs/03-stopped-congestion.md).

| Target | State | Figure and where it comes from |
|---|---|---|
| Packets cross the design both ways on both planes, checked against the C++ model | met in simulation | CI testbench set: 20 tests and the four-state run pass, none listed as a miss |
| 150 MHz receive lane clocks | not met | run 2: rxa_clk 109.5 MHz, rxb_clk 142.7 MHz (limit: the receive-lane register path, see runs/02-widelut-fifo-register.md) |
| 150 MHz transmit lane clocks | met in run 2 | run 2: txa_clk 155.5, txb_clk 165.3 MHz |
| 90 MHz core clock | met in run 2 | run 2: 97.2 MHz |
| 125 MHz RGMII and 50 MHz management clocks | met in run 2 | run 2: gtx 145.8, rxc 149.6 to 174.1, mgmt 115.6 MHz |
| Hold | not checked | nextpnr-ecp5 prints no hold analysis |
| Four seeds per image, routed clock-crossing delays | not run | `make release` runs the seeds; no crossing-delay check is written |
| Every port has its pin, bank and I/O standard | met | `make pins`, 94 port bits, and nine bad constraint files rejected |
| Bitstream packs | not yet | nextpnr stops on the failed clocks, so no routed configuration has been packed in a passing run |
| Shipping image about 37,000 LUTs and 76 EBR | not met, explained | run 2: 58,421 TRELLIS_COMB (69 %), 81 DP16KD; the lanes take 33,000 LUTs against 9,000 forecast, and the port TX FIFOs grew by the specification |
| Retransmit protocol model-checked | met | `make model` from a clean checkout of commit 2762c2a: link 40,848,132 states in 171 s, link_progress 2,986,967 in 57 s, pipeline 201,600 in 105 s, 4 threads |
| Error and recovery statistics | met | `make stats` from a clean checkout of commit 2762c2a reproduces doc/model_results.rst exactly |
| Upgrade image with burst retransmission | not built | protocol specified and model-checked (`make model`), RTL not written, the flow refuses the image |
| Testbench line coverage 90 %, netlist smoke test, long Verilator runs | not run | |

## Known issues

One list, with a reason each. Items found by the testbench, by probes, by the models or by reading are all here.

1. The receive lane clocks miss 150 MHz (run 2: 109.5 and 142.7 MHz). The register bridge's request crosses the device into the receive-lane register block, which decodes and reads its counter bank in the same cycle. The bridge has a latency parameter for this, and the register block still has to be pipelined to use it.
2. The design is about 60 % over the LUT forecast (58,421 against 37,200). Both lane units process a 64-bit word path per lane; a lane takes about 390 LUTs on the transmit side and about 1,000 on the receive side. A shared encoder was estimated to save 300 LUTs per link at most and was not built.
3. The upgrade image is not built. The retransmit unit (replay buffer with ECC, descriptor ring, go-back-N) is specified in doc/spec.rst and model-checked, but no RTL exists. The testbench tests that would turn the model's counterexample scenarios into checks (findings 4, 5 and 10, second-review cases 2 and 3) cannot exist before it.
4. Hold is not checked: nextpnr-ecp5 reports no hold slack. The routed delays of the Gray pointers and held buses are not checked against one receiving-clock period, and every clock crossing is listed only in doc/design.rst by kind, not by instance.
5. Only seed 1 has been routed, on netlists that predate the last unit changes; the netlist of this commit has no routed result. The four-seed release run and the bitstream pack of a passing run are not done.
6. nextpnr's packer gives each edge clock the first free index in the order it meets the I/O cells. Plane B's receive edge clock relies on that order to get ECLK1 in bank 3; a change of instance names could break the pack (doc/implementation.rst).
7. The TX CDC FIFO residence is up to 0.89 us (134 tx_clk) and up to 34 words, not the 0.46 us and 32 words the specification budgets, because four framing slots can pass in a row. The skid and round-trip budgets of doc/spec.rst are about 0.43 us short.
8. The external timing of RGMII receive is not closed: the IDDRX1F clock insertion delay from the RXC pin is not analysed against the assumed PHY window (doc/implementation.rst).
9. Out of context the transmit lanes reach 171 to 180 MHz against the 200 MHz aim, limited by the CDC FIFO's EBR clock-to-out (4.26 ns) without the EBR output register, which yosys does not infer.
10. The link model still treats a sequence distance of 1,024 as a duplicate and accepts an empty burst, where doc/spec.rst now makes the first a gap and rejects the second.
11. The Murphi models leave out three faults in one run, a second data direction and channel, XON/XOFF, ECC values, fallback and failover; liveness is checked as reachability only. The two-fault link check took 363 s on two threads, over the five-minute limit, and needs four threads.
12. Cut bursts and framing errors abort packets but have no counter, because doc/interface.rst has no register for them. PACKETS_ABORTED's description does not mention them.
13. Frames with a bad preamble or a missing SFD are dropped without a counter. A TX FIFO underrun ends the frame with one TX_ER byte where the specification says the rest is sent with TX_ER, and a gtx reset cuts a frame without TX_ER.
14. FAILOVER_DROPS reads zero because the queue's drop indication is not wired to the failover unit, and IRQ_STATUS bit 3 (move ended) has no source.
15. A register access that times out within a few cycles of its domain's clock returning can still be served once, and a time-out can clear a read-to-clear counter while the host gets status 8'h83.
16. The 20 KB port TX FIFO of the deepened window reached only 140 MHz on gtx_clk out of context, limited by the read multiplexer over chained EBRs.
17. The DELAYF model's MOVE edge and DIRECTION sense were taken from memory, because the search found no table for them.
18. The testbench does not cover MDIO, interrupts, far-end link-down failover, the move time-out, a lane register read while its clock is stopped, or a reset of the far end's core. The primitive models are not timing-accurate, so eye training never sees a closing eye.
19. `make test` took 36 minutes on a clean checkout of commit 2762c2a, not about 20: a planted bug that stalls the link runs each of its seven tests to the 4 ms simulated time-out. Stopping a planted copy at its first error would bring it back near 20 minutes.
20. The testbench line coverage, the smoke test on the synthesized netlist and the long Verilator runs at the stated rates have not been run.
