r15: the release 1.1 functional ECO on the routed 1.0 top
=========================================================

Release 1.1 adds ``ERR_LANES`` and revision 2 of ``ID`` as a functional ECO on the routed 1.0 top (Specification, Release 1.1 ECO). This run built the ECO at commit 1d9c887 on the 1.0 databases of run r13, copied into a build folder of its own, and ran the sign-off command on the result, then the project's own checks on both levels with the 1.1 top. Its first try copied the whole cones and picked the leaf by sink count. The review of the plan (design review R22 to R25) showed why both were wrong before that layout went further, and the second try is the one recorded here.

Changed registers
-----------------

The patched RTL synthesised to 20,808 cells against 1.0's 20,766, with 8 more flops. The comparison of the two netlists looked at 20,138 endpoints. Random patterns separated 10 of them, and the solver took the 1,928 endpoints whose cells differ but whose values agreed, and found 7 more that differ. The rest are equal.

.. code-block:: text

   endpoints        20138
   solver queries   1928
   changed          17
   new registers    8
   cone cells       90
   cone sources     131
   shared nets      89

The first try copied every cell between the 17 registers and the registers, ports and constants behind them, 179 cells. Those cones took in an inverter on ``test_mode`` and the gating of every reset stage, and each copy would have run back to its source across the die (R23). With the 89 nets that equal a 1.0 net taken from the layout, 90 cells are copied.

Layout changes
--------------

.. list-table:: The ECO stage against the routed 1.0 top (flow figures, and the sign-off command's frozen check)
   :header-rows: 1

   * - figure
     - first try
     - this run
   * - cells added
     - 186
     - 98 (90 copied, 8 flops, no repair cell)
   * - cells removed
     - 36
     - 32
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 327
     - 251 by the stage, 377 by the sign-off command's count
   * - clock leaf of the new flops
     - spine set leaf 0, 48 sinks, slowest 43.0 ps
     - west set leaf 5, 54 sinks, slowest 36.6 ps
   * - routing and antenna violations
     - 0 and 0
     - 0 and 0

The stage destroys and reroutes the wires of each net whose pins changed, and the router then also moved wires of neighbouring nets, which the command's count includes. The frozen check passed with 32 removed cells and the 8 new flops as its only exceptions. The new flops sit on leaf 5 at 468.8 ps at SS and 295.1 ps at FF, inside the leaf's other sinks (466.7 to 470.6 ps and 292.8 to 296.9 ps), and the leaf's slowest sink slew rose from 36.6 to 40.5 ps. The flops went into the ``scan_in[20]`` chain ahead of ``u_regs.errors[5]``, which grew from 1,538 to 1,546 flops.

Paths through the new logic
---------------------------

From the flow's reports on extracted wires, before (1.0, the 9 changed registers that existed) and after (all 17).

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - setup at SS, worst into the changed registers
     - +509.0 ps, ``u_reset_stage3.held`` to ``response_rdata[5]``
     - +437.6 ps, ``u_reset_stage3.held`` to ``response_rdata[3]``
   * - setup at SS, worst into ``ERR_LANES``
     - ``-``
     - +520.4 ps, to ``err_lanes[5]``
   * - hold at FF, worst into the changed registers
     - +27.0 ps, ``response_rdata[2]`` to itself
     - +27.6 ps, ``response_rdata[4]`` to itself
   * - hold at FF, worst into ``ERR_LANES``
     - ``-``
     - +50.1 ps, from ``u_return_path.g_lane[6].g_stage[0].held[0]``

No path needed repair, so no hold cell was added. The whole design's worst slack is unchanged by the ECO: +61.4 ps setup at SS and +7.5 ps hold at FF in the flow's report, and +30.8 ps setup and +7.5 ps hold in flat timing across both levels.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rgx_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL rgx_top_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   flat timing: PASS, 0 failures
   SS clk: 38179 sinks, insertion 418.9 to 505.9 ps, skew 87.0 ps, 64.1 ps over registers alone
   scan shift rgx_top: 23 chains, 1800 shift cycles a load, PASS
   checks passed

Every check passed but the record, which had no row yet for the new configuration. The command's own figures are +46.1 ps of setup at SS against 1.0's +45.8 ps, +7.1 ps of hold at FF as in 1.0, 575.94 mW against 575.93 mW, and 394,450 um of wire against 392,673 um. The record rows were then written by a run of the figure-giving groups with ``--record`` on the same layout.

The clock report counts 38,179 ``clk`` sinks against 1.0's 38,171, so the eight new flops are among the top's sinks, and its figures did not move. The top's hold-cell share goes from 3.88% to 3.87%, since the cell area grew and no hold cell was added, and its SLVT share stays 0.03%.

The mutation check drew mutants 3 (in the new ``ERR_LANES`` logic) and 101 and 104 (in the response registers), and the bench caught all three. It left four survivors, all in lane RTL: 25, 27 and 105 as in the 1.0 runs (run r14), and 6, a new draw in the match reporter of lane 6 (``second_index[1]`` inverted in entry 4's second write). Mutant 6 turns out to be visible at the ports when a replay window crosses a group boundary with accepting positions on both sides while the record FIFO is busy, and the next record belongs to a later group. Only three of the 1.0 runs ever write two records in one cycle, and in lane 6 they reached entry 4 once, in a case that a later merge repaired. The 1.1 bench therefore gained crossing pages, which write two records in one cycle at every FIFO entry of every lane, first as a run of their own and then, since the design check allows at most 12 runs, at the start of the ``errlanes`` run (run r16). In scratch copies of the RTL it caught the mutant and all 192 like it (every lane, entry and compare bit), against 168 of 192 for the older runs.

Not run or not checked
----------------------

- The top's DRC ran on the command's default draw of 340 of 1,700 windows; no second draw was run on this layout.
- The ``make signoff`` run from a clean checkout is run r16, and this run's figures are for the record.
