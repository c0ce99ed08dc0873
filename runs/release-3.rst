release-3: release 1.1
======================

Release 1.1 of ``patna_sfe`` is commit 8aa7fd6. A fresh clone of that commit beside the locked limits, with an empty build folder, ran ``make signoff RUN_NAME=release-3 SIGNOFF_FLAGS=--release``: synthesis, the whole flow to GDS and the hand-off views, the SDF of each corner, then the whole sign-off run with the release bars, in which nothing may be open, and the project's own checks on the same layout.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS patna_sfe: 30 passed; not applicable: frozen, antenna, levels, faults

The run rebuilt the layout of final-4 bit for bit: the GDS, both SPEF files and the text views have the SHA-256 that ``release/MANIFEST.rst`` lists, so the figures of final-4 (``runs/final-4.rst``) and of ``runs/signoff.csv`` are this run's too, and the record check found all 19 figures within their bars.

Own checks
----------

.. code-block:: text

   CHECK FLOORPLAN PASS
   check_floorplan caught every fault of tests/cases/floorplan_bad
   CLOCK REPORT PASS (SS and FF), and its failing case
   CROSSING REPORT PASS (SS and FF), and its failing case
   reset-x: PASS 0 unknown in 9508 samples of 27 control outputs, 10 mac words, 5 apb reads, start unknown, rtl
   reset-x: PASS 0 unknown in 9508 samples ..., start unknown, build/flow/handoff/patna_sfe.v
   divider: PASS 675 clk_div4 edges checked, 0 misaligned (rtl, build/flow/synth/patna_sfe.v, build/flow/handoff/patna_sfe.v)
   divider-timed: PASS slow, largest difference 14.3 ps ... over 1100 and 1125 clk_div4 edges after the first and second reset
   divider-timed: PASS fast, largest difference 29.8 ps ... over 1100 and 1125 clk_div4 edges after the first and second reset
   scan: PASS 16 of 16 chains shifted with their length and inversion (3 inverting), 7209 of 7209 scan flops, 1076 cycles
   slvt: PASS 4065 of 33182 standard cells SLVT (12.3%, limit 28%), 2182 LVT, 26935 RVT
   handoff-trial: PASS
   handoff-trial-bad: PASS every part failed on its bad view

Each of the reset, divider, timed divider, scan and SLVT checks also failed on its bad input, as it must, and so did the floorplan check, the clock and crossing reports and the hand-off trial. The whole run, flow and checks, took 48 minutes with eight threads, with other work on the machine.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are from release-2 (commit 62ec90e), its power in the window from power-3, and its hold buffers from the rebuilt layout of power-3 (``runs/hold-2.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-2)
     - release 1.1 (release-3)
   * - cells synthesized, placed
     - 27,263, 32,884
     - 23,751, 29,016
   * - hold buffers
     - 1,571
     - 1,339
   * - die
     - 224.10 by 112.05 um (25,110.4 um2)
     - 220.86 by 110.43 um (24,389.6 um2)
   * - setup, func SS
     - +93.9 ps
     - +114.8 ps
   * - hold, worst of both modes and three corners
     - +4.4 ps
     - +1.2 ps (shift, SS)
   * - clk_core insertion at SS, most
     - 287.3 ps
     - 308.7 ps
   * - divided clocks insertion at SS, most
     - 283.1 ps
     - 310.9 ps
   * - skew within clk_core, SS
     - 35.1 ps
     - 53.3 ps
   * - worst crossing skew, SS and FF
     - 21.3 and 19.1 ps
     - 10.7 and 27.4 ps
   * - SLVT share
     - 8.6%
     - 12.3%
   * - drop VDD and VSS, power window
     - 1.46% and 1.36%
     - 1.49% and 1.40%
   * - power in the window, kit cells
     - 18.24 mW
     - 13.83 mW
   * - power in the window, SRAM Liberty (estimate)
     - 25.67 mW
     - 12.28 mW
   * - the requirements' SRAM figures, added for the drop
     - 26.5 mW
     - 26.5 mW
   * - power in the window, total
     - 70.41 mW
     - 52.60 mW

Power is sign-off's figure of the workload window at TT, split by ``make power-breakdown`` on this run's sign-off folder. Every SRAM figure rests on the typical-only fakeram views and is an estimate.

Open
----

The aim of a third less kit-cell power is missed (24.2% less) and stands in ``signoff/pending`` as a project row, and so does the surviving mutant 14 of the locked testbench. Both are the project's own rows, which the release bars do not judge. The SRAM clock pins of u_iq_bank1 and u_iq_bank3 lead by 45.1 and 58.1 ps at SS, under the 60 ps aimed, with hold into them met.
