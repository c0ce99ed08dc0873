eco-1: the release 1.2 ECO on release 1.1's routed database
============================================================

``make eco`` on release 1.1's routed database (commit 8aa7fd6 rebuilt bit for bit), then the
sign-off command on ``signoff/patna_sfe-eco1.toml`` with ``--record`` into build/eco/so-rec
(34 minutes) on the ECO with the RTL's ICGx2, and ``--only clocks,slack`` into build/eco/so-clk on
the ECO with the ICGx4 of commit 2b1adc6. No whole sign-off of the ICGx4 layout, no own check on
the ECO layout and no release run were made in this run; the recorded figures are not committed.

Footprint (make eco, ICGx4 layout): 164 cells added (145 of the synthesized patch: 17 SDFHx1
scan flops, one ICGx4 and 127 logic cells; 18 tap buffers; one hold buffer), 4 new cells resized by
the repair, no start cell moved, resized or removed, 719 filler cells taken out under new cells
and 74 new fillers in the gaps, 87 nets of release 1.1 rerouted in the patch stage and 7 in the
repair. The frozen check gave cells_added 164, cells_moved 0, cells_removed 0, cells_resized 0,
nets_rerouted 282 against the goals 217, 0, 0, 0 and 434.

::

   SIGNOFF FAIL patna_sfe-eco1 (not signed off): 28 passed; failed: clocks   (so-rec, ICGx2)
     fail slew/func/TT: 69.992 ps (at most 60), u_regs.downgraded_count[9]$_DFF_P_/CLK
   PASS  clocks  19 of 19   slew/func/TT 39.256 ps at the same pin                   (so-clk, ICGx4)
   PASS  slack   36 of 36   setup/func/SS +52.9 ps at u_decision.count_downgraded, hold/shift/SS +1.3 ps

Found on the way: unescaped brackets in the new register names left 35 nets without parasitics
in the sign-off's extraction; the strobe flop hung on a gate's clock pin net saw its clock 120 ps
early (setup -58 ps); the taps on the average sum cost release 1.1's write data paths 47 ps until
they were buffered; the router's own netlist update with the whole resynthesized netlist changed
13,697 nets and was not used. Equivalence of the ECO netlist with the patched RTL: make eco-eq
EQUIVALENT, make eco-eq-bad fails as it must.
