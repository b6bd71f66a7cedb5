.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r25)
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
     - 8.8
     - ``u_ft_station2.u_data.q[189]``
     - ``u_ft_station2.u_data.q[108]``
     - 0
     - 241.0
     - 277.4
     - no
   * - dispatcher
     - 10.7
     - ``u_dispatcher.quiet_count[5]``
     - ``u_dispatcher.quiet_count[4]``
     - 0
     - 243.2
     - 283.4
     - no
   * - lane port registers
     - 25.6
     - ``u_lane0/u_reporter.page_done``
     - ``u_return_path.g_lane[0].g_stage[0].held[1]``
     - 0
     - 255.9
     - 284.6
     - no
   * - SRAM macro inputs
     - 26.2
     - ``u_lane1/u_dfa.g_staging[0].held_word[30]``
     - ``u_lane1/g_table[0].u_table.u_macro``
     - 2
     - 259.6
     - 281.7
     - no
   * - other top registers
     - 6.7
     - ``apb_paddr[7]``
     - ``u_apb_bridge.request_addr[7]``
     - 0
     - \-
     - 37.5
     - no
