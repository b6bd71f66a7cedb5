r28: trial layouts of release 4.0
=================================

Release 4.0 replaces each lane's two 256x128 table macros with one ``fakeram7_256x256`` and lays the lane out on release 3.0's outline, with release 2.1's top netlist on 3.0's die, at 850 MHz (Specification, Release 4.0). The trial built ``build/rgx_lane_table256`` and ``build/rgx_top_table256`` from commits f22e754 to 199bea4, and two lane variants in scratch copies of the project. A lane took about 5 minutes from synthesis to its views and a top about 8.

RTL and tests
-------------

The derivative lane synthesises to 16,500 cells and 3,643 flops (2.1: 16,692 and 3,602), 2,494 um2 of cells, and is proved equal to its RTL (``equiv-lane-table256``). Without the define, synthesis gives 2.1's lane and top netlists byte for byte.

The first RTL read the row and wrote it in the next cycle from the port registers. The locked lane bench sends a table word every cycle, so it passed, but the top bench's ``resets`` run failed nine records: it asserts a main reset in each cycle of a row write and expects a row that the register file took to land whole, and the reset cleared ``store_write`` between the store's read and its write. ``store_write`` has no reset now, and the fourth word, the half and the row's state are held apart from the port registers. All 12 top runs and 5 lane runs then passed in two states, four states and with the gates held open.

The directed tests (``make table256-*``) pass, and each broken copy fails where expected. ``table256-spacing`` prints the least spacings:

.. list-table::
   :header-rows: 1

   * - where
     - between two words
     - last word to first step read
   * - lane pins, words and a page sent back to back
     - 1 cycle
     - 8 cycles
   * - top at 850 MHz, ``apb_clk`` at 100 MHz
     - 51 cycles
     - 68 cycles
   * - top at 1 GHz
     - 60 cycles
     - 77 cycles

The sign-off command's function groups pass on the derivative lane: coverage, and the mutant draw with survivors 24, 25, 27 and control 100, which are run r14's four lane survivors (``p_kind == K_STEP`` in ``has_positions``, ``p_mask[11]`` in the slot-1 test, ``p_valid`` in the tag load, ``b_load``). None lies in the table's RTL.

Lane floorplan
--------------

The first lane placed at +72.9 ps at SS and routed at +49.2 ps, 68.6% of the outline, with 0 routing violations. Its drop was 0.36% (worst at history bank 3) and its power 38.90 mW by the macro view, and a sign-off run passed. Its views failed the Clock section's table at bank pair 3, which stood on the table 15.9 um apart:

::

   SS clk g_bank[3].u_state.u_macro/rclk: late arrival 152.4 ps, 18.6 ps ahead of the flops' mean
   FF clk g_bank[3].u_state.u_macro/wclk: late arrival 104.9 ps, 0.6 ps ahead of the flops' mean

After routing every lead was inside the window. The aim stage then resized three of bank 3's gates to reach its aim, and the placer moved one of them 16.5 um, because the room between the banks was full (DPL-9537). The pair was moved apart, history bank 3 reaching past the table's west edge over the core's north end:

.. list-table::
   :header-rows: 1

   * - bank pair 3, pin edges apart
     - lane setup at SS
     - bank 3 leads after the aim
     - note
   * - 15.9 um, on the table
     - +49.2 ps
     - 14.8 to 18.6 ps SS, 0.6 to 11.8 ps FF
     - a resized gate moved 16.5 um
   * - 21.55 um, 3.0's
     - +21.8 ps
     - 24.1 to 27.1 ps SS, 15.0 ps FF or more
     - the reporter's gates moved 23 um from ``out_ready``
   * - 19.9 um
     - +49.1 ps
     - 1.4 ps SS on one read gate
     - a resized gate moved again
   * - 18.9 um, kept
     - +40.9 ps
     - 24.7 to 25.2 ps SS, 17.5 ps FF or more
     - no gate outside the window

The macro aim's result moves with small changes of the floorplan, since it resizes a gate and lets the placer put it where room is. This stays open (Design review, R93); the derivative's clock report fails any lead outside the window.

The floorplan check first failed on the derivative's ``in_valid``, which reaches its slot registers through three gates in this netlist (2.1's through two), so no port register was found and global placement did not pull one to the pin. The derivative lane's settings look three gates deep.

The lane's global route ends with 51 gcell edges over capacity (3.0: 71), and none of its congestion markers lies within 15 um of the pin wall (3.0: 25 of 41 within 15 um of a table's pins).

Top
---

The top is 3.0's floorplan on the derivative lane's views. Its first build routed at +64.0 ps at SS and +5.6 ps at FF, and its own checks passed, but a sign-off run failed the clock check:

::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 104.9 ps (at most 60), g_link[6].g_relay[2].u_relay.skid_data[22]$_DFFE_PP_/CLK; 2 of 9392 pins over

The leaf buffer at (240.3, 68.0) um drove the relay flop in the spine at y = 131.8 um and group 32's spare flop in the south band at y = 4.1 um. The spine sets take every flop by its nearest column, the bands' spare flops included, and the tree builder had clustered the two. The derivative top's set trees are now built with leaf clusters at most 60 um across (``set_tree_options``), which 2.1's and 3.0's tops do not set. The next build routed at +48.3 ps and +6.7 ps, and its sign-off run passed the clock check.

Results of the last trial
-------------------------

The own checks on the last trial layouts (``make checks-table256``) pass: flat timing at 850 MHz (+47.97 ps setup at SS, +6.22 ps hold at FF), the clock report against the Clock section's table, hold shares 4.98% and 4.16%, SLVT shares 0.71% and 0.04%, spares 2.04% in the lane (farthest logic cell 16.7 um from a group) and 2.86% at the top, and the scan shift through every chain.

.. list-table:: Flat clock at SS, last trial against the Clock section's table
   :header-rows: 1

   * - figure
     - 4.0
     - 3.0 (run r27)
     - table
   * - lane clock pins
     - 244.4 to 253.6 ps, spread 9.2 ps
     - 258.3 to 271.0 ps, spread 12.7 ps
     - at most 280, within 15
   * - deepest lane flop below its pin
     - 200.3 ps
     - 197.4 ps
     - at most 220
   * - macro leads, SS and FF
     - 22.6 to 26.2 ps, 16.3 to 22.1 ps
     - 22.8 to 25.2 ps, 16.4 to 19.5 ps
     - 20 to 30 at SS, at least 12 at FF
   * - top sinks against the lanes' mean
     - 4.8 ps ahead
     - 3.5 ps ahead
     - within 25

The deepest lane flop lay 180.6 ps below its pin on the first trial and 200.3 ps on the last, with the same tree settings, so the tree builder's result moved 20 ps with the floorplan. The depth keeps 19.7 ps of its 220. Flat skew is 63.1 ps (3.0: 52.3), 49.9 ps over registers alone, within the Clock section's plan of 80.

The next-state loop keeps +449.5 ps at SS to the table's address pins (3.0: +378.5 ps, ``make loop-reports``), since the select no longer gathers from two walls across the core.

What was not run
----------------

The trial did not run the derivative's DRC on more than the command's default draw, or any gate-level simulation beyond the sign-off command's own.
