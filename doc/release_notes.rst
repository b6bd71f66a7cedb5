Oranmore-RGX Release Notes
==========================

Oranmore-RGX is built in ASAP7 as one design in three builds. Release 2.1 has the full-size lane and die, built for 1 GHz and judged at 1 GHz and at 850 MHz (levels ``rgx_lane`` and ``rgx_top``). Release 3.0 has the compact lane and die, laid out at the specification's 850 MHz (levels ``rgx_lane_compact`` and ``rgx_top_compact``). Release 4.0 is a memory derivative of 3.0 with each lane's transition table in one 256x256 macro, on 3.0's outlines (levels ``rgx_lane_table256`` and ``rgx_top_table256``).

The figures of each release come from its sign-off run, and the run records in ``runs/`` give the reports behind them.

Metal edge spacing
------------------

The kit's M1 to M3 spacing rules are measured over the whole of each layout, edge pair by edge pair, by ``make metal-spacing`` (run r33). The sign-off command's deck reads a draw of windows on a large die and, on M1 to M3, leaves out every polygon with a short edge, so it did not show the gaps below.

- The lane's rails and the via pads on them reach past its south and north edges, on M3 by 17 nm, where its abstract stops. The tops close M3 over each of the lane's pad columns for 24 nm past both edges. Wire ends above the south lanes of 2.1's and 4.0's tops stood 14 nm from such pads before, under the kit's 18 nm; no gap on the six layouts is now under 18 nm, and none at the lanes' edges under 25 nm. The three tops are routed again; the lanes, the tops' placements and all netlists are those of run r31.
- Every layout keeps a signal wire on the track beside each M3 pad of the grid's via stacks 21 nm from the pad's 34 nm end, where the kit asks 25 nm and the technology LEF that the router follows 18 (Oranmore-RGX README, Open items and known weaknesses). ``make metal-spacing`` fails on it.

The layouts with the tops routed again are not signed off: one ``make signoff`` from a clean checkout of c8c4156 gave SIGNOFF PASS on all eight configurations with the record compared, and every own check before its last step passed, but ``make metal-spacing`` fails on the miss above (run r34, whose layouts and figures equal those that run r33 built in a working build). The lanes give run r31's figures. The tops' figures moved as below.

.. list-table:: The tops' sign-off and own-check figures against run r31
   :header-rows: 1

   * - figure
     - 2.1, 850 MHz
     - 2.1, 1 GHz
     - 3.0
     - 4.0
   * - setup, top (ps)
     - +197.5 (+196.5)
     - +21.0 (+20.0)
     - +43.3 (+43.9)
     - +186.9 (+184.4)
   * - flat setup (ps)
     - +189.25 (+189.56)
     - +12.75 (+13.06)
     - +22.12 (+22.12)
     - +68.80 (+68.80)
   * - hold, top and flat (ps)
     - +6.2, +6.81 (the same)
     - +6.2, +6.81 (the same)
     - +6.4, +6.63 (the same)
     - +7.2, +7.49 (the same)
   * - workload power, top (mW)
     - 335.35 (335.36)
     - 360.09 (360.10)
     - 336.37 (336.37)
     - 323.80 (323.81)
   * - port skew, top (ps)
     - 9.3 (9.7)
     - 9.3 (9.7)
     - 27.3 (25.9)
     - 12.3 (12.7)
   * - lane clock pins at SS (ps)
     - 240.6 to 246.5 (240.4 to 246.4)
     - the same
     - 249.0 to 262.3 (247.2 to 261.2)
     - 252.5 to 264.4 (252.7 to 264.6)

Lane repair
-----------

After release 4.0 two defects of the lane were mended in the RTL that all three builds share (Design review, R96 and R97), and every lane and top was laid out again (run r30). The function, ports, registers, ``ID``, outlines, macros and limits of each release are unchanged.

- A copy at offset 1 to 7 replays 8 positions a cycle once in sync, as at any other offset. Window position j takes the source position j modulo the offset (``bench-copy-windows``).
- The lane searches one byte a cycle on incompressible pages. The parser takes up to two literals a cycle and a length extension's run of 255s in one, and a page's start and end go with its first and last operations, so a page of 4,096 literals costs 4,096 cycles and eight lanes search 8.0 bytes a cycle (``bench-incompressible``, 7.961 before).
- 2.1's lane holds port registers found through four cells. 4.0's lane gives the copy datapath 0.55 of the width between its macros. The outer feedthrough stations of 2.1's and 4.0's tops stand 5 um from the die edge, and 2.1's station 1 3 um from the spine's edges, which keeps the rows in front of the feedthrough pins for their wires. 3.0's top builds its set trees with leaf clusters of at most 60 um, as 4.0's does, and places a spare group in front of its feedthrough channel's south mouth, where a hold cell of its first layout stood 40.42 um from the nearest group.

One ``make signoff`` from a clean checkout of 603756a gave SIGNOFF PASS on all eight configurations of the repaired RTL with the record compared, and the own checks of that commit passed (run r31). It ran before ``make metal-spacing`` existed, its layouts hold the M3 misses of Metal edge spacing, and the tops have since been routed again, so the layouts of the tree are not signed off (Metal edge spacing). 2.1's lane tree misses the Clock section's depth, spread and macro leads (265.5 ps below the pin against 220, leads down to 14.1 ps at SS and 6.6 ps at FF), which 2.1's clock report does not hold as limits. A leaf whose flops stand on both sides of a state macro column is routed round the column's end (run r31).

.. list-table:: Sign-off figures against the layouts before the repair (runs r25, r27 and r29)
   :header-rows: 1

   * - figure
     - 2.1, 1 GHz
     - 3.0
     - 4.0
   * - setup, lane and top (ps)
     - +15.8 and +20.0 (+40.8 and +25.1)
     - +32.2 and +43.9 (+55.6 and +61.1)
     - +22.1 and +184.4 (+47.4 and +59.2)
   * - flat setup and hold (ps)
     - +13.06 and +6.81 (+20.05 and +3.14)
     - +22.12 and +6.63 (+53.70 and +7.52)
     - +68.80 and +7.49 (+47.97 and +6.22)
   * - workload power, lane and top (mW)
     - 43.52 and 360.10 (42.79 and 354.18)
     - 40.79 and 336.37 (40.36 and 332.85)
     - 39.24 and 323.81 (38.95 and 321.57)
   * - lane clock pins and depth (ps)
     - 240.4 to 246.4, 265.5 (244.3 to 249.8, 221.8)
     - 247.2 to 261.2, 205.6 (258.3 to 271.0, 197.4)
     - 252.7 to 264.6, 203.3 (244.4 to 253.6, 200.3)
   * - flat insertion and skew (ps)
     - 448.9 to 523.2, 74.4 (430.3 to 492.9, 62.7)
     - 409.0 to 466.8, 57.9 (416.1 to 468.4, 52.3)
     - 405.3 to 467.9, 62.6 (402.6 to 465.7, 63.1)

The lanes' setup fell on the path from ``out_ready`` to the replay unit's record credit, which a page's last step now needs two of. Their power grew by 0.3 to 0.7 mW with the parser's second literal and the wider select stage, and 3.0's lane and top keep 0.02% and 0.19% of their goals. 4.0's top gained setup because its station 2 outputs no longer run round the north edge (run r30).

Release 4.0
-----------

Release 4.0 is a memory derivative of release 3.0 for a chip whose memories offer the 256x256 single-port instance and not the 256x128. Each lane's transition table, two table macros in 3.0, is one ``fakeram7_256x256``, so the die holds 72 SRAM macros instead of 80. The function, ports, registers, ``ID`` (``0x52475804``), modes, outlines and limits are 3.0's, and the memory set is the only difference (Specification, Release 4.0). The levels are ``rgx_lane_table256`` and ``rgx_top_table256``.

Release 4.0 was not signed off. In run r29 its two configurations gave SIGNOFF PASS inside a clean ``make signoff`` of 9c01c04, with its outline and power goals and record, beside 3.0's two configurations and 2.1's lanes, but the run stopped when three tops' runs outgrew the machine's memory. 2.1's two tops then passed in runs of their own on the same build, so no single ``make signoff`` passed all eight configurations. The figures and pictures below are those of run r29, on the RTL before the lane repair.

The changes:

- The RTL chooses the memory set at elaboration (``RGX_TABLE256`` in the derivative's design files). One macro row holds all 32 classes of a state, so every step reads one row. The macro has no write mask, so a half-row store reads the row and writes it back merged in the next cycle, with the fourth word, the half and the row's state held so the lane still takes a word every cycle. ``store_write`` has no reset, so a main reset between the read and the write cannot split a row the register file took. Without the define, synthesis gives 2.1's netlists byte for byte.
- The lane keeps 3.0's outline. The table stands on the east edge with its pin wall facing the DFA core, and bank pair 3 stands on it 18.9 um apart, history bank 3 reaching 3 um past the table's west edge.
- The top keeps 3.0's die and floorplan. Its sink sets' trees are built with leaf clusters at most 60 um across.

.. image:: images/rgx_lane_table256_routed.png
   :width: 150
   :alt: rgx_lane of release 4.0 after routing, three bank pairs west of the DFA core, the table on the east edge and bank pair 3 on it

.. image:: images/rgx_lane_table256_wall.png
   :width: 300
   :alt: the table's pin wall, where the read-data pins end and the write-data pins begin, at 10 nm a pixel

.. image:: images/rgx_top_table256_routed.png
   :width: 450
   :alt: rgx_top of release 4.0 after routing

The pictures show release 4.0's lane, a 9 x 10 um window of the pin wall at x = 54 to 63 um and y = 33 to 43 um (the table's west edge is at x = 61.79 um), and the top, all after routing. ``make pictures`` drew them from the layouts of the lane repair (run r30, commit c000776), which the clean ``make signoff`` of run r31 rebuilt byte for byte.

The figures against 3.0's are in run r29, with the losses traced. The power figures rest on the macros' views, which price a clock edge the same for every macro size: the derivative's lane reads 38.95 mW and its top 321.57 mW, 1.41 and 11.28 mW under 3.0's, mostly because one table is clocked for a copy step where 3.0 clocked two. No saving is claimed for the real macro.

Release 3.0
-----------

Release 3.0 was signed off in run r27. One ``make signoff`` on a clean checkout of commit 0a525cf, with an empty build folder and an empty home folder, ran without a stop from 20:54 to 22:21 UTC. It built both outlines from the RTL and gave SIGNOFF PASS on ``rgx_lane_compact`` (29 checks) and ``rgx_top_compact`` (30), the outline and power goals and the record check among them. It also gave SIGNOFF PASS on 2.1's four configurations, whose DEFs are byte for byte those of run r25. The DEFs of both compact levels are byte for byte those of the trial build on which the record rows were written.

The own checks passed on the derivative at 850 MHz, with the Clock section's table held as limits. They cover flat timing, the clock report, the hold and SLVT shares, the spare report with the revision reading 0x04, and the scan shift through all 23 chains. They passed on 2.1 at 1 GHz as before, and flat timing passed on 2.1 at 850 MHz. ``signoff/pending`` is empty.

Release 3.0 lays out release 2.1's netlists, so the RTL, function, ``ID`` (``0x52475804``, the same as 2.1), ports, modes, macros and limits are 2.1's, and software cannot tell the two apart (Specification, Release 3.0). The changes are in the layout:

- The lane is 95.04 x 125.28 um, too short for four stacked register files, so history and state banks 0 to 2 face each other across the copy datapath west of the tables, and bank 3's pair stands on the tables, facing across the north end of the DFA core. The tables still flank the core.
- The die keeps 2.1's west region, spine, channels and bands, so it follows from the lane: 457.49 x 297.54 um, 1.54 to 1, with 77 bump sites a rail.
- The lane's tree is built with the design's clock gates sized by fanout and leaf clusters of 24, and hangs from the lane's clock pin without 2.1's buffer there, so the deepest flop lies 197.4 ps below the pin (2.1: 221.8 against the Clock section's 220).
- The top's trunk cells that stand in feedthrough station 1's region join its group, so legalising keeps them in the region, and the lane pins come within 12.7 ps.

.. image:: images/rgx_top_compact_routed.png
   :width: 450
   :alt: rgx_top of release 3.0 after routing, eight derivative lanes in two rows of four around the spine

.. image:: images/rgx_lane_compact_routed.png
   :width: 150
   :alt: rgx_lane of release 3.0 after routing, three bank pairs west of the tables and the fourth on them

The pictures show release 3.0's top and lane after routing. ``make pictures`` drew the lane from its layout of run r30 (commit c000776) and the top from its layout of run r31 (commit 603756a), and the clean ``make signoff`` of run r31 rebuilt both byte for byte. In the lane, history and state banks 0 to 2 face each other across the copy datapath on the west side, the tables flank the DFA core, and bank 3's pair stands on the tables.

.. list-table:: Release 3.0 against its targets, 850 MHz (run r27: layouts of commit 0a525cf; release 2.1 from run r25)
   :header-rows: 1

   * - target
     - specification or goal
     - release 3.0
     - release 2.1
   * - lane outline
     - 12,000 um2 or less
     - 95.04 x 125.28 um, 11,907 um2
     - 103.68 x 142.56 um, 14,781 um2
   * - die, and its aspect
     - 139,000 um2 or less, 1.4 to 1.6
     - 457.49 x 297.54 um, 136,121 um2, 1.54
     - 492.05 x 332.10 um, 163,400 um2, 1.48
   * - power in the workload run
     - lane 40.8 mW, top 337 mW
     - lane 40.36 mW, top 332.85 mW
     - lane 40.03 mW, top 330.33 mW
   * - main clock at SS, 0.63 V, 100 C, 5% OCV
     - 1176 ps
     - setup +55.6 ps (lane), +61.1 ps (top), +53.70 ps flat
     - +40.8 ps (lane), +201.6 ps (top), +196.55 ps flat
   * - hold at FF
     - met
     - +4.7 ps (lane), +7.1 ps (top), +7.52 ps flat
     - +7.2 ps (lane), +2.8 ps (top), +3.14 ps flat
   * - port skew, sign-off command, SS
     - at most 58.8 ps
     - lane 14.3 ps, top 16.9 ps
     - lane 13.8 ps, top 41.4 ps
   * - lane clock pins, flat at SS
     - at most 280 ps, within 15 ps
     - 258.3 to 271.0 ps, within 12.7 ps
     - 244.3 to 249.8 ps, within 5.5 ps
   * - lane depth below its pin, flat at SS
     - at most 220 ps
     - 197.4 ps
     - 221.8 ps (missed by 1.8 ps)
   * - macro clock lead on the lane's flops, flat
     - 20 to 30 ps at SS, 12 ps or more at FF
     - 22.8 to 25.2 ps at SS, 16.4 to 19.5 ps at FF
     - 20.2 to 24.1 ps at SS, 14.3 to 17.7 ps at FF
   * - top sinks against the lanes' mean sink arrival, flat at SS
     - within 25 ps
     - mean 3.5 ps ahead
     - mean 3.9 ps ahead
   * - flat insertion and skew at SS
     - at most 595 ps and 100 ps
     - 416.1 to 468.4 ps, 52.3 ps
     - 430.3 to 492.9 ps, 62.7 ps
   * - static drop, worst rail
     - lane 1.0%, top 2.0%
     - lane 0.38%, top 0.75%
     - lane 0.65%, top 0.66%
   * - hold cells, share of standard-cell area
     - under 10% at each level
     - 5.04% (lane), 3.69% (top)
     - 5.18% (lane), 4.17% (top)
   * - SLVT share of cells
     - 28% or less
     - 1.43% (lane), 0.05% (top)
     - 5.46% (lane), 0.05% (top)
   * - spare cells
     - about 2%, every logic cell within 20 um (lane) and 40 um (top) of a group
     - lane 1.63%, farthest 13.2 um; top 2.71%, farthest 36.2 um
     - lane 1.78%, farthest 17.1 um; top 3.01%, farthest 37.4 um
   * - utilisation
     - ``-``
     - 69.5% (lane), 74.1% (top)
     - 56.2% (lane), 75.9% (top)
   * - standard-cell area after routing
     - ``-``
     - 3,164 um2 (lane), 5,328 um2 (top)
     - 3,181 um2 (lane), 5,296 um2 (top)
   * - wire length
     - ``-``
     - 204,186 um (lane), 369,309 um (top)
     - 186,214 um (lane), 402,068 um (top)
   * - text throughput and literal latency
     - 6.8 GB/s or more, 8 cycles or fewer
     - 9.8 GB/s, 6 cycles (the same netlists)
     - 9.8 GB/s, 6 cycles
   * - scan
     - every flop on a chain
     - 23 chains, 1,816 shift cycles a load
     - 23 chains, 1,818 shift cycles a load

.. list-table:: Lane power at 850 MHz, by group (mW; sign-off power reports)
   :header-rows: 1

   * - group
     - 2.1
     - 3.0
   * - SRAM macros (Liberty and the limits' stated power)
     - 34.59
     - 34.59
   * - clock network
     - 0.99
     - 1.21
   * - sequential cells
     - 1.56
     - 1.55
   * - combinational cells
     - 2.90
     - 3.01
   * - lane
     - 40.03
     - 40.36

Every loss against 2.1 is traced in run r27. The lane draws 0.33 mW more, because its clock gates are larger, its tree has more leaves and it has 9.7% more wire, part of it bank 3's reads. The top's setup at 850 MHz is +61.1 ps against +201.6 ps, because 2.1's top was repaired against 1 GHz and the derivative's against 850 MHz. The lane pins lie 12.7 ps apart against 5.5 ps, since the lane pins carry the lane's roots directly and two trunk cells stand at the edges of station 1's region. The top's drop rises to 0.75% on fewer bumps.

Release 2.1
-----------

Release 2.1 was signed off in run r25. One ``make signoff`` on a clean checkout of commit a710c23, with an empty build folder and an empty home folder, ran without a stop from 16:57 to 18:08 UTC. It built both levels from the RTL at 1 GHz and gave SIGNOFF PASS on ``rgx_lane_ghz`` (29 checks), ``rgx_top_ghz`` (30), ``rgx_lane`` (29) and ``rgx_top`` (30), the record check and the four power goals among them. The DEFs are byte for byte those of the trial build on which the record rows were written.

The project's own checks passed at 1 GHz (flat timing, the clock report, the hold and SLVT shares, the spare report with the revision reading 0x04, and the scan shift through all 23 chains), and flat timing passed at 850 MHz. ``signoff/pending`` is empty.

Release 2.1 keeps the function, the registers, ``ID`` (``0x52475804``, the same as 2.0), the ports, the outline, the macros, the floorplan and the limits of release 2.0, and both levels are laid out again at 1 GHz (Specification, Release 2.1). The changes:

- Every SRAM clock pin has its own clock gate inside the wrappers: ``rclk`` and ``wclk`` of each register file follow its read and write enables, and ``clk`` of each table its accesses. The two tables split the byte classes, so a literal step reads only the table of its class, chosen at issue and held in ``step_tables``. A copy step reads both, because its byte comes from the banks in the read cycle itself. Every bench also runs in four states with the gates held open (``make bench-clocks-free``), where the macro model's X after a cycle without a read returns.
- The gates are fed from the macros' own branch through one buffer a group, sized for the lead window at the tree stage, and a lane aim stage after routing resizes any gate whose pin leaves the window.
- A buffer at the lane's clock pin drives the lane's whole tree, so the top's column taps see 3.4 fF a lane where they saw 20.3 fF, and the latest lane pin arrives 38 ps earlier (249.8 ps in flat timing against the 280 ps budget).
- The top's sinks are aimed at the lanes' mean arrival, where they led it by 10 ps, and the ECO stage takes hold cells off every path within 20 ps of setup before repairing hold again. Together these bring the feedthrough inputs, which failed flat timing at 1 GHz on the first 2.1 top, to positive setup.
- At the top each buffer of the scan enable tree keeps its loads within 80 um of width plus height, since one buffer's 20 loads over 207 um failed the sign-off's slew limit. The port registers sit out the wire-length pass after legalising, which had pulled two lane output registers past the floorplan's 20 um.

.. image:: images/rgx_top_routed.png
   :width: 480
   :alt: rgx_top of release 2.1 after routing, eight lanes in two rows of four around the spine

.. image:: images/rgx_lane_routed.png
   :width: 160
   :alt: rgx_lane of release 2.1 after routing, the SRAM banks and tables around the DFA core

.. image:: images/rgx_lane_gates.png
   :width: 160
   :alt: rgx_lane of release 2.1 with its 18 macro clock gates and the macro feed buffers marked

.. image:: images/rgx_top_spares.png
   :width: 480
   :alt: rgx_top of release 2.1, with its spare groups marked

.. image:: images/rgx_lane_spares.png
   :width: 160
   :alt: rgx_lane of release 2.1, with its spare groups marked

The pictures show the top and the lane of release 2.1 after routing. ``make pictures`` and ``make spare-pictures`` drew them from the layouts of the lane repair (run r30, commit c000776), which the clean ``make signoff`` of run r31 rebuilt byte for byte. The third picture marks the lane's 18 macro clock gates and the buffers that feed them in magenta, beside the macros (grey), over the logic cells (blue) and the spare groups (red). The last two mark the spare groups of the top and the lane.

.. list-table:: Targets against results (run r25: layouts of commit a710c23; release 2.0 from run r23)
   :header-rows: 1

   * - target
     - specification, 850 MHz
     - release 2.1 at 850 MHz
     - grade, 1 GHz
     - release 2.1 at 1 GHz
     - release 2.0 at 1 GHz
   * - power in the workload run
     - goal: lane 49.8 mW, top 409 mW
     - lane 40.0 mW, top 330.3 mW
     - goal: lane 55.5 mW, top 456 mW
     - lane 42.8 mW, top 354.2 mW
     - lane 79.4 mW, top 647.1 mW
   * - main clock at SS, 0.63 V, 100 C, 5% OCV
     - 1176 ps
     - setup +40.8 ps (lane), +201.6 ps (top), +196.55 ps flat
     - 1000 ps
     - setup +40.8 ps (lane), +25.1 ps (top), +20.05 ps flat
     - +34.6 ps (lane), +10.7 ps (top), +1.66 ps flat
   * - hold at FF
     - met
     - +7.2 ps (lane), +2.8 ps (top), +3.14 ps flat
     - met
     - the same
     - +6.4 ps (lane), +7.2 ps (top), +3.90 ps flat
   * - port skew, sign-off command, SS
     - at most 58.8 ps
     - lane 13.8 ps, top 41.4 ps
     - at most 50.0 ps
     - the same
     - 18.4 ps (top)
   * - macro clock lead on the lane's flops, flat
     - 20 to 30 ps at SS, 12 ps or more at FF
     - 20.2 to 24.1 ps at SS, 14.3 to 17.7 ps at FF
     - the same
     - the same tree
     - 16.7 to 33.2 ps at SS (missed), 13.6 ps or more at FF
   * - lane clock pins, flat at SS
     - at most 280 ps, within 15 ps
     - 244.3 to 249.8 ps, within 5.5 ps
     - the same
     - the same tree
     - 278.8 to 288.0 ps (missed)
   * - lane depth below its pin, flat at SS
     - at most 220 ps
     - 221.8 ps (missed by 1.8 ps)
     - the same
     - the same tree
     - 184 ps
   * - top sinks against the lanes' mean sink arrival, flat at SS
     - within 25 ps
     - mean 3.9 ps ahead
     - the same
     - the same tree
     - 10.5 ps ahead
   * - static drop, worst rail
     - lane 1.0%, top 2.0%
     - lane 0.65%, top 0.66%
     - the same
     - lane 0.76%, top 0.70%
     - lane 0.82%, top 1.30%
   * - hold cells, share of standard-cell area
     - under 10% at each level (plan 6%)
     - 5.18% (lane), 4.17% (top)
     - the same
     - the same layout
     - 4.80% (lane), 3.86% (top)
   * - SLVT share of cells
     - 28% or less
     - 5.46% (lane), 0.05% (top)
     - the same
     - the same layout
     - 4.50% (lane), 0.05% (top)
   * - text throughput, eight lanes
     - 6.8 GB/s or more
     - 9.8 GB/s
     - 8.0 GB/s or more
     - 11.5 GB/s
     - 11.5 GB/s
   * - literal match latency in a lane
     - 8 cycles or fewer
     - 6 cycles
     - 8 cycles or fewer
     - 6 cycles
     - 6 cycles
   * - cells after synthesis
     - lane limit 31,000, top limit 28,000
     - 16,692 (lane), 20,919 (top)
     - the same
     - the same netlists
     - 16,208 (lane), 20,919 (top)
   * - standard-cell area after routing
     - ``-``
     - 3,181 um2 (lane), 5,296 um2 (top)
     - ``-``
     - the same layout
     - 3,113 um2 (lane), 5,267 um2 (top)
   * - spare cells
     - about 2% of the logic cells, every logic cell within 20 um (lane) and 40 um (top) of a group
     - lane 1.78%, farthest 17.1 um; top 3.01%, farthest 37.4 um
     - the same
     - the same layout
     - lane 1.91%, top 3.03%
   * - scan
     - every flop on a chain, one clock domain a chain
     - 23 chains, 1,818 shift cycles a load
     - the same
     - the same chains
     - 23 chains, 1,817 shift cycles a load

.. list-table:: Lane power in the workload run, by group (mW; sign-off power reports, instances summed)
   :header-rows: 1

   * - group
     - 2.0, 1 GHz
     - 2.1, 1 GHz
     - 2.0, 850 MHz
     - 2.1, 850 MHz
   * - SRAM clock pins (2.1 predicted: 12.05 and 10.24)
     - 48.44
     - 12.07
     - 41.19
     - 10.26
   * - SRAM power stated by the limits
     - 23.00
     - 23.00
     - 23.00
     - 23.00
   * - SRAM leakage and data pins
     - 1.38
     - 1.34
     - 1.37
     - 1.33
   * - clock network
     - 1.25
     - 1.16
     - 1.06
     - 0.99
   * - sequential cells
     - 1.84
     - 1.83
     - 1.56
     - 1.56
   * - combinational cells
     - 3.53
     - 3.40
     - 3.00
     - 2.90
   * - lane
     - 79.43
     - 42.79
     - 71.18
     - 40.03

The power figures rest on the SRAM macros' typical view and on the fixed macro power of the limits, so they are estimates. The top's figure takes each lane at its own sign-off figure.

Every loss against 2.0 is traced in run r25. The lane has 484 more cells after synthesis (+3.0%): the class-map lookup at issue, the 18 gates and the two ``step_tables`` registers. The lane's hold cells grew to 5.18% of its area (2.0: 4.80%) and its SLVT share to 5.46% (4.50%). The lane was synthesised and laid out anew with those cells, and the growth was not split further by cause.

The top's port skew is 41.4 ps against 50.0 ps at 1 GHz (2.0: 18.4 ps). Its latest port register is a data register of feedthrough station 0 at 465.2 ps at SS, against a mean of 423.8 ps over the 809 port registers. The station's 256 data registers hang behind one clock gate whose set is aimed at the lanes' mean, now without the 10 ps lead, while most port registers stand in the west band on earlier sets.

Hold at the top keeps +2.8 ps in the sign-off command (2.0: +7.2 ps), because the ECO stage now frees the hold cells of every path within 20 ps of setup and repairs hold again at its 2 ps margin on the extracted wires. The lane's setup grew by 6.2 ps and the top's at 1 GHz is +25.1 ps (2.0: +10.7 ps).

Older releases
--------------

Each older release builds from its own commit. Release 2.0 builds with ``git checkout d17cf3e && make signoff`` (run r23), release 1.3 from ff0c3bd, 1.2 from 39f44ea and 1.1 from 382ba86. Release 1.1's patches, ECO stage and sign-off configuration, and release 1.3's patched copy and metal-only ECO stage, stay in those commits.
