.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r33)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 240.6 to 246.5
     - 161.7 to 167.7
     - 280 or less at SS
   * - spread of the lane clock pins
     - 5.9
     - 6.0
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 265.6
     - 164.8
     - 220 or less at SS
   * - flop spread in one lane
     - 45.1
     - 30.3
     - 40 or less
   * - macro lead on the lane's mean flop
     - 14.1 to 29.7
     - 6.6 to 17.1
     - 20 to 30 at SS, 12 or more at FF
   * - top's own sinks
     - 465.9 to 523.6
     - 285.1 to 342.5
     - \-
   * - top's mean sink from the lanes' mean
     - 5.7
     - 15.4
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 449.2 to 523.6
     - 285.1 to 342.5
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 74.4
     - 57.4
     - plan 80, limit 100
   * - flat skew over flops alone
     - 62.5
     - 57.4
     - \-
