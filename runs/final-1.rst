final-1: closure at the fixed outline
=====================================

The whole flow ran from an empty build folder at commit 10cafef, whose flow inputs carry the outline fixed at 224.10 by 112.05 um, the grid fed from the bump plan (power-2), the clock tree and hold repair fixes (hold-1) and the bounded LLR list reads. ``make signoff RUN_NAME=final-1 SIGNOFF_FLAGS=--record`` then ran the whole sign-off under the updated locked limits and the project's own checks on the same layout. The bounded reads are the one RTL change since the freeze at 4a91f85, made for the closure review; they went through the whole flow with the grid and the clock tree changes rather than as an ECO. The release views in ``release/`` were generated from this layout before the sign-off run, which proved them equal to the rebuilt ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS patna_sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - final-1
   * - setup, worst (func, SS)
     - +122.2 ps
     - +93.9 ps, u_user_state read data to ``u_decision.ram_wdata[21]``
   * - hold, worst (func, FF)
     - +6.6 ps
     - +4.4 ps, llr_tdata[48] to ``u_llr.llr_capture_data[24]``
   * - static drop, VDD
     - 2.36% (feed at every strap crossing)
     - 1.43% (10.0 mV at u_sym_bank0), bump plan
   * - static drop, VSS
     - 2.29% (feed at every strap crossing)
     - 1.33% (9.28 mV at clock_hang5488), bump plan
   * - power at TT, sustained workload (estimate)
     - 67.4 mW
     - 67.5 mW
   * - synthesized cells
     - 27,307
     - 27,263
   * - placed cells
     - 33,564
     - 32,884
   * - hold buffers, after the tree and on the routes
     - 1,892 and 578
     - 1,123 and 448
   * - clk_core insertion, SS
     - 266.6 ps
     - 287.3 ps
   * - skew in clk_core, SS
     - 15.2 ps
     - 35.1 ps
   * - worst crossing skew, SS and FF
     - 11.3 and 25.4 ps
     - 21.3 and 19.1 ps
   * - SLVT share
     - 7.5%
     - 8.6%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The project's own checks all passed, each failing on its bad input: floorplan (starting utilization 52.98% at the fixed outline), clock and crossing reports at SS and FF, reset state of the RTL and the final netlist, divider without delays (675 edges) and with the delays of the layout (21.1 ps at SS and 29.1 ps at FF, largest difference at a clk_div4 edge), scan shift of all 16 chains (7,209 flops), SLVT share and the hand-off trial.

Hold buffers
------------

``make hold-classes`` on this layout counts 1,571 hold buffers, against 2,470 in route-4 and 880 in hold-1b. The SRAM inputs no longer need any, and the crossings 119. Two classes of port inputs grew against hold-1b, which ran on the earlier grid. The equalizer inputs took 974 buffers (781 in hold-1b). The clk_core registers spread over 35.1 ps at SS in this layout against 15.2 ps in route-4, so the port registers lie further from the mean from which the inputs' minimum delay counts. The LLR inputs took 224: llr_clk reaches its port 15.1 ps ahead of the mean clk_div4 register at FF, because its buffers are balanced at SS, and the inputs have a minimum delay of zero against that port. These buffers serve hold that the port budgets ask for. They take 127.9 um2 and 1.2% of the power that the timer gives for the functional mode at FF with default activity. Balancing llr_clk at FF and tightening the clk_core spread at the port registers were not tried in this run.

Mutants
-------

The bounded reads changed the RTL, so the mutant draw changed too. Mutant 3 (bit 1 of the bank index inverted in ``iq_hold_address[b]``, ``rtl/sfe_prb_buffer.v``) survives and is equivalent. Only an index of bank 2 or 3 can survive: bank 2 then writes with the address held by bank 0, which holds the address of the RE two before it in the same group of four. That address is the same by construction (slot times 3 plus RE index / 4) and bank 0 takes its next address only after bank 2 has written, so no test can tell the two apart. Mutants 14 and 93 survive as in runs/bench-1.rst.

Not covered
-----------

The drc deck ran on 56 of the 276 windows of the die, as sign-off draws them. Markers in rule classes that stock blocks also break rose from about 34,000 to 41,683, mostly V7.M8.AUX.2 at the doubled M8 straps, and are not judged. Current density is not judged, since the technology LEF states no limits. The bumps are ideal sources.
