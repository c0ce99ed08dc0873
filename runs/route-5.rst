route-5: release 2.0's flow built at clk_core 0.8 ns
=====================================================

Release 3.0 is built from the RTL at the 1.25 GHz grade. The first run took release 2.0's flow as it stands and changed two things only: synthesis and every layout stage read ``constraints/func_1250.sdc`` (the Makefile's ``FLOW_SDC``), and every stage times each input of a gate alone (``multi_input_switching`` 0, run timer-1). ``constraints/func.sdc`` stays the 1.0 GHz grade's, for the checks and the hand-off. ``make route`` ran at commit e070874 from an empty build folder with 8 threads, in 7 minutes to ``16_eco``.

The first try stopped in ``16_eco_fast`` on a SPEF that the extraction had written cut short and spliced (382 nets of 31,265, ``STA-1670`` at line 106,100), although the extractor's log had ended well. The same stage made again wrote the whole file. ``extract`` in ``flow/corners.tcl`` now holds each SPEF to the extractor's count of nets and extracts once more if it falls short. The cause was not found.

Result
------

The grade closes at the flow's timer with no other change, so the placement region and the repair of the plan are changes of margin, not of feasibility. The repair after the tree is release 2.0's, with every move of the repair allowed.

.. list-table:: Flow's timer, func mode (ps)
   :header-rows: 1

   * - stage
     - setup WNS, SS
     - hold WNS, FF (func, shift)
   * - 10_cts, before repair
     - -19.9
     - -30.0, -51.8
   * - 11_cts_repair, placement estimate
     - +29.5
     - (hold waits for the global routes)
   * - 12_global_route, before and after repair
     - -19.7, +20.1
     - +3.8, +3.5
   * - 16_eco_fast and 16_eco, extracted routes
     - +36.1
     - +0.8, +0.2

The routed round left the shift ends at FF with +0.2 ps, below the 1 ps that every end must keep (specification, Timing in the flow). Detailed routing left 0 markers. The routed block holds 30,002 cells (RVT 91.6%, LVT 4.8%, SLVT 3.6%) at 58.4% placed utilization, and 976 hold buffers (``make hold-classes``): 317 register to register, 290 LLR inputs, 170 APB inputs, 93 into SRAMs, 46 scan hops, 33 scan inputs, 19 equalizer inputs and 8 others, against release 2.0's 627.

Classes at placement
--------------------

From ``make stage-classes CLASSES_STAGE=11_cts_repair`` (``checks/closure.mk``), which times the stage as its repair timed it and classes the ends with the rules of ``checks/timing_classes.rules``:

.. code-block:: text

   class                             ends   failing  worst ps  under +35
   SRAM read, from a fakeram output  184    0        +85.8     0
   running exponent maximum          128    0        +247.2    0
   decision and configuration        915    0        +29.5     7
   clock-gate enables                56     0        +99.8     0
   equalizer ports (eq_*)            667    0        +54.1     0
   LLR ports (llr_*)                 288    0        +633.1    0
   MAC ports (mac_*)                 518    0        +101.7    0
   APB ports (apb_*)                 78     0        +5235.1   0
   resets                            308    0        +108.2    0
   the rest                          11783  0        +32.4     4
   clk_core to clk_div2              259    0        +273.3    0
   clk_div2 to clk_core              273    0        +75.2     0
   clk_core to clk_div4              1      0        +516.5    0
   clk_div4 to clk_core              1103   0        +48.6     0
   all                               15783  0        +29.5     11

The compressor's output word into ``out_data`` reads +38.2 ps at its worst end (``g_lane[1].u_lane.shifted_q[0]`` to ``out_data[208]``), with the lanes south of IQ banks 0 and 1 and ``out_data`` south of banks 2 and 3.

What detailed routing takes
---------------------------

``make route-loss`` timed release 2.0's build (read only) on its global routes and on its routed stages, end by end, with inputs timed alone and release 2.0's own constraints:

.. code-block:: text

   the 100 worst setup ends of func mode at SS on the global routes, +75.2 to +122.5 ps
   routed stage        mean  median     90%    most  gained most      WNS
   13_route           -40.0   -41.4    -9.2    -5.2        108.7    +86.8
     worst routed     -26.9   -25.8    -7.6    -1.8         50.0
   16_eco             -39.9   -40.7    -9.2    -5.2        108.7    +86.8
     worst routed     -25.1   -25.2    -6.7    21.1         50.0

Detailed routing took nothing from any of these ends: each gained 5.2 to 108.7 ps from ``12_global_route`` to ``13_route``, and the 100 worst routed ends had had 1.8 to 50.0 ps less on the global routes. Only the round on the routes took slack, up to 21.1 ps at four equalizer ends (``eq_iq_tvalid`` to ``u_ingress.iq_spare``) by its hold buffers. The repair on the global routes therefore aims no further than its own margin (``route_setup_aim`` 0 in ``flow/settings.tcl``).

Unchecked
---------

Sign-off was not run on this layout, nor the project's clock and crossing reports. The databases of stages 1 to 10 in this run's copy were later overwritten by a later flow, so the figures of those stages above come from the reports written at the time.
