.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r07)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 261.6
     - 169.5
     - 230.1
     - ``scan_in[1]``
     - 10.9
     - ``out_data[13]``
   * - ``u_lane1``
     - 261.4
     - 169.3
     - 228.3
     - ``scan_in[1]``
     - 13.5
     - ``out_data[16]``
   * - ``u_lane2``
     - 274.2
     - 179.9
     - 141.3
     - ``scan_out[0]``
     - 31.6
     - ``out_data[35]``
   * - ``u_lane3``
     - 274.0
     - 179.8
     - 124.7
     - ``scan_in[1]``
     - 19.6
     - ``sts_page_error``
   * - ``u_lane4``
     - 265.6
     - 178.9
     - 39.7
     - ``scan_in[1]``
     - 29.3
     - ``sts_page_error``
   * - ``u_lane5``
     - 266.3
     - 179.7
     - 97.2
     - ``scan_in[0]``
     - 29.3
     - ``sts_page_done``
   * - ``u_lane6``
     - 266.7
     - 180.3
     - 31.5
     - ``scan_in[1]``
     - 37.7
     - ``sts_page_done``
   * - ``u_lane7``
     - 267.4
     - 181.0
     - 12.1
     - ``scan_in[1]``
     - 31.0
     - ``sts_page_error``
