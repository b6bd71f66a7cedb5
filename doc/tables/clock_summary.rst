.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r13)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 265.5 to 275.5
     - 181.3 to 192.2
     - 280 or less at SS
   * - spread of the lane clock pins
     - 10.1
     - 10.9
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 191.9
     - 113.9
     - 220 or less at SS
   * - flop spread in one lane
     - 15.5
     - 15.2
     - 40 or less
   * - macro lead on the lane's mean flop
     - 24.0 to 30.5
     - 15.7 to 23.3
     - 20 to 30 at SS, 12 or more at FF
   * - top's own sinks
     - 448.2 to 505.9
     - 275.2 to 315.4
     - \-
   * - top's mean sink from the lanes' mean
     - 16.7
     - 1.2
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 418.9 to 505.9
     - 263.7 to 315.4
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 87.0
     - 51.7
     - plan 80, limit 100
   * - flat skew over flops alone
     - 64.1
     - 40.2
     - \-
