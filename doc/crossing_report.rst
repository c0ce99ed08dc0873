Crossing report
===============

Paths between clk_core and the divided clocks are timed as synchronous, so each crossing depends on the clock arrivals at its two registers. The divider gates hang on the clk_core tree beside their registers: the clk_div4 gate in the west strip with the LLR capture registers, and the clk_div2 gate in the east strip with the MAC output stage. The figures below are of release 3.2's routed block in run mend-1, whose layout its release run, release-10, rebuilt byte for byte, on the extracted parasitics of its hand-off views, at each corner in a session of its own, and at each speed grade with that grade's functional constraints. Skew does not depend on the grade, while setup does. They are produced by ``make check-crossing-report`` with ``GRADE=1250`` or ``GRADE=1000`` (``checks/crossing_report.tcl``), which fails when a crossing's skew passes the 80 ps limit, and turned into the tables by ``make crossing-doc`` with the same ``GRADE``. Every figure that involves an SRAM rests on the typical-only fakeram views and is an estimate.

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

At 1.25 GHz:

.. include:: crossing_figures_1250.rst

At 1.0 GHz:

.. include:: crossing_figures.rst

Every group is within the 80 ps limit at both corners. At FF every group is also within the 40 ps that the PATNA-SFE specification (Clocks) aims at for the crossings, the worst 23.8 ps (output word). At SS the output word into the MAC stage and the mac_tready capture read 59.8 and 63.1 ps, above that aim, because the clk_div2 registers arrive late: on average 338.6 ps against 281.3 ps for clk_core at SS (sign-off's clock arrivals). The tree stage hung the clk_div2 gate on the trunk with no delay buffer, and its 260 registers still came 62.7 ps after the clk_core mean on the placement estimate. The tree builder gave that subtree 4 levels and 18 buffers below the gate, where the derivative's has 3 levels and 12 buffers over the same 260 registers (run mend-2), and why it took the extra level was not traced. In release 3.1 (release-8) the worst group read 22.6 ps at SS, and in release 3.0 (release-7) 47.4 ps. Setup and hold are met on every crossing path at both grades, the closest +18.5 ps of setup at 1.25 GHz on the mac_tready capture. The LLR write queue's data word sits behind its own clock gate on clk_core, so it loads only at the edges where its gate opens.

Divider simulation with delays
------------------------------

``make check-divider-timed`` runs the routed netlist with the delays of the layout. The timer writes SDF for each corner in a session of its own (``make sdf``), from the hand-off netlist, the corner's libraries and its parasitics, without derates: SS takes the maximum values and FF the minimum. Every cell delay (IOPATH, conditional paths included) and every wire delay (INTERCONNECT, the wires into the output ports included) of the SDF must land on the netlist, or the check fails. Timing checks are annotated but switched off, so that the simulator does not move the clock edges that are measured. Arcs that start at output pins, and the arcs of the root muxes and scan output gates that functional mode holds constant, are not in the SDF.

The simulation runs over more than 1,000 clk_div4 edges after the power-up reset, then applies a core reset of the minimum length, which parks and restarts the divider, and runs more than 1,000 edges again. At every clk_div4 rising edge it measures the clock pin of every register of the four crossing groups and the mac_clk and llr_clk ports, and compares the latest clk_div4 arrival of a group with the earliest clk_div2 and clk_core arrival there, and each forwarded clock with its launching registers. Each figure is therefore an upper bound on the pair skews of the tables above. The check fails above 80 ps, and ``make check-divider-timed-bad`` shows that it does on an SDF with 100 ps added ahead of the clk_div4 gate.

.. list-table:: Largest difference at a clk_div4 edge, mend-1 (ps)
   :header-rows: 1

   * - comparison
     - SS
     - FF
   * - LLR word, valid, last, tuser
     - 36.7
     - 15.2
   * - LLR space to llr_tready
     - 25.4
     - 4.2
   * - output word, valid, last
     - 64.7
     - 24.8
   * - mac_tready capture
     - 60.0
     - 16.9
   * - mac_clk and its data
     - 16.1
     - 17.2
   * - llr_clk and llr_tready
     - 9.7
     - 11.6
   * - clk_div4 and clk_div2
     - 41.0
     - 35.1
   * - clk_div4 and clk_core
     - 36.7
     - 33.6

The largest difference is 64.7 ps at SS, between the clk_core register ``u_packer.out_data[92]`` and the clk_div2 register ``u_packer.mac_tdata[139]``, and 35.1 ps at FF, between a clk_div4 LLR capture register and the clk_div2 register ``u_packer.mac_tdata[6]``, against the limit of 80 ps. A register behind a functional clock gate, such as the LLR write queue's data word, is compared at the edges at which its gate opens (release-7: 45.3 ps at SS and 45.4 ps at FF). The simulation ran at clk_core 0.8 ns and at 1.0 ns with the same delays and gave the same figures. Each phase saw more than 1,000 clk_div4 edges (1,100 after the power-up reset and 1,125 after the core reset), and every delay of the SDF landed (492,012 cell delays and 92,529 wire delays at SS).
