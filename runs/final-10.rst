final-10: both releases rebuilt from main after the speed-grade measurements
============================================================================

Main gained a flow setting for the timer's model of gate inputs on one net, sourced at the start of every flow session (``flow/common.tcl``), a testbench patch that places core events by the clk_core period, and the constraints of both speed grades from one template. This run checks that main still rebuilds releases 2.0 and 2.1 and signs both off at 1.0 GHz. A clean clone of commit a99052a with an empty build folder ran::

    make signoff RUN_NAME=final-10

with the flow at 8 threads. It took 29 min 44 s.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe.toml, release 2.0 layout: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe-metal1.toml, release 2.1 layout: SIGNOFF PASS patna_sfe-metal1: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks, release 2.0 layout: own checks, release 2.0 layout: PASS 24 of 24
   PASS  own checks, release 2.1 layout: own checks, release 2.1 layout: PASS 29 of 29

The rebuilt check of each configuration found the six text views equal to ``release/2.0`` and ``release/2.1``, the functional SDC among them, and the GDS of each layout has the SHA-256 that its release manifest gives (``4f68c54e...`` for release 2.0, ``24b52a41...`` for release 2.1). The figures below, the bench's latency of 17 to 18 cycles and the mutant draws equal release-6's in both configurations, so the patched testbench's new placements moved no sign-off figure at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, func, SS / FF
     - +86.8 / +308.6 ps
     - +86.7 / +309.0 ps
   * - hold, func, SS / FF
     - +23.9 / +0.1 ps
     - +24.1 / +0.1 ps
   * - setup, shift, SS / FF
     - +4,893.6 / +5,317.6 ps
     - +4,872.7 / +5,303.9 ps
   * - power in the window
     - 52.86 mW
     - 52.86 mW
   * - static drop, VDD
     - 1.57%
     - 1.57%
   * - mutants caught
     - 28 of 30, 19 of 20 (locked testbench)
     - 30 of 30, 20 of 20

The 1.25 GHz configuration was not run here. Its timing is run timing-1250-1.
