.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r07)
   :header-rows: 1

   * - group
     - hold FF (ps)
     - launch
     - capture
     - hold cells
     - launch clock (ps)
     - capture clock (ps)
     - risk (under 5 ps)
   * - feedthrough stations
     - 8.2
     - ``u_ft_station1.u_data.q[136]``
     - ``u_ft_station1.u_data.q[207]``
     - 0
     - 249.5
     - 286.6
     - no
   * - dispatcher
     - 7.8
     - ``g_column[2].u_drop.g_channel[1].u_channel.link_data[36]``
     - ``u_dispatcher.bus_data[468]``
     - 0
     - 244.5
     - 280.6
     - no
   * - lane port registers
     - 10.9
     - ``u_lane0/u_reporter.out_data[13]``
     - ``g_link[0].g_relay[0].u_relay.skid_data[13]``
     - 0
     - 233.8
     - 286.8
     - no
   * - SRAM macro inputs
     - 23.5
     - ``u_lane2/u_parser.g_queue[2].stored[19]``
     - ``u_lane2/g_bank[2].u_history.u_macro``
     - 0
     - 242.8
     - 275.9
     - no
   * - other top registers
     - 6.9
     - ``apb_pwdata[9]``
     - ``u_apb_bridge.request_wdata[9]``
     - 0
     - \-
     - 45.3
     - no
