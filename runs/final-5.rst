final-5: both layouts, recorded
===============================

``make signoff RUN_NAME=final-5 SIGNOFF_FLAGS=--record`` at commit 5c6b2b8, from an empty build folder on a new machine: synthesis and the whole flow of release 1.1, the ECO on its routed database, the hand-off views and SDF of both layouts, then the sign-off command on ``patna_sfe`` and ``patna_sfe-eco1`` and the project's own checks on both layouts, the four parts side by side. It took 20 minutes, the flow and the ECO under three of them. The recorded figures of both configurations are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe.toml, release 1.1 layout: SIGNOFF PASS patna_sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  sign-off of signoff/patna_sfe-eco1.toml, ECO layout: SIGNOFF PASS patna_sfe-eco1: 30 passed; not applicable: antenna, levels, faults, record
   PASS  own checks, release 1.1 layout: PASS 18 of 18
   PASS  own checks, ECO layout: PASS 18 of 18

Release 1.1 was rebuilt bit for bit: the GDS and both SPEF files have the SHA-256 of release-3 in ``release/1.1/MANIFEST.rst``, and the text views equal those in ``release/1.1``. The views of the ECO layout were copied to ``release/1.2`` before the run, and the rebuilt check of ``patna_sfe-eco1`` found them equal. Release 1.2's LEF and both SDC files are byte for byte those of release 1.1.

ECO footprint
-------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed    ports, pins, pin_order, outline, placement: 0 changes
   goals  cells_added 164 (at most 217), cells_moved 0, cells_removed 0, cells_resized 0 (at most 0)
   goals  nets_rerouted 279 (at most 434)
   clock: gate on clock_hang4930, the clock pin net of u_regs.u_threshold_gate.u_icg (6.5 um away)
   clock: free flops on clknet_leaf_23__08007_, the clock pin net of u_decision.count_none$_DFF_P_
   scan: 17 flops ahead of u_regs.forwarded_iq\[7\]$_DFF_P_ in its chain, scan enable net106

The 164 cells are the 145 of the synthesized patch (17 SDFHx1 scan flops, one ICGx4 and 127 logic cells), 18 tap buffers on release 1.1 nets (17 BUFx2 and one BUFx3, SLVT) and one hold buffer. The repair resized 4 of the new cells. 721 filler cells (636 RVT, 40 LVT and 18 SLVT cells of one site and 27 of half a site) were taken out under the new cells, and 74 new fillers fill the gaps. The patch stage rerouted 87 nets of release 1.1 and the repair 7. The placer moved 19 new cells up to 12.7 um (``u_regs.downgraded_count[15]``), since the free sites near the register file are few.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 layout
     - ECO layout
   * - setup, func SS
     - +114.8 ps
     - +53.7 ps, ``u_decision.difference[1]`` to ``u_decision.count_downgraded``
   * - setup, func FF
     - +308.3 ps
     - +308.8 ps
   * - hold, func SS and FF
     - +39.3 and +9.8 ps
     - +39.3 and +9.8 ps
   * - hold, shift SS and FF
     - +1.2 and +2.6 ps
     - +1.2 and +3.1 ps
   * - clk_core registers, insertion at SS, most
     - 6,576, 308.7 ps
     - 6,593, 308.7 ps
   * - skew within clk_core, SS and FF
     - 53.3 and 49.1 ps
     - 53.3 and 49.1 ps
   * - registers behind ``u_regs.u_downgraded_gate``, SS
     - 
     - 16 at 289.1 to 290.1 ps, 0.7 ps ahead of the clk_core mean
   * - worst crossing skew, SS and FF
     - 10.7 and 27.4 ps
     - 10.6 and 27.4 ps
   * - SLVT share, fillers of every flavor left out
     - 4.7% (1,370 of 29,016)
     - 4.8% (1,389 of 29,180)
   * - drop VDD and VSS
     - 1.49% and 1.40%
     - 1.49% and 1.40%
   * - power in the window, kit cells and total
     - 13.83 and 52.60 mW
     - 13.83 and 52.61 mW
   * - hold buffers
     - 1,339
     - 1,340
   * - synthesized cells
     - 23,751
     - 23,932 (patched RTL)

The only path that the ECO brought near the limit is the strobe's, from the difference register through the mode compare to ``count_downgraded``. Power is sign-off's figure of the workload window at TT, split by ``make power-breakdown``; the SRAM share rests on the typical-only fakeram views and is an estimate.

The SLVT check of this run counted the SLVT and LVT filler cells as standard cells, since it left out only the RVT flavor of tap, filler and decap cells, and read 12.3% and 12.2%. That is the figure that release-3 and final-4 give for release 1.1. The check now leaves out the physical cells of every flavor, and its failing case holds fillers of the SLVT and LVT flavors, which the old count fails on. The shares above are from the corrected check on the layouts of this run. Release 1.0's 8.6% came from the same count and was not measured again.
