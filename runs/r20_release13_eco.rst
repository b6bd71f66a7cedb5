r20: the release 1.3 metal-only ECO
===================================

Release 1.3 was made on the routed 1.2 top of run r19 (layouts of e771c8f), as the Specification's Release 1.3 section plans it. The ECO stage (``make eco2``) was first run at 8d5ba32 and, after the review that gave design review R38 to R44, again at 3770125. The figures below are those of the second layout, which the clean run r21 rebuilds, unless a line says otherwise. Its DEF has the SHA-256 ``0b2307671afe1b88ea46e9bf8fc5f08053a185dedc1eca63b849af6daeae9541``, the same from two runs of the stage at 4 and 8 routing threads. The stage's start check read the 1.2 DEF as run r19's.

.. code-block:: text

   1.2 top DEF a359f216f6b37ef99e2a7bc89fee4b5a7179a1d7421bd2fa810a70f088d7c016
   metal eco: 15 cells used, 39 nets touched
   metal eco: 28724 nets held
   metal eco: 0 routing violations on changed nets, 5989 between held nets alone
   splice: 39 nets replaced
   metal eco: 0 places where a new wire is nearer a clock wire than its rule
   metal eco: worst slack on the extracted wires 4.8 ps
   compare paths: 120 paths, 35 lose more than 5 ps, worst setup 234.9 ps, worst hold 19.5 ps

The whole stage, GDS included, took 46 s. The 5,989 violations between held nets are the places where 1.2's router put wires at the plain spacing next to a clock net's wider rule. They are seen only in the routing copy, whose clock shapes are widened, and none involves a changed net.

Cells and nets
--------------

The spare report of the 1.3 top (``checks-eco2``) lists what the change uses and what is left:

.. code-block:: text

   used spares: 15 cells in 2 groups
     group 9: aoi21, aoi22, flop, inv, mux, nand2, nor2, oai21, xnor2; remaining buf, tie_high, tie_low, xor2
     group 22: aoi22, mux, nand2, nor2, oai21, tie_high; remaining aoi21, buf, flop, inv, tie_low, xnor2, xor2
   remaining spares: tie_high 67, tie_low 68, inv 67, buf 68, nand2 66, nor2 66, aoi21 67, oai21 66, aoi22 66, xor2 68, xnor2 67, flop 29, mux 66
   revision reads 0x04
   spare report: pass

The stage moved 52 pins. Of the 39 nets rerouted, 13 are new (the outputs of the used spares), 3 are the revision ties that now drive the ``ID`` gates, 3 are the ties that no longer do, 3 are the tie nets of groups 9 and 22, 1 is the spare flop's output, and 16 are existing nets tapped or cut (``flow/rgx_top_eco2_changes.tcl`` names each with its driver). The sign-off command counts the same 39 nets rerouted and no cell added, removed, resized or moved.

Layers
------

Before the change the 39 nets used M1 to M5 alone, and after it they still do, with M1 only in the enclosures of the vias at the cell pins. The changed masks are therefore M1, V1, M2, V2, M3, V3, M4, V4 and M5. The frozen check compared V5, M6, V6, M7, V7, M8, V8 and M9 with the 1.2 DEF and found 0 changes, with the base layers, placement, clock tree, ports, pins, pin order and outline also unchanged. The same check with M2 named among the kept layers fails, as it should:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 188 s
         fail layer/M2: 39 changes: _00174_ (VIA23 new at 27.117 161.271), _09180_ (VIA12 new at 42.849 153.477), ...

Paths through the new logic
---------------------------

The stage's table (``paths.tsv``) gives the worst path through each of the 39 nets at SS and FF, in 1.2 where the net existed and in 1.3. Through the new nets:

.. list-table:: Worst paths through the new nets, ps, on the extracted 1.3 wires
   :header-rows: 1

   * - through
     - endpoint
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``read_data9``
     - ``response_rdata[9]``
     - 345.5
     - 180.6
     - 728.6
     - 90.7
   * - ``read_data8``
     - ``response_rdata[8]``
     - 350.8
     - 88.8
     - 740.7
     - 37.8
   * - ``table_refused_next``
     - ``spare_9_flop`` D
     - 503.0
     - 88.8
     - 809.9
     - 39.0
   * - ``table_refused_set``
     - ``spare_9_flop`` D
     - 546.6
     - 146.4
     - 834.1
     - 71.6
   * - ``access_wdata8``
     - ``spare_9_flop`` D
     - 940.1
     - 118.1
     - 1035.3
     - 54.5

35 paths through tapped nets lose more than 5 ps. The largest losses are at SS setup, all into the register file and the bridge's read data, all on paths with hundreds of picoseconds to spare:

.. list-table:: Largest losses through tapped nets, SS setup, ps
   :header-rows: 1

   * - through
     - endpoint
     - 1.2
     - 1.3
   * - ``_11089_``
     - ``response_rdata[9]``
     - 464.3
     - 345.5
   * - ``_09181_``
     - ``table_address[5]``
     - 477.1
     - 378.9
   * - ``_11084_``
     - ``response_rdata[8]``
     - 448.0
     - 350.8
   * - ``_11420_``
     - ``table_address[5]``
     - 389.3
     - 296.5
   * - ``_09180_``
     - ``table_address[1]``
     - 500.4
     - 408.9

The added gate on each read bit and the 30 um branches out to group 22 make up these losses. The worst paths of the top are elsewhere. The sign-off command reads setup 65.7 ps at SS on ``scan_in[15]`` to ``u_lane7/scan_in[1]``, the same path as 1.2's 66.7 ps, and hold 7.3 ps at FF, as in 1.2 (first 1.3 layout). The 1.0 ps loss on that path is under the 5 ps bound and was not traced further.

Review fixes between the two layouts
------------------------------------

The first layout (8d5ba32) routed one new M5 wire of ``_09181_`` 24 nm from ``clknet_leaf_7_clock_set_west``, against the clock rule's 48 nm (design review R41). The finish step's new spacing count fails on it:

.. code-block:: text

   metal eco: _09181_ is 24.0 nm from clknet_leaf_7_clock_set_west on M5
   metal eco: 1 places where a new wire is nearer a clock wire than its rule
   Error: metal_eco_finish.tcl, 103 metal eco: new wires break a clock net's spacing

With the held clock shapes widened, the second layout has none, and its timing figures at the stage equal the first's. A copy of the change list with group 22's high tie misspelt in its four rows stops the patch step (R42):

.. code-block:: text

   Error: metal_eco_patch.tcl, 83 metal eco: no net spare_22_hihg, and it is not a new net of the change

Equivalence
-----------

The sign-off command's ``equiv`` and ``rtl`` checks passed on the first layout, 9,342 of 9,342 register next states proved against the resynthesised 1.3 netlist, the spare flop included. The project's own job on the routed 1.3 netlist ended with no answer when the flop kept its spare name (R38):

.. code-block:: text

   [eqcheck] diagnosis: registers without partner (none found): candidate spare_10_flop, candidate spare_11_flop, ...
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A second try with the reset named and a 1,200 s budget also ended with exit 2. The same job proves the routed 1.2 netlist against the 1.2 RTL in 6 s, and with the flop named ``u_regs.table_refused`` in the job's copy it proves the routed 1.3 netlist in 6 s (``EQUIVALENT (exit 0)``). The first such run failed to rename, because the shell took ``$_DFF_P_`` for a variable, and was stopped.

Sign-off of the first layout
----------------------------

``signoff run signoff/rgx_top_eco2.toml -j 8 --record`` on the first layout, from 03:03 to 03:55 UTC: SIGNOFF PASS, 30 passed, with antenna, rebuilt, faults and record not applicable (record because the run wrote the rows, commit 6b98773). The bench group ran the 1.3 bench, and the mutation draw left survivors 25, 27 and 105, the same lane mutants as 1.2's. The own checks (``checks-eco2``) passed on that layout: flat timing, clock report, hold share 3.50% and SLVT share 0.04% at the top, the spare report and the scan shift through 23 chains in 1,815 cycles.

Benches
-------

The 1.3 bench passes its 12 runs on the 1.3 RTL in both simulator modes (``eco2-bench``, ``eco2-bench-4state``), about 30 s together in the two-state build. On the 1.2 RTL every run fails at its start-up ``ID`` read, such as ``BENCH FAIL cycle 168 (197000): ID reads 52475803, expected 52475804`` (``eco2-bench-old``). A copy of the 1.3 bench that expects the 1.2 ``ID`` fails on the 1.2 RTL only where the new bits are checked: ``random`` (``STATUS reads 000001ff, expected row_open 1``), ``reload`` (124 lines, the row words of the watched load, the row checks and ``ERR_LANES`` bit 8) and ``errlanes`` (8 lines, all ``ERR_LANES`` bit 8). That copy is not a make target.

The 1.2 bench on the 1.3 RTL (``eco2-bench-new-rtl``) fails only where the change shows:

- every run at ``ID`` (``ID reads 52475804, expected 52475803``), in ``resets`` also at the nine ``ID`` reads with ``rst_n`` in their cycle, and in ``errlanes`` at the eight ``ID`` reads after a cut clear;
- ``random``, whose unfinished rows leave ``STATUS[9]`` set, at its 200 ``STATUS`` polls (``STATUS reads 000003ff``);
- ``reload``, at ``ERR_LANES reads 00000100, expected 00000000`` after its refused writes.

The 1.3 bench fails on a 1.3 RTL whose ``ERR_LANES[8]`` is also cleared by the APB reset (``errlanes``) and on one whose ``STATUS[9]`` is not cleared by a class-map write (``reload``), in ``eco2-bench-bad``. Four more broken RTLs, made outside the make targets, also fail it: ``row_open`` kept by the fourth word, ``table_refused`` not set at the address bound, set by a write to an unmapped address, and cleared by any write.

IR drop
-------

Run r19 did not list the drop. From the sign-off command's ``ir`` check, static, at the workload's power:

.. list-table:: Static drop, % of 0.7 V
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - ``rgx_lane``
     - 0.66
     - 0.735
     - 1
     - r19
   * - ``rgx_top`` 1.2
     - 1.161
     - 1.027
     - 2
     - r19
   * - ``rgx_top`` 1.3
     - 1.161
     - 1.027
     - 2
     - r20, first layout

Pictures
--------

The used groups and cells are drawn in orange by ``make eco2-pictures`` from the second layout's DEF, over the blocks (grey), the logic cells (blue), the other groups (red) and the revision cells (green). The second picture is the west region from 0 to 60 um across and 140 to 175 um up, with every spare cell drawn.

.. image:: ../doc/images/rgx_top_eco2_spares.png
   :width: 640

.. image:: ../doc/images/rgx_top_eco2_spares_west.png
   :width: 480

Not run
-------

- No sign-off command run was made on the second layout outside run r21.
- The command's DRC ran on its default draw of 340 of the 1,700 windows only.
- No test patterns exist for the design, so nothing compares the 1.2 patterns with 1.3's capture at ``spare_9_flop`` and ``response_rdata[8]`` and ``[9]``.
- A write refused by the bridge during a main reset is not seen at the ports, because the main reset clears ``ERR_LANES[8]`` anyway. The bench does not test it.
- The lane-busy refusal is tested once, in ``reload``, while lane 0's page is open.
