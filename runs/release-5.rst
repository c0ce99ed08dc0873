release-5: release 2.0
======================

Release 2.0 of ``patna_sfe`` is commit 5493177. A fresh clone of that commit beside the locked limits, with an empty build folder, ran ``make signoff RUN_NAME=release-5 SIGNOFF_FLAGS=--release``: synthesis, the whole flow to GDS, the hand-off views and SDF, then the sign-off command with the release bars and the project's own checks on the layout, side by side. The flow took 6 minutes and the whole run 21, with up to 15 threads.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe.toml: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks: own checks, release 2.0 layout: PASS 24 of 24

From the sign-off of ``patna_sfe``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       3 of 3 items passed      ports, pins, pin order against release 1.2's abstract
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed    12 runs
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed      lines 99.04%, branches 98.59%
   PASS  mutants      2 of 2 items passed      28 of 30 and 19 of 20 caught; survivors 14, 15, 93
   PASS  slack        36 of 36 items passed    setup func SS +86.8 ps, hold FF +0.1 ps (both modes)
   PASS  clocks       19 of 19 items passed    clk_core port registers within 32.8 ps (SS), 25.0 ps (FF)
   PASS  ir           2 of 2 items passed      VDD 1.57% (11.0 mV), VSS 1.16% (8.15 mV)
   PASS  power        4 of 4 items passed      52.86 mW in the window at TT
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=23992 cell_area_um2=4704.1 wire_length_um=3.5025e+05 power_mw=52.86
            setup_slack_ns=0.086838 hold_slack_ns=0.000106 timed_endpoints=31579 bench_latency_cycles=17

Own checks on the layout:

.. code-block:: text

   CHECK FLOORPLAN PASS                 775 spares of 775 planned, 16 of 16 tie cells, none moved since the spares stage
   CLOCK REPORT PASS (SS and FF)        clk_core 6,702 registers, insertion at most 318.7 ps (SS), skew 56.8 ps (SS), 51.2 ps (FF)
   CROSSING REPORT PASS (SS and FF)     worst crossing skew 14.4 ps (SS), 34.7 ps (FF)
   reset-x: PASS 0 unknown in 9508 samples ..., start unknown, rtl
   reset-x: PASS 0 unknown in 9508 samples ..., start unknown, build/flow/handoff/patna_sfe.v
   divider: PASS 675 clk_div4 edges checked, 0 misaligned (rtl, build/flow/synth/patna_sfe.v, build/flow/handoff/patna_sfe.v)
   divider-timed: PASS slow, largest difference 16.5 ps ...
   divider-timed: PASS fast, largest difference 28.8 ps ...
   scan: PASS 16 of 16 chains shifted with their length and inversion (7 inverting), 7335 of 7335 scan flops, 1096 cycles
   slvt: PASS 1259 of 29373 standard cells SLVT (4.3%, limit 28%), 714 LVT, 27400 RVT
   handoff-trial: PASS
   wrap: PASS in 106 s, counters [wrap] ... downgraded 65836
   spare-report: PASS every kind of release 1.2's patch within 30.0 um of the register file, every register within 18.8 um of a whole group
   version: the testbench failed on version bit 2 moved to the other cell of its tie pair, as it must

Each check also failed on its bad input, as it must, and so did the run downgraded on each of its seven bad copies of the RTL. The release run does not run ``make eq-release`` or ``make check-lockstep``: on the same synthesized netlist (the synthesis inputs are those of release-5), ``make eq-release`` proved it EQUIVALENT to release 1.2's patched RTL at every port and its bad copy NOT-EQUIVALENT, and the lockstep runs in CI.

The run rebuilt the layout of final-8 bit for bit: the routed DEF, the GDS, both SPEF files and the netlist have the SHA-256 of final-8's, so final-8's figures are this run's too, and ``release/2.0/MANIFEST.rst`` lists the views of this run. The LEF is byte for byte release 1.2's, and the frozen check finds no change of ports, pins or pin order against release 1.2's abstract.

final-7 and final-8
-------------------

final-7 (commit ad68375, ``make signoff SIGNOFF_FLAGS=--record``) was the first whole run of release 2.0: SIGNOFF OPEN with only the rebuilt views open, and every own check passed. Its abstract, compared with release 1.2's, had 1,244 of the 1,282 signal pins moved along their edges, because the pins stage placed them with the pin placer, whose choice follows the netlist, and the netlist of release 2.0 is a new synthesis. The specification keeps release 1.2's pin positions. The pins stage now places every signal pin on the layer and shape of release 1.2's abstract (``pin_reference`` in ``flow/settings.tcl``), and the sign-off configuration freezes ports, pins and pin order against a DEF written from that abstract by ``make pin-reference``. On final-7's layout that check fails with 1,244 pins and 1,093 pin-order changes; on final-8 and release-5 it passes.

final-8 (commit 67138c4, ``make signoff RUN_NAME=final-8 SIGNOFF_FLAGS=--record``) is the whole flow with those pins: SIGNOFF PASS, 30 passed, and every own check passed. Its views and figures were committed in 5493177. The pins changed the placement, tree and routes, and with them the hold picture (below): 627 hold buffers against 1,013 in final-7.

.. list-table::
   :header-rows: 1

   * - figure
     - final-7 (pins of the pin placer)
     - final-8 and release-5 (pins of release 1.2)
   * - setup, func SS
     - +101.3 ps
     - +86.8 ps
   * - hold, func SS and FF
     - +26.2 and +0.1 ps
     - +23.9 and +0.1 ps
   * - hold, shift SS and FF
     - +20.3 and +0.1 ps
     - +14.7 and +0.1 ps
   * - skew within clk_core, SS and FF
     - 76.3 and 58.2 ps
     - 56.8 and 51.2 ps
   * - worst crossing skew, SS and FF
     - 21.6 and 51.5 ps
     - 14.4 and 34.7 ps
   * - hold buffers
     - 1,013
     - 627
   * - cells placed
     - 29,732
     - 29,373
   * - drop VDD and VSS
     - 1.39% and 1.08%
     - 1.57% and 1.16%
   * - power in the window
     - 52.88 mW
     - 52.86 mW

Spare cells
-----------

From ``build/flow/reports/spares.txt`` of release-5 and ``make spare-report``. 775 spare cells, 100.0 um2: 2.6% of the 29,373 placed standard cells, 2.1% of their area and 0.44% of the core. All are RVT and FIXED. The 16 cells of the version tie pairs are not counted among them.

.. list-table::
   :header-rows: 1

   * - cell
     - uniform set (46 groups)
     - local set (24 groups)
     - total
     - area um2
   * - INVx1
     - 92
     - 123
     - 215
     - 9.40
   * - NAND2x1
     - 46
     - 26
     - 72
     - 6.30
   * - NOR2x1
     - 46
     - 2
     - 48
     - 4.20
   * - AOI22x1
     - 46
     - 34
     - 80
     - 11.66
   * - OAI22x1
     - 46
     - 25
     - 71
     - 10.35
   * - XOR2x2
     - 46
     - 16
     - 62
     - 9.94
   * - BUFx4
     - 46
     - 0
     - 46
     - 4.69
   * - SDFHx1
     - 92
     - 17
     - 109
     - 39.73
   * - ICGx4
     - 0
     - 2
     - 2
     - 0.61
   * - TIELOx1
     - 46
     - 24
     - 70
     - 3.06
   * - all
     - 552
     - 269
     - 775
     - 99.96

The counts are those of the plan (specification, Spare cells), and the floorplan check found every spare and the 16 tie cells in the routed database, unmoved since the spares stage. The uniform groups sit 36.09 um apart in x and 17.68 um in y, and in the routed layout every register lies within 18.8 um of a whole group (23.6 um at the spares stage, on the global placement). Within 30 um of the register file lie 131 inverters, 30 NAND2, 6 NOR2, 38 AOI22, 29 OAI22, 20 XOR2, 4 BUFx4, 25 scan flops and 2 clock gates, each at least release 1.2's patch (123, 26, 2, 34, 25, 16, 0, 17 and 2). The spares draw 0.133 mW in the power window, 0.9% of the kit cells' 14.08 mW and 0.25% of the total.

Hold buffers by cause
---------------------

From ``make hold-classes`` on the routed database, each buffer counted with the worst hold path through it at FF. Release-4's are release 1.1's routed layout (release-3) and the ECO's one buffer.

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.2 (release-4)
     - final-7
     - release 2.0 (release-5)
   * - equalizer inputs
     - 307
     - 156
     - 76
   * - APB inputs and pclk registers
     - 129
     - 190
     - 182
   * - register to register
     - 640
     - 410
     - 149
   * - clock crossings
     - 71
     - 136
     - 0
   * - scan inputs and scan hops
     - 120
     - 96
     - 88
   * - LLR inputs
     - 59
     - 21
     - 127
   * - into SRAMs
     - 11
     - 0
     - 1
   * - other inputs (MAC, reset)
     - 2
     - 4
     - 4
   * - total
     - 1,340
     - 1,013
     - 627

By stage, release-5's 627 came 1 from the tree, 574 from the repair on the global routes, 52 from the round at FF on the extracted routes and none from the round at SS. They take 51.9 um2 and 0.059 mW in the power window. The aim of at most 1,000 is met. The LLR inputs took 106 more than in final-7, which was not traced further.

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are from release-4 (commit 0d42c74, the ECO layout), release 2.0's from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-4)
     - release 2.0 (release-5)
   * - setup, func SS and FF
     - +53.7 and +308.8 ps
     - +86.8 and +308.6 ps
   * - setup, shift SS and FF
     - +4,885.3 and +5,281.9 ps
     - +4,893.6 and +5,317.6 ps
   * - hold, func SS and FF
     - +39.3 and +9.8 ps
     - +23.9 and +0.1 ps
   * - hold, shift SS and FF
     - +1.2 and +3.1 ps
     - +14.7 and +0.1 ps
   * - clk_core insertion, most, SS and FF
     - 308.7 and 210.4 ps
     - 318.7 and 218.8 ps
   * - divided clocks insertion, most, SS
     - 310.9 ps
     - 319.6 ps (clk_div2)
   * - skew within clk_core, SS and FF
     - 53.3 and 49.1 ps
     - 56.8 and 51.2 ps, the counter's 17 flops and the 109 spare flops included
   * - worst crossing skew, SS and FF
     - 10.6 and 27.4 ps
     - 14.4 and 34.7 ps
   * - clk_core port registers within the mean, SS and FF (sign-off, limit 50 ps)
     - 28.0 and 24.7 ps
     - 32.8 and 25.0 ps
   * - SLVT share, fillers left out
     - 4.8%
     - 4.3% (1,259 of 29,373)
   * - starting utilization
     - 52.89% (release 1.1's)
     - 52.98%
   * - placed utilization (sign-off)
     - 57.84%
     - 58.12%
   * - static drop VDD and VSS
     - 1.49% and 1.40%
     - 1.57% (11.0 mV) and 1.16% (8.2 mV)
   * - power in the window, kit cells
     - 13.83 mW
     - 14.08 mW, of which spares 0.13 mW
   * - power in the window, total
     - 52.61 mW
     - 52.86 mW
   * - hold buffers
     - 1,340
     - 627
   * - cells synthesized and placed
     - 23,932 (patched RTL) and 29,180
     - 23,992 and 29,373
   * - cell area and wire
     - 4,639.6 um2 and 350,188 um
     - 4,704.1 um2 and 350,246 um
   * - clock gates
     - 57
     - 57, and 2 spare ICGx4
   * - throughput and latency
     - 12.0 x 4 = 48, 18 cycles
     - 12.0 x 4 = 48, 17 to 18 cycles

Setup is +86.8 ps against release 1.1's +114.8 ps, on the same path in both: from the configuration register ``u_regs.cfg_shift[1]`` through the decision unit's arithmetic (a chain of full adders and majority gates) to the user-state write data ``u_decision.ram_wdata[23]``. In release-5 its logic takes 814.8 ps, against 791.4 ps in release 1.1 (release-4's layout of release 1.1) and 798.2 ps in final-7, and the clock takes 34.7 ps from it, against 27.1 ps: the launch register gets the clock at 316.4 ps at SS, 16.4 ps after the clk_core register mean, the capture register behind ``u_decision.u_wdata_gate`` near the mean, and the 5% derate on the parts of the two clock paths that they do not share adds the rest after the reconvergence credit (28.4 ps). The drop is therefore 23 ps of logic delay in the new synthesis and placement and 8 ps of clock skew. No skew was scheduled for that path, and its logic was not restructured.

The crossing skew at FF (34.7 ps, LLR space to llr_tready) stays within the specification's aim of 40 ps. The SRAM clock pins lead the clk_core register mean by 51.5 (u_iq_bank1) to 72.3 ps (u_llr_bank1) at SS and 34.7 to 60.6 ps at FF, and hold into every SRAM is met at sign-off with one buffer. Power is sign-off's figure of the workload window at TT, split by ``make power-breakdown``; the SRAM share (12.28 mW) rests on the typical-only fakeram views and is an estimate.

Open
----

- Hold at FF is thin in both modes (+0.1 ps at ``u_ingress.re_iq[67]``), since the round on the routes repairs to zero but on the port ends.
- Setup is below +90 ps, for the cause above.
- The LLR inputs took 106 more hold buffers than in final-7, not traced further.
- The rows of ``signoff/pending``: the missed aim of a third less kit-cell power (14.08 mW in the window against 12.16 mW aimed), and mutant 14 of the locked testbench. In release 2.0's RTL mutants 14, 15 and 93 survive, and the draw put no mutant in the counter, so the bad copies of ``tests/cases`` and the wrap run's stand in for it.
- The spare flops and gates are FIXED but not dont_touch; the floorplan check holds each to its cell and place.
- The figures of release 1.2 patched by hand into the spare plan (the patch's cells by kind) are typed into ``flow/spare_plan.tcl`` from release 1.2's ECO record.
