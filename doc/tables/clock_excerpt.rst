.. Written by scripts/rst_table.py from excerpt.tsv; regenerate, do not edit.

.. list-table:: clk at u_lane0's clock pin and macro clock pins, flat, late arrivals (run r23)
   :header-rows: 1

   * - pin
     - arrival SS (ps)
     - arrival FF (ps)
     - lead SS (ps)
     - lead FF (ps)
   * - ``u_lane0/clk``
     - 279.6
     - 192.9
     - \-
     - \-
   * - ``u_lane0/g_bank[0].u_history.u_macro/rclk``
     - 422.1
     - 278.3
     - 31.3
     - 16.5
   * - ``u_lane0/g_bank[0].u_history.u_macro/wclk``
     - 421.5
     - 277.6
     - 31.9
     - 17.2
   * - ``u_lane0/g_bank[0].u_state.u_macro/rclk``
     - 421.0
     - 277.2
     - 32.4
     - 17.6
   * - ``u_lane0/g_bank[0].u_state.u_macro/wclk``
     - 420.3
     - 276.6
     - 33.1
     - 18.2
   * - ``u_lane0/g_bank[1].u_history.u_macro/rclk``
     - 435.1
     - 281.1
     - 18.3
     - 13.7
   * - ``u_lane0/g_bank[1].u_history.u_macro/wclk``
     - 434.4
     - 280.5
     - 19.0
     - 14.4
   * - ``u_lane0/g_bank[1].u_state.u_macro/rclk``
     - 432.9
     - 278.9
     - 20.5
     - 15.9
   * - ``u_lane0/g_bank[1].u_state.u_macro/wclk``
     - 433.0
     - 279.0
     - 20.4
     - 15.8
   * - ``u_lane0/g_bank[2].u_history.u_macro/rclk``
     - 434.3
     - 280.3
     - 19.1
     - 14.5
   * - ``u_lane0/g_bank[2].u_history.u_macro/wclk``
     - 433.7
     - 279.6
     - 19.7
     - 15.2
   * - ``u_lane0/g_bank[2].u_state.u_macro/rclk``
     - 433.4
     - 279.4
     - 20.0
     - 15.4
   * - ``u_lane0/g_bank[2].u_state.u_macro/wclk``
     - 432.7
     - 278.7
     - 20.7
     - 16.1
   * - ``u_lane0/g_bank[3].u_history.u_macro/rclk``
     - 425.0
     - 280.8
     - 28.4
     - 14.0
   * - ``u_lane0/g_bank[3].u_history.u_macro/wclk``
     - 424.4
     - 280.2
     - 29.1
     - 14.7
   * - ``u_lane0/g_bank[3].u_state.u_macro/rclk``
     - 423.1
     - 278.9
     - 30.3
     - 15.9
   * - ``u_lane0/g_bank[3].u_state.u_macro/wclk``
     - 423.2
     - 279.1
     - 30.2
     - 15.8
   * - ``u_lane0/g_table[0].u_table.u_macro/clk``
     - 436.3
     - 277.0
     - 17.1
     - 17.8
   * - ``u_lane0/g_table[1].u_table.u_macro/clk``
     - 436.7
     - 277.4
     - 16.7
     - 17.4
