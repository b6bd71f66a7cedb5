Runs
====

One row a run that decided something. Slack is in ps at SS (setup) and FF (hold), from the stage's own reports with the constraints of ``constraints/``. Area is standard-cell area. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - r01
     - both
     - b59ade6
     - synthesis
     - met (estimate)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 2,358 (lane), 3,818 (top)
     - first synthesis and the replay width
   * - r02
     - rgx_lane
     - dd4cec8
     - detailed placement
     - +31.9 (ideal clocks)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 2,686
     - first placement at both levels
   * - r03
     - rgx_top
     - dd4cec8
     - detailed placement
     - +46.1 (ideal clocks)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 3,900
     - first placement at both levels
   * - r04
     - rgx_lane
     - a25b645
     - ECO stage, GDS
     - +16.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 2,984
     - clock trees and routing at both levels
   * - r05
     - rgx_top
     - a25b645
     - ECO stage, GDS
     - +55.1
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 5,293
     - clock trees and routing at both levels
   * - r06
     - rgx_lane
     - 94d8ef2
     - sign-off, SIGNOFF PASS
     - +13.3
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 2,984
     - first sign-off runs and RTL freeze
   * - r07
     - rgx_top
     - 03f4aa5
     - sign-off without DRC
     - +19.2
     - 0
     - +6.8 (FF)
     - 0
     - 0 (router)
     - 5,398
     - the top from the routed lane, with port buffers
   * - r08
     - both
     - 89c28a1
     - own checks
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - the project's own checks, each seen to fail
   * - r09
     - rgx_top
     - 794a2b5
     - ECO stage, GDS; sign-off without DRC, power and levels
     - +64.9
     - 0
     - +7.2 (FF)
     - 0
     - 0 (router)
     - 5,041
     - the top's scan chains, shorter and ordered by clock leaf
   * - r10
     - rgx_top
     - c9f3b73
     - drop analysis, DRC, slack, clocks and electrical of the sign-off command
     - +11.1
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 5,407
     - the top's drop from the bump sites
   * - r11
     - rgx_lane
     - 4d84252
     - sign-off, SIGNOFF PASS
     - +8.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 2,984
     - SRAM clock lead at FF
   * - r12
     - rgx_top
     - 77fdf19
     - ECO stage, GDS; slack, clocks and electrical of the sign-off command
     - +45.8
     - 0
     - +7.1 (FF)
     - 0
     - 0 (router)
     - 5,163
     - the top's clock trunk, test-control rails and far scan inputs
   * - r13
     - both
     - a136d72
     - sign-off from a clean checkout, SIGNOFF PASS at both levels, and the release runs
     - +8.1 (lane), +45.8 (top)
     - 0
     - +7.5, +7.1 (FF)
     - 0
     - 0
     - 2,984 (lane), 5,163 (top)
     - release 1.0
   * - r14
     - both
     - 922a95e
     - function groups of the sign-off command (lock, design, bench, coverage, mutants)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - surviving mutants: two caught by stronger benches, seven argued equivalent
   * - r15
     - rgx_top_eco1
     - 1d9c887
     - release 1.1 functional ECO on the routed 1.0 top, and every check of the sign-off command but the record
     - +46.1
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 5,172
     - the release 1.1 ECO: 17 changed registers, 98 cells added and 32 removed
   * - r16
     - all three
     - 6474023, b5bd841
     - sign-off from a clean checkout: SIGNOFF PASS on the lane and the 1.0 top; the 1.1 top after a bench and record fix in the same build folder
     - +8.1 (lane), +45.8 (1.0), +46.1 (1.1)
     - 0
     - +7.5, +7.1, +7.1 (FF)
     - 0
     - 0
     - 2,984 (lane), 5,163 (1.0), 5,172 (1.1)
     - release 1.1
   * - r17
     - all three
     - c3ca9c4
     - sign-off of release 1.1 in one uninterrupted ``make signoff`` from a clean checkout: SIGNOFF PASS on the lane, the 1.0 top and the 1.1 top, own checks on both tops; two more DRC draws on the 1.1 top
     - +8.1 (lane), +45.8 (1.0), +46.1 (1.1)
     - 0
     - +7.5, +7.1, +7.1 (FF)
     - 0
     - 0
     - 2,984 (lane), 5,163 (1.0), 5,172 (1.1)
     - release 1.1, signed off
   * - r18
     - both
     - db69469
     - first sign-off of release 1.2 from a clean checkout: SIGNOFF PASS on the lane; the top failed the port skew (a station's data clock set 58 to 73 ps late behind spare groups among its flops) and the record; layout trials after it
     - +12.7 (lane), +83.3 (top)
     - 0
     - +7.5 (lane), +6.9 (top, FF)
     - 0
     - 0
     - 3,036 (lane), 5,299 (top)
     - release 1.2, spare cells and clock aim
   * - r19
     - both
     - e771c8f
     - sign-off of release 1.2 in one ``make signoff`` from a clean checkout: SIGNOFF PASS on the lane and the top, own checks, spare report
     - +13.4 (lane), +66.7 (top)
     - 0
     - +5.5 (lane), +7.3 (top, FF)
     - 0
     - 0
     - 3,034 (lane), 5,258 (top)
     - release 1.2
   * - r20
     - top
     - 8d5ba32, 3770125
     - the release 1.3 ECO stage on the routed 1.2 top: 15 spare cells used, 39 nets rerouted on M1 to M5, SIGNOFF PASS of the first 1.3 layout, review fixes and the second layout
     - +65.7 (top, first layout)
     - 0
     - +7.3 (top, FF)
     - ``-``
     - 0
     - 5,258 (top)
     - release 1.3, metal-only ECO
   * - r21
     - all
     - f8cf01f
     - sign-off of release 1.3 in one ``make signoff`` from a clean checkout: SIGNOFF PASS on the lane, the 1.2 top and the 1.3 top, own checks on both tops, the 1.2 DEFs equal to run r19's
     - +13.4 (lane), +66.7 (1.2 top), +65.7 (1.3 top)
     - 0
     - +5.5 (lane), +7.3 (both tops, FF)
     - 0
     - 0
     - 3,034 (lane), 5,258 (top)
     - release 1.3
   * - r22
     - both
     - 661e53d to eeeb19d (working copies)
     - trial layouts of release 2.0 at 1 GHz: ``out_ready``'s budget, the scan stage registers and chain ends, the feedthrough channel's mouths, port buffers at chain ends, the review's fixes and the top's spare reach
     - -185.4 (top, first), then +30.5 (lane), +14.5 (top) after the ECO stage
     - -1,522.8 (top, first), then 0
     - +6.2 (lane), +7.1 (top)
     - 281 tracks (top, first), then routed clean
     - 20 shorts (top, first), then 0
     - 3,113 (lane), 5,267 (top)
     - release 2.0 trial
   * - r23
     - all
     - 43a193d
     - sign-off of release 2.0 in one ``make signoff`` from a clean checkout: SIGNOFF PASS on the lane and the top at 1 GHz and at 850 MHz, own checks at 1 GHz and flat timing at 850 MHz, DEFs equal to run r22's last trial
     - +34.6 (lane), +10.7 (top, 1 GHz), +187.2 (top, 850 MHz)
     - 0
     - +6.4 (lane), +7.2 (top, FF)
     - 0
     - 0
     - 3,113 (lane), 5,267 (top)
     - release 2.0
   * - r24
     - both
     - 09caf86
     - trial layouts of release 2.1: macro clock gates, the lane clock pin buffer, the top's sinks at the lanes' mean, hold cells off thin setup
     - +37.2 (lane), +7.1 (top), +7.68 flat
     - 0
     - +7.3 (lane), +4.1 (top), +4.10 flat
     - 0
     - 0
     - 3,181 (lane), 5,354 (top)
     - lane power 42.80 mW against 43.1 predicted
   * - r25
     - all
     - a710c23
     - sign-off of release 2.1 in one ``make signoff`` from a clean checkout: SIGNOFF PASS on the lane and the top at 1 GHz and at 850 MHz with the power goals, own checks at 1 GHz and flat timing at 850 MHz, DEFs equal to the trial's
     - +40.8 (lane), +25.1 (top, 1 GHz), +201.6 (top, 850 MHz), +20.05 flat
     - 0
     - +7.2 (lane), +2.8 (top), +3.14 flat
     - 0
     - 0
     - 3,181 (lane), 5,296 (top)
     - release 2.1
   * - r26
     - both, release 3.0
     - 65654d1
     - trial layouts of release 3.0 on the derivative outlines at 850 MHz: bank 3's pair on the tables, the lane tree with sized clock gates and no clock pin buffer, trunk cells joining station 1's group, spares within 13.5 um
     - +44.2 (lane), +58.0 (top), +53.70 flat
     - 0
     - +7.5 (lane), +8.0 (top), +7.52 flat
     - 71 (lane), 166 (top) gcell edges after global routing
     - 0
     - 3,164 (lane), 5,328 (top)
     - lane depth 232.7 ps on the first lane, 197.4 ps flat on the last
   * - r27
     - all
     - 0a525cf
     - sign-off of release 3.0 beside 2.1 in one ``make signoff`` from a clean checkout: SIGNOFF PASS on all six configurations with the derivative's outline and power goals, own checks on both outlines
     - +55.6 (lane), +61.1 (top), +53.70 flat, at 850 MHz
     - 0
     - +4.7 (lane), +7.1 (top), +7.52 flat
     - 0
     - 0
     - 3,164 (lane), 5,328 (top)
     - release 3.0
   * - r28
     - both, release 4.0
     - 9c01c04
     - trial layouts of release 4.0 on 3.0's outlines at 850 MHz: the half-row store across a main reset, bank pair 3 at 18.9 um, port registers three gates deep, the top's leaf span at most 60 um
     - +40.9 (lane), +48.3 (top), +47.97 flat
     - 0
     - +6.2 (lane), +6.7 (top), +6.22 flat
     - 51 (lane), 141 (top) gcell edges after global routing
     - 0
     - 3,151 (lane), 5,352 (top)
     - bank 3 leads 0.6 ps at FF on the first lane, 16.3 ps or more on the last
   * - r29
     - all
     - 9c01c04
     - sign-off of release 4.0 beside 3.0 and 2.1 from a clean checkout: SIGNOFF PASS on all eight configurations with the derivative's outline and power goals, six inside one ``make signoff`` and 2.1's tops in runs of their own after it stopped on memory, own checks on all three builds
     - +47.4 (lane), +59.2 (top), +47.97 flat, at 850 MHz
     - 0
     - +5.9 (lane), +7.3 (top), +6.22 flat
     - 0
     - 0
     - 3,151 (lane), 5,352 (top)
     - release 4.0, not signed off in one run
   * - r30
     - all
     - c000776
     - lane repair (copy windows at offsets 1 to 7, one byte a cycle on incompressible pages) and new layouts of all three builds: trial SIGNOFF PASS on all eight configurations with ``--record``, own checks passing but 3.0's spare reach
     - +15.8 (2.1 lane, 1 GHz), +20.0 (2.1 top, 1 GHz), +13.06 flat; 3.0 +32.2, +41.4, +22.12 flat; 4.0 +22.1, +184.4, +68.80 flat
     - 0
     - +7.5, +6.2, +6.81 flat (2.1); +6.0, +7.7, +6.63 flat (3.0); +7.3, +7.2, +7.49 flat (4.0)
     - 0 at the edge rows after the station gaps
     - 0
     - 3,380 (2.1 lane), 5,362 (2.1 top)
     - the trial rows of all eight configurations, not signed off
   * - r31
     - all
     - 603756a
     - 3.0's top with a spare group at the channel's south mouth, 2.1's lane tree traced, tests of the surviving mutants, and one clean ``make signoff``: SIGNOFF PASS on all eight configurations with the record compared, own checks passing
     - +15.8 (2.1 lane, 1 GHz), +20.0 (2.1 top, 1 GHz), +13.06 flat; 3.0 +32.2, +43.9, +22.12 flat; 4.0 +22.1, +184.4, +68.80 flat
     - 0
     - +7.5, +6.2, +6.81 flat (2.1); +6.0, +6.4, +6.63 flat (3.0); +7.3, +7.2, +7.49 flat (4.0)
     - 0
     - 0
     - 3,380 (2.1 lane), 5,362 (2.1 top)
     - compared and passed in all eight configurations; 3.0's top rows renewed
   * - r32
     - lane
     - 5de3097
     - what a page of literals costs: up to six cycles more than its literals, where the queue is empty (``bench-page-start``); no layout
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
   * - r33
     - all
     - e2d937b
     - metal edge spacing over whole layouts (``make metal-spacing``), the tops' M3 closed over the lanes' pad columns and routed again, and ``make signoff`` in a working build: SIGNOFF PASS on all eight configurations with the record compared, own checks passing but the metal spacing's M3.S.2 (21 nm against 25 nm beside every via pad)
     - +15.8 (2.1 lane, 1 GHz), +21.0 (2.1 top, 1 GHz), +12.75 flat; 3.0 +32.2, +43.3, +22.12 flat; 4.0 +22.1, +186.9, +68.80 flat
     - 0
     - +7.5, +6.2, +6.81 flat (2.1); +6.0, +6.4, +6.63 flat (3.0); +7.3, +7.2, +7.49 flat (4.0)
     - 0
     - 0 in the router; M3.S.2 in all six layouts (``make metal-spacing``)
     - 3,380 (2.1 lane), 5,363 (2.1 top)
     - compared and passed in all eight configurations
   * - r34
     - all
     - c8c4156
     - one ``make signoff`` from a clean checkout of run r33's layouts (DEFs byte for byte run r33's): SIGNOFF PASS on all eight configurations with the record compared, own checks passing, ``make metal-spacing`` failing on M3.S.2 (21 nm against 25 nm beside every via pad), exit 2; not signed off
     - as run r33
     - 0
     - as run r33
     - 0
     - 0 in the router; M3.S.2 in all six layouts (``make metal-spacing``)
     - 3,380 (2.1 lane), 5,363 (2.1 top)
     - compared and passed in all eight configurations
