route-8: an early tap in the east strip
=======================================

route-7 missed the specification's clock targets on the routes because the branches of the east strip hung on tree nets that were too late for them: four slot gates 52 to 71 ps after the clk_core mean, and the clk_div2 registers 76 ps after it. route-8 makes two changes for that cause.

- ``flow/cts.tcl`` gives the trunk a spur. A BUFx16f on the trunk's north run, at the height of the middle of the east crossing region, drives an M6 wire with the trunk's rule east to a second buffer at the middle of the region. Branches take a tap on the spur like any tree net; a spur buffer that nothing hangs on is taken out, as the end buffer was here.
- The compressor's slot registers (``u_compressor.g_slot``) join the payload word in the region (``payload_launch``), so that they and their gates lie beside the lanes and the spur instead of at the north end of the strip.

``make route`` ran at commit f2fcb43 with 8 threads in 8 minutes, and sign-off's timing group ran at both grades on the result, one after the other with 4 cores each (16 and 19 minutes). A first try at 6fc66da named the spur's first net as its buffer, and sign-off's parasitics check read that net as open (``1 of 31349 loaded nets have no or partial parasitics: clock_spur_branch``). With the nets named apart the layout came out the same, end for end in the flow's reports, and the check passed. ``make route`` from an empty build folder (``FLOW_DIR=build/repro``) at commit 5c8c605 rebuilt the synthesized netlist and the routed DEF byte for byte in 4 min 23 s.

Sign-off
--------

.. code-block:: text

   patna_sfe-1250 (constraints/func_1250.sdc)
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 194 s
   FAIL  slack        36 of 37 items passed, 194 s
           fail pending/setup/func/SS: nothing fails under the pending row patna_sfe-1250:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 194 s
   PASS  constrained  19 of 19 items passed, 930 s
   PASS  clocks       19 of 19 items passed, 930 s
   PASS  sdc          22 of 22 items passed, 931 s
   figures: period_ns=0.8 setup_slack_ns=0.029153 hold_slack_ns=0.001593 timed_endpoints=31579

   patna_sfe (constraints/func.sdc)
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  clocks       19 of 19 items passed, 935 s
   PASS  constrained  19 of 19 items passed, 935 s
   PASS  exceptions   3 of 3 items passed, 935 s
   PASS  sdc          22 of 22 items passed, 936 s
   figures: period_ns=1 setup_slack_ns=0.22315 hold_slack_ns=0.001593 timed_endpoints=31579

The one failing item of the 1.25 GHz run is the pending row of release 2.1's setup miss, which no end fails any more; the row is taken out of ``signoff/pending``.

.. list-table:: Worst slack per mode and corner, sign-off (ps); every end keeps at least +1 ps
   :header-rows: 1

   * - mode, corner
     - setup, 1.25 GHz
     - setup, 1.0 GHz
     - hold, both grades
   * - func, SS
     - +29.2
     - +223.2
     - +16.9
   * - func, TT
     - +116.1
     - +310.1
     - +9.0
   * - func, FF
     - +154.8
     - +348.8
     - +1.6
   * - shift, SS
     - +4,888.7
     - +4,888.7
     - +4.6
   * - shift, TT
     - +5,146.8
     - +5,146.8
     - +6.7
   * - shift, FF
     - +5,290.3
     - +5,290.3
     - +1.6

TNS is 0 in every row. The worst setup path at SS is the decision unit's average update, ``u_decision.difference[5]`` to ``u_decision.ram_wdata[26]`` (23 cells, all but the clock tree SLVT), and the worst hold end at FF is a scan hop in the packer's queue (``g_queue[1].queue_avg[4]`` to ``g_queue[3].queue_avg[9]``, SI). The flow's own timer read +29.1 ps at SS and +1.6 and +1.2 ps at FF after the round on the routes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - clk_core from the port at SS, least, mean, most (ps)
     - 247.3, 286.4, 358.7
     - 266.1, 293.8, 318.2
   * - clk_div2 and clk_div4 at most, SS (ps)
     - 367.1, 308.0
     - 356.4, 297.2
   * - crossings at SS and FF, worst pair (ps)
     - not made
     - output word 61.3 and 29.5, mac_tready 58.3 and 20.2, LLR word 5.1 and 28.8, llr_tready 5.2 and 28.1
   * - SRAM lead on the routes at SS, least (ps)
     - 35.4
     - 58.4
   * - sign-off: clk_core port registers from their mean, SS (ps)
     - 
     - 22.5 (route-6: 45.2)
   * - sign-off: clock latency, clock skew, slew at TT (ps)
     - 
     - 327.6 (clk_div2 mean), 83.4, 36.4

``make check-clock-report`` and ``make check-crossing-report`` (RUN_NAME=route-8) passed at SS and FF on the extracted hand-off views: CLOCK REPORT PASS and CROSSING REPORT PASS at both corners. The crossing pairs between clk_core and clk_div2 lie up to 61.3 and 58.3 ps apart at SS, within the 80 ps limit but above the 40 ps aimed at, because the clk_div2 gate still hangs on the trunk and not on the spur, and its registers come 58.6 ps after the clk_core mean at SS (352.4 against 293.8 ps). Sign-off's clock skew figure of 83.4 ps is above the 80 ps target; the project's own measure within each domain reads 52.1 ps at SS, and how sign-off forms its figure was not traced.

Classes at 0.8 ns
-----------------

From ``make stage-classes`` on the placement estimate, the global routes' estimate and the extracted routes (the routed table was taken on the first try, whose timing equals this layout's):

.. code-block:: text

   class                             ends   placement  global routes  routed  routed at 1.0 GHz
   SRAM read, from a fakeram output  184    +107.0     +113.2         +114.7  +308.7
   running exponent maximum          127    +246.9     +241.3         +274.3  +468.3
   decision and configuration        1011   +18.4      +25.5          +29.1   +223.1
   clock-gate enables                56     +38.3      +50.8          +69.9   +263.9
   equalizer ports (eq_*)            611    +53.8      +27.5          +37.6   +231.6
   LLR ports (llr_*)                 288    +481.7     +567.6         +604.0  +1380.0
   MAC ports (mac_*)                 519    +64.1      +84.2          +103.9  +548.9
   APB ports (apb_*)                 78     +5206.2    +5175.0        +5181.1 +5181.1
   resets                            187    +145.7     +117.0         +140.8  +334.8
   the rest                          11489  +27.3      +22.5          +45.2   +239.2
   clk_core to clk_div2              259    +226.9     +218.4         +246.2  +434.2
   clk_div2 to clk_core              273    +54.7      +46.1          +58.5   +252.5
   clk_core to clk_div4              1      +476.4     +484.6         +479.2  +655.2
   clk_div4 to clk_core              1103   +68.0      +50.9          +67.8   +261.8
   all                               15783  +18.4      +22.5          +29.1   +223.1

``make timing-classes`` (with ``CLASSES_DEF=build/flow/16_eco.def`` and the two sign-off folders ``build/so-1250-timing`` and ``build/so-1000-timing``) timed the routed block on sign-off's SPEF and libraries and matched sign-off at both grades: ``15816 path ends against sign-off's 15816, 0 failing against 0, worst 29.153 ps against 29.153 ps, largest difference 0.001 ps`` at 1.25 GHz, and 223.153 ps at 1.0 GHz. Its class table lies within 0.2 ps of the routed column above.

No class fails, and on the routes only one end lies under +35 ps, the decision unit's average update. The compressor's output word now reads +45.2 ps routed at its worst end (``g_lane[2].u_lane.shifted_q[2]`` to ``out_data[45]``), against +14.5 ps on trial-1's global routes. The decision unit has given up 13.7 ps against route-7 (+42.8 ps routed), since several of its gates now hang on the spur.

Cells and hold buffers
----------------------

Synthesis at 0.8 ns gave 24,231 cells, 7,226 of them registers, and a starting utilization of 53.12%. Placement held 28,441 cells, and the routed block holds 30,106 (taps and fillers aside): RVT 80.5%, LVT 10.7%, SLVT 8.9% (28% allowed), 58.6% placed utilization. Detailed routing and the round at FF left 0 markers. ``make check-slvt`` read 2,829 of 28,441 cells SLVT at placement (9.9%) and 2,665 of 30,106 on the routed DEF (8.9%), and ``make check-floorplan`` passed on the routed DEF. The guard held 5,490 fixed cells and up to 1,520 LLR input cells in every repair stage.

``make hold-classes``, against release 2.0's 627 (runs hold-3 and release-5):

.. list-table::
   :header-rows: 1

   * - cause
     - release 2.0
     - route-5
     - route-6
     - route-8
   * - equalizer inputs
     - 76
     - 19
     - 80
     - 281
   * - APB inputs and pclk registers
     - 182
     - 174
     - 242
     - 169
   * - LLR inputs
     - 127
     - 290
     - 266
     - 83
   * - register to register
     - 149
     - 317
     - 94
     - 79
   * - scan inputs and scan hops
     - 88
     - 79
     - 97
     - 64
   * - into SRAMs
     - 1
     - 93
     - 123
     - 0
   * - MAC and reset inputs
     - 4
     - 4
     - 10
     - 8
   * - total
     - 627
     - 976
     - 912
     - 684

The SRAM class went with the late IQ banks 2 and 3, which the spur brought back to within 3 ps of their 60 ps lead. The LLR class fell with the clk_div4 registers, now level with the clk_core mean at SS (-0.6 ps) where route-6 had them 17 ps after it. The equalizer inputs took 201 more buffers, the price of hanging their port registers 30 ps ahead instead of 45 ps, which sign-off's 40 ps bound on port registers asks for at this grade.

Picture
-------

``doc/route_1250.png`` is ``flow/picture.tcl`` on the routed DEF (``make route-picture``).

.. image:: ../doc/route_1250.png
   :width: 720

Unchecked
---------

- Only sign-off's timing group ran, at both grades (``--only timing``, SIGNOFF PARTIAL at 1.0 GHz, and at 1.25 GHz FAIL on the pending row alone). Its other groups (bench, equivalence, placement, routing, antennas, power, drop, DRC, LVS, frozen pins) and ``make signoff`` were not run on this layout, and the hand-off views of both grades were not written.
- The equivalence of the routed netlist with the RTL was not checked; the repair changes Vt, sizes and buffers only, and the tool hook keeps the logic.
- The clk_div2 crossing pairs lie 58 to 61 ps apart at SS, over the 40 ps aim; why the divider gate's hang chose the trunk over the spur was not traced.
- The spare cells were held by the guard (none changed) and counted by the floorplan check, but the spare report was not run.
- Paths through the SRAMs rest on the typical-only fakeram views and are estimates.
