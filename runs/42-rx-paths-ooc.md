# Run 42: receive lane paths of run 40, out of context

Run 40 left three of the receive lane clocks' worst device paths in units that the training controller does not own:

- the lane register block's counter read, `regs.read_index` to `regs.gather_add[1]` and `regs.take_read` (5 to 6 LUT levels, 5.6 to 6.4 ns of routing; shipping seed 3 130.9 MHz, upgrade seed 3 142.0 and 132.5 MHz),
- the word path's grant into the search register, `word_path.grant` to `word_path.choice` (8 levels, 7.61 ns, shipping seed 2), and a lane's load pulse into the same register (upgrade seed 2, 139.1 MHz),
- the RX CDC FIFO's write-side fill, `cdc.wr_used` to itself through a 21-cell carry chain (7.43 ns, shipping seed 4).

## Causes and changes

Lane register block. The netlist has no `slot_index`: yosys merged the unkept gather select into the kept RAM address copy `read_index`, so the gather multiplexers, the three forwarding compares and the 33-to-1 valid select all hung on the net that addresses 33 words of LUT RAM. The gather select, the RAM address and the valid select are now three kept copies. For a scan slot the forwarding compares are made a cycle early from the scan's next counter, which became a register, and a request slot compares its registered counter index in its own cycle. A first version made every early compare from `slot_next`, which put 6 cells between the request stage of link_rx_lanes and the early compare flops, so it was changed. Answers, slots and the register latency are unchanged, so the bridge's LATENCY and its proofs are untouched.

Word path. abc shared the masks along each row of the search into chains. Each row is now two four-lane windows whose first request and any-request are kept terms, and the pending clear takes a grant copy of its own. abc still duplicates a next pending bit into a window term where that saves area, so the keeps are no hard boundary.

RX CDC FIFO. The fill and the full flag closed one loop through the full compare's carry chain, `wr_accept` and the add's carry chain. Both are now registered from the pointers (`wr_ptr`, a registered `wr_ptr + 1`, `rd_ptr_at_wr`) for a write and for no write, with the full compare on bits, and `wr_accept` only selects. The values are those of the one-step form in every cycle, so the fill's only reader (the overflow flag of link_rx_lanes) sees no change and no staleness is added.

## Out of context

Command: `SEED=n sh flow/ooc/ooc_lane_rx.sh` under `nice -n 19`, one run at a time, each on a clean `git archive` export of the commit named, with other jobs on the machine. rx_clk is asked at 217.4 MHz.

| Commit | Seed | rx_clk MHz | core_clk MHz | LUT4 | FF | Worst rx_clk path | ns | Routing ns |
|---|---|---|---|---|---|---|---|---|
| 7426535 (before) | 1 | 184.6 | 182.8 | 5,871 | 5,363 | regs.sum_value to regs.sum_upper_full | 5.42 | 3.06 |
| 7426535 (before) | 2 | 183.7 | 166.4 | 5,871 | 5,363 | deskew.read_ptr[5] to deskew.overflow | 5.44 | 4.02 |
| f74b99a | 1 | 185.6 | 181.2 | 5,879 | 5,374 | train.t2_state to train.t3_pick_right | 5.39 | 3.90 |
| a4180e7 | 1 | 205.0 | 171.3 | 5,908 | 5,397 | regs.scan to regs.far_early | 4.88 | 3.05 |
| a4180e7 | 2 | 197.5 | 172.4 | 5,908 | 5,397 | regs.scan to regs.far_early | 5.06 | 3.18 |
| 6a88a73 | 1 | 168.4 | 185.0 | 5,954 | 5,370 | regs.sum_add to regs.reg_rdata | 5.94 | |
| 6a88a73 | 2 | 193.0 | 181.7 | 5,954 | 5,370 | | | |
| eecd6ac | 1 | 192.9 | 173.0 | 5,939 | 5,369 | regs.valid_index to regs.stored_value | 5.18 | |
| 3601aa4 | 1 | 191.3 | 187.8 | 5,900 | 5,370 | regs.write_value to regs.sum_upper_full | 5.23 | |
| 1a3f15d | 1 | 198.0 | 188.6 | 5,941 | 5,403 | regs.take_landed to regs.sum_upper_full | 5.05 | 2.69 |
| 1a3f15d | 2 | 193.6 | 175.7 | 5,941 | 5,403 | regs.take_landed to regs.sum_upper_full | 5.16 | 2.80 |
| 3bab945 (after) | 1 | 185.0 | 179.4 | 5,929 | 5,403 | regs.landed_value to regs.sum_upper_full | 5.41 | 3.05 |
| 3bab945 (after) | 2 | 187.8 | 172.0 | 5,929 | 5,403 | regs.take_landed to regs.sum_upper_full | 5.33 | 2.97 |

Commits 6a88a73 (the counter's upper increment in two halves joined in stage 3), eecd6ac and 3601aa4 (the landed value and the RAM entry chosen in stage 1) were tried and taken back. Blank cells were not read from the report. The commits after 3bab945 change comments and simulation checks only, so its netlist is that of the branch's last commit.

The unit does not reach its aim of about 200 MHz on the final commit. From commit a4180e7 on, every worst path is the counter sum of the register block: the four-way forwarding AND-OR (three cells, which abc would not build in two) in front of the 28-bit increment's carry chain, 5.05 to 5.41 ns with 2.7 to 3.1 ns of routing. The same path limited seed 1 before, and run 38's after runs. The spread between 1a3f15d and 3bab945, whose difference is the request slot's compare, is placement of that one path. Moving the increment off the forwarding path needs an incremented copy of every source, the RAM entry included, and was not done.

## Logic depth

`python3 flow/logic_depth.py link_rx_lanes.json --from A --to B` on the seed 1 netlists (a carry cell counts once).

| Path | 7426535 | 3bab945 |
|---|---|---|
| RAM address copy to the gather registers | read_index to gather_add: 5 | slot_index to gather_add: 3 |
| slot index into take_read | read_index: 7 | valid_index: 6, count_index: 8 |
| request stage (stage_addr) into the block | 3 (to read_index) | 3 (to read_index) |
| scan into the early compares | | scan_next to landed_early: 5 |
| word path grant to search register | 5 | grant_clear: 5 (4 on commit 1a3f15d) |
| search register to grant | 4 | 4 |
| RX CDC fill loop | cdc_fill to cdc_fill: 11 | no loop; wr_ptr to cdc_fill: 6 |
| counter sum (sum_value to sum_upper_full) | 18 | 18 |

Every start point now has a small, local fan-out, where the RAM address net had some 40 loads and 6.3 ns of routing in the device, but abc still maps take_read 6 to 8 cells deep, because the counter sum's carry chain sets its depth budget. rx_word_path synthesized alone goes from 5 to 4 cells from the grant to the search register; in the lane unit it stays at 4 to 5. Only a whole-device route shows whether these paths leave the worst list.

## Simulation

Unit benches on commit 3bab945, the lane register bench again on f45d3e4:

| Check | Commit | Result |
|---|---|---|
| make -C tb/unit fifo | 3bab945 | PASS: 60,028 words, widest fill 511, 72,725 full cycles, fill and full equal to the one-cycle sum of the FIFO's own pointers |
| make -C tb/unit fifo-broken | 3bab945 | both copies FAIL (blocks: read pointer; full: full flag does not follow its fill) |
| make -C tb/unit word-path | 3bab945 | PASS: 28,150 grants equal to the one-cycle round robin, longest wait 8, shortest return 9 |
| make -C tb/unit word-path-broken | 3bab945 | stale and crossed copies FAIL |
| make -C tb/unit lane-regs | 3bab945 | PASS: 105,650 events, every one read back once, saturating counter reads all ones |
| make -C tb/unit lane-regs-broken | 3bab945 | far, landed, carry and saturate copies FAIL |

Top-level testbench, shipping image, commit f45d3e4 (RTL of 3bab945 with the new simulation checks): `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/ci.txt --logs build/tb/logs --jobs 2 --durations tests/cases/tb/durations.txt --timeout 2400` under `nice -n 19`, with the machine at a load of 11 to 13. It started at 07:02 UTC and was stopped at 07:52 for the deadline: 39 of the 46 entries had run, 36 passed (test_xoff last), and the 3 failures are the three listed misses of tests/known_misses.txt with their recorded figures (103 and 820 idle control words, 1,043 words above the XOFF threshold). The lane tests that had run all passed: test_lane_counters_clock_stop, test_access_lane_clock_stop, test_rx_reset_stale, test_relock_error_burst, test_relock_clock_stop, test_lane_word_slip, test_lane_loss, test_errors, test_reset_rxa, test_reset_rxb and test_clock_loss; test_lane_reentry had not run yet. Not run, or stopped unfinished (test_gtx_reset_txer, test_lane_reentry, test_mac_preamble): test_interleave_ports, test_move_back, test_lane_reentry, test_irq_open_drain, test_gtx_reset_txer, test_mac_preamble, four_state.

A first run of the set on commit 3bab945 stopped every test at once: the check of the registered next scan counter fired in the rx_clk cycles before the domain's first reset, where every flop is zero. Commit f45d3e4 starts both new checks at the first reset.

The upgrade CI set (upgrade_ci.txt) was not run: its binary was not built in time.

## Not run

Whole-device place and route (the route round that follows takes these commits), the rest of the shipping CI set and the upgrade CI set (see above), the rest of make -C tb/unit check (the benches of other units), the formal bridge proofs (the latency did not change), `make reset-copies` with the new kept copies (slot_index, valid_index, grant_clear), and `make crossings` (no crossing was added or removed).
