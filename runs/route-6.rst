route-6: the payload word in the east strip, and the repair folded into the stages
==================================================================================

Two changes of the plan were made on route-5's flow. The compressor's output word crossed the die in trial-1 and route-5, so the placement script keeps it in the east strip, and the trial's repair by Vt and sizing became the repair of the real stages, with buffering allowed. ``make route`` ran at commit e4e4950 with 8 threads, and sign-off's timing group ran on the result (``signoff run signoff/patna_sfe-1250.toml --only timing -j 4 --out build/so-1250-timing``, 19 minutes).

Placement region
----------------

``flow/global_place.tcl`` finds the compressor lanes' output registers and ``u_packer.out_data`` by their names (``payload_launch`` and ``payload_capture`` in the settings) and every cell between them through the timing graph: the fan-out cells of the lane outputs that also lie in the fan-in of ``out_data`` (rounding, saturation, the slot and write muxes, 1,153 cells). They join the east crossing region with the clk_div2 output stage. Two boxes failed at the global route before the one kept:

.. list-table::
   :header-rows: 1

   * - try
     - members
     - box
     - global route
   * - a
     - lanes, ``out_data``, cells between
     - the whole east strip, x 184.8 to 218.7 um, full height
     - 180 tracks over on 175 gcell edges, 16 at the end, worst at (181.3, 5.7) um where the 13 um south of IQ bank 3 enters the strip
   * - b
     - lanes and every register that they load (slots, the output buffer, ``out_data``: 1,296), cells between
     - the whole east strip
     - 6,836 tracks over on 3,905 edges; the lanes went to the north end of the strip, 70 um from the registers that they load
   * - route-6
     - as a
     - the strip over the span of the mac pins (y 19.1 to 57.7 um) and 15 um round it, y 4.1 to 72.7 um
     - no overflow

The worst lane to ``out_data`` end reads +50.3 ps at placement, against +38.2 ps in route-5.

Repair
------

``flow/repair.tcl`` holds the setup repair of ``11_cts_repair``, ``12_global_route`` and the slow round on the routes: ``repair_timing -setup`` with the moves ``sizeup,sizedown,vt_swap,buffer``, no pin swaps, copies, buffer removal or last-gasp changes of the clock tree, within the placement density of 70%; the tool hook adds no placing again, no rebuilt cones and no copied registers. Every cell between an LLR port and its first register, hold buffers included, is held with ``set_dont_touch`` in every repair, hold too (run llr-hold-1). A first try held them only in the setup repairs, and the hold repair on the global routes swapped 15 LLR input buffers from BUFx3 SLVT to BUFx2 and BUFx4 RVT, which the guard stopped. The guard of each repair stage fails on a changed or moved fixed cell (spares, tie pairs, taps, macros), on a Vt swap or a larger size of an LLR input cell, and on an SLVT share over 28%, and writes the shares to ``reports/STAGE_cells.txt``. The rounds on the routes now leave every end at least ``eco_margin`` (1 ps), setup at SS and hold at FF.

Result
------

.. list-table:: Flow's timer at 0.8 ns, func mode, and sign-off where run (ps)
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup WNS at SS, placement estimate after repair
     - +29.5
     - +40.8
   * - setup WNS at SS, global routes after repair
     - +20.1
     - +19.9
   * - setup WNS at SS, routed (flow)
     - +36.1
     - +21.2
   * - hold WNS at FF, func and shift, routed (flow)
     - +0.8, +0.2
     - +1.2, +1.1
   * - setup WNS at SS, func, sign-off
     - not run
     - +23.1 (``eq_gn_tdata[41]`` to ``u_ingress.gn_head[41]``)
   * - hold WNS at FF, func and shift, sign-off
     - not run
     - +1.2, +1.2
   * - cells, RVT, LVT, SLVT, placed utilization
     - 30,002, 91.6%, 4.8%, 3.6%, 58.4%
     - 30,915, 84.1%, 9.0%, 6.9%, 58.8%
   * - hold buffers
     - 976
     - 912

Sign-off's timing group failed on two items:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 262 s
           fail pending/setup/func/SS: nothing fails under the pending row patna_sfe-1250:slack:setup/func/SS: remove the row
   FAIL  clocks       18 of 19 items passed, 1138 s
           fail port_skew/func/SS/clk_core: 0.045187 ns (at most 0.04), u_ingress.sym_spare[83]$_DFFE_PP_/CLK at 0.2188, mean 0.264; 425 of 707 port registers over

The equalizer port registers are hung 45 ps ahead of the clk_core mean for hold at FF (specification, Clocks), and on the routes they lay 45.2 ps ahead, over the 5% of the 0.8 ns period that sign-off allows them (50 ps at 1.0 GHz). Run route-7 takes the lead down. Sign-off also read 122.4 ps of clock skew and the clk_div2 registers 74 ps after the clk_core port mean at SS.

Classes
-------

From ``make stage-classes``, placement estimate (11_cts_repair) and global routes (12_global_route):

.. code-block:: text

   class                             ends   worst at placement  worst on global routes  under +35 on global routes
   SRAM read, from a fakeram output  184    +57.7               +151.5                  0
   running exponent maximum          127    +271.6              +231.1                  0
   decision and configuration        1003   +42.9               +36.8                   0
   clock-gate enables                56     +42.8               +42.2                   0
   equalizer ports (eq_*)            667    +48.0               +17.9                   36
   LLR ports (llr_*)                 288    +560.0              +607.6                  0
   MAC ports (mac_*)                 509    +106.7              +95.2                   0
   APB ports (apb_*)                 78     +5244.3             +5085.8                 0
   resets                            216    +61.2               +52.6                   0
   the rest                          11443  +40.8               +23.3                   2
   clk_core to clk_div2              259    +267.7              +223.9                  0
   clk_div2 to clk_core              273    +75.5               +35.0                   1
   clk_core to clk_div4              1      +494.7              +514.8                  0
   clk_div4 to clk_core              1103   +54.9               +41.0                   0
   all                               15783  +40.8               +17.9                   39

No class fails. The equalizer ports are the thinnest on the global routes, since the port registers capture 45 ps early.

Hold buffers by cause
---------------------

``make hold-classes`` on route-6 against release 2.0's 627: LLR inputs 266 (127), APB inputs 186 (177), into SRAMs 123 (1), register to register 94 (149), equalizer inputs 80 (76), scan hops 69 (54), pclk 56 (5), scan inputs 28 (34), MAC and reset inputs 10 (4). The SRAM class came from IQ banks 2 and 3, whose clock pins reached only 43 and 29 ps of their 60 ps lead on the routes, and the LLR class from the clk_div4 registers lying 17 ps after the clk_core mean at SS.

Unchecked
---------

Sign-off at 1.0 GHz was not run on this layout, nor the project's clock and crossing reports. The picture of the layout was looked at with ``flow/placement_picture.py`` and not kept.
