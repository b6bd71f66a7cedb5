.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r23)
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
     - 10.8
     - ``u_ft_station2.u_data.q[167]``
     - ``u_ft_station2.u_data.q[151]``
     - 0
     - 244.8
     - 281.8
     - no
   * - dispatcher
     - 10.8
     - ``spare_7_flop``
     - ``u_dispatcher.quiet_count[12]``
     - 0
     - 242.9
     - 279.9
     - no
   * - lane port registers
     - 19.0
     - ``u_lane0/u_reporter.page_done``
     - ``u_return_path.g_lane[0].g_stage[0].held[1]``
     - 0
     - 252.6
     - 285.9
     - no
   * - SRAM macro inputs
     - 27.3
     - ``u_lane6/u_dfa.g_staging[0].held_word[8]``
     - ``u_lane6/g_table[1].u_table.u_macro``
     - 1
     - 262.4
     - 286.1
     - no
   * - other top registers
     - 7.5
     - ``apb_pwdata[29]``
     - ``u_apb_bridge.request_wdata[29]``
     - 0
     - \-
     - 36.2
     - no
