.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r31)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 240.4 to 246.4
     - 161.5 to 167.7
     - 280 or less at SS
   * - spread of the lane clock pins
     - 6.0
     - 6.1
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 265.5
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
     - 466.0 to 523.2
     - 285.3 to 342.0
     - \-
   * - top's mean sink from the lanes' mean
     - 5.7
     - 15.4
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 448.9 to 523.2
     - 285.3 to 342.0
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 74.4
     - 56.6
     - plan 80, limit 100
   * - flat skew over flops alone
     - 62.4
     - 56.6
     - \-
