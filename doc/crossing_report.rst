Crossing report
===============

Paths between clk_core and the divided clocks are timed as synchronous, so each crossing depends on the clock arrivals at its two registers. The divider gates hang on the clk_core tree beside their registers: the clk_div4 gate in the west strip with the LLR capture registers, and the clk_div2 gate in the east strip with the MAC output stage. The figures below are of the routed block of run route-4, on the flow's extracted parasitics (``build/flow/handoff``), at each corner in a session of its own. They are produced by ``make check-crossing-report`` (``checks/crossing_report.tcl``) and ``make check-clock-report`` (``checks/clock_report.tcl``). Every figure that involves an SRAM rests on the typical-only fakeram views and is an estimate.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - launch
     - capture
     - registers
   * - LLR word, valid, last, tuser
     - clk_div4
     - clk_core
     - ``u_llr.llr_capture_*`` into the LLR write queue, the PRB tag and the slot tables
   * - LLR space to llr_tready
     - clk_core
     - clk_div4
     - ``u_llr.llr_space`` and the reset sequencer into ``u_llr.llr_tready`` and ``u_llr.llr_capture_valid``
   * - output word, valid, last
     - clk_core
     - clk_div2
     - ``u_packer.out_*`` and the reset sequencer into ``u_packer.mac_t*``
   * - mac_tready capture
     - clk_div2
     - clk_core
     - ``u_packer.mac_ready_capture`` into the output buffer and its copy of the output stage

The skew of a register pair is the launch register's clock arrival less the capture register's, both on the late rising edge from the clock port. Setup and hold are the worst slacks of each group, with 5% on-chip variation and the uncertainties of the specification.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - pairs (SS)
     - worst skew SS (ps)
     - worst skew FF (ps)
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - LLR word, valid, last, tuser
     - 2,334
     - -9.3
     - -25.4
     - +121.3
     - +128.6
     - +556.4
     - +32.0
   * - LLR space to llr_tready
     - 5
     - +11.3
     - +23.6
     - +586.0
     - +86.3
     - +717.7
     - +46.0
   * - output word, valid, last
     - 288
     - +10.6
     - +16.3
     - +300.9
     - +113.9
     - +582.6
     - +54.5
   * - mac_tready capture
     - 1,301
     - -8.3
     - -15.0
     - +186.3
     - +158.6
     - +561.9
     - +62.6

Every group is within the 80 ps limit at both corners, and within the 40 ps that the PATNA-SFE specification (Clocks) aims at for the crossings. The divided branches were balanced at the slow corner. At the fast corner they arrive up to 21 ps ahead of the clk_core registers, because their gates and delay buffers speed up more than the wire of the register tree, and the skew of each group grows by 6 to 16 ps. Hold is met at FF without buffers on these paths, with 32 ps or more.

Clock arrivals
--------------

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean SS (ps)
     - most SS (ps)
     - spread SS (ps)
     - mean FF (ps)
     - spread FF (ps)
   * - clk_core
     - 6,576
     - 261.0
     - 266.6
     - 15.2
     - 170.5
     - 12.6
   * - clk_div2
     - 260
     - 256.4
     - 258.8
     - 4.8
     - 158.9
     - 5.1
   * - clk_div4
     - 289
     - 254.1
     - 256.8
     - 13.7
     - 150.0
     - 10.1

Insertion delay from the corner port is at most 266.6 ps on clk_core (limit 350) and 258.8 ps on the divided clocks (limit 420). The forwarded clocks reach their port buffers within 14 ps of the mean of the registers that launch their data, at both corners.
