.. Written by scripts/rst_table.py from summary.tsv; regenerate, do not edit.

.. list-table:: clk insertion and skew, flat, late arrivals (run r23)
   :header-rows: 1

   * - clk figure (ps)
     - SS
     - FF
     - plan
   * - lane clock pins
     - 278.8 to 288.0
     - 192.3 to 201.4
     - 280 or less at SS
   * - spread of the lane clock pins
     - 9.2
     - 9.1
     - 15 or less at SS
   * - deepest lane flop below its lane's pin
     - 184.3
     - 108.9
     - 220 or less at SS
   * - flop spread in one lane
     - 25.3
     - 18.6
     - 40 or less
   * - macro lead on the lane's mean flop
     - 16.7 to 33.2
     - 13.6 to 18.2
     - 20 to 30 at SS, 12 or more at FF
   * - top's own sinks
     - 431.8 to 462.9
     - 270.8 to 292.1
     - \-
   * - top's mean sink from the lanes' mean
     - 10.5
     - 18.6
     - 25 or less
   * - flat insertion, every flop and macro pin
     - 419.6 to 471.9
     - 270.8 to 310.2
     - plan 520, limit 595
   * - flat skew, with the macro pins
     - 52.3
     - 39.4
     - plan 80, limit 100
   * - flat skew over flops alone
     - 40.1
     - 39.4
     - \-
