Crossing report
===============

Paths between clk_core and the divided clocks are timed as synchronous, so each crossing depends on the clock arrivals at its two registers. The divider gates hang on the clk_core tree beside their registers: the clk_div4 gate in the west strip with the LLR capture registers, and the clk_div2 gate in the east strip with the MAC output stage. The figures below are of release 1.2's routed block in its release run, on the extracted parasitics of its hand-off views (``build/eco/flow/handoff``), at each corner in a session of its own. They are produced by ``make check-crossing-report`` (``checks/crossing_report.tcl``), which fails when a crossing's skew passes the 80 ps limit, and turned into the tables by ``make crossing-doc``. Every figure that involves an SRAM rests on the typical-only fakeram views and is an estimate.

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

.. include:: crossing_figures.rst

Every group is within the 80 ps limit at both corners, and within the 40 ps that the PATNA-SFE specification (Clocks) aims at for the crossings. The divider gates and the forwarded clock buffers are balanced at the slow corner, against the clk_core mean measured after the SRAM clock pins are hung. At the fast corner the gates speed up more than the wire of the register tree, so clk_div4 arrives about 14 ps and clk_div2 about 7 ps ahead of the clk_core mean, and the worst crossing skew at FF stays below 20 ps. Hold at FF is met on every crossing path.

Divider simulation with delays
------------------------------

``make check-divider-timed`` runs the routed netlist with the delays of the layout. The timer writes SDF for each corner in a session of its own (``make sdf``), from the hand-off netlist, the corner's libraries and its parasitics, without derates: SS takes the maximum values and FF the minimum. Every cell delay (IOPATH, conditional paths included) and every wire delay (INTERCONNECT, the wires into the output ports included) of the SDF must land on the netlist, or the check fails. Timing checks are annotated but switched off, so that the simulator does not move the clock edges that are measured. Arcs that start at output pins, and the arcs of the root muxes and scan output gates that functional mode holds constant, are not in the SDF.

The simulation runs over more than 1,000 clk_div4 edges after the power-up reset, then applies a core reset of the minimum length, which parks and restarts the divider, and runs more than 1,000 edges again. At every clk_div4 rising edge it measures the clock pin of every register of the four crossing groups and the mac_clk and llr_clk ports, and compares the latest clk_div4 arrival of a group with the earliest clk_div2 and clk_core arrival there, and each forwarded clock with its launching registers. Each figure is therefore an upper bound on the pair skews of the tables above. The check fails above 80 ps, and ``make check-divider-timed-bad`` shows that it does on an SDF with 100 ps added ahead of the clk_div4 gate.

.. list-table:: Largest difference at a clk_div4 edge, release run (ps)
   :header-rows: 1

   * - comparison
     - SS
     - FF
   * - LLR word, valid, last, tuser
     - 21.1
     - 22.6
   * - LLR space to llr_tready
     - 7.9
     - 15.0
   * - output word, valid, last
     - 14.0
     - 16.6
   * - mac_tready capture
     - 10.1
     - 17.1
   * - mac_clk and its data
     - 9.6
     - 5.3
   * - llr_clk and llr_tready
     - 1.7
     - 9.1
   * - clk_div4 and clk_div2
     - 12.9
     - 18.6
   * - clk_div4 and clk_core
     - 21.1
     - 29.1

The largest difference is 21.1 ps at SS and 29.1 ps at FF, both between a clk_div4 LLR capture register and a clk_core register, against the limit of 80 ps. Each phase saw more than 1,000 clk_div4 edges (1,100 after the power-up reset and 1,125 after the core reset), and every delay of the SDF landed (556,135 cell delays and 105,795 wire delays at SS).
