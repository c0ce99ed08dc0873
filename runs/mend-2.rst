mend-2: the derivative's packer gate at the middle of its registers
===================================================================

mend-1 left the derivative's ``u_packer.u_low_gate`` far north of most of its 128 registers, and its subtree set the clk_core insertion at 357.5 ps and the skew at 82.7 ps. The tree stage now takes a list of register clock gates from the settings, ``gates_at_registers``, and places each at the middle of its registers' bounding box before the gated trees are built, in the same way as it already places the divider gates (``flow/cts.tcl``). Release 3.2's settings leave the list empty, and the derivative's name the one gate (``flow/settings_wide.tcl``). The middle of the bounding box was taken rather than the median, because the median (y 10.8 um) would have left the northernmost registers 82 um away, against 44 um from the middle.

A trial from mend-1's placed derivative, in a folder of its own, moved the gate from (181.2, 73.7) to (168.3, 49.1) um. The gate then hung on the trunk at 271.9 ps against 332.5 ps, the latest gated branch fell from 350.9 to 338.3 ps on the placement estimate, and the routed clock report passed. Both layouts were then built again in main's build with the new settings and tree stage. Release 3.2's layout, whose list is empty, came out byte for byte mend-1's (netlist, routed DEF, GDS and every hand-off view), and the derivative's byte for byte the trial's.

The derivative was then judged by ``signoff run signoff/patna_sfe_wide.toml --record`` and ``make VARIANT=wide own-checks RUN_NAME=mend-2``. The sign-off failed on ``rebuilt`` alone, since ``release/wide-1.1`` still held mend-1's views. ``make VARIANT=wide release-views`` wrote them again from this layout, and ``--only rebuilt`` then passed with 6 of 6 items. Every other check passed: 29 passed; not applicable: antenna, levels, faults, record. The own checks passed 8 of 8 at 1.0 GHz and 28 of 28 that do not depend on the period.

.. code-block:: text

   PASS insertion: clk_core at most 342.3 against 350
   PASS skew: clk_core registers within 66.3 of each other, limit 80
     u_packer.u_low_gate.u_icg                      128    305.0    308.0    311.6     -8.8

The mutant draw has two survivors of the locked testbench: the root mux stuck on the functional clock (mutant 13, as in wide-2), which ``checks/tb/sfe_scan_root_tb.sv`` catches, and release 3.2's mutant 101 in the packer (mend-1), which ``checks/tb/sfe_mac_refill_tb.sv`` catches once it is named in this configuration too.

.. list-table:: The derivative against wide-2 (release 1.0), at 1.0 GHz
   :header-rows: 1

   * - figure
     - wide-2
     - mend-2
   * - setup, func SS
     - +199.1 ps
     - +198.4 ps
   * - hold, FF, both modes
     - +2.1 ps
     - +1.8 ps
   * - insertion, clk_core and clk_div2, SS
     - 309.4 ps, 316.5 ps
     - 342.3 ps, 328.2 ps
   * - skew within clk_core, SS and FF
     - 55.3 ps, 51.7 ps
     - 66.3 ps, 61.0 ps
   * - crossing skew, SS and FF
     - 32.4 ps, 30.3 ps
     - 23.7 ps, 33.7 ps
   * - SLVT and LVT share
     - 5.0%, 2.1%
     - 6.4%, 3.6%
   * - starting utilization
     - 52.80%
     - 52.72%
   * - static drop, VDD and VSS
     - 1.55%, 1.20%
     - 1.61%, 1.48%
   * - kit cells and total power in the window
     - 13.38 mW, 50.11 mW
     - 13.71 mW, 50.44 mW
   * - energy per PRB
     - 601 pJ
     - 605 pJ
   * - clock tree cells
     - 620
     - 744
   * - hold buffers
     - 687
     - 1,387
   * - cells, synthesized and placed
     - 23,610, 29,030
     - 23,269, 29,372

Synthesis gave 341 fewer cells than for wide-2 from the same units but the packer, whose change adds a few. The clock tree, the hold buffers and the power rose. The hold buffers come 513 on LLR inputs (213 in wide-2), 290 into the SRAMs and 151 between registers, and the cause was not analysed.
