release-8: release 3.1
======================

Release 3.1 of ``patna_sfe`` is commit 46a44a8. A fresh clone of that commit beside the locked limits, with an empty build folder and an empty HOME, ran ``make signoff RUN_NAME=release-8 SIGNOFF_FLAGS=--release``: synthesis at clk_core 0.8 ns to GDS through the recovery stage, the hand-off views and SDF of both grades, then the sign-off command with the release bars under both configurations and the project's own checks at both grades, the three parts side by side. The whole run took 39 minutes with up to 15 threads, with CI running on another clone beside it.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe-1250.toml, 1.25 GHz: SIGNOFF PASS patna_sfe-1250: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe.toml, 1.0 GHz: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks: own checks, release 3.1 layout: PASS at 1.25 GHz 8 of 8, at 1.0 GHz 8 of 8, independent of the period 29 of 29

From the sign-off of ``patna_sfe-1250`` (the 1.0 GHz configuration's lines differ only where shown):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed      release/3.1 against the views this run built, both grades
   PASS  frozen       4 of 4 items passed      ports, pins, pin_order and outline of release 3.0's abstract with release 1.1's core
   PASS  slack        36 of 36 items passed    setup func SS +5.0 ps (+199.0 ps at 1.0 GHz), hold FF +1.6 ps (both modes)
   PASS  clocks       19 of 19 items passed
   PASS  bench        17 of 17 items passed    12 runs at 0.8 ns (1.0 ns), prb_cycles 12, latency 18 (17)
   PASS  ir           2 of 2 items passed      VDD 2.22%, VSS 1.33% (1.78%, 1.07%)
   PASS  power        4 of 4 items passed      66.4 mW in the window at 0.8 ns (53.4 mW at 1.0 ns)
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed     against final-13's row of each configuration

The synthesized netlist, the routed DEF, the GDS and every hand-off view of release-8 are equal byte for byte to those of final-13, which ran on the same inputs at b3fc9fc, and the abstract is release 3.0's byte for byte. CI at the release commit (``.ci/run`` on a clean clone) gave ``ci: 38 passed, 0 failed`` in 15 minutes.

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-7, 1.25 GHz
     - release-8, 1.25 GHz
     - release-7, 1.0 GHz
     - release-8, 1.0 GHz
   * - setup, func SS
     - +20.4 ps
     - +5.0 ps
     - +214.4 ps
     - +199.0 ps
   * - hold, FF, both modes
     - +1.2 ps
     - +1.6 ps
     - +1.2 ps
     - +1.6 ps
   * - clk_core insertion, SS
     - 344.0 ps
     - 334.8 ps
     - the same
     - the same
   * - divided clocks' insertion, SS
     - 352.0 ps
     - 340.1 ps
     - the same
     - the same
   * - skew within clk_core, SS and FF
     - 73.1 ps, 56.4 ps
     - 67.5 ps, 54.7 ps
     - the same
     - the same
   * - skew at the crossing registers, SS and FF
     - 47.4 ps, 39.0 ps
     - 22.6 ps, 21.2 ps
     - the same
     - the same
   * - SLVT and LVT share
     - 10.8%, 10.6%
     - 5.9%, 3.7%
     - the same
     - the same
   * - starting utilization
     - 53.10%
     - 52.91%
     - the same
     - the same
   * - kit cells in the window
     - 19.02 mW
     - 18.26 mW
     - 15.18 mW
     - 14.56 mW
   * - total power in the window
     - 67.22 mW
     - 66.45 mW
     - 54.00 mW
     - 53.38 mW
   * - energy per PRB
     - 645 pJ
     - 638 pJ
     - 648 pJ
     - 641 pJ
   * - static drop, VDD and VSS
     - 1.84%, 1.59%
     - 2.22%, 1.33%
     - 1.47%, 1.27%
     - 1.78%, 1.07%
   * - hold buffers
     - 904
     - 912
     - the same
     - the same
   * - clock tree cells
     - 701
     - 834
     - the same
     - the same
   * - spares
     - 613
     - 632
     - the same
     - the same
   * - cells synthesized, placed
     - 24,133, 30,484
     - 23,534, 29,998
     - the same
     - the same
   * - latency in the testbench
     - 18 cycles
     - 18 cycles
     - 18 cycles (17 in the workload run)
     - 18 cycles (17 in the workload run)

Savings against their bounds
----------------------------

Each step's saving is the difference of ``make power-split`` between release-7 and release-8 in the 1.0 GHz window, against the bound that run power-4 gave it before it was built.

.. list-table::
   :header-rows: 1

   * - step
     - bound, mW
     - change, mW
   * - clock tree
     - 1.937 in all, hang and delay buffers 0.357, leaf buffers back to release 2.1's size 0.216
     - -0.226: leaf buffers -0.308, level buffers -0.084, hang buffers -0.031, delay buffers +0.181, trunk and spur +0.023, the rest -0.006
   * - gating the kept groups
     - 2.347 in all, the LLR write queue 0.157
     - -0.217 in the registers of the two groups (0.389 to 0.172 mW), the write queue -0.186 and ``prb_tag`` -0.031
   * - threshold voltage recovery
     - 0.266
     - -0.118 by the stage's own estimate at TT (default activity); the other logic fell by 0.191 mW with the new synthesis and the swaps together
   * - hold buffers
     - 0.125, 0.025 of it open to a clock fix
     - +0.039 (912 buffers against 904)
   * - spares
     - 0.112
     - +0.021 (17 flops and a gate more in the local set)

The write queue saved more than its bound, because the bound took its closed share from value changes of the whole queue group with its address (67.5% of the cycles), while the gate opens in 22.5% of them. The delay buffers ahead of the gates, which hang them against the later mean of the free registers, take back 0.18 mW of the tree's saving.

The own checks of the release commit hold, besides those of release 3.0, the gating lockstep against release 3.0 (52 runs) with its bad copy, the equivalence of every unchanged unit with release 3.0 with its bad copy, and the recovery stage's floor with a floor of 30 ps, all passed.

Not checked
-----------

Power, the drop and every SRAM path rest on the typical-only fakeram views. No metal-only change of release 3.1 was built or timed.
