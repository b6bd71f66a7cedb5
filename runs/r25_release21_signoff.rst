r25: sign-off of release 2.1
============================

Trial sign-off
--------------

The four configurations ran with ``--record`` on the trial layouts of 09caf86 (run r24), the lanes first and the tops after them, on the same machine at the same time. Both lanes gave SIGNOFF PASS (28 checks, the record written, not compared). Both tops failed one check, ``electrical``:

::

   FAIL  electrical   7 of 13 items passed, 1016 s
         fail slew/func/SS: 3 pins over; worst scan_en_block_buffer_55182/A 0.4472 ns (at most 0.32),
         g_column[3].u_drop.g_channel[1].u_channel.link_data[21]$_DFFE_PP_/SE 0.4105 ns (at most 0.32)

Every other check of the tops passed, with power at 354.15 mW (1 GHz) and 330.30 mW (850 MHz) against the goals of 456 and 409 mW.

The failing pins hung on one buffer of the scan enable tree, ``scan_en_tree_0_493``, at the top edge above the feedthrough column. The tree builder splits the loads into groups of 24 by location, and this group held 20 loads spread over 57 um in x and 146 um in y, from a station flop at the top edge down to lane 5's scan enable pin buffer beside the spine. The tree is built at scan stitching and the later repairs pass over constant nets, so nothing shortened that net.

Two ECO-stage fixes were tried first and dropped. Running the design repair over the test controls in the ECO stage, with the case analysis lifted afterwards, added 411 buffers and left setup at -112.5 ps. With the test controls alone it added the same 411 buffers, and a reroute then gave a feedthrough station input 342 ps of slew. The fix went to the cause instead: at the top each tree buffer's loads must also lie within 80 um of width plus height (``scan_enable_span``), which gave 714 tree buffers in 5 levels. The lane's tree is unchanged. The sign-off's electrical and slack checks then passed on the rebuilt 1 GHz top with ``--only`` (setup +25.1 ps, hold +2.8 ps), and no slew or capacitance violation remains with the case analysis lifted.

The record rows stayed those of the trial runs, which the rebuilt top then had to meet within 2%.

Clean run
---------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=7`` on a clean checkout of a710c23, with an empty build folder and an empty home folder, ran from 16:57:33 to 18:07:56 UTC and exited 0. A first attempt at 16:20 stopped at the top's DRC when the disk filled with old build folders; they were removed and the run was started again from nothing.

::

   SIGNOFF PASS rgx_lane_ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every main figure with the trial rows within 2%, the top's too (setup +25.1 ps against the trial's +11.5 ps, within the 20 ps that 2% of the period allows). Both DEFs are byte for byte those of the trial build of a710c23.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rgx_lane_ghz``
     - ``rgx_lane``
     - ``rgx_top_ghz``
     - ``rgx_top``
   * - setup at SS
     - +40.8 ps
     - +40.8 ps
     - +25.1 ps
     - +201.6 ps
   * - hold at FF
     - +7.2 ps
     - +7.2 ps
     - +2.8 ps
     - +2.8 ps
   * - port skew
     - 13.8 ps
     - 13.8 ps
     - 41.4 ps (at most 50.0)
     - 41.4 ps (at most 58.8)
   * - power (goal)
     - 42.79 mW (55.5)
     - 40.03 mW (49.8)
     - 354.18 mW (456)
     - 330.33 mW (409)
   * - static drop, worst rail
     - 0.76%
     - 0.65%
     - 0.70%
     - 0.66%
   * - standard-cell area
     - 3,181 um2
     - 3,181 um2
     - 5,296 um2
     - 5,296 um2
   * - wire length
     - 186,214 um
     - 186,214 um
     - 402,068 um
     - 402,068 um

The lane's power by group at 1 GHz against 2.0: SRAM clock pins 12.07 mW (48.44; 12.05 predicted), SRAM power of the limits 23.00 (23.00), SRAM leakage and data pins 1.34 (1.38), clock network 1.16 (1.25), sequential 1.83 (1.84), combinational 3.40 (3.53). At 850 MHz the clock pins take 10.26 mW (41.19; 10.24 predicted). The top's own cells take 11.8 mW at 1 GHz and 10.1 mW at 850 MHz over its eight lanes.

The own checks on the same build: flat timing at 1 GHz +20.05 ps setup at SS (``u_ft_station0.u_data.q[108]``) and +3.14 ps hold at FF (``scan_out[2]``), at 850 MHz +196.55 ps and +3.14 ps. Clock report: lane pins 244.3 to 249.8 ps at SS (280), lane depth 221.8 ps (220, missed by 1.8 ps), macro clock lead 20.2 to 24.1 ps at SS and 14.3 to 17.7 ps at FF, top sinks 3.9 ps ahead of the lanes' mean, flat insertion 430.3 to 492.9 ps and skew 62.7 ps. Hold cells 5.18% (lane) and 4.17% (top), SLVT 5.46% and 0.05%, spares 1.78% and 3.01% (revision 0x04), scan shift through 23 chains in 1,818 cycles a load. ``make handoff`` wrote the views of both levels from the same build folder.

CI: ``make test`` ran alone in a clean clone of 5800445 with an empty home folder, 35 steps, 0 failed, in 17 min 3 s.

What was not run: the command's DRC outside its default draw of 340 of the top's 1,700 windows, and any shift-mode run against the SRAM arrays.

