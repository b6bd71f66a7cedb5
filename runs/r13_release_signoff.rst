r13: sign-off of both levels from a clean checkout, and release 1.0
====================================================================

``make signoff`` ran on a clean checkout of commit a136d72 with an empty build folder, at eight layout threads and twelve sign-off jobs. It rebuilt both levels from the RTL, ran the sign-off command on the lane and then on the top in the same build folder, and then the project's own checks. Every figure of the README's target table comes from this run's layouts. The record file was renewed while the run went on: the top's figures from the checks that give them, run on a layout built from the same commit in another folder (commit 25a903a), and the top's power once the lane's own run in this build folder could be counted (commit 129cd60). Both commits were pulled into the checkout before the top's record check ran, and neither changes a build input.

.. code-block:: text

   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS, 0 failures
   clock report: PASS, 0 failures
   hold share 5.25%, limit under 10%: PASS
   hold share 3.88%, limit under 10%: PASS
   slvt share 3.31%, limit at most 28%: PASS
   slvt share 0.03%, limit at most 28%: PASS
   scan shift rgx_lane: 2 chains, 1800 shift cycles a load, PASS
   checks passed

The top's own chains pass the scan shift too (23 chains at the top, 1,800 shift cycles a load). The four-state reset check is part of ``make test``, which ran in a clean clone with an empty home folder on the release commit.

.. list-table:: Wall-clock time of each stage (from the build folder's file times; 64 min in all)
   :header-rows: 1

   * - stage
     - minutes
   * - lane, synthesis to the ECO stage's GDS and the routed views
     - 2
   * - sign-off command on the lane
     - 7
   * - top, synthesis to the ECO stage's GDS
     - 3
   * - sign-off command on the top (DRC alone 45)
     - 45
   * - own checks
     - 7

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - rgx_lane
     - rgx_top
   * - setup at SS, command
     - +8.1 ps
     - +45.8 ps (``scan_in[12]`` to ``u_lane6/scan_in[0]``)
   * - hold at FF, command
     - +7.5 ps
     - +7.1 ps
   * - port skew at SS (limit 58.8 ps)
     - 7.5 ps
     - 37.3 ps
   * - drop, VDD and VSS (limit 1.0% and 2.0%)
     - 0.66%, 0.735%
     - 1.16%, 1.03%, from 96 bumps a rail
   * - power at TT, workload
     - 70.8 mW
     - 575.9 mW with the eight lanes
   * - cells after synthesis
     - 15,525
     - 20,766
   * - standard-cell area after the ECO stage
     - 2,984 um2
     - 5,163 um2

Flat timing across both levels, with every lane annotated, gives +30.8 ps of setup at SS (inside ``u_lane7``'s reporter) and +7.5 ps of hold at FF, with all 11,424 macro inputs timed. The flat clock report gives an insertion of 418.9 to 505.9 ps at SS, a flat skew of 87.0 ps with the macro pins and 64.1 ps over flops alone, lane pins at 265.5 to 275.5 ps, and the top's mean sink 16.7 ps after the lanes' mean sink at SS (1.2 ps at FF).

The flat script reads the worst lane port path, ``scan_in[12]`` to ``u_lane6``, at +68.5 ps, 22.7 ps kinder than the command. Two differences in method account for it, and neither was taken apart further in this run. The flat script counts the port budget from the mean arrival of every register on a port path at both levels, lane flops included, while the command counts it from the top's port registers and the lane pins. The command captures at the lane's clock pin with the setup arc of the lane's timing view, which folds in the lane's own clock latency of 213.7 ps from the lane's run with the constraints' driving cell on its clock port, whereas the lanes' flops lie 184 ps below their pins in the flat run.

For the same reason the top's sinks, aimed at the lanes' mean from the lane's own clock report, come out 16.7 ps after the lanes' mean in flat timing, against the 10 ps lead that the settings ask for. The mean stays within the 25 ps of the Clock section.

Not run or not checked
----------------------

- The command's DRC ran on 340 of the die's 1,700 windows, which is what it draws by default. The other 1,360 windows of the top were not checked in this run. The lane's DRC covered its whole outline.
- The ``make signoff`` run simulated the benches of commit a136d72. The stronger lane latency and top resets checks of run r14 came after it, and the release runs below simulated them at RTL and at gate level.

Release
-------

The release runs used the build folder of ``make signoff`` on commit da79575, which adds the benches of run r14, the documents and the record file, and changes no build input. Each ran in a folder of its own.

.. code-block:: text

   signoff run signoff/rgx_lane.toml --release   (12 min)
   SIGNOFF PASS rgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rgx_top.toml --release    (47 min)
   SIGNOFF PASS rgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check failed or was left out in either release run. The top's DRC again ran on the command's default draw of 340 windows. ``make handoff`` then wrote every view of both levels from the same build folder in half a minute, and ``make test`` passed in a clean clone with an empty home folder (17 steps, 14 minutes, alongside the top's release run).
