r33: metal edge spacing over whole layouts, and the tops' M3 at the lanes' edges
===============================================================================

This run measures the kit's M1 to M3 spacing rules over the whole of each routed layout, mends the gaps under 18 nm that it found at 2.1's and 4.0's tops, and signs the eight configurations off again. The RTL, the netlists, the lanes' layouts and the tops' placements are those of run r31 (603756a); only the tops' routing changed. The layouts are those of commit 4c4cd26, built in a working build folder by ``make route-all THREADS=4 ROUTE_THREADS=8``, and signed off there by ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5``, not from a clean checkout.

The check
---------

``scripts/metal_spacing.drc`` classes every edge of merged M1, M2 and M3 by its own length and measures each pair of classes against the kit's table (ASAP7 design rule manual, M1 - M3 Design Rules): S.1 18 nm side to side, which it holds on every pair of edges since no rule allows less; S.2 25 nm tip to side, for an edge of 36 nm or less against a longer one; S.3 27 nm and S.4 and S.5 31 nm tip to tip; S.6 20 nm corner to corner. On M4 and M5 it measures the least gaps across (24 nm) and along (40 nm) the routing direction. It reads the whole layout in KLayout's hierarchical mode, so a lane's markers are counted once in the lane cell. ``scripts/metal_spacing.py`` counts the markers of each rule, and fails on any, on a rule the database lacks and on a marker it cannot read. ``make metal-spacing-bad`` writes one small layout that breaks each M3 rule, S.1 on M1 and M2 and S.1 and S.2 on M4 and M5, among them a wire beside a wire that jogs and a via end 14 nm from a rail pad, and one that holds each pair at exactly its gap; the deck fails the first on all 12 rules and passes the second.

The sign-off command's deck measures the M1 to M3 rules a polygon at a time and leaves out every polygon that has an edge of 36 nm or less anywhere, so a gap beside a wire's end or jog goes unmeasured, and on a large die it reads only a draw of windows.

What it found on run r31's layouts
----------------------------------

.. list-table:: Markers of ``make metal-spacing`` (the tops' counts hold the lane cell's once)
   :header-rows: 1

   * - layout
     - gaps under 18 nm
     - M3.S.2, 21 nm beside a via pad
     - other rules
   * - 2.1 lane, 3.0 lane, 4.0 lane
     - 0
     - 1,189, 1,015, 894
     - 0
   * - 2.1 top
     - 2 (14 nm), at (212.151 to 212.238, 147.977 to 147.991) um
     - 1,945 own and the lane's 1,189
     - 0
   * - 3.0 top
     - 0
     - 1,279 own and the lane's 1,015
     - 0
   * - 4.0 top
     - 1 (14 nm), at (214.344 to 214.362, 130.697 to 130.711) um
     - 1,460 own and the lane's 894
     - 0

The gaps under 18 nm lie above the south lanes' north edges. The lane's M2 rail at its edge carries, under each M5 strap, a stack of vias whose M3 pad (90 x 34 nm) reaches 17 nm past the lane's outline. The lane's abstract stops at the outline, and the top's router kept its 18 nm from the abstract, so the M3 ends of two top vias on the M2 track 45 nm above the edge came 14 nm from the pad. The lane's rails and pads reach past its outline by 9 nm on M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5, on both edges.

The 21 nm gaps lie in every layout, between the 34 nm end of such a pad and a signal wire on the next M3 track. The kit asks 25 nm there, the technology LEF that the router follows 18.

What was tried
--------------

- M2, M3 and M4 closed along the whole of each lane edge (16, 24 and 12 nm past it): 2.1's top routed clean, 4.0's kept 5 shorts on M5, M3 and M7 in front of the lanes' pin edge, where the wires to the pins lacked tracks.
- M3 alone closed along the whole edge (24 nm): 2.1's and 3.0's tops finished routing, and 4.0's detailed routing still had between 13 and 49 violations in its later rounds when it was stopped.
- M3 closed over the pad columns only (the lane's M5 straps at a 5.4 um pitch, VDD 0.3 um and VSS 0.492 um in, 52 nm each side of a strap's centre, 24 nm past the edge): all three tops routed with no violation. This is what the flow keeps (``block_edge_keepout``).
- The M3 pads drawn 38 nm tall and centred after routing, so that their ends are over 36 nm and 18 nm applies: 31 wire ends over 2.1's lane pads came to 24 nm of them (S.2).
- The pads drawn 37 nm tall, grown into the room that wires over and under them leave (25 nm, corners 20 nm): ``make metal-spacing`` passed on all six layouts, and the sign-off command's routing check failed 4.0's lane on the technology LEF's M3 end-of-line keep-out (31 nm ahead of a wire end, 12.5 nm to its sides) at 24 wire ends, the first at (76.138, 101.756) um. The growth was taken out; a version that keeps 31 nm was not run through the routing check.

Result
------

The three tops were routed with M3 closed over the lanes' pad columns (commit 4c4cd26; the commits after it up to e2d937b change no flow file). Their detailed routing ended with no violation, and ``make metal-spacing`` finds no gap under 18 nm on any of the six layouts and nothing on M4 and M5. It still fails all six on M3.S.2: 1,189, 1,015 and 894 markers in the 2.1, 3.0 and 4.0 lanes, and 1,961, 1,359 and 1,422 in the tops' own wiring, all at 21 nm.

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5`` in the working build gave SIGNOFF PASS on rgx_lane, rgx_lane_ghz, rgx_lane_compact and rgx_lane_table256 (29 checks each) and on rgx_top, rgx_top_ghz, rgx_top_compact and rgx_top_table256 (30 each), every record row met. The lanes' figures equal run r31's. The own checks that follow passed: ``checks`` (2.1 at 1 GHz, flat +12.75 ps setup and +6.81 ps hold), ``checks-850`` (+189.25 ps), ``checks-compact`` (+22.12 and +6.63 ps, spare report passing), ``checks-compact-clock-bad`` (failing as it should), ``checks-table256`` (+68.80 and +7.49 ps) and ``loop-reports``; ``make metal-spacing``, the last step, failed as above, so ``make signoff`` exited 2. ``make integration-tables RUN=r33`` wrote the Integration notes' tables again from these layouts, with flat timing and the clock report passing.

.. list-table:: The tops' figures, run r33 (run r31)
   :header-rows: 1

   * - figure
     - 2.1, 850 MHz
     - 2.1, 1 GHz
     - 3.0
     - 4.0
   * - setup (ps)
     - +197.5 (+196.5)
     - +21.0 (+20.0)
     - +43.3 (+43.9)
     - +186.9 (+184.4)
   * - hold (ps)
     - +6.2 (+6.2)
     - +6.2 (+6.2)
     - +6.4 (+6.4)
     - +7.2 (+7.2)
   * - workload power (mW)
     - 335.35 (335.36)
     - 360.09 (360.10)
     - 336.37 (336.37)
     - 323.80 (323.81)
   * - static drop
     - 0.67% (0.67%)
     - 0.71% (0.71%)
     - 0.98% (0.99%)
     - 0.85% (0.85%)
   * - wire (um)
     - 401,200 (401,226)
     - the same
     - 382,104 (381,949)
     - 366,048 (366,139)
   * - lane clock pins at SS (ps)
     - 240.6 to 246.5
     - the same
     - 249.0 to 262.3 (within 13.3; 14.2 at FF)
     - 252.5 to 264.4
   * - 2.1's lane depth below its pin (ps)
     - 265.6 (265.5)
     - the same
     - ``-``
     - ``-``

CI (``.ci/run`` on a clean clone of e2d937b with an empty home folder, beside two tops' sign-off runs): 77 passed, 0 failed, 1,164 s. A CI run on 09cebc5, with the pads grown, failed ``spares-placed`` (the placed 2.1 top's spare share 3.52% of logic cells, at most 3.5%), since the lane's routed views that the top is placed against had changed with the pads; three of its function steps were stopped from outside and are not counted.

Excerpts
--------

The sign-off command's verdicts and one layout's metal edge spacing summary, from the run's log:

::

   SIGNOFF PASS rgx_lane_table256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_table256: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   metal edge spacing rgx_top: build/checks/metal_spacing/rgx_top/markers.lyrdb
     M1.S.1   pass      0 markers (at least 18 nm)
     M1.S.2   pass      0 markers (at least 25 nm)
     M1.S.3   pass      0 markers (at least 27 nm)
     M1.S.4   pass      0 markers (at least 31 nm)
     M1.S.5   pass      0 markers (at least 31 nm)
     M1.S.6   pass      0 markers (at least 20 nm)
     M2.S.1   pass      0 markers (at least 18 nm)
     M2.S.2   pass      0 markers (at least 25 nm)
     M2.S.3   pass      0 markers (at least 27 nm)
     M2.S.4   pass      0 markers (at least 31 nm)
     M2.S.5   pass      0 markers (at least 31 nm)
     M2.S.6   pass      0 markers (at least 20 nm)
     M3.S.1   pass      0 markers (at least 18 nm)
     M3.S.2   FAIL   3150 markers, narrowest 21.0 nm (at least 25 nm)
     M3.S.3   pass      0 markers (at least 27 nm)
     M3.S.4   pass      0 markers (at least 31 nm)
     M3.S.5   pass      0 markers (at least 31 nm)
     M3.S.6   pass      0 markers (at least 20 nm)
     M4.S.1   pass      0 markers (at least 24 nm)
     M4.S.2   pass      0 markers (at least 40 nm)
     M5.S.1   pass      0 markers (at least 24 nm)
     M5.S.2   pass      0 markers (at least 40 nm)
   FAIL metal edge spacing rgx_top
