r30: lane repair, new layouts of all three builds
=================================================

Two defects of the lane, in the RTL that every build shares, are mended here (Design review, R96 and R97), and every lane and top is laid out again: 2.1 at 1 GHz and signed off at both grades, 3.0 and 4.0 at 850 MHz.

RTL and tests
-------------

A copy at offset 1 to 7 cut each replay window to the distance from its source, and that distance then doubled up to 8. Each window now holds 8 positions or the rest of the copy, and window position j takes the source position j modulo the offset, from the offset's positions just before the window. The source moves with the window at every offset. ``bench-copy-windows`` times pages of copies of 16, 64 and 120 in sync at offsets 1, 2 and 4 against the same pages at offset 30, with every record judged:

.. list-table::
   :header-rows: 1

   * - page
     - offset 30
     - offset 1, before
     - offsets 2 and 4, before
     - offsets 1, 2 and 4, after
   * - 253 copies of 16
     - 1,565 cycles
     - 2,071
     - 1,818
     - 1,565
   * - 63 copies of 64
     - 803
     - 929
     - 866 to 867
     - 803
   * - 33 copies of 120
     - 674
     - 740
     - 707 to 708
     - 674

The parser read one compressed byte a cycle, and a page's start and end took issue cycles of their own, so a page of 4,096 incompressible literals cost 4,116 cycles. The parser now takes up to two literals a cycle into entries of two, and a length extension's run of 255s in the rest of its half in one cycle. The page's tag travels with its first entry and its page-end or error record with its last literal where the parser can decide it there. The DFA engine addresses row 0 while a page's first step stands in the select stage, the aligner keeps its newest words valid across a first step, and the reporter writes a last step's match record and the page-end record in one cycle. ``bench-incompressible`` feeds eight pages of 4,096 random literals to each lane of the top:

::

   before: FIGURE lane 0 cycles_per_page 4116.0 over 5 pages, longest 4116
           FIGURE block bytes_per_cycle 7.961
   after:  FIGURE lane 0 cycles_per_page 4096.0 over 5 pages, longest 4096
           FIGURE block bytes_per_cycle 8.000

The queue still holds 4 literals when the next page's first entry arrives. The broken copies fail as they should: windows cut to the offset (``bench-copy-windows-bad``) cost 2,830 cycles for the first page, and a parser that never takes two literals (``bench-incompressible-bad``) 4,100 cycles a page. Every locked bench, directed test and broken copy passes as before. The top's workload reads 9.804 GB/s (9.801 before), and the literal latency stays 6 cycles. At the lane's pins the first step read now comes 7 cycles after a table word (8 before).

Synthesis gives 16,753 cells for the lane (16,692 before, +1.0% of cell area) and 16,808 for 4.0's lane (16,429, +1.8%).

Trial layouts
-------------

The first build of 3e381f0 laid out all six levels. Its findings:

- The lanes met timing with less margin than before: +1.6 ps at 1 GHz for 2.1's lane (+40.8 in run r25), +22.1 ps for 3.0's and +17.5 ps for 4.0's. The worst path runs from ``out_ready``, through the reporter's record return, to the replay unit's record credit, which a page's last step now needs two of.
- CI on f3dc7bb failed two floorplan checks on the placed lanes. 2.1's ``in_valid`` reached no register within two cells, and its nearest lay 21.1 um from its pin (limit 20). In 4.0's lane the copy datapath's centre stood 0.1 um east of the state banks' edge.
- 4.0's top closed at +16.8 ps after the aim, with station 2's feedthrough output as its worst path. The ECO stage took two hold cells off other paths within its 20 ps guard, padded hold and rerouted 199 nets, and the router then led that output's net 264 um round (-187.4 ps). The stage failed on it.
- 2.1's top left 21 routing violations at the feedthrough's crossing of the spine (x = 371 to 382 um, y = 147 to 148 um), and extraction refused the layout.
- 3.0's top passed its ECO stage at +39.4 ps, but its trial sign-off failed the clock edge at TT on two flops of lane 0's drop (90.6 ps, limit 60).

The second and third builds traced these to three causes:

- ``in_valid`` reaches its buffer's slot, fill and pointer registers through three cells, more than 100 of them, and the timing repair put a fourth cell before ``in_ready``'s register. With three cells and a limit of 200 registers, ``in_valid``'s nearest register still lay 23.0 um off and the copy datapath's centre moved to 35.7 um (columns at 8.4 and 34.3 um). 2.1's lane now holds port registers found through four cells, up to 200 a port: 7.8 and 32.5 um on the placed lane.
- 4.0's lane gives the copy datapath 0.55 of the width between the macros (0.5 before). Its centre lies at 30.1 um between 8.4 and 32.6, and the DFA core's at 41.1 um between 40.9 and 61.8.
- Station 2's flops filled the rows up to the north die edge in front of the feedthrough pins, where global routing left 521 tracks of overflow on 4.0's top (3.0: 75) and 218 on 2.1's. On the second 4.0 top the router again led station 2's outputs round (from ``q[219]``'s output to its inverter at the north pins, 264 um down the die on M3 and back on M7, where a direct route is about 40 um): -52.6 ps after routing, with -9.3 ps of hold at FF after the aim. The ECO stage buffered those nets to +43.4 ps, but the trial sign-off then failed on their edges (0.67 ns, limit 0.32) and by 0.7 fs of hold. On 2.1's top the same outputs reached -214.8 ps after routing and -88.5 ps after the ECO stage. A second ECO pass with the extracted wires and a second and third call of the detailed router were tried and did not help (-88.7 ps), and neither is kept.

The outer stations of 2.1's and 4.0's tops now stand 5 um from the die edge. This took the overflow off the edge rows (0 tracks there on both tops), and 4.0's top routes at +137.1 ps. On 2.1's top the congestion moved to the spine's south edge at the feedthrough channel (334 tracks, and the router left 65 violations there), so station 1 stands 3 um from the spine's edges. With 5 um the layout closed as well, at +1.6 ps of hold at FF against +6.6 ps. 3.0's top builds its set trees with leaf clusters of at most 60 um, as 4.0's has since run r28.

.. list-table:: Flow figures of the final layouts, SS setup and FF hold on extracted wires
   :header-rows: 1

   * - level
     - after the ECO stage
     - hold
     - cells
     - utilisation
   * - 2.1 lane, 1 GHz
     - +9.9 ps
     - +7.8 ps
     - 23,588
     - 57.1%
   * - 2.1 top, 1 GHz
     - +20.6 ps
     - +6.6 ps
     - 29,759
     - 75.6%
   * - 3.0 lane
     - +22.1 ps
     - +6.6 ps
     - 22,638
     - 70.4%
   * - 3.0 top
     - +37.1 ps
     - +8.0 ps
     - 29,109
     - 73.9%
   * - 4.0 lane
     - +21.3 ps
     - +7.5 ps
     - 21,922
     - 69.8%
   * - 4.0 top
     - +136.9 ps
     - +7.5 ps
     - 28,595
     - 73.8%

Trial sign-off
--------------

Each configuration ran once with ``--record`` on the final layouts of c000776, the lanes before their tops, at most two tops at a time, in the build that made them:

::

   SIGNOFF PASS rgx_lane_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_lane_table256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_lane_ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rgx_top_table256: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rgx_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rgx_top_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rgx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record, so these runs leave it, and the one clean ``make signoff`` that the design still needs, to a later run. Between the trial builds some scripts changed in parts that a finished level does not use: the stations' gaps, which only 2.1's and 4.0's tops set, the leaf cluster setting that 4.0's top already had, and the further detailed route calls and the second ECO pass, which no final level reached and which were dropped again. Those levels' stages were held back with ``make -o`` rather than built again. A clean build of the committed scripts should give the same DEFs, and the clean run is to show it.

.. list-table:: Sign-off figures of the trial layouts against the layouts of runs r25, r27 and r29
   :header-rows: 1

   * - figure
     - 2.1 lane, 1 GHz
     - 2.1 top, 1 GHz
     - 3.0 lane
     - 3.0 top
     - 4.0 lane
     - 4.0 top
   * - setup (ps)
     - +15.8 (+40.8)
     - +20.0 (+25.1)
     - +32.2 (+55.6)
     - +41.4 (+61.1)
     - +22.1 (+47.4)
     - +184.4 (+59.2)
   * - hold (ps)
     - +7.5 (+7.2)
     - +6.2 (+2.8)
     - +6.0 (+4.7)
     - +7.7 (+7.1)
     - +7.3 (+5.9)
     - +7.2 (+7.3)
   * - workload power (mW)
     - 43.52 (42.79)
     - 360.10 (354.18)
     - 40.79 (40.36)
     - 336.50 (332.85)
     - 39.24 (38.95)
     - 323.81 (321.57)
   * - static drop
     - 0.43% (0.76%)
     - 0.71% (0.70%)
     - 0.38% (0.38%)
     - 0.93% (0.75%)
     - 0.49% (0.45%)
     - 0.85% (0.85%)
   * - port skew (ps)
     - 27.2 (13.8)
     - 9.7 (41.4)
     - 13.0 (14.3)
     - 18.8 (16.9)
     - 5.0 (6.7)
     - 12.7 (35.8)

The lanes lost setup on the path from ``out_ready`` to the replay unit's credit, which a page's last step now needs two of, and their power grew by 0.3 to 0.7 mW with the parser's second literal and the wider select stage. 3.0's lane and top keep 0.02% and 0.15% of their power goals. 4.0's top gained setup because its station 2 outputs no longer reach round the north edge.

Own checks
----------

The own checks ran after the sign-off target's order on the same build (``make checks``, ``checks-850``, ``checks-compact``, ``checks-compact-clock-bad``, ``checks-table256`` and ``loop-reports``). All passed but the 3.0 spare report:

::

   checks-compact: spare report: FAIL distance: hold6223 is 40.42 um from group 13, at most 40 um wanted

That hold cell stands at the south die edge on station 0's ``ft_in`` paths (x = 333.96 um, y = 1.22 um), and the nearest group at (374.31, 3.64). It is listed as a miss and is not mended here.

.. list-table:: Own checks of the trial layouts
   :header-rows: 1

   * - figure
     - 2.1, 1 GHz
     - 3.0
     - 4.0
   * - flat setup and hold (ps)
     - +13.06, +6.81 (850 MHz: +189.56)
     - +22.12, +6.63
     - +68.80, +7.49
   * - lane clock pins (ps)
     - 240.4 to 246.4
     - 253.8 to 262.4
     - 252.7 to 264.6
   * - deepest lane flop below its pin (ps)
     - 265.5
     - 205.6
     - 203.3
   * - macro leads, SS and FF (ps)
     - 14.1 to 29.7, 6.6 to 17.1
     - 20.6 to 28.5, 18.3 to 24.0
     - 23.6 to 28.0, 16.0 to 24.0
   * - flat insertion and skew (ps)
     - 448.9 to 523.2, 74.4
     - 415.4 to 468.0, 52.6
     - 405.3 to 467.9, 62.6
   * - hold cells, lane and top
     - 5.52%, 4.61%
     - 4.47%, 4.07%
     - 4.69%, 3.65%
   * - spares, lane and top
     - 1.64% (19.1 um), 2.86% (38.6 um)
     - 1.71% (14.0 um), 2.80% (40.4 um)
     - 1.83% (14.0 um), 2.79% (36.8 um)
   * - scan load (shift cycles)
     - 1,827
     - 1,827
     - 1,848

2.1's clock report does not hold the Clock section's table as limits, and its lane tree misses it: the deepest flop lies 265.5 ps below the pin (220), the flops spread over 45.1 ps (40) and the macro leads fall to 14.1 ps at SS (20) and 6.6 ps at FF (12). The earlier 2.1 lane missed only the depth, by 1.8 ps. This was read after the trial and its cause is not traced. 3.0's and 4.0's reports, which hold the table, pass, and ``checks-compact-clock-bad`` fails as it should.

What was not done
-----------------

- The one clean ``make signoff`` of all eight configurations on the repaired RTL, with the record compared, was not run.
- The 3.0 top's spare reach and 2.1's lane tree were not mended.
- No test was written for the surviving mutants (lane 23, 24 and control 91 and 100; top control 99 at 2.1's 1 GHz draw and 105).
