# Run 34: `make release` on commit bfa3fc5

`make release` ran once on a clean checkout of commit bfa3fc5, which carries the netlists of run 33 (the same RTL) with each lane block's CDC FIFO bound to the EBR rows beside its own pins (commit 5efde80), a 3,000 s limit on every routed run, and the release simulations beside the eight routes. `make test` passed inside it (the CI sets with their two listed misses, the planted bugs and every self-test). The eight routes ran from 22:25 to 23:15 beside the release simulations and the outside-CI reruns, about 17 processes on 15 cores.

| Image, seed | Result | core_clk | txa_clk | txb_clk | rxa_clk | rxb_clk | gtx_clk | rgmii_rxc[0..3] | mgmt_clk |
|---|---|---|---|---|---|---|---|---|---|
| shipping 4 (committed) | stopped at the time limit in routing, 374 overused wires at iteration 791 | | | | | | | | |
| shipping 1 | stopped, 1,125 overused at iteration 401 | | | | | | | | |
| shipping 2 | stopped, 962 overused at iteration 476 | | | | | | | | |
| shipping 3 | stopped, 689 overused at iteration 458 | | | | | | | | |
| upgrade 1 (committed) | routed, fails | 79.4 | 152.0 | 162.1 | 135.2 | 153.8 | 121.3 | 139.6 to 165.7 | 92.0 |
| upgrade 2 | routed, fails | 89.7 | 120.7 | 168.6 | 136.1 | 150.5 | 143.0 | 141.0 to 168.7 | 77.2 |
| upgrade 3 | stopped, 840 overused at iteration 442 | | | | | | | | |
| upgrade 4 | stopped, 284 overused at iteration 619 | | | | | | | | |

The release rule is not met for either image. The two routed upgrade runs have no hold violation, every crossing within its capture period (worst 12.96 ns of 20.00 into mgmt_clk) and every reset spread within one period (worst 7.13 ns of 11.11, replay_rst[1]), and both EBR checks passed with no EBR moved. The flash image was not assembled: `make flash` stopped on the missing golden bitstream (shipping seed 4), as ecpmulti cannot read an absent file.

```
timing_summary: build/shipping/seed4: routing did not complete, so hold and crossings are not known
timing_summary: build/upgrade/seed1: core_clk 79.4 MHz below 90 MHz
timing_summary: build/upgrade/seed2: txa_clk 120.7 MHz below 150 MHz
release rule: NOT met
```

## Cause of the shipping routes

Run 33 routed shipping seeds 2 and 3 of the same netlist. The only change since is the lane FIFO rule of commit 5efde80. Seeds 2 and 3 were placed and routed again with the rule of run 33 (flow/ebr_place.py of commit 3137ac5, same netlist, beside the release): both routed and gave exactly run 33's figures (seed 2: core_clk 98.6, rxa_clk 138.9, txb_clk 147.8 MHz; seed 3: core_clk 89.96, rxa_clk 137.4, rxb_clk 146.8 MHz), so the routes are repeatable and the lane FIFO rule is the cause. That rule put plane A's receive FIFO in row 22 and plane B's transmit FIFO in rows 22 and 46, beside the MAC FIFOs and port logic of the top row. Where the overused wires sat was not measured. Commit 54ca995 returns the rule to that of run 33.

## Worst paths of the routed runs

| Clock | Run | MHz | Path ns | Routing ns | LUT levels | From | At | To | At |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | upgrade 1 | 79.4 | 12.59 | 10.74 | 8 | link_b.replay.retx.rst | 72,61 | link_b.replay.retx.words_left | 107,57 |
| core_clk | upgrade 2 | 89.7 | 11.14 | 8.37 | 17 | link_a.replay.retx.base | 12,68 | link_a.replay.retx.ack_state | 19,66 |
| txa_clk | upgrade 2 | 120.7 | 8.28 | 7.71 | 1 | mgmt.bridges[7].bridge.rst_sync | 65,57 | mgmt.bridges[7].bridge.dom_rdata | 76,49 |
| rxa_clk | upgrade 1 | 135.2 | 7.40 | 6.46 | 3 | rx_lanes_a.word_path.select | 16,26 | rx_lanes_a.word_path.s2_window | 19,5 |
| rxa_clk | upgrade 2 | 136.1 | 7.35 | 6.41 | 3 | rx_lanes_a.word_path.select | 13,25 | rx_lanes_a.word_path.s2_window | 24,9 |
| gtx_clk | upgrade 1 | 121.3 | 8.24 | 7.41 | 1 | ports[0].mac.transmit_fifo.rd_hold | 54,33 | transmit_fifo segment RAM | 51,22 |

- The replay unit's reset copy now sits apart from the deframer but still reaches logic 35 columns away inside the replay unit, and the replay unit's ack state takes 17 LUT levels.
- The bridge response enable now waits for the synchronized reset instead of the handshake compare, and that flop fans out to 32 response flops 11 columns away.
- rxa_clk is the word path's lane select into the staged word copy, 21 rows apart: the shared pipeline is placed far from the lanes' last stage.

![upgrade seed 2](34-placement.png)

## What was not finished

The release simulations (coverage of both images, the netlist smoke test, the four-state runs and the long runs) were stopped after 59 minutes, to free the machine for CI: 24 of 43 shipping and 21 of 59 upgrade coverage tests had passed, none had failed, and the long runs had not started. At their rate `make release` would not have ended within this session, so its own summary was not written. The summary above was made with the same command (flow/timing_summary.py with the release's seed arguments) after the routes ended. No tag was made.
