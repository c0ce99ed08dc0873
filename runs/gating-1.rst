gating-1: gating the groups that keep their clocks
==================================================

Release 3.0 keeps the feedback mux of 2,982 flops in groups with an enable (specification, Clock gating), and in release-7's 1.0 GHz window its registers draw about 6.6 mW. This run measured how often each of those groups loads, what its flops and their leaf buffers draw and what its muxes cost in area, chose groups by the power saved for each um2 removed within the starting utilization that the floorplan check allows, and took four sets of gates through the flow to the routed layout with 4 threads. The first two sets failed the clock report, the third failed the lockstep, and the fourth is the change. The checks are those of ``checks/gating.mk``.

Loads and power of the kept groups
----------------------------------

``make kept-groups KEPT_GROUPS_RUN=<release-7's build folder>`` builds the locked testbench on release 3.0's RTL (94d3cba) under a probe top (``checks/tb/kept_loads.sv``) that counts, for each group, the edges of its own clock in the power window at which its load condition is high. It runs the workload as sign-off does, once at 1.0 ns in the window of ``signoff/patna_sfe.toml`` (1,569.5 to 4,197.5 ns, 2,629 clk_core edges) and once at 0.8 ns in that of ``signoff/patna_sfe-1250.toml`` (1,546.0 to 3,648.4 ns). Both runs ended in BENCH PASS. The table then takes, from release-7, each flop's power in the 1.0 GHz window, its leaf buffer's power shared over that buffer's sinks in the routed layout, and the cell on its D pin that reads its own output in the synthesized netlist.

The saving of a group is its flops' internal power and leaf share times the share of edges at which the gate stays closed, less 8.82 uW for each new gate: a closed clk_core gate of release-7 draws 0.34 uW and the BUFx4 that hangs a gate on the tree 8.48 uW on average. The area is that of the muxes less 0.277 um2 for each ICGx2. For the LLR slot entries the share is that of one slot's gate, since each of the 42 gates opens only for its own slot. ``make kept-groups-bad`` drops the count of ``u_packer.out_data`` from the probe's log, and the check failed with ``kept-groups: FAIL no count of u_packer.out_data in the loads log``.

.. include:: gating-1.tables.rst

The ingress skid registers, the SINR sums and the exponent accumulators load at nearly every edge, so their gates would cost more than they save. ``u_regs.response_rdata`` and the APB request registers load at no edge of the window, because the workload makes no APB access there.

Choice
------

The floorplan check holds the starting utilization within half a point of 53%, and release 3.0 starts at 53.10%, so at most 137.9 um2 of the core's 22,977 um2 can go. The mux area of the table underestimates what synthesis removes, because it also drops the buffers that fan an enable out to its muxes. Trial syntheses at 0.8 ns (the Makefile's synthesis with ``FLOW_SDC``, by hand into folders of their own, each with the files of the groups left out taken back to release 3.0) gave the areas below. The floorplan counts the macros at their LEF size, 183.75 um2 above the synthesized area in every floorplan made, and the starting utilization follows from that where no floorplan was made.

.. list-table::
   :header-rows: 1

   * - groups gated
     - synthesized area (um2)
     - removed (um2)
     - starting utilization
     - saving (mW)
   * - none (release 3.0, release-7)
     - 12,016.1
     - 
     - 53.10%
     - 
   * - slot entries, ``prb_tag``, ``out_data``, ``llr_queue_data``, ``response_rdata``
     - 11,846.7
     - 169.4
     - 52.36% (floorplan)
     - 1.45
   * - the same without ``out_data``
     - 11,864.8
     - 151.3
     - 52.44%
     - 1.20
   * - the same without ``response_rdata``
     - 11,854.0
     - 162.1
     - 52.39%
     - 1.40
   * - the same without ``llr_queue_data``
     - 11,883.3
     - 132.8
     - 52.52%
     - 1.11
   * - the same without the slot entries and ``prb_tag``
     - 11,935.0
     - 81.1
     - 52.74%
     - 0.64
   * - set 1: slot entries, ``prb_tag``, ``out_data``
     - 11,885.3
     - 130.8
     - 52.53% (floorplan)
     - 1.06
   * - set 2: slot entries, ``prb_tag``, list head, ``response_rdata``
     - 11,908.4
     - 107.7
     - 52.63% (floorplan)
     - 0.87
   * - set 3: ``llr_queue_data``, ``prb_tag``, list head, ``response_rdata``
     - 11,963.5
     - 52.6
     - 52.87% (floorplan)
     - 0.44
   * - set 4: ``llr_queue_data``, ``prb_tag`` (the change)
     - 11,974.0
     - 42.1
     - 52.91% (floorplan)
     - 0.38

Taken from the first row, the areas put ``out_data`` at 18.1 um2 (13.9 uW per um2), ``llr_queue_data`` at 36.6 um2 (9.4), the slot entries with ``prb_tag`` at 88.3 um2 (9.2) and ``response_rdata`` at 7.3 um2 (6.4), and all of them together remove 31.5 um2 too much. Set 1 was the largest saving that fits. The same set synthesized with 2 threads gave the same area.

Trial layouts
-------------

Each set was taken through the whole flow to GDS with 4 threads (``make gds FLOW_THREADS=4``), and then through the clock and crossing reports on the extracted routes (``make check-clock-report check-crossing-report``). Release 3.0, extracted from 94d3cba into a folder of its own and built the same way, gave a routed DEF equal by SHA-256 to release-7's, so its figures below are release-7's. Clock figures are at SS in ps, and setup and hold are the flow's own after the round on the routes at 0.8 ns (setup at SS in functional mode, hold at FF over both modes).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 3.0
     - set 1
     - set 2
     - set 3
     - set 4
   * - clk_core insertion, most
     - 350
     - 344.0
     - 379.7 (fail)
     - 346.2
     - 328.8
     - 346.1
   * - skew within clk_core
     - 80
     - 73.1
     - 100.2 (fail)
     - 72.8
     - 71.2
     - 91.6 (fail)
   * - clk_div2 mean arrival
     - 
     - 335.2
     - 379.9
     - 383.0
     - 335.8
     - 310.3
   * - output word crossing, clk_core to clk_div2
     - 80
     - 47.4
     - 74.9
     - 82.0 (fail)
     - 55.4
     - 19.2
   * - mac_tready capture, clk_div2 to clk_core
     - 80
     - 39.0
     - 76.2
     - 76.4
     - 51.5
     - 16.6
   * - LLR word crossing, clk_div4 to clk_core
     - 80
     - 5.4
     - 29.6
     - 32.7
     - 29.9
     - 21.5
   * - delay buffers ahead of the register gates, first hang
     - 
     - 12
     - 93
     - 106
     - 21
     - 16
   * - setup WNS, flow
     - 
     - +21.9
     - +15.9
     - +17.1
     - +28.8
     - +15.4
   * - hold WNS, flow
     - 
     - +1.2
     - +1.2
     - +1.2
     - +1.1
     - +1.1

Set 1. The clock tree script hung ``u_packer.u_out_gate`` on the east spur, where no tap comes early enough for a gate with 256 registers behind it::

    u_packer.u_out_gate.u_icg: 256 registers on clock_spur_wire and 0 delay buffers, 326.5 ps
      u_packer.u_out_gate.u_icg    256    350.0    366.8    379.7    +58.6
    FAIL insertion: clk_core at most 379.7 against 350
    FAIL skew: clk_core registers within 100.2 of each other, limit 80

Set 2. The 42 slot gates hang well (their registers lie 17.5 ps before to 9.8 ps after the clk_core mean), but the tree script put 106 delay buffers ahead of the register gates, which run at every clk_core edge, and hung the clk_div2 gate on another trunk net, 54 ps later at the tree stage (388.5 against 334.4 ps)::

    FAIL crossing: output word, valid, last worst 82.0, limit 80

Set 3 passed both reports at SS and FF, but failed the lockstep (below).

Set 4 failed the skew within clk_core at SS. Its two new gates hang within 1.3 ps of the clk_core mean, and the latest registers are those of release 3.0's own ``u_packer.g_buffer[0].u_buffer_gate``, 46.9 ps after the mean (release 3.0: ``g_buffer[2]``, 36.7 ps), against the earliest free registers at 254.4 ps::

      u_buffer.u_llr_queue_gate.u_icg                256    288.8    294.4    300.3     +1.3
      u_llr.u_tag_gate.u_icg                          30    293.5    293.9    294.1     +0.8
      u_packer.g_buffer[0].u_buffer_gate.u_icg       257    332.8    340.0    346.1    +46.9
    FAIL skew: clk_core registers within 91.6 of each other, limit 80

Across the four sets the skew within clk_core ran from 71.2 to 100.2 ps and the clk_div2 mean from 310.3 to 383.0 ps, with gates that hang level in every set but the first. Release 3.0 holds 73.1 ps against the 80 ps limit, and a change of a few gates moves the tree by more than that margin. Set 4 therefore needs the clock tree step of release 3.1 to close its skew, and its crossings come out nearer the 40 ps aimed at than release 3.0's.

Change
------

Set 4 is the change: ``u_buffer.u_llr_queue_gate`` in front of ``llr_queue_data`` (256 flops, enable ``llr_write``) and ``u_llr.u_tag_gate`` in front of ``prb_tag`` (30 flops, enable ``beat & first``). Each is an ``sfe_clock_gate`` with its test enable on ``scan_en`` and its group behind it without a mux, as release 1.1 wrote its gates, and neither group has a synchronous reset. ``llr_queue_address`` keeps its mux, since it loads in 68% of the window. Both groups take the clk_div4 capture registers, which change only at a clk_div4 edge, one core edge before either gate can open. The ports of every module are unchanged.

Timing of the enables at 0.8 ns. A gate's clock pin comes earlier than its registers by the gate and its local buffers, so its enable has a period less that lead. In release-7 at SS, the D pins of these groups kept +247.2 ps (``llr_queue_data``, from ``llr_capture_tag`` through the compare) and +326.2 ps (``prb_tag``). The packer's header gate shows the cost of the lead: its enable kept +70.6 ps where ``header_kind``, which loads on the same dispatch through a mux, kept +108.1 ps. Set 4's layout met setup at SS with +15.4 ps and hold at FF with +1.1 ps by the flow's own timing. Sign-off's timing was not run on it.

Proof
-----

``make check-gating-lockstep`` builds the working tree and release 3.0 (``git archive 94d3cba``) side by side under the locked testbench, at LANES 4 and 3, and runs every run of ``design.json`` and the wrap run at clk_core 1.0 and 0.8 ns, every output port compared at both clk_core edges and at the edges of each forwarded clock and pclk. On set 4 all 52 runs passed (the wrap run took 131 to 161 s, the others under 8 s).

On set 3 the clear run failed in all four cells, and the other 48 runs passed::

    LOCKSTEP MISMATCH apb_prdata at the clk_core rising edge at 19315000 ps, clk_core cycle 19315: 2 in this design, 1 in the release

The clear run places counter events at the edge at which the register file takes a read. With ``response_rdata`` behind a gate, the read returned the count of the event at its own edge, where release 3.0, whose register loads the same value in the RTL, returns the count before it. The simulator's ordering of the gated clock was not traced further. Set 4 leaves out ``response_rdata`` and the list head, whose registers take ``match_next`` and ``window_closed_seq``, which other gates change at edges where the head loads.

``make check-gating-lockstep-bad`` applies ``tests/cases/gating_enable_bad.patch``, in which the queue's gate opens on ``llr_write & ~llr_read`` and misses the beats that arrive in a cycle of an LLR bank read, and the lockstep failed at both periods, in the workload, modes, mac_stall and llr runs among others::

    1.0 ns: LOCKSTEP MISMATCH mac_tdata at the clk_core falling edge at 1031000 ps, clk_core cycle 1031: 87888777887...
    0.8 ns: LOCKSTEP MISMATCH mac_tdata at the clk_core falling edge at 1434000 ps, clk_core cycle 1793: 3111bfb58d7...

The first lockstep of this run passed every cell with each run at 1.0 ns: ``lockstep-cell`` in ``checks/decision.mk`` set a variable that the runs did not read, so they took ``+period_ns=1.0`` whatever the cell's period. That is fixed in commit c13779d, and every lockstep above ran after it. The 0.8 ns cells of release 3.0's own lockstep matrix, and its merge bad case at 0.8 ns, had therefore run at 1.0 ns too.

``make eq-gating`` proves every unit but ``sfe_llr_ingress`` and ``sfe_prb_buffer`` equivalent to release 3.0, with those two units boxes on both sides compared at their pins, ``scan_en`` held at 0 and ``control_rule: off``::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 11

``make eq-gating-bad`` gives the LLR ingress box ``llr_tvalid & llr_tlast`` (``tests/cases/gating_wiring_bad.patch``) and came out ``NOT-EQUIVALENT (exit 1)``, ``Found difference for PO: u_llr.llr_tvalid``.

The largest latency that the testbench reports at LANES = 4 is 18 cycles (run llr at both periods, and runs modes and workload at 0.8 ns), and at LANES = 3 it is 20 cycles (run gaps at 1.0 ns). Every run's figure is release 3.0's, whose outputs the lockstep matched cycle for cycle. Sign-off's source checks (``--only lock,design,bench -j 4``) passed on set 4's RTL under both configurations, with ``bench_latency_cycles`` 17 at 1.0 GHz and 18 at 1.25 GHz.

Trial synthesis and floorplan
-----------------------------

``make synth`` at 0.8 ns gave 23,543 cells, 7,227 registers and 11,974.0 um2 with the macros, against release-7's 24,142 cells and 12,016.1 um2. The floorplan report gives 3,643.2 um2 of standard cells and a starting utilization of 52.91%. ``make check-floorplan``, on the placed and on the routed database, passed every item on sets 1, 2 and 4 and was not run on set 3:

.. code-block:: text

   PASS utilization: starting 52.91% against 53.00% aimed
   PASS utilization: placed 57.38% with taps, scan flops and repair, against the placement density 70%
   CHECK FLOORPLAN PASS

Power
-----

Sign-off's power check alone (``signoff run signoff/patna_sfe.toml --only power -j 4``) on set 4's routed layout, in the 1.0 GHz window, against release-7:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 3.0 (release-7)
     - set 4
   * - all
     - 54.004
     - 53.539
   * - kit cells
     - 15.175
     - 14.715
   * - registers
     - 6.602
     - 6.370
   * - clock buffers of the tree
     - 3.815
     - 3.740
   * - ``llr_queue_data`` and ``prb_tag``
     - 0.368
     - 0.155

The kit cells draw 0.46 mW less, against 0.38 mW estimated. The rest of the difference lies in a tree and a repair that differ throughout, so it is not all the gating's. The layout fails the skew within clk_core, so this is the power of a trial and not of a release. The 1.25 GHz window was not measured.

Open
----

- The aim of 12.16 mW stays missed: set 4 measures 14.715 mW in the kit cells.
- Set 4's skew within clk_core (91.6 ps at SS) is for the clock tree step of release 3.1 to close.
- ``u_llr.entry_seq``, ``entry_closed_seq`` and ``entry_closed_valid`` (0.77 mW) and ``u_packer.out_data`` (0.25 mW) need ``flow/cts.tcl`` to change, which this run did not touch: a gate a slot costs a hang buffer and, in set 2, brought about 90 more delay buffers, which run at every edge, and moved the clk_div2 gate's tap, and ``out_data``'s gate needs a tap ahead of the east spur, or a hang on the trunk before the spur. With both, the area allows set 1.
- ``u_packer.mac_tdata`` and the LLR capture registers are on the divided clocks: a gate there needs ``flow/cts.tcl`` to build a gated branch under the clk_div2 or clk_div4 gate and to hang it at the depth that levels it with that domain's other registers. ``mac_tdata`` would save about 0.10 mW and the capture registers about 0.01 mW. Their enables come from ports: ``mac_tready`` reached the ``mac_tdata`` D pins with +79.5 ps in release-7 at 0.8 ns, so a gate's lead of about 37 ps would leave little, while ``llr_tvalid`` reached the capture registers with +707.0 ps.
- ``u_regs.response_rdata`` waits for the cause of the simulator's ordering above.
- Sign-off was not run on the trial layouts beyond the power check above.
