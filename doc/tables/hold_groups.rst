.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r13)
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
     - 9.1
     - ``u_ft_station0.u_data.q[250]``
     - ``u_ft_station0.u_data.q[192]``
     - 0
     - 252.9
     - 291.8
     - no
   * - dispatcher
     - 11.2
     - ``g_column[2].u_drop.g_channel[1].u_channel.link_data[29]``
     - ``u_dispatcher.bus_data[455]``
     - 0
     - 256.9
     - 298.0
     - no
   * - lane port registers
     - 15.7
     - ``u_lane3/u_reporter.out_data[12]``
     - ``g_link[3].g_relay[1].u_relay.skid_data[12]``
     - 0
     - 244.4
     - 294.6
     - no
   * - SRAM macro inputs
     - 20.0
     - ``u_lane7/u_dfa.g_staging[0].held_word[17]``
     - ``u_lane7/g_table[0].u_table.u_macro``
     - 1
     - 258.8
     - 274.8
     - no
   * - other top registers
     - 7.5
     - ``apb_paddr[0]``
     - ``u_apb_bridge.request_addr[0]``
     - 0
     - \-
     - 39.0
     - no
