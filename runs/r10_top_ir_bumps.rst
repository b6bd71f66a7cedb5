r10: the top's drop from the bump sites
=======================================

Run r07 read 0.96% of static drop at the top with both rails fed over the top's 34 M8 pin shapes at the east and west die edges. That run also took the eight lanes at 0 mW, because the lane's own sign-off run was not yet in the same build folder (the power check noted that the lane's power was "only what Liberty and power.macro_mw state"). With that run in place, each lane counts with its own 70.8 mW, and the analysis carries 575 mW.

The drop analysis is now fed at the bump sites of the plan. ``scripts/bump_sources.py`` places each rail's bumps on a 40 um pitch, with the other rail offset by about half a pitch, on crossings of M8 and M9 straps of the bump's own rail, and writes each bump as nine source points on the M9 strap under its 16 um pad into ``[power]`` of the top's sign-off configuration. Every point was found on an M9 strap of its net in the layout that was analysed (``make bump-sources-check``), and a block written for a mesh moved by 1 um fails both parts of that check (``make bump-sources-check-bad``).

On the layout of r07 the bumps gave 2.12% on VDD, over the top's 2.0%, with the worst point at a lane of the first column.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 769 s
           fail drop/VDD: 2.1227 % (at most 2), 14.9 mV at u_lane0 (88.992, 76.497)
           note: static, with ideal supplies: VDD at the 756 points of power.sources; VSS at the 792 points of power.sources

The cause is the M8 and M9 mesh. Its 1.6 um straps at a 20 um pitch form a sheet of 5.0 ohm a square for each rail, and the bumps stand on every second crossing, so a crossing between four bumps lies a 5 ohm segment beyond the crossings next to them. The mesh straps are now 2.0 um wide, the widest that M8 allows, at a 10 um pitch, which is 2.0 ohm a square (the Power section of the Oranmore-RGX Specification derives both). The finer mesh also puts a strap of each rail near every site, so both rails now have 96 bumps. The top was rebuilt from its power-grid stage onward with ``make route-top``, and the drop analysis passes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 754 s
           note: static, with ideal supplies: VDD at the 864 points of power.sources; VSS at the 864 points of power.sources

.. list-table::
   :header-rows: 1

   * - top, after the ECO stage
     - r07
     - bumps, first mesh
     - bumps, new mesh
   * - sources, VDD and VSS
     - 34 and 34 M8 pin shapes
     - 84 and 88 bumps (756 and 792 points)
     - 96 and 96 bumps (864 and 864 points)
   * - M8 and M9 straps
     - 1.6 um at 20 um
     - 1.6 um at 20 um
     - 2.0 um at 10 um
   * - power in the analysis
     - 9.1 mW (lanes at 0)
     - 575 mW
     - 575 mW
   * - worst drop VDD
     - 0.96% (6.75 mV)
     - 2.12% (14.9 mV), ``u_lane0``
     - 1.16% (8.12 mV), ``u_lane6``
   * - worst drop VSS
     - 0.93% (6.54 mV)
     - 1.99% (14.0 mV), ``u_lane6``
     - 1.03% (7.18 mV), ``u_lane3``
   * - limit
     - 2.0%
     - 2.0%
     - 2.0%

The lane's own figure from r06 stands: 0.66% on VDD and 0.74% on VSS (5.15 mV), against its 1.0%, fed over its 81 M6 pin shapes a rail. Every one of its 27 full-width pins a rail is crossed by 19 or 20 of the top's M7 straps of the same rail, with a via array at each crossing. The two levels together reach 1.82% on VDD and 1.76% on VSS, within the 3%.

The rebuilt top's stages give WNS +15.1 ps at SS (was +19.2), hold +7.3 ps at FF (was +6.8), hold cells at 7.7% of cell area (was 7.6%) and no router violation. The sign-off command's DRC passes on it, over 340 of the die's 1,700 windows. Its markers in the 14 rules that stock blocks break too rose to 393,028, against 265,708 on the middle column's layout of r07, most of them in V7.M8.AUX.2 at the via arrays between M7 and M8, which the denser M8 straps double.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3990 s
           note: the deck ran on 340 of the die's 1700 windows; --seed draws others
           note: 393028 markers lie in 14 rules that stock blocks break too, and are not judged

The command's slack, clock and electrical checks also ran on this layout. Setup slack is +11.1 ps and hold +7.3 ps, and the scan input path and the port skew of the first feedthrough station no longer fail, so the command asks for their rows in ``signoff/pending`` to be removed. The rebuild moved the top's cells and wires as well as its mesh, so these two items are not known to stay closed on another rebuild. The ``scan_en`` slew stays open.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 336 s
           fail pending/setup/func/SS: nothing fails under the pending row rgx_top:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed, 635 s
           fail pending/port_skew/*: nothing fails under the pending row rgx_top:clocks:port_skew/*: remove the row
   figures: period_ns=1.1765 setup_slack_ns=0.01112 hold_slack_ns=0.007299

The LVS, levels and other checks of the command, and the project's own checks, were not run on this layout.
