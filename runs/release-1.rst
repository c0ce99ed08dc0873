release-1: clean rebuild with make signoff, and RTL freeze
=========================================================

``make signoff`` ran from a fresh clone of commit 4a91f85 (with the own checks of the final netlist added to the target afterwards) into an empty build folder. It rebuilt synthesis, the floorplan, placement, the clock tree, routing, the ECO stages, the GDS and the hand-off views, then ran the sign-off command and the floorplan, clock and crossing reports with their failing cases. It took 41 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS patna_sfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CHECK FLOORPLAN PASS
   CLOCK REPORT PASS
   CROSSING REPORT PASS

The lock check read N/A there only because that clone had no locked limits beside it. In the working tree the same layout (route-4) passed lock as well. The record check passed 19 of 19 items, and every figure (setup +122.2 ps, hold +6.6 ps, 5,094.8 um2 of cells, 67.41 mW) came out the same as in route-4, so the layout rebuilds from the committed files.

The reset, divider, scan and SLVT checks were run on the final netlist of route-4 by hand before they joined the target:

.. code-block:: text

   reset-x: PASS 0 unknown in 9508 samples of 27 control outputs, 10 mac words, 5 apb reads, start unknown, build/flow/handoff/patna_sfe.v
   divider: PASS 675 clk_div4 edges checked, 0 misaligned (rtl, build/flow/synth/patna_sfe.v, build/flow/handoff/patna_sfe.v)
   scan: PASS 16 of 16 chains shifted with their length and inversion (3 inverting), 7209 of 7209 scan flops, 1076 cycles
   slvt: PASS 2808 of 37397 standard cells SLVT (7.5%, limit 28%), 3062 LVT, 31527 RVT; 9 macros and 244432 tap and filler cells left out

RTL freeze
----------

The RTL is frozen at commit 4a91f85. The last changes before the freeze came from reports: the reset sequencer's forced reset phase from the four-state reset check (the sequencer stayed unknown in gate netlists), the handshake flops in front of the APB synchronizers and the removal of the raw reset from the ready logic from the crossings check of the first whole sign-off run, and the scan_mode gate on the scan outputs from the four-state check of the placed netlist. From here on an RTL change needs a reason from a report, a review or a failing test, and goes in as an ECO with its own sign-off configuration.
