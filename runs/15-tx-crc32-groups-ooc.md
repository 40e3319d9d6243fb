# Run 15: transmit word builder with the CRC32 update in groups of four, out of context

Run 10 put txa_clk and txb_clk at 96.0 to 112.4 MHz in the full device, limited by the word builder's CRC32 step (`s3_folded` into the byte terms `s4_term`, 2.73 ns of logic and 7.68 ns of routing). Out of context the same path was the worst on three of four seeds. abc9 had built each byte term with four to seven LUT levels, because it shared the xors of the 32 outputs, so the cone was deep and each folded bit fanned out into a wide web that the placer spread out.

Every step was run with `SEEDS="1 2" sh flow/ooc/ooc_lane_tx.sh` and then with seeds 3 and 4 (RETRANSMIT=1, static placer, tx_clk at 200 MHz, core_clk at 120 MHz). The baseline is commit 8477dd3.

## Changes

- The CRC32 update is cut into fixed partial sums of at most four folded bits, ten per CRC bit (320 in all, 266 of them not empty), registered in stage 4 and added in a new stage 5. flow/gen_crc32_groups.py writes them into rtl/lane/tx_crc32_groups.v. In a scratch run outside the flow, yosys `sat -prove` showed the sums of the generated file equal to the builder's former serial CRC32C function over all 64 inputs, and a copy with one term changed failed the same proof. The testbench's bit-exact lane check covers the CRC32 of every diagnostic word in CI. The CRC write-back and the diagnostic field move to stage 6, and the builder grows from 11 to 12 stages (commit d348492).
- The 67-bit word and the one-hot lane write are registered in stage 11, so each of the eight holding registers takes its word and write enable straight from flops (commit d348492).
- After the first change, the worst path on seed 2 was `fifo_read` into `s1_plain`, through four LUT levels of the word select. The stripe's own word (sync, state, skip or diagnostic) is now registered at the word load, so stage 1 makes one select per bit between it and the FIFO word (commit 90c8d85). The select relies on every stripe having at most one kind, which a simulation assertion in tx_word_builder now checks. A scratch Icarus bench of the builder alone showed the assertion silent on one stripe of each kind and firing on a stripe started as both sync and payload.

The holding register of lane l is now written 12 + l cycles after word_load. That is still 4 cycles before the next copy, and the time from a FIFO read to the lane's first bit does not change. test_tx_fifo_fill (seed 4) measured 249.2 to 302.5 ns from the read to the last bit at the far end on both commits, the same maximum as the specification's figure.

## Results

| Seed | tx_clk, 8477dd3 | worst path, 8477dd3 | tx_clk, d348492 | tx_clk, 90c8d85 | worst path, 90c8d85 |
|---|---|---|---|---|---|
| 1 | 202.7 | CRC32 byte term, 4 LUT + 1 mux level, 1.31 ns logic, 3.63 ns routing (73 %) | 226.7 | 218.5 | ones count, quarters into the sum, 1.96 ns logic, 2.61 ns routing (57 %) |
| 2 | 211.6 | CRC32 byte term, 3 LUT + 4 mux levels, 1.68 ns logic, 3.05 ns routing (64 %) | 216.7 | 213.9 | TX CDC FIFO read pointer into the EBR clock enable, 1.50 ns logic, 3.18 ns routing (68 %) |
| 3 | 194.6, missed | read marks (`later_payload`) into `far_gray`, 1.70 ns logic, 3.44 ns routing (67 %) | 214.9 | 219.9 | ones count, 2.00 ns logic, 2.55 ns routing (56 %) |
| 4 | 202.6 | CRC32 byte term, 4 LUT levels, 1.12 ns logic, 3.82 ns routing (77 %) | 219.5 | 214.0 | TX CDC FIFO read pointer into the EBR clock enable, 1.50 ns logic, 3.18 ns routing (68 %) |

```
8477dd3, seed 4:  builder.s3_folded[37] -> builder.s4_term[4], 4 LUT4 levels, 1.12 ns logic, 3.82 ns routing
90c8d85, seed 1:  builder.s8_quarter[0] -> builder.s9_ones, carry chain, LUT4, carry chain, 1.96 ns logic, 2.61 ns routing
```

After the first change the worst paths were the ones count (seeds 1, 3 and 4, 54 to 57 % routing) and the word select of seed 2 (4 LUT levels, 70 % routing). No CRC32 path is among the worst on any seed. core_clk stayed between 189.6 and 220.6 MHz on every run.

| Per link | 8477dd3 | 90c8d85 |
|---|---|---|
| TRELLIS_COMB, out of context | 2,672 | 2,446 |
| TRELLIS_FF, out of context | 3,260 | 3,390 |
| LUT4 + 2 × CCU2C, `synth_ecp5 -noflatten` of link_tx_lanes | 2,789 | 2,615 |
| of which the word builder | 1,130 | 956, of which 239 in tx_crc32_groups |

## Not checked

- The full device was not placed and routed, so the gain there is not known. The out-of-context margin moved from 194.6 to 211.6 MHz to 213.9 to 219.9 MHz, and the deep CRC cone is gone.
- The next worst paths were not changed. The ones count adds four 5-bit quarters in one stage (two carry chains), and the TX CDC FIFO's read enable comes from a pointer compare in rtl/common/async_fifo.v, which other FIFOs share.
- Hold is not reported by nextpnr-ecp5 out of context.
