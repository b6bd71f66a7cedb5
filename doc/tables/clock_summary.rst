.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r25)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 244.3 to 249.8
     - 163.0 to 169.2
     - 280 or less at SS
   * - spread of the lane clock pins
     - 5.5
     - 6.2
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 221.8
     - 139.1
     - 220 or less at SS
   * - flop spread in one lane
     - 25.5
     - 18.2
     - 40 or less
   * - macro lead on the lane's mean flop
     - 20.2 to 24.1
     - 14.3 to 17.7
     - 20 to 30 at SS, 12 or more at FF
   * - top's own sinks
     - 437.4 to 492.9
     - 270.7 to 316.8
     - \-
   * - top's mean sink from the lanes' mean
     - 3.9
     - 14.0
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 430.3 to 492.9
     - 270.7 to 316.8
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 62.7
     - 46.1
     - plan 80, limit 100
   * - flat skew over flops alone
     - 55.5
     - 46.1
     - \-
