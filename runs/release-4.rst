release-4: release 1.2
======================

Release 1.2 of ``patna_sfe`` is commit 0d42c74. A fresh clone of that commit beside the locked limits, with an empty build folder, ran ``make signoff RUN_NAME=release-4 SIGNOFF_FLAGS=--release``: synthesis and the whole flow of release 1.1, the ECO on its routed database, the hand-off views and SDF of both layouts, then the sign-off command with the release bars on both configurations and the project's own checks on both layouts, side by side. It took 24 minutes with up to 15 threads, the flow and the ECO about 3 of them. CI (``.ci/run`` on a clean clone of the same commit, empty HOME) passed in 7 min 25 s with ``ci: 24 passed, 0 failed``.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe.toml, release 1.1 layout: SIGNOFF PASS patna_sfe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe-eco1.toml, ECO layout: SIGNOFF PASS patna_sfe-eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks, release 1.1 layout: PASS 18 of 18
   PASS  own checks, ECO layout: PASS 21 of 21

From the sign-off of ``patna_sfe-eco1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       5 of 5 items passed      ports, pins, pin_order, outline, placement: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed    12 runs, the run downgraded among them
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed      lines 99.04%, branches 98.58%
   PASS  mutants      2 of 2 items passed      28 of 30 and 19 of 20 caught
   PASS  slack        36 of 36 items passed    setup func SS +53.7 ps, hold shift SS +1.2 ps
   PASS  clocks       19 of 19 items passed
   PASS  goals        11 of 11 items passed    cells_added 164 (at most 217), cells_moved 0, cells_removed 0,
                                               cells_resized 0 (at most 0), nets_rerouted 279 (at most 434)
   PASS  record       19 of 19 items passed

The run rebuilt the layouts of final-5 bit for bit: release 1.1's GDS and SPEF have the SHA-256 that ``release/1.1/MANIFEST.rst`` lists from release-3, and the ECO layout's DEF, GDS and SPEF equal those of final-5, whose figures (``runs/final-5.rst``) are therefore this run's too. The text views equal those in ``release/1.1`` and ``release/1.2``, and ``release/1.2/MANIFEST.rst`` lists the views of this run. Release 1.2's LEF and both SDC files are byte for byte those of release 1.1.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   CHECK FLOORPLAN PASS
   CLOCK REPORT PASS (SS and FF)        u_regs.u_downgraded_gate: 16 registers at 289.1 to 290.1 ps (SS)
   CROSSING REPORT PASS (SS and FF)
   reset-x: PASS 0 unknown in 9508 samples ..., start unknown, build/eco/src/rtl
   reset-x: PASS 0 unknown in 9508 samples ..., start unknown, build/eco/flow/handoff/patna_sfe.v
   divider: PASS 450 clk_div4 edges checked, 0 misaligned (build/eco/src/rtl, build/eco/flow/handoff/patna_sfe.v)
   divider-timed: PASS slow, largest difference 14.3 ps ... over 1100 and 1125 clk_div4 edges after the first and second reset
   divider-timed: PASS fast, largest difference 29.8 ps ...
   scan: PASS 16 of 16 chains shifted with their length and inversion (4 inverting), 7226 of 7226 scan flops, 1110 cycles
   slvt: PASS 1389 of 29180 standard cells SLVT (4.8%, limit 28%), 727 LVT, 27064 RVT
   handoff-trial: PASS
   wrap: PASS in 79 s, counters [wrap] iq 0 sym 65836 llr 0 none 0 malformed 0 late 0 missing 0 stale 0 downgraded 65836

Each check also failed on its bad input, as it must, and so did the wrap run on a counter without the carry into bit 8 and the run downgraded on each of its seven bad copies of the RTL. The wrap run takes 4.6 million core cycles and runs here, among the own checks of the ECO layout, since it alone is longer than the 40 s that sign-off allows all testbench runs together. Scan chain 4 took the 17 new flops and holds 523.

ECO footprint
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-4
     - target
   * - cells added
     - 164: 17 SDFHx1 scan flops, one ICGx4, 127 logic cells of the patch, 18 tap buffers (SLVT), one hold buffer
     - at most 217
   * - cells of release 1.1 moved, resized, removed
     - 0, 0, 0
     - 0
   * - filler cells removed, added
     - 721 (636 RVT, 40 LVT, 18 SLVT of one site, 27 of half a site), 74
     - in the changed region only
   * - nets rerouted (frozen check)
     - 279, of which 87 + 7 nets of release 1.1 that the ECO's stages rerouted
     - at most 434
   * - ports, pins, pin order, outline, placement
     - unchanged
     - unchanged

The changed region spans 59.0 to 81.2 um in x and 1.7 to 39.3 um in y (``doc/eco_region.png``).

Release 1.1 against release 1.2
-------------------------------

Release 1.1 figures are from release-3 (commit 8aa7fd6), which this run's release 1.1 layout equals bit for bit; release 1.2's are from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-3)
     - release 1.2 (release-4)
   * - setup, func SS and FF
     - +114.8 and +308.3 ps
     - +53.7 and +308.8 ps
   * - setup, shift SS and FF
     - +4,896.1 and +5,286.9 ps
     - +4,885.3 and +5,281.9 ps
   * - hold, func SS and FF
     - +39.3 and +9.8 ps
     - +39.3 and +9.8 ps
   * - hold, shift SS and FF
     - +1.2 and +2.6 ps
     - +1.2 and +3.1 ps
   * - clk_core insertion, most, SS and FF
     - 308.7 and 210.4 ps
     - 308.7 and 210.4 ps
   * - divided clocks insertion, most, SS
     - 310.9 ps
     - 310.9 ps
   * - skew within clk_core, SS and FF
     - 53.3 and 49.1 ps
     - 53.3 and 49.1 ps, the 16 flops behind the new gate included
   * - worst crossing skew, SS and FF
     - 10.7 and 27.4 ps
     - 10.6 and 27.4 ps
   * - SLVT share, fillers left out
     - 4.7%
     - 4.8%
   * - static drop VDD and VSS
     - 1.49% and 1.40%
     - 1.49% and 1.40%
   * - power in the window, kit cells
     - 13.83 mW
     - 13.83 mW
   * - power in the window, total
     - 52.60 mW
     - 52.61 mW
   * - hold buffers
     - 1,339
     - 1,340
   * - clock gates
     - 56
     - 57

The new setup path is the strobe's, from ``u_decision.difference[1]`` through the mode compare to ``u_decision.count_downgraded``. Power is sign-off's figure of the workload window at TT, split by ``make power-breakdown``; the SRAM share (12.28 mW) rests on the typical-only fakeram views and is an estimate. Release 1.1's SLVT share is that of the corrected check (``runs/final-5.rst``); release-3 gave 12.3% with the SLVT and LVT fillers counted.

Open
----

The rows of ``signoff/pending`` are unchanged: the missed aim of a third less kit-cell power, and mutant 14 of the locked testbench. In the patched copy, mutants 14, 15 and 93 survive, the three known from release 1.1, and the draw put no mutant in the new logic, so the bad copies of ``tests/cases`` stand in for it. The run downgraded cannot reach the register file's own refusal of an access while the core is inactive, since the APB side answers with apb_pslverr first, and the gate-level runs of the wrap run were not made. The frozen check does not count filler cells, so the removed fillers are reported here and not listed under its exceptions.
