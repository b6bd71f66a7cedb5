.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r31)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 244.5
     - 165.8
     - 464.2 to 509.3
     - 300.1 to 330.4
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane1``
     - 244.5
     - 165.8
     - 464.2 to 509.2
     - 300.1 to 330.4
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane2``
     - 246.4
     - 167.7
     - 466.1 to 511.2
     - 302.0 to 332.3
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane3``
     - 246.4
     - 167.6
     - 466.1 to 511.2
     - 301.9 to 332.2
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane4``
     - 240.4
     - 161.5
     - 460.8 to 505.9
     - 296.0 to 326.3
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane5``
     - 240.4
     - 161.6
     - 460.9 to 506.0
     - 296.1 to 326.4
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane6``
     - 240.9
     - 162.3
     - 461.3 to 506.3
     - 296.7 to 327.0
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane7``
     - 241.0
     - 162.3
     - 461.3 to 506.4
     - 296.8 to 327.1
     - 14.1 to 29.7
     - 6.6 to 17.1
