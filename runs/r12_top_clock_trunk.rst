r12: the top's clock trunk, the test-control rails and the far scan inputs
==========================================================================

Run r07 left three items of the top open, and all three came from how the top's nets leave the west edge. The tree builder made the whole top tree from the clock port, lane pins included, so the first feedthrough station at the south edge was clocked 67 ps after the mean of the port registers. The ``scan_en`` port drove the two root buffers of its tree across the die, at 0.50 ns of slew against 0.32. The scan input of the far lane missed setup by 3.1 ps. The figures below are from the layout of commit 77fdf19, whose top was rebuilt from synthesis with the scan order of run r09, the mesh of run r10 and the lane of run r11.

Trunk and sink sets
-------------------

``flow/clock_trunk.tcl`` now builds the top's clock before the tree builder runs. It finds the four lane columns from the lanes' clock pins, puts the spine's centre line half way between the two rows of pins, and places a trunk of BUFx16f buffers: one at the pin, one repeater, the first split at the middle of the four columns, a second split at the middle of each pair and, at each column, one buffer for the two lane pins and one branch buffer for the top's own sinks. Every column sees the same wire from the root. Each lane buffer is then sized so that its pins come to the lanes' mean.

The top's sinks are split into 59 sets: the west region's flops, each station's flops, the spine's flops by nearest column, and the flops behind each of the 51 clock gates. The tree builder makes each set's leaves under its own net, and each set hangs from a chain of buffers from its column's branch buffer, or from the second split for the outer stations. Two chain lengths give the delay of one buffer, later passes move a chain by at most three buffers, and the last buffer's size trims what is left. The aim is the lanes' mean sink arrival at SS (their pins' mean plus the 213.7 ps inside a lane, from the routed lane's clock report) less 10 ps.

.. code-block:: text

   clock trunk: lane pins 251.1 to 263.9 ps at SS, 213.7 ps inside, aim 461.1 ps, 10.0 ps ahead
   scan order: 2 domains, longest chain 1538 flops, 372 leaf changes over 9315 flops, 16 scan buffers removed

After the tree stage every set's mean lies between 459.2 and 468.2 ps at SS, against the aim of 461.1. The chains hold 309 buffers. ``build/rgx_top/cts/clock_trunk.rpt`` gives the arrival at every trunk buffer and lane pin at SS and FF.

.. list-table:: Trunk arrivals at SS after the tree stage
   :header-rows: 1

   * - node
     - place (um)
     - arrival (ps)
   * - root at the pin
     - 20.0, 166.1
     - 37.8
   * - repeater
     - 131.5, 166.1
     - 81.5
   * - first split
     - 261.0, 166.1
     - 135.6
   * - second splits, west and east
     - 146.4 and 376.9
     - 190.6 and 197.6
   * - lane buffers of columns 0 to 3
     - 88.4, 203.5, 316.1, 437.4
     - 243.7, 244.0, 249.6, 251.7

The east second split was legalised 18 um north of the centre line, onto the north lanes' edge, which makes the east columns a few ps later than the west.

Test-control rails
------------------

At the tree stage each test control now starts at a BUFx12f beside its pin and runs east along the spine with a repeater every 80 um, and each load hangs from the repeater nearest it. ``test_mode`` still failed on the first rebuild: an inverter behind its rail drove eight gates along the south half of the spine, at 0.3228 ns after routing against 0.32 (the sign-off run on commit 1086b3c). A slew margin on the repair with the case analysis lifted changed nothing, since the placement estimate of that net was well inside the limit. So, after that repair, every net reached from a test port through buffers and inverters whose loads still spread over more than one rail step gets a rail of its own from its driver. Two such nets were found, with 7 and 29 loads.

Far scan inputs
---------------

The sign-off command times ``scan_in[15]`` to ``u_lane7/scan_in[1]`` against the port budget of 640 ps counted from the mean arrival of the top's port registers, and captures it at the lane's clock pin with the setup that the lane's timing view gives (about 7 ps, for an internal path of about 200 ps, against 213.7 ps of clock inside the lane). Roughly 280 ps remain for 430 um of wire from the west edge. The top's sinks therefore lead the lanes' by 10 ps, and the set chains keep the port registers' mean where the aim puts it. With the lead at 20 ps, on the first rebuild without the scan order of run r09, the path read +5.9 ps in the command. With the scan order the spine is less crowded, and with a lead of 10 ps the worst scan input reads +45.8 ps.

Run r07's flat script read the same path 15 ps kinder than the command. The flat script counts the port budget from the mean arrival of every register on port paths at both levels, lane flops included, while the command counts it from the top's own port registers and the lane's clock pins. In run r07 the top's port registers were clocked about 20 ps later than the lanes' flops, so the flat mean was earlier and the flat reading kinder. With the top's sinks aimed at the lanes' mean the two means lie within a few ps, and the difference shrinks accordingly.

Results
-------

.. list-table::
   :header-rows: 1

   * - top, after the ECO stage
     - run r07
     - this run
   * - lane clock pins at SS (FF)
     - 253.3 to 266.4 ps (158.7 to 169.9)
     - 257.2 to 266.9 ps (170.8 to 181.0)
   * - top flops at SS, mean and spread
     - 437.4 to 511.1 ps, 451.8, 73.8
     - 448.2 to 505.9 ps, 470.9, 57.7
   * - lanes' mean sink arrival at SS
     - about 488 ps
     - 475.8 ps
   * - top flops against the lanes' mean
     - 50 ps ahead to 23 ps behind
     - 27.6 ps ahead to 30.1 ps behind, mean 4.9 ahead
   * - port skew at SS (limit 58.8 ps)
     - 66.8 ps, at ``u_ft_station0``
     - 37.3 ps, at ``u_ft_station1.out_valid``
   * - worst slew at SS (limit 0.32 ns)
     - 0.50 ns, ``scan_en_tree_2_1/A``
     - 0.205 ns, on a repair buffer
   * - setup at SS, command
     - -3.1 ps, ``scan_in[15]`` to ``u_lane7/scan_in[1]``
     - +45.8 ps, ``scan_in[12]`` to ``u_lane6/scan_in[0]``
   * - hold at FF, command
     - +6.2 ps
     - +7.1 ps
   * - WNS at SS and hold at FF, flow's reading
     - +19.2 ps, +6.8 ps
     - +61.4 ps, +7.5 ps
   * - hold cells, share of cell area
     - 7.6%
     - 3.9%

These are the flow's own readings, with the lanes' mean sink arrival taken from the routed lane's clock report. The flat clock report of run r13 reads the same layout differently: there the lanes' flops lie 184 ps below their pins, not 213.7, because the lane's own run drives its clock port through the constraints' driving cell. In flat timing the top's mean sink is 16.7 ps after the lanes' mean at SS and 1.2 ps at FF, inside the Clock section's 25 ps, and the top's sinks run from 6.0 ps ahead to 51.7 ps behind. The latest is ``u_ft_station1.out_valid``, a set of one flop whose chain came out about 57 ps later after routing than its estimate. Flat insertion is 418.9 to 505.9 ps and flat skew 87.0 ps with the macro pins (limits 595 and 100 ps). Taking the lane's latency from a flat run, and a set of one flop off a chain of its own, are the next steps for the clock.
