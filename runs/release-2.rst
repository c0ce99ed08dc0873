release-2: release 1.0
======================

Release 1.0 of ``patna_sfe`` is commit 62ec90e. A fresh clone of that commit, with an empty build folder, ran ``make signoff RUN_NAME=release-2 SIGNOFF_FLAGS=--release``: the whole flow from synthesis to GDS and the hand-off views, the SDF of each corner, then the whole sign-off run with the release bars, in which nothing may be open, and the project's own checks on the same layout.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS patna_sfe: 30 passed; not applicable: frozen, antenna, levels, faults

The run rebuilt the layout of final-1 bit for bit: the GDS, the SPEF and the text views have the same SHA-256, so the views in ``release/`` and the figures of ``runs/signoff.csv`` are this run's too. Setup slack is +93.9 ps (func, SS), hold slack +4.4 ps (func, FF), the static drop 1.43% on VDD and 1.33% on VSS under the bump plan, and power 67.5 mW at TT (an estimate).

Own checks
----------

.. code-block:: text

   CHECK FLOORPLAN PASS
   check_floorplan caught every fault of tests/cases/floorplan_bad
   CLOCK REPORT PASS (SS and FF), and its failing case
   CROSSING REPORT PASS (SS and FF), and its failing case
   reset-x: PASS 0 unknown in 9508 samples of 27 control outputs, 10 mac words, 5 apb reads, start unknown, build/flow/handoff/patna_sfe.v
   divider: PASS 675 clk_div4 edges checked, 0 misaligned (rtl, build/flow/synth/patna_sfe.v, build/flow/handoff/patna_sfe.v)
   divider-timed: PASS slow, largest difference 21.1 ps ... over 1100 and 1125 clk_div4 edges ...
   divider-timed: PASS fast, largest difference 29.1 ps ... over 1100 and 1125 clk_div4 edges ...
   scan: PASS 16 of 16 chains shifted with their length and inversion (3 inverting), 7209 of 7209 scan flops, 1076 cycles
   slvt: PASS 3112 of 36228 standard cells SLVT (8.6%, limit 28%), 2319 LVT, 30797 RVT
   handoff-trial: PASS
   handoff-trial-bad: PASS every part failed on its bad view

Each of the reset, divider, timed divider, scan and SLVT checks also failed on its bad input, as it must. The whole run, flow and checks, took about an hour on 8 threads, with other work on the machine.

The lock check passed in the clone, which stood beside the locked limits. ``release/MANIFEST.rst`` lists the views with the sizes and SHA-256 of this run.
