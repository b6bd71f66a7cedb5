r18: first sign-off of release 1.2, and the layout trials after it
==================================================================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit db69469 with an empty build folder, from 22:05 to 23:10 UTC (65 min), and stopped at the top's sign-off.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.065928 ns (at most 0.058825), u_ft_station0.u_data.q[212]$_DFF_P_/CLK at 0.4761, mean 0.4102; 246 of 782 port registers over
   FAIL  record       14 of 17 items passed
           fail cell_area_um2: 5299.1, recorded as 5163.3 (within 103)
           fail setup_slack_ns: 0.083343, recorded as 0.045801 (within 0.0235)
           fail wire_length_um: 4.088e+05, recorded as 3.9267e+05 (within 7.85e+03)
   SIGNOFF FAIL rgx_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The lane with its 30 spare groups passed every check, the equivalence, RTL, crossing, scan-related and gate-simulation checks with the spare flops in place among them. The top's sign-off passed the equivalence and RTL checks with its spare flops too.

The record failure is expected of a new release: the record still held the 1.0 top's figures. The clock failure is a layout fault. The 256 data flops of feedthrough station 0 sit at the south end of the feedthrough channel, and the first 1.2 top put firm spare groups among them and at the channel's mouth on the spine. The station's data clock set, the tree behind one clock gate, then routed 58 to 73 ps after the aim, and its chain of three buffers could give back at most 17 ps (design review R33).

Layout trials
-------------

The levels were rebuilt in a scratch folder from the working copy, each top trial in about six minutes, and judged at global route, after the aim stage and by the own checks. These are the changes and what each showed.

.. list-table::
   :header-rows: 1

   * - change
     - spare groups at the top
     - result
   * - spare groups on firm free rows, feedthrough channel left to the logic cover
     - 58
     - station 0's data set +58 ps after routing, flat skew 79.7 ps
   * - channel covered apart, groups evenly along its length
     - 62
     - 41 detailed-routing faults at the channel's mouth on the spine (y 148 um)
   * - an even count of channel groups, none on the spine
     - 61
     - global routing overflow (congestion too high)
   * - channel groups between the spine and the end stations, other groups 15 um away
     - 59
     - routed clean, top sinks -14 to +22 ps on the lanes' mean, but 192 logic cells 39 to 45 um from a group
   * - a last pass that measures the placed groups and adds a gate group where a place is out of reach
     - 68
     - routed clean, farthest logic cell 38.3 um, top sinks -19 to +4 ps, flat skew 49.4 ps
   * - reach of 36 um for the logic and 40 um for the rows, to lower the share
     - 68
     - lane pins 18.7 ps apart and a top sink 28 ps ahead; not kept

The last kept layout gives a spare share of 3.05% at the top, more than the 2% aimed at, because 38 groups cover rows that held no logic at placement. The report's bound at the top is 3.5% for that reason.

The lane's macro clock feeds were also sized again on the routed wires in one trial. The lane's own report then read leads of 20.9 to 37.5 ps at SS, but flat timing read 11.5 to 29.2 ps at SS and 0.2 to 11.1 ps at FF, further from the window than without it (20.4 to 31.1 and 5.7 to 15.0 ps), so that step left the flow.

Not run
-------

The own checks did not run in this build folder, because ``make`` stopped at the top's sign-off. The trials ran the own checks and parts of the sign-off command only.
