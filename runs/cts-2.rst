cts-2: clock tree of release 3.1
================================

The clock tree of release 3.0 was rebuilt for fewer and smaller buffers at the same targets. The flow was run with ``FLOW_THREADS=6`` in its own build folder, on release-7's synthesized netlist (same content hash, so synthesis was not run again). Release 3.0's placement and tree came out bit for bit as in release-7 (``9_place.def`` and ``10_cts.def`` compared equal), so release-7's routed layout serves as the routed reference. Nine versions of the tree were built to the global routes, and the one kept here (commits 2b2a02a and 2c35d5c) was taken through detailed routing and the round on the extracted routes (``make build/flow/16_eco.odb``).

Every figure below is at clk_core 0.8 ns. The clock figures are those of ``checks/clock_report.tcl`` and ``checks/crossing_report.tcl``, run on each layout's ``16_eco.def`` with the flow's own extraction ``16_eco.spef``. On release 3.0 this method reads 344.2 ps, 355.2 ps, 71.3 ps and 51.9 ps where release-7's record, taken on the hand-off SPEF, reads 344.0, 352.0, 73.1 and 47.4 ps, so both layouts are compared by the same method. Power is ``make clock-tree-power`` in the 1.0 GHz window with the activity of release-7's sign-off run. On release-7's routed layout with ``16_eco.spef`` it gives 3.874 mW for the tree, the figure of sign-off's ``power/instances.tsv`` for the same 701 cells, kind by kind. On the placement estimate after the tree it reads 5.5% high (4.087 mW).

What the tree was
-----------------

``make clock-tree-survey`` on release 3.0's tree gives 513 buffers of the tree builder: 131 in the register tree (116 leaves of 2 to 35 flops, 20 on average, mostly BUFx6f, and 15 level buffers, 9 of them BUFx16f), 308 below the 44 register clock gates and 67 in the two port groups. The builder aimed at 33 to 38 ps at the registers, the libraries' own figure, and its log names that aim as what bounded the leaves. The flops' clock pin power does not change between 20 and 80 ps of slew, and sign-off holds clock pin slew to 60 ps at TT, where release 3.0 read 38.3 ps. The register tree, which switches at every edge, drew 1.75 mW of the tree's 3.87 mW.

The gated groups are spread over the block (each packer buffer's 257 flops over 70 by 94 um, each queue's 83 over 112 by 100 um), so their trees are two or three levels deep and take 75 to 124 ps below the gate, and the gate itself about 60 ps. No tap of the register tree comes early enough for most of them, so 27 of the 43 gates hang on the trunk, each through a BUFx4 at the tap over a wire of up to 75 um. The 67 hang wires measure about 3,100 um of half-perimeter and draw 0.57 mW with their buffers, about 10 uW a gate. The four packer buffer gates still came 15 to 37 ps after the clk_core mean at sign-off, and the latest of them, with the port registers 30 ps ahead, made release 3.0's 73.1 ps of skew.

The trunk and the spur already route on the upper clock layers. Of the routed wire in release 3.0, 167 of the trunk's 191 um and 23 of the spur's 24 um lie on M6 and M7, and so do 2,873 of the hang wires' 3,103 um and 10,657 of the tree builder's 19,554 um, so the layers needed no change.

Cause and fix
-------------

The register tree, the divided trees and the port groups are built with a slew aim of 60 ps at SS (``clock_sink_slew`` in the settings, given to the tree builder by its hook). The trees behind the gates keep the libraries' aim: they switch only when their gate opens, and the faster they are, the nearer the latest gated branches come to the mean. The builder's own skew bound goes from 50 to 20 ps, since with the larger leaves the register tree took 33 ps of the 50 (18.5 ps at 20). The register tree now has 83 buffers (66 leaves of 36 flops on average, mostly BUFx8) and reaches its registers 127 to 146 ps below the trunk, against 132 to 150 ps, so the gates hang where they did. The latest packer buffer gate now comes 21.4 ps after the clk_core mean at SS on the routes, against 37.1 ps. The routed hang wires shorten to 2,362 um (2,084 on M6 and M7) and the tree builder's to 18,665 um, while the trunk's grow to 273 um and the spur's to 47 um, all but 16 um of them on M6 and M7.

Before and after
----------------

Tree builder buffers by size, routed:

.. list-table::
   :header-rows: 1

   * - cell
     - release 3.0
     - cts-2
   * - BUFx4
     - 33
     - 10
   * - BUFx6f
     - 183
     - 94
   * - BUFx8
     - 26
     - 77
   * - BUFx10
     - 109
     - 109
   * - BUFx12
     - 60
     - 48
   * - BUFx12f
     - 56
     - 50
   * - BUFx16f
     - 46
     - 37
   * - all
     - 513
     - 425

Clock cells by kind, routed, and their power in the 1.0 GHz window in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - release 3.0 cells
     - power
     - cts-2 cells
     - power
   * - trunk and spur (BUFx16f)
     - 4
     - 0.092
     - 4
     - 0.104
   * - hang buffers (BUFx12f 20, BUFx4 47)
     - 67
     - 0.568
     - 67
     - 0.532
   * - delay buffers (BUFx2)
     - 48
     - 0.101
     - 46
     - 0.098
   * - port group roots and pclk delay buffers
     - 12
     - 0.020
     - 11
     - 0.012
   * - register tree leaves
     - 116
     - 1.410
     - 66
     - 1.132
   * - register tree levels
     - 15
     - 0.341
     - 17
     - 0.276
   * - leaves and levels behind clock gates and dividers
     - 308
     - 0.643
     - 303
     - 0.618
   * - port group leaves and levels
     - 67
     - 0.635
     - 33
     - 0.556
   * - pclk tree
     - 7
     - 0.008
     - 6
     - 0.005
   * - clock gates (ICGx2)
     - 57
     - 0.056
     - 57
     - 0.056
   * - clock tree
     - 701
     - 3.874
     - 610
     - 3.388
   * - kit cells, same method
     - 
     - 15.111
     - 
     - 14.434

On the placement estimate after the tree (``11_cts_repair``) the tree reads 4.087 mW against 3.582 mW. The kit cells fall by 0.68 mW, 0.49 mW of it in the tree and most of the rest in the 104 fewer hold buffers.

Clock and timing figures, at SS unless marked FF:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - cts-2
   * - insertion, clk_core
     - 344.2 ps
     - 326.3 ps
   * - insertion, divided clocks (clk_div2; clk_div4)
     - 355.2 ps; 310.3 ps
     - 341.2 ps; 315.5 ps
   * - skew within clk_core (FF)
     - 71.3 ps (55.5 ps)
     - 56.9 ps (57.0 ps)
   * - worst skew at the crossing registers (FF)
     - 51.9 ps (39.5 ps)
     - 43.4 ps (30.9 ps)
   * - equalizer port registers ahead of the clk_core mean, mean and most (FF)
     - 29.0, 32.7 ps (28.5, 31.8 ps)
     - 31.2, 33.1 ps (27.6, 31.3 ps)
   * - clock pin slew at TT, largest
     - 38.3 ps
     - 48.7 ps
   * - setup, flow, after the tree's repair; on the global routes before and after their repair
     - +11.9; -0.9, -20.7 ps
     - +25.8; +10.3, +12.1 ps
   * - hold at FF before repair, on the global routes
     - -34.5 ps
     - -27.4 ps
   * - setup and hold, flow, after the round on the routes (hold at FF)
     - +21.9 ps, +1.2 ps
     - +18.8 ps, +1.2 ps
   * - hold buffers (equalizer inputs)
     - 904 (316)
     - 800 (279)

``make hold-classes`` counts the hold buffers by cause. Against release 3.0 the equalizer inputs take 279 (316), the APB inputs 139 (176), pclk 1 (69) and the crossings 3 (22), while the LLR inputs take 178 (147), shift-mode register-to-register ends 122 (83) and functional scan hops 25 (7).

Lines from the reports of cts-2::

    clk_core       6686    269.4    302.5    326.3      350
    PASS skew: clk_core registers within 56.9 of each other, limit 80
    PASS crossing: mac_tready capture worst 43.4, limit 80
    clock_ports                    703   29.1   31.2   33.1

The tree stage's log lines for the register tree, with the tree builder's leaf aim of each call, are kept among the tools' log excerpts under the name of this run. The builder's own figure for the largest slew at a register, 80.1 ps, is a placement estimate with every clock wire priced on M5. The same leaves read 48.7 ps at TT on the extracted routes.

Sign-off at 1.25 GHz
--------------------

``signoff run signoff/patna_sfe-1250.toml --only timing,clocks --out build/so-1250`` on cts-2's routed layout passed its eight checks (SIGNOFF PARTIAL, since the others were not run). Its figures against release-7's run under the same configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - release-7
     - cts-2
   * - setup, SS, functional
     - +20.4 ps
     - +18.8 ps
   * - hold, FF
     - +1.2 ps
     - +1.2 ps
   * - clock skew
     - 75.2 ps
     - 66.2 ps
   * - clk_core port registers from the mean, SS; TT; FF (limit 40)
     - 28.5; 27.0; 28.0 ps
     - 30.0; 27.5; 28.1 ps
   * - clock pin slew at TT (limit 60)
     - 38.3 ps
     - 48.7 ps

::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  clocks       19 of 19 items passed, 769 s
    port_skew/func/SS/clk_core 0.030044 ns (at most 0.04), u_ingress.gn_head[17]$_DFFE_PP_/CLK at 0.249, mean 0.279; 0 of 707 port registers over
    slew/func/TT 48.686 ps (at most 60), u_compressor.g_lane[2].u_lane.shifted_i[2]$_DFF_P_/CLK; 0 of 7319 pins over

``signoff run signoff/patna_sfe.toml --only timing,clocks --out build/so-1000`` on the same layout passed the same eight checks at 1.0 GHz, with setup at +217.7 ps at SS (release-7: +214.4 ps), hold at +1.2 ps and the clk_core port registers within 30.0 ps of the mean against 50.

Setup at SS is 1.6 ps below release 3.0's at 1.25 GHz. The worst path was not traced; the library puts about 2 ps more from clock to output on a flop whose clock edge grows from 40 to 60 ps.

Versions that were not kept
---------------------------

The versions were judged on the global routes with ``make clock-report-routes``, whose parasitics lie within 7 ps of the routed figures on release 3.0. Release 3.0's tree reads 66.4 ps of skew there. The larger leaves on every tree, the gated ones too, made the gated branches later and the skew 92.6 ps. A BUFx12f in place of the BUFx4 at every tap longer than 30 um loaded the trunk so that the free registers came 57 ps later by the tree stage's estimate, and that version was not routed. A limit of 45 or 60 um on the span of a leaf halved the leaves' fan-out and made the register tree faster than the gated branches (skew 92.9 and 99.0 ps), and so did building the register tree apart from the divided trees (99.6 ps). The register tree built from BUFx4 to BUFx10 alone was no later, and left 80.5 ps of skew. Hanging the port groups against the mean of every clk_core register put them 36.4 ps ahead on the routes, and trying a later tap before delay buffers for an early gate left 83.6 ps of skew, since the placement estimate, on which the tree stage balances the hung branches, no longer matched the routes. None of these is in the flow.

What was not checked
--------------------

The clock reports were run with the 1.25 GHz grade's constraints only. Of sign-off only the timing and clock groups were run, at both grades, and no power, drop, DRC, LVS, equivalence or bench check, nor any of the own checks but the clock and crossing reports and the hold classes. No GDS was written. The power figures are this project's estimate in the window of release-7's activity, which matches sign-off's table on release 3.0 but was not confirmed by sign-off on cts-2. The gated branches and the trunk are unchanged, so the hang wires (0.53 mW) are the largest part of the tree left to recover.
