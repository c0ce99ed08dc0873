gating-1: gating the groups that keep their clocks
==================================================

Release 3.0 keeps the feedback mux of 2,982 flops in groups with an enable (specification, Clock gating), and in release-7's 1.0 GHz window its registers draw about 6.6 mW. This run measured how often each of those groups loads, what its flops and their leaf buffers draw and what its muxes cost in area, and gated the groups that save the most power within the starting utilization that the floorplan check allows. The RTL change is commit 820354a and the checks are those of ``checks/gating.mk`` at commit 3ffae94. Every tool ran with 4 threads.

Loads and power of the kept groups
----------------------------------

``make kept-groups KEPT_GROUPS_RUN=<release-7's build folder>`` builds the locked testbench on release 3.0's RTL (94d3cba) under a probe top (``checks/tb/kept_loads.sv``) that counts, for each group, the edges of its own clock in the power window at which its load condition is high. It runs the workload as sign-off does, once at 1.0 ns in the window of ``signoff/patna_sfe.toml`` (1,569.5 to 4,197.5 ns, 2,629 clk_core edges) and once at 0.8 ns in that of ``signoff/patna_sfe-1250.toml`` (1,546.0 to 3,648.4 ns). Both runs ended in BENCH PASS. The table then takes, from release-7, each flop's power in the 1.0 GHz window, its leaf buffer's power shared over that buffer's sinks in the routed layout, and the cell on its D pin that reads its own output in the synthesized netlist.

The saving of a group is its flops' internal power and leaf share times the share of edges at which the gate stays closed, less 8.82 uW for each new gate: a closed clk_core gate of release-7 draws 0.34 uW and the BUFx4 that hangs a gate on the tree 8.48 uW on average. The area is that of the muxes less 0.277 um2 for each ICGx2. For the LLR slot entries the share is that of one slot's gate, since each of the 42 gates opens only for its own slot. ``make kept-groups-bad`` drops the count of ``u_packer.out_data`` from the probe's log, and the check failed with ``kept-groups: FAIL no count of u_packer.out_data in the loads log``.

.. include:: gating-1.tables.rst

The ingress skid registers, the SINR sums and the exponent accumulators load at nearly every edge, so their gates would cost more than they save. ``u_regs.response_rdata`` and the APB request registers load at no edge of the window, because the workload makes no APB access there.

Choice
------

The floorplan check holds the starting utilization within half a point of 53%, and release 3.0 starts at 53.10%, so at most 137.9 um2 of the core's 22,977 um2 can go. The mux area of the table underestimates what synthesis removes, because it also drops the buffers that fan an enable out to its muxes. Trial syntheses at 0.8 ns (the Makefile's synthesis with ``FLOW_SDC``, by hand into folders of their own, each with the files of the groups left out taken back to release 3.0) gave these areas. The floorplan counts the macros at their LEF size, 183.75 um2 above the synthesized area in both floorplans made, and the starting utilization below follows from that.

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
   * - slot entries, ``prb_tag``, ``out_data`` (chosen)
     - 11,885.3
     - 130.8
     - 52.53% (floorplan)
     - 1.06

Taken from the first row, the areas put ``out_data`` at 18.1 um2 (13.9 uW per um2), ``llr_queue_data`` at 36.6 um2 (9.4), the slot entries with ``prb_tag`` at 88.3 um2 (9.2) and ``response_rdata`` at 7.3 um2 (6.4). All of them together remove 31.5 um2 too much. Leaving out ``llr_queue_data`` alone fits with 5.1 um2 to spare and saves 1.11 mW. Leaving out ``response_rdata`` as well costs 0.05 mW and keeps 2.0 um2 more, and that set was taken, for the larger distance from the bound: the LLR slot entries (one gate a slot), ``u_llr.prb_tag`` and ``u_packer.out_data``. The same set synthesized with 2 threads gave the same area.

Change
------

Each new gate is an ``sfe_clock_gate`` with its test enable on ``scan_en`` and its group behind it without a mux, as release 1.1 wrote its gates. None of the three groups has a synchronous reset. ``out_data`` takes zero at ``ending`` and the next word at ``out_free``, so its gate opens on ``ending | out_free`` and the data select stays. The slot entries keep their names (``u_llr.entry_seq[t]`` and so on), written from a generate block with one gate a slot, ``g_entry[t].u_entry_gate``, as ``entry_done`` already was. The ports of every module are unchanged.

Timing of the enables at 0.8 ns. A gate's clock pin comes earlier than its registers by the gate and its local buffers, so its enable has a period less that lead. In release-7 at SS, the D pins of these groups kept +71.7 ps (``out_data``, from ``mac_ready_capture``), +110.9 ps (``entry_seq``, from ``llr_capture_tag`` through the compare) and +326.2 ps (``prb_tag``). The header gate of the packer shows the cost of the lead: its enable kept +70.6 ps where ``header_kind``, which loads on the same dispatch through a mux, kept +108.1 ps. Taking 37.5 ps off each leaves about +34 ps for ``out_data`` and +73 ps for the slot gates, which the tree and the repair still have to confirm. Neither gate is on a divided clock, so ``flow/cts.tcl`` hangs each like every clk_core gate.

Proof
-----

``make check-gating-lockstep`` builds the working tree and release 3.0 (``git archive 94d3cba``) side by side under the locked testbench, at LANES 4 and 3, and runs every run of ``design.json`` and the wrap run at clk_core 1.0 and 0.8 ns, every output port compared at both clk_core edges and at the edges of each forwarded clock and pclk. All 52 runs passed (the wrap run took 178 to 222 s, the others under 8 s). ``make check-gating-lockstep-bad`` applies ``tests/cases/gating_enable_bad.patch``, in which the ``out_data`` gate opens on ``out_free`` alone, and the lockstep failed at both periods::

    1.0 ns: LOCKSTEP MISMATCH mac_tdata at the clk_core falling edge at 3169000 ps, clk_core cycle 3169: f620b9c7c2685... in this design, 0 in the release
    0.8 ns: LOCKSTEP MISMATCH mac_tdata at the clk_core falling edge at 4366000 ps, clk_core cycle 5457: 74e0f690072b6c87d60 in this design, 0 in the release

The first lockstep of this run had passed every cell with each run at 1.0 ns: ``lockstep-cell`` in ``checks/decision.mk`` set a variable that the runs did not read, so they took ``+period_ns=1.0`` whatever the cell's period. That is fixed in commit c13779d, and the runs above are from after it. The 0.8 ns cells of release 3.0's own lockstep matrix, and its merge bad case at 0.8 ns, had therefore run at 1.0 ns too.

``make eq-gating`` proves every unit but ``sfe_llr_ingress`` and ``sfe_packer`` equivalent to release 3.0, with those two units boxes on both sides compared at their pins, ``scan_en`` held at 0 and ``control_rule: off``::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 11

``make eq-gating-bad`` gives the packer's box ``mac_tready & mac_tvalid`` (``tests/cases/gating_wiring_bad.patch``) and came out ``NOT-EQUIVALENT (exit 1)``, ``Found difference for PO: u_packer.mac_tready``.

The largest latency that the testbench reports at LANES = 4 is 18 cycles (run llr at both periods, and runs modes and workload at 0.8 ns), and at LANES = 3 it is 20 cycles (run gaps at 1.0 ns). Every run's figure is release 3.0's, whose outputs the lockstep matched cycle for cycle.

Trial synthesis and floorplan
-----------------------------

``make synth`` at 0.8 ns gave 22,475 cells, 7,227 registers and 11,885.3 um2 with the macros, against release-7's 24,142 cells and 12,016.1 um2. The flow then ran to placement with 4 threads, and ``make check-floorplan FLOORPLAN_COUNTED=placed`` passed every item:

.. code-block:: text

   PASS utilization: starting 52.53% against 53.00% aimed
   PASS utilization: placed 57.07% with taps, scan flops and repair, against the placement density 70%
   PASS chain_balance: 13 clk_core chains of 514 to 515 flops
   PASS spares: 613 spare cells of 613 planned in 46 grid and 13 local groups; kinds off: none; not FIXED: none
   CHECK FLOORPLAN PASS

``make timing`` on that placement, with ideal clocks and before any repair after the tree, gave clk_core WNS -26.1 ps with 2 failing ends, both into the compressor's slots, against the placement target of -50 ps, and no new gate's enable among the worst paths.

Open
----

- The power was not measured on a layout. The 1.06 mW is the estimate above, against the 3.02 mW that the kit cells must still lose to reach 12.16 mW, and the flow from the tree on, sign-off and the power at both grades remain to be run.
- The starting utilization keeps 0.03 point above the floorplan check's lower bound, so any later change that removes cells before the floorplan must be checked against it.
- ``u_buffer.llr_queue_data`` (0.34 mW) is left for the area. ``u_packer.mac_tdata`` and the LLR capture registers are on the divided clocks: a gate there needs ``flow/cts.tcl`` to build a gated branch under the clk_div2 or clk_div4 gate and to hang it at the depth that levels it with that domain's other registers, and ``mac_tdata`` would save about 0.10 mW and the capture registers about 0.01 mW.
- The enable slack of the new gates at 0.8 ns is an estimate until the tree is built.
