final-4: release 1.1 with the port registers hung ahead, whole sign-off
=======================================================================

``make signoff RUN_NAME=final-4 SIGNOFF_FLAGS=--record`` ran the whole flow of the RTL frozen at 57f75a1 with the clock tree of hold-2c (``runs/hold-2.rst``), then the whole sign-off with the locked limits of release 1.1 and the project's own checks on the same layout. The flow inputs are those of commit dc6dff8.

First try
---------

The first run of this name, with the ECO round on the routes repairing only ends that failed in the flow's own timing, ended in ``slack``:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.001093 ns (at least 0), llr_tdata[448] to u_llr.llr_capture_data[224]$_DFFE_PP_/D; 3 of 15339 endpoints miss
         fail hold/shift/TT: -0.000574 ns (at least 0), llr_tuser[24] to u_llr.llr_capture_tag[24]$_DFFE_PP_/D; 1 of 15339 endpoints miss
         fail hold/shift/FF: -0.003292 ns (at least 0), scan_in[5] to u_resets.low_history[9]$_DFF_P_/SI; 5 of 15339 endpoints miss

The flow had these ends at +7.8 ps (shift, SS) and +1.9 ps (shift, FF). A second try repaired every end within 5 ps (96 ends, 45 buffers) and failed on the same ends, since they lay further from the margin in the flow. The cause is the port reference: ``at_mean_arrival`` takes the register nearest the mean arrival at every corner loaded. The flow times both corners in one session and sign-off one corner a session, so the two choose different reference registers, and the LLR and scan inputs, timed in shift against the scan_clk mean, read up to 9 ps worse at sign-off. In the failing path the reference is a packer register at 274.9 ps and the LLR port register captures at 345.2 ps (late, SS), because the clk_div4 registers come 17 ps after the clk_core mean at SS in this tree.

The ECO round now repairs every end within 12 ps of hold (``eco_hold_margin`` in ``flow/settings.tcl``). It took 920 ends and 434 buffers, so final-4 carries 1,339 hold buffers where hold-2c had 905. A hold ECO timed one corner a session, as sign-off times, would need fewer and was not written.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 299 s
   PASS  clocks       19 of 19 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  rebuilt      0 of 6 items passed
   SIGNOFF OPEN patna_sfe (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` was open because ``release/`` still held release 1.0's views. Every own check passed on the same layout: floorplan, clock and crossing reports at SS and FF, reset state on the RTL and the hand-off netlist, the divider with and without delays, scan shift of all 16 chains, SLVT (12.3%) and the hand-off trial, each with its failing case.

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - final-4
   * - setup, func SS
     - +98.9 ps
     - +114.8 ps
   * - hold, worst (shift SS in final-4)
     - +4.7 ps
     - +1.2 ps
   * - hold buffers
     - 2,880
     - 1,339
   * - placed cells, cell area
     - 30,463, 4,748.2 um2
     - 29,016, 4,620.1 um2
   * - clk_core insertion at SS, least, mean, most
     - 276.3, 286.6, 305.7 ps
     - 255.4, 290.5, 308.7 ps
   * - divided clocks, most at SS
     - 299.6 ps
     - 310.9 ps
   * - skew within clk_core, SS and FF
     - 29.4 ps (SS)
     - 53.3 and 49.1 ps
   * - worst crossing skew, SS and FF
     - 16.3 and 25.2 ps
     - 10.7 and 27.4 ps
   * - SRAM lead at SS, least to most
     - 36.0 to 76.1 ps
     - 45.1 to 77.1 ps
   * - SLVT share
     - 11.1%
     - 12.3%
   * - kit cells in the power window
     - 14.05 mW
     - 13.83 mW
   * - hold buffers in the power window
     - 0.53 mW
     - 0.22 mW
   * - total in the window (requirements' SRAM figures)
     - 52.82 mW
     - 52.60 mW
   * - drop VDD and VSS
     - 1.29% and 1.09%
     - 1.49% and 1.40%

Power is sign-off's figure of the workload window, split by ``make power-breakdown`` (``tclsh checks/power_breakdown.tcl -dir build/signoff``). The kit cells fell by 24.2% against release 1.0's 18.24 mW, short of the aim of a third (12.16 mW). The drop rose although the power fell: the worst point of each rail now lies at a clock delay buffer of the tree near the middle of the block (``clock_pad4948`` at 112.7, 55.4 um on VDD), where the hung branches gather. Both rails stay under half the 3% limit.

The hold slack is thinner than in final-3 (+1.2 ps, shift, SS), since the ECO repairs to 12 ps in the flow's timing and the sign-off references differ by up to that much.
