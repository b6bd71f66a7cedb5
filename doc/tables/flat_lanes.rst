.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r13)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 265.5
     - 181.3
     - 206.3
     - ``scan_in[0]``
     - 16.4
     - ``out_data[12]``
   * - ``u_lane1``
     - 265.6
     - 181.4
     - 212.0
     - ``scan_in[0]``
     - 17.1
     - ``out_data[10]``
   * - ``u_lane2``
     - 266.6
     - 182.4
     - 144.3
     - ``scan_in[0]``
     - 25.4
     - ``out_data[16]``
   * - ``u_lane3``
     - 266.4
     - 182.2
     - 149.6
     - ``scan_in[0]``
     - 15.7
     - ``out_data[12]``
   * - ``u_lane4``
     - 275.3
     - 191.7
     - 94.2
     - ``scan_in[0]``
     - 32.9
     - ``sts_page_done``
   * - ``u_lane5``
     - 275.0
     - 191.4
     - 87.2
     - ``scan_in[0]``
     - 26.1
     - ``sts_page_done``
   * - ``u_lane6``
     - 275.3
     - 192.0
     - 68.5
     - ``scan_in[0]``
     - 67.8
     - ``tbl_data[8]``
   * - ``u_lane7``
     - 275.5
     - 192.2
     - 74.5
     - ``scan_in[0]``
     - 68.9
     - ``tbl_data[8]``
