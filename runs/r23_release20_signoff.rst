r23: sign-off of release 2.0
============================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=7`` ran on a clean checkout of commit 43a193d with an empty build folder and an empty home folder, from 10:33:42 to 11:54:24 UTC (81 min), and ended with exit status 0. Nothing was stopped or changed during the run. It synthesised and laid out both levels against the 1 GHz constraints, ran the sign-off command on the four configurations, the two grades side by side, and then the project's own checks at 1 GHz and flat timing at 850 MHz.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks passed
   flat timing: PASS, 0 failures
   make signoff exit 0, 10:33:42 to 11:54:24

The lane's and the top's DEFs are byte for byte those of the last trial layouts of run r22 (``5d3a9021e578...`` and ``564a789d4301...``), whose sign-off runs with ``--record`` wrote the record that this run was held to.

Sign-off figures
----------------

.. list-table:: Sign-off command
   :header-rows: 1

   * - figure
     - ``rgx_lane_ghz``
     - ``rgx_lane``
     - ``rgx_top_ghz``
     - ``rgx_top``
   * - setup, func SS, worst
     - +34.6 ps
     - +34.6 ps
     - +10.7 ps
     - +187.2 ps
   * - hold, func FF, worst
     - +6.4 ps
     - +6.4 ps
     - +7.2 ps
     - +7.2 ps
   * - port skew, SS
     - 10.1 ps
     - 10.1 ps
     - 18.4 ps
     - 18.4 ps
   * - static drop, worst rail
     - 0.823% (5.76 mV)
     - 0.735%
     - 1.302% (9.11 mV)
     - 1.167% (8.17 mV)
   * - power in the workload run
     - 79.4 mW (72.8 in the macros)
     - 71.2 mW
     - 647.1 mW (635.4 in the lanes and macros)
     - 579.4 mW
   * - cells after synthesis, standard-cell area after routing
     - 16,208, 3,112.9 um2
     - the same
     - 20,919, 5,266.6 um2
     - the same
   * - throughput, latency
     - latency 6 cycles
     - latency 6 cycles
     - 11.526 GB/s
     - 9.801 GB/s
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

The lane's worst setup path is ``out_ready`` to ``u_replay.credit[3]`` at both grades, since its budget inside the lane does not follow the period. The top's worst is ``page_lane[1]`` into ``u_dispatcher.page_ready[6]`` at both grades, 176.5 ps apart. Every record figure was within 2% of the rows written on the trial layouts. The survivors are listed in the README. The 1 GHz top's control mutant 100 (``c_copy`` inverted in lane 1's resync compare) is caught by the same bench at 850 MHz and by the directed test ``bench-resync`` at both periods (design review R59).

Own checks
----------

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - release 2.0
     - release 1.3 (run r21)
   * - flat timing at 1 GHz, func SS setup
     - +1.66 ps (``page_lane`` into ``u_dispatcher.page_ready[6]``)
     - ``-``
   * - flat timing at 1 GHz, func FF hold
     - +3.90 ps (station 2 to ``ft_out_data[189]``)
     - ``-``
   * - flat timing at 850 MHz, setup and hold
     - +178.2 ps, +3.90 ps
     - +36.1 ps, +4.8 ps
   * - flat insertion and skew, SS
     - 419.6 to 471.9 ps, 52.3 ps
     - 49.4 ps skew
   * - lane clock pins, SS
     - 278.8 to 288.0 ps
     - 275.7 to 282.3 ps
   * - top sinks against the lanes' mean, SS and FF
     - 10.5 ps and 18.6 ps ahead
     - 10.4 ps ahead at SS
   * - SRAM clock lead, SS and FF
     - 16.7 to 33.2 ps, 13.6 to 18.2 ps
     - 20.4 to 31.1 ps, 5.7 to 15.0 ps
   * - hold cells, lane and top
     - 4.80%, 3.86%
     - 5.41%, 3.50%
   * - SLVT, lane and top
     - 4.50%, 0.05%
     - 3.45%, 0.04%
   * - spare report
     - pass; lane 1.91% (farthest 16.0 um), top 3.03% (farthest 37.6 um), revision reads 0x04
     - pass; revision reads 0x04
   * - scan shift
     - 23 chains, 1,817 cycles a load
     - 23 chains, 1,815 cycles a load

Losses against 1.3
------------------

At 850 MHz both levels gain setup: the lane from the 500 ps of ``out_ready`` and the harder synthesis at 1 GHz, the top because the scan stage registers removed the far lanes' scan paths that set 1.3's worst path. These figures fall against 1.3, each with its cause:

- Top hold at FF, +7.3 to +7.2 ps, on the APB data input into the bridge (``apb_pwdata[29]`` to ``u_apb_bridge.request_wdata[29]``), whose logic 2.0 does not change. The hold repair aims at a few ps of margin on every path, and the tenth of a ps lies within it.
- Flat hold at FF, +4.8 to +3.90 ps, now on station 2's register to ``ft_out_data[189]``. The feedthrough outputs keep no port buffer, and the top's sinks run 18.6 ps ahead of the lanes' mean at FF, so an output whose register stands beside its pin keeps little hold against the mean of both levels.
- Port skew, 13.7 to 18.4 ps, and flat skew, 49.4 to 52.3 ps. The lane's own tree is new, and its latest clock pin moved from 282.3 to 288.0 ps (lane 6) while the top's sinks kept their aim.
- SRAM clock lead at SS, least 20.4 to 16.7 ps and most 31.1 to 33.2 ps. The lane's new tree spreads the macro feeds further at SS, while at FF the least lead rose from 5.7 to 13.6 ps.
- Static drop and power, with the clock: the top from 1.16% and 575.9 mW at 850 MHz to 1.302% and 647.1 mW at 1 GHz, the lane to 0.823% and 79.4 mW. Most of it is the macros, whose workload power follows the access rate.
- Cells and area: the lane's synthesis at 1 GHz gave 16,208 cells (+4.4%) and 3,113 um2 after routing (+2.6%), with 4.50% SLVT cells (3.45%). The top's synthesis grew by 57 cells, 32 of them the stage registers. The top's hold cells rose from 3.50% to 3.86%, on the input ports (design review R52).

Hand-off and CI
---------------

``make handoff`` then wrote, from the same build folder, the GDS, LEF, Liberty for SS, TT and FF, netlists and SPEF of both levels, and the constraints of each mode and grade (``<level>_ghz.func.sdc``, ``<level>_func.sdc``, ``<level>_shift.sdc``), in 29 s.

``make test`` ran alone on this machine, in a clean clone of commit 5907c8b with an empty home folder, after the sign-off run: 26 steps, 0 failed, in 21 min 1 s. The four early sign-off runs took 5 min of it one after another, so they now run side by side, which took 2 min 38 s on the same build folder. ``make test`` then ran alone again in a clean clone of commit 79cb853 with an empty home folder: 26 steps, 0 failed, in 17 min 44 s.

Not run
-------

- The command's DRC ran on its default draw of 340 of the 1,700 windows at each top.
- The locked bench's ``resets`` run leaves the last cycle of a 63-cycle table write unprobed at 1 GHz (design review R53), and no run holds ``rst_n`` for exactly 34 cycles in its worst phase (R54).
