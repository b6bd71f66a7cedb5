r27: sign-off of release 3.0
============================

Trial sign-off
--------------

The derivative's two configurations ran with ``--record`` on the last trial layouts (run r26, scripts of 65654d1), the lane first and the top after it. Both gave SIGNOFF PASS with their goals among the checks (record written, not compared):

::

   SIGNOFF PASS rgx_lane_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's power is 40.36 mW against its goal of 40.8 mW and the top's 332.85 mW against 337 mW. Release 2.1's lane and top were built again with the final scripts that both outlines use, and both DEFs are byte for byte those of run r25, so 2.1's record rows stand.

Clean run
---------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5`` on a clean checkout of 0a525cf, with an empty build folder and an empty home folder, ran from 20:54:41 to 22:21:01 UTC and exited 0. It built both outlines side by side (about five minutes) and ran the six configurations three at a time.

::

   SIGNOFF PASS rgx_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four DEFs are byte for byte those of the trial build (2.1's also those of run r25), so every record row was met. The own checks then passed on 2.1 at 1 GHz, flat timing passed on 2.1 at 850 MHz, and the own checks passed on the derivative at 850 MHz with the Clock section's table as limits (``checks-compact``). The broken copy of the derivative's clock runs, 30 ps added to lane 3's flops, failed the table's lane depth as it should (227.2 ps). ``make handoff`` then wrote every view of both outlines.

CI (``make test``) ran alone in a clean clone of 2815617 with an empty home folder: 42 steps, 0 failed, 16 min 59 s. It builds both outlines' levels through placement side by side and runs early sign-off on all six configurations.

The top's sign-off DRC ran on the command's default draw of windows, as in 2.1; windows outside the draw were not checked.

Derivative against 2.1
----------------------

The derivative's figures from its sign-off and own checks at 850 MHz, beside release 2.1's at 850 MHz (run r25). Power is the workload run at the typical corner. Clock figures are flat at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, 850 MHz
     - 3.0
   * - outline, lane and die
     - 14,781 um2; 163,400 um2, 1.48 to 1
     - 11,907 um2; 136,120 um2, 1.54 to 1
   * - setup at SS, lane, top, flat
     - +40.8, +201.6, +196.55 ps
     - +55.6, +61.1, +53.70 ps
   * - hold at FF, lane, top, flat
     - +7.2, +2.8, +3.14 ps
     - +4.7, +7.1, +7.52 ps
   * - port skew, lane and top
     - 13.8, 41.4 ps
     - 14.3, 16.9 ps
   * - lane clock pins
     - 244.3 to 249.8 ps, within 5.5
     - 258.3 to 271.0 ps, within 12.7
   * - deepest lane flop below its pin
     - 221.8 ps (table: 220)
     - 197.4 ps
   * - macro leads, SS and FF
     - 20.2 to 24.1, 14.3 to 17.7 ps
     - 22.8 to 25.2, 16.4 to 19.5 ps
   * - top sinks from the lanes' mean
     - 3.9 ps ahead
     - 3.5 ps ahead
   * - flat insertion, flat skew
     - 430.3 to 492.9 ps, 62.7 ps
     - 416.1 to 468.4 ps, 52.3 ps
   * - static drop, lane and top
     - 0.65%, 0.66%
     - 0.38%, 0.75%
   * - lane power: macros (clock, data, leakage and the limits' figure)
     - 34.59 mW
     - 34.59 mW
   * - lane power: clock network
     - 0.99 mW
     - 1.21 mW
   * - lane power: sequential cells
     - 1.56 mW
     - 1.55 mW
   * - lane power: combinational cells
     - 2.90 mW
     - 3.01 mW
   * - lane and top power
     - 40.03, 330.33 mW
     - 40.36, 332.85 mW
   * - cells after synthesis, lane and top
     - 16,692, 20,919
     - the same netlists
   * - placed cells, lane and top
     - 21,782, 29,318
     - 21,229, 29,453
   * - standard-cell area, lane and top
     - 3,181, 5,296 um2
     - 3,164, 5,328 um2
   * - hold cells, lane and top
     - 5.18%, 4.17%
     - 5.04%, 3.69%
   * - SLVT cells, lane and top
     - 5.46%, 0.05%
     - 1.43%, 0.05%
   * - spares, lane and top
     - 1.78% (farthest 17.1 um), 3.01% (37.4 um)
     - 1.63% (13.2 um), 2.71% (36.2 um)
   * - utilisation, lane and top
     - 56.2%, 75.9%
     - 69.5%, 74.1%
   * - wire length, lane and top
     - 186,214, 402,068 um
     - 204,186, 369,309 um
   * - gcell edges over capacity after global routing, lane and top
     - 32, 102
     - 71, 166
   * - violations after detailed routing
     - 0, 0
     - 0, 0

Losses
------

- Lane clock pins within 12.7 ps (2.1: 5.5). The derivative lane has no buffer at its clock pin (15.5 fF in the SS view against 3.3), and the trunk's east split and the taps of columns 2 and 3 stand at the edges of feedthrough station 1's region, 7 to 18 um from their aims (run r26). The latest pin keeps 9 ps of the 280 ps.
- Lane power +0.33 mW (0.8%). The clock network takes 0.22 mW more: the design's clock gates are sized by fanout (``ICGx2`` to ``ICGx6p67DC`` where 2.1 has ``ICGx1``) and the tree's leaf clusters are smaller. The combinational cells take 0.11 mW more, with 9.7% more wire. The macros are the same.
- Lane wire length +9.7%: bank 3's reads run about 64 um further than the other banks' (run r26), the tree has more leaves, and the denser placement detours more.
- Lane hold +4.7 ps against +7.2 ps at FF. Both are repaired to the same 2 ps margin on extracted wires. The flat hold is +7.52 ps (2.1: +3.14).
- Top setup +61.1 ps against +201.6 ps. Release 2.1's top was repaired against 1 GHz and keeps most of the 176.5 ps that 850 MHz adds. The derivative is repaired against 850 MHz, and its worst path, a page input into the dispatcher's ready registers with its input delay of 530 ps, keeps +61.1 ps at the top and +53.70 ps in flat timing.
- Static drop at the top 0.75% against 0.66%: 77 bumps a rail in place of 96 for about the same current. The lane's drop is lower, 0.38%: its current reaches every cell over shorter straps.
- Global routing ends with more gcell edges over capacity at both levels, which detailed routing cleared.
- The lane's utilisation is 69.5% against 56.2%, by design.

The SLVT share falls from 5.46% to 1.43% in the lane, because the derivative is repaired against 850 MHz, and the spare share of the lane falls to 1.63%, within 1.5 to 3%.
