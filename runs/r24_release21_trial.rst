r24: trial layouts of release 2.1
=================================

Release 2.1 puts a clock gate on each of the lane's 18 macro clock pins (Specification, Release 2.1). The trial builds both levels at 1 GHz from the working copy, one change at a time, in build folders of their own. The lane took about 12 minutes from synthesis to the ECO stage and the top about 7.

Power against the plan
----------------------

The first trial lane fed each gate straight from the macros' branch. Its power check, run alone with ``--only power`` and its own ``--out``, read 42.80 mW at 1 GHz against the 43.1 mW that the plan predicts from the workload's port activity (0.7% apart), and 79.43 mW in release 2.0. The macros took 36.40 mW of it. The top was not built on that lane.

Synthesis gave the lane 16,692 cells (2.0: 16,208), with 107 clock gates (89), 3,602 flops (3,600, the two ``step_tables`` bits) and 16.9% SLVT cells (16.6%).

Macro clock lead
----------------

The lead is each macro clock pin's arrival ahead of the lane's mean flop arrival. The window is 20 to 30 ps at SS and at least 12 ps at FF.

.. list-table::
   :header-rows: 1

   * - lane
     - feed
     - tree stage, SS / FF (ps)
     - routed, SS / FF (ps)
   * - first
     - each gate on the branch
     - 24.8 to 36.0 / 10.9 to 21.1
     - not read
   * - second
     - a buffer a group, sizes judged without fresh parasitics
     - 22.1 to 25.6 / 12.4 to 18.8
     - 14.3 to 22.8 / 8.6 to 15.1
   * - second, aim on buffers and gates
     - as above, resized on the routed wires
     - 23.2 to 27.0 / 12.4 to 16.4 (predicted)
     - 10.2 to 23.5 / 0.1 to 13.1
   * - 5e79398
     - a buffer a group, fresh parasitics, aim on the gates alone
     - 19.7 to 29.6 / 11.4 to 18.8
     - 22.0 to 25.2 / 11.8 to 17.0
   * - 09caf86, flat
     - as above, group sizes from the whole group alone, aim only on gates outside the window
     - 22.9 to 27.3 / 16.3 to 23.5
     - 20.2 to 24.1 / 14.3 to 17.6

In the first lane the far banks' gates sat 50 um of wire from the branch buffer, and wire delay scales less from SS to FF than cell delay, so banks 0 and 3 led by 33 to 36 ps at SS and only 10.9 to 13.8 ps at FF (design review R60). One buffer a group fixed that at the tree stage, but the tables' lead then fell by 10 ps once routed, because the flops' tree came out 17 ps earlier than estimated and the branch moved less (R62). Two faults then showed in the aim stage. The sizing judged each new cell without its nets' wires (R61), and a new buffer size rerouted the macros' branch, which took 20.7 um of M3 where it had been on M5 and M6.

On 5e79398 bank 1 still led by only 11.8 to 12.1 ps at FF. Its group had been sized well (``BUFx4`` with ``ICGx4``, 23.5 ps and 14.6 ps on the estimate), but a further pass that sized each gate alone, on single-swap estimates that jumped by tens of picoseconds from one size to the next, moved its gates to ``ICGx6p67DC``. The tree stage now sizes the groups only, and the aim after routing resizes a gate only where its pin lies outside the window, keeping 1 ps inside it. On 09caf86 five gates were resized there, and every pin lies in the window in flat timing.

Enables
-------

On the lane of 09caf86 at 1 GHz (extracted wires, both corners):

.. list-table::
   :header-rows: 1

   * - enable
     - setup at SS
     - hold at FF
   * - read gates, ``read_enable``
     - +125.1 ps or more
     - +108.8 ps or more
   * - write gates, ``write_enable``
     - +404.8 ps or more
     - +82.4 ps or more
   * - table gates, ``table_enable``
     - +495.0 ps or more
     - +68.6 ps or more
   * - ``u_dfa.step_tables``, its data input
     - +84.1 ps
     - ``-``

The gates' own setup is 40 to 150 ps at SS, depending on size (design review R66), and every gate keeps at least 125 ps.

Top clock
---------

The plan first gave the trunk ``BUFx24`` buffers. The review showed from the Liberty that ``BUFx24`` is slower than ``BUFx16f`` below about 65 fF and that every trunk stage drives less (R64), so that was not built. The column taps then took their fastest size and the others met the latest column, which gained 1.4 ps at the tree stage (lane pins 253.6 to 268.4 ps, 2.0: 254.9 to 269.8).

The load was the lane's own pin. In its SS view it took 20.3 fF, and the routed lane's port net was 13.5 fF of wire to three root buffers and the macros' branch buffer. A ``BUFx12f`` at the lane's clock pin now drives those four (R69). The pin takes 3.4 fF, and the lane pins came to 240.8 to 254.6 ps at the tree stage.

Flat timing and the feedthrough inputs
--------------------------------------

With the new lane the top met setup by 0.9 ps, on the feedthrough inputs into station 0 through three hold cells, and flat timing at 1 GHz failed at -8.05 ps on the same paths (26 endpoints). Two things stacked (R70).

- The paths kept 54 ps of hold at FF through their hold cells. Those came from the hold repair of the earlier stages, at an 8 ps margin on estimated wires, and the ECO stage only took hold cells off paths that missed setup. It now takes them off every path within 20 ps of setup and repairs hold again at 2 ps on the extracted wires. On the same routed top the inputs went from +0.9 to +21.0 ps at SS with hold met at FF.
- The top's sinks led the lanes' mean by 10 ps, so the top's own port reference (the register nearest the mean of the top's registers) lay 10 to 13 ps before the flat one (nearest the mean of both levels' registers). The lead had served the far lanes' scan inputs, which the stage registers of 2.0 took over, so the top's sinks are now aimed at the lanes' mean.

On the port reference itself (design review R52), the constraint helper's register on the routed top sits at the mean of its corner at both corners, 419.2 ps at SS and 263.0 ps at FF (midway between early and late), so the flow already times hold against each corner's own mean.

Placement
---------

The floorplan check failed in a CI run on the new RTL: two lane output registers, ``out_data[43]`` and ``out_data[54]``, stood 21.3 and 23.4 um from their pins against 20 um. Global placement had moved them beside their pins, and the wire-length pass after legalising pulled them back towards their logic. The port registers now sit out that pass (R71).

Layouts of 09caf86
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, 1 GHz (the flow's own report)
     - +37.2 ps
     - +7.1 ps (``page_lane[2]``)
   * - hold at FF
     - +7.3 ps
     - +4.1 ps
   * - cells after the ECO stage
     - 21,782
     - 29,318
   * - hold cells, share of standard-cell area (own check)
     - 5.18%
     - 3.83%
   * - SLVT cells (own check)
     - 5.46%
     - 0.05%
   * - spares
     - 1.78%, farthest logic cell 17.1 um
     - 2.95%

Flat timing at 1 GHz (both levels' netlists and parasitics): setup +7.68 ps at SS (``u_dispatcher.page_ready[4]``), hold +4.10 ps at FF (``u_ft_station1.out_valid``). The flat clock report:

.. list-table::
   :header-rows: 1

   * - budget, SS unless named
     - target
     - 2.0 (run r23)
     - 09caf86
   * - latest lane clock pin
     - 280 ps or less
     - 288.0 ps
     - 252.6 ps
   * - lane pins' spread
     - 15 ps or less
     - 9.2 ps
     - 3.4 ps
   * - lane depth below its pin
     - 220 ps or less
     - 184 ps
     - 216.7 ps
   * - macro clock lead, SS
     - 20 to 30 ps
     - 16.7 to 33.2 ps
     - 20.2 to 24.1 ps
   * - macro clock lead, FF
     - 12 ps or more
     - 13.6 ps or more
     - 14.3 to 17.6 ps
   * - top sinks against the lanes' mean
     - within 25 ps
     - 10.5 ps ahead
     - 2.8 ps ahead (13.6 at FF)

The scan shift passes through all 23 chains, with lane chains of 1,816 and 1,815 flops (the two ``step_tables`` bits are on them), so a load now takes 1,818 shift cycles (2.0: 1,817).

What was not run on the trial layouts: the sign-off command's full runs, which follow in run r25 on these same layouts.
