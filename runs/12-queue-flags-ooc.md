# Run 12: the channel queue's full flags out of context

We placed and routed chan_queue alone with `SEED=n sh flow/ooc/ooc_queue.sh` (heap placer, clk constrained to 120 MHz, a third above the 90 MHz core clock), which also routes the classifier. The figures are nextpnr's frequency after routing. The TRELLIS figures are from the packed design, and LUT4 + 2 × CCU2C is counted from the yosys statistics of the same script, as in doc/implementation.rst.

## Cause

Run 10 found core_clk set by the queue's flag refresh: took_chan addressed the LUT RAM running counts and the limit, a 12-bit margin of the three was formed and compared, and the result was written into the channel's full and near flags, all in one cycle. Out of context the queue reached 78.98 MHz, while commit 34505b0 had reached 131.91 MHz. The change between them is commit 2762c2a, which split the concatenated flag writes `{full[took_chan], near[took_chan]} <= ...` into single-bit writes. Yosys had built the concatenation as conflicting drivers, and in the netlist of commit 34505b0 every bit of full and near is the constant 0 (read from chan_queue.json). The 131.91 MHz was therefore a queue without channel limits, and commit 2762c2a brought the real path in at 80.57 MHz.

Reading the same code showed a second fault. The margin took the 11-bit running counts as plain numbers, so while a channel's count of pages taken had wrapped past 2,047 and its count of pages freed had not, the margin was off by 2,048 and the flags were turned over: full below the limit, not full at it. A channel crosses the wrap after 2,048 pages, 128 KB of traffic.

The 32-bit register named in the yosys warning "Drivers conflicting with a constant driver" is the loop index `integer k`, shared by two combinational blocks and one clocked block. The clocked loop left it a register holding 4, and the combinational loops drove it as a constant. Nothing read it outside the loops.

## Fix

- Commit ab9eb31: each channel keeps four level bits (use plus k reaches the limit). Three refresh paths (page taken, page freed, register channel) recompute them in three register stages: the counts and the limit, the margin, the write. Each adds the pages the channel took after its read, and a page taken in a cycle without a refresh of the channel shifts its bits by one place. The write stage still corrects for the page of the cycle before, so the limits hold exactly. A freed page counts from the fourth cycle after its push and a CHANNEL_LIMIT write from the fourth cycle.
- The use is the 11-bit difference of the counts, formed before the limit is subtracted.
- Each loop has its own index.
- Commit c1ebeba: a register per channel holds the bit that the write stage tests, loaded from the pool's grant and the channel's own register, so the channel multiplexer feeds only room_ok. The free page buffer is a ring, so a page taken moves only its read index. The write arbiter forms each port's page channel beside the round robin, which then only selects, and the finishing reader's channel is registered a cycle ahead, since a reader's channel changes only at the end of its own slot.

## Results

| Commit | Seed | MHz | Worst path | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | LUT4 + 2 × CCU2C |
|---|---|---|---|---|---|---|---|---|
| 34505b0 | 1 | 131.91 | full and near constant 0 | 6,071 | 2,351 | 130 | 45 | 5,001 |
| 2762c2a | 1 | 80.57 | flag refresh | 7,089 | 2,415 | 154 | 45 | 5,863 |
| 8477dd3 | 1 | 78.98 | took_chan, pages_taken read, margin, full | 7,191 | 2,420 | 172 | 45 | 5,853 |
| ab9eb31 | 1 | 130.99 | register read of CHANNEL_USE (pages_freed read into local_rdata) | 7,561 | 2,603 | 172 | 45 | 6,215 |
| ab9eb31 | 2 | 122.32 | w_page_chan, flag multiplexer, got_page, free page buffer shift | 7,561 | 2,603 | 172 | 45 | 6,215 |
| ab9eb31 | 3 | 119.20 | last_port, round robin, page channel of the pick, w_page_chan | 7,561 | 2,603 | 172 | 45 | 6,215 |
| c1ebeba | 1 | 123.90 | took_chan, pages_taken read, increment, pages_taken write | 7,503 | 2,646 | 172 | 45 | 6,157 |
| c1ebeba | 2 | 125.55 | link_valid, packet count flags of the channel, link_one | 7,503 | 2,646 | 172 | 45 | 6,157 |
| c1ebeba | 3 | 124.73 | fresh_next, free page left, room_ok, got_page, out_count of the free list | 7,503 | 2,646 | 172 | 45 | 6,157 |

Between the two commits, three intermediate versions were routed to find the next paths. With only the channel registers and the ring, seed 1 reached 116.14 MHz and seed 3 119.98 MHz, both limited by the readers (the discard pick into the fresh flag of the picked channel, and a reader's setup into its page step), and with the arbiter change added seed 1 reached 115.86 MHz, limited by the finishing reader's channel through the fresh flag into the head write. The register of the finishing channel removed that path.

The worst paths of commit c1ebeba are spread over the unit (the running count's read and increment, the packet count flags, the free list's count of fresh pages into the decision), each about 8 ns with 6 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source took_chan_TRELLIS_FF_Q.Q
Info:      logic  0.29  6.95 Source pages_taken.1.4_DO_LUT4_B_Z_CCU2C_B0_S1_CCU2C_S1_2$CCU2_COMB1.F
Info:      setup  0.00  8.07 Source pages_taken.2.2$DPRAM_COMB1.WD
Info: 2.11 ns logic, 5.96 ns routing
```

The classifier, whose RTL did not change, reached 138.01, 136.71 and 140.90 MHz on seeds 1 to 3 (612 TRELLIS_COMB, 179 TRELLIS_FF, 1 DP16KD), with its worst path from the VLAN table EBR output, which has no output register, into the result FIFO.

## Checks

`make lint` is clean. test_smoke, test_xoff, test_tx_fifo_fill, test_open_packet_violation, test_errors and test_reset_core pass with the simulation limit check in chan_queue, on commits ab9eb31 and c1ebeba. The check failed on two broken copies of commit ab9eb31 that were not committed, both in test_xoff, whose channel 1 has a limit of 16 pages:

```
use1 one page short:  channel 1 refused a page holding 0 of its limit of 16, pool 2 of 1280
limit1 one page high: channel 1 took a page holding 16 of its limit of 16
```

The wrap fault was found by reading and worked through by hand (a taken count of 5 after the wrap, a freed count of 2,043 and a limit of 320 give a use of 10 and a full flag). No test reaches 2,048 pages in one channel, so it was not seen in simulation. The full device was not placed and routed.
