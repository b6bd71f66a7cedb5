r09: the top's scan chains, shorter and ordered by clock leaf
=============================================================

The top's own registers filled three ``clk`` chains of 3,076 flops and one ``apb_clk`` chain of 88, against 1,800 in each lane chain, so the top set the shift time of the whole block. The top was rebuilt from synthesis to the ECO stage on commit 794a2b5, against the routed lane of run r07, with six ``clk`` chains and the chains walked again by clock leaf once the tree was built. The sign-off command then ran on the new layout without DRC, power and the lane's checks.

Chain count
-----------

The 9,227 ``clk`` registers need six chains of at most 1,800 flops. The three new chains take ``scan_in[22:20]`` and ``scan_out[22:20]``. Ports added at layout alone were tried first, but the equivalence tool refuses a placed netlist whose ``scan_in`` has another range than the RTL's ("unmatched-top-ports"), so the RTL declares the wider ports (commit c79bd7d) and ties the new outputs low like the other top chains. The benches drive the wider ports.

Order by clock leaf
-------------------

On the layout of run r07, 4,345 of the top's 6,070 hold cells sat on scan input paths. Of the 9,311 hops between neighbouring flops, 3,821 joined two flops on one leaf net of the tree and took one hold cell in all, while the 5,490 hops between leaves took 4,361, or 0.8 a hop. The stitching at placement cannot see the leaves, which the tree builder forms later from the flops' positions.

``flow/scan_reorder.tcl`` therefore walks every chain again after the tree and before the repairs of the tree stage. Each domain's flops are cut into strips across the port edge, equal in count, with the flops of a leaf kept together. In a strip the leaves are walked in bands away from the edge and back, and within a leaf the nearest flop comes next. For this run the tree stage sourced it just ahead of its repairs (``source flow/scan_reorder.tcl`` above the REPAIR section of ``flow/cts.tcl``). It acts only at a level whose settings set ``scan_leaf_order``, so the lane's layout came out byte for byte as in run r07.

.. code-block:: text

   scan order: 2 domains, longest chain 1538 flops, 470 leaf changes over 9315 flops, 13 scan buffers removed

After the walk, 8,838 hops stay on one leaf and take no hold cell, and the 470 between leaves take 391.

.. list-table::
   :header-rows: 1

   * - top
     - run r07
     - this run
   * - chains of the top's own registers
     - 3 on ``clk``, 1 on ``apb_clk``
     - 6 on ``clk``, 1 on ``apb_clk``
   * - longest chain of the top's own
     - 3,076
     - 1,538
   * - shift cycles a load (longest chain of the block)
     - 3,076
     - 1,800 (the lanes' chains)
   * - hops between clock leaves
     - 5,490
     - 470
   * - hold cells on scan input paths
     - 4,345
     - 393
   * - hold cells at the tree stage (share of cell area)
     - 4,581 (6.1%)
     - 1,557 (2.5%)
   * - at global route
     - 5,937 (7.4%)
     - 1,848 (2.9%)
   * - after the ECO stage
     - 6,070 (7.6%)
     - 1,857 (2.9%)
   * - cell area after the ECO stage
     - 5,397.7 um2
     - 5,040.8 um2
   * - WNS at SS, hold at FF, after the ECO stage
     - +19.2 ps, +6.8 ps
     - +64.9 ps, +7.2 ps
   * - ``clk`` insertion and spread at SS, after the ECO stage
     - 511.1 ps, 73.8 ps
     - 468.7 ps, 34.7 ps
   * - router violations
     - 0
     - 0

The hold-cell figures are the first line of each stage's ``timing.rpt``. The plan holds hold cells under 6% of the top's cell area, and the limit is 10%. The tree is built before the scan order, so the lower insertion and spread come from the new placement. The congestion report of global routing lists 52 gcells, against 63 in run r07.

Checks
------

The scan shift check now also fails a level whose own chain is longer than the longest chain of a block inside it. On run r07's netlists it passed 17 chains and failed the three ``clk`` chains ("3076 flops ... longer than the blocks' longest chain of 1800"). On this run's netlists every chain passes, in 1,800 shift cycles a load. With one scan input of the new netlist tied low it failed as before ("chain from scan_in[21] forks or breaks"). The floorplan rules check takes six ``clk`` chains as its target and passes on the placed top.

With the wider RTL ports the sign-off command's function groups pass on the top (lock, design, bench with 15 of 15 runs, coverage and mutants), as do the four-state reset check, the placement gate and equivalence of the placed netlist and of the netlist after the ECO stage, with ``scan_en`` held at 0. The hold-buffer check gives 2.86% at the top and 5.56% in the lane.

Sign-off on the new layout
--------------------------

The command ran the structure, equivalence, crossing, gate-level simulation and timing groups. Every item passed, among them the three that ``signoff/pending`` lists from run r07, so each of their rows now fails as one under which nothing fails. The placement and tree differ from run r07's throughout, so these three results are not put down to the scan order.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row rgx_top:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row rgx_top:slack:setup/func/SS: remove the row
   PASS  gatesim      22 of 22 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/*: nothing fails under the pending row rgx_top:clocks:port_skew/*: remove the row
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

.. list-table::
   :header-rows: 1

   * - item of ``signoff/pending``
     - run r07
     - this run
   * - setup at SS, ``scan_in[15]`` to ``u_lane7/scan_in[1]``
     - -3.1 ps
     - +63.8 ps
   * - port skew at SS, ``clk``
     - 66.8 ps (at most 58.8)
     - 26.7 ps
   * - worst slew at SS
     - 0.50 ns on ``scan_en_tree_2_1/A`` (at most 0.32)
     - 0.302 ns

Hold at FF is +7.0 ps in both modes, and in shift mode the worst scan input hold is +28.1 ps at SS. Not run here: DRC, LVS, power and drop, routing, the lane's own checks and the levels check, flat timing and the clock report across both levels.
