.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r33)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 244.7
     - 166.0
     - 464.4 to 509.5
     - 300.3 to 330.6
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane1``
     - 244.7
     - 165.9
     - 464.4 to 509.5
     - 300.2 to 330.5
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane2``
     - 246.5
     - 167.7
     - 466.2 to 511.3
     - 302.0 to 332.4
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane3``
     - 246.5
     - 167.7
     - 466.2 to 511.3
     - 302.0 to 332.3
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane4``
     - 240.6
     - 161.7
     - 461.1 to 506.2
     - 296.2 to 326.5
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane5``
     - 240.7
     - 161.8
     - 461.2 to 506.3
     - 296.3 to 326.6
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane6``
     - 241.1
     - 162.4
     - 461.4 to 506.5
     - 296.8 to 327.1
     - 14.1 to 29.7
     - 6.6 to 17.1
   * - ``u_lane7``
     - 241.2
     - 162.4
     - 461.5 to 506.6
     - 296.9 to 327.2
     - 14.1 to 29.7
     - 6.6 to 17.1
