.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r07)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 261.4 to 274.2
     - 169.3 to 181.0
     - 280 or less at SS
   * - spread of the lane clock pins
     - 12.7
     - 11.7
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 194.7
     - 114.6
     - 220 or less at SS
   * - flop spread in one lane
     - 17.6
     - 15.8
     - 40 or less
   * - macro lead on the lane's mean flop
     - 6.8 to 26.5
     - 4.6 to 19.6
     - 20 to 30 at SS, 12 or more at FF
   * - top's own sinks
     - 437.3 to 511.2
     - 274.3 to 311.4
     - \-
   * - top's mean sink from the lanes' mean
     - 0.8
     - 2.4
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 419.7 to 511.2
     - 255.6 to 311.4
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 91.4
     - 55.8
     - plan 80, limit 100
   * - flat skew over flops alone
     - 74.0
     - 43.7
     - \-
