.. Written by scripts/rst_table.py from lanes.tsv; regenerate, do not edit.

.. list-table:: clk at each lane, flat, late arrivals (run r25)
   :header-rows: 1

   * - placement
     - clock pin SS (ps)
     - clock pin FF (ps)
     - flops SS (ps)
     - flops FF (ps)
     - macro lead SS (ps)
     - macro lead FF (ps)
   * - ``u_lane0``
     - 249.1
     - 168.5
     - 439.5 to 465.0
     - 286.0 to 304.2
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane1``
     - 249.1
     - 168.5
     - 439.6 to 465.1
     - 286.0 to 304.2
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane2``
     - 249.7
     - 169.1
     - 440.3 to 465.8
     - 286.6 to 304.8
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane3``
     - 249.8
     - 169.2
     - 440.3 to 465.9
     - 286.7 to 304.9
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane4``
     - 247.4
     - 166.2
     - 443.7 to 469.2
     - 287.1 to 305.3
     - 20.2 to 24.1
     - 14.3 to 17.7
   * - ``u_lane5``
     - 244.3
     - 163.0
     - 439.6 to 465.1
     - 283.1 to 301.3
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane6``
     - 247.3
     - 167.1
     - 438.4 to 463.9
     - 284.7 to 302.9
     - 20.2 to 24.1
     - 14.3 to 17.6
   * - ``u_lane7``
     - 247.4
     - 167.1
     - 438.4 to 463.9
     - 284.7 to 302.9
     - 20.2 to 24.1
     - 14.3 to 17.6
