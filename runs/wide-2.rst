wide-2: layout and sign-off of patna_sfe_wide
=============================================

The derivative's final layout, with the IQ channel at 23.774 um (``flow/settings_wide.tcl``), built by ``make VARIANT=wide`` through 17_recover and the hand-off views in ``build/wide`` at main's aff0ff5, and judged by the whole sign-off of ``signoff/patna_sfe_wide.toml`` without the release bars and by the derivative's own checks (``make VARIANT=wide own-checks RUN_NAME=wide-2 CHECK_JOBS=3``). Its cell counts, the flow's timing and the clock report are those of wide-1's build at 23.774 um. The figures of the power split, the hold buffers, the spares, the SLVT share, the drop at the banks and the enable shares were made afterwards from copies of that layout, its sign-off folder and its reports, with at most 4 threads, by the targets named with each. Release 3.1's figures are sign-off's of release-8 at 1.0 GHz, whose layout is final-13's byte for byte, unless a row names another source.

Sign-off
--------

The whole sign-off fails on two checks only, both of which need files that the release commit brings: ``rebuilt`` finds no ``release/wide-1.0`` to compare the rebuilt views with, and ``record`` finds no row for ``patna_sfe_wide`` in ``runs/signoff.csv``. Every other check passes or does not apply (condensed from its ``report.json``)::

   FAIL   rebuilt      error: rebuilt.committed: there is no file release/wide-1.0/patna_sfe.v
   FAIL   record       error: runs/signoff.csv has no row for patna_sfe_wide: run once with --record, and commit it
   PASS   slack        36 of 36 items   setup/func/SS 0.19909 ns, u_ingress.sym_head[86] to u_ingress.sym_head[1]
                                         hold/func/FF 0.002116 ns, u_packer.g_buffer[0].buffer_data[92] to g_buffer[2].buffer_data[93]/SI
   PASS   clocks       19 of 19 items    port_skew/func/SS/clk_core 0.027048 ns (at most 0.05), 0 of 707 port registers over
   PASS   bench        17 of 17 items    12 runs at 1.0 ns, prb_cycles 12, lanes 4, latency 18 (17 in the workload run)
   PASS   coverage     3 of 3 items      lines 99.077 % (1073 of 1083), branches 98.851 % (516 of 522)
   PASS   mutants      2 of 2 items      all 30 of 30 caught (96.7% by the locked testbench alone), control 20 of 20
   PASS   gatesim      24 of 24 items
   PASS   equiv, rtl   6 of 6 items each 7395 of 7395 registers' next states, 871 of 871 macro inputs
   PASS   frozen       4 of 4 items      ports, pins, pin_order, outline: 0 changes
   PASS   power        4 of 4 items      50.11 mW on the run test=workload,seed=1, mode func, corner TT
   PASS   ir           2 of 2 items      VDD 1.5451 %, 10.8 mV at clock_hang4263 (124.011, 55.35)
                                         VSS 1.1986 %, 8.39 mV at clock_hang4259 (123.849, 55.08)
   PASS   drc, lvs     3 of 3, 7 of 7
   N/A    antenna, levels, faults

The other 16 checks (lock, design, size, structure, crossings, placement, macros, grid, routing, corners, parasitics, electrical, sdc, constrained, exceptions and goals) pass with every item. The locked testbench passes unchanged on the derivative's RTL and on its synthesized and routed netlists. The mutant draw has no survivor, because the configuration's extra bench takes the root mux mutant that the locked testbench misses (signoff/pending, ``wide-mutant-survivor``).

Own checks
----------

All 36 targets of the derivative's own checks pass, 28 run once (the layout checks of release 3.1 and the proofs of ``checks/wide.mk``, each with its bad case) and 8 at 1.0 GHz (the clock and crossing reports, the divider simulation with delays and the hand-off trial, each with its bad case)::

   CLOCK REPORT PASS
   CROSSING REPORT PASS
   scan: PASS 16 of 16 chains shifted with their length and inversion (1 inverting), 7445 of 7445 scan flops, 1112 cycles
   slvt: PASS 1455 of 29030 standard cells SLVT (5.0%, limit 28%), 620 LVT, 26955 RVT
   divider: PASS 675 clk_div4 edges checked, 0 misaligned (rtl, synthesized and hand-off netlists)
   reset-x: PASS 0 unknown in 9508 samples of 27 control outputs, 10 mac words, 5 apb reads, start unknown
   wide-lockstep: PASS every run of design.json, the wrap run and the drop run in step with release 3.1 at LANES 4 and 3 in 306 s
   wide-buffer-drop: PASS every read matched the bench's contents and every drop size met a pending pair
   eq-wide: PASS every unit but sfe_prb_buffer is equivalent to release 3.1, in 10 s
   wide-bank-accesses: PASS one read and one write per IQ pair in each bank
   handoff-trial: PASS 1.0 GHz

The clock report at SS::

   clock     registers    least     mean     most    limit
   clk_core       6812    254.1    284.8    309.4      350
   clk_div2        260    306.1    313.7    316.5      420
   clk_div4        289    289.8    294.8    297.7      420
   PASS skew: clk_core registers within 55.3 of each other, limit 80
   u_buffer.u_iq_bank0.u_macro/clk       215.1,  69.7 ahead of the clk_core mean
   u_buffer.u_iq_bank1.u_macro/clk       219.2,  65.6 ahead of the clk_core mean
   PASS crossing: output word, valid, last worst 32.4, limit 80

Against release 3.1
-------------------

.. list-table:: At 1.0 GHz
   :header-rows: 1

   * - figure
     - release 3.1 (release-8)
     - derivative (wide-2)
   * - setup, func SS
     - +199.0 ps
     - +199.1 ps
   * - hold, FF, both modes
     - +1.6 ps
     - +2.1 ps
   * - clk_core insertion, SS
     - 334.8 ps
     - 309.4 ps
   * - clk_div2 and clk_div4 insertion, SS
     - 340.1 and 326.3 ps
     - 316.5 and 297.7 ps
   * - skew within clk_core, SS and FF
     - 67.5 and 54.7 ps
     - 55.3 and 51.7 ps
   * - skew at the crossing registers, SS and FF
     - 22.6 and 21.2 ps
     - 32.4 and 30.3 ps
   * - SLVT and LVT share
     - 5.9%, 3.7%
     - 5.0%, 2.1%
   * - starting utilization
     - 52.91%
     - 52.80%
   * - static drop, VDD and VSS
     - 1.78%, 1.07%
     - 1.55%, 1.20%
   * - drop at the IQ banks, VDD and VSS (largest bank)
     - 0.84%, 0.70%
     - 0.92%, 0.67%
   * - kit cells in the window
     - 14.56 mW
     - 13.38 mW
   * - SRAM Liberty power in the window
     - 12.32 mW
     - 10.23 mW
   * - total power in the window, with 26.5 mW of macro figures
     - 53.38 mW
     - 50.11 mW
   * - energy per PRB
     - 641 pJ (175 pJ in the kit cells)
     - 601 pJ (161 pJ in the kit cells)
   * - cells synthesized, placed
     - 23,534, 29,998
     - 23,610, 29,030
   * - clock tree cells
     - 834
     - 620
   * - hold buffers
     - 912
     - 687
   * - spares
     - 632
     - 632
   * - latency in the testbench
     - 18 cycles
     - 18 cycles

Power
-----

``make VARIANT=wide power-split POWER_SPLIT_RUN=build/wide/signoff/trial2 POWER_SPLIT_NAME=wide-2`` splits the kit cells of the window, with the enable shares and the kept groups' value changes from the workload run on the derivative's RTL and the hold buffers of ``make VARIANT=wide hold-buffer-list HOLD_REPAIRED=17_recover``. Release 3.1's column is ``make power-split`` without ``VARIANT`` on release-8's sign-off folder (``POWER_SPLIT_RUN`` set to it, with the hold buffers of release-8's layout), which gives final-13's figures again. For the derivative::

   kit cells 29030, 13.3842 mW; report total less macros 13.3842 mW; macros 10.2291 mW Liberty; physical cells 0.0000 mW
   power-split: PASS 29030 kit cells in 122 groups, 13.3842 mW against 13.3842 mW in the report

.. list-table:: Kit cells in the 1.0 GHz window, mW
   :header-rows: 1

   * - group
     - release 3.1 (release-8)
     - derivative (wide-2)
   * - registers
     - 6.231
     - 6.210
   * - clock tree
     - 3.657
     - 3.144
   * - other logic
     - 4.375
     - 3.813
   * - hold buffers
     - 0.164
     - 0.083
   * - spares
     - 0.133
     - 0.133
   * - kit cells
     - 14.560
     - 13.384

The kit cells draw 1.18 mW less than release 3.1's. The registers draw about the same. The wide buffer's IQ registers take 0.545 mW (0.356 mW behind the four holding gates and 0.189 mW in the read word) against 0.531 mW for release 3.1's four holding registers and read register. The clock tree draws 0.513 mW less, with 620 cells against 834: 332 leaf buffers against 469 (0.207 mW less), 68 delay buffers against 141 (0.161 mW less), smaller level and hang buffers (0.124 mW less) and seven SRAM pin buffers instead of nine. The tree stage ran release 3.1's script and settings, and why it needed fewer leaf and delay buffers on this placement was not analysed. The other logic draws 0.562 mW less: 0.255 mW in the compressor, whose RTL is unchanged, 0.139 mW in the SRAM wrappers, 0.074 mW in the packer and 0.073 mW in the PRB buffer. The layout holds 315 fewer SLVT and 499 fewer LVT cells than release 3.1's, and its SLVT cells draw 3.317 mW against 3.956 mW.

Energy per PRB is the total power times the PRB period of 12 core cycles, 12.0 ns at 1.0 GHz: 50.11 mW gives 601 pJ, against 641 pJ for release 3.1. The SRAM part rests on the fakeram views, whose Liberty charges each macro about the same 1.05 mW in the window whether it is a 256x256 or a 256x128, so the 2.09 mW that the two missing macros save is an estimate and belongs to the views, not to a measured memory.

Hold buffers and spares
-----------------------

.. list-table:: Hold buffers by cause (make hold-buffer-list HOLD_REPAIRED=17_recover, at FF)
   :header-rows: 1

   * - cause
     - release 3.1 (release-8's layout)
     - derivative
   * - equalizer inputs
     - 267
     - 201
   * - LLR inputs
     - 129
     - 213
   * - APB inputs
     - 131
     - 195
   * - between registers
     - 274
     - 4
   * - scan hops
     - 71
     - 34
   * - scan inputs
     - 29
     - 31
   * - others (MAC inputs, pclk, reset inputs, SRAM inputs, output ports)
     - 11
     - 9
   * - all
     - 912
     - 687

The derivative has 225 fewer hold buffers. Of release 3.1's 274 buffers between registers only 4 remain, and 66 fewer stand on equalizer inputs, while the LLR inputs take 84 more and the APB inputs 64 more. Every class is repaired by the same flow against the derivative's own tree, whose arrivals differ from release 3.1's (above), and the shift of buffers between classes was not analysed further. The hold buffers draw 0.083 mW against 0.164 mW. Release 3.1's column was made by the same target without ``VARIANT`` on copies of release-8's 17_recover database and the DEFs of its tree, global route and ECO stages, and matches final-13's counts.

``make VARIANT=wide spare-report`` finds the 632 spares of release 3.1's plan on their planned cells, none used. The uniform set holds 506 RVT cells in 46 groups (92 INVx1, 46 each of NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2 and BUFx4, 92 SDFHx1 and 46 TIELOx1), and every register lies within 18.6 um of a whole group. The local set lies between the register file and the decision unit, whose centres are 22.5 um apart:

.. list-table:: Local spare set (distances from the centre of each cell to the centre of each unit)
   :header-rows: 1

   * - kind
     - cell
     - Vt
     - cells
     - farthest from the register file (um)
     - farthest from the decision unit (um)
   * - inverter
     - INVx1
     - LVT
     - 14
     - 18.3
     - 18.0
   * - NAND2
     - NAND2x1
     - LVT
     - 32
     - 18.6
     - 18.2
   * - NOR2
     - NOR2x1
     - LVT
     - 5
     - 15.9
     - 14.7
   * - AOI22
     - AOI22x1
     - LVT
     - 23
     - 18.1
     - 18.5
   * - OAI22
     - OAI22x1
     - LVT
     - 18
     - 18.3
     - 18.4
   * - buffer
     - BUFx4
     - LVT
     - 2
     - 14.7
     - 15.1
   * - scan flop
     - SDFHx1
     - LVT
     - 17
     - 17.6
     - 18.4
   * - clock gate
     - ICGx2
     - LVT
     - 1
     - 16.4
     - 9.7
   * - tie-low
     - TIELOx1
     - RVT
     - 14
     -
     -

Every local cell lies within the 20 um of the plan. In release 3.1's layout the two centres lie 17.2 um apart (release-8's spare report) and the local set within 13.3 um of the register file and 17.0 um of the decision unit, so the derivative's local set keeps less room within the reach. The register file's centre lies 4.3 um further south in the derivative's placement. ``make VARIANT=wide check-slvt SLVT_DESIGN=build/wide/flow/17_recover.def`` counts 1,455 SLVT cells (5.0%) and 620 LVT cells (2.1%) among 29,030.

Drop at the IQ banks
--------------------

``make VARIANT=wide bank-drop BANK_DROP_RUN=build/wide/signoff/trial2`` reads the voltages of the sign-off run's drop analysis, with each wide bank at 8.0 mW on top of its Liberty power (9.05 mW in all), and reports the largest drop within each bank's outline and the worst point of each rail::

   VDD  worst point       10.82 mV  1.55%  at (124.011, 55.350) clock_hang4263
   VDD  u_buffer.u_iq_bank0.u_macro fakeram7_256x256 FN (88.128, 15.120) to (121.378, 99.120):   6.44 mV  0.92%
   VDD  u_buffer.u_iq_bank1.u_macro fakeram7_256x256 N (145.152, 15.120) to (178.402, 99.120):   5.50 mV  0.79%
   VSS  worst point        8.39 mV  1.20%  at (123.849, 55.080) clock_hang4259
   VSS  u_buffer.u_iq_bank0.u_macro fakeram7_256x256 FN (88.128, 15.120) to (121.378, 99.120):   4.28 mV  0.61%
   VSS  u_buffer.u_iq_bank1.u_macro fakeram7_256x256 N (145.152, 15.120) to (178.402, 99.120):   4.72 mV  0.67%
   bank-drop: PASS 2 banks on 2 rails

The same target on release-8's run gives 1.78% and 1.07% at the worst points, and at its four IQ banks 0.52% to 0.84% on VDD and 0.39% to 0.70% on VSS. The wide banks drop up to 0.08 point more on VDD than release 3.1's worst bank, well inside the 3% limit. The worst point of each rail now lies in the IQ channel, 2.6 um east of bank 0, among hang buffers of the clock tree. Release 3.1's worst VDD point lay at the same height 11.4 um further west. The drop analysis gives one node for each supply terminal of an instance, so a bank's figure is the drop at its own node, and no cell stands inside a macro's outline. The drop along the M4 straps over the macro is not resolved. ``make bank-drop-bad`` fails the script on a voltage file without bank 0's node and on a line cut short.

Release 3.1 against its manifest
--------------------------------

``checks/release_manifest.py`` was run by hand, as ``make check-release-manifest`` runs it, on release-8's hand-off folder, and then on a copy of that folder with one line (``set_load 0.010 [get_ports mac_tvalid]``) added to ``patna_sfe_func.sdc``, as ``check-release-manifest-bad`` builds it. The targets themselves were not run, because in this build folder they would first rebuild release 3.1::

   release-manifest: PASS 13 rebuilt files equal to release/3.1/MANIFEST.rst in size and SHA-256
   release-manifest: FAIL build/manifest_bad/patna_sfe_func.sdc: 509842 bytes, SHA-256 facd93a0c959f822, against 509804 bytes, 3956c9fb186b08f2 for release/3.1/patna_sfe_func.sdc
   release-manifest: FAIL 1 of 13 files differ from release/3.1/MANIFEST.rst

The changes of this record to files that release 3.1's build reads (the Makefile's include of ``checks/bank_drop.mk`` and the file lists of ``checks/power.mk`` and ``checks/power_split.mk``) leave ``make -n`` without ``VARIANT`` printing the same commands as at aff0ff5 for synth, place, route, timing, eq, check-floorplan, check-floorplan-bad, check-clock-report, feed-points, gds, handoff, pin-reference, early, ci-flow, ci-sources, signoff, own-checks, power-window, enable-shares, kept-changes, power-split, gate-table and hold-buffer-list.

Not run
-------

The sign-off ran without ``--release``, and its two failures wait for the release commit, which adds ``release/wide-1.0`` with its MANIFEST and the row of ``runs/signoff.csv``. No metal-only change of the derivative was built or timed. Power, the drop and every path through an SRAM rest on the typical-only fakeram views, so they are estimates, and the 256x256's Liberty power is not that of a compiled memory. The derivative's gate table was written from ``make VARIANT=wide enable-shares`` by hand, since ``make gate-table`` prices each gate against release 1.0's power of the same registers, which the wide buffer's registers do not have.
