.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r33)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 244.7
     - 166.0
     - 340.7
     - ``in_ready``
     - 24.7
     - ``sts_page_error``
   * - ``u_lane1``
     - 244.7
     - 165.9
     - 275.2
     - ``in_ready``
     - 21.1
     - ``sts_page_done``
   * - ``u_lane2``
     - 246.5
     - 167.7
     - 131.7
     - ``in_ready``
     - 38.5
     - ``in_data[31]``
   * - ``u_lane3``
     - 246.5
     - 167.7
     - 268.4
     - ``in_ready``
     - 27.0
     - ``out_data[23]``
   * - ``u_lane4``
     - 240.6
     - 161.7
     - 200.0
     - ``out_valid``
     - 53.1
     - ``in_data[51]``
   * - ``u_lane5``
     - 240.7
     - 161.8
     - 260.1
     - ``rst_n``
     - 49.4
     - ``out_data[24]``
   * - ``u_lane6``
     - 241.1
     - 162.4
     - 162.7
     - ``rst_n``
     - 57.3
     - ``tbl_addr[6]``
   * - ``u_lane7``
     - 241.2
     - 162.4
     - 81.8
     - ``in_ready``
     - 56.5
     - ``in_data[22]``
