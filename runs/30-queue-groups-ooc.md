# Run 30: queue buffer groups and the page decision split, out of context

Runs 25 and 26 left core_clk at 71.1 to 84.2 MHz in the upgrade image and 85.6 to 92.1 MHz in the shipping image, limited inside the queue once it spreads over its 40 EBRs. The named path ran from queue.w_page_chan through the channel flags and the pool flag into the free list (14.07 ns, 12.22 ns of routing, run 25) and through the full flags into the write contexts (13.09 ns, 11.29 ns of routing, run 26). Both runs routed netlists older than the stop read-ahead of run 23, so part of that path was already gone, but the page decision still drove 32 stop registers, the pool flag and the free list in its own cycle. Run 26 also named plane A's deframer store, whose pointer bits each reached all 64 of its LUT RAM cells.

## Fix

- The queue buffer is five groups of eight DP16KD (rtl/queue/queue_group.v, queue_buffer.v). Each group has its own input stage for the write and read addresses, the write data and the enables, held apart by a keep. The read comes out of the EBR output register (REGMODE OUTREG) and the group select follows it in the reader's output cycle, so the fetch grows by one cycle, to 15 + W (doc/spec.rst, Channel queues).
- The per-channel stop registers, which took the pool grant and the page channel in the decision's own cycle, are removed. The write stage forms the stop bit from the level bits read a cycle ahead and forwards a page taken in the cycle before from took_late.
- The pool count and the free list take a page one cycle late. The pool flag is two registers chosen by took_late, and the free list forwards its page and its availability past the registered take.
- Each bank of 16 words in the deframer store has its own registered copy of both pointers and decodes its own write enable and read select. The store stays in LUT RAM, so the EBR count is unchanged.

Simulation checks compare each forwarded value with the logic before the split, which runs beside it in simulation only: the stop bit wherever a page is decided, and the pool flag and the free list's outputs in every cycle. The deframer compares every pointer copy with its pointer in every cycle. `sh tests/queue/free_list_check.sh build/free_list_check` runs the free list on random takes and returns against the unsplit list, and a copy that forgets the forwarded ring index failed it (`forwarded page 0 (avail 1), the unsplit list's 1 (avail 1)`, 4,263 error lines). The deframer check fired once during development, on a version whose one-hot bank selects did not match the pointers' power-up value in the first cycle, before the core reset copy rose:

```
[380002] %Error: burst_deframer.v:572: Assertion failed in tb_top.dut.link_a.deframer.store[0]: ... differ from wr_ptr 0, rd_ptr 0
```

The copies now hold the pointer bits themselves. The stop and pool checks were not seen to fail on a planted fault.

## Results

`UNITS=chan_queue SEEDS="1 2" JOBS=2 bash flow/ooc/ooc_queue.sh` at 120 MHz, heap placer. Before is commit 54d7488. The middle row is an intermediate version of this change whose free list registered its availability from the next count, and the last row is the RTL of this record, routed on seed 1 only for lack of time.

| chan_queue | seed 1 | seed 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| commit 54d7488 | 121.07 | 123.05 | 8,386 | 3,345 | 45 |
| intermediate, out_some and out_two registers | 120.77 | 124.19 | not read | 3,404 after synthesis | 45 |
| this record | 117.55 | not run | 7,918 | 3,402 | 45 |

```
before, seed 1  8.26 ns  free_late_chan -> pages_freed write (LUT RAM read, 11-bit increment, write)
intermediate, seed 1  8.28 ns  free_list.fresh_left -> pop -> count_next -> out_some (1.84 ns logic, 6.45 routing)
this record, seed 1  8.51 ns  took_late -> free_list pop -> filling -> direct -> to_ram -> ram_count carry chain
```

The group stages and the removed stop registers cost nothing inside the unit: TRELLIS_COMB fell by 468 (the first select level of the old output registers and the stop logic) and TRELLIS_FF rose by 57. The old worst path, the freed-page count's read, add and write in LUT RAM, is still the limit on seed 2 of the intermediate version (8.05 ns).

The final free list misses 120 MHz on seed 1 (117.55 MHz, against 121.07 before). Its registered take now enters the decision whether a push goes straight to the output ring or to the RAM, and that decision drives the 11-bit RAM count, so the path runs from took_late through pop, filling, direct and to_ram into the count's carry chain, with 4.1 ns of routing. The unsplit list kept the take out of that decision by counting a taken entry one cycle too long. Keeping that conservative count would make the forwarding check inexact, because the two lists would then refill their rings in different cycles. The next step is to register the push-or-RAM decision's inputs (the count less the pending pop) one cycle ahead, and to compare the lists on the pages handed out rather than cycle by cycle. This is a miss of the out-of-context aim on one seed, not a pass.

## Tests

Both testbenches were built with `make -f tb/tb.mk tb-build BUILD=build TB_BUILD_JOBS=2` (and TB_IMAGE=upgrade) on the RTL of this record, with every check above active:

| Set | Command | Result |
|---|---|---|
| shipping CI | `python3 tb/run_tests.py --binary build/tb/obj/tb_top --list tests/cases/tb/ci.txt --logs build/tb/logs --jobs 2` | 40 passed, 0 failed, four-state run included |
| upgrade CI | the same on build/tb_upgrade/obj/tb_top with tests/cases/tb/upgrade_ci.txt | 13 passed, 0 failed |
| lint | `make lint` | clean, all three images |

## Not checked

- The full device was not placed and routed, so whether the group stages and the split bring core_clk to 90 MHz is open. Out of context the queue is placed compactly and its EBRs close together, so the distance that the stages are for is not exercised here, and the OOC figure judges only that the stages cost nothing inside the unit.
- Neither image was synthesized whole on this change, so the shipping image's DP16KD count (87) was not read again. The queue's own count is unchanged at 45 out of context, and the deframer store stays in LUT RAM.
- No test measures the fetch. The rule of 15 + W against 2.594 (W + 1) is derived from the RTL, and the test of a 64-byte frame backlog with no idle control word between bursts was not run here.
- The planted-bug check (make mutants) was not run, and `make crossings` was stopped after 120 s without a result. The four-state run ran only as the four_state entry of the shipping CI set.
