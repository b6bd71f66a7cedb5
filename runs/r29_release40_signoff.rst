r29: sign-off of release 4.0
============================

Trial sign-off
--------------

The derivative's two configurations ran with ``--record`` on the last trial layouts (run r28). The lane gave SIGNOFF PASS (record written, not compared), and a later run without ``--record`` on the same lane compared it and passed:

::

   SIGNOFF PASS rgx_lane_table256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_lane_table256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run failed one check:

::

   FAIL  levels       0 of 1 items passed
         fail rgx_lane: no run of its own has judged this GDS
   SIGNOFF FAIL rgx_top_table256 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Between the lane's run and the top's, a change to the trunk script had made the lane's stages run again. The lane's DEF came out byte for byte the same, but the GDS merge writes new bytes each time, so the lane's report no longer covered its GDS. In that run the power check also passed with 9.95 mW, the top's own cells alone, and the drop analysis read 0.63% without the lanes' current: the lanes' power counts only from a lane run that judged the GDS in use. The lane's run was repeated on the current GDS (the second line above), and the top's power was recorded again by ``--only power,levels --record``, which passed both checks and wrote 321.57 mW over the row of 9.95. The top's other 14 rows are those of the full run, whose other 28 checks passed.

Clean run
---------

The first ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5`` on a clean checkout of 9c01c04, with an empty build folder and an empty home folder, started at 02:09:18 UTC. It built the three builds side by side, and all six DEFs came out byte for byte those of the trial builds (2.1's also those of runs r25 and r27, 3.0's those of run r27). Six configurations gave SIGNOFF PASS, every record row met:

::

   SIGNOFF PASS rgx_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_table256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_table256: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The machine's disk then filled, with this run's folders beside older runs' in the same cache, and the sign-off of 2.1's two tops stopped with an error in its DRC and grid checks (``OSError: [Errno 28] No space left on device``), so ``make signoff`` stopped before the own checks. This is no result of the design. The older folders were removed and the same command started again on a clean checkout of the same commit at 03:50:43 UTC (second clean run below).

The second run of the same command on a clean checkout of 9c01c04 ran from 03:50:43 to 05:08:46 UTC. All six DEFs came out byte for byte those of the first run, and six configurations again gave SIGNOFF PASS, the derivative's two with every record row met:

::

   SIGNOFF PASS rgx_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_table256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_table256: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Three tops' runs went side by side, and the machine ran out of memory: the kernel killed the run of ``rgx_top_ghz`` (17.1 GB resident), and ``make signoff`` stopped with exit 2 before ``rgx_top`` had started and before the own checks. ``make handoff`` then wrote every view of the three builds. The sign-off target now runs the lanes four at a time and the tops two at a time (commit f508873); that order has not yet been run from a clean checkout.

In the same clean checkout and build folder, the two remaining configurations were then run by the same command lines as the target's, side by side, and the own checks after the sign-off target's order:

::

   SIGNOFF PASS rgx_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks passed: flat timing and the clock report of 2.1 at 1 GHz and its flat timing at 850 MHz, 3.0's and 4.0's at 850 MHz with the Clock section's table as limits, the broken copy of 3.0's clock runs failing the table's lane depth as it should (227.2 ps), the hold and SLVT shares, the spare reports and the scan shift, and the next-state loop reports. Every configuration of the three builds has thus passed the sign-off command on the layouts of one clean checkout, six of them inside the one ``make signoff`` and 2.1's two tops in runs of their own (ended 06:30:12 and 06:28:50 UTC).

CI (``make test``) ran in a clean clone of 9c01c04 with an empty home folder, beside the first clean run: 63 steps, 0 failed, 18 min 19 s.

The tops' sign-off DRC ran on the command's default draw of windows (276 of 1,380 at the derivative's top); windows outside the draw were not checked.

Derivative against 3.0
----------------------

The derivative's figures from its sign-off and own checks at 850 MHz, beside release 3.0's (run r27). Power is the workload run at the typical corner. Clock figures are flat at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 4.0
   * - outline, lane and die
     - 11,907 um2; 136,120 um2, 1.54 to 1
     - 11,907 um2; 136,121 um2, 1.54 to 1
   * - SRAM macros
     - 80
     - 72
   * - setup at SS, lane, top, flat
     - +55.6, +61.1, +53.70 ps
     - +47.4, +59.2, +47.97 ps
   * - hold at FF, lane, top, flat
     - +4.7, +7.1, +7.52 ps
     - +5.9, +7.3, +6.22 ps
   * - next-state loop at SS, to the address pins
     - +378.5 ps
     - +449.5 ps
   * - port skew, lane and top
     - 14.3, 16.9 ps
     - 6.7, 35.8 ps
   * - lane clock pins
     - 258.3 to 271.0 ps, within 12.7
     - 244.4 to 253.6 ps, within 9.2
   * - deepest lane flop below its pin
     - 197.4 ps
     - 200.3 ps
   * - macro leads, SS and FF
     - 22.8 to 25.2, 16.4 to 19.5 ps
     - 22.6 to 26.2, 16.3 to 22.1 ps
   * - top sinks from the lanes' mean
     - 3.5 ps ahead
     - 4.8 ps ahead
   * - flat insertion, flat skew
     - 416.1 to 468.4 ps, 52.3 ps
     - 402.6 to 465.7 ps, 63.1 ps
   * - static drop, lane and top
     - 0.38%, 0.75%
     - 0.45%, 0.85%
   * - lane power: macros (the views' figure)
     - 34.59 mW
     - 33.53 mW
   * - lane power: clock network
     - 1.21 mW
     - 1.18 mW
   * - lane power: sequential cells
     - 1.55 mW
     - 1.55 mW
   * - lane power: combinational cells
     - 3.01 mW
     - 2.71 mW
   * - lane and top power
     - 40.36, 332.85 mW
     - 38.95, 321.57 mW
   * - cells after synthesis, lane and top
     - 16,692, 20,919
     - 16,500, 20,919
   * - placed and repaired cells, lane and top
     - 21,229, 29,453
     - 20,978, 29,772
   * - standard-cell area, lane and top
     - 3,164, 5,328 um2
     - 3,151, 5,352 um2
   * - hold cells, lane and top
     - 5.04%, 3.69%
     - 4.98%, 4.16%
   * - SLVT cells, lane and top
     - 1.43%, 0.05%
     - 0.71%, 0.04%
   * - spares, lane and top
     - 1.63% (farthest 13.2 um), 2.71% (36.2 um)
     - 2.04% (16.7 um), 2.86% (37.4 um)
   * - utilisation, lane and top
     - 69.5%, 74.1%
     - 69.3%, 74.2%
   * - wire length, lane and top
     - 204,186, 369,309 um
     - 188,703, 376,647 um
   * - gcell edges over capacity after global routing, lane and top
     - 71, 166
     - 51, 141
   * - global-route congestion markers within 15 um of a table's pins
     - 25
     - 0
   * - violations after detailed routing
     - 0, 0
     - 0, 0

Losses
------

- Lane setup +47.4 ps against +55.6 ps. The worst path is ``out_ready`` into the reporter's entry gates, a port path whose inside budget is 500 ps: history bank 3 now reaches 3 um over the core's north end, where the reporter and the port registers sit. At 3.0's pair distance it fell to +21.8 ps (run r28).
- Flat setup +47.97 ps against +53.70 ps: the page input into the dispatcher's ready registers, the same path as 3.0's, with the top's set trees built differently.
- Flat hold +6.22 ps against +7.52 ps, at a class-map register's scan input in lane 2; the lane's hold is repaired to the same 2 ps margin on extracted wires as 3.0's.
- Top port skew 35.8 ps against 16.9 ps and flat skew 63.1 ps against 52.3 ps. The top's set trees are built with leaf clusters at most 60 um across (run r28), which gives them more leaves of unlike depth. Both stay inside their limits (58.8 and 100 ps) and the flat skew inside the Clock section's plan of 80 ps.
- Lane depth 200.3 ps against 197.4 ps, with the same tree settings; the first trial lane read 180.6 ps, so the figure moves with the floorplan by about 20 ps.
- Lane drop 0.45% against 0.38%, worst on VSS at a cell in the DFA core, at (40.6, 78.3) um, and on VDD at the macro feed's first buffer beside it. The first trial lane, with bank pair 3 on the table's width, read 0.36%.
- Top drop 0.85% against 0.75%, worst on VDD at a buffer of spine set 2's tree beside feedthrough station 1's region, at (347.4, 167.1) um. The set trees with leaves at most 60 um across have more buffers in the spine, where the top's own current is densest. The limit is 2.0%.
- Top wire +2.0% and top cells +1.1%, from the top's repairs on the new trees.
- Power falls by 1.41 mW in the lane and 11.28 mW at the top. The macros take 1.06 mW less, because the views clock one table for a copy step where 3.0 clocked two, and charge one table's leakage; the combinational cells take 0.30 mW less without the table choice at issue. This rests on the views, which price a 256-bit read as a 128-bit one, and is not claimed as a saving.

Gains that follow from the plan: the next-state loop keeps 71 ps more, the lane pins lie within 9.2 ps, the lane's global route has fewer overflowing edges and none in front of the wall, and the lane's spare share rises to 2.04%.
