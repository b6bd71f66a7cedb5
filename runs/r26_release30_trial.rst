r26: trial layouts of release 3.0
=================================

Release 3.0 lays out release 2.1's netlists on a 95.04 x 125.28 um lane and a 457.49 x 297.54 um die at 850 MHz (Specification, Release 3.0). The trial built the derivative levels in ``build/rgx_lane_compact`` and ``build/rgx_top_compact`` beside release 2.1's, one change at a time. A lane took 3 to 5 minutes from the floorplan to its views and a top about 8. The first lane floorplan was placed while the plan was being written, to see that the three-tier arrangement placed at all; the plan was committed before any layout result.

Lane floorplan and routing
--------------------------

The first lane placed at +78.7 ps at SS (850 MHz), 67.0% of the outline, and its floorplan check passed, the bank pairs and tables included. Detailed routing left two M4 spacing faults where bank 3 abutted its table, at the joint beside the pin edges:

::

   violation type: Metal Spacing
       srcs: net:_04307_ inst:g_table\[0\].u_table.u_macro
       bbox = (56.7440, 84.0000) - (56.7680, 84.0480) on Layer M4

Bank 3 now stands a halo (1.08 um) above its table, which leaves 6.6 um above it to the north edge, and every later lane routed with 0 violations.

The derivative lane ends global routing with more residual overflow than 2.1's, as expected at its density. Detailed routing cleared both.

.. list-table::
   :header-rows: 1

   * - global route, last lane
     - 2.1 lane
     - 3.0 lane
   * - resource used, M1 to M6
     - 25.8%
     - 38.2%
   * - gcell edges over capacity after the last iteration
     - 32
     - 71
   * - die above 100% of what detailed routing can fill
     - 1.0%
     - 2.9%
   * - tightest area
     - 109%, (34.2, 80.9) um
     - 109%, (53.6, 86.6) um, over history bank 3
   * - estimated wire length
     - 234,036 um
     - 252,408 um
   * - violations after detailed routing
     - 0
     - 0

Lane clock depth
----------------

The Clock section holds the deepest lane flop to 220 ps below the lane's clock pin at SS. 2.1 missed it by 1.8 ps, and the first derivative lane read 232.7 ps on its routed wires (202.9 to 232.7 ps, mean 220.7, against 2.1's 196.5 to 222.0, mean 212.5). The tree builder had made a six-level tree where 2.1's had five. The deepest flops sat behind the design's own clock gates: an ``ICGx1`` on a leaf driving 14 loads took 30 ps and drove a ``BUFx10`` of the tree with 32 flops behind it.

These were tried on the same placement, one change each, and read at the tree stage (late arrival of the deepest flop at SS, with the constraints' driving cell on the clock port):

.. list-table::
   :header-rows: 1

   * - tree stage
     - deepest flop (ps)
   * - as built
     - 253.1
   * - the 1 GHz constraints
     - 240.2
   * - clusters of 30
     - 270.4
   * - clusters of at most 60 um
     - 249.3
   * - slew aim 40 ps
     - 248.0
   * - skew limit 25 ps
     - 253.1 (the same tree)
   * - root and tree cells up to ``BUFx24``
     - 255.6
   * - ``BUFx24`` at the clock pin
     - 259.0
   * - the design's gates sized by fanout (``ICGx2`` to 8 loads, ``ICGx4`` to 16, ``ICGx6p67DC`` above)
     - 243.4, spread 25.0 (39.7 before)
   * - the same, with clusters of 24
     - 238.6

The gate sizing went to the cause and the cluster size of 24 followed from the gates' 32-flop clusters. On the routed lane they gave 223.5 and then 220.6 ps. Two further changes made it worse and were dropped: an aim stage after routing that sized up the driver of every flop past 216 ps (223.5 to 227.5 ps after its second round, since the larger inputs loaded the tree above them), and ``BUFx16f`` at the clock pin and the root (226.7 ps).

Release 2.1's buffer at the lane's clock pin adds about 18 ps inside the lane to save about 14 ps at the lane pins. The derivative's smaller die leaves the lane pins the room that the lane's depth lacks, so the derivative lane hangs its roots from its pin again. Flat timing then put the deepest flop 193.7 ps below its pin, but the trial top failed the Clock section's table in three places:

::

   FAIL  SS lane pins spread: 18.0 ps, Clock section's table most 15
   FAIL  SS sram least advance: 18.3 ps, Clock section's table least 20
   FAIL  FF sram least advance: 10.6 ps, Clock section's table least 12

Top clock trunk
---------------

The lane pins of columns 2 and 3 arrived 12 to 18 ps after those of columns 0 and 1. The trunk's east split stands at the middle of columns 2 and 3, which on this die is the feedthrough channel's centre, inside feedthrough station 1's region in the spine. The legaliser keeps other cells out of a region, so it moved the split 18.7 um off the spine and the column 3 tap 50 um west, to the region's edges:

::

   SS clock_trunk_1 at (350.2, 130.1): 190.8 ps
   SS clock_trunk_1_1_lanes at (354.9, 129.6): 228.2 ps

Trunk cells that stand in a region now join its group. The split and taps still stand at the region's edges, since the spine inside it is full, but the column 3 tap moved from 50 um to 7 um from its column, and the lane pins came within 12.7 ps. Keeping the sites free with hard keep-outs from the floorplan on was tried and dropped: the keep-outs covered tap cells (DPL-0033), and with the tap columns cut out of them the split still went to the region's edge.

The slower edges at the far columns' pins had taken lanes 6 and 7's macro leads out of the window. With the taps in place the leads fell by up to 0.7 ps from the lane's own figures to flat timing, so the derivative lane aims 2 ps inside the window (22 to 28 ps at SS, 14 ps at FF).

Spares
------

The first derivative lane had 23 spare groups, 1.44% of its logic cells, under the 1.5% that the spare report asks. The groups cover the logic within a reach, and the denser lane needs fewer groups to do it. A reach of 13.5 um gives 26 groups.

Results of the last trial
-------------------------

The own checks on the last trial layouts (``make checks-compact``): flat timing passes at 850 MHz (+53.70 ps setup at SS, +7.52 ps hold at FF), the clock report passes every row of the Clock section's table, the hold shares are 5.04% and 3.69%, the SLVT shares 1.43% and 0.05%, the spare report passes at both levels with the revision reading 0x04, and the scan shift passes through all 23 chains (1,816 cycles a load).

.. list-table:: Flat clock at SS, last trial against the Clock section's table
   :header-rows: 1

   * - figure
     - measured
     - table
   * - lane clock pins
     - 258.3 to 271.0 ps, spread 12.7 ps
     - at most 280, within 15
   * - deepest lane flop below its pin
     - 197.4 ps
     - at most 220
   * - macro leads, SS and FF
     - 22.8 to 25.2 ps, 16.4 to 19.5 ps
     - 20 to 30 at SS, at least 12 at FF

Bank and table reads on the routed derivative lane at 850 MHz and SS, against release 2.1's lane timed at 850 MHz:

.. list-table::
   :header-rows: 1

   * - path, worst setup at SS
     - 2.1 lane
     - 3.0 lane
   * - history bank reads, banks 0 to 2
     - 298.8 to 306.9 ps
     - 208.7 to 227.9 ps
   * - history bank 3 read
     - 286.4 ps
     - 203.9 ps
   * - state bank reads
     - 406.3 to 434.2 ps
     - 390.1 to 417.4 ps
   * - table reads (DFA loop)
     - 425.6 to 435.0 ps
     - 318.2 to 340.9 ps

The history reads lose about 80 ps in the denser lane, bank 3's the most, and keep over 200 ps. The lane's worst path is still a port path (``out_ready`` into ``u_replay.credit``), whose 500 ps inside the lane do not grow with the period.

The lane's power in a sign-off run on the trial lane without the clock pin buffer, before the spare change, was 40.34 mW at 850 MHz against the goal of 40.8 mW (2.1: 40.03 mW). By group, the clock network took 0.15 mW more than 2.1's and the other cells 0.15 mW more, and the macros the same.

Release 2.1's layouts were built again with the scripts that both outlines use, and both DEFs came out byte for byte those of run r25.
