Oranmore-RGX Design Review
==========================

The plan was reviewed against the requirements before design work began, and every fault below is shown with a concrete case. R1 to R10 came from that review and were fixed in the plan. R11 to R14 were found later by reading the plan against the page format and the register rules, and each is settled in the Oranmore-RGX Interface. R15 to R21 were found in the layout runs of the top and the lane. R22 to R27 came from a review of the release 1.1 plan and of the Interface's ``ERR_LANES`` rules, and from writing the 1.1 bench. R28 to R37 came from a review of the release 1.2 plan (Specification, Release 1.2) and the Interface's ``ID`` row, made on the first 1.2 layouts, and from the trial layouts after it. R38 to R44 came from a review of the release 1.3 plan (Specification, Release 1.3), the Interface's rows for ``STATUS[9]`` and ``ERR_LANES[8]`` and the first 1.3 layout. Their tests and the 1.3 ECO stage's checks are make targets of release 1.3's own commit, ff0c3bd. R45 to R48 came from the trial layouts of release 2.0 at 1 GHz (run r22), and R49 to R58 from a review of the release 2.0 plan (Specification, Release 2.0) against the requirements, made on the trial layouts. R59 came from the sign-off runs of the trial layouts. R60 to R63 came from the trial layouts of release 2.1 (run r24), R64 to R68 from a review of the release 2.1 plan (Specification, Release 2.1) against the requirements, made on the first trial lane, and R69 to R71 from the later trial layouts. R72 to R77 came from a review of the release 3.0 plan (Specification, Release 3.0) against the requirements, made on the trial layouts, and R78 to R82 from the trial layouts themselves (run r26). R83 to R90 came from a review of the release 4.0 plan (Specification, Release 4.0) against the requirements, made on the first trial lane, and R91 to R95 from the directed tests and the trial layouts (run r28). R96 and R97 are defects of the lane found after release 4.0, each shown by a directed test that failed on the earlier RTL (run r30). Every row names the testbench run or the layout run that covers it.

The 1.3 review also looked for these cases and found none:

- The spare flop cannot read 1 before the first main reset ends. It is cleared in every ``clk`` cycle of the main reset, and a read needs the engine out of reset.
- The flop keeps its chain, scan enable and clock leaf, so shift is unchanged.
- The bridge's response fields still load only while an access is decided or the bridge is in reset.
- No revision rewiring crosses a base-layer shape. The router's markers in the changed region are the 18 of 1.2, none of them on a changed net.

The 2.0 review also looked at these and found them sound on the trial layouts:

- The budget figures of the plan's 1 GHz column.
- ``out_ready`` at both grades: +32.8 ps inside the lane, and a top's part of 46 to 229 ps in all eight lanes.
- Every leg of the DFA loop at 1 GHz (135.7 ps or more), with 28.3 ps of hold into the tables at FF.
- The spine links to column 3 (122 ps or more at global route), and station 2 to ``ft_out`` (133 ps).
- The stage registers: scan input on the data net, a scan shift through 23 chains, the placed top's equivalence, and positive hold on the stage paths in both modes.
- The locked benches at 1 ns (literal latency 6 cycles, 11.526 GB/s), and the mutants on this RTL (28 of 30).
- The SLVT and hold-cell shares, and the lane's drop at 1 GHz (0.823%).
- The uncertainty, derates, shift constraints, APB crossing bound and reset bound of both grades.

The 2.1 review worked these cases through the RTL and the trial lane and found them sound:

- The table choice. A step issued in one cycle sets ``step_tables`` at the next edge, its gate opens for the edge after, and the class stage uses that row, as in 2.0. A class-map write in the issue cycle enables both tables, and one a cycle later leaves the class stage with the map as it stood at issue.
- Resyncs and stalls. The steps still in flight after a resync are copy steps, which enable both tables, and nothing stalls after issue, since missing credit only holds the issue.
- Stale words. The select stage merges only the bank that was read, the merge's other half feeds only windows, which read both banks, and only the selected table's row is used. A read and a write of one word in one cycle give X in both models and the forwarding window covers them, and the two clocks of a macro differ by at most 0.3 ps.
- Resets, shift and ``test_mode``. Every enable comes from a reset register, ``scan_en`` opens every gate while the ports stay off, and ``test_mode`` only holds the resets inactive.
- Hold at FF on the trial lane: 31.5 ps or more at the macro inputs and 75 ps or more at the gate enables. Setup at SS: 408 ps or more at the write gates, 474 ps at the table gates, 95.5 ps into ``step_tables`` and 124 ps to the table address.

The 3.0 review recomputed the plan's figures and worked these cases through the trial layouts and found them sound:

- The outlines: a lane of 11,907 um2, a die of 457.49 x 297.54 um (136,120 um2, 16.7% under 2.1's, 1.538 to 1), the lanes taking 70% of it, and the copy datapath and DFA core widths.
- The DFA loop: the tables still flank the core, with their read data's loads 26.6 and 29.0 um away on average (2.1: 26.2 and 30.1).
- The north edge: 189 pins on M5 from x = 0.73 to 73.88 um, at least 0.192 um apart, five of them over history bank 3, every port register within 11.7 um of its pin.
- The spine (the same 774 wires on the same 36 um, 59% of the tracks), the west edge (pins from 0.7 to 296.8 um, 490 um2 of cells in 10,779 um2 of rows) and the feedthrough pins (37.1 um of spread).
- The bump sites (77 and 77) and the drop estimate, where the lane's current density rises 24% and its drop to about 0.81%.
- Spare reach (farthest logic cell 18.0 um from a group), hold at FF in the lane (6.8 ps) and at the top (7.6 ps), and the top's sinks against their aim.
- The power arithmetic of the plan (12.04 pJ a cycle on the gated pins, 43.1 mW predicted for the lane at 1 GHz) and the literal latency, which stays at 6 cycles.

The 4.0 review worked these cases through the RTL and the first trial lane and found them sound:

- Each half of a state written alone keeps the other half's old contents, in either order, and word w lands in bits ``[32w+31:32w]``.
- A word in the port registers during a store's write cycle changes the staging only at the edge where the macro samples its write data. A refused write never reaches the broadcast, and the row rule's tracking ignores it.
- A main reset between a store's read and its write: the last word decided before the reset reaches column c's lane a cycle before that lane's reset, and the unreset ``store_write`` writes the whole half.
- A step against a store cannot happen, since the top takes table writes only with every lane idle and the first step comes at least 68 cycles after the last word.
- The next-state loop keeps 443 ps at SS, and its worst address path does not start at the macro. The write-data pins keep 426 ps of setup, and at FF 26.8 ps of hold from flops and 163 ps from the macro's own read data.
- The wall: no global-route overflow within 15 um of it, no routing violation, 68.6% utilisation (3.0: 69.0%).
- The outline arithmetic, the table gate's lead (27.7 ps at SS, 18.1 ps at FF), the array left alone in shift, the lane clock pin's load (15.48 fF, 3.0: 15.53), the 41 new flops, stale read words and the macro view's pricing.

The runs are those of the top testbench ``rgx_top_tb`` and the lane bench ``rgx_lane_tb``, selected by ``+test=``, and the timing runs on the routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - The lane's output register holds record A with ``out_valid`` high. With ``out_ready`` taken only into a port flop, the register cannot tell at the edge whether A was taken, so it sends A twice or loses it when ready was low. The merger has the same fault with ``match_ready``.
     - high
     - A ready input drives its sender's output-stage load enable directly. Valid and data stay registered.
     - ``rgx_top_tb`` ``stalls`` (random ``match_ready`` and relay stalls, every record checked exactly once), ``rgx_lane_tb`` ``stalls``
     - passes in both simulator modes (commit 1c1699e)
   * - R2
     - Lane 5 has one credit left and ``page_ready[5]`` is high in cycle t. A beat sent in t is counted only in t+1, so ready is still high in t+1, a second beat is sent and the 4-entry drop FIFO overflows.
     - medium
     - The dispatcher counts a beat in the cycle it is transferred at the pins, so the next cycle's ready allows for it.
     - ``rgx_top_tb`` ``credit`` (a beat in every cycle that the stalled lane's ready is high)
     - passes in both simulator modes (commit 1c1699e)
   * - R3
     - With one record for each accepting position, ``[0-9]+`` over log text with 30% digits needs 2.4 records a cycle at 6.8 GB/s through the single 64-bit output, and the block settles near 2.8 GB/s. A replay window with 8 accepts makes 8 records in one cycle.
     - medium
     - Group records, each covering an aligned group of 8 positions with an accept mask and the state at the last accepting position, merged while they wait in the lane's FIFO. The Oranmore-RGX Specification, section Throughput, states the match density at which 6.8 GB/s is promised.
     - ``rgx_top_tb`` ``workload`` (prints ``text_gbps``), ``rgx_top_tb`` ``flood`` (every position accepting, every record checked)
     - passes in both simulator modes (commit 1c1699e)
   * - R4
     - Pattern ``a`` and a page of one literal ``a`` followed by a copy with offset 1 and length 4095. After one step the replay covers 8 accepting positions a cycle, the link takes one record a cycle, and nothing holds the replay, so records are lost.
     - high
     - The replay unit issues a window only when the reporter can take all of its records.
     - ``rgx_top_tb`` ``flood`` (that page with ``match_ready`` low for 1000 cycles, then released)
     - passes in both simulator modes (commit 1c1699e)
   * - R5
     - "abcabcabcabc" is 3 literals and a copy with offset 3 and length 9. Positions 0 to 2 are still in the aligner's open word, so a bank read returns the previous page's bytes and states, and a stall would wait forever for the copy's own output. The last state of an overlapping copy lies inside its own destination.
     - high
     - One forwarding window over every position newer than the bank write latency, with its depth in the Oranmore-RGX Specification, section Lane. The aligner writes its open word with the byte mask when a copy needs it. The DFA takes an overlapping copy's last state from the replay pipeline.
     - ``rgx_top_tb`` ``offsets`` and ``rgx_lane_tb`` ``offsets`` (literal runs of 1 to 16, then copies with offsets 1 to 16, at every start position mod 8)
     - passes in both simulator modes (commit 1c1699e)
   * - R6
     - An incompressible 4 KB page is 4,114 bytes, so its last 128-bit beat holds 2 bytes. Split blindly, the empty second half carries ``in_last``, and the lane ends a valid page with an error record. Every length whose remainder mod 16 is 1 to 8 is hit.
     - medium
     - The drop sends the descriptor as one link beat and drops an empty upper half of the last beat, so ``in_last`` lands on the half that holds the last byte. R14 refines how ``in_last`` is derived.
     - ``rgx_top_tb`` ``random`` (every length mod 16, and lengths with remainders 0, 1, 8, 9 and 15)
     - passes in both simulator modes (commit 1c1699e)
   * - R7
     - The neighbouring block streams on ``ft_in``, which has no ready, while ``rst_n`` alone is asserted. Clearing the stations' valid bits drops every beat in flight.
     - high
     - The stations have no reset. ``ft_out`` is ``ft_in`` three cycles later in every reset state.
     - ``rgx_top_tb`` ``feedthrough`` (``rst_n`` asserted alone mid-stream, every beat checked), ``rgx_top_tb`` ``resets``
     - passes in both simulator modes (commit 1c1699e)
   * - R8
     - ``rst_n`` asserts one cycle after the ``clk`` side has broadcast a table word and raised its acknowledge. The APB side misses the short acknowledge, sees the reset through its synchroniser and returns ``apb_pslverr``, although every lane took the word. With both resets low and ``apb_rst_n`` released first, a write can take effect and still return ``apb_pslverr``.
     - medium
     - The ``clk``-side half of the bridge is reset by ``apb_rst_n`` synchronised to ``clk``, answers every request and decides each outcome in the ``clk`` domain. ``sts_idle`` resets to busy. A main reset during a table load leaves the tables undefined.
     - ``rgx_top_tb`` ``resets`` (``rst_n`` asserted in each ``clk`` cycle of one APB access, the resets released 0 to 3 ``apb_clk`` cycles apart, an access in the first cycle after each reset)
     - passes in both simulator modes (commit 1c1699e)
   * - R9
     - Lane port budgets of 700 ps outside and 476 ps inside add up to the whole period. With 35 ps uncertainty and the planned skew, two paths that each just meet their budgets fail flat by about 88 ps.
     - medium
     - At most 400 ps inside the lane (776 ps outside in the lane's constraints) and 600 ps for the top's part, which leaves 176 ps for uncertainty, setup and skew.
     - flat timing across both levels at SS, on every lane port path of all eight lanes
     - passes: flat timing with every lane annotated, worst lane port path +12.1 ps setup at SS and +11.0 ps hold at FF (run r07)
   * - R10
     - The macro clock advance comes from buffers and falls to 12 to 17 ps at FF, while the macros' 50 ps hold (55 ps derated) does not. A write-aligner flop into ``wdata_in`` misses hold by about 17 ps at FF, and the same holds for about 1,410 macro inputs a lane, with no hold cells planned.
     - medium
     - One hold cell on each flop-driven macro input, all hold cells under 6% of standard-cell area at each level, and the advance held as a target at FF too (at least 12 ps).
     - hold at FF from the first clock-tree run, the hold-buffer share script at each level
     - passes: 11,424 macro inputs timed flat, worst hold +23.5 ps at FF; hold cells 5.6% (lane) and 7.6% (top) of cell area, over the plan's 6% at the top but under the 10% limit (run r07)
   * - R11
     - A page whose last token needs more bytes than the page holds fits no listed error. Token 0x50 and one literal in a page of compressed length 2 announces five literals and has one. A page can also end inside a length extension or between the two offset bytes. The lane would search padding or take bytes of the next page.
     - high
     - Error code 5 ends the page when a token, length extension, literal run or offset needs bytes beyond the compressed length.
     - ``rgx_top_tb`` ``malformed``, ``rgx_lane_tb`` ``malformed``
     - passes in both simulator modes (commit 1c1699e)
   * - R12
     - The effect of ``CTRL.enable`` on page input is undefined. If clearing it does not stop new pages, the lanes may never be idle and a reload is refused forever. If it cuts pages short, a lane waits forever for ``in_last`` or searches one page with two tables.
     - medium
     - With ``CTRL.enable`` at 0 the dispatcher takes no new descriptor but completes every started page. A lane is busy from its descriptor's transfer until the page ends.
     - ``rgx_top_tb`` ``reload``
     - passes in both simulator modes (commit 1c1699e)
   * - R13
     - A transition row is 128 bits, written as four 32-bit words into a macro with no write mask. A single word write can store a row that mixes new and stale words, or be lost without an error.
     - medium
     - The four words of a row are written in ascending order and the fourth stores the row. Any other order returns ``apb_pslverr`` and changes nothing.
     - ``rgx_top_tb`` ``reload``
     - passes in both simulator modes (commit 1c1699e)
   * - R14
     - The drop derives ``in_last`` from the declared length, so the lane's check of that length against ``in_last`` can never fail. A page whose ``page_last`` disagrees with its length is cut short or runs into the next page.
     - high
     - The drop takes ``in_last`` from ``page_last`` alone. The length only drops an empty upper half of the last beat, and a descriptor-only page carries ``in_last`` on the descriptor.
     - ``rgx_top_tb`` ``malformed`` (a descriptor of 20 bytes with 4 data beats, and one of 100 bytes with ``page_last`` on the second data beat)
     - passes in both simulator modes (commit 1c1699e)

   * - R15
     - The tree builder makes the whole top tree from the clock port, so the first feedthrough station at the south edge is clocked 67 ps after the mean of the port registers, against the 58.8 ps that the port budgets allow (run r07).
     - high
     - A trunk of our own runs along the spine to one tap a lane column, and the top's sinks hang in sets from buffer chains aimed at the lanes' mean sink arrival, each station and the west region with a set of its own.
     - run r12 (clock report and trunk arrivals), run r13 (sign-off clocks check)
     - port skew 37.3 ps at SS against 58.8; lane pins within 10.1 ps; flat skew 87.0 ps (run r13)
   * - R16
     - The ``scan_en`` port drives the two root buffers of its tree across the die, at 0.50 ns of slew against 0.32 at SS (run r07).
     - medium
     - Each test control runs from a buffer at its pin along a repeater rail, and every net behind it that still spreads over a rail step gets a rail of its own.
     - run r12, run r13 (sign-off electrical check in both modes)
     - worst slew 0.205 ns at SS, the electrical check passes in both modes (run r13)
   * - R17
     - ``scan_in[15]`` to ``u_lane7/scan_in[1]`` misses setup by 3.1 ps in functional mode, because 430 um of wire from the west edge must fit the port budget and the lane's own input path (run r07).
     - medium
     - The top's sinks lead the lanes' by 10 ps, so the port registers' mean, from which the budget counts, moves ahead of the lanes' capture. The path stays timed under the budget of the other ports.
     - run r12, run r13 (sign-off slack check, flat timing)
     - +45.8 ps at SS in the command, +68.5 ps in flat timing (run r13)
   * - R18
     - The sign-off configuration feeds the top's drop analysis at its M8 pin shapes, and the lanes count 0 mW when their own run is not in the build folder, so the top's 0.96% is optimistic. From the bump sites of the plan the drop is 2.12% against 2.0%.
     - high
     - The bump sites are generated from the die and the mesh pitch and written into the configuration, and the M8 and M9 mesh is widened to 2.0 um at a 10 um pitch.
     - run r10, run r13 (sign-off ir check)
     - 1.16% on VDD and 1.03% on VSS at the top, 1.82% with the lane's own (run r13)
   * - R19
     - The top's own scan chains hold 3,076 flops against 1,800 in a lane chain, so the top sets the shift time, and most hold cells sit on scan hops between clock leaves (run r04, run r07).
     - medium
     - The top takes six ``clk`` chains, and each chain is walked again by clock leaf once the tree is built.
     - run r09, run r13 (scan shift check, hold-cell share)
     - 1,800 shift cycles a load; hold cells 3.88% of the top's cell area (run r13)
   * - R20
     - The far SRAM banks lead their lane's flops by 5 to 15 ps at FF, against the 12 ps of the Clock section, because the feed buffer sizes jump from BUFx4 to BUFx6f.
     - medium
     - BUFx4f and BUFx5 join the feed sizes.
     - run r11, run r13 (clock report)
     - least lead 15.7 ps at FF and 24.0 ps at SS, flat (run r13)
   * - R21
     - DRC was not run on the top's final layout in run r07.
     - high
     - The sign-off run on the final layout includes DRC.
     - run r13
     - passes on two draws of 340 of the 1,700 windows each; windows outside them were not checked (run r13)
   * - R22
     - The ECO plan placed each new cell at the mean of the existing pins that it connects to. The set logic of ``ERR_LANES`` starts on the return path's page-error registers at x = 93 to 175 um, so the eight flops started at x = 71 to 100 um, out of reach of every west clock leaf. Hung on a west leaf anyway, the worst sink slew reads 105 to 112 ps against the tree's 50 ps (placement estimate), and the frozen tree allows no new tree cell.
     - high
     - The new flops start at the centre of the register block's own cells (32.7, 155.2 um), and only the other new cells follow their neighbours. The page-error wires run long, on paths with over 700 ps of setup slack at SS.
     - run r15 (ECO stage log, sign-off electrical and slack checks)
     - flops legalised beside the block; electrical and slack pass (run r15)
   * - R23
     - Copying the new cones down to registers and constants pulls in an inverter on the ``test_mode`` port and the reset gating of ``u_reset_stage0`` to ``u_reset_stage3``. The ``test_mode`` port net gets a second load beside its rail buffer, and the inverter's output spreads 150 um with no rail, against the rule of the Test and clock gating section.
     - medium
     - A net of the new cones that carries the same function as a 1.0 net is taken from the layout (every pattern agrees and the SMT solver proves it), so only new logic is copied: 90 cells in place of 179, with no ``test_mode`` or reset logic. A source with a 1.0 buffer tree is taken from the tree net nearest each new cell.
     - run r15 (the cone report, sign-off equivalence and electrical checks)
     - no copied cell reads ``test_mode`` or a reset stage; equivalence with the patched netlist proved (run r15)
   * - R24
     - The ``eco/`` folder held only the RTL patch. On the patched RTL every run of the 1.0 bench fails at start-up (``ID reads 52475802, expected 52475801``), and with that mended the ``reload`` run fails on its unmapped read of ``0x01C``. No run tested ``ERR_LANES``.
     - medium
     - A bench patch in ``eco/``: the ``errlanes`` run, ID revision 2, ``ERR_LANES`` in every run's final checks, and ``0x024`` as the unmapped read.
     - ``rgx_top_tb`` ``errlanes`` and all runs on the patched RTL; ``make eco1-bench-old`` (the 1.1 bench on the 1.0 RTL must fail)
     - all 12 runs pass in both simulator modes; every run fails on the 1.0 RTL, and ``errlanes`` fails on RTL where a clear wins over a same-cycle set, where the main reset leaves the register, and where any write clears it
   * - R25
     - The plan took the leaf with the fewest sinks among those within reach. For flops beside the block that is leaf 1, whose slowest sink is at 46.3 ps at SS, and eight more flops bring it to about 49.5 ps against 50 ps (estimate). Leaf 5 has 36.6 ps.
     - low
     - The leaf whose slowest sink has the most room under the limit is taken.
     - run r15 (ECO stage log, sign-off electrical check)
     - leaf 5 of the west set takes the flops; electrical passes (run r15)
   * - R26
     - The Interface had no row for an APB reset during an access. An access whose request has reached the ``clk`` side is still applied there while the bridge's APB half resets, and it is never answered, so software cannot tell whether its ``ERR_LANES`` clear took effect. Clearing again after the reset would wipe a bit set in between that ``ERRORS`` has counted.
     - low
     - A row in the Interface's requests that meet: the access may have been applied and is not answered, and software reads ``ERR_LANES`` before clearing again.
     - ``rgx_top_tb`` ``resets`` (a ``TBL_ADDR`` write begun as the APB reset asserts is not taken); ``errlanes`` (a clear-all write during the APB reset is dropped; a clear-all write cut by the APB reset 1 to 8 ``apb_clk`` cycles after its setup phase leaves ``ERR_LANES`` whole or cleared, and the ``ID`` read in the first cycle after the reset gets ``ID``); ``make bench-cut-bad`` (the cut sweep on a bridge whose APB half keeps its request through the reset must fail)
     - passes: at seed 12 one cut clear was dropped, four were applied and not answered, three were answered; the bad bridge fails the ``ID`` read after the first cut
   * - R27
     - The Interface said only the main reset clears ``ERR_LANES``, which reads as if writes did not, and its rule that ``ERRORS`` never runs ahead of the bit left out a main reset between the two reads.
     - low
     - The wording names both exceptions.
     - reading of the Interface
     - mended in the Interface

   * - R28
     - The re-aim of a sink set created chain nets named like their buffers, after the final stage that renames such nets. A net named like an instance stops the sign-off netlist reader (49 such names on the first 1.2 top).
     - high
     - New chain nets take a ``_net`` ending, and the ECO stage renames any net named like an instance before it writes the database.
     - the top's ECO stage; sign-off ``logic`` and ``layout`` groups
     - no net shares an instance's name; the sign-off netlist reader reads the top (run r19)
   * - R29
     - The unused revision tie cell was moved to x plus one cell width before legalisation, off the site grid, and detailed placement pulled every pair apart, six of eight onto other rows (0.42 to 1.43 um).
     - high
     - Both cells of a pair go side by side on one free row as a firm block, which no later placement moves.
     - spare report on the routed top (revision pairs)
     - every pair 0.16 um apart centre to centre on one row, reading ``0x03`` (run r19)
   * - R30
     - The first re-aim rebuilt 14 chains inside the ECO stage and then repaired hold with the old extraction, which lacks the new chain wires. On the next trial FF hold ended at -3.9 ps after extraction.
     - high
     - The re-aim is a stage of its own that routes and extracts its result, the ECO stage repairs on that extraction, and the ECO stage fails when a path misses on its own extraction.
     - the top's aim and ECO stages; sign-off ``slack`` and ``corners``
     - hold at FF +4.8 ps in the flow after the ECO stage, sign-off timing in run r19
   * - R31
     - Spare groups were placed at a bin's mean, inside a lane's outline or on occupied rows. Legalising moved cells up to 28.6 um and split groups over 57 um, and 71 spare cells of the lane sat in the hold-buffer strips at its bank pins.
     - medium
     - Each group takes the nearest free stretch of one row, clear of macros, lanes, halos, blockages and fixed cells, and stays there as a firm block.
     - spare report (complete groups); lane floorplan check
     - every group whole on one row at both levels (run r19)
   * - R32
     - Groups crowd the feedthrough channel. Eleven of 35 groups stood in it on the first top, global routing overflowed on 57 edges against 44 in 1.1, and later trials with more groups there failed global routing or left 41 detailed-routing faults at the channel's mouth on the spine.
     - high
     - The channel gets its own evenly spaced groups between the spine and the end stations, and other groups keep 15 um from it.
     - global and detailed routing of the top
     - the top routes with no fault (run r19)
   * - R33
     - A firm group among a station's flops made the station's data clock set route 50 to 80 ps late, beyond the reach of a chain of two buffers, and pushed the port skew to 65.9 ps against 58.8 (run r18).
     - high
     - No group stands among the end stations' flops or at the channel's mouths, and the groups beside the channel's ends reach those stations.
     - flat clock report; sign-off ``clocks``
     - top sinks within 25 ps of the lanes' mean; port skew in run r19
   * - R34
     - The check took the places of global placement alone, but the repairs put buffers where no logic stood then, at the ports, the macro and lane pins and along the die's edges. The lane had a hold buffer 25.5 um from a group and the top a port buffer 165 um from one.
     - high
     - Pins count as places, the top also covers its free rows, and a last pass measures the groups as placed and adds a gate group where a place is still out of reach.
     - ``checks-spares`` on both routed levels; ``checks-spares-bad`` (a lane without one group must fail)
     - farthest logic cell 16.2 um in the lane, 38.3 um at the top (run r19); the copy without a group fails
   * - R35
     - A spare flop in a group on an empty row or in a channel hangs on the nearest spine set, whose tree then reaches the die's edge: one such flop came 42 ps after the lanes' mean.
     - medium
     - Only the groups placed for the logic hold a flop, and the others hold gates and ties alone.
     - flat clock report
     - top sinks within 25 ps of the lanes' mean (run r19)
   * - R36
     - A spare flop that takes part in a chain could end a chain or break the equivalence and RTL checks as a register the RTL lacks.
     - low
     - The flops shift like other flops and are never read in functional mode, and the chains end on them only where the stitching puts a flop last.
     - scan shift of every chain; equivalence of the placed netlists; sign-off ``equiv``, ``rtl``, ``crossings``
     - chains shift at both levels; the checks pass with the spare flops in place (run r19)
   * - R37
     - Each spare tie drives 25 inputs, and the tie nets could draw a repair buffer or an antenna fault.
     - low
     - The tie nets are ``dont_touch``.
     - sign-off ``electrical`` and antenna count
     - no tie net buffered; antenna count 0 at both levels (run r19)
   * - R38
     - The project's own equivalence job on the routed 1.3 netlist ends with no answer (exit 2, "no relation between the registers was found"), while the 1.2 netlist proves in seconds. The job's search pairs registers by name, and ``spare_9_flop`` shares none with ``u_regs.table_refused``. With the flop renamed in a copy, the same job proves.
     - high
     - The job's copy of the netlist gives the flop its RTL register's name. The layout keeps the spare's name, and the sign-off command's ``equiv`` and ``rtl`` pair the two without help.
     - ``equiv-top-eco2-layout``, run by ``checks-eco2``; sign-off ``equiv``, ``rtl``
     - see run r20
   * - R39
     - The 1.3 configuration's bench was the 1.2 bench. On the 1.3 RTL it fails at every run's ``ID`` read, and with that mended still fails ``random`` (``STATUS`` bit 9 set after its unfinished rows) and ``reload`` (``ERR_LANES`` bit 8 after a refused write). No run set or cleared either new bit on purpose.
     - high
     - The 1.3 bench in ``eco/``: ``reload`` follows ``row_open`` through a load, an interrupted row, the fourth word, class-map and accept-flag writes and a main reset in mid-row; ``errlanes`` sets ``table_refused`` under each refusal rule and clears it alone and with lane bits, and runs each reset alone.
     - ``eco2-bench``, ``eco2-bench-4state``, ``eco2-bench-old`` (the 1.3 bench on the 1.2 RTL), ``eco2-bench-new-rtl`` (the 1.2 bench on the 1.3 RTL), ``eco2-bench-bad``; sign-off ``bench``, ``gatesim``
     - passes on the 1.3 RTL; fails on the 1.2 RTL and on both broken 1.3 RTLs (run r20)
   * - R40
     - The Interface said that a driver can read ``STATUS[9]`` to learn whether its row was stored. After words 0 to 2 of a row and a taken class-map write the bit reads 0, and so it does after a main reset in mid-row, yet the row was never stored.
     - medium
     - The Interface says the bit tells that the row was left unfinished, and that only a 1 is certain.
     - ``rgx_top_tb`` ``reload`` (a class-map and an accept-flag write after an unfinished row, a main reset in mid-row)
     - passes (run r20)
   * - R41
     - While the other nets are held as special nets they lose the clock nets' non-default rule. On the first 1.3 layout one new M5 wire of ``_09181_`` ran 24 nm from ``clknet_leaf_7_clock_set_west``, against the rule's 48 nm.
     - low
     - The held shapes of each clock net are widened by the rule's extra spacing. The route step counts only the violations that involve a changed net, and the ECO stage fails on any new wire nearer a clock wire than its rule.
     - the ECO stage's clock-spacing count
     - 1 place on the first layout, 0 after the fix (run r20)
   * - R42
     - The patch step took an input as tied when its net had two pins, and created any net it did not find. A misspelt net given to two inputs would have passed with no driver. The spare flop's output and group 22's high tie were not checked against their drivers.
     - low
     - A net must exist or be declared new, every input of a used spare needs a driver, and both nets are checked against their drivers. The spare report checks the same on the DEF.
     - the ECO stage; ``checks-eco2-spares-bad`` (a copy with ``spare_22_aoi22`` B2 open)
     - a misspelt high-tie net stops the patch step; the report fails on the open input (run r20)
   * - R43
     - The plan called ``_10997_`` and ``_11008_`` "read taken", and said the load gate gives the engine-live gating. Both nets are reads with the bridge and the engine out of reset, with no ``deciding`` term, and the load gate (``deciding`` or the bridge in reset) carries neither. The XNOR was said to invert the spare flop's output, which it does not.
     - low
     - The Specification and the change list name the nets for what they carry. The function was right, and its cones were proved against their stated functions.
     - sign-off ``equiv``, ``rtl``
     - pass (run r20)
   * - R44
     - Setup through the tapped nets falls by up to 119 ps at SS (``_11089_`` into ``response_rdata[9]``, 464.3 to 345.5 ps), most of it the load of the 30 um branches out to group 22, and no step compared the paths with 1.2. ``make eco2`` alone never checked that its start was run r19's layout.
     - low
     - The ECO stage writes the worst path through each changed net in 1.2 and 1.3 side by side, and its first step is the start check.
     - the ECO stage's path table; ``eco2-start-check``
     - every path through a changed net keeps at least 234.9 ps of setup at SS and 19.5 ps of hold at FF (run r20)
   * - R45
     - At 1 GHz, with 400 ps inside the lane on every port, ``out_ready`` missed by 49.8 ps at global route on its way through the record FIFO's pop into ``u_replay.credit`` (about 20 cells), while every lane path from a register met.
     - high
     - ``out_ready`` comes from a relay register beside the lane's pins, so 500 ps of it lie inside the lane in both grades and the top's part is 324 ps at 1 GHz.
     - lane sign-off ``slack``; flat timing
     - lane +29.6 ps at both grades, top's part of ``out_ready`` 46 to 229 ps (run r22)
   * - R46
     - In functional mode the scan ports of the far lanes have the 640 ps and 590 ps port budgets. At 1 GHz a wire of 430 um from the west edge missed them by up to 185.4 ps (``u_lane6/scan_out[0]`` to ``scan_out[12]``), and the top's own chains, whose ends lay anywhere on the die, by up to 151.8 ps.
     - high
     - A stage register at each end of every lane chain, held beside its scan pins, and the top's chains start and end at the flops nearest their pins. Each lane chain grows by two shift cycles.
     - sign-off ``slack``, ``equiv``, ``rtl``; ``checks-scan-shift``; ``floorplan-check``
     - scan ports +19.1 ps at SS in the command; 23 chains shift, 1,817 cycles a load (run r22)
   * - R47
     - With the channel's mouths free, global placement put 113 drop FIFO flops and 191 repair buffers at the south mouth of the feedthrough channel on the spine. Global routing overflowed by 281 tracks (1.3: 42), and detailed routing stopped at 20 shorts there.
     - high
     - Both mouths are soft blockages, 25 um deep, during global placement only.
     - the top's detailed routing
     - 0 violations (run r22)
   * - R48
     - A top chain whose last flop stood beside its pin drove ``scan_out[18]`` with no port buffer. Flat timing, whose output budgets count from the mean arrival of both levels' flops, read -3.69 ps of hold at FF, where the top alone read +26.6 ps.
     - medium
     - Such a chain end gets a port buffer beside its pin, as every other switching output has. Hold cells before every output were tried first and could not be legalised beside the pins.
     - flat timing
     - +6.37 ps at FF (run r22)
   * - R49
     - The 1 GHz top's power and drop checks named the workload run ``test=workload,seed=1``, while the 1 GHz design file runs it with ``period_ns=1.0``. Both checks stopped with an error, so the top's drop at 1 GHz was never measured.
     - high
     - The configuration names ``test=workload,seed=1,period_ns=1.0``.
     - sign-off ``power``, ``ir`` of ``rgx_top_ghz``
     - see run r23
   * - R50
     - The floorplan check still wanted every scan flop on one of the top's own chains, and with the scan ports taken into the port-register rule it wanted a register within 30 um of every scan pin, the stitched chains' pins included. It failed on the 32 stage registers and on those pins, and so would CI. The trial lane's ``in_ready`` register also stood 20.2 um from its pin, against 20 um.
     - high
     - Stage registers are checked apart: 32 of them, each with its scan input on its data net next to a scan port. The scan ports stay outside the port-register rule, as in 1.3, and the stage registers are held in the port band with the port registers. The lane's flow moves a port register past 12 um (15 before) next to its pin.
     - ``floorplan-check``; a copy of the top with one stage register's scan input cut fails
     - see runs r22 and r23
   * - R51
     - The lane's ``in_ready`` and ``out_valid`` kept 400 ps inside, which leaves the top 424 ps at 1 GHz. The top's part measured 452 to 579 ps on ``in_ready``, which drives its drop's whole output stage, and up to 478 ps on ``out_valid``, whose relays for lanes 6 and 7 stand 191 to 210 um from the lanes. Flat timing passed only because the lane used 165 ps of its 400.
     - medium
     - Both keep 240 ps inside the lane in both grades, so the top's part is 584 ps at 1 GHz. The plan no longer says that every relay stands within 60 um of its lane.
     - lane sign-off ``slack``; flat timing
     - see run r23
   * - R52
     - The top's worst setup at 1 GHz was about 20 ps, all on input ports (``scan_in[12]`` through four hold cells, 192 ps of its 325). The flow repairs both corners in one session, and the port budgets' mean arrival is then taken from SS, which at FF lies 16 to 23 ps before the FF mean, so the flow pads hold at FF beyond what sign-off needs.
     - medium
     - Release 2.1 read the flow's port reference on the routed top: the constraint helper's register lies at the mean of its own corner at both SS and FF (419.2 and 263.0 ps, midway between its early and late arrivals), so the reference was not the cause. The surplus came from hold cells put in with the 8 ps margin of the earlier stages on estimated wires, which the ECO stage left on every path that still met setup. The ECO stage now takes hold cells off every path within 20 ps of setup and repairs hold again at 2 ps on the extracted wires.
     - sign-off ``slack`` at SS and FF; flat timing
     - on the same routed top, the feedthrough inputs into station 0 went from +0.9 to +21.0 ps of setup at SS with hold met at FF (run r24)
   * - R53
     - The ``resets`` run of the locked bench probes a main reset in each cycle of a table write, up to 62 cycles. At 1 GHz the write takes 60 ``clk`` cycles, 63 probes are needed, and the last cycle goes untested. At 850 MHz the write takes 51.
     - medium
     - The locked bench is unchanged. A directed top test meets the fourth word of a row with ``rst_n`` in every ``clk`` cycle from the cycle before its setup to two cycles after its end, holds the reset for its minimum, and then checks that the write was taken or refused, that the next access is taken, the registers' reset values, and that a search on all eight lanes finds the whole old or the whole new row (release 2.1).
     - ``bench-reset-probe`` (1 GHz: 64 probes; 850 MHz: 56), ``bench-reset-probe-bad`` (reset pipeline one cycle short for lanes 6 and 7, which the locked ``resets`` run passes)
     - passes on the RTL; fails on the broken copy at both periods
   * - R54
     - The Resets section covers an access that meets the start of ``rst_n`` with its 32 ``clk`` cycles, which at 850 MHz last 37.6 ns against 3 ``apb_clk`` cycles and 3 ``clk`` cycles of crossing (33.5 ns). At 1 GHz 32 cycles last 32 ns, against 33 ns.
     - low
     - At 1 GHz ``rst_n`` must be held for at least 34 ``clk`` cycles (Specification, Release 2.0; Interface, Resets). A directed top test holds it for exactly 34 cycles from every ``clk`` cycle of a ``TBL_ADDR`` write and of an ``ID`` read, at two ``apb_clk`` phases, and checks that each access is answered, refused when its setup follows the reset's start, and that the next access is taken with ``TBL_ADDR`` at 0 (release 2.1).
     - ``bench-reset-hold`` (256 probes at 1 GHz, 220 at 850 MHz with 32 cycles), ``bench-reset-hold-bad`` (the bridge answers without ``apb_pslverr`` during a reset)
     - passes; the shortest reset that still refuses a write set up a cycle later is 18 cycles, so the 34-cycle minimum has 16 cycles of margin and no one-line mutant shows the length limit itself
   * - R55
     - The plan's DFA loop figure (270.6 ps) was the table-to-table leg alone. The worst leg runs from ``u_dfa.c_class[4]`` to a table's address (135.7 ps), and there the table clock's lead comes off the path, since the class flop is clocked after the table.
     - low
     - The plan gives the worst leg and says that the lead costs the legs into the tables and helps the legs out of them.
     - lane sign-off ``slack``
     - 135.7 ps or more on every leg of the loop on the trial lane
   * - R56
     - The plan's table gave ``out_ready`` 400 ps inside at 850 MHz, while the constraints give it 500 ps in both grades.
     - low
     - The table gives 500 ps and a top's part of 500 ps at 850 MHz.
     - the constraints and the lane configuration
     - corrected
   * - R57
     - The plan said the skew limits do not change with the period, but the command's port-skew limit is 5% of it, 50.0 ps at 1 GHz against 58.8 ps. Releases 1.0 and 1.2 had failed it at 66.8 and 65.9 ps on the first layouts.
     - low
     - The plan gives the 1 GHz limit.
     - sign-off ``clocks`` of ``rgx_top_ghz``
     - 16 of 16 items on the trial top (run r22)
   * - R58
     - The record held only the 1.3 figures, so the record check failed on both grades. The plan gave every lane chain 1,817 flops, while the lane's 29 spare flops split 15 and 14 between its two chains, so the lane chains at the top have 1,817 and 1,816.
     - low
     - The record is renewed by a run with ``--record`` on the 2.0 layouts, and the plan gives both lengths.
     - sign-off ``record``; ``checks-scan-shift``
     - see run r23
   * - R59
     - With the top bench at 1 ns, the mutation check of the 1 GHz top leaves control mutant 100 alive (``rgx_dfa_engine.sv``, ``c_copy`` of lane 1 inverted in the resync compare), which the same bench catches at 850 MHz. A copy then never resynchronises and steps every byte, so its records stay right and only its cycle cost grows. The top bench judges throughput in GB/s, which the faster clock still meets.
     - medium
     - A directed lane test counts the cycles of five pages with one long copy each against the Throughput section's cost, r + ceil((n - r) / 8) cycles for the copy, and checks every record. The locked benches are unchanged.
     - ``bench-resync`` (both periods), ``bench-resync-mutant`` (the same inversion by sed)
     - passes on the RTL, 7 to 9 cycles under each page's bound; fails on the mutant at both periods (4,120 cycles against 550 on the first page)
   * - R60
     - With each gate fed straight from the macros' branch, the far banks' gates sat 50 um of wire from the branch buffer. Wire delay scales less from SS to FF than cell delay, so banks 0 and 3 led by 33.1 to 36.0 ps at SS and only 10.9 to 13.8 ps at FF, and no gate size brought both corners into the window.
     - medium
     - One buffer a group of macros (each bank's pair, the tables) at the middle of its gates, sized together with the gates.
     - the tree stage's lead lines; the flat clock report
     - see run r24
   * - R61
     - The sizing loop judged each new buffer or gate size without estimating the parasitics again, so the nets of a resized cell were timed without their wires. A gate chosen for 23 to 27 ps of lead on that view led by 10 to 16 ps once routed.
     - medium
     - The parasitics are estimated again, or the extraction read again, after each change.
     - the tree stage's and aim stage's lead lines against the routed leads
     - see run r24
   * - R62
     - On the routed wires the lane's flops came out about 17 ps earlier at SS than their estimate while the macros' branch moved less, so the tables' lead fell from 25 ps at the tree stage to 14.3 to 15.7 ps at SS and 8.6 to 9.8 ps at FF.
     - medium
     - A lane aim stage after routing sizes the gates again on the extracted wires and moves only them. Resizing the group buffers there rerouted the branch through 20 um of M3, so the buffers keep their tree-stage sizes.
     - the aim stage's lead lines; the flat clock report
     - see run r24
   * - R63
     - The trial's first power figure had to be checked against the plan before the top was built.
     - low
     - The lane's power check was run alone on the first trial lane: 42.80 mW at 1 GHz against 43.1 mW predicted (0.7% apart).
     - sign-off ``power`` with ``--only``
     - see run r24
   * - R64
     - A trunk of ``BUFx24`` buffers, planned to bring the latest lane clock pin under 280 ps, is slower than ``BUFx16f`` below about 65 fF of load, and the trunk's stages drive 15 to 50 fF, so each of the five stages would lose 1.8 to 3.3 ps. Sizing every tap to its largest cell first would pin the columns to the slowest choice.
     - medium
     - The trunk keeps ``BUFx16f``. Each tap takes its fastest size, found by trying every size on the estimated wires, and the other columns are brought to the latest of them.
     - the flat clock report's lane pin figures
     - see run r24
   * - R65
     - The edge count compared each register file's clock with its own ``ren_in`` and ``wen_in``, which come from the same enables as the gates. A read enable for the window's second bank on every copy step adds 2.5 mW, and one for all four banks on every copy 8.2 mW, while every bench, the open-gate runs and the macro activity count still pass and the power stays under the goal.
     - medium
     - The bench predicts each bank's reads from the select stage's copy steps and windows and its writes from the write stage's steps and windows, never from the enables. Broken copies with an over-read and an over-write enable are caught.
     - ``bench-macro-clocks``, ``bench-macro-clocks-bad`` (over-read, over-write)
     - all five broken copies caught
   * - R66
     - The plan said the gates' setup was shorter than the macros' 55 ps. At SS the kit's gates need 40 to 150 ps on the enable (70 ps for ``ICGx3``), and the sizing loop picks sizes for the lead alone.
     - low
     - The text is corrected, and each gate's enable slack is read on the routed lane. The bank 3 read gate kept 142.4 ps on the first trial.
     - timing of the routed lane at SS and FF
     - see run r24
   * - R67
     - Release 1.2 (Clock corrections) dropped a resizing of the macro feeds on routed wires because the flat leads moved away from the window, and release 2.1 adds such a stage.
     - low
     - The 2.1 stage resizes only the gates, each of which drives one pin, reads the extraction again after each change and keeps 1 ps inside the window. The flat clock report reads every lane's leads at both corners.
     - the flat clock report
     - see run r24
   * - R68
     - A gate enable mutated to stay on changes only power, so no bench and no output sees it, and the sign-off command's mutant draw can leave it alive.
     - medium
     - The edge count is the test of the gate enables. Surviving enable mutants of the command's draw are listed with it.
     - ``bench-macro-clocks``, ``bench-macro-clocks-bad``
     - no enable mutant survived the command's draws. It set aside the top's mutant 13 (a lane table gate's test enable inverted, which holds the gate open and changes only power), the kind that the table-gate broken copy shows failing the edge count. It also set aside the lane's mutant 7 (``~scan_en`` held at 1 in a table's ``ce_in``), which enables the table during scan shift only; no run shifts against the arrays, and this is listed in the README
   * - R69
     - The lane's clock pin took 20.3 fF, most of it the lane's port net to three root buffers and the macros' branch buffer, and each column tap at the top drove two such pins. The latest lane pin read 288.0 ps in flat timing in 2.0 against the 280 ps budget, and fastest-first taps alone gained 1.4 ps.
     - medium
     - A ``BUFx12f`` at the lane's clock pin drives the whole lane tree, so the pin takes 3.4 fF. The lane's depth below its pin grows by the buffer, to 221.8 ps against its own 220 ps on the signed layouts, while the pins arrive 38 ps earlier (Specification, Release 2.1).
     - the flat clock report's lane pin and depth figures
     - see run r24
   * - R70
     - The top's sinks led the lanes' mean by 10 ps, so the top's own port reference lay 10 to 13 ps before the flat one. The feedthrough inputs into station 0 pass three to five hold cells and met setup at the top by 0.9 ps, and missed it by 8.05 ps in flat timing at 1 GHz. The hold cells were also more than the routed clocks need (54 ps of hold left at FF), because only paths that missed setup had theirs taken off.
     - high
     - The top's sinks are aimed at the lanes' mean, since the lead served scan inputs that the stage registers now take, and the ECO stage takes hold cells off every path within 20 ps of setup before repairing hold again.
     - flat timing at 1 GHz (``checks-flat-timing``)
     - see run r24
   * - R71
     - The wire-length pass after legalising pulled two lane output registers (``out_data[43]``, ``out_data[54]``) 21.3 and 23.4 um from the pins that global placement had put them beside, and the floorplan check, which allows 20 um, failed in CI.
     - medium
     - The port registers sit out that pass.
     - ``floorplan-check``
     - passes on the lane and the top
   * - R72
     - The plan gave the derivative lane's cells about 5,600 um2 of room. The floorplan's rows come to 5,740 um2, the soft strips in front of the macro pins cover 1,055 um2 of them and two pockets under 14 um get no rows, which leaves 4,685 um2 (2.1: 7,989). The routed cells fill 67.5% of that, not 57%, and global routing's tightest area lies over history bank 3.
     - medium
     - The plan's figure is corrected. The lane is routed with 0 violations, and its global route figures stand beside 2.1's.
     - global and detailed routing of the lane
     - see run r26
   * - R73
     - On the trial top the lane clock pins of columns 2 and 3 arrived 12 to 18 ps after columns 0 and 1, against 15 ps in the Clock section. The trunk's east split and the column 3 tap stand in feedthrough station 1's region, which the legaliser keeps other cells out of, so it moved them 18.6 um and 50 um.
     - medium
     - Trunk cells that stand in a region join its group. The flat clock report holds the table as limits on the derivative.
     - ``checks-compact`` (clock report with the table as limits), ``checks-compact-clock-bad``
     - lane pins within 12.7 ps, see run r26
   * - R74
     - The plan's margin of about 175 ps at 850 MHz does not reach the lane's port paths, whose inside budgets (500, 400 and 240 ps) stay the same at both grades. The trial lane's worst path, ``out_ready`` into ``u_replay.credit[3]``, kept 26.1 ps at SS.
     - low
     - The plan says so. The sign-off's slack check holds the port paths at both outlines.
     - sign-off ``slack`` on ``rgx_lane_compact``
     - see run r27
   * - R75
     - Bank 3's read data travel about 64 um further than the other banks' on average, not about 35 um, and the plan cited no report of the bank read paths.
     - low
     - The reads through every bank's ``rdata_out`` are timed on the routed lane at SS: the history reads keep 203.9 ps (bank 3) to 227.9 ps, against 286.4 to 306.9 ps on 2.1's lane at 850 MHz.
     - timing through the banks' read pins
     - see run r26
   * - R76
     - Arithmetic slips: a lane 134.4 um tall gives an aspect of 1.39 at 139,000 um2, not under 1.33; 95.04 um is 55 steps of 1.728 um, not 55 sites; the spine gets 34.6 um shorter, not 26; each lane pin has about 30 um less trunk wire, not 8.
     - low
     - Corrected in the plan.
     - none needed
     - corrected
   * - R77
     - The trial lane had 23 spare groups, 1.7% of its placed logic cells, where 2.1's had 29 and 2.1%, and 1.44% of its routed logic cells, under the spare report's 1.5%.
     - low
     - The derivative lane places its groups within 13.5 um, which gives 26 groups.
     - the spare report (``checks-compact``, ``spares-placed-compact``)
     - passes, see run r27
   * - R78
     - Bank 3 abutting its table left two M4 spacing faults beside the joint.
     - medium
     - Bank 3 stands a halo above its table.
     - detailed routing, sign-off ``drc`` and ``routing``
     - 0 violations
   * - R79
     - The derivative lane's tree came out one level deeper than 2.1's, and its deepest flop 232.7 ps below the pin against 220 ps. The deepest flops sat behind the design's ``ICGx1`` gates on loaded leaves.
     - high
     - The tree stage sizes the design's gates by fanout and builds clusters of 24, and the lane hangs its roots from its clock pin without 2.1's buffer, since the smaller die leaves the lane pins room.
     - the flat clock report with the table as limits
     - 197.4 ps on the last trial, see runs r26 and r27
   * - R80
     - A lane without the clock pin buffer loads the top's taps more, and on the trial top lanes 6 and 7 led their macros by 18.3 ps at SS and 10.6 ps at FF, out of the window.
     - medium
     - With the taps in place the leads fall by up to 0.7 ps from the lane to flat timing, so the lane aims 2 ps inside the window.
     - the flat clock report with the table as limits
     - 22.8 to 25.2 ps at SS, 16.4 at FF or more, see run r26
   * - R81
     - The derivative shares scripts with release 2.1, and a change to them could move 2.1's layouts.
     - medium
     - Every change that only the derivative needs is a setting that 2.1's levels do not set. Release 2.1's layouts are built again with the final scripts and compared byte for byte.
     - a rebuild of 2.1's lane and top
     - see run r27
   * - R82
     - The derivative's die changes the bump sites, and a top configuration with 2.1's block would feed the drop analysis from points off the derivative's straps.
     - medium
     - The bump sites are generated for the derivative's die and checked to land on its M9 straps; the check fails on 2.1's placed top.
     - ``bump-sources-check-compact``, ``bump-sources-check-compact-bad``
     - passes, and the broken case fails

   * - R83
     - On the first trial lane bank pair 3 led the lane's flops by 14.8 to 18.6 ps at SS and 0.6 to 11.8 ps at FF, out of the Clock section's window. The pair stood 15.9 um apart on the table, and the macro aim after routing resized three of its gates and the placer moved one 16.5 um for want of room.
     - high
     - Bank pair 3 stands 18.9 um apart, history bank 3 reaching 3 um past the table's west edge. The derivative's flat clock report holds the table as limits.
     - ``checks-table256`` (clock report with the table as limits)
     - 22.5 to 26.2 ps at SS and 16.2 ps or more at FF, see run r28
   * - R84
     - The plan predicted the lane's power within 0.3 mW of 3.0's, but with release 2.1's activity the view clocks the one table in 88% of the cycles where 3.0 clocked two in 134%, 1.04 mW less, and charges one macro's leakage in place of two.
     - medium
     - The plan predicts about 1.2 mW under 3.0 for the lane and about 9 mW for the top, and says that the difference rests on the view and is not claimed as a saving.
     - sign-off ``power`` on both derivative levels
     - see runs r28 and r29
   * - R85
     - The plan cited a run for the least word spacings and the clock depth that did not exist. From the bridge, two taken writes are 6 APB cycles apart, 51 clk cycles at 850 MHz and 60 at 1 GHz, and the broadcast delays every word alike.
     - low
     - The plan gives the spacings, which a directed run measures.
     - ``table256-spacing`` (its figures)
     - 51 and 60 cycles between words, 68 and 77 to the first step, see run r28
   * - R86
     - ``store_write`` has no reset, so from power-up the table's enable, ``ce_in`` and ``we_in`` are known only from the third cycle of a reset, not from the first as Release 2.1 says of every gate, and four-state RTL runs hide it in the held select.
     - low
     - The plan says so. A write at power-up only changes tables that are undefined then.
     - ``table256-reset-known`` (known from the third cycle, four states), ``table256-reset-known-bad`` (fails at the second)
     - passes, and the early check fails
   * - R87
     - The lane now needs the fourth words of two rows at least two cycles apart, or the second store's read meets the first one's write, and the Interface's lane ports did not say so.
     - low
     - Interface, Lane ports, states it; the row rule keeps fourth words four words apart at the top.
     - ``table256-spacing-bad`` (the store monitor fails on fourth words in consecutive cycles)
     - the monitor fails as it should
   * - R88
     - The wall has 523 signal pins, not 525, which counted the supplies.
     - low
     - Corrected in the plan.
     - none needed
     - corrected
   * - R89
     - An M5 strap pair stands in the band in front of the wall, leaving about 62 M5 tracks there, not 70.
     - low
     - Corrected in the plan. The router leaves no overflow in front of the wall.
     - global routing of the lane
     - see run r28
   * - R90
     - The plan's drop figure at the table's corner was asserted, not run.
     - medium
     - The drop is read from the sign-off's static analysis with 7.0 mW at the table.
     - sign-off ``ir`` on ``rgx_lane_table256``
     - 0.36% on the first trial lane, see runs r28 and r29
   * - R91
     - In the derivative's netlist ``in_valid`` reaches its slot registers through three gates, so the floorplan check found no register for it within two and global placement did not pull it to the pin.
     - medium
     - The derivative lane's settings look three gates deep for port registers.
     - ``floorplan-check-table256``
     - every port registered within 20 um
   * - R92
     - With bank pair 3 at 3.0's 21.55 um, history bank 3 took the core's north end and the reporter's gates moved 23 um from the ``out_ready`` pin. The lane's worst path fell to +21.8 ps at SS.
     - medium
     - Bank pair 3 stands 18.9 um apart (R83).
     - lane timing at SS
     - +40.9 ps at SS, see run r28
   * - R93
     - The macro aim after routing resizes a gate out of its aim and lets the placer move it. At 19.9 um between bank pair 3 one gate's lead fell to 1.4 ps at SS, so the result moves with small changes of the floorplan.
     - medium
     - Open. The clock report with the table as limits fails any such miss.
     - ``checks-table256``
     - open, see run r28
   * - R94
     - In a store's write cycle a page's first step takes priority over the held address, and the held address over a state load.
     - low
     - Open by design: at the lane's pins the first step read comes 7 cycles after the last word, and at the top 68.
     - ``table256-spacing``
     - figures as in R85

   * - R95
     - On the first 4.0 top the tree builder hung a spare flop of the south band and a relay flop in the spine, 127 um apart, on one leaf buffer, and the sign-off's clock check failed its edge at TT (104.9 ps against 60). The spine sets take every flop by its nearest column, the bands' spare flops included, and nothing bounded a leaf's span.
     - medium
     - The derivative top's set trees are built with leaf clusters at most 60 um across.
     - sign-off ``clocks`` on ``rgx_top_table256``
     - see runs r28 and r29
   * - R96
     - A copy at offset 1 to 7 replayed its first windows short of 8 positions, because each window was cut to the distance from its source, which then doubled up to 8. A copy of 16 in sync cost 2.0 cycles more at offset 1 than at offset 30, and 1.0 more at offsets 2 and 4.
     - medium
     - A window takes position j from the source position j modulo the offset, so every window holds 8 positions or the rest of the copy.
     - ``bench-copy-windows``
     - offsets 1, 2 and 4 cost the cycles of offset 30, see run r30
   * - R97
     - The parser read one compressed byte a cycle and the page's start and end took cycles of their own, so an incompressible page of 4,096 literals cost 4,116 cycles and eight lanes searched 7.961 bytes a cycle, below the 8 that 6.8 GB/s needs.
     - high
     - The parser takes up to two literals a cycle and a half's run of 255s in one, and a page's start and end go with its first and last operations.
     - ``bench-incompressible``
     - 4,096 cycles a page, 8.000 bytes a cycle, see run r30
   * - R98
     - The lane's rails and the via pads on them reach past its south and north edges (M3 by 17 nm), where its abstract stops, and the top's router kept only its own 18 nm from the abstract: wire ends above 2.1's and 4.0's south lanes stood 14 nm from the pads. The sign-off command's deck did not show it, since it reads a draw of windows and, on M1 to M3, leaves out every polygon with a short edge.
     - high
     - The tops close M3 over each of the lane's pad columns for 24 nm past both edges, and the kit's M1 to M3 rules and the M4 and M5 least gaps are measured over each whole layout.
     - ``make metal-spacing``, ``metal-spacing-bad``
     - no gap under 18 nm on the six layouts, see run r33
   * - R99
     - The grid's via stacks from the M2 rails to the M5 straps have M3 pads 34 nm tall, and a signal wire on the next track stands 21 nm from a pad's end, where the kit asks 25 nm (tip to side) and the technology LEF 18.
     - medium
     - Open: the pads drawn 37 nm tall end it, but as written broke the LEF's end-of-line keep-out at 24 wire ends of 4.0's lane.
     - ``make metal-spacing``
     - fails on all six layouts and stands in ``signoff/pending``, see runs r33 and r34

The review left two points to the design. The strap widths and pitches behind the 1.0% and 2.0% drop shares are set in the power-grid scripts and checked by the drop analysis at each level. The beat and record formats are defined in the Oranmore-RGX Interface.
