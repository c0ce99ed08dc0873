release-7: release 3.0
======================

Release 3.0 of ``patna_sfe`` is commit 94d3cba. A fresh clone of that commit beside the locked limits, with an empty build folder, ran ``make signoff RUN_NAME=release-7 SIGNOFF_FLAGS=--release``: synthesis at clk_core 0.8 ns to GDS, the hand-off views and SDF of both grades, then the sign-off command with the release bars under both configurations and the project's own checks at both grades, the three parts side by side. The whole run took 26 minutes with up to 15 threads.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe-1250.toml, 1.25 GHz: SIGNOFF PASS patna_sfe-1250: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe.toml, 1.0 GHz: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks: own checks, release 3.0 layout: PASS at 1.25 GHz 8 of 8, at 1.0 GHz 8 of 8, independent of the period 24 of 24

From the sign-off of ``patna_sfe-1250`` (the 1.0 GHz configuration's lines differ only where shown):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed      release/3.0 against the views this run built, both grades
   PASS  frozen       3 of 3 items passed      ports, pins, pin_order of release 2.1's abstract: 0 changes
   PASS  slack        36 of 36 items passed    setup func SS +20.4 ps (+214.4 ps at 1.0 GHz), hold FF +1.2 ps (both modes)
   PASS  bench        17 of 17 items passed    12 runs at 0.8 ns (1.0 ns), prb_cycles 12, latency 18 (17)
   PASS  ir           2 of 2 items passed      VDD 1.84%, VSS 1.59% (1.47%, 1.27%)
   PASS  power        4 of 4 items passed      67.2 mW in the window at 0.8 ns (54.0 mW at 1.0 ns)
   PASS  mutants      2 of 2 items passed      30 of 30 and 20 of 20 caught
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed     against final-12's row of each configuration

The netlist, the routed DEF, the GDS and every hand-off view of release-7 are equal byte for byte to those of final-12, which ran on the same inputs at 275f40d, and the abstract is release 2.1's byte for byte.

Runs before the release
-----------------------

final-11 (at 0552db6, main with the decision unit's stage 4 match, the spares of spares-2 and the flow of route-8 merged) failed three checks. The own clock report found clk_core up to 376.4 ps from the corner port and spread over 118.4 ps at SS, against 350 and 80 ps. The legalizer had kept the packer's four buffer gates, 257 registers each, out of the east crossing region that their registers' centre lies in, 20 um north of it, so their subtrees arrived 47 to 73 ps after the clk_core mean. A clock gate whose loads centre inside a region now joins that region (49bf9f2). Sign-off's frozen check read the core of the pin reference as the die, since release 2.1's abstract gives no core, so the outline item is no longer kept and the die stays held by the pins on all four edges and by the floorplan check (68898e6). The record check had no row for ``patna_sfe-1250`` yet. A second round on the routes, made while any end misses the 1 ps margin (5d41b50), took two hold ends at FF from +0.8 to +1.2 ps.

final-12 (at 275f40d, ``SIGNOFF_FLAGS=--record``) passed every check of both configurations but ``rebuilt``, which waited for ``release/3.0``, and every own check of both grades. Its views went to ``release/3.0`` and its record to ``runs/signoff.csv`` in the release commit.

Against release 2.1
-------------------

Release 2.1's figures are release-6's, and its 1.25 GHz figures timing-1250-1's on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.1, 1.0 GHz
     - release 2.1 at 1.25 GHz
     - release 3.0, 1.0 GHz
     - release 3.0, 1.25 GHz
   * - setup, func, SS
     - 0
     - +86.7 ps
     - -107.3 ps, 800 ends
     - +214.4 ps
     - +20.4 ps
   * - setup, shift, SS
     - 0
     - +4,872.7 ps
     - +4,872.7 ps
     - +5,024.0 ps
     - +5,024.0 ps
   * - hold, FF, func and shift
     - 0 (1 ps aimed)
     - +0.1 ps
     - +0.1 ps
     - +1.2 ps
     - +1.2 ps
   * - insertion at SS, clk_core and divided
     - 350, 420 ps
     - 318.7, 319.7 ps
     - same layout
     - 344.0, 352.0 ps
     - 344.0, 352.0 ps
   * - skew within clk_core, SS and FF
     - 80 ps
     - 56.8, 51.3 ps
     - same layout
     - 73.1, 56.4 ps
     - 73.1, 56.4 ps
   * - skew at the crossing registers, SS and FF
     - 80 ps (40 aimed)
     - 14.4, 35.0 ps
     - same layout
     - 47.4, 39.0 ps
     - 47.4, 39.0 ps
   * - SLVT, LVT share
     - 28%
     - 4.3%
     - same layout
     - 10.8%, 10.6%
     - 10.8%, 10.6%
   * - starting utilization
     - 53%
     - 52.98%
     - same layout
     - 53.10%
     - 53.10%
   * - static drop, VDD and VSS
     - 3%
     - 1.57%, 1.16%
     - not analysed
     - 1.47%, 1.27%
     - 1.84%, 1.59%
   * - power in the window, total and kit cells
     -
     - 52.86, 14.08 mW
     - not analysed
     - 54.00, 15.18 mW
     - 67.22, 19.02 mW
   * - energy per PRB (12 core cycles)
     -
     - 634 pJ
     -
     - 648 pJ
     - 645 pJ
   * - throughput, cycles per PRB times LANES
     - 48
     - 48
     -
     - 48
     - 48
   * - latency, largest of the runs
     - 20 cycles
     - 18
     -
     - 18 (17 in the workload run)
     - 18
   * - cells synthesized, placed and routed
     -
     - 23,992, 29,373
     -
     - 24,133, 30,484 routed
     - one netlist
   * - hold buffers
     -
     - 627
     -
     - 904
     - one netlist

Hold buffers by cause, from ``make hold-classes`` on the same layout (final-12): equalizer inputs 316, APB inputs 176, LLR inputs 147, register to register 87, pclk 69, scan hops 45, scan inputs 33, clock crossings 22, MAC inputs 7, resets 2. The equalizer count rose against release 2.0's because the port registers now lead the clk_core mean by 30 ps instead of 45, so that the port group stays within 5% of the 0.8 ns period (route-7). 800 of the 904 were placed by the repair on the global routes and 88 by the rounds on the routes at FF.

Path classes at 1.25 GHz
------------------------

``make timing-classes`` on release 3.0's layout with sign-off's timing of both grades matched sign-off at every one of the 15,801 ends within 0.001 ps. No class fails.

.. code-block:: text

   class                              ends  worst ps  worst at 1.0 GHz
   SRAM read, from a fakeram output    202    +40.5    +234.5
   running exponent maximum            128   +197.8    +391.8
   decision and configuration          996    +32.9    +226.9
   clock-gate enables                   56    +65.3    +259.3
   clk_div2 to clk_core                132    +71.7    +265.7
   clk_div4 to clk_core               1005   +110.9    +304.9
   equalizer ports (eq_*)              683    +20.4    +214.4
   LLR ports (llr_*)                   288   +707.0   +1483.0
   MAC ports (mac_*)                   518    +41.4    +343.0
   APB ports (apb_*)                    78  +5151.2   +5151.2
   resets                              184   +149.4    +337.4
   the rest                          11498    +39.5    +233.5
   all                               15768    +20.4    +214.4

The two paths that the closure plan named, timed with sign-off's SS parasitics at 0.8 ns (net spans are the bounding boxes of their pins):

.. list-table::
   :header-rows: 1

   * - path
     - before
     - release 3.0
   * - decision unit's credit update
     - ``tag[17]`` to ``credit[13]``, +38.3 ps at placement on the flow's timer (trial-1), 19 levels with the user compare, every cell SLVT
     - the user-state SRAM's ``rd_out[14]`` to ``credit[13]``, +94.4 ps, 14 levels from the SRAM to the 15-bit add, widest net spanning 15.4 um; the tag no longer reaches the credit registers
   * - compressor's output word into the packer
     - ``g_lane[0].round`` to ``out_data[84]``, +48.4 ps at placement, 14 levels, nets of 34.3 and 82.7 um; on the global routes ``g_lane[1].round`` to ``out_data[65]``, +14.5 ps (trial-1)
     - worst ``shift_valid`` to ``out_data[169]``, +72.2 ps, 15 cells (7 of them buffers) on nets spanning up to 54.6, 68.7 and 77.3 um, since its start fans out over the word; ``g_lane[1].round`` to ``out_data[58]``, +75.1 ps, 16 cells

The decision class's worst end is now the average update, ``u_regs.cfg_shift[1]`` to ``u_decision.ram_wdata[23]``, +32.9 ps, and the block's worst end an equalizer input, ``eq_sym_tvalid`` to ``u_ingress.sym_spare[9]``, +20.4 ps.

Spares
------

The spare report on release 3.0's layout holds 613 spare cells, 2.0% of the standard cells and 83.7 um2 (0.36% of the core). The local set is release 2.1's change by kind with half as many again, every logic cell LVT, all within reach of both units (the register file's centre and the decision unit's lie 21.9 um apart):

.. code-block:: text

            release 2.1 used   from regs / dec.   release 3.0     cells   farthest from regs / dec.
   inv              9          10.5 / 24.4 um     INVx1_L           14    16.2 / 17.4 um
   nand2           21          14.0 / 31.3 um     NAND2x1_L         32    16.4 / 17.4 um
   nor2             3          13.2 / 31.1 um     NOR2x1_L           5    15.8 / 17.9 um
   aoi22           15          14.3 / 31.1 um     AOI22x1_L         23    15.6 / 18.1 um
   oai22           12          14.1 / 31.1 um     OAI22x1_L         18    16.1 / 17.8 um
   buf              1          13.2 / 31.3 um     BUFx4_L            2    14.1 / 16.0 um

The uniform set keeps release 2.0's 46 groups in RVT, and every register lies within 19.0 um of a whole group. The tie pairs give version 0x06.

What was not run
----------------

No metal-only change of release 3.0 was built, so the timing of one at both grades is untried. The whole-design equivalence with release 2.1 has no answer; the decision unit rests on the lockstep. Power and drop rest on the typical-only SRAM views.

``make timing``, the placed timing of CI, times the placement at the flow's grade since 0552db6, before the repair that follows the tree. On release 3.0's placement it reads clk_core -64.0 ps over 21 ends with ideal clocks, against a placement target of -50 ps kept from the 1.0 GHz flow, and at the release commit the report script stopped on counting those ends; the fix came after the release commit and changes no layout stage.
