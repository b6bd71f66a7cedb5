.. Written by scripts/rst_table.py from excerpt.tsv; regenerate, do not edit.

.. list-table:: clk at u_lane0's clock pin and macro clock pins, flat, late arrivals (run r13)
   :header-rows: 1

   * - pin
     - arrival SS (ps)
     - arrival FF (ps)
     - lead SS (ps)
     - lead FF (ps)
   * - ``u_lane0/clk``
     - 265.5
     - 181.3
     - \-
     - \-
   * - ``u_lane0/g_bank[0].u_history.u_macro/rclk``
     - 425.2
     - 270.8
     - 24.1
     - 16.2
   * - ``u_lane0/g_bank[0].u_history.u_macro/wclk``
     - 424.5
     - 270.1
     - 24.8
     - 16.9
   * - ``u_lane0/g_bank[0].u_state.u_macro/rclk``
     - 424.5
     - 270.1
     - 24.8
     - 16.9
   * - ``u_lane0/g_bank[0].u_state.u_macro/wclk``
     - 423.8
     - 269.5
     - 25.4
     - 17.6
   * - ``u_lane0/g_bank[1].u_history.u_macro/rclk``
     - 421.3
     - 267.0
     - 27.9
     - 20.0
   * - ``u_lane0/g_bank[1].u_history.u_macro/wclk``
     - 420.7
     - 266.4
     - 28.6
     - 20.6
   * - ``u_lane0/g_bank[1].u_state.u_macro/rclk``
     - 420.4
     - 266.0
     - 28.9
     - 21.0
   * - ``u_lane0/g_bank[1].u_state.u_macro/wclk``
     - 419.7
     - 265.4
     - 29.5
     - 21.7
   * - ``u_lane0/g_bank[2].u_history.u_macro/rclk``
     - 422.1
     - 267.7
     - 27.2
     - 19.3
   * - ``u_lane0/g_bank[2].u_history.u_macro/wclk``
     - 421.4
     - 267.0
     - 27.8
     - 20.0
   * - ``u_lane0/g_bank[2].u_state.u_macro/rclk``
     - 420.9
     - 266.5
     - 28.3
     - 20.5
   * - ``u_lane0/g_bank[2].u_state.u_macro/wclk``
     - 420.2
     - 265.9
     - 29.0
     - 21.1
   * - ``u_lane0/g_bank[3].u_history.u_macro/rclk``
     - 421.3
     - 271.3
     - 28.0
     - 15.7
   * - ``u_lane0/g_bank[3].u_history.u_macro/wclk``
     - 420.6
     - 270.6
     - 28.6
     - 16.4
   * - ``u_lane0/g_bank[3].u_state.u_macro/rclk``
     - 425.2
     - 270.8
     - 24.0
     - 16.2
   * - ``u_lane0/g_bank[3].u_state.u_macro/wclk``
     - 424.6
     - 270.1
     - 24.7
     - 16.9
   * - ``u_lane0/g_table[0].u_table.u_macro/clk``
     - 418.9
     - 263.7
     - 30.4
     - 23.3
   * - ``u_lane0/g_table[1].u_table.u_macro/clk``
     - 419.5
     - 264.3
     - 29.8
     - 22.7
