synth-2: synthesis of the gated RTL, and the outline of release 1.1
===================================================================

The gated RTL of release 1.1 was synthesized with the flow of release 1.0 (``make synth``, same settings and libraries), and ``make outline`` derived the die again from the 53% starting utilization. The RTL is that of commit 4e624ee (52 functional clock gates, the compressor's setup loaded at a start).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (final-1)
     - release 1.1
   * - cells, macros included
     - 27,272
     - 23,649
   * - registers
     - 7,209
     - 7,209
   * - area, Liberty, macros included
     - 12,361.4 um2
     - 11,968.3 um2
   * - standard cell area, LEF outlines
     - 4,030.5 um2
     - 3,637.4 um2
   * - clock gates (ICGx2)
     - 4
     - 56
   * - AO32 feedback muxes
     - 5,702
     - 3,672
   * - clk_core slack by the layout estimate of synthesis
     - +1 ps
     - +3 ps

The gates remove 2,030 AO32 cells. The plan expected the starting area to fall by about 550 um2, and it fell by 393 um2, because 3,886 flops keep their feedback muxes: the crossing registers, the LLR slot lists that capture from the clk_div4 registers, the APB handshake, and the registers that load in most cycles (specification, Clock gating). The flops behind gates keep their data logic, and only the hold mux goes.

``make outline`` on this netlist::

    standard cell area       3637.36 um2
    macro area               8514.66 um2
    exact die                220.670 x 110.335 um
    die                      220.860 x 110.430 um, in steps of 0.270 um
    starting utilization       52.89 %

The die steps in whole rows, and by as many rows as keep the width on the site grid, so 220.86 by 110.43 um (24,389.6 um2, core 216.54 by 106.11 um) is the step nearest the aim. The outline is fixed at that in ``flow/settings.tcl``. At the outline of release 1.0 the same netlist would start at 51.3%.

The synthesis of the equivalent RTL before the compressor's setup change (commit ab4c978) gave 23,822 cells and 3,641.6 um2, and the same outline.
