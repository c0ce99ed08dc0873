release-9: derivative patna_sfe_wide 1.0, with release 3.1 rebuilt
===================================================================

The derivative ``patna_sfe_wide`` 1.0 is commit fa334bb. A fresh clone of that commit beside the locked limits, with an empty build folder and an empty HOME, ran ``make signoff RUN_NAME=release-9 SIGNOFF_FLAGS=--release``. It built release 3.1's layout and the derivative's side by side from synthesis to GDS through the recovery stage, with the hand-off views and SDF of each. It then ran the sign-off command with the release bars under all three configurations, the project's own checks of each layout and the comparison of release 3.1's rebuild with ``release/3.1/MANIFEST.rst``, the six parts side by side. The whole run took 44 minutes with up to 15 threads, part of it beside a CI run on the same machine.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe-1250.toml, 1.25 GHz: SIGNOFF PASS patna_sfe-1250: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe.toml, 1.0 GHz: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks of release 3.1: own checks, release 3.1 layout: PASS at 1.25 GHz 8 of 8, at 1.0 GHz 8 of 8, independent of the period 29 of 29
   PASS  sign-off of signoff/patna_sfe_wide.toml, 1.0 GHz: SIGNOFF PASS patna_sfe_wide: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks of the derivative: own checks, patna_sfe_wide layout: PASS at 1.0 GHz 8 of 8, independent of the period 28 of 28

The part that compares release 3.1 with its MANIFEST printed::

   release-manifest: PASS 13 rebuilt files equal to release/3.1/MANIFEST.rst in size and SHA-256
   release-manifest-bad: PASS the check failed on the rebuild with a line added to patna_sfe_func.sdc

From the sign-off of ``patna_sfe_wide``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed      release/wide-1.0 against the views this run built
   PASS  frozen       4 of 4 items passed      ports, pins, pin_order and outline of release 3.1's abstract with release 1.1's core
   PASS  slack        36 of 36 items passed    setup func SS +199.1 ps, hold FF +2.1 ps (both modes)
   PASS  clocks       19 of 19 items passed
   PASS  bench        17 of 17 items passed    12 runs at 1.0 ns, prb_cycles 12, latency 18 (17 in the workload run)
   PASS  ir           2 of 2 items passed      VDD 1.55%, VSS 1.20%, each wide bank at 8.0 mW
   PASS  power        4 of 4 items passed      50.1 mW in the window
   PASS  mutants      2 of 2 items passed      29 of 30 and 20 of 20 in control logic by the locked testbench
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed    against wide-2's row, written with --record at the release commit

At a release the extra bench does not count, so the mutant check names the one survivor of the locked testbench (``u_clocks.u_core_mux.select_func`` stuck at 1) and passes on the bars. ``signoff/pending`` keeps it as a row of the project's own.

Release 3.1's synthesized netlist, routed DEF, GDS, SPEF and text views are equal to release-8's, so release 3.1 is unchanged by the landing, which touched its settings, macro, grid and constraint files (runs wide-1 and wide-2). The derivative's routed DEF, GDS, SPEF and text views are equal byte for byte to wide-2's, which ran on the same inputs in main's build, and ``release/wide-1.0/MANIFEST.rst`` was written from them after this run (``make VARIANT=wide release-notes RELEASE_RUN=release-9 RELEASE_COMMIT=fa334bb``). Its abstract is release 3.1's byte for byte. CI on a clean clone of main at 4d18c43, which adds documents to fa334bb, gave ``ci: 48 passed, 0 failed`` in 23 minutes while this run shared the machine. At 05d9827, with the machine otherwise idle, it gave ``ci: 48 passed, 0 failed`` in 873 s (15 minutes). The derivative's steps run beside release 3.1's and end first.

Against release 3.1
-------------------

Sign-off's figures of both configurations at 1.0 GHz in this run, release 3.1's equal to release-8's, and the clock and crossing reports of the own checks at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (release-8, and release-9's rebuild)
     - derivative (release-9)
   * - setup, func SS
     - +199.0 ps
     - +199.1 ps
   * - setup, shift SS
     - +4751 ps
     - +4911 ps
   * - hold, FF, both modes
     - +1.6 ps
     - +2.1 ps
   * - clk_core insertion, SS (own clock report)
     - 334.8 ps
     - 309.4 ps
   * - skew within clk_core, SS
     - 67.5 ps
     - 55.3 ps
   * - skew at the crossing registers, SS
     - 22.6 ps
     - 32.4 ps
   * - port registers from their domain's mean (sign-off's clocks check)
     - 38.9 ps
     - 29.1 ps
   * - static drop, worst rail
     - 1.78% (VDD)
     - 1.55% (VDD)
   * - power in the window, total with 26.5 mW of macro figures
     - 53.38 mW
     - 50.11 mW
   * - energy per PRB
     - 641 pJ
     - 601 pJ
   * - cells, synthesized and placed
     - 23,534, 29,998
     - 23,610, 29,030
   * - wire length
     - 436,134 um
     - 346,433 um
   * - coverage, lines and branches
     - 99.06%, 98.83%
     - 99.08%, 98.85%
   * - latency, largest in the testbench
     - 18 cycles
     - 18 cycles

The derivative meets every target of the requirements at 1.0 GHz. Its kit cells draw 13.38 mW, 1.18 mW less than release 3.1, with 214 fewer clock tree cells and 225 fewer hold buffers (run wide-2). Its crossing skew is 9.8 ps larger at SS than release 3.1's and within the 40 ps aimed at.

Not run
-------

The derivative was signed off at 1.0 GHz alone, the clock of its chip. Its layout was not timed at 1.25 GHz. The IQ channel was set from one placement per trial width (wide-1), and the drop at each IQ bank is read at its supply node (``make bank-drop``, wide-2).
