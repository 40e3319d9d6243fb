# Run 46: receive lane paths of run 44

The eight whole-device routes of run 44 (commit 2d1df61, both images, seeds 1 to 4) left these receive lane paths below 150 MHz:

```
rxa_clk ship 1  148.6 MHz  6.73 ns  4.94 routing  rx_lanes_a.regs.take_write (26,52) -> regs.sum_upper_full (34,47), 2 LUTs and 14 carry cells
rxb_clk ship 1  147.5 MHz  6.78 ns  5.12 routing  rx_lanes_b.regs.request (84,79) -> regs.take_read (77,78), 7 LUTs
rxb_clk ship 4  149.3 MHz  6.70 ns  5.04 routing  rx_lanes_b.regs.request (83,77) -> regs.take_read (78,77), 7 LUTs
rxb_clk upg 1   137.0 MHz  7.30 ns  4.94 routing  rx_lanes_b.regs.take_write (79,73) -> regs.sum_upper_full (83,71)
rxa_clk upg 1   142.3 MHz  7.03 ns  5.28 routing  rx_lanes_a.cdc.wr_ptr (4,56) -> cdc.fill_from_registers.used_full (3,63), 11 cells
rxa_clk upg 2   141.8 MHz  7.05 ns  6.66 routing  clocks.rxa_reset.hold (84,57) -> rx_lanes_a.rx_rst_regs (23,48), no logic
rxa_clk upg 3   146.2 MHz  6.84 ns  6.07 routing  rx_lanes_a.lanes[7].lane.gearbox.window_offset (22,7) -> lanes[7].lane.out_stages[1].stage (3,11), 2 cells
rxb_clk upg 4   146.3 MHz  6.84 ns  5.18 routing  rx_lanes_b.regs.count_index (81,79) -> regs.take_read (80,74), 7 LUTs
```

Shipping seeds 2 and 3 meet both receive clocks. On shipping seed 3 the worst rxa_clk path (153.4 MHz) is the same reset hop as upgrade seed 2, from clocks.rxa_reset.hold (83,59) to the DDR cell of pa_rx_lane[0] (0,44), 6.02 ns of routing.

## Causes and changes

Counter selects. The path into sum_upper_full is not set by the carry chain. Of its 6.73 ns on shipping seed 1, 3.28 ns is the route from the single take_write flop to the first AND-OR cell, because that flop drives all 32 bits of the forwarding AND-OR and the chain. The 14 carry cells take 1.07 ns. Each byte of the AND-OR now has kept copies of the four selects. The upper increment is also split into four 7-bit blocks, and the forward stage registers, per block, whether every block below it is all ones, so the sum stage picks each block by its 4-bit carry and that flag.

take_read. The request slot's three forwarding compares were made in its own cycle from count_index, behind the request multiplexer and in front of the 33-to-1 valid select, and abc mapped them 7 cells deep. They are now made a cycle early from the counter of the address at the block's input and registered in flops apart from the scan slot's. A first version also read the valid bit into read_value, which yosys made a synchronous reset of all 32 read_value flops, so the valid select stays on the take_read copies.

Receive reset. reset_sync sits near the management logic, because its loads include the register bridge's two reset flops, and rx_rst then crosses about 60 columns to the lanes in one cycle. link_rx_lanes now passes rx_rst through one stage of kept copies (rx_rst_lanes[0] for lanes 0 to 3, rx_rst_lanes[1] for lanes 4 to 7, rx_rst_shared for the shared units and the CDC FIFO's write side). Every load in the link, the DDR cells included, takes its reset from that stage, so the order of release inside the link is unchanged. The bridge's first request after a release still reaches rx_regs after every copy has fallen, and at assertion the bridge and the copies see the reset in the same cycle.

Register latency, slots and answers are unchanged, so the bridge's LATENCY and its proofs are untouched.

## Logic depth

`python3 flow/logic_depth.py linecard.json --from '^rx_lanes_[ab]\.' --to PATTERN` on the shipping netlists of the route (base) and of commit c93361d (a carry cell counts once).

| Endpoint | base | c93361d |
|---|---|---|
| regs.sum_upper_full or sum_upper_below | 18 (write_value) | 10 (bytes[0].take_landed: 3 cells, 4 carry, 3 cells) |
| regs take selects | 7 (count_index to take_landed) | 6 (counter_valid to bytes[0].take_read) |
| regs early compares | | 5 (request to far_scan) |
| regs.sum_add, sum_value | 6 | 6 |
| regs.write_value, reg_rdata | 5 | 5 |
| deskew | 6 | 8 |
| train | 5 | 6 |
| word_path.choice | 7 | 7 |
| lane gearbox | 7 | 7 |
| cdc fill (used_full) | 8 | 8 |

The deskew and training paths are not changed here. Their depth moved with abc's mapping of the whole netlist.

## Out of context

`sh flow/ooc/ooc_lane_rx.sh` under `nice -n 19`, one run at a time beside other jobs. rx_clk is asked at 217.4 MHz.

| Commit | Seed | rx_clk MHz | core_clk MHz | LUT4 | FF | Worst rx_clk path | ns | Routing ns |
|---|---|---|---|---|---|---|---|---|
| 2d1df61 (before) | 1 | 201.6 | 174.7 | 5,975 | 5,516 | deskew.write_ptr[0] to deskew.overflow | 4.96 | 3.67 |
| 5ebea4a | 1 | 190.9 | 189.3 | 5,932 | 5,535 | regs.valid_index to regs.read_value (LSR) | 5.24 | |
| c93361d (after) | 1 | 185.6 | 193.8 | 6,007 | 5,538 | regs.sum_value to regs.sum_upper_below | 5.39 | 3.44 |

Commit a5b3603 changes comments and documents only, so its netlist is that of c93361d.

The lane unit is slower out of context on seed 1 after the change. Its worst path is again the counter sum: sum_value through the AND-OR (three cells) and the 4-cell carry into the flag of the blocks below (three cells), with 3.44 ns of routing. The out-of-context figure has spread by 10 to 20 MHz between seeds of one netlist before (runs 38 and 42), and only one seed of each netlist was run here, so it does not show whether the device paths above are fixed. Only a whole-device route does.

## Checks

- `make -C tb/unit lane-regs lane-regs-broken` on commit c93361d: the bench passes (105,650 events, 5,074 counter reads), and the far, landed, carry and saturate copies fail with 884, 31, 31 and 1 errors. The landed copy now edits the early request compare, and the carry copy drops the flag of block 2 from the top block's select.
- `make -C tb/unit fifo word-path train` on commit 5ebea4a (rx_regs and link_rx_lanes are not in these benches): all pass.
- `make lint`: clean on commit 5ebea4a.
- Shipping CI tests of the receive lanes, `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/ci.txt --only ...` on the testbench of commit a5b3603 (rx_regs logic of c93361d), one and then two jobs: test_relock_error_burst, test_lane_counters_clock_stop, test_access_clock_race, test_rx_reset_stale, test_relock_clock_stop, test_access_lane_clock_stop, test_lane_word_slip, test_lane_loss, test_errors, test_smoke, test_reset_rxa and test_reset_rxb all pass. The other tests of the set, the upgrade set and the planted-bug check were not run.
- `make crossings` passes (101 instances, doc/crossings.rst unchanged), and flow/lane_stage_check.py passes both netlists of commit c93361d (74 signals).
- `python3 flow/reset_copies.py build/IMAGE/linecard.json tests/cases/reset_copies/linecard.txt --image IMAGE` on the netlists of commit c93361d: all 46 (shipping) and 51 (upgrade) blocks hold one flop per instance and bit, with rx_rst_lanes at 4 and rx_rst_shared at 2 flops. A copy of the rules asking 6 flops of rx_rst_lanes fails on the shipping netlist. The whole `make reset-copies` target, with its small case, was not run.
- In both netlists every link keeps four flops of each of take_sum, take_write, take_landed and take_read and one add_forward.

## Not run

The RX CDC FIFO's write side now holds from the third cycle of rx_rst, with the deskew that writes it, where the specification's rule for CDC FIFOs (Domain resets) names the second cycle of a reset. The order inside the link is that of before, one cycle later, and the specification's sentence was not changed here.

No whole-device route was made of this change. The routed reset spread rule (flow/reset_spread.py) therefore has not judged the new reset nets, and none of the eight paths above is shown fixed in the device. make regaccess-check was not run whole. The bridge is not changed.
