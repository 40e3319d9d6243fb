# Run 51: receive lanes out of context with the sync flag from the lane's position

A link lost its alignment when one lane's sync word arrived with a payload bit flipped. The word path had passed out_sync from the sync word match, and deskew drops alignment when the heads of the lanes disagree on the flag, so the damaged lane's head split the stripe. The same meta-frame was also left out of CRC32_ERRORS, because a meta-frame was checked only when it had started on a good sync word.

## Change

- A meta-frame-locked lane takes the sync flag from its position count, and a lane not yet locked from the sync word match. The flag is a new flop, s5_sync_mark, formed in stage 4 from two flops of stage 3 and the existing byte compares. out_sync stays flop to flop.
- Every meta-frame that ends while its lane is locked is checked. The framed bit of the lane state is gone, so the state is 102 bits.

In the shipping netlist (`python3 flow/logic_depth.py --from '^rx_lanes_a\.' --to ...`) s5_sync_mark is 3 levels from s4_sync_bytes, as s5_sync is, the two new stage 3 flops are 1 level each, and s6_check is 4 levels from the lock state.

## Out of context

`sh flow/ooc/ooc_lane_rx.sh` and `SEED=2 sh flow/ooc/ooc_lane_rx.sh` under `nice -n 19`, beside other work on a shared machine. rx_clk is asked at 217.4 MHz. The before figures come from a `git archive` of commit eaf55bc.

| RTL | Seed | rx_clk MHz | core_clk MHz | LUT4 | FF | Worst rx_clk path | Logic and routing ns |
|---|---|---|---|---|---|---|---|
| eaf55bc (before) | 1 | 180.0 | 188.8 | 5,945 | 5,549 | regs.sum_add to regs.reg_rdata | 1.67 + 3.88 |
| eaf55bc (before) | 2 | 178.6 | 189.2 | 5,945 | 5,549 | regs.write_value to regs.sum_upper_below | 1.94 + 3.65 |
| after | 1 | 168.5 | 191.0 | 5,949 | 5,547 | lanes[0].word_lock.good_count to its own enable | 1.46 + 4.47 |
| after | 2 | 176.5 | 187.8 | 5,949 | 5,547 | regs.bytes[1].take_landed to regs.sum_upper_below | 1.94 + 3.72 |

Neither worst path after the change touches the word path or deskew. On seed 1 it is a word lock counter of lane 0 whose route grew to 4.47 ns, and on seed 2 the counter sum of rx_regs, as before. The lane unit has spread by 10 to 20 MHz between seeds of one netlist in runs 38, 42 and 46, and the two seeds here differ by 1.4 and 8.0 MHz before and after. We read the 11.5 MHz drop on seed 1 as placement and the 2.1 MHz on seed 2 as noise, but two seeds cannot show that.

## Not checked

No whole-device route was run on this change, so the device figures of rxa_clk and rxb_clk (129.7 to 154.4 MHz in run 49) are not updated. Only seeds 1 and 2 were run out of context.
