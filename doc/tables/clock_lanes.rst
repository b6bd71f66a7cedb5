.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r07)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 261.6
     - 169.5
     - 437.4 to 454.9
     - 268.0 to 283.8
     - 7.2 to 26.2
     - 4.7 to 19.4
   * - ``u_lane1``
     - 261.4
     - 169.3
     - 437.2 to 454.7
     - 267.8 to 283.5
     - 7.2 to 26.2
     - 4.7 to 19.5
   * - ``u_lane2``
     - 274.2
     - 179.9
     - 451.4 to 468.9
     - 278.7 to 294.5
     - 6.8 to 25.8
     - 4.6 to 19.3
   * - ``u_lane3``
     - 274.0
     - 179.8
     - 451.2 to 468.7
     - 278.6 to 294.3
     - 6.9 to 25.8
     - 4.6 to 19.3
   * - ``u_lane4``
     - 265.6
     - 178.9
     - 439.1 to 456.6
     - 276.8 to 292.6
     - 7.5 to 26.5
     - 4.9 to 19.6
   * - ``u_lane5``
     - 266.3
     - 179.7
     - 440.1 to 457.6
     - 277.7 to 293.5
     - 7.5 to 26.4
     - 4.8 to 19.6
   * - ``u_lane6``
     - 266.7
     - 180.3
     - 440.1 to 457.7
     - 278.2 to 294.0
     - 7.5 to 26.5
     - 4.9 to 19.6
   * - ``u_lane7``
     - 267.4
     - 181.0
     - 441.1 to 458.7
     - 279.1 to 294.9
     - 7.5 to 26.4
     - 4.8 to 19.6
