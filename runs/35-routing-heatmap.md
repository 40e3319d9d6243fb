# Run 35: router2 heat maps of the seeds that do not converge

The netlists are those of `make release` on commit 703bd1b, copied from its build folder. Both are byte for byte those of run 33 (commit 3137ac5), and the EBR rules are the same. Shipping seed 1 and upgrade seed 2 were placed and routed with the nextpnr command of flow/pnr.sh plus `--router2-heatmap`, at nice 5, two runs side by side beside the release simulations (load about 30 on 15 cores), each stopped by `timeout 2040`. Placement took about 23 minutes, so each run routed for about 11 minutes only (shipping to iteration 195, upgrade to 135), not the 25 to 40 minutes planned, because the release's routes were started again at 02:11 and ended at 03:01.

The static placer repeated itself: shipping seed 1 and upgrade seed 2 of the release wrote placement files identical to those of run 33, and our runs followed the same placer trace (same initial density penalty and SA figures). Upgrade seed 1 did not: on the same netlist and EBR map the release's static placer started from a density penalty of 0.000027 against 0.000040 in run 33, its placement differs, and it did not converge (5 overused wires at iteration 134, 610 at iteration 595, stopped at 3,000 s), where run 33's converged at iteration 232.

## The release's routes

| Run | Iteration 50 | 100 | 150 | 200 | 300 | Fewest (iteration) | Last | Result |
|---|---|---|---|---|---|---|---|---|
| shipping 1 | 93 | 46 | 81 | 128 | 355 | 39 (126) | 851 (398) | stopped at 3,000 s |
| shipping 2 | 28 | 4 | 1 | | | 0 (164) | | routed |
| shipping 3 | 33 | 13 | 14 | 4 | | 0 (261) | | routed |
| shipping 4 | 108 | 77 | 122 | 248 | 655 | 58 (106) | 969 (341) | stopped |
| upgrade 1 | 29 | 16 | 24 | 19 | 69 | 5 (134) | 610 (595) | stopped |
| upgrade 2 | 73 | 33 | 29 | 28 | 29 | 7 (570) | 97 (909) | stopped |
| upgrade 3 | 26 | 4 | | | | 0 (148) | | routed |
| upgrade 4 | 71 | 37 | 35 | 15 | 30 | 5 (226) | 493 (633) | stopped |

Overused wires from each nextpnr log (rel build folder, `grep iter=`). Every run that does not converge falls to a few dozen overused wires within about 100 to 200 iterations and then either stays there or climbs again, with `overuse` equal to `overused`, so each remaining wire carries exactly two nets.

## Where the overuse sits

flow/route_heatmap.py reads the maps of every logged iteration (overuse per tile, per net and per wire type), checks each iteration's count of overused wires against the log, and sums a window from the iteration given. For shipping seed 1, iterations 100 to 138 (read while the run went on; the whole run, iterations 126 to 195, gives 90.2 % in the middle centre and 52 % in X 69 to 76, Y 42 to 49, with tile (72, 49) overused in all 70 iterations and mgmt.hub.land_index[0] in 65):

```
window overuse by region (summed 4710):
  middle centre            4348  92.3 %
  middle right              284   6.0 %
  top left edge              78   1.7 %
hottest 8 x 8 tiles: X 68 to 75, Y 42 to 49 (middle centre), 2970 of 4710 (63 %)
  cells placed in the box: 654 (TRELLIS_COMB 392, TRELLIS_FF 252, TRELLIS_RAMW 6, DP16KD 4)
      237 mgmt.hub
      176 mgmt.copy
       53 queue.buffer
    75   43 middle centre                39      163            100  mgmt.copy 9, mgmt.hub 7
      122    36  mgmt.hub.land_index[0]  sinks 128, X 65..79 Y 40..56
      121    35  mgmt.hub.land_index[1]  sinks 128, X 61..79 Y 40..56
      118    37  mgmt.access_domain[0]  sinks 139, X 65..79 Y 40..59
       56    31  mgmt.access_domain[1]  sinks 142, X 65..79 Y 40..59
```

Tile (75, 43) is overused in all 39 iterations of the window, and six more tiles of the box in 26 to 35 of them. The upgrade seed 2 run, iterations 40 to 79 (79.2 % and 56 % over iterations 40 to 135), puts its overuse in the same place: 75.9 % in the middle centre, 57 % in X 67 to 74, Y 44 to 51, with 252 cells of mgmt.hub and 125 of mgmt.copy in that box, tiles (71, 48) and (72, 48) overused in all 40 iterations, and the same four nets among its most overused. Its second area is link B's replay logic at (114, 65), 11.4 %. The overused wires are mostly tile-local (WIRE_TYPE_NONE, 626 of the shipping window's wire counts) and short V02, V06 and H02 wires.

![overuse of shipping seed 1, iterations 126 to 195, over the placement](35-heat-map.png)

## Cause

The register hub's landing index (`mgmt.hub.land_index`, 128 loads per bit) and the access domain (`mgmt.access_domain`, 139 and 142 loads) each fan out from one flop to the whole register landing logic and the lane register copy (`mgmt.copy`), which the placer packs into about 15 by 20 tiles in the middle of the device, beside the queue buffer's EBRs and the management EBR bound by the `management` rule. The router has to bring two or three of these nets into most tiles of that area, through the same local wires, and cannot spread them. This is the kind of fan-out the plan already names for the bridges' response enable.

## Proposed fix, not made or routed

- A registered copy of `mgmt.hub.land_index` and of `mgmt.access_domain` per group of loads (for example one per landing group of the hub and one for the lane register copy), each placed with its group. This is in rtl/mgmt, which this run does not change.
- The EBR rules are not the cause found here, and flow/ebr_place.py is not changed. The `management` rule binds mgmt.copy's EBRs at the free site nearest the centre, inside the same box, which keeps the copy's logic in it; moving that site away from the queue buffer could be tried with the register copies.

Neither change was routed, so no before-and-after table exists yet.

## Not run or not known

- Each run routed for about 11 minutes (shipping 195 iterations, upgrade 135), not 25 to 40, and both were stopped by the time limit. After its fewest overused wires (39 at iteration 126) shipping seed 1 climbed to 91 by iteration 195 with the box holding about half; its later climb to several hundred wires was not read.
- The heat map gives nets and tiles separately. A net is named for a tile when the tile lies inside its placed pins' box, which is a guess, not the router's path.
- Shipping seed 4 and upgrade seeds 1 and 4 were not read with the heat map.
- The static placer did not repeat upgrade seed 1 (see above), so the committed upgrade seed cannot be relied on to converge.
