r16: sign-off of release 1.1 from a clean checkout
==================================================

``make signoff`` ran on a clean checkout of commit 6474023 with an empty build folder, at eight layout threads and eight sign-off jobs. It rebuilt the lane and the 1.0 top from the RTL, ran the sign-off command on both, then built the release 1.1 ECO on the routed 1.0 top and ran the command on it. The lane and the 1.0 top came out as in run r13, figure for figure.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rgx_top_eco1 (not signed off): 29 passed; failed: design, record; not applicable: antenna, rebuilt, faults

Both failures lie outside the layout. The 1.1 bench had gained a thirteenth run, ``crossings``, after run r15, and the command allows 12. Its pages now run at the start of ``errlanes``, whose start-up counts its reset lengths from its own call so that it can start up twice (commit 0f95803). In a scratch copy of the RTL with the entry-4 second-write mutant of the match reporter, ``errlanes`` still fails at the first misplaced record. The record had no rows for the new configuration, and a run of the figure-giving groups with ``--record`` on the layout of run r15, whose figures this run repeats to the digit, wrote them (commit e141c0e). ``make`` stopped at the failed sign-off, so the own checks had not run.

The checkout was then brought to commit b5bd841 in the same build folder. The ECO stage's inputs were unchanged, so its database stood, and the sign-off command ran again on the 1.1 top, beside the own checks of both top layouts.

.. code-block:: text

   SIGNOFF PASS rgx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        7 of 7 items passed   (cells added 98, removed 32, resized 0, moved 0, nets rerouted 377)
   PASS  mutants      2 of 2 items passed   (survivors 25, 27 and 105, in lane RTL)
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   flat timing: PASS, 0 failures            (both top layouts)
   clock report: PASS, 0 failures           (both top layouts)
   hold share 3.88% (1.0 top), 3.87% (1.1 top), limit under 10%: PASS
   slvt share 0.03% (both tops), limit at most 28%: PASS
   scan shift rgx_top: 23 chains, 1800 shift cycles a load, PASS   (both top layouts)

The mutant of lane 6's match reporter that survived in run r15 is caught now. ``make handoff`` then wrote every view of the lane, the 1.0 top and the 1.1 top from this build folder in half a minute, and ``make test`` passed in a clean clone of commit b5bd841 with an empty home folder (22 steps, 0 failed, 18.5 min, beside this run).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - rgx_top (1.0)
     - rgx_top_eco1 (1.1)
   * - setup at SS, command
     - +45.8 ps
     - +46.1 ps
   * - hold at FF, command
     - +7.1 ps
     - +7.1 ps
   * - port skew at SS
     - 37.3 ps
     - 37.2 ps
   * - cells after synthesis
     - 20,766
     - 20,808
   * - cell area
     - 5,163.3 um2
     - 5,171.7 um2
   * - wire length
     - 392,673 um
     - 394,452 um
   * - power on the workload, TT
     - 575.93 mW
     - 575.94 mW
   * - static drop, VDD and VSS
     - 1.16% and 1.03%
     - 1.16% and 1.03%
   * - timed endpoints
     - 39,944
     - 39,976

Not run or not checked
----------------------

- The 1.1 top did not pass in one uninterrupted ``make signoff`` from a clean checkout in this run; run r17 did that.
- The command's DRC ran on its default draw of 340 of 1,700 windows on the 1.1 top.
