.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r23)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 279.6
     - 192.9
     - 438.5 to 463.8
     - 283.1 to 301.6
     - 16.7 to 33.1
     - 13.7 to 18.2
   * - ``u_lane1``
     - 279.5
     - 192.8
     - 438.4 to 463.6
     - 283.0 to 301.5
     - 16.7 to 33.1
     - 13.7 to 18.2
   * - ``u_lane2``
     - 279.2
     - 192.6
     - 438.2 to 463.5
     - 282.9 to 301.5
     - 16.7 to 33.0
     - 13.6 to 18.2
   * - ``u_lane3``
     - 278.8
     - 192.3
     - 437.8 to 463.0
     - 282.5 to 301.0
     - 16.7 to 33.0
     - 13.7 to 18.2
   * - ``u_lane4``
     - 287.1
     - 200.4
     - 445.6 to 470.9
     - 290.7 to 309.2
     - 16.8 to 33.2
     - 13.7 to 18.2
   * - ``u_lane5``
     - 286.8
     - 200.1
     - 445.2 to 470.6
     - 290.3 to 308.9
     - 16.8 to 33.2
     - 13.7 to 18.2
   * - ``u_lane6``
     - 288.0
     - 201.4
     - 446.6 to 471.9
     - 291.7 to 310.2
     - 16.8 to 33.2
     - 13.6 to 18.2
   * - ``u_lane7``
     - 287.8
     - 201.2
     - 446.4 to 471.7
     - 291.5 to 310.1
     - 16.8 to 33.2
     - 13.6 to 18.2
