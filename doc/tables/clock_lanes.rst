.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r13)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 265.5
     - 181.3
     - 441.8 to 457.3
     - 279.8 to 295.0
     - 24.0 to 30.4
     - 15.7 to 23.3
   * - ``u_lane1``
     - 265.6
     - 181.4
     - 441.9 to 457.5
     - 280.0 to 295.2
     - 24.0 to 30.4
     - 15.7 to 23.3
   * - ``u_lane2``
     - 266.6
     - 182.4
     - 443.0 to 458.6
     - 280.9 to 296.1
     - 24.0 to 30.4
     - 15.7 to 23.3
   * - ``u_lane3``
     - 266.4
     - 182.2
     - 442.7 to 458.3
     - 280.7 to 295.9
     - 24.0 to 30.4
     - 15.7 to 23.3
   * - ``u_lane4``
     - 275.3
     - 191.7
     - 451.1 to 466.6
     - 290.3 to 305.5
     - 24.1 to 30.5
     - 15.7 to 23.3
   * - ``u_lane5``
     - 275.0
     - 191.4
     - 450.7 to 466.2
     - 290.0 to 305.2
     - 24.1 to 30.5
     - 15.7 to 23.3
   * - ``u_lane6``
     - 275.3
     - 192.0
     - 451.2 to 466.7
     - 290.7 to 305.9
     - 24.1 to 30.5
     - 15.7 to 23.3
   * - ``u_lane7``
     - 275.5
     - 192.2
     - 451.4 to 467.0
     - 290.9 to 306.1
     - 24.1 to 30.5
     - 15.7 to 23.3
