.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r31)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 244.5
     - 165.8
     - 339.4
     - ``in_ready``
     - 25.0
     - ``sts_page_error``
   * - ``u_lane1``
     - 244.5
     - 165.8
     - 274.6
     - ``in_ready``
     - 21.5
     - ``sts_page_done``
   * - ``u_lane2``
     - 246.4
     - 167.7
     - 130.2
     - ``in_ready``
     - 38.5
     - ``in_data[31]``
   * - ``u_lane3``
     - 246.4
     - 167.6
     - 269.2
     - ``in_ready``
     - 26.8
     - ``out_data[23]``
   * - ``u_lane4``
     - 240.4
     - 161.5
     - 202.1
     - ``out_valid``
     - 52.1
     - ``in_data[49]``
   * - ``u_lane5``
     - 240.4
     - 161.6
     - 263.2
     - ``rst_n``
     - 47.9
     - ``out_data[24]``
   * - ``u_lane6``
     - 240.9
     - 162.3
     - 165.1
     - ``rst_n``
     - 57.0
     - ``tbl_addr[6]``
   * - ``u_lane7``
     - 241.0
     - 162.3
     - 86.0
     - ``in_ready``
     - 56.6
     - ``in_data[22]``
