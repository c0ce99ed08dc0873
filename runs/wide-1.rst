wide-1: first layout of patna_sfe_wide and its IQ channel
==========================================================

The first layout of the derivative ``patna_sfe_wide``, release 3.1 with two fakeram7_256x256 IQ banks in place of four fakeram_256x128, built by ``make VARIANT=wide`` with release 3.1's flow and settings and the wide PRB buffer (merged at 61a1cb6). It set the width of the IQ channel (the derivative's design review, row U3), found a constraint that named release 3.1's IQ macro, and took the derivative through the recovery stage. Synthesis and layout ran with 8 threads. The figures below are the flow's own and those of the project's checks, not sign-off's.

Synthesis and starting utilization
----------------------------------

.. list-table:: Synthesis at clk_core 0.8 ns, starting utilization at release 3.1's outline (220.86 by 110.43 um)
   :header-rows: 1

   * - quantity
     - release 3.1 (final-13)
     - derivative
   * - cells, macros included
     - 23,543
     - 23,617
   * - standard cells (sign-off's count)
     - 23,534
     - 23,610
   * - registers
     - 7,227
     - 7,336
   * - standard-cell area, LEF outlines
     - 3,643.15 um2
     - 3,650.29 um2
   * - macro area
     - 8,514.66 um2
     - 8,482.74 um2
   * - starting utilization
     - 52.91%
     - 52.80%

The buffer has 109 registers more, as planned, but its other logic came out smaller, so the cells add 7.1 um2 instead of about 40 um2 and the starting utilization is 0.11 point below release 3.1's. It lies inside 52.5% to 53.5%, so release 3.1's outline is kept. The first synthesis, before the constraints below were changed, timed the wide banks without the SRAM derate and gave 23,353 cells and 52.75%.

Constraints
-----------

The SRAM derate of 10% named the three macros of release 3.1. On the derivative it named a missing cell (``*/fakeram_256x128`` in every stage's log), so the wide banks were timed with the 5% of the other cells, and the placed timing check, which fails on a constraint that matches nothing, would have failed. The functional constraints of both grades (from their template) and the shift constraints now take every ``fakeram`` macro of the build by query. ``make VARIANT=wide timing`` passes with no such message, at +0.9 ps against the placement target of -50 ps at 0.8 ns.

Floorplan
---------

.. list-table:: Macros of the derivative (lower left corner, um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
   * - IQ bank 0 (fakeram7_256x256)
     - MY, pins east
     - 88.128
     - 15.120
   * - IQ bank 1 (fakeram7_256x256)
     - R0, pins west
     - 145.152
     - 15.120
   * - LLR banks 0 and 1
     - R0
     - 23.760
     - 58.320 and 10.800
   * - symbol banks 0 and 1
     - MY and R0
     - 43.200 and 68.688
     - 56.160
   * - user state
     - R0
     - 57.024
     - 36.720

The IQ row starts where release 3.1's does, at the first step of the 0.432 um macro grid east of the symbol pair, and the LLR, symbol and user-state macros have release 3.1's places. The channel is 23.774 um wide and the east strip 40.298 um, against two channels of 10.496 um, a pair gap of 6.608 um and a strip of 36.092 um in release 3.1. Widths on the macro grid step by 0.432 um, because the macro is 33.25 um wide. ``make VARIANT=wide check-floorplan`` passes on the placed and on the routed layout, with the channel and the east strip within half a grid step of their settings, and the scan check passes on the placed netlist (16 chains, 7,445 scan flops). The bad case of the floorplan check with IQ bank 1 one grid step east fails on the channel, the strip and the keep-out.

IQ channel trials
-----------------

Each width was built from the same netlist through the detailed route (``make VARIANT=wide channel-trial CHANNEL=width``), in a folder of its own, 20.750 um (the width that the plan expected) first in the derivative's own build. ``make congestion-map`` makes the global route of 12_global_route's placement again, as the detailed route does, and reports each gcell's tracks on M2 to M7 that wires or blockages take, with the channel apart, the cells and IQ buffer registers in the channel, and the violations of the detailed route.

.. list-table:: IQ channel trials (tracks taken on M2 to M7; setup WNS of the flow at 12_global_route, clk_core 0.8 ns)
   :header-rows: 1

   * - channel
     - east strip
     - IQ buffer registers in the channel
     - cells in the channel, density
     - channel tracks, mean and fullest gcell
     - gcells of the block over 85%
     - overflow
     - violations, total and in the channel
     - setup WNS
   * - 10.382 um
     - 53.690 um
     - 661 of 789
     - 2,164, 42.9%
     - 38.0%, 80.8%
     - 549
     - 0
     - 0, 0
     - +2.9 ps
   * - 17.726 um
     - 46.346 um
     - 782 of 789
     - 3,514, 44.1%
     - 35.9%, 71.2%
     - 735
     - 0
     - 0, 0
     - -52.6 ps
   * - 20.750 um
     - 43.322 um
     - 789 of 789
     - 4,597, 47.2%
     - 36.9%, 78.1%
     - 670
     - 0
     - 0, 0
     - -27.0 ps
   * - 23.774 um
     - 40.298 um
     - 784 of 789
     - 4,968, 45.3%
     - 35.2%, 71.2%
     - 852
     - 0
     - 0, 0
     - -5.4 ps
   * - release 3.1, two channels
     - 36.092 um
     - 
     - 
     - 40.1%, 84.9%
     - 612
     - 0
     - 0, 0
     - -0.7 ps

No gcell of any channel is over 85%, no layer overflows anywhere in the block, and the detailed route ends with no violation, so none at the IQ pins either. The report of the chosen width, for the channel::

   layer  part       capacity      usage    use%  overflow fullest%
   M2     channel       91266      38352   42.0%         0   100.0%
   M3     channel       97755      26451   27.1%         0    93.8%
   M4     channel       73811      26163   35.4%         0   100.0%
   M5     channel       73206      21258   29.0%         0    83.3%
   M6     channel       54978      22416   40.8%         0   100.0%
   M7     channel       54978      22281   40.5%         0   100.0%
   tracks taken on M2-M7, IQ channel: mean 35.2%, fullest gcell 71.2%, 0 of 6174 gcells over 85%
   IQ buffer registers in the IQ channel: 784 of 789
   violations of the detailed route: 0, 0 in the IQ channel, 0 within 1 um of an IQ pin edge

The fullest gcell of a single layer is 100% wherever a strap or a macro edge blocks that layer, so the track share is taken over all signal layers.

The router does not limit any width from 10.4 um (one release 3.1 channel) to 23.8 um, so the need for both channels' width that the design review assumed is not shown by routing. At 20.750 um every holding, read and pair register of the IQ buffer lies in the channel beside the pins that it drives, at 23.774 um all but 5, at 17.726 um all but 7 and at 10.382 um all but 128. Setup at the global route moves between -52.6 and +2.9 ps with no trend in the width, and the rounds on the routes repair it. The crowding of the block lies at the mac pins in every trial, as in release 3.1.

The widths of 20.750 and 23.774 um were then taken through the whole flow (below). At 20.750 um the layout misses the clk_core insertion at SS by 3.1 ps, and at 23.774 um it meets every clock target with 40.6 ps to spare on that one. The channel is therefore set to 23.774 um: it routes as cleanly as the others with the least crowded channel (fullest gcell 71.2%), holds all but 5 of the IQ buffer's registers, leaves an east strip of 40.298 um, 4.2 um more than release 3.1's, and is the one width of the two whose layout met every target. The difference in the tree comes from one gated subtree (below) and is not shown to follow from the width, since each width was placed once.

.. image:: ../doc/wide_trial_23p774_placement.png
   :width: 600

.. image:: ../doc/wide_trial_23p774_congestion.png
   :width: 600

The placement at 23.774 um (9_place) and its congestion (12_global_route), written by ``make VARIANT=wide channel-pictures CHANNEL=23.774``. The pictures of the other widths are ``doc/wide_trial_10p382_*.png``, ``doc/wide_trial_17p726_*.png`` and ``doc/wide_trial_20p750_*.png``.

Full flow
---------

``make VARIANT=wide route`` ran from synthesis to 17_recover at 20.750 um in 9 min 26 s after the constraint change, and the same at 23.774 um in the trial's folder in 8 min 40 s. With the channel set to 23.774 um, the derivative's own build (7 min 51 s) gave the trial's 9_place, 13_route and 17_recover byte for byte. The derivative is built and repaired at 0.8 ns like release 3.1, and its recovery stage holds the floor at 1.0 GHz alone, the grade that it is signed off at.

.. list-table:: Recovered layouts, the flow's own checks and the clock report on the hand-off SPEF
   :header-rows: 1

   * - figure
     - release 3.1 (rebuilt)
     - derivative, 20.750 um
     - derivative, 23.774 um
   * - setup at SS, 1.0 GHz
     - +199.11 ps
     - +199.05 ps
     - +197.91 ps
   * - hold at FF
     - +1.57 ps
     - +1.02 ps
     - +2.11 ps
   * - cells, SLVT share
     - 29,998, 5.90%
     - 29,576, 5.02%
     - 29,030, 5.01%
   * - violations after the routed rounds
     - 0
     - 0
     - 0
   * - clk_core insertion at SS (limit 350 ps)
     - 334.8 ps
     - 353.1 ps, fails
     - 309.4 ps
   * - clk_div2 and clk_div4 insertion at SS
     - 340.1 and 326.3 ps
     - 341.8 and 330.0 ps
     - 316.5 and 297.7 ps
   * - skew within clk_core, SS and FF
     - 67.5 and 54.7 ps
     - 70.5 and 50.3 ps
     - 55.3 and 51.7 ps
   * - worst crossing skew at SS
     - 22.6 ps
     - 28.4 ps
     - 32.4 ps
   * - IQ bank clock pins ahead of the clk_core mean, SS
     - 46.7 to 61.3 ps
     - 56.0 and 60.0 ps
     - 65.6 and 69.7 ps
   * - the same at FF
     - 25.0 to 37.2 ps
     - 31.2 and 34.0 ps
     - 41.0 and 44.3 ps

At 20.750 um a second ``make VARIANT=wide route`` after a comment of the derivative's settings changed (8 min 34 s) gave the netlist, 9_place, 13_route and 17_recover byte for byte again, the floorplan check passed on the routed layout, and ``make VARIANT=wide check-crossing-report RUN_NAME=wide-1`` passed at SS and FF (crossing skew 15.5 to 28.4 ps at SS, worst crossing setup +225.4 ps at SS and hold +11.5 ps at FF). ``make VARIANT=wide check-clock-report RUN_NAME=wide-1`` passed at FF and failed at SS on one target::

   clock     registers    least     mean     most    limit
   clk_core       6812    282.6    311.6    353.1      350
   FAIL insertion: clk_core at most 353.1 against 350

The latest registers there are the 128 ``u_packer.llr_low`` registers behind ``u_packer.u_low_gate``. They lie around x 178 um and y 81 um (their medians), where bank 3 stood in release 3.1, and a few reach down to the south edge, at every width. At 20.750 um the tree stage built that gate a subtree of 119.5 to 123.6 ps, where the other three widths got one of 70 to 80 ps, and hung the gate at 333.5 ps on the placement estimate, 77 ps after the register mean. The free registers were then delayed to within 20 ps of that branch, and the whole domain moved later. At 23.774 um the latest gated branch came at 302.1 ps on the placement estimate. In the derivative's own build at that width, ``make VARIANT=wide check-clock-report RUN_NAME=wide-1`` passes at both corners, and ``make VARIANT=wide check-crossing-report RUN_NAME=wide-1`` passes at SS and FF (crossing skew 13.1 to 32.4 ps at SS, worst crossing setup +239.6 ps at SS and hold +20.3 ps at FF)::

   clock     registers    least     mean     most    limit
   clk_core       6812    254.1    284.8    309.4      350

The miss at 20.750 um comes from the tree stage, not from the memories, and the same subtree can come out slow at any width. The tree stage has no guard against a gated subtree far slower than the others, and one would change a file that release 3.1's build reads.

Release 3.1 unchanged
---------------------

The derivative's landing changes these inputs of release 3.1's build: ``flow/settings.tcl`` (every stage), ``flow/macros.tcl`` (2_macros), ``flow/pdn.tcl`` (5_pdn), and the functional constraints of both grades and the shift constraints (synthesis and every stage that reads them). In a copy of release-8's build folder, release 3.1 was rebuilt after the script changes (``make route``, 10 min 22 s) and again after the constraint change from synthesis (``make route handoff``, 11 min 4 s). Every database and DEF from 1_floorplan to 17_recover came out byte for byte as final-13's (the first rebuild against release-8's build, the second against the first), ``make handoff`` gave the ten text views of ``release/3.1`` byte for byte, and the GDS and both SPEF files have the sizes and SHA-256 of its manifest. ``make -n`` without ``VARIANT`` prints the same commands before and after the change for synth, place, route, timing, eq, check-floorplan, check-floorplan-bad, check-clock-report, feed-points, gds, handoff, pin-reference, early, ci-flow and signoff. ``make check-floorplan``, ``make check-floorplan-bad`` and ``make check-clock-report`` pass on the rebuilt release 3.1.

Not run
-------

The early sign-off of the placed derivative (``make VARIANT=wide early``, 1 min 35 s) ends with SIGNOFF PARTIAL and passes every item that it runs: lock, placement (taps), exceptions, constrained and sdc. The whole sign-off of the derivative, its drop analysis with 8.0 mW for each wide bank, the power window, the lockstep and equivalence runs and the hand-off trial were not run. ``make VARIANT=wide ci-sources`` and ``signoff`` still start a second sign-off run for a second grade beside the derivative's own, and the derivative names no configuration for it, so these two targets fail for the derivative until they take one configuration. Each trial width was placed once, from one netlist, so its setup and clock figures carry the spread of one placement.
