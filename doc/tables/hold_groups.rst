.. Written by scripts/rst_table.py from hold_groups.tsv; regenerate, do not edit.

.. list-table:: Worst hold path of each group at FF, flat, functional mode (run r33)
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
     - 252.8
     - 291.8
     - no
   * - dispatcher
     - 10.6
     - ``spare_4_flop``
     - ``u_dispatcher.bus_valid[3]``
     - 0
     - 255.5
     - 295.7
     - no
   * - lane port registers
     - 21.1
     - ``u_lane1/u_reporter.page_done``
     - ``u_return_path.g_lane[1].g_stage[0].held[1]``
     - 0
     - 266.0
     - 302.1
     - no
   * - SRAM macro inputs
     - 29.7
     - ``u_lane1/u_aligner.p_bytes[97]``
     - ``u_lane1/g_bank[1].u_history.u_macro``
     - 0
     - 270.1
     - 296.3
     - no
   * - other top registers
     - 6.8
     - ``apb_pwdata[16]``
     - ``u_apb_bridge.request_wdata[16]``
     - 0
     - \-
     - 39.7
     - no
