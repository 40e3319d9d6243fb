# Run 5: port TX FIFO read path at the upgrade depths, out of context

The upgrade image grows each port TX FIFO by the far end's window (doc/spec.rst, Downstream flow control): 2,048 words (TX_FIFO_BYTES 16,384, 8 EBR) with the derived window, 2,560 words (20,480 bytes, 10 EBR) after the tenth, whose window rounds up to 1,536 words in whole EBR pairs. The read path must meet gtx_clk (125 MHz) with a third in hand, so the target is 167 MHz. core_clk gets 120 MHz, a third above 90 MHz.

flow/ooc/ooc_tx_fifo.sh places and routes mac_tx_fifo with its reader mac_tx out of context. The write inputs are registered in the harness and the MAC ends the read path in its own registers, so both clocks are timed from flop to flop. The script fails on a missed target, a missing clock or report section, an EBR count other than one per 2 KB, and any MULT18X18D.

## Cause

Each bank of the FIFO was one inferred memory of 2,560 rows, which yosys builds from 5 EBRs with a multiplexer on their outputs. That multiplexer sat between the EBR clock-to-out (4.26 ns, no output register) and the first fabric register:

```
clk-to-q  4.26  4.26 Source fifo.bank[1].ram.0.0.DOB13
routing   1.37  5.63 Net fifo.bank[1].ram.0.0_DOB13[1]
logic     0.18  5.81 Source fifo.bank[1].ram.0.4_DOB13_LUT4_Z.F
...
setup     0.00  6.76 Source fifo.out_banks_TRELLIS_FF_Q_65.DI
```

## Fix

rtl/mac/mac_tx_fifo.v cuts each bank into segments of one EBR depth (512 rows). Every segment output goes straight into a fabric register, and an AND-OR multiplexer with a registered one-hot select follows those registers. The EBR count is unchanged, and the read latency is unchanged, since the fabric register already existed behind the multiplexer. The cost is one 35-bit register per EBR instead of per bank (350 flip-flops at 20 KB against 70).

A first version computed the segment index with a multiplication, which yosys mapped to a MULT18X18D and which then limited gtx_clk to 160.9 MHz (seed 1, 20 KB). The one-hot select removed it, and the script now refuses any multiplier.

After the fix the worst gtx_clk path is the EBR output into its own register:

```
clk-to-q  4.26  4.26 Source fifo.bank[1].segment[4].ram.0.0.DOB16
routing   1.04  5.30 Net fifo.part_q[349]
setup     0.00  5.30 Source fifo.out_parts_TRELLIS_FF_Q_349.M
```

## Results

Commands: `BYTES=20480 SEED=n sh flow/ooc/ooc_tx_fifo.sh` and `BYTES=16384 SEED=n sh flow/ooc/ooc_tx_fifo.sh` for n = 1 to 4, static placer, on the working tree of the commit that adds this record. The row before the fix is the same script on the FIFO of commit 3b4a8ae, with the heap placer, because the static placer had not legalized that netlist's EBRs after 30 minutes and was stopped.

| FIFO | Seed | gtx_clk MHz (target 167) | core_clk MHz (target 120) | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|
| 20 KB, before the fix | 1 (heap) | 147.9 | 144.8 | 992 | 593 | 10 |
| 20 KB | 1 | 188.7 | 139.7 | 1,003 | 888 | 10 |
| 20 KB | 2 | 186.4 | 146.4 | 1,003 | 888 | 10 |
| 20 KB | 3 | 186.4 | 146.0 | 1,003 | 888 | 10 |
| 20 KB | 4 | 189.2 | 135.6 | 1,003 | 888 | 10 |
| 16 KB | 1 | 189.4 | 142.6 | 872 | 794 | 8 |
| 16 KB | 2 | 190.8 | 151.9 | 872 | 794 | 8 |
| 16 KB | 3 | 186.6 | 154.9 | 872 | 794 | 8 |
| 16 KB | 4 | 189.5 | 157.5 | 872 | 794 | 8 |
| 8 KB (shipping) | 1 | 188.6 | 150.1 | 726 | 628 | 4 |

LUT4 and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF counts for the FIFO, the MAC transmit side and the harness registers.

## Not checked

- The figures are out of context. In the whole design the EBR-to-register route can be longer; at 20 KB it has 0.7 ns in hand against 167 MHz.
- Hold is not reported by nextpnr-ecp5.
- The 20 KB and 16 KB FIFOs are only in the upgrade image, whose RTL is not built, so no whole-design route has them yet.
