.. Written by scripts/rst_table.py from excerpt.tsv; regenerate, do not edit.

.. list-table:: clk at u_lane0's clock pin and macro clock pins, flat, late arrivals (run r33)
   :header-rows: 1

   * - pin
     - arrival SS (ps)
     - arrival FF (ps)
     - lead SS (ps)
     - lead FF (ps)
   * - ``u_lane0/clk``
     - 244.7
     - 166.0
     - \-
     - \-
   * - ``u_lane0/g_bank[0].u_history.u_macro/rclk``
     - 456.6
     - 297.5
     - 25.6
     - 15.7
   * - ``u_lane0/g_bank[0].u_history.u_macro/wclk``
     - 456.4
     - 297.3
     - 25.8
     - 15.9
   * - ``u_lane0/g_bank[0].u_state.u_macro/rclk``
     - 456.4
     - 296.3
     - 25.8
     - 16.9
   * - ``u_lane0/g_bank[0].u_state.u_macro/wclk``
     - 457.5
     - 298.4
     - 24.7
     - 14.8
   * - ``u_lane0/g_bank[1].u_history.u_macro/rclk``
     - 457.0
     - 296.4
     - 25.2
     - 16.8
   * - ``u_lane0/g_bank[1].u_history.u_macro/wclk``
     - 456.9
     - 296.3
     - 25.3
     - 16.9
   * - ``u_lane0/g_bank[1].u_state.u_macro/rclk``
     - 456.9
     - 296.2
     - 25.3
     - 17.0
   * - ``u_lane0/g_bank[1].u_state.u_macro/wclk``
     - 456.7
     - 296.1
     - 25.5
     - 17.1
   * - ``u_lane0/g_bank[2].u_history.u_macro/rclk``
     - 468.1
     - 306.6
     - 14.1
     - 6.6
   * - ``u_lane0/g_bank[2].u_history.u_macro/wclk``
     - 467.8
     - 306.4
     - 14.4
     - 6.8
   * - ``u_lane0/g_bank[2].u_state.u_macro/rclk``
     - 467.9
     - 306.5
     - 14.3
     - 6.7
   * - ``u_lane0/g_bank[2].u_state.u_macro/wclk``
     - 467.8
     - 306.4
     - 14.4
     - 6.8
   * - ``u_lane0/g_bank[3].u_history.u_macro/rclk``
     - 459.6
     - 303.2
     - 22.6
     - 10.0
   * - ``u_lane0/g_bank[3].u_history.u_macro/wclk``
     - 459.6
     - 303.2
     - 22.6
     - 9.9
   * - ``u_lane0/g_bank[3].u_state.u_macro/rclk``
     - 459.2
     - 302.7
     - 23.0
     - 10.5
   * - ``u_lane0/g_bank[3].u_state.u_macro/wclk``
     - 459.2
     - 302.7
     - 23.0
     - 10.5
   * - ``u_lane0/g_table[0].u_table.u_macro/clk``
     - 453.8
     - 304.5
     - 28.4
     - 8.7
   * - ``u_lane0/g_table[1].u_table.u_macro/clk``
     - 452.5
     - 303.6
     - 29.7
     - 9.6
