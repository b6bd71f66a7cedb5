r21: sign-off of release 1.3
============================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit f8cf01f with an empty build folder and an empty home folder, from 05:05:42 to 06:58:31 UTC (113 min), and ended with exit status 0. Nothing was stopped or changed during the run. It rebuilt the lane and the 1.2 top from the RTL, ran the 1.3 ECO stage on the routed 1.2 top, ran the sign-off command on the lane, the 1.2 top and the 1.3 top, and then the project's own checks on both tops.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   1.2 top DEF a359f216f6b37ef99e2a7bc89fee4b5a7179a1d7421bd2fa810a70f088d7c016
   metal eco: 15 cells used, 39 nets touched
   metal eco: 0 routing violations on changed nets, 5989 between held nets alone
   metal eco: 0 places where a new wire is nearer a clock wire than its rule
   metal eco: worst slack on the extracted wires 4.8 ps
   compare paths: 120 paths, 35 lose more than 5 ps, worst setup 234.9 ps, worst hold 19.5 ps
   SIGNOFF PASS rgx_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The lane's DEF and the 1.2 top's DEF are byte for byte those of run r19, which the ECO stage's start check confirmed before it moved a pin. The 1.3 top's DEF is byte for byte that of run r20's second layout (``0b2307671afe...daeae9541``).

Own checks
----------

.. list-table:: Own checks, ps
   :header-rows: 1

   * - check
     - 1.2 top
     - 1.3 top
   * - flat timing, func SS setup
     - +36.1
     - +36.1
   * - flat timing, func FF hold
     - +4.8
     - +4.8
   * - clock report, top sinks' mean against the lanes' mean, SS
     - 10.4 ahead
     - 10.4 ahead
   * - flat skew, SS
     - 49.4
     - 49.4
   * - hold cells, top
     - 3.50%
     - 3.50%
   * - SLVT, top
     - 0.04%
     - 0.04%
   * - spare report
     - pass, revision reads 0x03
     - pass, 15 spares used, revision reads 0x04
   * - scan shift
     - 23 chains, 1,815 cycles a load
     - 23 chains, 1,815 cycles a load
   * - equivalence of the routed netlist (own job)
     - ``-``
     - ``EQUIVALENT (exit 0)`` with the spare flop renamed

The 1.3 spare report failed as it should on its copy with ``spare_22_aoi22`` B2 left open.

Sign-off figures
----------------

.. list-table:: Sign-off command, ps
   :header-rows: 1

   * - figure
     - 1.2 top
     - 1.3 top
   * - setup, func SS, worst
     - +66.7 (``scan_in[15]`` to ``u_lane7/scan_in[1]``)
     - +65.7 (the same path)
   * - hold, func FF, worst
     - +7.3
     - +7.3
   * - port skew, SS
     - 13.7
     - 13.7
   * - static drop, VDD and VSS
     - 1.16% and 1.03%
     - 1.16% and 1.03%
   * - cells added, removed, resized, moved
     - ``-``
     - 0, 0, 0, 0
   * - nets rerouted
     - ``-``
     - 39

The 1.0 ps setup loss at the top is on a path that the change does not touch and is under the 5 ps bound. The record check of the 1.3 top passed against the rows taken on the first 1.3 layout (run r20).

First attempt
-------------

A first attempt on commit 19884ef, started at 03:59 UTC in another clean checkout, gave SIGNOFF PASS on the lane and the 1.2 top with the same DEFs, but reached the 1.3 sign-off without the patched 1.3 sources and their synthesis, which ``make signoff`` did not yet build. The 1.3 run failed its design check and could not run its bench, equivalence and RTL checks, and the attempt was stopped at 05:05. Commit f8cf01f makes the 1.3 sign-off and checks depend on that synthesis, and this run started from it.

Hand-off and CI
---------------

``make handoff`` then wrote the views of the lane, the 1.2 top and the 1.3 top (GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF and the constraints of both modes) from this build folder in 28 s. The 1.3 top's LEF has the 1.2 top's 856 pins with the same shapes and the same obstructions, and only lists the pins in another order, because its database was read from the DEF.

``make test`` passed in a clean clone of commit 19884ef with an empty home folder, run beside the first attempt at two threads and four sign-off jobs: 27 steps, 0 failed, 25.5 min. CI runs it at twelve jobs alone.

Not run
-------

- The command's DRC ran on its default draw of 340 of the 1,700 windows at each top.
- No mutant or bench of the 1.2 top beyond the command's own was run in this run.
