.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r23)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 279.6
     - 192.9
     - 306.8
     - ``in_ready``
     - 19.0
     - ``sts_page_done``
   * - ``u_lane1``
     - 279.5
     - 192.8
     - 294.2
     - ``rst_n``
     - 23.2
     - ``sts_page_done``
   * - ``u_lane2``
     - 279.2
     - 192.6
     - 303.2
     - ``in_ready``
     - 43.5
     - ``in_data[44]``
   * - ``u_lane3``
     - 278.8
     - 192.3
     - 393.8
     - ``out_valid``
     - 31.1
     - ``out_data[28]``
   * - ``u_lane4``
     - 287.1
     - 200.4
     - 302.2
     - ``rst_n``
     - 52.2
     - ``in_data[36]``
   * - ``u_lane5``
     - 286.8
     - 200.1
     - 299.5
     - ``rst_n``
     - 53.1
     - ``in_data[21]``
   * - ``u_lane6``
     - 288.0
     - 201.4
     - 184.4
     - ``in_ready``
     - 43.5
     - ``in_data[63]``
   * - ``u_lane7``
     - 287.8
     - 201.2
     - 226.6
     - ``in_ready``
     - 40.0
     - ``in_data[39]``
