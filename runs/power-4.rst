power-4: release 3.0's power by group
=====================================

Release 3.0 draws 15.17 mW in the kit cells in the 1.0 GHz power window, 1.09 mW more than release 2.1, and the aim is 12.16 mW. Before any step of release 3.1 is built, the power of release 3.0's release run release-7 was split by group at both grades, set against release 2.1's release run release-6 at 1.0 GHz, and each step was given the most it can save. No layout was built. Every figure is sign-off's power of the window at TT (``power/instances.tsv`` of each run folder), summed by ``make power-split``.

Split
-----

``checks/power_split.py`` reads a sign-off run folder: ``power/instances.tsv``, ``report.json`` and the routed netlist ``layout/final.v``, with the kit's LEF views for pin directions and its TT Liberty files for pin capacitance and the internal and leakage power of each cell. It puts every kit cell (not fakeram, TAPCELL, FILLER or DECAP) into exactly one group and fails if the groups differ from the kit-cell total by more than 0.001 mW, if that total differs from the report's total less its macro power, on an unread line, on an instance that the netlist does not hold or the power table lacks, on a pin without a direction and on a missing input.

- Registers are grouped by the clock gate above them, found by walking up each flop's clock pin through buffers and inverters to the first ICG. The divider gates of ``u_clocks`` make clk_div2 and clk_div4 and count as clocks, not gates. A flop on no functional gate falls into its group of the specification's table of kept feedback muxes (section Clock gating), by register name. The rest are split by unit into those that synthesis gave an enable (``$_DFFE_`` in the name, registers of 1 to 6 flops) and those without one, which load at every edge.
- The clock tree is split by the names that the flow's tree script gives (``clock_trunk``, ``clock_spur``, ``clock_hang``, ``clock_pad``, ``clock_hang_sram``, ``clock_ports``, ``clock_followers``). Tree-builder buffers (``clkbuf_``) that drive a flop's clock pin are leaf buffers and the others are level buffers.
- Hold buffers are grouped by the class of the worst hold path through each, as the hold-classes session at FF finds it. ``make hold-buffer-list`` runs that session (``flow/hold_classes.tcl``, part ``buffers``) and writes one line per buffer.
- Other logic is charged to the unit of its nearest load. A search goes back from every register, gate, macro, named cell and output port through the combinational cells and the hold buffers, so each cell takes the unit of the first load that reaches it. Loads inside an SRAM wrapper or at a macro pin count as the SRAM wrappers, logic that drives only output ports as the output ports, and logic that feeds the spares' inputs as the spare inputs. A cell that no load reaches is in no group and fails the split, except the 8 unused tie cells of the version tie pairs.

On release-7 at 1.0 GHz the split agrees with ``make power-breakdown`` (run power-3), which gives the registers 6.490 mW, the hold buffers 0.125 mW, the spares 0.112 mW and the gates 0.056 mW as well, and counts the spur buffer and the two group roots as other logic.

Shares of open cycles come from two simulations of the workload on the RTL in the grade's own window, 2,629 clk_core edges at both grades. A gate's share is its enable share from the counting gate of ``make enable-shares``. A kept group sees every edge of its clock, and ``checks/tb/kept_groups_tb.sv`` counts the clk_core cycles in which any of its bits changes value. That is a value-change share and a lower bound of the share in which the group loads, so a saving bounded with it is an upper bound.

The rise against release 2.1
----------------------------

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 2.1, 1.0 GHz (release-6)
     - release 3.0, 1.0 GHz (release-7)
     - difference
     - release 3.0, 1.25 GHz (release-7)
   * - registers, 3,339 gated
     - 1.179
     - 1.191
     - +0.012
     - 1.493
   * - registers, 2,982 in kept groups
     - 3.776
     - 3.846
     - +0.070
     - 4.813
   * - registers, 906 without a gate or table row (release 2.1: 905)
     - 1.439
     - 1.453
     - +0.014
     - 1.816
   * - leaf buffers
     - 2.211 (347)
     - 2.427 (435)
     - +0.216
     - 3.034
   * - level buffers
     - 0.621 (89)
     - 0.610 (78)
     - -0.011
     - 0.765
   * - hang buffers
     - 0.460 (60)
     - 0.489 (58)
     - +0.029
     - 0.611
   * - delay buffers
     - 0.088 (52)
     - 0.104 (58)
     - +0.017
     - 0.129
   * - trunk and spur
     - 0.089 (3)
     - 0.093 (4)
     - +0.003
     - 0.116
   * - SRAM pin buffers, group roots, gates, root muxes and port buffers
     - 0.160 (74)
     - 0.160 (74)
     - +0.001
     - 0.200
   * - hold buffers
     - 0.059 (627)
     - 0.125 (904)
     - +0.065
     - 0.156
   * - logic of u_compressor
     - 0.538
     - 0.882
     - +0.344
     - 1.132
   * - logic of u_packer
     - 0.873
     - 0.983
     - +0.110
     - 1.235
   * - logic of u_buffer
     - 0.730
     - 0.821
     - +0.091
     - 1.027
   * - logic of u_ingress, u_llr and u_sinr
     - 0.918
     - 1.058
     - +0.140
     - 1.324
   * - logic of the SRAM wrappers
     - 0.474
     - 0.493
     - +0.019
     - 0.617
   * - logic to the output ports
     - 0.268
     - 0.245
     - -0.024
     - 0.309
   * - other logic of the other units
     - 0.069
     - 0.084
     - +0.015
     - 0.105
   * - spares
     - 0.133 (775)
     - 0.112 (613)
     - -0.021
     - 0.140
   * - kit cells
     - 14.085
     - 15.175
     - +1.090
     - 19.021

The rise came with the closure of the 0.8 ns grade on the same function. Two thirds of it (+0.70 mW) is combinational logic, mostly in the compressor (+0.34 mW, 157 more cells, SLVT cells from 153 to 519 and LVT from 125 to 657), the packer and the PRB buffer, and it is mostly switching (+0.46 mW) with internal power (+0.21 mW). Over the whole block the LVT and SLVT cells went from 1,973 to 6,533. By the Liberty tables an SLVT cell takes about twice the internal power of its RVT version or more, and 6% to 8% more input capacitance, and the sized-up cells load their drivers more. The registers add +0.10 mW, nearly all switching (+0.09 mW) at outputs that now drive those cells. The clock tree adds +0.25 mW, almost all in 88 more leaf buffers for the same flops. Every flop hangs on a leaf buffer in both releases, 16.8 flops a leaf buffer in release 3.0 against 21.1 in release 2.1 (at most 46 in both), and the leaves are smaller (173 BUFx6f and 96 BUFx10 against 68 and 176). Why the tree builder made smaller clusters at 0.8 ns was not traced here. The 277 more hold buffers add +0.07 mW, and 613 spares instead of 775 save 0.02 mW. The specification (section Clocks) gives release 2.0's 627 hold buffers by class from release-5, 76 of them on equalizer inputs, 182 on APB inputs and pclk registers, 127 on LLR inputs and 149 between registers, and release 2.1 has as many. The equalizer inputs, now 316, are therefore most of the rise in hold buffers, and they draw 0.089 mW of the 0.125 mW.

Release 3.0 at 1.0 GHz by kind: registers 6.490 mW (42.8%), clock tree 3.883 mW (25.6%), other logic 4.566 mW (30.1%), hold buffers 0.125 mW and spares 0.112 mW. At 1.25 GHz every part scales by 1.25 to within 1%, because the window holds the same 2,629 edges in 0.8 of the time.

Leakage is small at TT. The kit cells leak 0.057 mW, 0.051 mW of it in the 3,304 SLVT cells, 0.003 mW in the 3,229 LVT cells and 0.003 mW in the 23,951 RVT cells (release 2.1: 0.033 mW, 1,259 SLVT, 714 LVT). The SLVT cells draw 4.83 mW in all, 3.82 mW of it in the 644 tree buffers.

Clock tree, hold buffers and threshold voltage
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - clock tree kind
     - cells
     - cell mix
     - mW, 1.0 GHz
     - mW, 1.25 GHz
   * - leaf buffers
     - 435
     - BUFx6f 173, BUFx10 96, BUFx12 40, BUFx12f 39, BUFx4 33, BUFx16f 31, BUFx8 23, all SLVT
     - 2.427
     - 3.034
   * - level buffers
     - 78
     - BUFx12 20, BUFx12f 17, BUFx16f 15, BUFx10 13, BUFx6f 10, BUFx8 3, all SLVT
     - 0.610
     - 0.765
   * - hang buffers
     - 58
     - BUFx4 47, BUFx12f 11, all SLVT
     - 0.489
     - 0.611
   * - delay buffers (``clock_pad``, ``pclk_delay``)
     - 58
     - BUFx2 48, BUFx4 10, all SLVT
     - 0.104
     - 0.129
   * - trunk and spur
     - 4
     - BUFx16f, SLVT
     - 0.093
     - 0.116
   * - SRAM pin buffers
     - 9
     - BUFx12f, SLVT
     - 0.079
     - 0.098
   * - gates
     - 57
     - ICGx2, RVT
     - 0.056
     - 0.070
   * - port and follower group roots
     - 2
     - BUFx4, SLVT
     - 0.017
     - 0.022
   * - root muxes and port buffers of ``u_clocks``
     - 6
     - AO22x2 2, INVx1 2, BUFx4 2, all RVT
     - 0.008
     - 0.010

.. list-table::
   :header-rows: 1

   * - hold cause
     - buffers
     - mW, 1.0 GHz
     - mW, 1.25 GHz
   * - equalizer inputs
     - 316
     - 0.089
     - 0.111
   * - register to register
     - 87
     - 0.020
     - 0.025
   * - LLR inputs
     - 147
     - 0.010
     - 0.013
   * - scan hops
     - 45
     - 0.004
     - 0.005
   * - crossings
     - 22
     - 0.001
     - 0.001
   * - MAC inputs
     - 7
     - 0.0002
     - 0.0002
   * - APB inputs, pclk, scan inputs, reset inputs
     - 176, 69, 33, 2
     - 0.000
     - 0.000

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - cells
     - leakage, mW
     - all power, 1.0 GHz, mW
     - all power, 1.25 GHz, mW
   * - RVT
     - 23,951
     - 0.0034
     - 9.159
     - 11.478
   * - LVT
     - 3,229
     - 0.0028
     - 1.189
     - 1.503
   * - SLVT
     - 3,304
     - 0.0509
     - 4.827
     - 6.041

Kept groups
-----------

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - clock
     - mW, 1.0 GHz
     - value changes, 1.0 GHz
     - value changes, 1.25 GHz
   * - ``u_llr`` slot entries (42 slots of 18 flops)
     - 756
     - clk_core
     - 0.852
     - 14.1%, each slot 0.36%
     - 14.1%, each slot 0.35%
   * - ``u_ingress`` IQ skid
     - 318
     - clk_core
     - 0.585
     - 100.0%
     - 100.0%
   * - ``u_packer.out_data``
     - 256
     - clk_core
     - 0.436
     - 45.6%
     - 45.7%
   * - ``u_buffer.llr_queue_data``, ``llr_queue_address``
     - 264
     - clk_core
     - 0.344
     - 67.5%
     - 66.4%
   * - ``u_ingress`` symbol skid
     - 190
     - clk_core
     - 0.326
     - 100.0%
     - 100.0%
   * - ``u_ingress`` gain and noise skid
     - 190
     - clk_core
     - 0.277
     - 99.3%
     - 99.7%
   * - ``u_packer.mac_tdata``
     - 256
     - clk_div2
     - 0.232
     - 31.8% (63.6% of its edges)
     - 32.1%
   * - ``u_llr.llr_capture_data``, ``llr_capture_tag``
     - 286
     - clk_div4
     - 0.154
     - 22.5% (89.9% of its edges)
     - 22.1%
   * - ``u_compressor.previous``
     - 96
     - clk_core
     - 0.151
     - 33.7%
     - 36.0%
   * - ``u_sinr`` sums
     - 72
     - clk_core
     - 0.135
     - 99.8%
     - 99.8%
   * - ``u_buffer.sym_read_data``
     - 64
     - clk_core
     - 0.106
     - 52.8%
     - 51.3%
   * - ``u_exponent`` accumulators
     - 42
     - clk_core
     - 0.051
     - 22.4%
     - 21.5%
   * - ``u_llr.prb_tag``, ``write_base``
     - 38
     - clk_core
     - 0.045
     - 15.0%
     - 14.8%
   * - ``u_regs.response_rdata``
     - 32
     - clk_core
     - 0.039
     - 0.0%
     - 0.0%
   * - ``u_ingress.re_tag``
     - 30
     - clk_core
     - 0.036
     - 8.3%
     - 8.3%
   * - compressor job counters
     - 13
     - clk_core
     - 0.025
     - 85.4%
     - 86.3%
   * - ``u_llr`` list heads
     - 16
     - clk_core
     - 0.020
     - 15.0%
     - 14.8%
   * - ``u_packer.header_exps``
     - 16
     - clk_core
     - 0.019
     - 9.5%
     - 9.2%
   * - ``u_packer.match_seq``
     - 8
     - clk_core
     - 0.009
     - 8.4%
     - 8.3%
   * - ``u_apb`` request
     - 39
     - pclk
     - 0.005
     - 0.0%
     - 0.0%

The 44 functional gates open in 0% to 50% of the cycles (``u_buffer.g_sym`` 49.9%, ``g_iq`` 25.0%, the packer's buffer gates 7.2% to 7.3%), as in run power-3. The 798 flops without an enable draw 1.31 mW. Among them are the eight event counters of ``u_regs`` (128 flops) and six flops of its access handshake, 0.160 mW, which are clocked at every edge and add a pulse only on an event. They are no kept group of the table, and their change share was not measured.

Bounds of the steps
-------------------

Each bound is the most that the step can save in the 1.0 GHz window (1.25 GHz in brackets), from the split of release-7. The aim needs 3.02 mW at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - step
     - bound, mW
     - derivation
   * - (a) clock tree, fewer and smaller buffers
     - 1.937 (2.420) in all. The hang and delay buffers 0.357 (0.445). Leaf buffers back to release 2.1's size 0.216. The tree's buffers as RVT 0.813 (1.011)
     - A buffer that goes takes its internal power, its leakage and the charge of its input pin, C V squared f times the share of edges that reach it (0.7 V at TT, f of the grade). The 644 tree buffers take 1.680 mW internal, 0.233 mW at their inputs and 0.024 mW leakage. The rest of the tree's switching (1.90 mW) charges wires and the flops' clock pins and stays. The RVT figure is the internal power less its RVT version's, by the ratio of the mean internal-power table entries of the two cells, with the leakage by the same ratio. The parts overlap.
   * - (b) gating the kept groups
     - 2.347 (2.938), of which the LLR slot entries 1.212, ``out_data`` 0.328, ``llr_queue`` 0.157, ``previous`` 0.147, ``mac_tdata`` 0.117, all others below 0.07 each. The three ingress skids and the SINR sums 0.003
     - Each group's register power plus its share of the leaf buffers that clock it (a leaf buffer's power split over its flops), times its closed share. The closed share is 1 less the value-change share, taken of the group's own clock edges (so of half or a quarter of the cycles on clk_div2 and clk_div4), and for the slot entries of one slot, since a gate per slot closes on every slot that is not written. The feedback muxes that gating removes are not counted. The area limit of about 137 um2 of cells net, at 0.12 to 0.19 um2 a flop, lets the 756 slot entries alone take 91 to 144 um2.
   * - (c) threshold voltage and size
     - 0.266 (0.328)
     - The 5,795 LVT and SLVT cells outside the tree, the spares and the LLR input hold buffers, moved to RVT: internal power 0.237 mW by the Liberty ratio above, leakage 0.029 mW. The 3% (LVT) to 8% (SLVT) of input capacitance that RVT saves and any downsizing are not bounded here, since they need the timing of each cell.
   * - (d) hold buffers
     - 0.125 (0.156), of which equalizer inputs 0.089, register to register 0.020, LLR inputs 0.010, scan hops 0.004, crossings 0.001, MAC inputs 0.0002, and APB, pclk, scan inputs and reset 0.000 in the window
     - Each cause's own power. The equalizer buffers (316) stay as the cost of the port-register check and the LLR input buffers (147) stay untouched by the recovery stage, so a clock fix can take at most 0.025 mW.
   * - (e) spares
     - 0.112 (0.140)
     - The 613 spare cells' power, all internal power of the spare flops' clock pins. Each of the 92 spare flops takes about 1.2 uW at 1.0 GHz, so spare flops added near the register file and the decision unit cost as much.

Without the LLR slot entries, the parts that release 3.1's steps aim at (hang and delay buffers, the leaf buffers back to release 2.1's size, the other kept groups, the threshold-voltage recovery and the hold buffers that a clock fix can take) sum to about 2.0 mW, with some overlap, of the 3.02 mW needed. The aim therefore rests on gating the slot entries (1.21 mW), which fits the area limit only if little else is gated, or on the tree's own threshold voltage (0.81 mW), which none of those steps changes.

Commands
--------

The hold-classes session needs a flow folder, so ``build/rel7_flow`` holds links to release-7's ``16_eco.odb``, ``16_eco.def``, ``16_eco.spef`` and the DEF of ``11_cts_repair``, ``12_global_route`` and ``16_eco_fast``::

    make hold-buffer-list FLOW_DIR=build/rel7_flow FLOW_THREADS=4
    make power-split POWER_SPLIT_RUN=.../rel7/signoff/patna_sfe \
        POWER_SPLIT_HOLD=build/rel7_flow/reports/hold_buffer_list.txt POWER_SPLIT_NAME=release-7
    make power-split POWER_SPLIT_GRADE=1250 POWER_SPLIT_RUN=.../rel7/signoff/patna_sfe-1250 \
        POWER_SPLIT_HOLD=build/rel7_flow/reports/hold_buffer_list.txt POWER_SPLIT_NAME=release-7-1250
    make power-split POWER_SPLIT_RUN=.../rel6/signoff/patna_sfe POWER_SPLIT_HOLD= \
        POWER_SPLIT_ACTIVITY=0 POWER_SPLIT_NAME=release-6
    make power-split-bad POWER_SPLIT_RUN=.../rel7/signoff/patna_sfe \
        POWER_SPLIT_HOLD=build/rel7_flow/reports/hold_buffer_list.txt

The hold list counts 904 buffers (316 equalizer inputs, 176 APB inputs, 147 LLR inputs, 87 register to register, 69 pclk, 45 scan hops, 33 scan inputs, 22 crossings, 7 MAC inputs, 2 reset inputs), as release-7's hold report. The three splits passed::

    power-split: PASS 30484 kit cells in 120 groups, 15.1748 mW against 15.1748 mW in the report
    power-split: PASS 30484 kit cells in 120 groups, 19.0211 mW against 19.0211 mW in the report
    power-split: PASS 29373 kit cells in 111 groups, 14.0845 mW against 14.0845 mW in the report

``make power-split-bad`` passed on three copies of the run folder, one with the switching field taken off the first register line, one with a hold buffer renamed and one whose report gives 0.002 mW more than its instances, and on a copy of the netlist in which the first AO32 drives a net of its own, so that no load reaches it or the cell that fed only it::

    power-split: FAIL unread line 258954 of build/checks/power/split/bad/field/power/instances.tsv: u_apb.apb_prdata[0]$_DFF_P_ ...
    power-split-bad: PASS the check failed on an instance line with a field missing
    power-split: FAIL instance hold6101_moved (BUFx2_ASAP7_75t_R) is unknown to the connectivity of build/checks/power/split/bad/unknown/layout/final.v
    power-split-bad: PASS the check failed on an instance that the layout does not hold
    power-split: FAIL kit cells sum to 15.1748 mW, the report's total less macros gives 15.1768 mW
    power-split-bad: PASS the check failed on a report whose total is 0.002 mW above its instances
    power-split: FAIL 2 instances in no group, the first _25797_
    power-split-bad: PASS the check failed on a netlist with one AO32 that drives nothing

Unchecked
---------

- Release 2.1's split has no hold classes and no activity (its flow folder was not rebuilt and its RTL was not simulated), so its hold buffers are one group and its bound of input-pin switching takes every gate as open.
- The value-change shares are lower bounds of the load shares, and each bound of (b) is an upper bound for that reason too.
- The attribution of other logic to units follows the nearest load. A cell shared by two units goes to the one that the search reaches first, and the leaf buffer split between register groups is by flop count, not by wire.
- The internal-power ratio of an RVT cell to its LVT or SLVT version is the ratio of the means of all their internal-power table entries, not the power at each cell's own slew and load.
- Nothing here was built or signed off. The bounds are to be checked against the power of each step on the placed or global-routed block.
