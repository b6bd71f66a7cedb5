r14: surviving mutants
======================

The sign-off command's mutation check passed at both levels on commit 1086b3c, whose benches are those of a136d72, but it listed nine survivors: five at the lane and four at the top. Each was traced in the mutated netlist to the one instance that it changes. Two of them change what the ports show, and each now has a bench check that catches it. The other seven change only values that no output reads, and they are listed below with the reason. No RTL was changed.

Caught by a stronger bench
--------------------------

``rgx_token_parser.sv:254``, ``current[7]`` stuck at 0 in ``current[7:4] != 4'd0``. The parser reads a token together with the first literal of its run when both lie in one half. With this bit stuck, a token with 8 literals is read alone and its literals leave one cycle later. The records are the same, so only timing shows it. The latency run had no probe in the half of its own token, and one more cycle stays inside the limit of 8 in any case.

The latency run now adds ten pages whose token opens the half of its probe, with literal counts of 5 to 14. Every timed literal is held to the 6 cycles planned in the Specification, section Lane (one cycle for each stage), and a token read with its first literal counts as one parser cycle ahead of the probe. All 42 timed literals take exactly 6 cycles, the 32 of the old pages among them. With the mutant:

.. code-block:: text

   BENCH FAIL cycle 6051 (7115000): the literal at position 16 of page e208 reached the output
   11 cycles after its beat (4 parser cycles ahead of it in the beat allowed for), planned 6, limit 8

``rgx_reset_sync.sv:20`` in ``u_bridge_reset_sync``, ``held`` stuck at 1. The ``clk``-side half of the APB bridge is then never reset. A request that the APB half raises in the cycles before its own synchronised reset acts is then captured and carried out, although the Interface, section Requests that meet, says that an access while the APB reset is asserted is not taken. The resets run had an ID read on the bus during the lone APB reset, which changes nothing when it is carried out. That access is now a ``TBL_ADDR`` write of another value, which must end without an answer and leave ``TBL_ADDR`` as it was. With the mutant:

.. code-block:: text

   BENCH FAIL cycle 13916 (16366000): TBL_ADDR after an APB reset alone reads 00001d1d, expected 00000848

Equivalent survivors
--------------------

For these the command's proof did not finish within its time, so they stay survivors. The reasons below are arguments over the RTL and not proofs. Three of them rest on one property of the newest-word cache: a lane of a cached word that has not been written in the current page is never read, because each source position lies below its destination and each use of a window lane is bounded by its mask or count.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - level
     - survivor
     - why no output can show it
   * - lane
     - ``rgx_write_aligner.sv:148``, ``p_kind == K_STEP`` stuck at 1 in ``has_positions``
     - The cache is also clocked for page-start, page-end and error operations, whose mask is 0. That only moves unwritten lanes between the two slots, and sets ``cache_valid`` for a page without positions. The next page's start clears ``cache_valid`` before any copy can read.
   * - lane
     - ``rgx_write_aligner.sv:213``, ``p_mask[11]`` stuck at 1 in the slot-1 test of lane 3
     - The stuck bit changes lane 3 only for a window that crosses into the next word and ends at lane 10 or below. Lane 3 of that word then takes a byte and state that no position has yet, and the position that reaches lane 3 writes it before any read.
   * - lane
     - ``rgx_match_reporter.sv:101``, ``p_valid`` stuck at 1 in the tag load
     - ``p_kind`` and ``p_value`` load together, so whenever ``p_kind`` is ``K_START`` the tag already holds ``p_value``. Only at a reset edge that catches a page start can they differ, and the next page start reloads the tag before any record is formed.
   * - lane
     - ``rgx_replay_unit.sv:281``, ``b_load`` stuck at 1
     - Each window of a replay then loads its last state into the DFA, not only the last window. No step runs between the windows of one copy, so only the last load is used, and it is the same load as before.
   * - top
     - ``rgx_token_parser.sv:206`` in lane 7, ``match_count[1]`` inverted
     - The mutated adder feeds only the test against 8191. Yosys keeps the value's adder apart. The test then differs only for sums of 8190 to 8193, and each such copy is longer than 4096 bytes, so the page ends with code 3 at the same position either way.
   * - top
     - ``rgx_replay_unit.sv:376`` in lane 3, ``source_states[14]`` stuck at 0
     - The bit is in the selector of destination lane 15 of the rotator. A window starts at lane 7 at most and holds 8 positions at most, so it ends at lane 14, and lane 15 is masked off everywhere.
   * - top
     - ``rgx_write_aligner.sv:202`` in lane 4, the slot-1 word test stuck at 1 (byte lane 3)
     - Slot 1's test is false only when the newest word moves on. The new word's lanes are then unwritten, apart from those that the same operation writes, which do not take the base value.

Results
-------

The function groups of the sign-off command (lock, design, bench, coverage and mutants) ran at both levels, the lane on commit 922a95e and the top on c408efe, whose top bench and RTL are those of 922a95e.

.. code-block:: text

   rgx_lane
   PASS  mutants      2 of 2 items passed, 179 s
   all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   rgx_top
   PASS  mutants      2 of 2 items passed, 952 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - before (1086b3c)
     - after (r14)
   * - lane mutants, all modules
     - 26 of 30, 86.7%
     - 27 of 30, 90.0%
   * - lane mutants, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - top mutants, all modules
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - top mutants, control logic
     - 19 of 20, 95%
     - 19 of 20, 95%
   * - lane coverage, lines and branches
     - 99.31%, 99.25%
     - 99.31%, 99.25%
   * - top coverage, lines and branches
     - 99.53%, 98.94%
     - 99.53%, 98.94%
   * - timed literals in the lane's latency run
     - 32, worst 6 cycles
     - 42, all 6 cycles

The draw is the same in both runs, because it comes from the RTL's text and the RTL did not change. Both benches pass in both simulator modes, and the committed cases were not regenerated.

Open
----

- Seven survivors remain, all argued equivalent above. The command will list them again in each run with this draw.
- The latency run now fails above the planned 6 cycles, which is stricter than the limit of 8 in the Interface, section Match output. A change that costs a stage's overlap will fail the bench even where the limit still holds.
- The new latency pages time pairs with literal counts of 5 to 14 only, because the probe word ``error`` needs 5 literals, and the smoke case's pages give no timed pair. A pair of a token with 1 to 4 literals is not timed.
- Gate-level simulation was not run with the changed benches.
