trial-1: Vt and sizing alone at 1.25 GHz
========================================

The 1.25 GHz grade gives clk_core 0.8 ns, and its budget (PATNA-SFE architecture, section Release 3.0: 1.25 GHz speed grade) takes about 194 ps from every clk_core path, so release 2.1's worst path (+86.7 ps at 1.0 GHz) would end near -107 ps. This trial measured how far Vt and sizing alone carry the same RTL before any RTL or floorplan change is planned. Main's flow ran unchanged from synthesis through the clock tree with ``constraints/func_1250.sdc`` in a folder of its own (``build/trial/flow``), and the repair after the tree was replaced by one that may only swap cells to other Vt flavors and sizes (``flow/trial_repair.tcl``). Two runs were made on the same clock tree: trial-1 with the flow's own setup margin (stage ``11_trial_1``), and trial-2, which aims 35 ps further (stage ``11_trial_2``).

``make trial`` ran trial-1 at commit a843680 from an empty folder with 4 threads in 113 s (synthesis 5 s, floorplan to placement 19 s, clock tree 60 s, the repair stage 29 s). An earlier run from an empty folder took 111 s and wrote the same lists of ends, byte for byte. ``make trial TRIAL_RUN=trial-2`` at commit ddc9daa then took 31 s on the same clock tree, and a second time wrote the same lists of ends. ``make trial-classes`` took about 30 s a run and ``make trial-routes`` 25 to 30 s.

Every figure here is the flow's own timer, functional mode, SS with 5% OCV, with the scenes defined before the constraints are read, as in the flow's own repair after the tree. The timer times the inputs of a gate that share a net as switching together, as releases 2.0 and 2.1 were built (``multi_input_switching`` 1). Run timer-1 later showed that sign-off's timer takes each input alone and reads such paths up to 37 ps better on release 2.1's layout, so these figures lean to the pessimistic side. The figures at placement are on the placement estimate, and those on global routes on the routes' estimate.

Settings
--------

The repair is ``repair_timing -setup`` with the moves ``sizeup,sizedown,vt_swap`` and a setup margin of 10 ps in trial-1 (the flow's own) and 45 ps in trial-2. Buffering, buffer removal, pin swaps, gate copies, rebuilt cones, register copies, cell moves and the finishing steps that change the clock tree are all off, and utilization is held to the placement density of 70%. The router's setup repair ends with a hold pass that buffered two ends in a first try even with buffering off, so every net is held with ``set_dont_touch`` for the call. Hold is left to the global routes, as in the flow. ``detailed_placement`` then legalizes the resized cells.

A guard compares every instance before and after the repair, by its pins and nets and its cell family (a clock inverter counts as an inverter), holds the clock cells as they were and the SLVT share to the 28% limit, and stops the stage on any difference. ``make trial-repair-bad`` runs the same script with buffering, pin swaps and copies allowed and a 1% SLVT limit, and the guard stopped it with 1,328 faults (251 cells added, 1,076 cells rewired, SLVT 5.7%).

Synthesis at 0.8 ns gave 24,063 cells (7,226 registers) and 3,677.7 um2 of standard cells by Liberty area, against 24,001 cells and 3,659.7 um2 for release 2.0's synthesis at 1.0 ns, with 714 LVT and 498 SLVT cells against 444 and 240. Synthesis reported the 800 ps clock met by 1 ps on its own estimate.

trial-2 was made for the cause that trial-1 showed on the global routes. There the compressor's output word into the packer kept only +14.5 ps, because the placement estimate prices its long nets below what they route, and the repair had stopped once the placement estimate met its margin. Aiming the repair 35 ps further, the largest difference seen so far between the flow's timer and sign-off's on one path, has it size those drivers for the routes as well.

Result
------

.. list-table:: Timing of the trial before and after the repair, flow's timer (make trial and make trial-routes)
   :header-rows: 1

   * - figure
     - 10_cts (before)
     - trial-1
     - trial-2
   * - setup WNS, func, SS
     - -104.8 ps
     - +38.3 ps
     - +41.7 ps
   * - setup TNS, func, SS
     - -740.3 ps
     - 0
     - 0
   * - failing setup ends, func, SS
     - 11
     - 0
     - 0
   * - setup WNS, func, SS, on global routes
     -
     - +14.5 ps
     - +28.0 ps
   * - setup WNS, func, FF and shift, SS
     - +139.0 ps, +4,793.8 ps
     - +152.6 ps, +4,937.4 ps
     - +151.8 ps, +4,962.6 ps
   * - hold WNS and TNS, func, FF (before any hold repair)
     - -46.2 ps, -1,550.1 ps
     - -46.2 ps, -1,157.7 ps
     - -45.6 ps, -1,307.9 ps
   * - hold WNS and TNS, func, FF, on global routes
     -
     - -46.2 ps, -703.1 ps
     - -45.1 ps, -695.3 ps
   * - ends that miss hold at FF on global routes, func and shift
     -
     - 73, 154
     - 74, 157
   * - cells changed (Vt alone, size alone, both)
     -
     - 3,261, 798, 1,550
     - 4,006, 857, 1,678
   * - RVT, LVT, SLVT of 28,934 cells
     - 83.0%, 5.1%, 11.9%
     - 79.0%, 12.6%, 8.5%
     - 74.5%, 15.4%, 10.1%
   * - placed utilization (cells, taps and macros over the core)
     - 58.1%
     - 58.0%
     - 58.0%

No cell was added, removed or rewired in either run, and no clock cell changed. Legalizing moved 388 resized cells by up to 1.40 um in trial-1 (478 by up to 1.67 um in trial-2) and pushed 265 unchanged cells by up to 0.92 um (303 by up to 0.81 um). The SLVT share fell in trial-1, since the repair sizes every cell for slack and area together and took SLVT cells off paths with slack, most of them from synthesis. ``make check-slvt`` on trial-1's DEF read 2,449 of 28,934 cells SLVT (8.5%).

Release 2.1's worst path at 1.0 GHz, ``u_regs.cfg_shift[1]`` to ``u_decision.ram_wdata[23]``, reads +28.3 ps before the repair and +62.8 ps after trial-1. The budget's -107 ps subtracts 194 ps from the slack that release 2.1's repair left, but that repair stops at its margin and then sizes for area, so its slack is no measure of what the logic reaches. Synthesis at 0.8 ns and the Vt and size swaps recovered the rest.

Classes
-------

An end is counted once for each clock that launches into it, with the worst path from that clock, and once more for paths that start in the reset block. A mac_tdata register therefore counts under the MAC ports for mac_tready, under clk_core to clk_div2 for the output word, and under the resets for the core reset. Scan inputs count too, since the timer checks them in functional mode. The first rule that matches takes the end.

.. list-table:: Classes in the order in which they are tried
   :header-rows: 1

   * - order
     - class
     - rule
   * - 1
     - eq_* ports, llr_* ports, mac_* ports, apb_* ports
     - a port at either end, by the port's prefix (rst_core_n and presetn go to the resets, other ports to the rest)
   * - 2
     - resets
     - a start in ``u_resets``
   * - 3
     - clk_core to clk_div2, clk_div2 to clk_core, clk_core to clk_div4, clk_div4 to clk_core
     - launch and capture clocks differ, and both are clk_core, clk_div2 or clk_div4
   * - 4
     - SRAM reads
     - a start at a macro
   * - 5
     - clock-gate enables
     - an end at a clock gate
   * - 6
     - running exponent
     - an end in ``u_exponent``, the exponent tracker, whose OR accumulators hold the running exponent of each PRB in the one-cycle loop, and its leading-one registers
   * - 7
     - decision and configuration
     - an end in ``u_decision``, or a start in ``u_regs.cfg_*``
   * - 8
     - the rest
     - every other end

``checks/trial_classes.tcl`` applies them to the lists that the stage writes and stops on a line that it can't read (``make trial-classes-bad``). The column under +35 counts ends within the largest difference seen so far between the flow's timer and sign-off's. No end is in it in either run.

.. list-table:: Setup ends by class at SS, trial-1 (make trial-classes), ps
   :header-rows: 1

   * - class
     - ends
     - failing before
     - WNS before
     - TNS before
     - failing after
     - WNS after
     - TNS after
     - under +35 after
   * - eq_* ports
     - 651
     - 0
     - +6.1
     - 0.0
     - 0
     - +51.1
     - 0.0
     - 0
   * - llr_* ports
     - 289
     - 0
     - +569.1
     - 0.0
     - 0
     - +602.9
     - 0.0
     - 0
   * - mac_* ports
     - 519
     - 6
     - -104.8
     - -608.1
     - 0
     - +167.0
     - 0.0
     - 0
   * - apb_* ports
     - 79
     - 0
     - +5267.4
     - 0.0
     - 0
     - +5269.4
     - 0.0
     - 0
   * - resets
     - 1144
     - 0
     - +29.4
     - 0.0
     - 0
     - +128.2
     - 0.0
     - 0
   * - clk_core to clk_div2
     - 259
     - 0
     - +39.5
     - 0.0
     - 0
     - +310.9
     - 0.0
     - 0
   * - clk_div2 to clk_core
     - 277
     - 0
     - +49.4
     - 0.0
     - 0
     - +88.1
     - 0.0
     - 0
   * - clk_core to clk_div4
     - 1
     - 0
     - +524.4
     - 0.0
     - 0
     - +521.0
     - 0.0
     - 0
   * - clk_div4 to clk_core
     - 1103
     - 0
     - +22.5
     - 0.0
     - 0
     - +72.2
     - 0.0
     - 0
   * - SRAM reads
     - 184
     - 0
     - +145.3
     - 0.0
     - 0
     - +138.6
     - 0.0
     - 0
   * - clock-gate enables
     - 56
     - 1
     - -23.5
     - -23.5
     - 0
     - +57.0
     - 0.0
     - 0
   * - running exponent
     - 128
     - 0
     - +171.4
     - 0.0
     - 0
     - +197.2
     - 0.0
     - 0
   * - decision and configuration
     - 558
     - 1
     - -6.8
     - -6.8
     - 0
     - +38.3
     - 0.0
     - 0
   * - the rest
     - 13827
     - 3
     - -49.7
     - -101.8
     - 0
     - +48.4
     - 0.0
     - 0
   * - all classes
     - 19075
     - 11
     - 
     - -740.2
     - 0
     - 
     - 0.0
     - 0

.. list-table:: Setup ends by class at SS, trial-2 (make trial-classes), ps
   :header-rows: 1

   * - class
     - ends
     - failing before
     - WNS before
     - TNS before
     - failing after
     - WNS after
     - TNS after
     - under +35 after
   * - eq_* ports
     - 653
     - 0
     - +6.1
     - 0.0
     - 0
     - +46.1
     - 0.0
     - 0
   * - llr_* ports
     - 289
     - 0
     - +569.1
     - 0.0
     - 0
     - +627.3
     - 0.0
     - 0
   * - mac_* ports
     - 519
     - 6
     - -104.8
     - -608.1
     - 0
     - +166.8
     - 0.0
     - 0
   * - apb_* ports
     - 79
     - 0
     - +5267.4
     - 0.0
     - 0
     - +5269.4
     - 0.0
     - 0
   * - resets
     - 1144
     - 0
     - +29.4
     - 0.0
     - 0
     - +143.1
     - 0.0
     - 0
   * - clk_core to clk_div2
     - 259
     - 0
     - +39.5
     - 0.0
     - 0
     - +320.1
     - 0.0
     - 0
   * - clk_div2 to clk_core
     - 277
     - 0
     - +49.4
     - 0.0
     - 0
     - +102.9
     - 0.0
     - 0
   * - clk_core to clk_div4
     - 1
     - 0
     - +524.4
     - 0.0
     - 0
     - +525.3
     - 0.0
     - 0
   * - clk_div4 to clk_core
     - 1103
     - 0
     - +22.5
     - 0.0
     - 0
     - +85.6
     - 0.0
     - 0
   * - SRAM reads
     - 184
     - 0
     - +145.3
     - 0.0
     - 0
     - +152.8
     - 0.0
     - 0
   * - clock-gate enables
     - 56
     - 1
     - -23.5
     - -23.5
     - 0
     - +69.3
     - 0.0
     - 0
   * - running exponent
     - 128
     - 0
     - +171.4
     - 0.0
     - 0
     - +206.9
     - 0.0
     - 0
   * - decision and configuration
     - 558
     - 1
     - -6.8
     - -6.8
     - 0
     - +41.7
     - 0.0
     - 0
   * - the rest
     - 13823
     - 3
     - -49.7
     - -101.8
     - 0
     - +61.7
     - 0.0
     - 0
   * - all classes
     - 19073
     - 11
     - 
     - -740.2
     - 0
     - 
     - 0.0
     - 0

Worst paths
-----------

No class is left failing in either run. The worst path of each class after trial-1's repair, from ``make trial-classes`` (levels count the cells between the registers, and the clock figures are the late arrival at the launch register and the early one at the capture register):

.. list-table:: Worst path of each class on 11_trial_1, trial-1 (make trial-classes)
   :header-rows: 1

   * - class
     - slack (ps)
     - levels
     - RVT / LVT / SLVT
     - cells (ps)
     - wires (ps)
     - largest fanout
     - nets (um)
     - launch clock (ps)
     - capture clock (ps)
   * - eq_* ports
     - +51.1
     - 7
     - 0 / 0 / 7
     - 173.0
     - 9.4
     - 48
     - 56.5
     - port
     - 218.2
   * - llr_* ports
     - +602.9
     - 9
     - 8 / 1 / 0
     - 495.7
     - 87.5
     - 15
     - 280.2
     - port
     - 261.1
   * - mac_* ports
     - +167.0
     - 8
     - 0 / 0 / 8
     - 216.7
     - 53.6
     - 17
     - 169.2
     - port
     - 260.3
   * - apb_* ports
     - +5269.4
     - 6
     - 6 / 0 / 0
     - 345.5
     - 7.1
     - 40
     - 46.7
     - port
     - 279.8
   * - resets
     - +128.2
     - 11
     - 7 / 3 / 1
     - 440.7
     - 16.8
     - 6
     - 114.8
     - 307.9
     - 254.2
   * - clk_core to clk_div2
     - +310.9
     - 7
     - 0 / 1 / 6
     - 256.9
     - 27.3
     - 13
     - 127.3
     - 304.3
     - 259.2
   * - clk_div2 to clk_core
     - +88.1
     - 14
     - 0 / 3 / 11
     - 469.7
     - 56.4
     - 13
     - 263.8
     - 305.2
     - 256.2
   * - clk_core to clk_div4
     - +521.0
     - 1
     - 0 / 1 / 0
     - 17.0
     - 0.1
     - 2
     - 4.0
     - 306.0
     - 261.3
   * - clk_div4 to clk_core
     - +72.2
     - 11
     - 1 / 4 / 6
     - 513.8
     - 9.9
     - 4
     - 85.3
     - 305.6
     - 258.3
   * - SRAM reads
     - +138.6
     - 10
     - 2 / 8 / 0
     - 379.2
     - 4.4
     - 5
     - 27.6
     - 229.1
     - 249.8
   * - clock-gate enables
     - +57.0
     - 13
     - 0 / 0 / 13
     - 392.7
     - 7.5
     - 6
     - 76.7
     - 307.0
     - 148.8
   * - running exponent
     - +197.2
     - 9
     - 1 / 3 / 5
     - 415.1
     - 50.8
     - 34
     - 275.9
     - 306.4
     - 257.5
   * - decision and configuration
     - +38.3
     - 19
     - 0 / 0 / 19
     - 518.1
     - 19.8
     - 8
     - 107.8
     - 301.6
     - 250.0
   * - the rest
     - +48.4
     - 14
     - 2 / 1 / 11
     - 562.0
     - 30.9
     - 9
     - 139.0
     - 308.5
     - 255.2

The crossings clk_core to clk_div2 (+310.9 ps) and clk_core to clk_div4 (+521.0 ps), the LLR and APB ports and the running exponent are far from the limit. The classes under +60 ps are read below.

Decision and configuration, +38.3 ps in trial-1 and +41.7 ps in trial-2, from ``u_decision.tag[17]`` (``tag[21]`` in trial-2) to ``u_decision.credit[13]``. This is stage 5 of the decision unit, with the user compare of the grant merge (``grant_user == user``), an OR tree, the merge mux and the 15-bit credit add, 19 levels with four full adders in the carry. Every cell is SLVT already in trial-1, so Vt has nothing left, and sizing took it from -6.8 ps to +38.3 ps. A 35 ps higher aim gained only 3.4 ps more, so this path is at the end of what Vt and sizing give. The tag registers sit behind ``u_tag_gate`` and arrive late at 301.6 ps, against 250.0 ps at the credit registers behind ``u_compare_gate`` (20.7 ps of common path is credited back). The cheapest further margin is in the clock. Hanging ``u_tag_gate`` at the level of the compare gate would give back most of that difference, and the tag loads once per PRB, so its hold paths from re_tag are the ones to watch. An RTL change would register the user match in stage 4, where the tag has been held since stage 1. It adds no cycle (latency stays at 18 of 20), but a grant that arrives in stage 5 would then go to the register slots instead of the merge, which the interface manual's grant rules must be checked against.

The rest, +48.4 ps in trial-1, runs from ``u_compressor.g_lane[0].u_lane.round`` to ``u_packer.out_data[84]`` through the lane's rounding increment (a chain of OR cells), the 9-bit saturation and the packer's write mux, 14 levels, 11 of them SLVT. Two nets of 34.3 and 82.7 um carry the word from the lanes east of the IQ banks to the output register under the mac pins, and on the global routes this is the worst path of the block (+14.5 ps in trial-1, +28.0 ps in trial-2). trial-2 moved the class's worst end at placement to the LLR slot count (``u_llr.free_slot[0]`` to ``u_llr.stored[5]``, +61.7 ps). A region that keeps the lane outputs and ``out_data`` together in the east strip would shorten the wires, and is the change that the routes ask for first. A register on the compressor's output word would add one cycle to every payload word, so a PRB behind another packet would wait one cycle more (the derived worst pair from 17 to 18 cycles, the measured 18 to 19 of 20).

eq_* ports, +51.1 ps in trial-1 and +46.1 ps in trial-2, from ``eq_gn_tvalid`` to ``u_ingress.gn_ready``. The path has 7 levels, all SLVT in trial-1, with a buffer that drives 48 loads over 39 um. The input arrives 450 ps into the 800 ps period, and the port registers are hung 45 ps ahead of the free registers (specification, Clocks) to hold at FF, which this path pays for (capture at 218.2 ps). Margin would come from sizing the fanout buffer or a smaller lead, traded against hold at FF, not from Vt. On trial-2's global routes it reads +36.6 ps.

Clock-gate enables, +57.0 ps in trial-1 and +69.3 ps in trial-2, from ``u_llr.llr_head_closed_seq[5]`` to the enable of a queue gate of the packer (``u_packer.g_queue[3].u_queue_gate`` in trial-1), 13 levels, all SLVT. The gate's clock pin arrives at 148.8 ps, about 105 ps ahead of the registers, since each gate sits one level up with its own tree below it (specification, Clock gating). That lead is the path's main cost, and Vt has nothing left on it.

The four classes that failed before the repair were closed by it:

.. list-table:: Classes that failed on 10_cts, from the path reports of make trial-classes
   :header-rows: 1

   * - class
     - before
     - path before the repair
     - trial-1
   * - mac_* ports
     - -104.8 ps
     - ``mac_tready`` to ``u_packer.mac_tdata[109]``, 9 levels (4 RVT), the enable of 256 output registers through a chain of INVx1 and INVx2, 238 um of nets
     - +167.0 ps, the chain sized to INVx2 to INVx8, all SLVT
   * - the rest
     - -49.7 ps
     - ``u_packer.queue_count[0]`` to ``u_compressor.request_exps[6]``, 12 levels (5 RVT), two RVT drivers of 27 and 28 loads over 62 and 74 um
     - +80.7 ps at the worst compressor end
   * - clock-gate enables
     - -23.5 ps
     - ``u_compressor.shift_word_end`` to the enable of ``u_packer.g_buffer[3].u_buffer_gate``, 9 levels, a slew buffer on a 94.5 um net, capture at 128.4 ps
     - +57.0 ps for the class
   * - decision and configuration
     - -6.8 ps
     - as after the repair, 18 of 19 cells SLVT
     - +38.3 ps

Global routes
-------------

``make trial-routes`` routes a trial stage globally and times it on the routes' estimate, as the flow's next stage does before its repair, and saves nothing. From trial-1:

.. code-block:: text

   scene       setup WNS   setup TNS  hold WNS    hold TNS
   func_slow        14.5         0.0     -35.6       -65.8
   func_fast       151.5         0.0     -46.2      -703.1
   shift_slow     4940.5         0.0     -67.5     -2135.7
   shift_fast     5263.3         0.0     -53.7     -2284.1

   worst setup paths, func_slow
       14.5  u_compressor.g_lane[1].u_lane.round$_DFF_P_/QN -> u_packer.out_data[65]$_DFFE_PP_/D
       21.5  u_compressor.g_lane[0].u_lane.round$_DFF_P_/QN -> u_packer.out_data[52]$_DFFE_PP_/D
       21.6  u_compressor.g_lane[3].u_lane.round$_DFF_P_/QN -> u_packer.out_data[64]$_DFFE_PP_/D

and from trial-2:

.. code-block:: text

   func_slow        28.0         0.0     -34.4       -61.2

   worst setup paths, func_slow
       28.0  u_compressor.g_lane[1].u_lane.round$_DFF_P_/QN -> u_packer.out_data[65]$_DFFE_PP_/D
       33.2  u_compressor.g_lane[0].u_lane.round$_DFF_P_/QN -> u_packer.out_data[52]$_DFFE_PP_/D
       34.8  u_compressor.g_lane[1].u_lane.round$_DFF_P_/QN -> u_packer.out_data[31]$_DFFE_PP_/D
       36.6  eq_gn_tvalid -> u_ingress.gn_ready$_DFF_P_/D
       38.5  u_regs.cfg_shift[1]$_DFFE_PP_/QN -> u_decision.ram_wdata[22]$_DFF_P_/D

In trial-1 the seven worst ends on the routes are all the compressor's output word into ``out_data``. The same step cost release 2.0 at 1.0 GHz 8.8 ps (+78.4 ps to +69.6 ps), and trial-1 23.8 ps. trial-2 gained 13.5 ps there, but three ends of the word stay under +35 ps. Hold on the routes before their repair is about the same in both runs, and against release 2.0 at the same step (functional hold WNS -19.0 ps, TNS -519.6 ps) it is worse, since the netlist at 0.8 ns is faster and the Vt swaps shortened paths.

Hold
----

Swapping to faster flavors shortens paths. The hold slack at FF of every end was taken on the same netlist before and after each repair, with the placement estimate:

.. list-table:: Hold ends at FF whose slack fell by 0.1 ps or more in the repair, trial-1
   :header-rows: 1

   * - mode
     - ends
     - now below 0, met before
     - below 0 before, lower now
     - from 0 to +5 now
     - largest fall
     - mean fall
   * - func
     - 2335
     - 0
     - 42
     - 10
     - 29.0
     - 3.8
   * - shift
     - 2342
     - 0
     - 50
     - 2
     - 29.0
     - 4.0

.. list-table:: Hold ends at FF whose slack fell by 0.1 ps or more in the repair, trial-2
   :header-rows: 1

   * - mode
     - ends
     - now below 0, met before
     - below 0 before, lower now
     - from 0 to +5 now
     - largest fall
     - mean fall
   * - func
     - 2844
     - 5
     - 63
     - 31
     - 24.8
     - 4.0
   * - shift
     - 2852
     - 2
     - 80
     - 24
     - 30.9
     - 4.0

No end that met hold at FF misses it after trial-1. The largest falls are on ends with room, such as ``u_buffer.u_iq_bank0`` write data bit 17 (+102.7 to +73.7 ps) and ``u_packer.mac_tdata[6]`` in shift (+100.8 to +72.1 ps). Of the ends that already missed, the lowest are the scan inputs of ``spare_grid42_flop_1`` (-39.8 to -40.0 ps) and ``u_packer.out_data[158]`` (-24.6 to -24.9 ps), and the equalizer symbol skid registers fell by up to 1.7 ps (``u_ingress.sym_spare[33]``, -5.3 to -7.0 ps in func, -8.5 to -10.1 ps in shift). Hold TNS at FF improved overall, since the repair also sized cells down on paths with slack. trial-2 made 5 functional and 2 shift ends miss that met before, and left 31 functional ends between 0 and the flow's hold margin of 5 ps, against 10 after trial-1. All of these are padded on the global routes in the flow.

Picture
-------

``make trial-picture`` draws trial-1's repaired placement into ``doc/trial_1250.png`` with ``flow/placement_picture.py`` in its ``vt`` mode, which colours every cell by its threshold voltage (RVT 22,848 cells, 79.0%; LVT 3,637, 12.6%; SLVT 2,449, 8.5%). The fast cells gather in the decision and register area around the user-state SRAM, in the channels between the IQ banks where the compressor lanes sit, and along the south edge toward the packer and the east crossing region.

.. image:: ../doc/trial_1250.png
   :width: 720

Conclusion
----------

Synthesis at 0.8 ns with Vt and sizing after the tree meets the 1.25 GHz grade at the flow's timer, with +38.3 ps at placement and +14.5 ps on the global routes (trial-1), 0 failing ends, 8.5% SLVT and no change in utilization. No RTL change and no floorplan change is needed to reach the routes. Aiming 35 ps further (trial-2) gives +41.7 ps and +28.0 ps for 10.1% SLVT, 15.4% LVT and 5 functional and 2 shift hold ends that newly miss at FF, and shows where Vt and sizing end. The decision unit's credit update gains almost nothing more, and the compressor's output word into the packer stays under the 35 ps that the two timers can differ by. That word is the class to give margin first, by placing the lane outputs and ``out_data`` together or, at one cycle of latency, by a register on the compressor's output. The credit update comes next, by the clock of ``u_tag_gate`` or by the user match one stage earlier, which adds no cycle.

Main's stages are untouched. The trial runs in a folder of its own, its hook lies below ``tools/hooks`` where the stages' hash does not reach, and the hashes of every stage of releases 2.0 and 2.1 (19 flow stages, 7 ECO stages), recomputed on this branch against main's release build, equal the built ones.

Unchecked
---------

- Nothing was routed in detail or extracted, and sign-off was not run on either layout. The global routes were only timed. In release 2.0 the flow's timer read +78.4 ps after the repair on the placement estimate, and sign-off +86.8 ps on the routed block, but the flow's timer and sign-off's differ by up to 35 ps on one path of release 2.1, which is more than what trial-1 keeps on the global routes.
- Hold was not repaired, and its cost in buffers at 0.8 ns is open.
- The repaired netlists were not proved equal to the RTL. The guard checks every cell's pins, nets and cell family, which a Vt or size swap keeps.
- One placement draw only, with the flow's seed.
- SRAM paths rest on the typical-only fakeram views and are estimates.
