Line card FPGA implementation plan
==================================

The device is the LFE5U-85F in CABGA381, speed grade 8. Both images use the constraint file constraints/linecard.lpf, the clock module rtl/top/clock_reset.v and the same top-level ports, so the upgrade loads over the same board. The pin table with every port, its pin, complement, bank and standard is in the interface document and is generated from the constraint file.

Pin and bank plan
-----------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
   * - 0
     - top
     - 2.5 V
     - RGMII ports 0 and 1 (RXC on PCLKT0_0 and PCLKT0_1), ref_clk on ULC_GPLL1T_IN (A6)
   * - 1
     - top
     - 2.5 V
     - RGMII ports 2 and 3 (RXC on PCLKT1_0 and PCLKT1_1), MDC, MDIO, phy_reset_n
   * - 6
     - left
     - 2.5 V
     - plane A transmit lanes on the 8 complete A/B pairs
   * - 7
     - left
     - 2.5 V
     - plane A receive lanes, receive forwarded clock on PCLKT7_0 (F2), transmit forwarded clock on an A/B pair (C4)
   * - 2
     - right
     - 2.5 V
     - plane B transmit lanes on A/B pairs
   * - 3
     - right
     - 2.5 V
     - plane B receive lanes, receive forwarded clock on PCLKT3_0 (L19), transmit forwarded clock on an A/B pair (U18), SPI port with irq_n, reset_n
   * - 8
     - bottom
     - 3.3 V
     - configuration flash only

The constraint file places 94 port bits: 25 in bank 0, 27 in bank 1, 8 in bank 2, 16 in bank 3, 8 in bank 6 and 10 in bank 7. Each RXC sits on a primary clock input of its own bank (B11, A10, B12 and D11), and its data pins take no input delay (see RGMII receive below).

The plan put plane B's transmit forwarded clock in bank 2 with its lanes. We moved it to bank 3 so that both sides are built the same way, for the reason given under the clock plan. Receive lanes and the receive forwarded clocks use A/B and C/D pairs alike, because differential inputs do not need the true-LVDS output pairs. LVDS inputs have the on-chip 100 ohm termination (DIFFRESISTOR=100). The RGMII outputs use the fast slew rate. The SPI port (SCK, CS_N, MOSI, MISO and the open-drain irq_n) and reset_n use spare single pins of bank 3, which runs at the 2.5 V of the host interface. CS_N, reset_n and mdio have the pull-up.

flow/pin_check.py checks every top-level port of both images against the package database: one LOCATE and one IO_TYPE per port bit, a bonded user pin outside bank 8, a standard that matches the bank's VCCIO, LVDS only on the true pin of a pair with its complement free, and LVDS outputs only on A/B pairs of banks 2, 3, 6 and 7. tests/cases/pins holds edits of the constraint file that it must reject.

Clock and reset plan
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Settings
   * - ref_clk 25 MHz
     - oscillator on ULC_GPLL1T_IN (A6), an assumed board figure
     - reference of all four PLLs
   * - core_clk 90 MHz
     - PLL LR (EHXPLL_LR)
     - CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 7, VCO 630 MHz
   * - gtx_clk 125 MHz, mgmt_clk 50 MHz
     - PLL UL (EHXPLL_UL)
     - CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 4, CLKOS_DIV 10, VCO 500 MHz
   * - txa_eclk 300 MHz, txa_clk 150 MHz
     - PLL LL (EHXPLL_LL), ECLKBRIDGECS1, ECLKSYNCB, CLKDIVF 2.0
     - CLKI_DIV 1, CLKFB_DIV 12, CLKOP_DIV 2, VCO 600 MHz
   * - txb_eclk 300 MHz, txb_clk 150 MHz
     - PLL UR (EHXPLL_UR), ECLKBRIDGECS0, ECLKSYNCB, CLKDIVF 2.0
     - as plane A
   * - rxa_eclk, rxa_clk
     - pa_rx_clk through ECLKSYNCB and CLKDIVF 2.0
     - 300 and 150 MHz at the far end's rate
   * - rxb_eclk, rxb_clk
     - pb_rx_clk through ECLKSYNCB and CLKDIVF 2.0
     - as plane A
   * - rxc0 to rxc3
     - PHY RXC pins on primary clock inputs
     - 125 MHz

Each side of the device has two edge clocks per bank and two CLKDIVF dividers. nextpnr's packer ties CLKDIV0 to the ECLK0 lines and CLKDIV1 to ECLK1, and an ECLKBRIDGECS fixes the index of the edge clock it feeds (ECLK1 on the left, ECLK0 on the right). Each transmit edge clock therefore goes through its side's bridge, which also carries it into the second bank of the side for the transmit forwarded clock, and the receive edge clock takes the other index. On the right this works only if the transmit clock reaches bank 3 as well, which is why plane B's transmit forwarded clock sits there.

The bank of every edge clock is fixed by the LOCATE constraints of its pins. The index within the bank is not: the packer gives each edge clock the first free index in the order it meets the I/O cells, and it overrides a BEL attribute on an ECLKSYNCB (a small case with the attribute set to ECLKSYNC1_BK7 was packed to ECLKSYNC0_BK7). We therefore check the result instead. flow/clock_check.py reads the pack log and the packed netlist of every image and fails unless each edge clock is promoted to the bank and index of the table below and every PLL, bridge, ECLKSYNCB and CLKDIVF sits on its site. It runs in ``make pack`` and was seen to fail on a log with rxb_eclk on ECLK0 and a netlist with plane B's dividers swapped (tests/cases/clocks).

.. list-table::
   :header-rows: 1

   * - Edge clock
     - Banks and index
     - ECLKSYNCB
     - CLKDIVF
   * - txa_eclk
     - 6 and 7, ECLK1
     - X0/Y46/BRGECLKSYNC1
     - X0/Y46/CLKDIV1
   * - rxa_eclk
     - 7, ECLK0
     - X0/Y46/ECLKSYNC0_BK7
     - X0/Y46/CLKDIV0
   * - txb_eclk
     - 2 and 3, ECLK0
     - X126/Y46/BRGECLKSYNC0
     - X126/Y46/CLKDIV0
   * - rxb_eclk
     - 3, ECLK1
     - X126/Y47/ECLKSYNC1_BK3
     - X126/Y46/CLKDIV1

lane_clock_start brings up each lane domain on mgmt_clk: the edge clock is stopped and the divider held in reset, the divider is released 32 cycles later while the edge clock is still stopped, the edge clock starts 8 cycles after that, and the domain may leave reset 16 cycles later. This keeps the divided clock and the DDR cells in phase (ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX2 clock synchronization). The sequence restarts when the board reset, the PLL lock or, for a receive domain, the forwarded clock is lost.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by (asynchronously)
     - Released on
   * - mgmt_rst
     - reset_n low, MAC PLL unlocked
     - mgmt_clk
   * - core_rst
     - reset_n low, core PLL unlocked, soft reset
     - core_clk
   * - gtx_rst
     - reset_n low, MAC PLL unlocked, soft reset
     - gtx_clk
   * - txa_rst, txb_rst
     - reset_n low, lane start-up not finished, soft reset
     - txa_clk, txb_clk
   * - rxa_rst, rxb_rst
     - reset_n low, lane start-up not finished, forwarded clock absent, soft reset
     - rxa_clk, rxb_clk
   * - rxc_rst[p]
     - reset_n low, RXC absent, soft reset
     - rxc[p]

Every release is held for 16 cycles of the domain's own clock (reset_sync), so that the far side of each FIFO sees the reset through its two-flop synchronizer even from a faster clock.

The synchronizers sit with the clock module, far from most of their loads. The receive and transmit lane units and the ports therefore take the synchronous reset of their lane, gtx_clk and rxc domains from a flop of their own, one cycle behind the synchronizer's output. Each side of a CDC FIFO (async_fifo, the port TX FIFO) likewise holds its pointers from a flop of its own, set from its domain reset and the other side's reset crossing, so the synchronizer's output reaches only flop inputs there. The DDR cells and the asynchronous presets of the reset crossings keep the synchronizer's output. The extra cycle of reset is hidden from register accesses, because reg_bridge synchronizes the domain reset through two flops before it issues a request, so its first request after a release comes two cycles after every local copy and FIFO hold of that domain has fallen. The receive lanes sit up to 61 columns from their synchronizer (upgrade seed 2 on commit 2d1df61), so link_rx_lanes passes rx_rst through a second stage of kept copies first (one per half of the lanes and one for the shared units and the CDC FIFO's write side), and everything in the link, the DDR cells included, takes its reset from that stage. Their local copies fall two cycles after the synchronizer, the order of release inside the link is unchanged (the RX CDC FIFO's write side holds from the third cycle of rx_rst, together with the deskew that writes it), and the bridge's first request still reaches the register block after every copy has fallen, because it passes the request stage of link_rx_lanes on the way. core_rst keeps its direct fan-out in the core, except at the FIFO holds.

The replay unit of each upgrade link core spans many columns, and one copy of core_rst placed beside it still reached flops 35 columns away (run 34). It therefore takes core_rst itself and makes five kept copies of it, one per group of its loads (doc/design.rst, Replay unit). Like every other copy they fall one cycle after core_rst, so the replay unit leaves reset in the same cycle as the rest of its link core, and the register bridge's margin above holds for them too. In the routed reports these copies are link_a.replay.retx.pointer_rst and its siblings, and replay_rst no longer exists.

yosys merges flops of one clock that have the same inputs (opt_merge), so the copies of all units would become one flop placed far from most of them, and the reset crossings and holds of the four ports one set shared by all. Every local copy, reset crossing, FIFO hold and reset synchronizer therefore has a keep attribute on its always block. A keep on the register alone does not stop the merge. ``make reset-copies`` counts the flops of each of these blocks in both synthesized images (flow/reset_copies.py, rules in tests/cases/reset_copies/linecard.txt) and fails unless each holds one flop per instance and bit. It also synthesizes a small case of two FIFOs on shared resets, which must pass, and the same case with the keep attributes removed, which must fail.

Floorplan
---------

Plane A's lanes sit at the left edge by banks 6 and 7 and plane B's at the right edge by banks 2 and 3, because their I/O cells fix them there. The queue takes the lower centre and the ports (MACs and classifiers) the upper centre below the top banks, and every 90 MHz path between a link core and the queue is registered at both ends. Every EBR is bound to its site before placement (see EBR placement below). The release runs leave the rest to the placer, and the picture below is where it put each unit in seed 1 of the shipping image (run 25, commit 66a6192), before the EBRs were bound. The placer keeps each plane's lanes on their own side and spreads them up to about column 40, puts link A beside plane A's lanes, and puts link B in the centre next to the queue, far from plane B's lanes.

.. image:: ../runs/25-placement-free.png

flow/placement_png.py draws it from the placement that flow/dump_placement.py writes before routing, one colour per unit, and with ``--floorplan`` also the outlines of the regions below.

EBR placement
~~~~~~~~~~~~~

flow/ebr_place.py is a pre-place script that binds every DP16KD cell to one EBR site before the placer starts, and flow/pnr.sh runs it in every routed run. The device has its 208 EBRs in four rows (y = 22, 46, 70 and 82) of 52 columns each, between column 4 and column 120. Row 22 is the one nearest the RGMII pins of banks 0 and 1, and each plane's lane pins run from row 11 to row 92 of its side.

Each cell is matched by the instance path that owns its memory:

.. list-table::
   :header-rows: 1

   * - Rule
     - Instance path
     - Sites, in the order they are taken
   * - lanes_a
     - ``rx_lanes_a.``, ``tx_lanes_a.``
     - rows 46, 70 and 82, column by column from the left edge
   * - tx_lanes_b
     - ``tx_lanes_b.``
     - row 46 from the right edge, then rows 70 and 82
   * - lanes_b
     - ``rx_lanes_b.``
     - rows 46, 70 and 82, column by column from the right edge
   * - link_a
     - ``link_a.``
     - rows 46, 70 and 82, column by column from column 22
   * - link_b
     - ``link_b.``
     - rows 46, 70 and 82, column by column from column 104 down
   * - queue_tables
     - ``queue.free_list.``, ``queue.link_table.``
     - rows 46, 70 and 82, columns nearest the centre (column 63) first
   * - queue_buffer
     - ``queue.buffer.``
     - the same order, after the tables
   * - ports_bank0
     - ``ports[0].`` and ``ports[1].``, under ``mac.`` or ``classify.``
     - row 22 left of the centre, nearest the centre first
   * - ports_bank1
     - ``ports[2].`` and ``ports[3].``, under ``mac.`` or ``classify.``
     - row 22 right of the centre, nearest the centre first
   * - management
     - ``mgmt.copy.``
     - the free site nearest the centre column in any row

The first rule that matches a cell sets its group, and the groups take their sites in the order of the table. Within a group the cells are sorted by name, with numbers compared by value, so one netlist always gets one map. The patterns stop at the instance that owns the memory, so register stages or a new memory split inside the queue, a lane unit or a MAC keep their rule when the synthesized cell names change. A DP16KD under no rule stops nextpnr before placement with "no placement rule for EBR" and the cell's name, and so does a group with more cells than free sites. The script also compares its site table with the chip database and stops on any difference.

Three of the rules come from routed runs (runs/32-ebr-placement.md, runs 33 and 34):

- A link core's EBRs (framer store, and in the upgrade the replay buffer and its descriptor ring) stay on their own side but start 22 columns in from the edge. With all 14 of plane B's EBRs in columns 111 to 120, upgrade seed 2 left 70 % of router2's overuse on link B's replay nets in the tiles X 113 to 120, Y 70 to 77, and routing did not converge.
- A plane's receive and transmit CDC FIFOs stay together in rows 46 to 82 of its edge columns. Run 33 routed plane B's transmit read pointer from row 40 to its EBR in row 82 and lost txb_clk (147.8 MHz, shipping seed 2), but with each lane block's FIFO moved beside its own pins (rows 22 and 46 or 70 and 82, commit 5efde80) no shipping seed of run 34 converged in 50 minutes of routing, and seeds 2 and 3 of the same netlist routed again with the earlier rule.
- Plane B's transmit FIFO takes row 46 alone (columns 114 to 120), the EBR row nearest its pins below the ports' row 22, and its receive FIFO the rows below (rows 70 and 82 of column 120). With both spread over rows 46 to 82, run 36 routed the transmit read pointer 42 rows to its farthest EBR (txb_clk 147.8 MHz, shipping seed 2). Plane A's transmit FIFO is still spread over rows 46 to 82 of columns 4 and 6.
- The queue's free list and link table take the centre sites ahead of the buffer. Placed after it, they fell into columns 46 and 80, and the worst core_clk path of shipping seed 4 ran from the queue control at column 67 to logic at column 39.

``python3 flow/ebr_place.py NETLIST`` prints the map of a synthesized netlist without nextpnr. For the netlists of commit 3137ac5, before plane B's transmit FIFO took row 46 alone, it gives:

.. list-table::
   :header-rows: 1

   * - Rule
     - Shipping
     - Upgrade
     - Columns (upgrade)
     - Rows
   * - lanes_a
     - 6
     - 6
     - 4 and 6
     - 46, 70, 82
   * - lanes_b
     - 6
     - 6
     - 118 and 120
     - 46, 70, 82
   * - link_a
     - 2
     - 8
     - 22 to 26
     - 46, 70, 82
   * - link_b
     - 2
     - 8
     - 98 to 102
     - 46, 70, 82
   * - queue_tables
     - 5
     - 5
     - 62 and 64
     - 46, 70, 82
   * - queue_buffer
     - 40
     - 40
     - 46 to 80
     - 46, 70, 82
   * - ports_bank0
     - 12
     - 20
     - 19 to 62
     - 22
   * - ports_bank1
     - 12
     - 20
     - 64 to 109
     - 22
   * - management
     - 2
     - 2
     - 44 and 82
     - 46

In the shipping image the link cores take column 22 and column 102 alone, and the ports take columns 37 to 91 of row 22. Each lane group holds its receive and transmit CDC FIFOs. The queue's 5 tables and 40 buffer EBRs fill the 15 columns nearest the centre in the three lower rows.

EBR check
~~~~~~~~~

flow/ebr_place.py writes its assignment to ebr_assignment.csv in the run folder, and after nextpnr flow/pnr.sh runs flow/ebr_check.py on it and on placement.csv (flow/dump_placement.py, before routing). The check prints its result to ebr_check.txt and fails in these cases:

- an EBR is not on its assigned site (exit 1, "moved from")
- an EBR in either file matches no rule, or the assignment differs from what the rules give for the placed cells (exit 1)
- an assigned EBR is missing from the placement, or a placed one from the assignment (exit 1)
- a file is missing, has another header or a line that cannot be parsed, or the placement holds no DP16KD (exit 2)

flow/pnr.sh then returns 1 even where nextpnr passed. ``PNR_EBR_PLACE=`` (empty) leaves the EBRs to the placer, and ebr_check.txt then says that the check was not run.

``make ebr-selftest`` (in CI, about 40 s) synthesizes tests/cases/ebr, a case of 14 EBRs under the instance names of the line card, and places it with the static placer:

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
     - Result
   * - EBRs bound by flow/ebr_place.py
     - pass
     - exit 0, 14 placed, 0 moved
   * - the same case placed freely, against the bound case's assignment
     - fail
     - exit 1, 14 moved
   * - one EBR renamed out of every rule in both files
     - fail
     - exit 1, "matches no placement rule"
   * - the case with an extra EBR under ``spare.`` (``SPARE=1``)
     - nextpnr stops
     - "no placement rule for EBR spare.table_ram..."
   * - a missing placement file
     - fail
     - exit 2
   * - a placement with one line cut short
     - fail
     - exit 2, "cannot parse"

Routed results
~~~~~~~~~~~~~~

Run 32 routed the netlists of commit 7208693 with the EBRs bound, one seed per comparison against run 28's free routes:

- Binding ends the static placer's stall. Shipping seed 2, which run 28 stopped after 7,936 iterations at 17.2 % EBR overlap, placed in 557 iterations with none. Every run passed the EBR check with 0 moved.
- With the final rules (commit 27d5df4) upgrade seed 2 routes in 94 iterations and meets core_clk (95.8 MHz against 96.6 free). It misses rxa_clk (123.2), rxb_clk (142.1) and txb_clk (145.9). With plane B's link EBRs at the edge it did not route.
- Shipping seed 4 gives core_clk 78.0 MHz with the final rules, 97.1 MHz with the link EBRs at the edge (commit f44417c) and 98.4 MHz free. The final rules' worst path is on the register bus into port 2's classifier, and its cause is open. Seeds 1 and 2 give core_clk 88.6 and 92.3 MHz and rxa_clk 111.3 and 133.8 MHz, against 99.4 and 151.3 MHz free on seed 1, so the shipping image loses timing with the EBRs bound.

The lane clocks miss in every routed run, bound or free, so binding the EBRs does not close them on its own.

Plane regions
~~~~~~~~~~~~~

flow/floorplan.py is a pre-place script that gives each plane one region on its own side, before placement, and constrains to it every logic, flip-flop, LUT RAM and EBR cell of that plane's receive lanes, transmit lanes (with their CDC FIFOs) and link core. Each region spans all 96 rows, since each plane's pins run from row 11 to row 92. The width follows from the plane's packed cells, which the script prints against the sites inside the box:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Image
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - plane_a
     - 0 to 29
     - shipping
     - 11,369 of 19,040 (60 %)
     - 8,772 (46 %)
     - 208 of 2,380
     - 8 of 48
   * - plane_b
     - 97 to 126
     - shipping
     - 11,098 (58 %)
     - 8,773 (46 %)
     - 208
     - 8 of 44
   * - plane_a
     - 0 to 29
     - upgrade
     - 14,692 (77 %)
     - 10,662 (56 %)
     - 208
     - 14 of 48
   * - plane_b
     - 97 to 126
     - upgrade
     - 14,354 (75 %)
     - 10,663 (56 %)
     - 208
     - 14 of 44

The shipping image fills 57 % of the device's 83,640 TRELLIS_COMB, and 30 columns fill its regions about as densely as the rest, with room for the EBRs of the link cores and lanes. The upgrade's link cores take 2,700 more COMB each, so its regions run fuller than the device (66 %).

The static, HeAP and annealing placers all keep a small case inside its regions (``make floorplan-selftest``, runs/25-floorplan.md). On the full design 1 to 6 of about 40,400 constrained cells land one to four columns outside, which flow/region_check.py counts and the release summary reports.

We judged the regions by routed runs of the same netlists and seeds (run 25), and they lose:

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - regions, seed 1
     - free, seed 1
     - regions, seed 2
     - free, seed 2
   * - core_clk (90)
     - 88.2
     - 92.2
     - 83.3
     - 91.4
   * - rxa_clk (150)
     - 132.2
     - 138.2
     - 124.3
     - 130.2
   * - rxb_clk (150)
     - 127.7
     - 140.7
     - 122.5
     - 134.2
   * - txa_clk (150)
     - 152.0
     - 149.4
     - 167.6
     - 162.4
   * - txb_clk (150)
     - 162.7
     - 177.0
     - 161.0
     - 166.4
   * - gtx_clk (125)
     - 136.4
     - 139.7
     - 143.5
     - 108.3
   * - rgmii_rxc[0] to [3] (125)
     - 130.0 to 156.6
     - 127.7 to 155.8
     - 143.8 to 173.7
     - 151.8 to 163.0
   * - mgmt_clk (50)
     - 97.2
     - 90.3
     - 98.5
     - 89.5

- In the shipping image the regions cost 4.0 and 8.1 MHz of core_clk, 6 MHz of rxa_clk and 12 to 13 MHz of rxb_clk. A 30-column strip squeezes each plane's lanes, which the free placer spreads over about 40 columns, and its receive word path then runs along the strip (rx_lanes_b.word_path.s3_payload to s4_data_term, 6.36 ns of routing over 17 rows). It also pulls link B away from the queue and the classifiers that it serves in the centre.
- Regions of 42 columns (0 to 41 and 85 to 126, 42 % full) did no better on seed 1: core_clk 89.7, rxa_clk 113.8 and rxb_clk 124.6 MHz.
- In the upgrade image the regions let the static placer finish on seeds 1 and 2 (678 iterations), where seed 2 without them stalled with 18.3 % of its EBRs overlapping after 1,927 iterations and was stopped. Routing then did not converge: overused wires fell to about 3,800 by iteration 20 and rose to 5,911 and 6,494 by iteration 32, when both runs were stopped after 39 minutes of routing. Without regions, seed 1 routed in 1,076 s.

The release runs therefore place without the regions (``PNR_FLOORPLAN`` empty in the Makefile), and ``PNR_FLOORPLAN=flow/floorplan.py`` puts them back. Before the EBRs were bound, nothing kept each link's replay buffer in the EBRs of its own side. In upgrade seed 1 of run 25 link B's six replay EBRs sat in columns 35 to 49, on plane A's half, while the cells of link B's core averaged column 64. flow/pnr.sh runs flow/ebr_place.py ahead of flow/floorplan.py, and the regions then leave the EBRs already bound to their sites. The picture of seed 1 with the regions is runs/25-placement-regions.png.

Flash image
-----------

The configuration flash holds the upgrade image as the primary image at address 0 and the shipping image as the golden image. At power-up the device loads the primary image. When that pattern is corrupted, for example because a field update was cut short, the device loads the golden pattern instead (LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature, Introduction). It finds the golden image through a jump command in the last 256 bytes of the flash, which ecpmulti writes with the golden image's address (Project Trellis, "Added the dual-boot/multi-boot jump table just before the end of the SPI flash"). The shipping image then runs on the same pins and clocks. A field update rewrites the primary slot alone, so the golden image and the jump sector are written once, at manufacture.

``make release`` assembles the image with ecpmulti from the bitstreams of the committed seed of each image (``make flash``), into build/flash/linecard_flash.bin.

.. list-table::
   :header-rows: 1

   * - Slot
     - Addresses
     - Contents
     - BOOTADDR (next image)
   * - primary
     - 0x000000 to 0x3FFFFF
     - upgrade image
     - 0x400000
   * - golden
     - 0x400000 to 0x7FFFFF
     - shipping image
     - 0x800000
   * - alternate
     - 0x800000 to 0xBFFFFF
     - shipping image, a second copy
     - 0x000000
   * - unused
     - 0xC00000 to 0xFFFEFF
     - erased
     -
   * - jump
     - 0xFFFF00 to 0xFFFFFF
     - jump to 0x400000
     -

We derive the slots from the size of one image. ecpmulti writes every image uncompressed, whatever ecppack did, and puts 256 bytes of 0xFF ahead of each. The LFE5U-85F has 13,294 configuration frames of 1,136 bits, so the frames alone take 13,294 × (142 + 2 CRC + 1 dummy) = 1,927,630 bytes. EBR contents come on top, at most 208 × 2,304 bytes with every EBR initialised, so an image stays under about 2.5 million bytes. The images assembled so far take 2,129,387 bytes (shipping) and 2,194,291 bytes (upgrade). A slot of 0x400000 bytes (4 MiB, 64 sectors of 64 KiB) therefore leaves more than 1.6 million bytes for a later upgrade. Three slots and the last sector, which holds the jump, need more than 12 MiB, more than a 64 Mbit flash holds, so the flash is 128 Mbit (16 MiB). That is also the largest flash that ecpmulti takes, and the largest that the 24-bit address of the jump's SPI read reaches.

The alternate slot exists only because of the tool. The installed ecpmulti (Project Trellis 1.4-12) counts the golden image among its inputs and its address among the addresses, and also demands at least one ``--address``, so it refuses a golden image beside a single primary ("There must be one address specified per extra bitstream"). We give it the shipping image a second time as the alternate. ecpmulti chains the images through BOOTADDR, so a PROGRAMN or REFRESH while the upgrade runs loads the golden image, the next one the alternate, and the next the upgrade again. The line card never issues either.

flow/flash_check.py checks the assembled file, in ``make flash``:

- the file fits the flash, the first slot starts at 0 and every slot on a 64 KB sector, each below the next
- each slot starts with 256 erased bytes, a bitstream header and a preamble, and carries the device ID of the LFE5U-85F (0x41113043, from the Trellis database)
- the last 256 bytes hold a preamble and a jump command whose SPI read address is the golden slot
- each slot, unpacked with ecpunpack, equals the unpacked bitstream it came from except for BOOTADDR, and BOOTADDR names the next slot (the last one 0)

``make flash`` then sets the jump's address to 0 in a copy of the file, and the check must fail on that copy with "jump goes to 0x000000". Until a run meets every clock, the image is assembled from bitstreams of routed runs that miss some clocks, and runs/25-floorplan.md names them. No board was used: nothing here has been loaded into a device and the fallback has not been seen to happen. We did not read the dual-boot section of the ECP5 and ECP5-5G sysCONFIG Usage Guide, so what the device does after loading the golden image (whether it tries the primary again, and what it reports) is not stated here. The configuration clock, the SPI read mode and the flash's sector protection have not been chosen.

Timing checks
-------------

nextpnr-ecp5 (0.11.1) analyses setup and hold between registers inside the device. Hold is checked on every path of one clock, with the clock skew taken from the routed delay of the clock net to each register. The insertion delay of the global clock network is modelled as zero, so on a global clock the hold check reduces to clock-to-out plus routing against the register's hold time, which no path can miss. nextpnr prints a hold section only when some path fails, and a run with a hold violation ends with an error. ``make hold-selftest`` (in CI) routes a 256-stage shift register twice: on a global clock it must report no violation, and on a clock kept on fabric routing it must report violations and fail. It did both (2 violations on the fabric clock). Every routed run's record gives its hold count from the log after routing.

nextpnr also times the I/O registers on their divided or fabric clock, as it times any flop: a small case of an IDDRX1F and an ODDRX1F on one pin clock reported the path from RXDATA1 into a fabric flop (0.50 ns clock-to-out, 0.88 ns routing) and from a fabric flop into TXDATA0 (0.10 ns setup). It does not analyse the pin side of an I/O register, the edge clock side of IDDRX2F and ODDRX2F, or the skew of one global clock between an I/O register and a fabric flop. The budgets below cover these.

Every clock-domain crossing is one of the four kinds of the design notes. flow/crossing_check.py, which flow/timing_summary.py calls on every routed run, takes from nextpnr's detailed net timings every register input that a path from another clock reaches. The bound of an arrival is the smallest period among the clocks that launch it and the clock that captures it. A Gray count stays safe only while the skew between its bits is below the period of the clock that steps it, so a pointer from a lane clock into core_clk is held to 6.67 ns and not to 11.11 ns. The check fails the run where a routed arrival exceeds its bound, and lists every such input with its nets.

nextpnr gives one arrival at a register input for each launching clock, but it names the launching clock of only the first arrival of each net. The check therefore traces each input back through the synthesized netlist, across LUTs, carry and mux cells and the asynchronous read of LUT RAM, to the flip-flops, EBR ports, DDR input cells and pins that launch it. Each clock bit gets its routed clock net from the timed flip-flops on it. The arrivals are then judged as follows:

- The arrival that nextpnr names is judged on its own clock and the capture clock. Where it is launched by the capture clock itself, it is left to nextpnr's own timing.
- The other arrivals at that input are judged together on the fastest of the remaining launching clocks and the capture clock.
- At an input that does not hold the named arrival of its net, every arrival is judged on the fastest of all its launching clocks and the capture clock.

An input whose launching clocks cannot be determined fails the run. This covers a cell type or output that the trace does not know, a clock bit that no timed flip-flop names, and a report that names a launching clock or counts more arrivals than the trace finds. Every input that nextpnr times from its own clock alone is traced as well, and one whose trace reaches another clock fails the run, because it would be a crossing that nextpnr does not time. In run 50 the trace agreed with nextpnr on every such input that it could map, about 89,000 in the shipping image and 102,000 in the upgrade image. It cannot map the 184 inputs of the I/O registers, which nextpnr renames, so these are taken as the report gives them and their count is written to crossings.txt. Note that a held bus gathered from several domains, such as the register hub's answer, is held to the fastest of them, which is stricter than its handshake needs.

The check writes the worst arrival for each capture clock and set of launching clocks to the run's crossings.txt. Paths from and to pins are marked there and left to the I/O budgets, and the assertion of an asynchronous reset is listed without a bound, because the synchronizer takes its release.

``make crossing-selftest`` (in CI, about 50 s) routes small cases, each placed by regions of flow/floorplan.py where its placement matters:

- A capture through a multiplier must fail, and the same crossing registered first must pass.
- A 4-bit Gray count on 150 MHz synchronized into 90 MHz must pass with its synchronizer beside it (0.92 ns). With the synchronizer in the far corner its bits arrive in 8.5 to 8.8 ns, within the 11.11 ns capture period but beyond the 6.67 ns launch period, and the check must fail.
- The same count with a first stage that selects between the count and its own later stage must fail when placed far. Placed with the count beside the first stage and the later stage far, it must pass, because only the slow clock's own arrivals are long.
- Three copies of the netlist must be refused: one whose Gray flip-flops have a cell type the trace does not know, one whose Gray flip-flops are moved to the slow clock, so that the netlist disagrees with the clock that the report names, and one in which a later synchronizer stage takes its input from the count, a crossing that the report does not time.

Reset spread
~~~~~~~~~~~~

The register bridge drops or serves an access from its own two-flop copy of the domain reset (doc/design.rst, Register bridge). The argument holds only while one reset net reaches all of its flops within one period of its domain, because a reset is asserted asynchronously and its routed delays could otherwise split one edge. flow/reset_spread.py reads nextpnr's detailed net timings of a routed run and takes as a reset every net that a flop drives, that is named as a reset, a reset copy or a FIFO hold, and that reaches the LSR pin of a flop of its own domain. Its spread is the latest arrival at a flop of that domain less the earliest, and a spread of one period or more fails the run. Sinks in other domains are crossings and are left to flow/crossing_check.py.

- The spread covers the routing of the net alone. A reset that passes through a LUT before a flop is counted up to the LUT input.
- On a sink that nextpnr times, a met clock already bounds the spread, so the check adds most on a domain that misses its clock and on the asynchronous presets of the reset synchronizers and FIFO crossings, which are not timed.

``make reset-spread-selftest`` (in CI, about 50 s) routes tests/cases/reset_spread twice at 200 MHz. With both counter banks beside the synchronizer the spread of ``rst`` is 0.72 ns and the check passes. With one bank in the far corner (regions from flow/floorplan.py) it is 7.22 ns against 5.00 ns and the check fails.

Routed crossings
----------------

doc/crossings.rst lists the 103 crossing instances of the RTL: 11 reset synchronizers, 16 two-flop level synchronizers, 10 register bridges (toggle handshake with held data), 8 Gray-pointer FIFOs and 58 synchronizer registers inside units. The routed figures below come from run 52 (runs/52-release-v1.2.md), the RTL of commit 0dabf6e on the committed seed of each image, with the EBRs bound and the rest placed freely. Each is the worst arrival into the capture clock that flow/crossing_check.py found. The bound is the smaller of the launch and capture periods.

.. list-table::
   :header-rows: 1

   * - Into
     - Bound (ns)
     - Shipping seed 2 (ns)
     - Upgrade seed 3 (ns)
     - Worst path
   * - core_clk from txa_clk, txb_clk
     - 6.67
     - 1.37, 1.23
     - 1.61, 1.38
     - TX CDC FIFO pointers and the near count into their synchronizers
   * - core_clk from rxa_clk, rxb_clk
     - 6.67
     - 1.43, 1.37
     - 1.55, 1.99
     - RX CDC FIFO write pointer and lane status into their synchronizers
   * - core_clk from gtx_clk
     - 8.00
     - 4.82
     - 6.12
     - reset of a port TX FIFO bank into the EBR's RSTB
   * - core_clk from rgmii_rxc[0] to [3]
     - 8.00
     - 1.12 to 1.38
     - 1.18 to 1.74
     - RGMII RX FIFO write pointer into its synchronizer
   * - core_clk from mgmt_clk
     - 11.11
     - 2.10
     - 1.85
     - register bridge address and write data into the domain
   * - mgmt_clk from the ten domains
     - 6.67 to 11.11
     - 2.45 from rgmii_rxc[2]
     - 2.91 from rxb_clk
     - a domain's held answer into its mgmt_clk copy in the bridge
   * - gtx_clk
     - 8.00
     - 1.53 from mgmt_clk
     - 2.12 from mgmt_clk
     - register bridge address into the domain
   * - rgmii_rxc[0] to [3]
     - 8.00
     - 1.37 to 1.80
     - 1.74 to 2.22
     - register bridge address and RX FIFO read pointer
   * - txa_clk, txb_clk
     - 6.67
     - 2.09, 2.02 from mgmt_clk
     - 1.95, 1.66 from mgmt_clk
     - register bridge address into the domain
   * - rxa_clk, rxb_clk
     - 6.67
     - 2.18, 1.83 from mgmt_clk
     - 1.84, 1.84 from mgmt_clk
     - register bridge address into the domain

Every crossing meets its bound in both images and on the six other routes of run 52, the worst being 7.22 ns of 8.00 (gtx_clk into core_clk, upgrade seed 1). The register answer enters mgmt_clk only at the answer copies in each register bridge (design notes, Register bridge), each bit over one route from its domain flop into one flop, at most 3.31 ns over the eight routes. In run 50, on the RTL before the copies, the hub's select of the ten answers reached 8.72 ns (shipping) and 11.10 ns (upgrade) against 6.67 ns.

The paths of crossings.txt that touch pins (mdio into its synchronizer, miso and the level that drives phy_reset_n) are left to the SPI and MDIO budgets below, computed on run 25, and to the static nature of the PHY reset. The assertion of every reset into another domain is listed apart and not bounded.

External timing budgets
-----------------------

nextpnr-ecp5 reports no pin-to-register or register-to-pin figure, so each budget below is arithmetic. The device figures come from the Trellis database, ECP5 speed 8 (cells.json), by cell type. The routed figures come from run 25 (runs/25-floorplan.md, commit 66a6192, free placement). ``python3 flow/io_budget.py --report REPORT`` prints every table of this section from those sources and exits non-zero when a margin is negative. The figures below come from the reports of run 25 (build/free/shipping/seed1 to seed4 and build/free/upgrade/seed1, report.json), on commit 189c9db of the script, and every margin was positive in all five. It stops with "missing figure" when the database or the report lacks a figure it needs, and ``python3 flow/io_budget.py --self-test`` removes three cell types in turn from a copy of the database and checks that each copy is refused. It was refused all three times.

Device figures
~~~~~~~~~~~~~~

The database gives a minimum and a maximum for each delay (ps):

.. list-table::
   :header-rows: 1

   * - Trellis database, ECP5 speed 8, cell type
     - Figure
     - Min or setup
     - Max or hold
   * - PIO, IOTYPE LVCMOS25
     - PAD to PADDI
     - 826
     - 876
   * - PIO, IOTYPE LVCMOS25
     - PADDO to PAD
     - 1,736
     - 1,766
   * - PIO, IOTYPE LVDS
     - PAD to PADDI
     - 437
     - 437
   * - PIO, IOTYPE LVDS
     - PADDO to PAD
     - 957
     - 959
   * - IOLOGIC, MODE IDDRX1F
     - DI setup and hold to CLK
     - 305
     - 197
   * - IOLOGIC, MODE IDDRX1F
     - CLK to RXDATA
     - 281
     - 281
   * - IOLOGIC, MODE IDDRX2F
     - DI setup and hold to ECLK
     - 284
     - 98
   * - IOLOGIC, MODE IDDRX2F
     - CLK to RXDATA
     - 353
     - 353
   * - IOLOGIC, MODE ODDRX1F
     - CLK to IOLDO
     - 739
     - 743
   * - IOLOGIC, MODE ODDRX2F
     - ECLK to IOLDO
     - 973
     - 977
   * - IOLOGIC, MODE ODDRX2F
     - TXDATA setup and hold to CLK
     - 92
     - 0
   * - SLOGICB
     - M setup and hold, CLK to Q
     - 0 and 231
     - 329 to 395

The database gives setup and hold only for the rising clock edge, and we take the same for the falling edge of the DDR cells. It has no entry for DELAYF or DELAYG, none for the ECLK-to-CLK transfer inside IDDRX2F and ODDRX2F beyond a setup and hold of zero, and none for ODDRX1F's TXDATA. interconnect.json holds 371 wire classes of the fabric and none of a clock network, so the clock insertion delay is not in the data. We did not find a figure for it in the vendor's documentation, and it is assumed.

Assumed figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
   * - Insertion delay of the primary clock network, PADDI of a clock pin to a register
     - 1.2 to 2.4 ns
   * - Skew of one primary clock between an I/O register and a fabric flop
     - 0.3 ns
   * - Skew of one clock between two I/O registers of one bank
     - 0.1 ns
   * - RGMII board skew, clock trace against data trace
     - 0.1 ns
   * - DELAYF step
     - 25 ps, 128 steps
   * - Lane jitter at our pins (far-end transmitter and backplane)
     - 500 ps (0.3 UI)
   * - Eye drift after training (voltage and temperature)
     - 150 ps
   * - Duty-cycle error of the 300 MHz edge clock
     - 50 ps
   * - Far-end training range
     - one UI at least, as ours
   * - SPI board delay each way, host MISO setup and hold, host MOSI skew
     - 1 ns, 5 ns, 5 ns, 5 ns
   * - MDIO board delay each way
     - 1 ns
   * - ODDRX1F TXDATA hold
     - 258 ps (IREG's DI hold stands in)

RGMII receive
~~~~~~~~~~~~~

rgmii_rx samples RXD and RX_CTL in IDDRX1F cells clocked by the port's RXC, which enters on a PCLKT pin and reaches the cells through the primary clock network. The data go from their input buffers straight to the cells. The clock therefore arrives later than the data by the insertion delay of the clock network, and the budget chooses the PHY mode that uses this delay.

We run the PHY with its receive clock delay off, so that RXC leaves the PHY with its edges on the data transitions, within TskewT of ±0.5 ns (Reduced Gigabit Media Independent Interface (RGMII), Version 2.0, Timing Specifics). The data for a rising edge then settle 0.5 ns after it at the latest and change again 0.5 ns before the falling edge, which comes 3.6 ns after it at the least (45 % duty cycle of 8.0 ns). With the buffer figures above, setup and hold close for any insertion delay between 0.955 and 2.753 ns:

- setup margin = insertion (min) + 826 ps − (0.5 ns + 876 ps) − 305 ps − 0.1 ns
- hold margin = (3.6 − 0.5 ns) + 826 ps − (insertion (max) + 876 ps) − 197 ps − 0.1 ns

.. list-table::
   :header-rows: 1

   * - PHY receive clock delay
     - Insertion delay that closes
     - Setup margin
     - Hold margin
   * - off (chosen)
     - 0.955 to 2.753 ns
     - 0.245 ns
     - 0.353 ns
   * - on (TsetupR and TholdR 1.0 ns)
     - −0.545 to 0.653 ns
     - 1.745 ns
     - −1.747 ns

The margins are at the assumed insertion delay of 1.2 to 2.4 ns. With the PHY's delay on, the clock edge at the pin already sits in the middle of the data, and the insertion delay pushes it past the end of the window. A fixed DELAYG on the data would move that window of 1.198 ns along, but it is narrower than the assumed spread of the insertion delay, so no fixed delay leaves margin on both sides. The data pins therefore take no DELAYG and the constraints need no change. The host must turn the PHY's receive clock delay off and its transmit clock delay on through MDIO before it enables the ports, because the line card does not configure the PHYs itself. If a board measurement puts the insertion delay above 2.753 ns, a DELAYG of n steps on RXD and RX_CTL of every port moves the window up by about n × 25 ps, and it is the change to make. No board measurement has been made.

RGMII transmit
~~~~~~~~~~~~~~

TXD, TX_CTL and TXC leave ODDRX1F cells on gtx_clk, TXC from a cell with D0 at 1 and D1 at 0, so all of a port's pins switch together. All twelve outputs of a port have the same standard and the fast slew rate. The database gives one output figure for LVCMOS25 whatever the slew rate, so the absolute clock-to-pin time below is only indicative, and the spread between pins of equal settings is what the budget uses. The PHY runs with its transmit clock delay on and needs the data within TskewT (±0.5 ns) of TXC at its pins.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - gtx_clk to pin, ODDRX1F and LVCMOS25 output buffer
     - 2.475 to 2.509
   * - Spread between the pins of a port, from the database
     - 0.034
   * - Clock skew inside the bank and board skew (assumed)
     - 0.200
   * - Margin against TskewT
     - 0.266

Backplane lanes, receive
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's IDDRX2F samples on the edge clock of the link's forwarded clock, and rx_eye_train sets each lane's DELAYF to the centre of its own eye. Training removes every static offset between a lane and the forwarded clock, the edge clock's insertion delay included, so only what moves or what training cannot resolve is budgeted. 127 steps of 25 ps span 3,175 ps, more than one UI, so training always finds a whole eye, and a whole-bit offset is taken up by the gearbox's bit slip and a word offset by deskew.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Unit interval at 600 Mb/s
     - 1,667
   * - IDDRX2F setup and hold (database)
     - 382
   * - Far-end jitter and backplane (assumed)
     - 500
   * - Drift after training (assumed)
     - 150
   * - DELAYF step (assumed)
     - 25
   * - Edge clock duty-cycle error (assumed)
     - 50
   * - Left, as setup and hold margin
     - 560, so 280 each

Eye training is simulated with a random phase under one UI per lane. The primitive models are not timing-accurate, so no simulation sees a closing eye, and no silicon figure exists.

Backplane lanes, transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane and the forwarded clock leave ODDRX2F cells on the plane's transmit edge clock, the clock as a 1010 pattern, so clock and data are edge-aligned. ECLK to pin through the LVDS buffer takes 1,930 to 1,936 ps, a spread of 6 ps between lanes. Plane A's forwarded clock sits in bank 7 and reaches its edge clock through the bridge, so it leaves later than the lanes of bank 6 by a delay that the database does not give. Every such offset is static, and the far end trains each lane to its own eye, so the far end's training range (assumed to be one UI at least) covers it. The TXDATA inputs on the divided clock are timed by nextpnr.

I/O register hold
~~~~~~~~~~~~~~~~~

nextpnr checks hold between an I/O register and a fabric flop on the divided or fabric clock, but it models the global clock's insertion as zero at both, so the skew between them is not in its check. We bound it from the routed minimum delay of those nets. The margin is clock-to-out plus the shortest routed net less the hold time, less the assumed skew of 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Clock to out (ps)
     - Shortest routed net, shipping seed 4 (ps)
     - Hold (ps)
     - Margin, shipping seed 4 (ps)
     - Least margin of five runs (ps)
   * - IDDRX1F to fabric flop, RGMII
     - 281
     - 1,205
     - 231
     - 955
     - 946
   * - IDDRX2F to fabric flop, lanes
     - 353
     - 906
     - 231
     - 728
     - 679
   * - fabric flop to ODDRX1F, RGMII
     - 329
     - 963
     - 258
     - 734
     - 734
   * - fabric flop to ODDRX2F, lanes
     - 329
     - 1,003
     - 0
     - 1,032
     - 905

The five runs are shipping seeds 1 to 4 and upgrade seed 1 of run 25. Inside IDDRX2F and ODDRX2F, the transfer between ECLK and the divided clock has a setup and hold of zero in the database. It holds because both clocks come from one ECLKSYNCB and CLKDIVF pair that lane_clock_start brings up in phase, as the vendor's GDDRX2 clocking prescribes (ECP5 and ECP5-5G High-Speed I/O Interface, GDDRX2 clock synchronization). It has no figure to budget and no check other than that sequence. On the pin side, the hold of IDDRX1F is the RGMII receive hold margin above, and the hold of IDDRX2F is the trained lane margin.

SPI register port
~~~~~~~~~~~~~~~~~

SCK, CS_N and MOSI are sampled by two flops on mgmt_clk (20 ns), and MISO leaves a flop 40 to 80 ns after the rising SCK edge that it follows (interface document). The host samples MISO on the next rising edge, 100 ns later at 10 MHz. On top of the 80 ns come the SCK input path, the clock insertion delay, the MISO output path and the board both ways:

.. list-table::
   :header-rows: 1

   * - Figure at 10 MHz
     - Shipping seed 4 (ns)
     - Least of five runs (ns)
   * - MISO at the host after SCK rising, latest
     - 90.208
     -
   * - Host setup margin (5 ns assumed)
     - 4.792
     - 3.373
   * - Host hold margin (5 ns assumed)
     - 40.596
     - 40.586
   * - MOSI and CS_N margin at the sampler
     - 14.878
     - 13.991

MOSI and CS_N change on the falling SCK edge and hold for 40 ns either side of the rising one. They share the sampler with SCK, so the flop edge that first sees SCK high sees MOSI within 20 ns of the SCK edge, and the margin is what is left of 40 ns after that cycle, the host's own skew and the difference in routed input delay.

MDIO
~~~~

mdio_master drives a bit in phase 0 of its 20 mgmt_clk cycles, raises MDC in phase 9 and lowers it in phase 19, so MDC is 2.5 MHz with 200 ns high and low. A read bit is taken in phase 8 of the next bit, 380 ns after MDC rose. IEEE Std 802.3 (clause 22.3.4) asks for 10 ns of setup and hold at the PHY and lets the PHY drive MDIO up to 300 ns after the rising MDC edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Shipping seed 4 (ns)
     - Least of five runs (ns)
   * - Write, setup at the PHY
     - 168.357
     - 167.869
   * - Write, hold at the PHY
     - 207.479
     - 207.479
   * - Read, setup at the sampler
     - 65.615
     - 65.615
   * - Read, hold at the sampler
     - 29.542
     - 28.133

Primitive models
----------------

The testbench runs on the models of sim/ecp5, which are ours. Two of them were checked against outside sources.

- DP16KD. The DP16KD cells that yosys installs for ECP5 (cells_sim and cells_bb of its ECP5 and Lattice libraries) carry parameters and pins only, so there is no vendor behaviour to run beside our model. ``sh sim/ecp5/check/dp16kd_check.sh build/dp16kd`` therefore lets ``synth_ecp5`` map a behavioural 1,024 × 18 memory with byte enables, a read enable and a synchronous read reset onto one DP16KD (in yosys's own pin use: 18-bit ports, byte enables on ADA1 and ADA0, the address on AD13 to AD4, NOREG), runs the netlist with sim/ecp5/DP16KD.v beside the behavioural memory on 20,000 random cycles, and compares every read. On commit 810de46 the two agreed on 19,671 reads, and a copy of the model with its byte enables swapped differed on 12,686 of them, which the check reports. yosys never maps the EBR output register, so the OUTREG mode and OCEB that the TX CDC FIFO uses are not covered by this check. They rest on the model and the TX CDC FIFO tests alone. The check is not part of ``make test``.
- DELAYF. The falling MOVE edge, DIRECTION 0 for more delay and 1 for less, the 25 ps step and LOADN's return to DEL_VALUE follow the vendor's simulation library for the cell ("Simulation Library File for DELAYF in ECP5U/M, LIFMD"). The technical note on the ECP5 high-speed I/O interface was searched for its DELAYF port description, and that section was not found. The vendor library differs from our model at the ends of the range: its CFLAG follows the direction of the last move, not the pin, and once CFLAG is high it takes no move in either direction until LOADN. Our model clamps at each end and moves away again, which is what rx_eye_train assumes when it tracks the tap in the fabric. If the device behaves like the vendor library, a near-tap search that reaches tap 127 or tap 0 would leave the real tap there while the fabric count moves on.

Resources
---------

The table puts each unit's synthesized figure beside the forecast of the specification. The figures come from ``make synth-units`` (``synth_ecp5 -noflatten`` with wide LUT muxes) on commit 1825d8d, with the figure of commit 66a6192 after it where a unit has changed since, counting LUT4 cells plus two per CCU2C carry cell. Wide multiplexers (PFUMX, L6MUX21) and LUT RAM cells are not counted as LUTs here, so nextpnr's TRELLIS_COMB count of the flat design is a few thousand higher. LUT RAM is listed apart as TRELLIS_DPR16X4 cells, each of which holds 16 × 4 bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Forecast LUT
     - Synthesized LUT
     - Forecast EBR
     - Synthesized EBR
   * - Lanes: gearing, word lock, deskew, meta-framing, lane CDC (link_rx_lanes and link_tx_lanes, 2 links)
     - 9,000
     - 14,602 with the shared word paths (receive 9,382, transmit 5,220), 30,644 before them on 34505b0 (receive 23,064, transmit 7,580)
     - 8
     - 12 (receive 4, transmit 8), 8 before
   * - Burst framing, scheduler, deframer, CRC24 (link_core, 2 links)
     - 8,000
     - 8,755
     - 4
     - 4
   * - Channel queues (chan_queue)
     - 5,000
     - 7,008 (6,873)
     - 40
     - 45
   * - MACs, port FIFOs, counters (mac_port, 4 ports)
     - 8,000
     - 7,481 and 128 DPR16X4 (11,778 and none)
     - 16
     - 20
   * - Classifiers (4 ports)
     - 3,200
     - 1,751
     - 4
     - 4
   * - SPI port, registers, clock monitors, failover, clocks (mgmt_top, plane_failover, clock_reset)
     - 4,000
     - 4,478 and 12 DPR16X4 (5,135 and none)
     - 4
     - 2
   * - Retransmit
     - 7,000 (upgrade only)
     - not synthesized apart; the upgrade image of commit 74d75b6 is 5,105 LUT4 and 1,169 CCU2C above the shipping image of commit 758a864, with the deeper port TX FIFOs (see below)
     - 64 in the requirements, 12 derived
     - 12, and 16 more in the port TX FIFOs
   * - Total, shipping image
     - 37,200
     - 44,674 with the 12 core request stages (44) and the top level's own logic (555), 49,493 on 66a6192, 60,679 on 34505b0
     - 76
     - 87

The same yosys run gives a module figure that can move by a few percent for edits that leave its logic alone, because abc maps the wide multiplexers differently. chan_queue, whose sources did not change, came out at 6,873 and at 7,008 LUTs in runs of commit 66a6192 and 1825d8d. reg_hub synthesized alone gave 1,227 LUT4, and 1,496 after an edit that added only two unused wires. A difference of less than about 300 LUTs in one module is therefore not a measured saving.

The transmit lanes have since been rebuilt around one word builder per link (doc/design.rst, Transmit lanes). Their figure comes from ``synth_ecp5 -noflatten`` of link_tx_lanes alone (RETRANSMIT = 0), counted the same way, on commit 90c8d85: 2,615 LUTs and 4 EBRs per link, against 2,789 on commit 8477dd3 before the word builder's CRC32 update was cut into groups of four (runs/15-tx-crc32-groups-ooc.md), 2,773 on commit 6bbf4cc, and 3,790 LUTs and 2 EBRs per link on commit 34505b0. The FIFO's RAM takes four EBRs instead of two because it runs as 1,024 × 18 bits to use the EBR output register (doc/design.rst). The per-link figures in this paragraph come from link_tx_lanes alone, and the lane row of the table from the whole image. Placed as a whole, the shipping image of commit 758a864 takes 47,393 TRELLIS_COMB and 87 DP16KD (run 8), and the upgrade image of commit 74d75b6 takes 55,428 TRELLIS_COMB and 115 DP16KD (run 9). Their synthesized figures are 34,089 LUT4 and 3,490 CCU2C, and 39,194 LUT4 and 4,659 CCU2C (``sh flow/synth.sh``).

Out of context (``SEEDS="1 2" sh flow/ooc/ooc_lane_tx.sh``, then seeds 3 and 4, on commit 90c8d85, runs/15-tx-crc32-groups-ooc.md) the transmit lanes of one link meet the 200 MHz aim on all four seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - tx_clk (MHz)
     - core_clk (MHz)
   * - 1
     - 218.5
     - 219.3
   * - 2
     - 213.9
     - 220.6
   * - 3
     - 219.9
     - 197.8
   * - 4
     - 214.0
     - 192.4

On commit 8477dd3, before the CRC32 groups, they reached 202.7, 211.6, 194.6 and 202.6 MHz on tx_clk, and 208.6 to 218.4 MHz on commit 6bbf4cc (runs/06-tx-lanes-ooc.md). Before the rebuild they reached 171 to 180 MHz on tx_clk.

On commit 66a6192 four units were more than a quarter above their forecast: the receive lanes, the MACs, the channel queues and the management unit. The classifiers are about half their forecast, because the priority tables live in LUT RAM and the 4,096-entry VLAN table in one EBR per port, and the header parse needs only the first three words. The causes below are measured from the hierarchical yosys report of ``make synth-units``, split by submodule with ``python3 flow/unit_figures.py build/shipping/units.txt UNIT``, which lists each module's own LUTs and its whole subtree. Where a cause lies inside one module, it was measured by synthesizing that module alone with and without the structure. The MACs and the management unit were then reduced with every function kept (below), and the lanes and the queue are unchanged.

Receive lanes
~~~~~~~~~~~~~

Only the gearbox and word lock stay per lane, and the word path, training, deskew and counters are shared by the eight lanes of a link (see the design notes). The figures are per link, half of the two-link figures of commit 66a6192.

.. list-table::
   :header-rows: 1

   * - Part, one link
     - LUT4 + 2 × CCU2C
     - FF
     - DPR16X4
   * - lane_rx × 8 (word lock 368, gearbox 176, DELAYF sequencer and holding flag 320)
     - 864
     - 1,568
     - 0
   * - rx_word_path (arbiter, word select, descrambler, meta-frame lock, CRC32, diagnostic word, lane state RAM)
     - 1,629
     - 870
     - 26
   * - rx_regs (33 counters behind one read-modify-write pipeline, register decode)
     - 867
     - 469
     - 24
   * - rx_eye_train (shared training controller, state and result RAM)
     - 745
     - 490
     - 26
   * - rx_deskew (one 32-word memory)
     - 392
     - 319
     - 34
   * - RX CDC FIFO and the rest of link_rx_lanes
     - 194
     - 303
     - 0
   * - Total, one link
     - 4,691
     - 4,019
     - 110

The requirements' forecast has no receive-only line. Half of the two lane lines, 3,000 LUTs for 16 lanes and 1,500 for deskew, meta-framing and the lane CDC of one direction, gives 4,500 for the two receive units, against 9,382 measured, so the receive lanes are 2.1 times their share. The causes, from the table:

- The shared word path carries one full 64-bit word per link, and is the largest part at 1,629 LUTs a link. The two CRC32 terms (32 outputs over up to 64 data bits, and 32 over 32 state bits), the keystream (64 outputs over 58 state bits) and the arbiter's 72-bit eight-way multiplexer make up most of it. These were not synthesized apart. A byte-serial CRC as in the old lanes cannot keep up with one word per cycle, which eight lanes completing together need.
- The 33 counters cost 867 LUTs although their values sit in LUT RAM, because each counter keeps a 3-bit pending count in flip-flops so that events of all eight lanes in one cycle are never lost, and the four-stage pipeline has a saturating adder and takes a slot's value from its later stages when the RAM does not hold it yet.
- The training controller's next-state logic (sweep, eye choice, centring, unwind, relock tries) is 745 LUTs, paid once per link.
- The gearbox flops are most of the flip-flops (2,544 of 8,038 for both links), and per lane 108 LUTs remain.

Out of context (``SEED=n sh flow/ooc/ooc_lane_rx.sh``, seeds 1 to 4, commit 866ff3e) one link reaches 191.6, 189.1, 184.0 and 187.9 MHz on rx_clk against the aim of 200 MHz, and 186 to 192 MHz on core_clk against 120 MHz. runs/04-rx-lanes-out-of-context.md and runs/16-rx-lanes-paths-ooc.md record the steps and the paths that remain.

MACs
~~~~

On commit 66a6192 the four ports took 11,778 LUTs against 8,000. Two structures made the excess, and on commit 1825d8d 44 of the 52 counters sit in LUT RAM and the multiplexer is gone:

- 52 statistics counters (9 receive, 3 transmit and 2 core counters per port), each a 32-bit flip-flop register with its own 33-bit adder, saturation and clear-on-read restart logic, at 69 LUTs and 35 flip-flops each, 81 for the byte counters. Together they took 3,684 LUTs and 1,996 flip-flops.
- The receive MAC's register read multiplexer. mac_rx synthesized alone took 796 LUT4, 18 CCU2C and 148 L6MUX21, and 381 LUT4 and 1 L6MUX21 when the nine-way case over the counters was replaced by an XOR of them, so the multiplexer took at least 415 LUT4 and 147 L6MUX21 per port. It was also the critical path of rgmii_rxc[0] in the upgrade route of run 19 (119.0 MHz).

The receive and transmit counters of a port now sit in one LUT RAM bank per side (mac_counter_bank) with one saturating adder. The MACs' events never come two in one cycle, because each follows the frame state, so the byte count is added one cycle after its frame count and a simulation check stops on any two events in one cycle. An update reads the RAM in one cycle and adds and writes in the next, so one counter must not be updated in two consecutive cycles. Each counter's events are at least two cycles apart (a carrier takes at least one cycle with RX_DV high and one low), and a simulation check in the bank stops on a violation. A valid bit per slot in flip-flops makes a slot read zero after a reset, and a clearing read drops the bit instead of writing the RAM. The register read takes the RAM word straight into the read register, which the slot's valid bit clears, so the read decode is one LUT RAM read. The core counters (TX_FIFO_DROPS and RX_ABORTS) stay in flip-flops, since their two events can come in one cycle. Every counter of the interface document keeps its address, width, saturation and clear-on-read rule.

.. list-table::
   :header-rows: 1

   * - Part, 4 ports
     - 66a6192 LUT
     - 1825d8d LUT
     - 66a6192 FF
     - 1825d8d FF
     - 1825d8d DPR16X4
   * - receive counters, 9 per port, in flip-flops
     - 2,256
     - 0
     - 1,208
     - 0
     - 0
   * - receive counter banks (mac_counter_bank)
     - 0
     - 588
     - 0
     - 308
     - 64
   * - transmit counters, 3 per port, in flip-flops
     - 876
     - 0
     - 508
     - 0
     - 0
   * - transmit counter banks (mac_counter_bank)
     - 0
     - 496
     - 0
     - 284
     - 64
   * - mac_rx in all, with its register read and CRC
     - 5,724
     - 2,068
     - 2,196
     - 1,300
     - 64
   * - mac_tx in all, with its register read and CRC
     - 2,219
     - 1,578
     - 1,100
     - 880
     - 64
   * - core counters, 2 per port (TX_FIFO_DROPS, RX_ABORTS)
     - 552
     - 552
     - 280
     - 280
     - 0
   * - port TX FIFO
     - 1,788
     - 1,788
     - 1,736
     - 1,736
     - 0
   * - port RX FIFO
     - 1,084
     - 1,084
     - 1,192
     - 1,192
     - 0
   * - Total, 4 ports
     - 11,778
     - 7,481
     - 7,144
     - 6,028
     - 128

On commit 1825d8d the four ports take 7,481 LUTs, 6 % below the forecast, and the 128 DPR16X4 cells of the banks, which this count leaves out. The port TX FIFO (447 LUTs and 434 flip-flops a port) holds its pointer arithmetic, the Gray codes of a pointer modulus that is not a power of two, the bank and segment selects and the OR of the segment copies. It is left as it is, apart from the reset of its copy of the segment outputs, which is taken off (runs/26-upgrade-congestion.md).

Channel queues
~~~~~~~~~~~~~~

On commit 66a6192 the queue took 6,873 LUTs against 5,000, and 45 EBRs against 40.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4 + 2 × CCU2C
     - FF
     - DPR16X4
   * - chan_queue's own logic (write contexts, page links, channel counts and flags, running counts, limits, full flags, pool, limit check, discard requests, register read)
     - 3,891
     - 1,272
     - 110
   * - queue_reader × 2 (per-link readers)
     - 920
     - 620
     - 0
   * - queue_drop_counters (per-channel drop counters)
     - 847
     - 102
     - 32
   * - queue_bank × 2 (the two EBR banks and their ports)
     - 586
     - 442
     - 0
   * - queue_tally × 2
     - 372
     - 98
     - 24
   * - queue_free_list
     - 181
     - 110
     - 0
   * - queue_walker
     - 76
     - 46
     - 6

chan_queue's own logic is the excess. It holds its per-channel state for 32 channels: packet counts with their whole, one and fresh flags in flip-flops, running counts of pages taken and freed, limits, and the full-flag pipeline, whose per-channel levels are recomputed as pages come and go so that no channel limit is compared in the write path. Its own 3,891 LUTs were not split further by structure. The 5 extra EBRs hold the page-link table (3) and the free-page FIFO (2). The queue belongs to another part of the design and is not changed here.

Management unit
~~~~~~~~~~~~~~~

On commit 66a6192 mgmt_top, plane_failover and clock_reset took 5,135 LUTs against 4,000.

.. list-table::
   :header-rows: 1

   * - Part
     - 66a6192 LUT
     - 1825d8d LUT
     - 66a6192 FF
     - 1825d8d FF
   * - reg_hub (access sequence, late outcomes)
     - 1,921
     - 1,264
     - 641
     - 210
   * - clock_monitor × 10
     - 629
     - 629
     - 380
     - 380
   * - lane_copy (receive lane register copy)
     - 356
     - 356
     - 228
     - 228
   * - spi_slave
     - 237
     - 237
     - 189
     - 189
   * - reg_bridge × 10
     - 138
     - 138
     - 1,720
     - 1,720
   * - mdio_master
     - 110
     - 110
     - 99
     - 99
   * - mgmt_top in all, with its local registers (own logic 511 before)
     - 3,902
     - 3,245
     - 3,450
     - 3,019
   * - plane_failover
     - 906
     - 906
     - 484
     - 484
   * - clock_reset
     - 327
     - 327
     - 148
     - 148

On commit 1825d8d the unit takes 4,478 LUTs, 12 % above its forecast, and 12 DPR16X4 cells. The register hub was the largest part. It keeps a late outcome for each of the 10 domains (LATE_STATUS, LATE_DATA): data, address and flags, 50 flip-flops a domain, each with its load multiplexer, and 10-way multiplexers to read them out. reg_hub synthesized alone (synth_ecp5, DOMAINS = 11) took 1,682 LUT4 and 641 flip-flops, and 1,140 LUT4 with the late data held at zero, so the data alone took about 540 LUTs. The address and data of the late outcomes now sit in LUT RAM indexed by domain (12 DPR16X4). Answers of several domains can land in one cycle, so a landed answer is marked due and written in turn, one domain per cycle, while the domain stays claimed so that lane_copy cannot start a peek read and change the bridge's answer. An mgmt reset clears none of it, as before. The flags stay in flip-flops. reg_hub alone now takes 1,227 LUT4 and 210 flip-flops. The ten clock monitors each count their own 512-cycle window of mgmt_clk, and the flat upgrade netlist keeps all ten counters, although they always hold the same value. Sharing one window counter among them was not tried. The register bridges are mostly flip-flops (1,720), since every access's fields are held for the crossing.

The port transmit FIFOs grew from 3 to 4 EBRs each because the specification sizes them for one XOFF threshold plus the skid. The management unit's copy of the receive lane registers (lane_copy) takes 2 EBRs. With it and the late-outcome registers, mgmt_top synthesized alone (synth_ecp5 of its files in rtl/mgmt and rtl/common) grew from 1,365 to 1,938 LUT4 and from 1,914 to 2,944 flip-flops, commit b18455c against fe83397.
