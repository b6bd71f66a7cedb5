.. Written by scripts/rst_table.py from excerpt.tsv; regenerate, do not edit.

.. list-table:: clk at u_lane0's clock pin and macro clock pins, flat, late arrivals (run r07)
   :header-rows: 1

   * - pin
     - arrival SS (ps)
     - arrival FF (ps)
     - lead SS (ps)
     - lead FF (ps)
   * - ``u_lane0/clk``
     - 261.6
     - 169.5
     - \-
     - \-
   * - ``u_lane0/g_bank[0].u_history.u_macro/rclk``
     - 434.2
     - 266.5
     - 12.0
     - 8.8
   * - ``u_lane0/g_bank[0].u_history.u_macro/wclk``
     - 433.5
     - 265.8
     - 12.7
     - 9.5
   * - ``u_lane0/g_bank[0].u_state.u_macro/rclk``
     - 433.6
     - 265.9
     - 12.6
     - 9.4
   * - ``u_lane0/g_bank[0].u_state.u_macro/wclk``
     - 432.9
     - 265.3
     - 13.2
     - 10.1
   * - ``u_lane0/g_bank[1].u_history.u_macro/rclk``
     - 430.3
     - 262.7
     - 15.9
     - 12.6
   * - ``u_lane0/g_bank[1].u_history.u_macro/wclk``
     - 429.6
     - 262.1
     - 16.5
     - 13.3
   * - ``u_lane0/g_bank[1].u_state.u_macro/rclk``
     - 429.6
     - 261.9
     - 16.6
     - 13.4
   * - ``u_lane0/g_bank[1].u_state.u_macro/wclk``
     - 428.9
     - 261.3
     - 17.3
     - 14.0
   * - ``u_lane0/g_bank[2].u_history.u_macro/rclk``
     - 432.7
     - 265.1
     - 13.4
     - 10.3
   * - ``u_lane0/g_bank[2].u_history.u_macro/wclk``
     - 432.1
     - 264.4
     - 14.1
     - 10.9
   * - ``u_lane0/g_bank[2].u_state.u_macro/rclk``
     - 431.7
     - 264.0
     - 14.5
     - 11.3
   * - ``u_lane0/g_bank[2].u_state.u_macro/wclk``
     - 431.0
     - 263.4
     - 15.2
     - 12.0
   * - ``u_lane0/g_bank[3].u_history.u_macro/rclk``
     - 439.0
     - 270.6
     - 7.2
     - 4.7
   * - ``u_lane0/g_bank[3].u_history.u_macro/wclk``
     - 438.3
     - 270.0
     - 7.9
     - 5.4
   * - ``u_lane0/g_bank[3].u_state.u_macro/rclk``
     - 438.1
     - 269.9
     - 8.1
     - 5.4
   * - ``u_lane0/g_bank[3].u_state.u_macro/wclk``
     - 437.4
     - 269.2
     - 8.8
     - 6.1
   * - ``u_lane0/g_table[0].u_table.u_macro/clk``
     - 420.0
     - 255.9
     - 26.2
     - 19.4
   * - ``u_lane0/g_table[1].u_table.u_macro/clk``
     - 420.5
     - 256.4
     - 25.6
     - 18.9
