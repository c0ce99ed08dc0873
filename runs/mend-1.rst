mend-1: both layouts with the port mend
=======================================

The packer mend of commit 609155e (admit low in the cycle after a last RE whose raise of the pacing count holds the ingress, and an output stage that keeps every offered word until the MAC takes it in the quiesce phase) changes the netlist of release 3.1 and of the derivative, so both layouts were built again from synthesis. ``make signoff RUN_NAME=mend-1 SIGNOFF_FLAGS=--record`` ran on main after the documents of 7c3c5c1, with the release folders renamed to ``release/3.2`` and ``release/wide-1.1`` and filled by ``make release-views`` and ``make VARIANT=wide release-views`` from the same build, uncommitted. It took 46 minutes.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe-1250.toml, 1.25 GHz: SIGNOFF PASS patna_sfe-1250: 30 passed; not applicable: antenna, levels, faults, record
   PASS  sign-off of signoff/patna_sfe.toml, 1.0 GHz: SIGNOFF PASS patna_sfe: 30 passed; not applicable: antenna, levels, faults, record
   FAIL  own checks of release 3.2: ... at 1.25 GHz 8 of 8, at 1.0 GHz 8 of 8, independent of the period 28 of 29; missed check-clear-bad
   PASS  sign-off of signoff/patna_sfe_wide.toml, 1.0 GHz: SIGNOFF PASS patna_sfe_wide: 30 passed; not applicable: antenna, levels, faults, record
   FAIL  own checks of the derivative: ... at 1.0 GHz 7 of 8, independent of the period 28 of 28; missed check-clock-report@1000

The record check does not apply in a run that writes ``runs/signoff.csv``.

Two misses
----------

``check-clear-bad`` failed because one of its bad copies, ``tests/cases/out_valid_bad.patch`` (the MAC output valid inverted between its loads), was written against the output stage that the mend replaced, and no longer applied. The copy was moved into the mended stage, where it is now caught earlier in the clear run, as an unexpected word at the MAC port, and the check's expected message follows it (commit 2b082d1). ``make check-clear-bad`` then passed with all seven copies.

The derivative's clock report failed at SS:

.. code-block:: text

   FAIL insertion: clk_core at most 357.5 against 350
   FAIL skew: clk_core registers within 82.7 of each other, limit 80
     u_packer.u_low_gate.u_icg                      128    348.8    352.7    357.5    +35.3

Every other gate lay within 17.3 ps of the clk_core mean. The 128 ``llr_low`` registers behind ``u_packer.u_low_gate`` run from the south edge (y 5.4 um, median 10.8 um) to y 92.6 um, and the placer left the gate at (181.2, 74.5) um, near their north end. The tree stage built it a subtree of 6 buffers in 3 levels, and even hung on the trunk with no delay buffer its registers came 68.6 ps after the free registers' mean on the placement estimate, which then set the delay of the free registers' tree and the insertion of the whole domain. This is the subtree that made the 20.750 um trial of run wide-1 miss, now at the set width after the mend moved the packer's cells. In release 3.2's layout the same gate stands at the middle of its registers and hangs at 286.1 ps, 16.5 ps after that mean. The fix is in mend-2.

Release 3.2
-----------

Release 3.2's layout passed everything else, and mend-2 rebuilt it byte for byte. Its figures, sign-off's and the own checks' reports of this run (``make power-split``, ``make hold-buffer-list`` and ``check-slvt`` on this layout), against release 3.1's of release-8:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2 (mend-1)
   * - setup, func SS, 1.25 GHz and 1.0 GHz
     - +5.0 ps, +199.0 ps
     - +4.8 ps, +198.8 ps
   * - hold, FF, both modes
     - +1.6 ps
     - +1.1 ps
   * - clk_core insertion, SS
     - 334.8 ps
     - 332.4 ps
   * - clk_div2 insertion, SS
     - 340.1 ps
     - 369.0 ps
   * - skew within clk_core, SS and FF
     - 67.5 ps, 54.7 ps
     - 60.2 ps, 59.9 ps
   * - crossing skew, SS and FF
     - 22.6 ps, 21.2 ps
     - 63.1 ps, 23.8 ps
   * - SLVT and LVT share
     - 5.9%, 3.7%
     - 5.7%, 4.0%
   * - starting utilization
     - 52.91%
     - 52.92%
   * - static drop, VDD and VSS, 1.0 GHz
     - 1.78%, 1.07%
     - 1.63%, 1.14%
   * - static drop, VDD and VSS, 1.25 GHz
     - 2.22%, 1.33%
     - 2.04%, 1.42%
   * - kit cells in the window, 1.0 GHz and 1.25 GHz
     - 14.56 mW, 18.26 mW
     - 14.37 mW, 18.01 mW
   * - total power, 1.0 GHz and 1.25 GHz
     - 53.38 mW, 66.45 mW
     - 53.19 mW, 66.21 mW
   * - energy per PRB, 1.0 GHz and 1.25 GHz
     - 641 pJ, 638 pJ
     - 638 pJ, 636 pJ
   * - clock tree cells, power at 1.0 GHz
     - 834, 3.66 mW
     - 693, 3.43 mW
   * - hold buffers
     - 912
     - 1,318
   * - cells, synthesized and placed
     - 23,534, 29,998
     - 23,555, 30,172

The crossing skew at SS rose to 63.1 ps, above the flow's aim of 40 ps and within the limit of 80 ps. It sits between ``u_packer.mac_ready_capture`` on clk_div2 and the packer's ``out_data`` on clk_core, and clk_div2 arrives later: its gate hung on the trunk with no delay buffer and its 260 registers still came 62.7 ps after the clk_core mean on the placement estimate. The tree builder gave that subtree 4 levels and 18 buffers below the gate, where mend-2's derivative has 3 levels and 12 buffers over the same 260 registers. Why it took the extra level was not traced. The crossing paths keep +18.5 ps of setup at SS at 1.25 GHz and +48.7 ps of hold. The hold buffers rose by 406, 358 of them on the LLR inputs (487 against 129) and 85 on APB inputs (216 against 131); the cause was not analysed, and they draw 0.15 mW.

The mutant draw of both configurations has one survivor of the locked testbench, mutant 101, ``~seen_valid`` stuck at 0 in ``u_packer.out_taken``: the crossing register is then refilled only when the output stage can load, so a word that arrives during a MAC stall waits in the buffer and leaves one mac_clk period late once the MAC is ready. The bars pass (30 of 30, and 19 of 20 in control logic). The extra bench ``checks/tb/sfe_mac_refill_tb.sv`` was written for it: it runs the locked testbench's mac_stall run and requires the next word of an IQ or symbol packet right behind any word that the MAC held off for 6 mac_clk edges or more. On the mended RTL it saw 3 to 6 such words in each of seeds 3 and 4 at 1.0 and 0.8 ns with none missing, and on the mutant it failed in all four runs (1 or 2 words without a word behind them).
