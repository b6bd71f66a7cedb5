r19: sign-off of release 1.2
============================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit e771c8f with an empty build folder, from 00:42:36 to 01:52:20 UTC (70 min), and ended with exit status 0. Nothing was stopped or changed during the run. It rebuilt both levels from the RTL, ran the sign-off command on each and then the project's own checks. The lane's and the top's DEFs are byte for byte those of the last trial layouts of run r18, on which the record file's figures were taken (commit b618020).

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   port_skew/func/SS/clk 0.013715 ns (at most 0.058825), u_table_broadcast.tbl_data[108]$_DFF_P_/CLK at 0.4206, mean 0.4069; 0 of 783 port registers over
   flat timing: PASS, 0 failures      (func SS setup +36.10 ps, func FF hold +4.82 ps)
   clock report: PASS, 0 failures
   hold share 5.41% (lane), 3.50% (top), limit under 10%: PASS
   slvt share 3.45% (lane), 0.04% (top), limit at most 28%: PASS
   spare report: pass (both levels)
   scan shift rgx_lane: 2 chains, 1815 shift cycles a load, PASS
   scan shift rgx_top: 23 chains, 1815 shift cycles a load, PASS
   checks passed

``make handoff`` then wrote both levels' GDS, LEF, Liberty views for SS, TT and FF, netlists, SPEF and the constraints of both modes from this build folder in 23 s.

``make test`` passed in a clean clone of commit 8ee6f17 with an empty home folder, run beside this sign-off at two threads and four sign-off jobs: 21 steps, 0 failed, 25.7 min. CI runs it at twelve jobs alone, as run r17 did in 17.5 min.

Spare report
------------

.. code-block:: text

   spare report: rgx_lane, build/rgx_lane/eco/eco.def
   groups: 30, numbered 0 to 29
   spare cells: 390, 48.6 um2
   spare share: 1.98% of logic cells, 1.63% of their area
   nearest group: median 7.2 um, 99th percentile 14.1 um, farthest 16.2 um
   complete groups: 30 of 30 (kinds tie_high, tie_low, inv, buf, nand2, nor2, aoi21, oai21, aoi22, mux, xor2, xnor2, flop)
   spare report: rgx_top, build/rgx_top/eco/eco.def
   groups: 68, numbered 0 to 67
   spare cells: 846, 96.2 um2
   spare share: 3.05% of logic cells, 1.86% of their area
   nearest group: median 13.6 um, 99th percentile 27.1 um, farthest 38.3 um
   farthest logic cell: rebuffer1117 at (380.19, 32.00), 38.29 um from group 60 at (401.42, 0.14)
   complete groups: 68 of 68 (kinds tie_high, tie_low, inv, buf, nand2, nor2, aoi21, oai21, aoi22, mux, xor2, xnor2)
   revision reads 0x03
   rgx_lane: 390 spare cells left out, 48.6 um2      (of the hold-cell and SLVT shares)
   rgx_top: 846 spare cells left out, 96.2 um2

30 of the top's groups, those placed for the logic, hold a flop. The pictures below show each level's blocks (grey), logic cells (blue), spare groups (red) and, at the top, the revision cells (green, in the west region), drawn by ``make spare-pictures`` from this run's DEFs.

.. image:: ../doc/images/rgx_top_spares.png
   :width: 640

.. image:: ../doc/images/rgx_lane_spares.png
   :width: 240

Clock
-----

The lane's flop latency without the driving cell is 170.0 ps at SS, against 207 ps with it. The aim stage found 30 of the top's 59 sink sets more than 6 ps off the aim on the routed wires and rebuilt their chains. The table gives each of them in the top's own timing with the lanes' views, as offsets from the lanes' mean sink arrival in flat timing (441.7 ps). Sets whose chains were already at two buffers could come no earlier.

.. list-table:: Re-aimed sink sets at SS, ps from the lanes' flat mean sink arrival (441.7 ps)
   :header-rows: 1

   * - set
     - sinks
     - routed mean, before
     - chain before
     - chain after
     - mean after
     - earliest after
     - latest after
   * - ``gate0``
     - 43
     - -8.8
     - 5 BUFx6f
     - 5 BUFx6f
     - -8.0
     - -9.8
     - -7.3
   * - ``gate4``
     - 43
     - -5.5
     - 6 BUFx6f
     - 5 BUFx8
     - -15.7
     - -16.0
     - -15.4
   * - ``gate5``
     - 43
     - -5.7
     - 6 BUFx6f
     - 5 BUFx4
     - -12.5
     - -13.6
     - -11.8
   * - ``gate7``
     - 43
     - -4.8
     - 6 BUFx6f
     - 5 BUFx8
     - -15.7
     - -16.6
     - -15.1
   * - ``gate10``
     - 43
     - -6.1
     - 4 BUFx6f
     - 3 BUFx4
     - -13.2
     - -13.6
     - -12.8
   * - ``gate16``
     - 256
     - -4.6
     - 2 BUFx6f
     - 2 BUFx6f
     - -4.7
     - -9.5
     - -0.6
   * - ``gate17``
     - 256
     - +2.5
     - 2 BUFx2
     - 2 BUFx6f
     - -4.8
     - -6.6
     - -3.1
   * - ``gate20``
     - 129
     - -22.2
     - 2 BUFx4f
     - 2 BUFx4
     - -14.3
     - -15.6
     - -13.5
   * - ``gate23``
     - 129
     - -1.5
     - 2 BUFx6f
     - 2 BUFx6f
     - -1.5
     - -2.6
     - -0.7
   * - ``gate24``
     - 129
     - -0.8
     - 2 BUFx6f
     - 2 BUFx6f
     - -0.8
     - -1.6
     - +0.2
   * - ``gate25``
     - 129
     - -3.5
     - 2 BUFx6f
     - 2 BUFx6f
     - -3.4
     - -4.5
     - -1.5
   * - ``gate26``
     - 129
     - +2.3
     - 2 BUFx6f
     - 2 BUFx6f
     - +2.3
     - +0.8
     - +3.7
   * - ``gate27``
     - 129
     - -8.7
     - 3 BUFx6f
     - 3 BUFx6f
     - -8.4
     - -9.6
     - -7.0
   * - ``gate30``
     - 129
     - -8.7
     - 3 BUFx6f
     - 3 BUFx6f
     - -9.4
     - -10.4
     - -8.5
   * - ``gate31``
     - 129
     - -6.1
     - 2 BUFx6f
     - 2 BUFx6f
     - -6.2
     - -7.1
     - -5.1
   * - ``gate32``
     - 129
     - -8.2
     - 2 BUFx6f
     - 2 BUFx6f
     - -8.4
     - -10.2
     - -7.2
   * - ``gate33``
     - 129
     - -4.5
     - 2 BUFx6f
     - 2 BUFx6f
     - -4.7
     - -5.8
     - -2.9
   * - ``gate34``
     - 129
     - -2.5
     - 2 BUFx6f
     - 2 BUFx6f
     - -2.6
     - -4.0
     - -2.0
   * - ``gate40``
     - 129
     - -1.5
     - 2 BUFx6f
     - 2 BUFx6f
     - -1.6
     - -2.2
     - -0.6
   * - ``gate41``
     - 129
     - -7.9
     - 2 BUFx6f
     - 2 BUFx6f
     - -8.0
     - -8.6
     - -7.1
   * - ``gate42``
     - 129
     - +3.6
     - 2 BUFx6f
     - 2 BUFx6f
     - +3.5
     - +2.9
     - +4.3
   * - ``gate43``
     - 129
     - -8.5
     - 4 BUFx6f
     - 4 BUFx6f
     - -8.1
     - -9.0
     - -7.4
   * - ``gate46``
     - 129
     - -7.3
     - 4 BUFx6f
     - 4 BUFx6f
     - -5.9
     - -6.9
     - -5.3
   * - ``gate48``
     - 129
     - -4.5
     - 4 BUFx6f
     - 3 BUFx8
     - -15.1
     - -15.7
     - -14.1
   * - ``gate49``
     - 129
     - -9.2
     - 4 BUFx4f
     - 4 BUFx6f
     - -10.6
     - -11.1
     - -9.7
   * - ``spine0``
     - 728
     - -8.2
     - 4 BUFx6f
     - 4 BUFx6f
     - -7.9
     - -10.3
     - -5.6
   * - ``spine3``
     - 92
     - -1.6
     - 1 BUFx3
     - 2 BUFx10
     - -0.5
     - -4.3
     - +2.7
   * - ``station0``
     - 1
     - -27.2
     - 8 BUFx6f
     - 9 BUFx6f
     - -4.5
     - -4.5
     - -4.5
   * - ``station1``
     - 1
     - -4.1
     - 8 BUFx6f
     - 7 BUFx2
     - -10.5
     - -10.5
     - -10.5
   * - ``station2``
     - 1
     - -39.5
     - 8 BUFx10
     - 10 BUFx6f
     - +2.5
     - +2.5
     - +2.5

Over all 59 sets the top's sinks lie from 21.9 ps ahead to 4.3 ps behind the lanes' mean (before the aim stage the set means ran from 39.5 ps ahead to 3.6 ps behind). The flat clock report of this run gives:

.. list-table::
   :header-rows: 1

   * - figure, SS
     - target
     - release 1.1 (run r17)
     - release 1.2
   * - top's mean sink on the lanes' mean
     - within 25 ps, 10 ps ahead
     - 16.7 ps behind
     - 10.4 ps ahead
   * - top sinks on the lanes' mean
     - within 25 ps
     - 6.0 ps ahead to 51.7 ps behind
     - 21.9 ps ahead to 4.3 ps behind
   * - flat skew
     - 80 ps
     - 87.0 ps
     - 49.4 ps
   * - port skew of the command
     - 58.8 ps
     - 37.2 ps (``u_ft_station1.out_valid``)
     - 13.7 ps
   * - lane clock pins
     - at most 280 ps, within 15 ps
     - 265.5 to 275.5 ps
     - 275.7 to 282.3 ps
   * - macro lead, SS
     - 20 to 30 ps
     - 24.0 to 31.0 ps
     - 20.4 to 31.1 ps
   * - macro lead, FF
     - at least 12 ps
     - 15.7 ps or more
     - 5.7 to 15.0 ps

The macro lead misses at FF, and by 1.1 ps at SS, and the latest lane pin misses its budget by 2.3 ps (README, open items).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level, check
     - release 1.1 (run r17)
     - release 1.2
   * - lane, setup at SS
     - +8.1 ps, ``out_ready`` to ``u_replay.credit[2]``
     - +13.4 ps, ``out_ready`` to ``u_replay.credit[3]``
   * - lane, hold at FF
     - +7.5 ps, ``u_dfa.g_accept[2].flags[10]`` to the scan input of ``u_dfa.g_accept[6].flags[26]``
     - +5.5 ps, ``u_dfa.g_class[11].classes[19]`` to the scan input of ``u_dfa.g_class[9].classes[13]``
   * - top, setup at SS
     - +46.1 ps, ``scan_in[12]`` to ``u_lane6/scan_in[0]``
     - +66.7 ps, ``scan_in[15]`` to ``u_lane7/scan_in[1]``
   * - top, hold at FF
     - +7.1 ps, ``apb_pwdata[12]`` to ``u_apb_bridge.request_wdata[12]``
     - +7.3 ps, ``apb_pwdata[8]`` to ``u_apb_bridge.request_wdata[8]``
   * - flat, setup at SS
     - +30.8 ps
     - +36.1 ps, to ``u_lane0/u_replay.credit[2]``
   * - flat, hold at FF
     - +7.5 ps
     - +4.8 ps, to the scan input of ``u_ft_station2.out_valid``

No figure lost more than 5 ps: the lane's hold lost 2.0 ps and flat hold 2.7 ps, both on scan-input hops, and every setup figure gained.

Not run
-------

- The command's DRC ran on its default draw of 340 of the top's 1,700 windows; no other draw was run on the 1.2 top.
- The layout pictures of both levels (``make pictures``) were not redrawn; the routed pictures in the README are release 1.0's.
- The bench runs only at the one clock ratio of the command's bench (10 ns ``apb_clk`` against 1.1765 ns ``clk``).
