r17: sign-off of release 1.1 in one uninterrupted clean run
===========================================================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit c3ca9c4 with an empty build folder, from 16:12:10 to 18:20:40 UTC (2 h 8 min), and ended with exit status 0. Nothing was stopped, restarted or changed during the run. It rebuilt the lane and the 1.0 top from the RTL and ran the sign-off command on both, then patched a copy of the RTL and bench, synthesised it, built the release 1.1 ECO on the routed 1.0 top, ran the command on it, and ran the project's own checks on both top layouts. Commit c3ca9c4 differs from the commit of run r16 only in the 1.1 bench (a clear of ``ERR_LANES`` cut by the APB reset, design review R26), its bad-input step and documents, none of them a layout input.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cells            20808        changed 17   new registers 8   cone cells 90   shared nets 89
   functional eco: new flops on clknet_leaf_5_clock_set_west, which had 54 sinks, the slowest at 36.6 ps
   functional eco: 98 cells added, 32 removed, 0 resized, 0 moved, 251 nets rerouted
   PASS  frozen       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (survivors 25, 27 and 105, in lane RTL)
   PASS  drc          3 of 3 items passed   (default draw, 340 of 1,700 windows, 394,937 markers in the 14 stock rules)
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rgx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: PASS, 0 failures            (both top layouts; 1.1: SS setup +30.80 ps, FF hold +7.47 ps)
   clock report: PASS, 0 failures           (both top layouts)
   hold share 3.88% (1.0 top), 3.87% (1.1 top), limit under 10%: PASS
   slvt share 0.03% (both tops), limit at most 28%: PASS
   scan shift rgx_top: 23 chains, 1800 shift cycles a load, PASS   (1.1: scan_in[20] 1,546 flops)
   checks passed

Every figure of the three configurations equals that of run r16 (and, for the lane and the 1.0 top, run r13) to the digit: setup +8.1, +45.8 and +46.1 ps at SS, hold +7.5, +7.1 and +7.1 ps at FF, 20,766 and 20,808 top cells after synthesis, 575.93 and 575.94 mW. The 1.1 top's DEF is byte for byte that of run r16, and its GDS differs from run r16's only in the date stamps of its library and structure records.

The ``errlanes`` run printed the same outcomes of the cut-clear sweep in the command's bench run and in its gate simulations of the synthesised and the routed netlist: ``clears cut by apb_rst_n: 1 dropped, 4 applied and not answered, 3 answered``.

``make handoff`` then wrote the views of the lane, the 1.0 top and the 1.1 top from this build folder in 38 s. The lane's FF view gives ``out_valid`` a clock-to-output of 154 to 269 ps against 265 to 507 ps in its SS view, so each corner's view carries its own corner's delays.

``make test`` passed in a clean clone of commit aca82d0 with an empty home folder after the run (23 steps, 0 failed, 17.5 min), the cut-clear sweep's bad-input step among them.

More DRC draws on the 1.1 top
-----------------------------

The command's DRC ran alone twice more on the 1.1 top's layout with other draws, each at four jobs, in the build folder of run r16, whose DEF and GDS equal this run's as said above.

.. code-block:: text

   --seed 2    PASS  drc   3 of 3 items passed, 4393 s    340 of 1,700 windows, 398,159 markers in the 14 stock rules
   --seed 3    PASS  drc   3 of 3 items passed, 4407 s    340 of 1,700 windows, 400,253 markers in the 14 stock rules

Not run or not checked
----------------------

- Windows of the 1.1 top outside the three draws, which may overlap, were not checked by DRC.
- The three mutant survivors at the 1.1 top stay argued from the RTL (run r14), not proven.
