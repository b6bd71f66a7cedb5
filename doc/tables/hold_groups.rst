.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r31)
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
     - 10.0
     - ``u_ft_station1.u_data.q[166]``
     - ``u_ft_station1.u_data.q[21]``
     - 0
     - 253.0
     - 292.1
     - no
   * - dispatcher
     - 10.5
     - ``spare_4_flop``
     - ``u_dispatcher.bus_valid[3]``
     - 0
     - 255.5
     - 295.7
     - no
   * - lane port registers
     - 21.5
     - ``u_lane1/u_reporter.page_done``
     - ``u_return_path.g_lane[1].g_stage[0].held[1]``
     - 0
     - 265.9
     - 301.6
     - no
   * - SRAM macro inputs
     - 29.7
     - ``u_lane1/u_aligner.p_bytes[97]``
     - ``u_lane1/g_bank[1].u_history.u_macro``
     - 0
     - 269.9
     - 296.1
     - no
   * - other top registers
     - 6.8
     - ``apb_pwdata[16]``
     - ``u_apb_bridge.request_wdata[16]``
     - 0
     - \-
     - 39.7
     - no
