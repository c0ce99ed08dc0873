release-10: release 3.2 and patna_sfe_wide 1.1
===============================================

Release 3.2 and the derivative ``patna_sfe_wide`` 1.1 are commit 9876685. A fresh clone of that commit beside the locked limits, with an empty build folder and an empty HOME, ran ``make signoff RUN_NAME=release-10 SIGNOFF_FLAGS=--release``. It built both layouts side by side from synthesis to GDS through the recovery stage, with the hand-off views and SDF of each, in 8.5 minutes, then ran the sign-off command with the release bars under all three configurations and the project's own checks of each layout, the five parts side by side. The whole run took 47 minutes with up to 15 threads. A CI run of the same commit on another clean clone shared the machine for its first 26 minutes.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe-1250.toml, 1.25 GHz: SIGNOFF PASS patna_sfe-1250: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe.toml, 1.0 GHz: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks of release 3.2: own checks, release 3.2 layout: PASS at 1.25 GHz 8 of 8, at 1.0 GHz 8 of 8, independent of the period 29 of 29
   PASS  sign-off of signoff/patna_sfe_wide.toml, 1.0 GHz: SIGNOFF PASS patna_sfe_wide: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks of the derivative: own checks, patna_sfe_wide layout: PASS at 1.0 GHz 8 of 8, independent of the period 28 of 28

Both layouts came out byte for byte those of main's build: release 3.2's netlist, routed DEF, GDS, SPEF and views equal mend-1's, and the derivative's equal mend-2's. The record check of each configuration passed against the rows that mend-1 and mend-2 wrote, and the rebuilt check against the views of the commit.

At a release the extra benches do not count, so each mutant check names the survivors of the locked testbench and passes on the bars: release 3.2's draw catches 30 of 30 and 19 of 20 in control logic at both grades, with mutant 101 (``~seen_valid`` stuck at 0 in ``u_packer.out_taken``) surviving, and the derivative's 29 of 30 and 19 of 20, with mutant 13 (the root mux stuck on the functional clock) and mutant 101 surviving. ``signoff/pending`` keeps both as rows of the project's own, and the extra benches ``checks/tb/sfe_mac_refill_tb.sv`` and ``checks/tb/sfe_scan_root_tb.sv``, named in the configurations, catch them (30 of 30 and 20 of 20 in each draw with them, runs mend-1 and mend-2).

``release/3.2/MANIFEST.rst`` and ``release/wide-1.1/MANIFEST.rst`` were written after this run by ``make release-notes RELEASE_RUN=release-10 RELEASE_COMMIT=9876685`` and the same with ``VARIANT=wide``, in main's build, whose files equal this run's, and this run's hand-off folders were then found equal to both MANIFESTs in all 13 and 9 files. From the next commit on ``make signoff`` compares each rebuild with them. On main's build ``make check-release-manifest`` printed::

   release-manifest: PASS 13 rebuilt files equal to release/3.2/MANIFEST.rst in size and SHA-256
   release-manifest-bad: PASS the check failed on the rebuild with a line added to patna_sfe_func.sdc
   release-manifest: PASS 9 rebuilt files equal to release/wide-1.1/MANIFEST.rst in size and SHA-256
   release-manifest-bad: PASS the check failed on the rebuild with a line added to patna_sfe_func.sdc

CI on a clean clone of 9876685 with an empty HOME gave ``ci: 50 passed, 0 failed`` in 26 minutes, beside this run. At 23bf889, which adds only records, MANIFESTs, documents and the manifest parts of ``make signoff`` to 9876685, it gave ``ci: 50 passed, 0 failed`` in 17 minutes with the machine otherwise idle.

The testbench on the mended RTL
-------------------------------

The locked testbench, whose gaps and reset_core runs fail on release 3.1's RTL (latency 21 at LANES = 3, and MAC words changed, withdrawn or left without their abort word in a core reset), passes every run on release 3.2's RTL and on the derivative's, at LANES = 4 and 3 and at 1.0 and 0.8 ns:

- release 3.2's RTL: the lockstep matrix of the own checks and of CI (``check-lockstep-matrix``, ``check-lockstep``), every run of ``design.json`` at LANES 4 and 3 and 1.0 and 0.8 ns beside release 2.1 with the port mend, and ``check-gating-lockstep`` beside release 3.0 with the mend, in both cases with every output port compared in every cycle;
- the derivative's RTL: ``check-wide-lockstep`` at 1.0 ns in the own checks and, by hand on main, ``make check-wide-lockstep WIDE_PERIOD=0.8``, every run of ``design.json``, the wrap run and the drop run in step with release 3.2's RTL at LANES 4 and 3;
- the netlists: sign-off's bench and gatesim checks of all three configurations, at LANES 4 and at the period of each.

The locked testbench's gaps run reaches latency 17 at both LANES values (13 at most behind an idle port), and sign-off's bench check reads 18 at most over its runs at LANES = 4.

Against release 3.1
-------------------

Release 3.2's figures are mend-1's and the derivative's mend-2's (``runs/mend-1.rst``, ``runs/mend-2.rst``), each equal to this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (release-8)
     - release 3.2
     - derivative 1.0 (release-9)
     - derivative 1.1
   * - setup at 1.25 GHz and 1.0 GHz, func SS
     - +5.0 ps, +199.0 ps
     - +4.8 ps, +198.8 ps
     - +199.1 ps at 1.0 GHz
     - +198.4 ps at 1.0 GHz
   * - hold, FF, both modes
     - +1.6 ps
     - +1.1 ps
     - +2.1 ps
     - +1.8 ps
   * - clk_core insertion and skew within clk_core, SS
     - 334.8 ps, 67.5 ps
     - 332.4 ps, 60.2 ps
     - 309.4 ps, 55.3 ps
     - 342.3 ps, 66.3 ps
   * - crossing skew, SS and FF
     - 22.6 ps, 21.2 ps
     - 63.1 ps, 23.8 ps
     - 32.4 ps, 30.3 ps
     - 23.7 ps, 33.7 ps
   * - kit cells at 1.0 GHz
     - 14.56 mW
     - 14.37 mW
     - 13.38 mW
     - 13.71 mW
   * - hold buffers
     - 912
     - 1,318
     - 687
     - 1,387

Nothing was waived. The crossing skew of release 3.2 at SS is above the flow's aim of 40 ps, within the 80 ps limit, and the rise of the hold buffers in both layouts was not analysed (integration notes, Known weaknesses).
