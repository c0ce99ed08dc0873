hold-1: hold buffers by cause
=============================

The routed block of route-4 carried 2,470 hold buffers, 1,892 added by the repair after the clock tree and 578 by the repair on the global routes. This run sorts the hold misses before repair by class, finds the cause of each large class, and fixes the causes in the clock tree stage and the repair. ``make hold-classes`` writes the tables below to ``reports/hold_classes.txt``. It times ``10_cts.odb`` with the repair's constraints, margin and placement estimate, one corner a session, and sorts the hold buffers of ``16_eco.odb`` by the worst hold path through each.

Every run went through the whole flow from the same sources (commit 6512f2b, whose RTL and outline differ from route-4's), with four threads:

.. list-table::
   :header-rows: 1

   * - run
     - flow
   * - hold-1 base
     - unchanged
   * - hold-1a
     - clock tree changes (SRAM pins, targets taken again, pclk delay buffers)
   * - hold-1b
     - as hold-1a, and the hold repair adds no padding to ends that already meet the margin

Misses before repair
--------------------

Ends below the 5 ps hold margin on ``10_cts.odb`` of the base run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - launch, capture
     - kind
     - ends
     - below 0
     - worst (ps)
   * - func, SS
     - clk_core, clk_core
     - input port
     - 449
     - 346
     - -24.5
   * - func, SS
     - pclk, pclk
     - pclk
     - 39
     - 38
     - -4.4
   * - shift, SS
     - scan_clk, scan_clk
     - input port
     - 447
     - 345
     - -57.4
   * - shift, SS
     - scan_clk, scan_clk
     - pclk
     - 41
     - 31
     - -24.6
   * - func, FF
     - clk_div4, clk_core
     - clock crossing
     - 139
     - 101
     - -14.9
   * - func, FF
     - clk_core, clk_core
     - input port
     - 574
     - 440
     - -21.3
   * - func, FF
     - llr_clk, clk_div4
     - input port
     - 32
     - 4
     - -2.0
   * - func, FF
     - clk_core, clk_core
     - into SRAM
     - 197
     - 109
     - -18.3
   * - func, FF
     - pclk, pclk
     - pclk
     - 39
     - 39
     - -8.9
   * - shift, FF
     - scan_clk, scan_clk
     - clock crossing
     - 139
     - 101
     - -14.9
   * - shift, FF
     - scan_clk, scan_clk
     - input port
     - 586
     - 457
     - -39.1
   * - shift, FF
     - scan_clk, scan_clk
     - into SRAM
     - 197
     - 109
     - -18.3
   * - shift, FF
     - scan_clk, scan_clk
     - pclk
     - 73
     - 73
     - -35.0

No scan hop and no register-to-register path inside one domain misses before repair. The route-4 databases give the same classes (688 input ends, 204 SRAM ends and 67 crossing ends at FF in func mode). Loading both corners in one session changed no class on this database.

Causes and fixes
----------------

SRAM inputs. The clock pin of every fakeram sits at the top of its west edge, up to 42 um from the macro's centre, but ``flow/cts.tcl`` looked for the tap nearest the centre. The wire from the tap to the pin then ran the length of the macro, and a wire does not speed up at FF as the cells do. The 40 ps lead, set at SS, shrank to between -1 and 39 ps at FF (iq_bank3 arrived with the registers), so every write port missed its 50 ps hold. The tap is now chosen by the pin's own position, and ``sram_clock_lead`` is 60 ps at SS. On the routes of hold-1b the SRAMs lead the clk_core mean by 52 to 72 ps at SS and 26 to 49 ps at FF.

Crossings and pclk. The clk_core mean that the divider gates and the pclk buffers are balanced against was measured before the SRAM pins and the gates were hung. Their branches load the trunk and made every register behind it about 24 ps later, so clk_div4 came out 27 ps early at SS and 36 ps early at FF. The SRAM pins are now hung first, the mean is measured again, and after the gates are hung each gate gets delay buffers until its registers reach the final mean. The pclk delay buffers were RVT, which slow down at SS far more than the SLVT tree (pclk was 15 ps early at SS and 45 ps early at FF), and the loop stopped up to 15 ps short. They are now SLVT, placed after the top-up, and stop within 5 ps. Before repair in hold-1a, the crossings have 2 ends within the margin (+1.9 ps) and the shift pclk misses are the APB and presetn inputs alone.

Padding by the repair. After the tree of hold-1a, 147 hold buffers stood on clk_div4 to clk_core paths that met the margin before repair (+5 to +20 ps at FF), and these paths had +23 ps after repair. A repair of hold alone put the same buffers there with one corner loaded or with both, so corner mixing is not the cause. The repair keeps slack in hand at ends that already meet the margin, on wires that it takes a little worse. hold-1b turns that off for the repairs after the tree and on the global routes, through a tool hook that ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` now read (``hold_repair``). The hook itself is not in the repository.

Input ports. The equalizer, LLR, APB and scan inputs have a minimum input delay of 0 against the mean clock arrival (or against the forwarded clock at its pin), which the locked limits require. The reference register launches at the early derate and the port register captures at the late derate, with no common path credited, so 18 to 30 ps of on-chip variation, the 10 ps uncertainty and the hold time must be covered by a path of about 20 ps. Each reference was checked against its interface and none was wrong. These buffers serve true hold and are kept, as are the scan_in ports, whose chain heads sit on late leaves (-57 ps at SS in shift). The new tree made this class larger: at FF in func mode 691 input ends miss before repair instead of 574, and the worst goes from -21.3 to -31.7 ps, because the reference register now arrives 7 ps earlier and the equalizer port registers 4 ps later.

The scan chains were not a cause: one hop was within the margin before repair, so ``flow/scan_stitch.tcl`` is unchanged. The hold margin of 5 ps is unchanged.

Results
-------

From ``reports/hold_classes.txt`` of hold-1b (func mode, FF, default activity, extracted parasitics):

.. code-block:: text

   hold buffers in 16_eco: 880, 806 of them after the tree
   power: func mode, fast corner, default activity, extracted parasitics; design total 39.411 mW
   mode   corner launch    capture   kind                    tree  routes  area um2   dynamic uW      leak uW   share
   shift  fast   scan_clk  scan_clk  clock crossing             3       0      0.28        0.980        0.000   0.00%
   func   fast   clk_core  clk_core  input port               735       1     59.63      174.211        0.039   0.44%
   shift  fast   scan_clk  scan_clk  input port                19      26      3.46        4.723        0.002   0.01%
   shift  fast   scan_clk  scan_clk  pclk                      47      48      8.38        9.093        0.006   0.02%
   func   fast   clk_core  clk_core  scan hop                   1       0      0.07        0.358        0.000   0.00%
   all hold buffers                                           805      75     71.82      189.366        0.048   0.48%

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - hold-1 base
     - hold-1a
     - hold-1b
   * - hold buffers after the tree
     - 1,892
     - 1,706
     - 1,003
     - 805
   * - hold buffers on the routes
     - 578
     - 434
     - 519
     - 75
   * - hold buffers, total
     - 2,470
     - 2,140
     - 1,522
     - 880
   * - their area (um2)
     - 204.6
     - 175.8
     - 130.0
     - 71.8
   * - their share of power (FF, func)
     - 2.06%
     - 1.87%
     - 0.98%
     - 0.48%
   * - into SRAM
     - 781
     - 668
     - 1
     - 0
   * - clock crossing
     - 340
     - 475
     - 197
     - 3
   * - pclk
     - 211
     - 260
     - 189
     - 95
   * - input ports
     - 1,095
     - 678
     - 1,067
     - 781
   * - setup WNS, sign-off (ps)
     - +122.2
     - +57.5
     - +70.3
     - +90.6
   * - hold WNS, sign-off (ps)
     - +6.6
     - +0.7 (shift, FF)
     - +1.8 (shift, FF)
     - +2.5 (shift, FF)
   * - clock latency, skew, port skew (ps)
     - 276.5, 33.4, 27.1
     - 269.1, 36.7, 28.2
     - 278.1, 26.1, 17.8
     - 277.4, 26.8, 17.9

The counts are of the hold buffers that stand in the ECO database (in hold-1b, one of the 806 added after the tree was taken out again on the routes). The route-4 column is from its databases and its record. Sign-off ran with ``--only slack,clocks`` on the base run, hold-1a and hold-1b, and both checks passed on all three. The lines of hold-1b:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 220 s
   PASS  clocks       19 of 19 items passed, 1306 s
   figures: period_ns=1 setup_slack_ns=0.090614 hold_slack_ns=0.002549

The flow's own extracted timing of hold-1b after the ECO stage is +81.9 ps setup at SS and +2.2 ps hold (shift, FF), with no failing end and no broken limit, so the ECO stage made no round. The hold slack of every run is thin at FF in shift mode, where the repairs stop near the margin.

Failed or unchecked
-------------------

A constraint file with a minimum delay to a gate input (``scan_out_gate_0/A``) made ``make hold-classes`` stop with ``FLOW FAIL: 1 unclassified in the slow classes report``, as it must.

Only the slack and clocks checks of sign-off ran; electrical, routing, DRC, LVS and IR were not run on these layouts. ``check-clock-report`` and the crossing report were not run, since no hand-off views were written. On the routes of hold-1b, pclk is 19 ps late at SS, because the register tree routes faster than its estimate while the pclk branch is mostly cells, and 48 buffers serve that. The clock ECO stage could balance pclk as it does the SRAMs. The divided clocks are 2 to 12 ps early at FF and up to 10 ps late at SS. Power is the timer's figure at FF with the default activity, not the sustained workload. hold-1b's figures need the tool hook that is not in the repository; without it the flow gives hold-1a's.
