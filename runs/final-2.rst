final-2: release 1.1, whole flow and whole sign-off
===================================================

``make signoff RUN_NAME=final-2 SIGNOFF_FLAGS=--record`` ran the whole flow of the gated RTL at the outline of 220.86 by 110.43 um (flow inputs of commit 24a5446, tree of gated-1b, the user-state SRAM across a VDD and a VSS strap of M8), then the whole sign-off and the project's own checks on the same layout.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/rst_core_n: rst_core_n reaches u_llr.u_match_gate.u_icg.ENA, which is no flip-flop, ...
   SIGNOFF FAIL patna_sfe (not signed off): 25 passed; failed: crossings; open: rebuilt, goals

Every other check passed, and so did every own check (floorplan, clock and crossing reports at SS and FF, reset state on the RTL and the hand-off netlist, divider with and without delays, scan shift of all 16 chains through the gates, SLVT, hand-off trial, each with its failing case).

Cause of the crossing fault. Synthesis had folded the reset bypass (``core_reset = scan_mode ? ~rst_core_n : reset_active``) into an OA222 together with the logic that ORs ``core_reset`` into the gate enables, so in that cell scan_mode no longer blocked the raw reset, and the check saw rst_core_n reach 682 ends, the gate enables among them. A kept net on the mux output alone left it in an OA222 and the check still failed. The fix (commit 57f75a1) passes the raw reset through an AND with scan_mode on a kept net, ``reset_bypass``. The same commit loads the packer's gated groups on their release 1.0 conditions, which lets the equivalence proof against release 1.0 close.

final-3
-------

The same command (``RUN_NAME=final-3``) on the flow inputs of commit 57f75a1. Its crossing check passed (6 of 6), and the run ended ``SIGNOFF OPEN patna_sfe (not signed off): 26 passed; open: rebuilt, goals``, both of them listed in ``signoff/pending``. The equivalence proof of its RTL against release 1.0 (``make eq-release``) gave EQUIVALENT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-2, power-3)
     - final-2
     - final-3
   * - setup, func SS
     - +93.9 ps
     - +68.3 ps
     - +98.9 ps
   * - hold, func FF
     - +4.4 ps
     - +7.5 ps
     - +4.7 ps
   * - clk_core insertion, SS (most)
     - 287.3 ps
     - 305.4 ps
     - 305.7 ps
   * - skew, clk_core, SS
     - 35.1 ps
     - 37.5 ps
     - 29.4 ps
   * - placed cells, cell area
     - 32,884, 5,062.1 um2
     - 30,635, 4,786.0 um2
     - 30,463, 4,748.2 um2
   * - hold buffers
     - 1,571
     - 3,063
     - 2,880
   * - SLVT share
     - 8.6%
     - 7.8%
     - 11.1%
   * - kit cells, power window
     - 18.24 mW
     - 14.24 mW
     - 14.05 mW
   * - registers / clock tree / hold buffers / other logic
     - 9.37 / 3.97 / 0.31 / 4.59 mW
     - 6.44 / 3.15 / 0.60 / 3.99 mW
     - 6.39 / 3.21 / 0.53 / 3.87 mW
   * - SRAM Liberty power, window (estimate)
     - 25.67 mW
     - 12.30 mW
     - 12.27 mW
   * - requirements' SRAM figures, added for the drop
     - 26.5 mW
     - 26.5 mW
     - 26.5 mW
   * - total, window
     - 70.41 mW
     - 53.04 mW
     - 52.82 mW
   * - drop VDD / VSS
     - 1.46% / 1.36%
     - 1.34% / 1.09%
     - 1.29% / 1.09%

Power aim. The kit cells fell by 23.0% in the window (final-3), against the aim of a third (12.16 mW). Three layouts of the gated netlist were measured: a first layout with the tree of the first trial, before gated-1 (13.69 mW, with clk_core insertion at 358.5 ps, over its limit), final-2 (14.24 mW) and final-3 (14.05 mW). What limits the saving: 3,886 flops keep their clocks by the plan's rules (the crossing registers, 1,062; the LLR slot lists that capture from clk_div4, 810; the ingress skid and pipeline registers, which load in every cycle of sustained traffic), and they take 5.2 mW of the 9.4 mW of release 1.0's registers in the window; the clock tree above the gates still toggles every cycle; and the tree that hangs the gates apart needs about 1,300 more hold buffers than release 1.0 (0.2 mW more), mostly at the equalizer and LLR inputs, whose minimum delay counts from the clk_core mean.

SRAM lead. In final-3 the SRAM clock pins lead the clk_core register mean by 36.0 ps (u_iq_bank3) to 76.1 ps (u_iq_bank0) at SS; the two far IQ banks stay under the 60 ps of release 1.0. Hold into the SRAMs is met at sign-off, with repair buffers.

RTL freeze. The RTL of release 1.1 is frozen at commit 57f75a1, and the outline at 220.86 by 110.43 um (synth-2).
