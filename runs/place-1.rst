place-1: first placement with stitched scan chains
==================================================

The first run of the whole flow on the complete RTL, from synthesis through global placement, scan stitching, port buffers and repair, with the checks of ``make ci-flow``. It fixed the floorplan size, showed that clk_core closes at placement with margin, and settled how the equivalence check treats the unknown values of the RTL.

Floorplan
---------

The core is sized so that the synthesized cells and the SRAMs fill 53% of it. The cell area is taken from the cells' LEF outlines, which are a little larger than their Liberty area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, LEF area
     - 4,021.7 um2
   * - SRAMs (4 x 16.72 x 84.00, 4 x 16.72 x 42.00, 1 x 14.63 x 6.00)
     - 8,514.7 um2
   * - core area for 53%
     - 23,653 um2
   * - margin round the core
     - 2.16 um (8 rows)
   * - core, whole rows of 0.27 um and sites of 0.054 um
     - 219.78 x 107.73 um
   * - die, 2:1
     - 224.10 x 112.05 um
   * - starting utilization
     - 52.95%

With the die height h and a margin m, a 2:1 die gives the core (2h - 2m)(h - 2m), which is set equal to the core area and solved for h. The core height is then rounded to whole rows and the width to whole sites.

The SRAMs were placed as follows (lower left corner in um; every fakeram has its pins on its west edge, so MY turns them east).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - u_buffer.u_iq_bank0
     - MY
     - 88.560
     - 15.120
   * - u_buffer.u_iq_bank1
     - R0
     - 115.776
     - 15.120
   * - u_buffer.u_iq_bank2
     - MY
     - 139.104
     - 15.120
   * - u_buffer.u_iq_bank3
     - R0
     - 166.320
     - 15.120
   * - u_buffer.u_sym_bank0
     - MY
     - 43.632
     - 58.320
   * - u_buffer.u_sym_bank1
     - R0
     - 68.688
     - 58.320
   * - u_buffer.u_llr_bank0
     - R0
     - 23.760
     - 58.320
   * - u_buffer.u_llr_bank1
     - R0
     - 23.760
     - 10.800
   * - u_decision.u_user_state
     - R0
     - 57.024
     - 47.520

Each IQ pair faces a channel of 10.50 um and the symbol pair one of 8.34 um. Rows stop 2.16 um short of every macro. Tap cells: 523, end caps: 798.

Scan
----

All 7,194 flip-flops were swapped for their SDFH twins after the floorplan, and stitched by place after the first global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 12
     - clk_core
     - 504 or 505
   * - 13
     - clk_div2
     - 260
   * - 14
     - clk_div4
     - 289
   * - 15
     - pclk
     - 84

No chain ends on the first stage of a synchronizer. The floorplan check traces every chain from ``scan_in`` through SI and QN to ``scan_out`` and finds each within its planned clock domain.

Timing at placement
-------------------

Functional mode, from ``reports/place_timing_func.txt``:

.. code-block:: text

     group              WNS         TNS  failing      hold
     clk_core          29.1         0.0        0      32.1
     clk_div2         265.1         0.0        0      38.9
     path delay       593.8         0.0        0         -
     clk_div4         615.2         0.0        0      35.4
     mac_clk          725.6         0.0        0     104.7
     llr_clk         1782.5         0.0        0     227.8
     pclk            5082.2         0.0        0      31.8

Shift mode: scan_clk WNS +4,949.8 ps, hold +8.2 ps. clk_core meets its placement target of -50 ps with 79 ps to spare, so no path was handed back to the RTL owners. The closest paths are these:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - from
     - to
   * - 29.1
     - 16
     - u_llr.free_slot[1]
     - u_llr.stored[5]
   * - 44.4
     - 17
     - u_ingress.re_index[1]
     - u_sinr.noise_sum[27]
   * - 58.8
     - 14
     - u_compressor.data_phase[1]
     - u_compressor.g_lane[1].u_lane.shifted_i[0]
   * - 66.0
     - 12
     - u_llr.llr_capture_tag[24]
     - u_llr.stale_pending[2]

Of 31,305 standard cells (taps aside) 92.6% are RVT, 1.8% LVT and 5.6% SLVT. Placed utilization with taps, scan flops and repair is 56.9%. The final overflow of global placement was 0.098.

Equivalence check
-----------------

The reference of the RTL names three kinds of unknown value, from reads that can pass the end of the 42-entry LLR lists in ``sfe_llr_ingress`` (synthesis warns of the same place). With those unknowns taken as fixed but free values, which the netlist must match whatever they are, the check ended without an answer, since it found no relation between the registers of the two designs. With the unknowns of the RTL allowed to take any value that serves, the placed netlist, scan chains included and ``scan_en`` held at 0, was proved equal to the RTL in 13 s. The job file in ``tools/`` keeps the second setting, and ``tools/logs/place-1.txt`` holds the two verdicts. Clock gates and SRAMs are compared at their pins, and glitches on clocks and resets are not looked for.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - constraint gaps and unmatched constraints, both modes
     - none
   * - floorplan and scan check
     - CHECK FLOORPLAN PASS
   * - floorplan check on ``tests/cases/floorplan_bad.def``
     - fails, with every expected fault
   * - early sign-off (lock, placement taps, sdc, constrained, exceptions)
     - all passed, SIGNOFF PARTIAL

Not yet checked: anything after placement (clock tree, routing, hold with real clocks, IR drop), and the LANES = 3 build.
