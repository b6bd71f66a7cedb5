Oranmore-RGX Integration Notes
==============================

Oranmore-RGX is delivered as one hardened block, ``rgx_top``, of 492.05 x 332.10 um in ASAP7. It contains eight placements of the hardened lane ``rgx_lane`` and runs at 850 MHz. Its ports, formats, registers and reset behaviour are defined in the Oranmore-RGX Interface, and its floorplan, clocking and budgets are derived in the Oranmore-RGX Specification. These notes list what the chip integrator receives and what the chip must provide.

Hand-off views
--------------

``make handoff`` builds every view below for both levels from the databases after the ECO stage. They land in ``build/rgx_top/eco/`` and ``build/rgx_lane/eco/`` (GDS, DEF, netlist, SPEF and SDC) and in each level's ``views/`` folder (LEF and Liberty). The clock report with the insertion delay at every lane and macro clock pin comes from ``make checks`` as ``build/checks/eco/clock/clock_insertion.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``rgx_top``
     - ``rgx_lane``
   * - GDS
     - full layout, lanes merged in
     - layout of the lane alone
   * - LEF
     - abstract with pins and obstructions
     - abstract with pins and obstructions
   * - Liberty
     - timing view at SS, TT and FF
     - timing view at SS, TT and FF
   * - netlist
     - routed Verilog, lanes as instances of ``rgx_lane``
     - routed Verilog
   * - SPEF
     - extracted parasitics of the top level
     - extracted parasitics of the lane
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

Each Liberty view is written for one corner alone, from constraints without a port driving cell, so that the chip's own driver is counted once. The SRAM macros have only a typical view. Figures inside the block that pass through a macro are therefore estimates, but no port path passes through one. With the views come the block's port budgets and a clock report that gives the insertion delay at every lane and macro clock pin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - what the chip must drive
   * - ``clk``
     - 850 MHz, into the middle of the west edge
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asynchronous, held for at least 32 ``clk`` cycles and 3 ``apb_clk`` cycles
   * - ``apb_rst_n``
     - active low, asynchronous, held for at least 4 ``apb_clk`` cycles and 32 ``clk`` cycles

Both resets may be asserted and released at any time and in either order, and both are synchronised inside the block. The Oranmore-RGX Interface, section Resets, gives what each reset clears and when the first transfer after it is taken. In scan shift both clocks run at 100 MHz.

The block's clock insertion from the ``clk`` port to every flop and macro clock pin is at most 595 ps, and we plan 520 ps. The port budgets below count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. The chip's registers that talk to the block should therefore be clocked about one block insertion delay after the block's ``clk`` pin, as given in the clock report.

Port timing
-----------

The block's constraints take the outside delays below, counted from the mean clock arrival at the port registers, with a minimum of 0. They assume a ``BUFx4_ASAP7_75t_L`` driving every input and a 5 fF load on every output. No output depends combinationally on an input.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay
   * - ``page_*``
     - ``clk``
     - 530 ps
   * - ``match_*``
     - ``clk``
     - 470 ps
   * - ``ft_in_*``
     - ``clk``
     - 640 ps
   * - ``ft_out_*``
     - ``clk``
     - 590 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4 ns
   * - ``scan_in`` and ``scan_out`` bits 0 to 18 and 20 to 22, ``scan_en``, ``test_mode``
     - ``clk``
     - 640 ps in, 590 ps out
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - 640 ps in, 590 ps out
   * - every port in ``shift``
     - both at 100 MHz
     - 3 ns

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

The block's supply network is its own, from M1 rails up to an M8 and M9 mesh. Supplies enter at bump sites on M9, with each rail's bumps on a 40 um pitch under 16 um pads, which gives about a hundred sites a rail over the die (estimate). The chip must supply every bump site of both rails.

The static drop is held to 3% of the supply on each rail from the bumps inward. The lane takes 1.0% of it from its M6 pins to its cells and macros, and the top takes 2.0% from the bumps to the lane pins and its own cells. Any drop in the package and the chip's network ahead of the bumps is outside that share. The drop analysis takes the SRAM macros as 184 mW in all (64 at 2.0 mW and 16 at 3.5 mW). Cell power follows from the workload's activity.

Scan and modes
--------------

The block has 23 scan chains on ``scan_in[22:0]`` and ``scan_out[22:0]``. Chains 0 to 15 are the lanes' chains (lane k owns chains 2k and 2k+1), chains 16 to 18 and 20 to 22 hold the top's ``clk`` registers, and chain 19 holds the ``apb_clk`` registers. Every chain is clocked by one domain, and none is longer than a lane chain (1,800 flops), so one load takes 1,800 shift cycles (run r09).

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 850 MHz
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
