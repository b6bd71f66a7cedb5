.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: Each lane's clock pin and port paths, flat, functional mode (run r25)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - setup SS (ps)
     - at pin
     - hold FF (ps)
     - at pin
   * - ``u_lane0``
     - 249.1
     - 168.5
     - 292.9
     - ``in_ready``
     - 25.6
     - ``sts_page_done``
   * - ``u_lane1``
     - 249.1
     - 168.5
     - 393.7
     - ``in_ready``
     - 28.9
     - ``sts_page_done``
   * - ``u_lane2``
     - 249.7
     - 169.1
     - 297.0
     - ``in_ready``
     - 41.0
     - ``out_data[34]``
   * - ``u_lane3``
     - 249.8
     - 169.2
     - 298.1
     - ``in_ready``
     - 29.5
     - ``out_data[9]``
   * - ``u_lane4``
     - 247.4
     - 166.2
     - 284.1
     - ``in_ready``
     - 48.5
     - ``in_data[61]``
   * - ``u_lane5``
     - 244.3
     - 163.0
     - 284.5
     - ``in_ready``
     - 56.5
     - ``in_data[58]``
   * - ``u_lane6``
     - 247.3
     - 167.1
     - 219.7
     - ``rst_n``
     - 48.9
     - ``in_data[11]``
   * - ``u_lane7``
     - 247.4
     - 167.1
     - 216.8
     - ``rst_n``
     - 45.4
     - ``in_data[39]``
