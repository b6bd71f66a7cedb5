r34: clean sign-off of the tops routed again
============================================

This run is one ``make signoff`` from a clean checkout of the layouts that run r33 built in a working build folder: the lanes of run r31 and the tops with M3 closed over the lanes' pad columns. No design, constraint or flow file changed after run r33 (commits e2d937b to c8c4156 change documents and ``signoff/pending`` only).

Clean sign-off
--------------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5`` ran on a clean clone of c8c4156 with an empty build folder and an empty home folder, from 19:11 to 22:23 UTC (11,569 s), with a CI run beside it for its first 17 minutes. The six layouts' DEFs came out byte for byte as those of run r33.

The sign-off command gave SIGNOFF PASS on all eight configurations. The record check passed in every configuration, and every figure of the eight reports equals run r33's, except the command's own simulation times. The lock check is not applicable in the clean clone, which has no locked copy beside it; ``signoff lock`` in the project passes.

The own checks that follow passed, with summaries equal file for file to run r33's: ``checks``, ``checks-850``, ``checks-compact`` (spare report passing), ``checks-compact-clock-bad`` (failing as it should), ``checks-table256`` and ``loop-reports``. The last step, ``make metal-spacing``, failed all six layouts on M3.S.2 alone, with the markers of run r33, so ``make signoff`` exited 2. The layouts are therefore not signed off, and the miss stands in ``signoff/pending`` under ``metal-spacing``.

.. list-table:: make metal-spacing, M3.S.2 (at least 25 nm); every other rule passes on all six
   :header-rows: 1

   * - layout
     - markers
     - narrowest
   * - rgx_lane
     - 1,189
     - 21.0 nm
   * - rgx_top (the lane's cell counted once)
     - 3,150
     - 21.0 nm
   * - rgx_lane_compact
     - 1,015
     - 21.0 nm
   * - rgx_top_compact
     - 2,374
     - 21.0 nm
   * - rgx_lane_table256
     - 894
     - 21.0 nm
   * - rgx_top_table256
     - 2,316
     - 21.0 nm

The tops' counts are their lane's plus 1,961, 1,359 and 1,422 in their own wiring.

Excerpts
--------

From the run's log:

::

   SIGNOFF PASS rgx_lane_table256: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_table256: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   checks (2.1, 1 GHz):  func SS setup worst 12.75 ps, func FF hold worst 6.81 ps, checks passed
   checks-850:           func SS setup worst 189.25 ps, checks passed
   checks-compact:       func SS setup worst 22.12 ps, func FF hold worst 6.63 ps, spare report: pass, checks passed
   checks-compact-clock-bad: FAIL  SS lanes depth: 235.5 ps, Clock section's table most 220 (as it should)
   checks-table256:      func SS setup worst 68.80 ps, func FF hold worst 7.49 ps, checks passed

   metal edge spacing rgx_lane_table256: build/checks/metal_spacing/rgx_lane_table256/markers.lyrdb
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
     M3.S.2   FAIL    894 markers, narrowest 21.0 nm (at least 25 nm)
               21.0 nm  edge-pair: (48.855,1.063;48.855,1.097)/(48.834,1.097;48.834,1.063)
               21.0 nm  edge-pair: (48.855,10.783;48.855,10.817)/(48.834,10.817;48.834,10.783)
               21.0 nm  edge-pair: (48.855,102.583;48.855,102.617)/(48.834,102.617;48.834,102.583)
               21.0 nm  edge-pair: (48.855,104.743;48.855,104.777)/(48.834,104.777;48.834,104.743)
               21.0 nm  edge-pair: (48.855,105.283;48.855,105.317)/(48.834,105.317;48.834,105.283)
     M3.S.3   pass      0 markers (at least 27 nm)
     M3.S.4   pass      0 markers (at least 31 nm)
     M3.S.5   pass      0 markers (at least 31 nm)
     M3.S.6   pass      0 markers (at least 20 nm)
     M4.S.1   pass      0 markers (at least 24 nm)
     M4.S.2   pass      0 markers (at least 40 nm)
     M5.S.1   pass      0 markers (at least 24 nm)
     M5.S.2   pass      0 markers (at least 40 nm)
   FAIL metal edge spacing rgx_lane_table256
   make: *** [Makefile:258: signoff] Error 2

CI
--

``.ci/run`` on a clean clone of c8c4156 with an empty home folder, beside the first 17 minutes of the clean sign-off: 77 passed, 0 failed, 1,036 s.

What was not done
-----------------

- The M3.S.2 miss is not mended: this run judges the tree as it stands and changes nothing. The earlier open items of the README stand unchanged.
