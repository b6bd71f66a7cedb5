r22: trial layouts of release 2.0 at 1 GHz
==========================================

The trial builds both levels from the working copy against the 1 GHz functional constraints (``constraints/*.ghz.func.sdc``), with the scan flops, clock gates, OCV and uncertainty of the sign-off constraints in. Each level was judged after synthesis, at placement, at global route and after the ECO stage, in a build folder of its own. The lane took about 3 minutes from synthesis to GDS and the top about 6.

First trial
-----------

Synthesis at 1 GHz gave the lane 16,038 cells (15,535 at 850 MHz) and 15.6% SLVT cells (12.1%). Its estimate of the worst path was +11.1 ps, from ``u_dfa.state[3]`` to a clock gate of the match reporter. The top gave 21,057 cells and 1.8% SLVT.

The worst paths of each class in the first trial, at SS:

.. list-table::
   :header-rows: 1

   * - class
     - stage
     - slack
     - path
   * - lane, register to register
     - global route
     - +20.0 ps
     - ``scan_in[0]`` to a spare flop, then ``u_reporter.out_data`` to ``u_parser.slot`` (+23.6 ps)
   * - lane, DFA loop
     - global route
     - more than +20 ps
     - not among the 20 worst paths of the stage's report
   * - lane ports
     - global route
     - -49.8 ps
     - ``out_ready`` to ``u_replay.credit[3]``, 10 endpoints from ``out_ready`` below 0
   * - top, scan ports in functional mode
     - global route
     - -185.4 ps
     - ``u_lane6/scan_out[0]`` to ``scan_out[12]``, ten buffers along 430 um of spine
   * - top, links and other registers
     - global route, placement estimate
     - -5.6 ps
     - ``u_dispatcher.page_ready[6]``, left to repair

Every lane path that starts at a register met 1 GHz at global route. The lane's misses all start at ``out_ready``, which passes through the record FIFO's pop into the credit count of the replay unit (about 20 cells, 345 ps). At the top every miss below -10 ps was a scan port of a lane in column 2 or 3.

Fixes
-----

* ``out_ready`` keeps 500 ps inside the lane in both grades. It comes from the first relay register of the lane's match link, within 60 um of the lane's pins, so the top's part is a clock-to-output and a short wire.
* Each lane chain enters and leaves the top through a stage register beside its scan pins (``scan_in_stage``, ``scan_out_stage``). The first rebuild of the top with them missed by 151.8 ps on ``scan_out[21]``, the end of one of the top's own chains at a column 3 drop, so the top's chains now start at the flop nearest their scan input and end at the one nearest their scan output.
* With the chain ends beside their pins, flat timing read -3.69 ps of hold at FF on ``scan_out[18]``, whose last flop drove the pin with no port buffer (the top's own analysis read +26.6 ps there, since its mean clock arrival lies about 30 ps earlier at FF than the flat one). A chain whose last flop drives its scan output directly now gets a port buffer beside the pin, as every other switching output has, and flat hold came to +6.37 ps. Hold cells before every output up to a 36 ps margin were tried first in the ECO stage, and were dropped: the stage inserted 89 cells, could not legalise them beside the pins (DPL-0033) and left 457 routing violations.
* With both, global routing of the top reported an overflow of 281 tracks on 155 gcell edges (1.3: 42 on 41), almost all at the south mouth of the feedthrough channel on the spine, and detailed routing stopped at 20 shorts there (x 372 um, y 148 um). Global placement had put 113 flops of the column drops' FIFOs and 191 repair buffers in the mouth (1.3: 64 and 179). Both mouths of the channel, 25 um deep, are now soft blockages during global placement only, and the top then routed with no violation.

Trial with the fixes
--------------------

.. list-table:: Worst paths at SS after the ECO stage, 1 GHz
   :header-rows: 1

   * - class
     - slack
     - path
   * - lane, register to register
     - +36.3 ps
     - ``u_aligner.p_kind[1]`` to ``u_replay.credit[3]``
   * - lane, DFA loop (table T0 to table T1)
     - +270.6 ps
     - ``g_table[0]`` read data to ``g_table[1]`` address
   * - lane, into the tables
     - +184.7 ps
     - ``u_dfa.tbl_addr_q[1]`` to ``g_table[1]`` address
   * - lane, ``out_ready``
     - +32.6 ps
     - ``out_ready`` to ``u_replay.credit[3]``
   * - lane, other inputs
     - +39.0 ps
     - ``in_valid`` to ``u_parser.slot``
   * - lane, outputs
     - +89.0 ps
     - ``u_dfa.tbl_addr_q[2]`` to ``scan_out[0]``
   * - top, feedthrough in
     - +20.4 ps
     - ``ft_in_data[10]`` to station 0
   * - top, feedthrough out
     - +128.1 ps
     - station 2 to ``ft_out_data[248]``
   * - top, between stations
     - +587.7 ps
     - station 0 to station 1
   * - top, page input
     - +20.9 ps
     - ``page_lane[2]`` to ``u_dispatcher.page_ready[4]``
   * - top, scan ports
     - +20.3 ps
     - ``scan_in[5]`` to ``scan_in_stage[5]``
   * - top, into and out of lanes 6 and 7
     - +209.0 ps and +219.1 ps
     - ``u_reset_stage3.held`` to ``u_lane7/rst_n``, ``u_lane7/in_ready`` to a column 3 drop
   * - top, register to register
     - +87.3 ps
     - ``u_match_merger.count[4]`` to ``u_match_merger.record[9]``

The lane closed at +32.6 ps setup at SS and +6.6 ps hold at FF. The top closed at +20.3 ps and +7.6 ps, and at +15.6 ps and +6.4 ps once the port buffers were in. The own checks then passed on both levels at 1 GHz (``make checks``): flat setup +3.32 ps at SS (``ft_in_data[10]`` into station 0) and hold +6.37 ps at FF (``scan_out[10]``), the clock report, hold cells 5.01% (lane) and 4.00% (top), SLVT 3.91% and 0.05%, the spare report reading revision 0x04, and the scan shift through 23 chains in 1,817 cycles a load. Flat timing at 850 MHz on the same layouts gave +179.8 ps and +6.37 ps. Apart from the scan ports, placed timing at SS was within 50 ps of the period from the first trial on (the lane +6.8 ps after detailed placement, the top's links -5.6 ps at global route before repair), so no logic depth was changed in the RTL. The locked benches pass on the RTL with the stage registers, at both periods (``make bench-top bench-top-ghz bench-reset``).

Rebuild after the review
------------------------

The review of the plan (design review R49 to R58) changed the lane's budgets of ``in_ready`` and ``out_valid`` to 240 ps inside, the lane's port-register aim to 12 um, and the floorplan check. A first rebuild also took the scan ports into the port-register rule with an aim of 18 um at the top. Its top missed setup by 17.0 ps after the ECO stage, on ``ft_in_data[252]`` into station 0 through four hold cells (266 ps). Those cells had been put in at FF against the port budgets' mean arrival, which a session with both corners takes from one register for both, 16 to 23 ps before the FF mean, and the aim stage then moved station 0's clock. The ECO stage now takes the hold cells off every path that misses setup before it repairs hold again, which brought that top to -0.5 ps (407 cells off, most of them put back). The scan ports went back outside the port-register rule, with the stage registers held in the port band, and the last rebuild closed:

.. list-table::
   :header-rows: 1

   * - level
     - after the ECO stage, SS setup
     - FF hold
     - floorplan check
   * - ``rgx_lane``
     - +30.5 ps
     - +6.2 ps
     - 36 passed, 0 failed
   * - ``rgx_top``
     - +19.2 ps
     - +7.0 ps
     - 46 passed, 0 failed

Flat timing on those layouts passed at 1 GHz (+6.58 ps setup at SS on ``ft_in_data[13]`` into station 0, +5.07 ps hold at FF on ``ft_out_data[63]``) and at 850 MHz (+183.1 ps and +5.07 ps). A copy of the placed top with one stage register's scan input cut failed the floorplan check on that register, as it should.

The spare report of that top at placement, which CI runs, then failed: 71 groups (43 for the logic, against 30 in 1.3) and 895 cells were 3.61% of the placed logic cells, above the report's 3.5%. The logic of the 1 GHz top spreads further at placement. With the top's reach over the logic at 33 um in place of 30 um, the last trial top has 67 groups and 841 cells, 3.39% of the placed logic cells and 3.03% of the routed ones, and its farthest logic cell stands 37.6 um from a group. It closed at +14.5 ps setup and +7.1 ps hold after the ECO stage, and flat timing passed at +1.66 ps (``u_dispatcher.page_ready[6]``) and +3.90 ps (``ft_out_data[189]``).

Not run
-------

The trial sign-off runs of the top before the review, at both grades, were stopped once the layouts changed, before ``drc``, ``levels`` and ``record`` had run. Every other check had passed, except ``power`` and ``ir`` of the 1 GHz top, which could not run (R49). The lane's sign-off passed at both grades on its layout before the review, with ``--record``.

