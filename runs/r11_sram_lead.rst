r11: SRAM clock lead at FF
==========================

The lane's macro clock pins hang from a branch of their own, with one buffer at each macro sized from ``sram_clock_buffers``. At commit 4b7efe9 the banks led the flops' mean by 5 to 15 ps at FF after routing, against the specification's 12 ps or more, and by 8 to 18 ps at SS, under the 20 ps floor of the window. The far banks (0 and 3) were the worst.

Cause
-----

Each bank's buffer drives the bank's two clock pins, about 50 fF. The size list went from BUFx4 straight to BUFx6f. BUFx4 drives that load with a 162 ps slew and 106 ps of delay at SS, and BUFx6f is about 35 ps faster, so the step is three times the width of the 20 to 30 ps window and neither size lands in it. On bank 3's history macro the estimates at the clock-tree stage were:

.. code-block:: text

   BUFx4_ASAP7_75t_L  lead 11.4 ps at SS, 8.2 at FF
   BUFx6f_ASAP7_75t_L lead 45.9 ps at SS, 25.7 at FF

The sizer's cost is about the same for both (16.3 and 16.1 here), so small changes in the estimate decide between them, and BUFx4 was kept on every bank. Routing then took up to 3 ps more from the far banks.

Fix
---

BUFx4f and BUFx5, which lie between the two, were added to ``sram_clock_buffers``. At the clock-tree stage BUFx4f gives the banks 23 to 29 ps at SS and BUFx5 gives 29 to 35 ps. The sizer now takes BUFx4f for seven banks and BUFx5 for bank 3's history macro. The branch buffer and the sizer are unchanged. A BUFx12 branch buffer was also tried, and left bank 3 at 16 ps at SS and 11 ps at FF after routing, so it was dropped.

Results
-------

Leads are in ps ahead of the lane's mean flop arrival, from the final stage's clock report, with extracted parasitics. A bank has two clock pins, so its range at SS and its smaller lead at FF are given.

.. list-table::
   :header-rows: 1

   * - macro
     - buffer before
     - SS before
     - FF before
     - buffer after
     - SS after
     - FF after
   * - ``g_bank[0].u_history``
     - BUFx4
     - 12.8 to 13.5
     - 9.4
     - BUFx4f
     - 24.7 to 25.3
     - 16.5
   * - ``g_bank[0].u_state``
     - BUFx4
     - 13.3 to 14.0
     - 9.9
     - BUFx4f
     - 25.4 to 26.0
     - 17.2
   * - ``g_bank[1].u_history``
     - BUFx4
     - 16.6 to 17.3
     - 13.2
     - BUFx4f
     - 28.5 to 29.2
     - 20.3
   * - ``g_bank[1].u_state``
     - BUFx4
     - 17.4 to 18.1
     - 14.0
     - BUFx4f
     - 29.5 to 30.1
     - 21.4
   * - ``g_bank[2].u_history``
     - BUFx4
     - 14.2 to 14.9
     - 10.8
     - BUFx4f
     - 27.8 to 28.4
     - 19.7
   * - ``g_bank[2].u_state``
     - BUFx4
     - 15.3 to 16.0
     - 11.9
     - BUFx4f
     - 28.9 to 29.6
     - 20.8
   * - ``g_bank[3].u_history``
     - BUFx4
     - 7.9 to 8.6
     - 5.2
     - BUFx5
     - 28.6 to 29.2
     - 16.1
   * - ``g_bank[3].u_state``
     - BUFx4
     - 8.8 to 9.5
     - 5.9
     - BUFx4f
     - 24.6 to 25.3
     - 16.6
   * - ``g_table[0].u_table``
     - BUFx2
     - 26.9
     - 20.0
     - BUFx2
     - 31.0
     - 23.7
   * - ``g_table[1].u_table``
     - BUFx2
     - 26.4
     - 19.4
     - BUFx2
     - 30.4
     - 23.1

The lane still gives SIGNOFF PASS, and the record check passes against the committed figures, so they were not recorded again.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 281 s
   PASS  clocks       10 of 10 items passed, 402 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - before (4b7efe9)
     - after (4d84252)
   * - setup slack at SS, sign-off
     - +11.4 ps
     - +8.1 ps
   * - hold slack at FF, sign-off
     - +7.1 ps
     - +7.5 ps
   * - worst hold slack at the macro inputs at FF
     - +25.0 ps (``g_bank[2].u_history``, ``ren_in``)
     - +21.0 ps (``g_table[0].u_table``, ``wd_in[17]``)
   * - hold buffers, share of standard-cell area (own check)
     - 2,717, 5.56%
     - 2,572, 5.25%
   * - SLVT share of cells (own check)
     - 3.39%
     - 3.31%
   * - cells, cell area
     - 20,058, 2,999.8 um2
     - 19,921, 2,984.3 um2
   * - flat skew at SS, with the SRAM clock pins (own clock report)
     - 91.4 ps
     - 94.8 ps
   * - least SRAM advance, flat, SS and FF (own clock report)
     - 6.8 and 4.6 ps
     - 23.5 and 15.4 ps

The worst setup path is the same ``out_ready`` input path in both runs, and does not touch a macro. The macro input hold slack was taken with the timer on the ECO stage's netlist and parasitics. The hold repair works to its own 8 ps margin, so that figure moves with the repair and not only with the lead.

Open
----

- The tables stay on BUFx2, the smallest buffer, and lead by 30.4 and 31.0 ps at SS, and one pin of ``g_bank[1].u_state`` by 30.1 ps. That is over the 30 ps top of the window by up to 1.0 ps. The lane's sinks still span 39.0 ps, inside the 40 ps budget. Routing alone moves the tables' lead by several ps between runs (26.9 ps before, with the same size), because the branch net is routed afresh.
- The flat skew grew to 94.8 ps, against the limit of 100 ps.
- The top was not rebuilt on this lane. The own clock report and cell shares ran with the previous top layout and this lane's netlist and parasitics, and the flat timing check was not run.
