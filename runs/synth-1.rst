synth-1: first synthesis of the whole RTL
=========================================

The first synthesis of the complete RTL, flat, under ``constraints/func.sdc`` at the slow corner with all three threshold flavors and the three SRAM views. Registers keep their names and polarity, flip-flops without a scan twin are barred, and the clock block's cells are kept as the RTL writes them.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros included
     - 27,857
   * - registers
     - 7,194
   * - area, Liberty, macros included
     - 12,352.5 um2
   * - of which the nine SRAMs
     - 8,514.7 um2
   * - clk_core slack by the layout estimate of synthesis
     - +1 ps
   * - RVT, LVT and SLVT cells
     - 27,057, 495 and 296 (SLVT 1.1%)

Every flip-flop is a DFFHQN (x1 to x3), so every register has an SDFH twin for the scan swap. The four divider and forwarded clock gates stay as instantiated ICGx2 cells.

The plan's first estimate was about 50,000 cells and 6,000 um2 of standard cells. Synthesis gives about half the cells and 3,838 um2 (Liberty area, macros aside), so the floorplan is sized from this run and not from the estimate: the die comes out at 224.10 x 112.05 um instead of the plan's 236 x 118 um (see ``place-1.rst``).

Slack is close to zero by the estimate, which counts wires and a clock tree. The latest path ran from ``u_compressor.data_phase[1]`` to ``u_compressor.g_lane[3].u_lane.shifted_q[1]``. Placement, not synthesis, decides whether it closes.

Unchecked
---------

The RTL was still being edited by its owners. A later synthesis of the same flow, the one that ``place-1`` uses, gave 27,829 cells with the same register count.
