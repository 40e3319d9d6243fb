# Run 16: receive lane paths out of context

Run 4 left the receive lanes at 165 to 173 MHz against the 200 MHz aim, with about 6 ns paths that were mostly routing. Each step below was placed and routed with `SEED=n sh flow/ooc/ooc_lane_rx.sh` (rx_clk asked at 200 MHz, core_clk at 120 MHz, static placer), two seeds side by side, and the worst path read from the report's critical path. The start is commit 8477dd3, which keeps the registered reset copies apart.

We worked the paths one at a time, because each cut moved the worst path to the next unit:

- The arbiter's requests came straight from the eight lanes' holding flags into its round robin. They are now registered beside it. A lane raises its request in the cycle before its holding register loads, taken from the gearbox's load decision, which is already a register a cycle ahead, so the request register adds no lane cycle and a word is still granted 1 to 8 cycles after it completes. The specification's relock, deskew and one-way path figures therefore stay as they were. Had the register added a cycle, the one-way path would have grown to 1.782 us, past the 160 core_clk cycles (1.778 us) of the move-back drain, and the skid sum (6.040 us, 543.6 cycles) would have needed 545 core_clk cycles against the 544 of the RTL.
- The round robin then set the limit through its own depth: the grant fed the above-last-grant mask and the request mask in front of the search. The lane granted now is the last one the search visits, so its mask moved to the output, and the mask of lanes above the last grant became a register computed from the same terms as the grant. The lanes, the word multiplexer, the state RAM address and the training controller each take the grant from a kept copy of their own. A scratch Python model of both forms, driven by 3,000 random lane patterns, gave the same grants cycle for cycle. It is not part of the repository.
- The counter pipeline gathered the 33 pending counts through one 33-way multiplexer behind a registered index, and its adder sat behind a 32-bit forwarding multiplexer. It now has four stages (gather, read, sum, write). The pending counts and valid bits are gathered in two halves over the decode and read cycles, a slot one behind another of its counter takes that slot's value and count into stage 3 instead of forwarding in front of the adder, one two behind takes the write register, and the saturation is found beside the adder. The register read latency stays 4.
- The meta-frame lock reached the eight lane lock flags in the write-back cycle. The flags now follow a cycle later from registered terms, as do the scrambler mismatch and frame lock loss pulses, the CRC32 error pulse and the diagnostic status.
- The training controller drove the eight lanes' commands and flags from its next-state logic. These are now registered once and reach the lanes a cycle later, the state and result RAMs are written from a register, the state is decoded one-hot and the measurement flags are formed a stage ahead.
- The word path gated the whole 103-bit state read with the lane's valid bit. The valid bit now goes along with the raw entry, and stage 2 loads the initial state's terms in its place.
- Each shared unit (word path, training, deskew, counters) and the status logic take the domain reset from a kept flop of their own, as the lanes already did. The synthesized netlist has 13 such flops per link (8 lanes and 5 link units). The RX CDC FIFO's write side still uses rx_rst for its synchronous hold inside rtl/common/async_fifo.v.

The counter pipeline was checked on its own with a scratch Icarus testbench (random events on all 33 counters, register reads, peeks, writes and domain resets, 200,000 cycles), which compares the sum of the clearing reads with the events injected. The design of commit 8477dd3 and the new pipeline pass it on three seeds. Copies without the near forward, without the far forward, without the clear in the near forward, and without the landed-write term of the valid bit each fail it (27, 26, 9 and 1 counters wrong). The testbench is not part of the repository.

| Step, in order | Seeds | rx_clk (MHz) | LUT4 (nextpnr) |
|---|---|---|---|
| commit 8477dd3 | 1, 2, 3, 4 | 167.3, 165.3, 169.7, 166.8 | 4,615 |
| reset copies, registered requests | 1 | 167.0 | 4,684 |
| grant copies | 1 | 163.9 | 4,707 |
| training write-back decided by lane | 1, 2 | 167.9, 167.5 | 4,657 |
| search written as a loop over the lanes (dropped, abc kept the chain) | 1, 2 | 149.0, 154.7 | 4,700 |
| round robin with the mask register | 1, 2 | 175.5, 171.5 | 4,632 |
| counter index copies, lock flag a cycle later, stage-1 keystream choice | 1, 2 | 184.2, 177.0 | 4,608 |
| four-stage counter pipeline, training RAM written from a register (yosys put the counters in an EBR) | 1, 2 | 162.2, 165.1 | 4,548 |
| the same with the counters kept in LUT RAM | 1, 2 | 183.2, 172.6 | 4,698 |
| CRC verdict and training flags a stage ahead, counter forwarding into stage 3 | 1, 2 | 186.7, 181.4 | 4,703 |
| one-hot training state, event pulses a cycle later | 1, 2 | 172.1, 177.5 | 4,763 |
| requests a cycle early, search mask at the output | 1, 2 | 186.6, 183.3 | 4,713 |
| training commands and result RAM from registers, commit 9583e3d | 1, 2, 3, 4 | 183.2, 189.9, 183.2, 179.4 | 4,744 |
| valid bit beside the raw entry, commit 866ff3e | 1, 2, 3, 4 | 191.6, 189.1, 184.0, 187.9 | 4,735 |

core_clk met 120 MHz on every run (186.4 to 191.5 MHz on the last four). The last netlist has 3,067 flip-flops and 2 EBR per link. A try that fed the training controller from the word path's second stage instead of its first fell back to 175.7 and 174.2 MHz: yosys merged the controller's lane number registers with the word path's own of the same delay, and the merged flops served the deskew write and the training RAM at once.

The 200 MHz aim is still not met on any seed. The worst paths of the last netlist are 5.2 to 5.4 ns, 1.1 to 1.2 ns of it logic:

```
seed 1: word_path.s5_lane -> deskew fill of that lane -> sync_flag update, 5 LUT levels, 3.63 ns routing
seed 2: word_path.s3_payload -> CRC32 data term XOR tree -> s4_data_term, 5 LUT levels, 4.00 ns routing
seed 3: word_path.s5_lane -> deskew fill of that lane -> sync_flag update, 5 LUT levels, 3.84 ns routing
seed 4: regs.address -> slot index -> pending gather -> gather_valid, 5 levels, 4.08 ns routing
```

The deskew write decision (the lane's fill and arming from its number) and the counter gather's index multiplexer are the next cuts. The CRC32 data term is a 64-input XOR per bit, which needs a stage of partial sums. None of them was tried.

Run: lint and the nine lane tests (test_smoke, test_lane_reentry, test_relock_error_burst, test_relock_clock_stop, test_lane_word_slip, test_rx_reset_stale, test_lane_counters_clock_stop, test_reset_rxa, test_lane_loss) passed on each of the two commits. test_lane_reentry still measures a shortest re-entry of 10 cycles, and `python3 tb/reentry_offsets.py`, which now models the registered requests, gives the same spacings as before. Not run: the CI set, the planted-bug check, the four-state run, and the full-device place and route, so the receive lanes inside the whole design are not predicted by this run.
