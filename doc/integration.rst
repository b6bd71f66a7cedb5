Oranmore-RGX Integration Notes
==============================

Oranmore-RGX is delivered as one hardened block, ``rgx_top``, of 492.05 x 332.10 um in ASAP7. It contains eight placements of the hardened lane ``rgx_lane``. One layout serves two speed grades: release 2.1 runs at 1 GHz, and the same GDS is judged at 850 MHz as well. Release 3.0 is a compact derivative of 457.49 x 297.54 um for 850 MHz, with the same function (Release 3.0 below). Its ports, formats, registers and reset behaviour are defined in the Oranmore-RGX Interface, and its floorplan, clocking and budgets are derived in the Oranmore-RGX Specification. These notes list what the chip integrator receives and what the chip must provide.

The layouts of all three builds are new since the lane repair after release 4.0 (Oranmore-RGX Specification, Throughput and Lane). The ports, registers, ``ID``, modes, outlines, macros, bump sites and port budgets are unchanged, so software cannot tell a repaired block from an earlier one. Every mask is new, and the pins keep their edges and order at other positions, as the tables below give. The layouts of these notes are not signed off. ``make signoff`` fails at its last step, ``make metal-spacing``, on every level, at the kit's M3.S.2: a signal wire on the track beside each M3 pad of the grid's via stacks stands 21 nm from the pad's end, against 25 nm (Oranmore-RGX README, Open items and known weaknesses). The tops are routed with M3 closed over the lanes' pad columns past the lanes' south and north edges, and one ``make signoff`` from a clean checkout of c8c4156 gave SIGNOFF PASS on all eight configurations with the record compared, and every own check before ``make metal-spacing`` passed (run r34, whose layouts and figures equal run r33's). The last clean ``make signoff`` that passed whole is run r31 (603756a), on the tops' earlier routing and before ``make metal-spacing`` existed. The lanes, the tops' placements and the pins are unchanged. The generated tables come from run r33's layouts, which run r34 rebuilt byte for byte. Other figures name their run, and where none is named they are run r31's, which the new routing moved by at most 2.5 ps of the tops' setup, 1.4 ps of port skew, 1.8 ps at a lane clock pin and 0.01 mW of power (Oranmore-RGX Release Notes, Metal edge spacing).

Hand-off views
--------------

``make handoff`` writes every view of both levels from the database after the ECO stage. Each timing view is written in a session of its own with one corner loaded, from the functional constraints read without any port driving cell, so that the chip's own driver on ``clk`` and on the data ports is counted once and not again inside every arc. Each mode's constraints are written from the same database with the tree built, so that every port budget is tied to a register clock pin and the file stands without the Tcl procedures that the committed constraints source. No view is committed. ``make handoff-lane`` and ``make handoff-top`` build one level alone. ``<level>`` stands for ``rgx_lane`` or ``rgx_top``.

Release 2.1 is one layout of each level, built at 1 GHz. Every view but the functional constraints serves both grades, and each grade has its own functional SDC.

.. list-table::
   :header-rows: 1
   :widths: 10 28 22 22 18

   * - view
     - build path
     - checked against
     - not checked
     - written by
   * - GDS
     - ``build/<level>/eco/eco.gds``, the lanes merged into the top's
     - sign-off DRC on the command's draw of windows, LVS by tracing and routing, at each level; the kit's M1 to M3 spacing rules and the M4 and M5 least gaps over the whole of each level (``make metal-spacing``), which every level fails at M3.S.2: 21 nm against 25 nm beside the grid's M3 via pads
     - the kit's other rules outside the sign-off command's windows; the SRAM macros, which have no layout
     - the ECO stage and the GDS merge
   * - LEF
     - ``build/<level>/views/<level>.lef``
     - the lane's, by the top's sign-off, which finds it equal to the abstract the top was laid out with, and by the top's routing over it
     - the top's own abstract
     - ``flow/handoff.tcl``, view ``lef``
   * - Liberty
     - ``build/<level>/views/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the lane's, by the top's sign-off, which checks its pins against the LEF and times the lane through it, and by flat timing across both levels, whose slack must agree with the top's own
     - the top's own views, which nothing reads; arcs through the SRAM macros rest on their typical-only views
     - ``flow/handoff.tcl``, views ``SS``, ``TT``, ``FF``
   * - netlist
     - ``build/<level>/eco/eco.v``, the top's with the lanes as instances of ``rgx_lane``
     - the scan shift check and flat timing of ``make checks`` read the file itself; sign-off proves the same database equal to the RTL and simulates it at gate level
     - the file itself is not compared with the RTL
     - the ECO stage
   * - SPEF
     - ``build/<level>/eco/eco.spef``
     - flat timing, which fails on any loaded net without parasitics
     - via resistance, which the kit's technology LEF does not give and the flow's extraction therefore leaves out (sign-off's extraction adds it)
     - the ECO stage
   * - SDC
     - ``build/<level>/views/<level>_ghz.func.sdc`` (1 GHz), ``_func.sdc`` (850 MHz), ``_shift.sdc``
     - read back in place of the committed constraints, each mode gives the same worst setup and hold slack at SS at both levels (run r07, at 850 MHz)
     - the read-back is not repeated by any target, and was not run on the 1 GHz file
     - ``flow/handoff.tcl``, views ``ghz.func``, ``func``, ``shift``

The kit's extraction rules hold one set of values, which sign-off also uses for its slow, typical and fast corners, so one SPEF serves all three corners. The DEF (``build/<level>/eco/eco.def``) comes with the GDS for floorplanning. The SDC views keep the ``BUFx4_ASAP7_75t_L`` driving cell on every input and the 5 fF load on every output, because they describe the block's own context. The timing views do not.

Speed grades
------------

Release 2.0 has the function, registers, ports, outline and power grid of release 1.3, and ``ID`` reads ``0x52475804`` as in 1.3. Its layouts are new, so every mask is new, and the pins stand where the release 2.0 LEF puts them. The grades differ in these points only:

.. list-table::
   :header-rows: 1

   * - item
     - 1 GHz
     - 850 MHz
   * - ``clk`` period
     - 1.000 ns
     - 1.1765 ns
   * - functional constraints
     - ``<level>_ghz.func.sdc``
     - ``<level>_func.sdc``
   * - time left inside after each top port's outside delay
     - the 850 MHz figure less 176.5 ps
     - the table under Budgets
   * - text throughput of the eight lanes, workload run
     - at least 8.0 GB/s
     - at least 6.8 GB/s
   * - sign-off configurations
     - ``rgx_lane_ghz``, ``rgx_top_ghz``
     - ``rgx_lane``, ``rgx_top``

The outside delays, the uncertainty, the scan shift at 100 MHz and the drop shares are the same in both grades, and so are the resets' minimum lengths, except that ``rst_n`` needs 34 ``clk`` cycles at 1 GHz. Against release 1.3 the chip sees one change: each lane scan chain passes a stage register at both ends, so one load takes 1,817 shift cycles in place of 1,815 (Oranmore-RGX Specification, Release 2.0).

Release 2.1
-----------

Release 2.1 has the function, registers, ports, outline, floorplan and power grid of release 2.0, and ``ID`` still reads ``0x52475804``, so software cannot tell 2.1 from 2.0. Its layouts are new, so every mask is new. Each lane's 18 SRAM clock pins are now gated, each clocked only in a cycle with an access on its port, which cuts the block's workload power by about 45% (Oranmore-RGX Specification, Release 2.1).

.. list-table:: Workload power, SS-built layouts at the typical corner (mW)
   :header-rows: 1

   * - figure
     - 2.0, 1 GHz
     - 2.1, 1 GHz
     - 2.0, 850 MHz
     - 2.1, 850 MHz
   * - one lane
     - 79.4
     - 43.5
     - 71.2
     - 40.6
   * - block
     - 647.1
     - 360.1
     - 579.4
     - 335.4

The figures are estimates. The block's figure takes each lane at its own sign-off figure from the lane's workload run and adds the top's own cells from the top's workload run. The SRAM macros have a typical view only, their clock pins' energy comes from that view, and their other power is the fixed figure of the limits (2.0 mW for each 128x64 and 3.5 mW for each 256x128 macro). The drop analysis uses the same figures.

A scan load takes 1,827 shift cycles (2.0: 1,817), because each lane has more registers. Each lane's clock pin sees one buffer (the 2.0 pin took 20.3 fF), so the block's clock reaches the lane pins at 246.4 ps at the latest, flat at SS, and the lanes' own insertion is 265.5 ps below the pin. During scan shift the SRAM clock gates are open and the macros stay disabled, as in 2.0.

Release 3.0
-----------

Release 3.0 is a compact derivative of 2.1: the same netlists, function, registers, ports, modes and macros on a smaller lane and a smaller die, laid out and judged at 850 MHz only (Oranmore-RGX Specification, Release 3.0). ``ID`` reads ``0x52475804`` as in 2.1 and 2.0, so software cannot tell the derivative from 2.1. Its masks are all new. Its views are written by ``make handoff`` beside 2.1's, from ``build/rgx_lane_compact`` and ``build/rgx_top_compact``, with the same file names inside them. Its functional SDC is the 850 MHz one (``<level>_func.sdc``); there is no 1 GHz view.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - 2.1
     - 3.0
   * - ``rgx_lane``
     - 103.68 x 142.56 um (14,781 um2)
     - 95.04 x 125.28 um (11,907 um2)
   * - ``rgx_top``
     - 492.05 x 332.10 um (163,400 um2, 1.48 to 1)
     - 457.49 x 297.54 um (136,120 um2, 1.54 to 1)

The pins stand on the same edges as in 2.1 and in the same order, at other positions. The table gives where each group lies on the derivative's routed top (run r31). The LEF has every pin.

.. list-table:: Pin positions of the release 3.0 top
   :header-rows: 1

   * - ports
     - edge and layers
     - position (um)
   * - ``clk``
     - west, M4
     - y = 148.76, the middle of the edge
   * - ``page_*`` (141)
     - west, M4 and M6
     - y = 135.12 to 165.76
   * - ``match_*`` (66)
     - west, M4 and M6
     - y = 132.20 to 171.73
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n`` (83)
     - west, M4 and M6
     - y = 133.46 to 167.38
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - west, M4 and M6
     - y = 147.02, 149.71, 150.35
   * - ``scan_in``, ``scan_out`` (23 each)
     - west, M4 and M6
     - y = 0.73 to 296.80
   * - ``ft_in_valid``, ``ft_in_data`` (257)
     - south, M7
     - x = 334.16 to 367.70
   * - ``ft_out_valid``, ``ft_out_data`` (257)
     - north, M7
     - x = 335.31 to 371.41

The lane's signal pins stay on its north edge on M5, between x = 0.73 and 78.88 um, with ``clk`` at x = 47.53 um, the middle of the edge. The derivative lane has no buffer at its clock pin, so the pin takes 15.5 fF in the SS view (2.1: 3.3 fF), and the top's taps drive it. This concerns only the top's own tree.

The bump sites follow the derivative's die and the same M8 and M9 mesh at a 40 um pitch: 77 VDD and 77 VSS sites, listed in ``signoff/rgx_top_compact.toml``. The chip must supply every one of them. Each site carries about a quarter more current than in 2.1.

.. list-table:: Workload power at 850 MHz, typical corner (mW)
   :header-rows: 1

   * - figure
     - 2.1
     - 3.0
   * - one lane
     - 40.65
     - 40.79
   * - block
     - 335.36
     - 336.37

The figures rest on the same estimates as 2.1's (Release 2.1 above). The derivative's clock report, flat at SS with the Clock section's table as limits (``make checks-compact``, run r31):

.. list-table::
   :header-rows: 1

   * - figure, flat at SS
     - 2.1
     - 3.0
     - table
   * - lane clock pins
     - 240.4 to 246.4 ps
     - 247.2 to 261.2 ps, within 14.0 ps
     - at most 280, within 15
   * - deepest lane flop below its pin
     - 265.5 ps
     - 205.6 ps
     - at most 220
   * - macro leads on the lane's mean flop, SS and FF
     - 14.1 to 29.7 ps, 6.6 to 17.1 ps
     - 20.6 to 28.4 ps, 18.3 to 24.0 ps
     - 20 to 30 at SS, at least 12 at FF
   * - top sinks from the lanes' mean
     - 5.7 ps ahead
     - 3.1 ps ahead
     - within 25
   * - flat insertion and skew
     - 448.9 to 523.2 ps, 74.4 ps
     - 409.0 to 466.8 ps, 57.9 ps
     - at most 595 and 100

The port budgets, resets, modes and scan are those of 2.1 at 850 MHz; a scan load takes 1,827 shift cycles.

Release 4.0
-----------

Release 4.0 is a memory derivative of 3.0 for a chip whose memories offer the 256x256 single-port instance (``fakeram7_256x256``) and not the 256x128: each lane holds its transition table in one such macro in place of two, so the block holds 72 SRAM macros (Oranmore-RGX Specification, Release 4.0). The memory set is the only difference. The function, registers, ports, modes, resets and port budgets are 3.0's, and ``ID`` reads ``0x52475804`` as in 3.0 and 2.1, so software cannot tell the three builds apart. Its views are written by ``make handoff`` from ``build/rgx_lane_table256`` and ``build/rgx_top_table256``, with the same file names inside them, at 850 MHz only. The chip's memory library must provide ``fakeram7_256x256`` and ``fakeregfile_128x64``.

The lane and the die keep 3.0's outlines: 95.04 x 125.28 um and 457.49 x 297.54 um (136,121 um2, 1.54 to 1). The top's pins stand on the same edges and in the same order as in 3.0, at other positions along them. The table gives them on the routed 4.0 top (run r31), and the LEF has every pin.

.. list-table:: Pin positions of the release 4.0 top
   :header-rows: 1

   * - ports
     - edge and layers
     - position (um)
   * - ``clk``
     - west, M4
     - y = 148.76, the middle of the edge
   * - ``page_*`` (141)
     - west, M4 and M6
     - y = 138.83 to 159.70
   * - ``match_*`` (66)
     - west, M4 and M6
     - y = 129.90 to 153.81
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n`` (83)
     - west, M4 and M6
     - y = 123.13 to 142.86
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - west, M4 and M6
     - y = 139.12, 148.30, 147.61
   * - ``scan_in``, ``scan_out`` (23 each)
     - west, M4 and M6
     - y = 0.73 to 296.80
   * - ``ft_in_valid``, ``ft_in_data`` (257)
     - south, M7
     - x = 334.54 to 367.31
   * - ``ft_out_valid``, ``ft_out_data`` (257)
     - north, M7
     - x = 336.34 to 369.10

The lane's signal pins stay on its north edge on M5, between x = 0.73 and 82.14 um, with ``clk`` at x = 47.53 um. As in 3.0 the lane pin takes the top's taps without a buffer. The bump sites are 3.0's: 77 VDD and 77 VSS sites, listed in ``signoff/rgx_top_table256.toml``.

.. list-table:: Workload power at 850 MHz, typical corner (mW)
   :header-rows: 1

   * - figure
     - 3.0
     - 4.0
   * - one lane
     - 40.79
     - 39.24
   * - block
     - 336.37
     - 323.81

The macro views price a clock edge the same for every macro size, so the figures give a 256-bit read at a 128-bit read's cost, and they clock one table for a copy step where 3.0 clocked two. The derivative's lower figure rests on that view; the real macro's power is not known here, and no saving is claimed for it. The derivative's clock report, flat at SS with the Clock section's table as limits (``make checks-table256``, run r31):

.. list-table::
   :header-rows: 1

   * - figure, flat at SS
     - 3.0
     - 4.0
     - table
   * - lane clock pins
     - 247.2 to 261.2 ps, within 14.0 ps
     - 252.7 to 264.6 ps, within 11.9 ps
     - at most 280, within 15
   * - deepest lane flop below its pin
     - 205.6 ps
     - 203.3 ps
     - at most 220
   * - macro leads on the lane's mean flop, SS and FF
     - 20.6 to 28.4 ps, 18.3 to 24.0 ps
     - 23.6 to 28.0 ps, 16.0 to 24.0 ps
     - 20 to 30 at SS, at least 12 at FF
   * - top sinks from the lanes' mean
     - 3.1 ps ahead
     - 5.2 ps ahead
     - within 25
   * - flat insertion and skew
     - 409.0 to 466.8 ps, 57.9 ps
     - 405.3 to 467.9 ps, 62.6 ps
     - at most 595 and 100

A scan load takes 1,848 shift cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - what the chip must drive
   * - ``clk``
     - 1 GHz (release 2.0) or 850 MHz, into the middle of the west edge
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asynchronous, held for at least 32 ``clk`` cycles (34 at 1 GHz) and 3 ``apb_clk`` cycles
   * - ``apb_rst_n``
     - active low, asynchronous, held for at least 4 ``apb_clk`` cycles and 32 ``clk`` cycles

Both resets may be asserted and released at any time and in either order, and both are synchronised inside the block. The Oranmore-RGX Interface, section Resets, gives what each reset clears and when the first transfer after it is taken. In scan shift both clocks run at 100 MHz.

The block's clock insertion from the ``clk`` port to every flop and macro clock pin is at most 595 ps, and we plan 520 ps. The port budgets below count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. The chip's registers that talk to the block should therefore be clocked about one block insertion delay after the block's ``clk`` pin, as given in the clock report.

Budgets
-------

Top ports
~~~~~~~~~

The block's constraints take the outside delays below, counted from the mean clock arrival at the port registers, with a minimum of 0. They assume a ``BUFx4_ASAP7_75t_L`` driving every input and a 5 fF load on every output. No output depends combinationally on an input. Each outside delay is the one the Oranmore-RGX Specification gives in section Timing budgets, and the time left inside follows from it after the 35 ps setup uncertainty. The table gives it at 850 MHz. At 1 GHz every ``clk`` port keeps 176.5 ps less (Oranmore-RGX Specification, Release 2.0).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, max
     - left inside
   * - page input
     - ``page_valid``, ``page_lane*``, ``page_data*``, ``page_last`` in, ``page_ready*`` out
     - ``clk``
     - 530 ps
     - 611 ps
   * - match output
     - ``match_valid``, ``match_data*`` out, ``match_ready`` in
     - ``clk``
     - 470 ps
     - 671 ps
   * - feedthrough in
     - ``ft_in_*``
     - ``clk``
     - 640 ps
     - 501 ps
   * - feedthrough out
     - ``ft_out_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 4 ns
     - 5,965 ps
   * - test controls and scan
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 0 to 18 and 20 to 22
     - ``clk``
     - 640 ps in, 590 ps out
     - 501 ps, 551 ps
   * - scan chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - 640 ps in, 590 ps out
     - 9,325 ps, 9,375 ps
   * - resets
     - ``rst_n``, ``apb_rst_n``
     - ``clk``
     - 640 ps
     - 400 ps to the first synchroniser stage, no hold check
   * - every port in ``shift``
     - all
     - both at 100 MHz
     - 3 ns
     - 6,965 ps

Lane ports
~~~~~~~~~~

Every lane port path runs between a register in the lane and a register in the top, so the period is shared between the two levels. The Oranmore-RGX Specification, section Timing budgets, splits the 1176 ps into 400 ps inside the lane, 600 ps for the top's part, 35 ps of setup uncertainty and 141 ps for the skew between the two registers (80 ps planned), the capture register's setup and the OCV on both clock paths. The lane is timed alone with everything outside its own part taken as outside delay, which is 600 + 35 + 141 = 776 ps, counted from the mean clock arrival at the lane's registers. That leaves 1176 - 776 = 400 ps inside. Timed alone, the lane still takes its own uncertainty and setup out of those 400 ps, so its logic is held a little below the budget. The minimum outside delay is 0, so hold at the lane's pins is judged by flat timing only. The split replaced an earlier 700 and 476 ps, which added up to the whole period with nothing left for uncertainty and skew (Oranmore-RGX Design Review, item R9).

At 1 GHz the lane keeps the same 400 ps, so the top's part falls to 1000 - 400 - 35 - 141 = 424 ps, and the lane is timed alone with 600 ps outside. Three ports differ in both grades. ``out_ready`` comes from a relay register next to the lane, and 500 ps of its path lie inside the lane, so the top's part is 324 ps at 1 GHz and 500 ps at 850 MHz. ``in_ready`` drives its drop's whole output stage and ``out_valid`` reaches a relay up to 210 um away, so 240 ps of each lie inside the lane, and the top's part is 584 ps at 1 GHz and 760 ps at 850 MHz.

The one set of budgets below holds for every group and for all eight placements. The drops sit within about 60 um of their lane's pins, while the match-link relays of lanes 6 and 7 stand up to 210 um away, which the budget of ``out_valid`` allows for. The lane has no configuration port. Its tables are loaded through ``tbl``, and ``scan_en`` and ``test_mode`` are held constant in each mode, so they carry no timed path. The table gives the 850 MHz figures. At 1 GHz every outside figure is 176.5 ps less, and the inside figures are the same.

.. list-table::
   :header-rows: 1

   * - group
     - lane ports
     - launch
     - capture
     - outside, max
     - inside
   * - in
     - ``in_valid``, ``in_data[63:0]``, ``in_last``
     - link registers of the column's drop channel
     - parser slot registers
     - 776 ps
     - 400 ps
   * - in
     - ``in_ready``
     - parser ``in_ready`` register
     - drop channel link registers and the return path stages
     - 936.5 ps
     - 240 ps
   * - out
     - ``out_valid``
     - match reporter output register
     - skid registers of the link relays
     - 936.5 ps
     - 240 ps
   * - out
     - ``out_data[63:0]``
     - match reporter output registers
     - skid registers of the link relays
     - 776 ps
     - 400 ps
   * - out
     - ``out_ready``
     - relay ``in_ready`` register
     - match reporter output registers and their clock gates, replay credit counter
     - 676.5 ps
     - 500 ps
   * - tbl
     - ``tbl_valid``, ``tbl_addr[12:0]``, ``tbl_data[31:0]``
     - table broadcast registers
     - DFA table address and data registers
     - 776 ps
     - 400 ps
   * - sts
     - ``sts_idle``, ``sts_page_done``, ``sts_page_error``
     - lane status registers
     - return path stages
     - 776 ps
     - 400 ps
   * - scan
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the top's ``scan_in_stage`` registers, the lane's last chain registers
     - the lane's first chain registers, the top's ``scan_out_stage`` registers
     - 776 ps
     - 400 ps
   * - reset
     - ``rst_n``
     - the top's reset stages
     - lane registers with a synchronous reset
     - 776 ps
     - 400 ps

In ``shift`` every lane port has 3 ns outside of the 10 ns period. The table below is written from the flat run at 1 GHz and names the worst path of each group in all eight lanes, with its registers and how it divides between the levels. A path from or to a top port starts or ends at the port, so its top's part leaves out the port's own outside delay.

.. include:: tables/port_groups.rst

Each placement's lane clock pin and the worst flat slack on its own port paths follow. Setup is at SS and hold at FF.

.. include:: tables/flat_lanes.rst

Clock report
------------

``make checks-clock`` times both levels flat from the routed netlists and parasitics, at SS and at FF, and writes ``build/checks/eco/clock/clock_insertion.csv``. It holds the late arrival of ``clk`` at every lane clock pin and at all 144 clock pins of the 80 SRAM macros (each register file has ``rclk`` and ``wclk``, each table memory one ``clk``), each macro pin's lead on the mean arrival at its lane's flops, the lowest, mean and highest arrival at each lane's flops and at the top's own flops, and the flat insertion and skew. The report fails when a lane or macro pin is missing, when no clock reaches a pin, or when insertion or skew exceeds its limit. The chip's registers that talk to the block should be clocked about one insertion delay after the block's ``clk`` pin. The figures below are written from it with the flat timing tables by ``make integration-tables RUN=<run>``, which names the run whose layouts were read.

.. include:: tables/clock_summary.rst

.. include:: tables/clock_lanes.rst

The excerpt below is the first lane's part of the report. The other lanes differ only by their clock pin's arrival.

.. include:: tables/clock_excerpt.rst

Hold across the levels
----------------------

Hold between the levels is seen only in flat timing, because each level takes 0 ps as the minimum outside delay. The table below gives the worst flat hold path at FF in each group: the feedthrough stations, the dispatcher, the lane port registers on both levels, the SRAM macro inputs, and the top's other registers. It counts the hold cells on the path and gives the clock arrival at both ends, early at the launch register and late at the capture register. A group whose worst path has under 5 ps of slack is marked as a risk, because the flat run reads hold inside a lane a few ps worse than the lane's own run does.

.. include:: tables/hold_groups.rst

Feedthrough
-----------

``ft_out_valid`` and ``ft_out_data`` are ``ft_in_valid`` and ``ft_in_data`` delayed by exactly three ``clk`` cycles, in every reset state of the block. The bus has no ready and the stations have no reset. The data registers load only when their valid is high, so ``ft_out_data`` holds the last valid beat while ``ft_out_valid`` is low. ``ft_out_valid`` is known three ``clk`` cycles after the clock starts. The owner of the bus must allow for the three cycles, which are fixed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``clk`` (middle of the edge), ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``page_*``, ``match_*``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - ``ft_in_valid``, ``ft_in_data[255:0]``, on M7 over about 40 um centred on the channel between lane columns 2 and 3, about 408 um from the west edge
   * - north
     - ``ft_out_valid``, ``ft_out_data[255:0]``, on M7 over about 40 um centred on the same channel
   * - east
     - none

The exact pin positions and layers are in the LEF. The block uses every layer up to M9, with M8 and M9 for its power mesh, so no chip signal may cross it. The feedthrough is the route for the neighbouring block's bus.

Power
-----

The block's supply network is its own, from M1 rails up to an M8 and M9 mesh. Supplies enter at bump sites on M9, with each rail's bumps on a 40 um pitch under 16 um pads, which gives 96 sites a rail over the die, the two rails offset from each other by about half a pitch. The sites are listed in the sign-off configuration's power sources, written by ``make bump-sources``. The chip must supply every bump site of both rails.

The static drop is held to 3% of the supply on each rail from the bumps inward. The lane takes 1.0% of it from its M6 pins to its cells and macros, and the top takes 2.0% from the bumps to the lane pins and its own cells. Any drop in the package and the chip's network ahead of the bumps is outside that share. The drop analysis takes the SRAM macros as 184 mW in all (64 at 2.0 mW and 16 at 3.5 mW). Cell power follows from the workload's activity.

Scan and modes
--------------

The block has 23 scan chains on ``scan_in[22:0]`` and ``scan_out[22:0]``. Chains 0 to 15 are the lanes' chains (lane k owns chains 2k and 2k+1), chains 16 to 18 and 20 to 22 hold the top's ``clk`` registers, and chain 19 holds the ``apb_clk`` registers. Every chain is clocked by one domain. Each lane chain enters and leaves the top through a stage register beside its scan pins, so in functional mode no scan port reaches across the die. No chain is longer than a lane chain with its two stage registers (1,827 flops in 2.1 and 3.0 and 1,848 in 4.0, with the lane's spare flops), so one load takes that many shift cycles.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1 GHz or 850 MHz
     - 100 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1

``scan_en`` drives the test enable of every clock gate and holds the SRAM enables off during shift. ``test_mode`` holds every internal reset inactive, so the resets have no effect while it is high.

What the chip provides
----------------------

* Both clocks at the west edge, with the chip's registers that talk to the block clocked about one block insertion delay after the ``clk`` pin.
* Resets of at least the minimum lengths.
* Every port path outside the block within its budget.
* ``scan_en`` and ``test_mode`` held at 0 in functional operation.
* Both supplies at every bump site.
* No chip routing over the block, and a receiver on ``ft_out`` that allows for the fixed three cycles.
* The kit's gaps from the block's metal beyond its south and north edges. The rails and the via pads on them reach past the die by 9 nm on M1 and M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5, and the LEF's obstructions stop at the outline. A chip wire within the router's spacing of the LEF can then break the kit's rules: on M3, wire ends need 24 nm of closed space past the edge over the pads, as the top gives its own lanes (Oranmore-RGX Specification, Power). The pads stand under the top's M5 straps.
