Runs
====

Each row is a run of the flow that decided something. Timing is setup and hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, the clock uncertainties of the specification and the scan flops in place. Before the clock tree the clocks are ideal, so hold figures at placement say little. Figures that involve an SRAM rest on the typical-only fakeram views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 27,857 cells, 12,352.5 um2 with macros
     - ``synth-1.rst``
   * - place-1
     - global placement, scan stitched
     - +29.1
     - 0
     - +32.1
     - 0.098
     - not routed
     - 31,305 cells, die 224.10 x 112.05 um, 56.9% placed
     - ``place-1.rst``
   * - place-2
     - global placement, scan stitched
     - +34.6
     - 0
     - +32.4
     - 0.098
     - not routed
     - 27,322 synthesized and 30,676 placed cells, 4.7% SLVT
     - as place-1, on a later edit of the RTL
   * - cts-1
     - clock tree trials on the place-2 database
     - 
     - 
     - 
     - 
     - not routed
     - 
     - ``cts-1.rst``
   * - route-1
     - global route, stopped on overflow
     - +49.0 (tree)
     - 0
     - +5.3 (tree)
     - up to 153% near the LLR banks
     - not routed
     - 
     - ``route-1.rst``
   * - route-2
     - GDS, hand-off views, whole sign-off
     - +83.0
     - 0
     - +5.6
     - 0
     - 0 router markers, drc passed
     - 33,709 placed cells, 5,126.9 um2 of cells, 58.2% used
     - ``route-2.rst``
   * - route-3
     - GDS, hand-off views, whole sign-off
     - +99.2
     - 0
     - +4.6
     - 0
     - 0 router markers, drc passed
     - 5,122.5 um2 of cells
     - ``route-3.rst``
   * - route-4
     - clock ECO, GDS, hand-off views, whole sign-off
     - +122.2
     - 0
     - +6.6
     - 0
     - 0 router markers, drc passed
     - 33,564 placed cells, 5,094.8 um2 of cells, 58.1% used
     - ``route-4.rst``
   * - release-1
     - clean rebuild by make signoff, whole sign-off
     - +122.2
     - 0
     - +6.6
     - 0
     - 0 router markers, drc passed
     - as route-4
     - ``release-1.rst``
   * - power-2
     - grid under the bump plan, drop analysis (e0 to e4 on route-4 with the grid rebuilt; one whole flow)
     - +71.7 (flow)
     - 0
     - +12.2 (flow)
     - 3 after repair
     - 0 router markers, drc passed
     - drop 1.43% VDD, 1.33% VSS
     - ``power-2.rst``
   * - hold-1
     - hold by class, clock tree and repair fixes (base, 1a, 1b), through routing
     - +57.5, +70.3, +90.6
     - 0
     - +0.7, +1.8, +2.5
     - 
     - 
     - 2,140, 1,522, 880 hold buffers
     - ``hold-1.rst``
   * - final-1
     - whole flow from an empty build folder, whole sign-off with --record
     - +93.9
     - 0
     - +4.4
     - 0
     - 0 router markers, drc passed
     - 32,884 placed cells, 5,062.1 um2 of cells, 57.9% used
     - ``final-1.rst``
   * - release-2
     - release 1.0: fresh clone of 62ec90e, empty build folder, whole flow, whole sign-off with --release
     - +93.9
     - 0
     - +4.4
     - 0
     - 0 router markers, drc passed
     - as final-1, bit for bit
     - ``release-2.rst``
   * - gated-1
     - release 1.1, clock gates hung on the tree (1a), scan chains kept by gate (1b), GDS and hand-off views
     - +81.5, +87.7 (flow)
     - 0
     - +2.3, +3.4 (flow)
     - 1 track
     - 0 router markers
     - 4,252 and 2,732 hold buffers
     - ``gated-1.rst``
   * - synth-2
     - synthesis of the gated RTL, outline derived again
     - +3 (estimate)
     -
     -
     -
     -
     - 23,649 cells, die 220.86 x 110.43 um at 52.89%
     - ``synth-2.rst``
   * - power-3
     - release 1.0 rebuilt from 62ec90e, power and drop in the window of the 220 decisions
     -
     -
     -
     -
     -
     - 70.41 mW, kit cells 18.24 mW
     - ``power-3.rst``
   * - final-2
     - release 1.1: whole flow and whole sign-off with --record (final-2 at 24a5446, final-3 at 57f75a1)
     - +68.3 (final-2)
     - 0
     - +7.5 (final-2)
     - 0
     - 0 router markers, drc passed
     - 30,635 placed cells, 4,786.0 um2 of cells (final-2)
     - ``final-2.rst``
   * - hold-2
     - three clock trees for the hold buffers, whole flow to the ECO stage each (hold-2a, hold-2b, hold-2c)
     - +75.0 (hold-2a), +101.6 (hold-2c), flow
     - 0
     - +1.9 (hold-2c, flow)
     - 0
     - not judged
     - 998, 1,092 and 905 hold buffers
     - ``hold-2.rst``
   * - final-4
     - release 1.1: whole flow and whole sign-off with --record, at dc6dff8
     - +114.8
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed
     - 29,016 placed cells, 4,620.1 um2 of cells, 1,339 hold buffers
     - ``final-4.rst``
   * - release-3
     - release 1.1: release run from an empty build folder, whole sign-off with --release, at 8aa7fd6
     - +114.8
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed
     - 29,016 placed cells, 4,620.1 um2 of cells, 1,339 hold buffers; GDS, SPEF and text views equal to final-4
     - ``release-3.rst``
   * - eco-1
     - release 1.2: ECO on release 1.1's routed database, whole sign-off of patna_sfe-eco1 (ICGx2), then clocks and slack (ICGx4, 2b1adc6)
     - +52.9
     - 0
     - +1.3
     - 0
     - drc passed
     - 164 cells added, 0 moved or removed; clock slew 70 ps at TT behind the ICGx2, 39 ps behind the ICGx4
     - ``eco-1.rst``
   * - final-5
     - releases 1.1 and 1.2: whole flow, ECO and both whole sign-off runs with --record, at 5c6b2b8
     - +114.8 (1.1), +53.7 (1.2)
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed on both
     - 164 cells added, 721 fillers out, 279 nets rerouted; 1,340 hold buffers
     - ``final-5.rst``
   * - release-4
     - release 1.2: release run from an empty build folder, both whole sign-off runs with --release, at 0d42c74
     - +114.8 (1.1), +53.7 (1.2)
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed on both
     - 164 cells added, 0 moved or removed, 279 nets rerouted; GDS, SPEF and views equal to final-5
     - ``release-4.rst``
   * - hold-3
     - release 2.0 RTL: hold repair one corner a session on the routes, five attempts (hold-3a to hold-3e), each through the round on the routes; sign-off's slack, clocks, electrical, sdc and constrained on hold-3c to hold-3e
     - +102.7 (hold-3e)
     - 0
     - +0.2 (hold-3e)
     - 0
     - 0 router markers, drc not run
     - 2,218 hold buffers before, 805 after (hold-3e)
     - ``hold-3.rst``
   * - spares-1
     - release 2.0: the spares stage against its start, each routed, sign-off's placement, routing, slack, clocks, equiv and structure checks
     - +70.4
     - 0
     - +8.0
     - 5 tracks
     - 0 router violations, drc not run
     - 775 spare cells; 16 of 16 tie cells routed, against 6 of 16 at the start
     - ``spares-1.rst``
   * - final-7
     - release 2.0: whole flow and whole sign-off with --record, at ad68375
     - +101.3
     - 0
     - +0.1
     - 0
     - 0 router markers, drc passed
     - 29,732 placed cells, 1,013 hold buffers; 1,244 signal pins moved against release 1.2 (found after the run)
     - ``release-5.rst``
   * - final-8
     - release 2.0 with release 1.2's pins: whole flow and whole sign-off with --record, at 67138c4
     - +86.8
     - 0
     - +0.1
     - 0
     - 0 router markers, drc passed
     - 29,373 placed cells, 627 hold buffers
     - ``release-5.rst``
   * - release-5
     - release 2.0: release run from an empty build folder, whole sign-off with --release, at 5493177
     - +86.8
     - 0
     - +0.1
     - 0
     - 0 router markers, drc passed
     - GDS, SPEF, DEF and views equal to final-8; 775 spare cells, 627 hold buffers
     - ``release-5.rst``
   * - final-9
     - release 2.1: release 2.0 rebuilt, the metal ECO on it, whole sign-off of both configurations with --record, at 61a6f45
     - +86.7
     - 0
     - +0.1
     - 0
     - 0 router markers in the ECO's route, drc passed
     - no cell added, removed, moved or resized; 61 spares used, 104 nets rerouted, 13 metal and via layers changed
     - ``release-6.rst``
   * - release-6
     - release 2.1: release run from an empty build folder, whole sign-off of both configurations with --release, at 2fe9943
     - +86.7
     - 0
     - +0.1
     - 0
     - 0 router markers in the ECO's route, drc passed
     - release 2.0 equal to release-5, the ECO layout equal to final-9
     - ``release-6.rst``
   * - llr-hold-1
     - trace of the LLR inputs' hold buffers in release 1.2's and release 2.0's databases, with the flow's timer (make llr-hold-trace), no layout built
     -
     -
     - +10.2 (LLR ends, shift FF, flow's timer on release 2.0)
     -
     -
     - 127 LLR hold buffers in release 2.0 against 59 in release 1.2
     - ``llr-hold-1.rst``
   * - timing-1250-1
     - release 2.1's ECO layout timed at 1.25 GHz: sign-off's timing group of patna_sfe-1250, and the path classes of make timing-classes
     - -107.3
     - -18,007.4
     - +0.1
     - not routed again
     - not run
     - release 2.1's layout; 800 of 15,783 setup ends fail, each 194.0 ps below its 1.0 GHz slack
     - ``timing-1250-1.rst``
   * - trial-1, trial-2
     - 1.25 GHz grade (clk_core 0.8 ns): synthesis, placement and clock tree, then a repair of Vt and sizing alone aimed 10 and 45 ps ahead, in a folder of its own, timed on global routes too
     - +38.3, +41.7 (flow, -104.8 before the repair, +14.5 and +28.0 on global routes)
     - 0
     - -46.2, -45.6 (FF, no hold repair yet)
     - not routed
     - not routed
     - 28,934 cells, 58.0% placed, SLVT 8.5% and 10.1%, LVT 12.6% and 15.4%
     - ``trial-1.rst``
   * - timer-1
     - release 2.1's routed layout, rebuilt bit for bit: the flow's timer against sign-off's timing group, func at SS and FF, at 9700668
     - +86.7 (flow as built +51.4, inputs alone +86.7)
     - 0
     - +0.1
     - 
     - 
     - 5,660 cells with two inputs on one net, 27 of them spares of the ECO
     - ``timer-1.rst``
   * - final-10
     - main after the speed-grade measurements: both releases from an empty build folder, whole sign-off of both configurations, at a99052a
     - +86.7
     - 0
     - +0.1
     - 0
     - drc passed
     - release 2.0 and the ECO layout equal to release-5 and release-6 (views and GDS)
     - ``final-10.rst``
   * - spares-2
     - release 3.0's spares on release 2.1's RTL at 1.0 GHz, routed, against release 2.0's spare plan and two grids of the local set; floorplan, spare, protection, scan and equivalence checks
     - +78.2 (flow)
     - 0
     - +0.2 (flow, FF)
     - 1 track
     - 0 router violations, drc not run
     - 613 spare cells, 107 of them local (LVT, within 15.6 um of the register file and the decision unit), 83.7 um2
     - ``spares-2.rst``
   * - route-5
     - 1.25 GHz grade: release 2.0's flow at clk_core 0.8 ns with inputs timed alone, to the routed round, at e070874
     - +36.1 (flow), +29.5 at placement
     - 0
     - +0.2 (flow, shift FF)
     - 0
     - 0 markers
     - 30,002 cells, 58.4% placed, SLVT 3.6%, LVT 4.8%, 976 hold buffers
     - ``route-5.rst``
   * - route-6
     - as route-5 with the payload word in the east strip and the repair of Vt, size and buffer in every stage, at e4e4950; sign-off's timing group at 1.25 GHz
     - +23.1
     - 0
     - +1.2
     - 0
     - 0 markers
     - 30,915 cells, 58.8% placed, SLVT 6.9%, LVT 9.0%, 912 hold buffers; port skew 45.2 ps over 40
     - ``route-6.rst``
   * - route-7
     - as route-6 with the equalizer port registers 30 ps ahead, at 097b25e
     - +36.5 (flow)
     - 0
     - +1.1 (flow)
     - 0
     - 0 markers
     - clk_core at most 358.7 ps and within 111.4 ps on the routes, over the 350 and 80 ps targets
     - ``route-7.rst``
   * - route-8
     - as route-7 with a clock spur to the east strip and the slots in the region, at f2fcb43; sign-off's timing group at both grades
     - +29.2 (+223.2 at 1.0 GHz)
     - 0
     - +1.6
     - 0
     - 0 markers
     - 30,106 cells, 58.6% placed, SLVT 8.9%, LVT 10.7%, 684 hold buffers
     - ``route-8.rst``
   * - final-11
     - release 3.0: whole flow, both whole sign-off runs and the own checks, at 0552db6
     - +27.4 (+221.4 at 1.0 GHz)
     - 0
     - +1.2
     - 
     - drc passed
     - 30,228 cells, 4,794.1 um2 of cells, SLVT 7.7%; the clock report failed at both grades (clk_core at most 376.4 ps and within 118.4 ps at SS); SIGNOFF FAIL at both grades on the frozen check's outline item and on the record check, which held no row of the 1.25 GHz grade and release 2.1's figures at 1.0 GHz
     - ``release-7.rst``
   * - final-12
     - release 3.0: whole flow, both whole sign-off runs with --record and the own checks, at 275f40d
     - +20.4 (+214.4 at 1.0 GHz)
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed
     - 30,484 placed cells, 4,818.7 um2 of cells, SLVT 10.8%, 904 hold buffers; SIGNOFF OPEN at both grades on the rebuilt check alone, every own check passed
     - ``release-7.rst``
   * - release-7
     - release 3.0: release run from a clean clone of 94d3cba with an empty build folder, both whole sign-off runs with --release and the own checks
     - +20.4 (+214.4 at 1.0 GHz)
     - 0
     - +1.2
     - 0
     - 0 router markers, drc passed
     - see ``release-7.rst``
     - ``release-7.rst``
   * - power-4
     - release-7's sign-off power at both grades and release-6's at 1.0 GHz, split by group; no layout built
     -
     -
     -
     -
     -
     - kit cells 15.17 mW (19.02 mW at 1.25 GHz), 1.09 mW over release 2.1: logic +0.70, clock tree +0.25, registers +0.10, hold buffers +0.07, spares -0.02
     - ``power-4.rst``
   * - cts-2
     - clock tree of release 3.1 with larger leaves: detailed route and the round on the routes, sign-off's timing and clock groups at both grades
     - +18.8 (+217.7 at 1.0 GHz)
     - 0
     - +1.2
     - 2 tracks on the global routes (release 3.0: 4)
     - 0 router markers
     - 30,285 placed cells, SLVT 8.3%, 610 clock cells against 701, 800 hold buffers; tree 3.39 mW against 3.87 in the 1.0 GHz window
     - ``cts-2.rst``
   * - cts-3
     - leaves of the clock tree in RVT (register tree, port groups) and LVT (behind the gates), not taken into release 3.1: detailed route and the round on the routes, sign-off's timing and clock groups at both grades
     - +16.8 (+210.8 at 1.0 GHz)
     - 0
     - +1.5
     - 1 track on the global routes (main: 5)
     - 0 router markers
     - 30,706 routed cells, 1,084 hold buffers; tree 3.19 mW against 3.49 on main in the 1.0 GHz window; clk_div2 insertion 360.6 ps and crossing skew 67.1 ps above release 3.0's, clock pin slew 59.95 ps at TT
     - ``cts-3.rst``
   * - gating-1
     - release 3.1's gating of kept groups: four sets through the flow to GDS at 0.8 ns with 4 threads; set 4 at the commit of the change
     - +15.4 (flow, set 4)
     - 0
     - +1.1 (flow)
     - 
     - not checked
     - 23,543 synthesized cells, starting utilization 52.91%; clock report failed on skew within clk_core (91.6 ps at SS); kit cells 14.715 mW at 1.0 GHz
     - ``gating-1.rst``
   * - recover-1
     - threshold voltage recovery stage on release 3.0's layout, timing sign-off of both grades on its DEF
     - +4.7 (+198.7 at 1.0 GHz)
     - 0
     - +1.2
     - routes of release-7
     - not run, no cell moved or resized
     - 30,484 cells, SLVT 6.5%
     - ``recover-1.rst``
   * - final-13
     - release 3.1's whole flow and both sign-offs, with the free registers' tree delayed toward the latest gated branch
     - +5.0 (+199.0 at 1.0 GHz)
     - 0
     - +1.6
     - none
     - drc passed
     - 29,998 placed cells, SLVT 5.9%, 912 hold buffers; kit cells 14.56 mW at 1.0 GHz (18.26 at 1.25 GHz); skew 67.5 ps, crossings 22.6 ps
     - ``final-13.rst``
   * - release-8
     - release 3.1 (46a44a8) from a clean clone: the whole flow, both sign-offs with the release bars and every own check
     - +5.0 (+199.0 at 1.0 GHz)
     - 0
     - +1.6
     - none
     - drc passed
     - SIGNOFF PASS at both grades (31 passed each), own checks 8 of 8, 8 of 8, 29 of 29; layout equal to final-13's
     - ``release-8.rst``
   * - wide-1
     - derivative patna_sfe_wide, 17_recover (flow) at IQ channels of 20.750 and 23.774 um, and channel trials at 10.382 to 23.774 um through the detailed route
     - +197.91 at 1.0 GHz (flow, 23.774 um)
     - 0
     - +2.11 (flow)
     - none
     - 0
     - 23,617 cells synthesized, 29,030 routed, starting utilization 52.80%; channel set to 23.774 um, where every clock target is met (20.750 um: clk_core insertion 353.1 ps at SS)
     - ``wide-1.rst``
   * - wide-proof-1
     - proofs of the derivative's PRB buffer against release 3.1 on the RTL, and sign-off's coverage and mutants of patna_sfe_wide
     - 
     - 
     - 
     - 
     - 
     - two proofs fail: the drop run never meets its case, which the ports cannot reach, and reset_random stops on a buffer assertion before the first reset; coverage 99.07% of lines, mutants 29 of 30
     - ``wide-proof-1.rst``
   * - wide-proof-2
     - the same proofs with the assertions armed at the first core reset, and the unit drop bench of the buffer
     - 
     - 
     - 
     - 
     - 
     - every target passes; on the buffer alone 24 even REs meet a pending pair at each drop size and LANES, none of 5,856 reads differs
     - ``wide-proof-2.rst``
   * - wide-2
     - derivative patna_sfe_wide at an IQ channel of 23.774 um to GDS, its whole sign-off at 1.0 GHz without the release bars, and its own checks
     - +199.1 at 1.0 GHz
     - 0
     - +2.1
     - none
     - drc passed
     - 29,030 placed cells, SLVT 5.0%, 687 hold buffers; kit cells 13.38 mW, 50.11 mW in all, 601 pJ a PRB, drop 1.55% and 1.20%; sign-off fails only rebuilt and record; own checks 36 of 36
     - ``wide-2.rst``
   * - release-9
     - derivative patna_sfe_wide 1.0 (fa334bb) from a clean clone, with release 3.1 built beside it: both layouts, all three sign-offs with the release bars, the own checks of each and release 3.1 against its MANIFEST
     - +199.1 at 1.0 GHz (release 3.1: +5.0, +199.0 at 1.0 GHz)
     - 0
     - +2.1 (release 3.1: +1.6)
     - none
     - drc passed
     - SIGNOFF PASS under patna_sfe-1250, patna_sfe and patna_sfe_wide (31 passed each), own checks 8 of 8, 8 of 8, 29 of 29 and 8 of 8, 28 of 28; release 3.1 equal to its MANIFEST (13 of 13), the derivative equal to wide-2
     - ``release-9.rst``
   * - mend-1
     - release 3.2 and the derivative with the port mend, both layouts from synthesis, all three sign-offs and the own checks of each
     - +4.8 (+198.8 at 1.0 GHz), release 3.2
     - 0
     - +1.1
     - none
     - drc passed
     - SIGNOFF PASS under all three (30 passed each); 30,172 placed cells, SLVT 5.7%, 1,318 hold buffers, kit cells 14.37 mW at 1.0 GHz, crossings 63.1 ps; own checks missed check-clear-bad (a bad copy that no longer applied) and the derivative's clock report (clk_core insertion 357.5 ps, skew 82.7 ps)
     - ``mend-1.rst``
   * - mend-2
     - the derivative with its packer gate at the middle of its registers, both layouts built again, the derivative's sign-off and own checks
     - +198.4 at 1.0 GHz
     - 0
     - +1.8
     - none
     - drc passed
     - release 3.2 byte for byte mend-1's; derivative 29,372 placed cells, SLVT 6.4%, 1,387 hold buffers, kit cells 13.71 mW, insertion 342.3 ps, skew 66.3 ps; sign-off fails only rebuilt (views then written again); own checks 36 of 36
     - ``mend-2.rst``
   * - release-10
     - release 3.2 and the derivative 1.1 (9876685) from a clean clone: both layouts, all three sign-offs with the release bars and the own checks of each
     - +4.8 (+198.8 at 1.0 GHz); derivative +198.4 at 1.0 GHz
     - 0
     - +1.1 (derivative +1.8)
     - none
     - drc passed
     - SIGNOFF PASS under patna_sfe-1250, patna_sfe and patna_sfe_wide (31 passed each), own checks 8 of 8, 8 of 8, 29 of 29 and 8 of 8, 28 of 28; layouts equal to mend-1's and mend-2's, and to the MANIFESTs written after it (13 of 13, 9 of 9)
     - ``release-10.rst``

From route-2 on, WNS and hold are sign-off's worst setup and hold slack over both modes and all three corners, on its own extraction (setup at SS in functional mode, hold at FF). route-1's figures are the flow's, after the clock tree and its repair, and so are those of trial-1 and trial-2, at clk_core 0.8 ns on the placement estimate. From route-5 on the runs build the 1.25 GHz grade at clk_core 0.8 ns; figures marked flow are the flow's own after the round on the routes, and a figure at 1.0 GHz is the same layout's under the 1.0 GHz grade's constraints.

place-2 is the run of ``make ci-flow`` from an empty build folder, which took 5 min 53 s: synthesis, placement, timing in both modes, the two bad cases, the floorplan check, the equivalence check and the early sign-off, all passed.
