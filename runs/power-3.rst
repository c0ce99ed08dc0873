power-3: release 1.0 in the power window
========================================

Release 1.0 was signed off on the power of the whole workload run, 7,079.7 ns of reset, APB configuration, 220 PRBs and the drain after the last packet. Clock gating is judged on the sustained part alone, so the window was first found in simulation and release 1.0 was then measured in it as the baseline for release 1.1. All figures are at TT and rest on the typical-only fakeram views, so they are estimates.

Window
------

``make power-window`` builds the locked testbench under a probe top (``checks/tb/power_window_tb.sv``) that prints every clk_core rising edge at which ``dut.u_decision.dec_valid`` is high, and runs the workload as sign-off does (``+test=workload +seed=1 +period_ns=1.0``). On the RTL of release 1.0::

    decision 1 at 1569.500 ns
    decision 220 at 4197.500 ns
    power-window: PASS 220 decisions, first at 1569.500 ns, last at 4197.500 ns, window 2628.000 ns

The window is 219 PRB periods of 12 cycles and holds 2,629 clk_core edges. ``signoff/patna_sfe.toml`` sets ``power.from_ns = 1569.5`` and ``power.to_ns = 4197.5``. ``make power-window-bad`` expects 219 decisions and passed, because the check failed with ``power-window: FAIL 220 decisions in build/checks/power/window/run.log, expected 219``. The same probe on the merged gated RTL (below) gave the same two times.

Baseline
--------

The layout is release 1.0's: ``make power-baseline`` extracts commit 62ec90e into ``build/baseline``, runs its flow to GDS (the DEF and GDS came out equal, by SHA-256, to those of the release run release-2), adds this configuration's window to its sign-off configuration and runs ``signoff run signoff/patna_sfe.toml --only power,ir``. Both checks passed, and the power check noted ``activity is counted from 1569.5 to 4197.5 ns of the run's 7079.7``. The whole-run figures are those of the release sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - window
   * - power_mw
     - 67.50
     - 70.41
   * - clock_power_mw
     - 3.98
     - 3.98
   * - sequential_power_mw
     - 8.76
     - 9.37
   * - combinational_power_mw
     - 2.77
     - 4.89
   * - macro_power_mw
     - 51.98
     - 52.17
   * - switching_power_mw
     - 4.78
     - 6.75
   * - drop VDD
     - 10.0 mV, 1.429%, u_sym_bank0
     - 10.2 mV, 1.459%, u_sym_bank0
   * - drop VSS
     - 9.28 mV, 1.326%, clock_hang5488
     - 9.53 mV, 1.361%, clock_hang5488

The window raises the total by only 2.9 mW. Clock and register power hardly depend on activity, since every register and every SRAM is clocked at every edge in release 1.0, and only the data switching of the logic rises (combinational power from 2.77 to 4.89 mW).

Breakdown
---------

``make power-breakdown POWER_DIR=...`` (``checks/power_breakdown.tcl``) sums ``power/instances.tsv`` by group. Clock tree buffers are the instances that the flow names ``clkbuf_*`` (tree builder), ``clock_hang*``, ``clock_pad*``, ``clock_trunk*`` and ``pclk_delay*`` (``flow/cts.tcl`` and ``flow/clock_eco.tcl``). Hold buffers are the repair's ``hold*``. Registers are the scan flops, by their unit. The root scan muxes and the forwarded clock buffers of ``u_clocks`` stand apart, and the rest is other logic, the feedback muxes and the repair's buffers included.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - whole run (mW)
     - window (mW)
   * - registers u_packer
     - 2,325
     - 2.642
     - 2.775
   * - registers u_buffer
     - 1,288
     - 1.601
     - 1.832
   * - registers u_ingress
     - 1,021
     - 1.767
     - 1.795
   * - registers u_llr
     - 1,152
     - 1.091
     - 1.133
   * - registers u_compressor
     - 600
     - 0.759
     - 0.879
   * - registers u_decision
     - 275
     - 0.321
     - 0.333
   * - registers u_regs
     - 260
     - 0.311
     - 0.313
   * - registers u_sinr, u_exponent, u_resets, u_apb, u_clocks
     - 288
     - 0.271
     - 0.305
   * - registers, all
     - 7,209
     - 8.763
     - 9.365
   * - clock tree buffers
     - 287
     - 3.969
     - 3.969
   * - clock gates (the four divider gates)
     - 4
     - 0.006
     - 0.006
   * - root muxes and forwarded clock buffers
     - 6
     - 0.009
     - 0.009
   * - hold buffers
     - 1,571
     - 0.255
     - 0.305
   * - other logic
     - 23,807
     - 2.520
     - 4.588
   * - kit cells
     - 32,884
     - 15.522
     - 18.243
   * - SRAM Liberty power
     - 9
     - 25.480
     - 25.665
   * - requirements' SRAM figures
     - 9
     - 26.500
     - 26.500
   * - total
     -
     - 67.502
     - 70.407

In the window the registers take 51% of the kit-cell power, the clock tree 22% and the other logic 25%. The release 1.1 aim of a third less kit-cell power is therefore at most 12.16 mW in this window.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Liberty, whole run (mW)
     - Liberty, window (mW)
     - requirements (mW)
     - drop analysis, window (mW)
   * - u_iq_bank0 to u_iq_bank3 (256x128)
     - 2.828 to 2.840
     - 2.844 to 2.875
     - 4.0
     - 6.844 to 6.875
   * - u_llr_bank0, u_llr_bank1 (256x64)
     - 2.832
     - 2.853, 2.855
     - 2.5
     - 5.353, 5.355
   * - u_sym_bank0, u_sym_bank1 (256x64)
     - 2.829
     - 2.846
     - 2.5
     - 5.346
   * - u_user_state (64x28)
     - 2.824
     - 2.832
     - 0.5
     - 3.332

Of each macro's Liberty power, 2.69 mW (whole run) or 2.70 mW (window) is internal power, which the view charges at every clock edge whether the chip enable is high or not, and 0.13 mW is leakage. The internal part moved by only 0.2% while the chip-enable shares rose about threefold (below).

Macro power of the drop analysis
--------------------------------

``power/instances.tsv`` holds the Liberty power of each macro and nothing more. The power that the drop analysis gave each instance is in the run's own scripts of that analysis, ``ir/VDD.tcl`` and ``ir/VSS.tcl``, as a list of instance and watts. There every macro carries its Liberty power plus the requirements' figure, to within 1 uW, on both nets (last column above). The report's ``macro_power_mw`` (52.165 = 25.665 + 26.5) shows the same sum. ``make power-breakdown`` reads those lists and fails if a macro is below its figure or differs from Liberty plus figure. Every macro is above its figure in both runs, so the drop is analysed at the window's power with the requirements' SRAM power on top.

Enable shares
-------------

``make enable-shares`` builds the locked testbench with counting copies of ``sfe_clock_gate`` (the kit ICG with a count of its enabled and passed edges) and of the three fakeram models (same ports and behaviour, with a count of chip-enable edges), and runs the workload with the window of the sign-off configuration. Shares are of the window's 2,629 clk_core cycles.

.. list-table::
   :header-rows: 1

   * - instance
     - release 1.0, window
     - release 1.0, whole run (7,080 cycles)
   * - u_clocks.u_div2_gate, u_mac_gate
     - 50.0%
     - 50.0%
   * - u_clocks.u_div4_gate, u_llr_gate
     - 25.0%
     - 25.0%
   * - u_iq_bank0 to u_iq_bank3
     - 33.4%
     - 12.5%
   * - u_llr_bank0, u_llr_bank1
     - 52.3%
     - 19.5%
   * - u_sym_bank0, u_sym_bank1
     - 76.9%, 75.7%
     - 28.7%, 28.2%
   * - u_user_state
     - 16.7%
     - 7.8%

The shares of 8% to 28% that the plan quotes are those of the whole run. In the window the SRAMs are enabled in 17% to 77% of the cycles, so gating their clocks saves less there than the whole run suggests. The symbol banks take a write in every second cycle and, for the 113 symbol PRBs, a read in every second cycle of the PRB's 12, which gives the 76%.

The gated RTL of branches rtl-a (3340afe), rtl-b (7c07426) and rtl-c (3091717) merged onto this branch without conflict, passed the workload with 56 gates, and gave the same two decision times. Every gate passed exactly the edges at which its enable was high. Each SRAM gate opens as often as its macro's chip enable was high in release 1.0, and each macro then sees only those edges. The gate on pclk (u_apb.u_prdata_gate) is given as a share of its 262 pclk edges.

.. list-table::
   :header-rows: 1

   * - gates on the merged branches
     - share
   * - u_buffer.g_iq[0] to g_iq[3].u_hold_gate
     - 24.9%, 25.0%, 25.0%, 25.0%
   * - u_buffer.g_sym[0], g_sym[1].u_hold_gate
     - 49.9%
   * - u_buffer.u_iq_read_gate
     - 33.7%
   * - u_buffer.u_llr_read_gate
     - 7.3%
   * - u_buffer.u_iq_bank0 to u_iq_bank3.u_macro_gate
     - 33.4%
   * - u_buffer.u_llr_bank0, u_llr_bank1.u_macro_gate
     - 52.3%
   * - u_buffer.u_sym_bank0, u_sym_bank1.u_macro_gate
     - 76.9%, 75.7%
   * - u_decision.u_user_state.u_macro_gate
     - 16.7%
   * - u_compressor.g_pair[0] to g_pair[5].u_slot_gate
     - 19.8%
   * - u_compressor.u_setup_gate
     - 20.5%
   * - u_decision.u_compare_gate, u_decision_gate, u_tag_gate, u_wdata_gate
     - 8.3%
   * - u_sinr.u_log_gate, u_sinr_gate, u_exponent.u_exponent_gate
     - 8.3%
   * - u_llr.u_match_gate
     - 7.5%
   * - u_packer.g_buffer[0] to g_buffer[3].u_buffer_gate
     - 8.1%, 7.7%, 7.8%, 8.3%
   * - u_packer.g_queue[0].u_queue_gate, u_header_gate
     - 8.4%
   * - u_packer.u_window_gate
     - 8.3%
   * - u_packer.u_address_gate, u_east_gate, u_low_gate, u_reader_gate
     - 7.6%, 7.3%, 3.7%, 1.5%
   * - u_packer.g_queue[1] to g_queue[3].u_queue_gate
     - 0.0%
   * - u_decision.u_side_gate, u_state_data_gate
     - 0.0%
   * - u_regs.u_access_gate, u_grant_gate, u_threshold_gate
     - 0.0%
   * - u_apb.u_prdata_gate (pclk)
     - 0.0%
   * - u_clocks divider gates
     - as release 1.0

Unchecked
---------

- The window was derived from the RTL. Sign-off's activity comes from its own run of the final netlist, which is cycle for cycle the same in a simulation without delays, but the times were not compared in that run.
- The macro power of the drop analysis is read from the scripts that sign-off writes for it, whose form is not a stated interface and may change.
- The gated branches were merged only for the window and the shares, at the heads named above, with no synthesis, layout or power run. Later commits on them are not measured here.
- The bad cases ran and passed: ``make power-window-bad`` (219 decisions expected), ``make power-breakdown-bad`` (``tests/cases/power_breakdown_bad``, an instance line with a field missing) and ``make enable-shares-bad`` (a copy of the log with one clk_div4 gate edge passed too many).
- ``make enable-shares`` judges only the run (a pass with 220 decisions), the passed edges of each gate against its enabled edges and the count of nine SRAMs. Its shares were checked by hand against the bank schedule of the specification for the IQ and symbol banks only.
