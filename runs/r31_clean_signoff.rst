r31: 3.0's spare reach, mutant tests, clean sign-off of the repaired lane
=======================================================================

This run mends the one own-check miss that run r30 left on 3.0's top, traces 2.1's lane tree, adds tests for the mutants that the sign-off command's draws leave alive, and runs the one clean ``make signoff`` that the repaired RTL needed.

3.0's spare reach
-----------------

In run r30 a hold buffer of 3.0's top stood in front of the feedthrough channel's south mouth, 40.42 um from its nearest spare group (limit 40 um). The spare stage measures every logic cell and sampled row place against the groups as placed, except inside the channel's zone, which the channel's own groups cover. Those groups stop 45 um short of the die edges, where the end stations stand, so the zone's ends were measured by nobody. A level may now set ``spare_channel_ends``, and then the zone's ends are measured too and a gap group may stand beside the zone. 3.0's top sets it and gains group 60 at (326.3, 4.1) um. 2.1's and 4.0's tops leave it unset, and their stitched placements came out byte for byte as before.

::

   before: farthest logic cell: hold6223 at (333.96, 1.22), 40.42 um from group 13 at (374.31, 3.64)
   after:  farthest logic cell: clkbuf_leaf_0_clock_set_spine2 at (243.97, 78.98), 35.70 um from group 57 at (241.85, 43.33)

Only 3.0's top was laid out again, from the stitched placement on. Its trial sign-off passed (29 checks) and wrote its record rows:

.. list-table:: 3.0's top, trial sign-off against run r30
   :header-rows: 1

   * - figure
     - run r30
     - now
   * - setup, SS
     - +41.4 ps
     - +43.9 ps
   * - hold, FF
     - +7.7 ps
     - +6.4 ps
   * - workload power (goal 337 mW)
     - 336.50 mW
     - 336.37 mW
   * - static drop
     - 0.93%
     - 0.99%
   * - port skew
     - 18.8 ps
     - 25.9 ps
   * - wire
     - 383,838 um
     - 381,949 um

``make checks-compact`` then passed on it. The lane clock pins moved to 247.2 to 261.2 ps (253.8 to 262.4 before), so they now lie within 14.0 ps of each other against a limit of 15. Lanes 4 to 7 are the late ones. Flat timing reads +22.12 ps setup and +6.63 ps hold as before, both on paths inside lane 1.

2.1's lane tree
---------------

Run r30 left 2.1's lane with its deepest flop 265.5 ps below the lane's pin (220 in the Clock section's table), and the cause untraced. The loss comes after the tree stage, which put the deepest flop at 249.9 ps from the lane's clock port, and global routing took it to 283.9 ps. A rerun of the route stage that reports every flop put one leaf on top: ``clknet_leaf_20_clk`` drives 23 flops of the replay unit, the aligner and the DFA engine and one spare flop, 8 of them at x = 21 to 23 um and 15 at x = 44 to 48 um, on both sides of the state macro column of banks 0 and 1 (x = 34.3 to 42.6 um). The global router led its wire up M3 to y = 135 um, over the column's north end on M4 and down again, about 65 um, and the leaf's flops went from 218.6 ps on placement wires to 297.2 ps. The rows at the column's west edge (x = 33.6 to 35.3 um) show horizontal congestion in the same run.

Sink clusters of at most 8, 12 and 16 um were tried on the same placement. None helped, and none is used:

.. list-table:: 2.1's lane after detailed routing, SS
   :header-rows: 1

   * - sink clusters
     - insertion
     - flop spread
     - setup after the ECO stage
   * - as built (no limit)
     - 271.9 ps
     - 45.1 ps
     - +9.9 ps
   * - at most 8 um
     - 267.8 ps
     - 25.5 ps
     - +1.8 ps
   * - at most 12 um
     - 284.9 ps
     - 43.7 ps
     - +11.5 ps
   * - at most 16 um
     - 344.9 ps
     - 107.5 ps
     - +7.0 ps

At 8 um the macros fell behind the flops' mean (-10.6 ps at SS). The miss stays open, and 2.1's layouts are unchanged.

Mutant tests
------------

The sign-off command's draws left lane mutants 23, 24, 91 and 100 (4.0's lane: 22, 23, 91 and 100) and top mutants 105 and, at 2.1's 1 GHz draw, 99 alive. New directed tests and proofs:

- Top mutant 99 inverts the copy flag where the class stage registers it. Its only reader is the resync compare, so it is the fault that ``bench-resync-mutant`` makes at the compare. ``bench-copy-flag-mutant`` makes it on the lane and the resync run fails it at both periods, by the copy's cycle cost alone.
- Lane mutant 91 holds the class stage's step test at 1, so a page's end entry steps on the last row read. That state is overwritten by the next page's first step and shows only when a row store's fourth word meets the end entry, which then takes the stepped state as its row. ``bench-end-write`` drives such stores on the 2.1 and 4.0 lanes (after a copy, on an empty page, on an error, both halves) and probes the stored state's classes with the model judging the records. It passes on both lanes at both periods, and ``bench-end-write-mutant`` fails on every round. The top takes table words only while every lane is idle (Interface, Table memory), so the test drives the lane outside what the top ever sends. Under the top's rule mutant 91 changes no output, which is not proved.
- Lane mutant 100 holds ``u_replay.b_load`` at 1, so every window of a copy loads its last state, not only the last window. ``proof-window-load`` runs the lane beside a shadow of the mutant's state and proves, for every input from a start of zeros, with the macros' read data and the registers behind clock gates free, that each step, each stepped write-stage entry and bank write, and the enabled table macro's address see the shadow equal to the state. Both lane builds pass in about 10 s. ``proof-window-load-bad``, a shadow that never loads, fails on an assertion at cycle 11. Only the table's address pins differ, in cycles without an access.
- Lane mutants 23 and 24 and top mutant 105 change the write aligner's cache of newest words: the cache is clocked for page-end and error operations too (23), lane 3 of the next word takes a byte from a window that ends short of it (24), and slot 1's base test for lane 3 holds (105). By the RTL each touches only positions that are not yet written in the page, or that forwarding covers first, so none should change an output. A harness runs the replay unit and the aligner twice on the same operations, once with a mutant copy of the aligner, with the operations held only to the parser's contract, and asserts that every byte and state the lane uses is equal on both sides. The proof by induction did not decide in 600 s for any of the three (``aligner-mutants-proof``, kept outside CI), nor in 1,400 s of reachability search on 105. The search of 9 cycles from reset finds no difference (``aligner-mutants-bounded``, about 30 s each), which is no proof. The same harness fails a copy with slot 0's base test for lane 3 held, at cycle 8, where a copy at offset 8 reads position 3 from the newest word (``aligner-mutants-proof-bad``). The three stay listed as survivors.

The sign-off command draws its mutants against its own bench, so its reports still list all of these mutants as survivors. CI runs the new tests, the proof of 100 and the bounded search (74 steps).

Clean sign-off
--------------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=5`` ran on a clean clone of 603756a with an empty build folder and an empty home folder. The six layouts' DEFs came out byte for byte as those of the trial builds.
It ran from 20:51 to 00:07 UTC (11,744 s) and exited 0:

::

   SIGNOFF PASS rgx_lane_table256: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane_ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top_table256: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rgx_top_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed in every configuration (17 of 17 items at 4.0's top), against the rows written by the trial runs of runs r30 and r31, and every main figure of the reports equals the trial's. The lock check is not applicable in the clean clone, which has no locked copy beside it. The sign-off figures are those of run r30, with 3.0's top as in the table above.

Own checks
----------

``make signoff`` then ran the own checks on the same build, and all passed:

::

   checks (2.1, 1 GHz):  func SS setup worst 13.06 ps, func FF hold worst 6.81 ps, checks passed
   checks-850:           func SS setup worst 189.56 ps, checks passed
   checks-compact:       func SS setup worst 22.12 ps, func FF hold worst 6.63 ps, spare report: pass, checks passed
   checks-compact-clock-bad: FAIL  SS lanes depth: 235.5 ps, Clock section's table most 220 (as it should)
   checks-table256:      func SS setup worst 68.80 ps, func FF hold worst 7.49 ps, checks passed
   loop-reports:         next-state loop to the address pins 490.4 ps (4.0) and 435.4 ps (3.0) at SS

Their summaries are those of the trial builds, file for file.

CI
--

``make test`` ran through ``.ci/run`` on a clean clone of 8577cb2 with an empty home folder, beside the own checks of the clean run: 74 passed, 0 failed, in 952 s.

What was not done
-----------------

- 2.1's lane tree still misses the Clock section's table (265.5 ps below the pin, spread 45.1 ps, macro leads down to 14.1 ps at SS and 6.6 ps at FF). The cause is traced above, and no fix was laid out.
- Lane mutants 23 and 24 and top mutant 105 have neither a killing test nor a proof. Lane mutant 91 is killed only by stores that the top never sends, and the sign-off command's reports still list every survivor.
- The top's DRC still runs on the command's default draw of windows.
