.. Written by scripts/rst_table.py from excerpt.tsv; regenerate, do not edit.

.. list-table:: clk at u_lane0's clock pin and macro clock pins, flat, late arrivals (run r25)
   :header-rows: 1

   * - pin
     - arrival SS (ps)
     - arrival FF (ps)
     - lead SS (ps)
     - lead FF (ps)
   * - ``u_lane0/clk``
     - 249.1
     - 168.5
     - \-
     - \-
   * - ``u_lane0/g_bank[0].u_history.u_macro/rclk``
     - 433.5
     - 282.6
     - 22.0
     - 15.3
   * - ``u_lane0/g_bank[0].u_history.u_macro/wclk``
     - 433.3
     - 282.4
     - 22.2
     - 15.5
   * - ``u_lane0/g_bank[0].u_state.u_macro/rclk``
     - 433.2
     - 282.3
     - 22.3
     - 15.6
   * - ``u_lane0/g_bank[0].u_state.u_macro/wclk``
     - 433.7
     - 282.6
     - 21.8
     - 15.3
   * - ``u_lane0/g_bank[1].u_history.u_macro/rclk``
     - 432.6
     - 280.4
     - 22.9
     - 17.5
   * - ``u_lane0/g_bank[1].u_history.u_macro/wclk``
     - 432.5
     - 280.3
     - 23.0
     - 17.6
   * - ``u_lane0/g_bank[1].u_state.u_macro/rclk``
     - 432.6
     - 280.3
     - 22.9
     - 17.6
   * - ``u_lane0/g_bank[1].u_state.u_macro/wclk``
     - 432.5
     - 280.3
     - 23.0
     - 17.6
   * - ``u_lane0/g_bank[2].u_history.u_macro/rclk``
     - 431.9
     - 282.5
     - 23.6
     - 15.4
   * - ``u_lane0/g_bank[2].u_history.u_macro/wclk``
     - 431.6
     - 282.3
     - 24.0
     - 15.6
   * - ``u_lane0/g_bank[2].u_state.u_macro/rclk``
     - 431.4
     - 282.1
     - 24.1
     - 15.8
   * - ``u_lane0/g_bank[2].u_state.u_macro/wclk``
     - 435.4
     - 283.6
     - 20.2
     - 14.3
   * - ``u_lane0/g_bank[3].u_history.u_macro/rclk``
     - 433.4
     - 282.1
     - 22.1
     - 15.8
   * - ``u_lane0/g_bank[3].u_history.u_macro/wclk``
     - 433.4
     - 282.1
     - 22.1
     - 15.8
   * - ``u_lane0/g_bank[3].u_state.u_macro/rclk``
     - 433.1
     - 281.7
     - 22.5
     - 16.2
   * - ``u_lane0/g_bank[3].u_state.u_macro/wclk``
     - 433.2
     - 281.8
     - 22.4
     - 16.1
   * - ``u_lane0/g_table[0].u_table.u_macro/clk``
     - 433.0
     - 281.6
     - 22.6
     - 16.3
   * - ``u_lane0/g_table[1].u_table.u_macro/clk``
     - 434.1
     - 282.3
     - 21.5
     - 15.6
