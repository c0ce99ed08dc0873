gated-1: clock tree with the functional clock gates
===================================================

The RTL of release 1.1 has 52 functional clock gates, 9 of them in front of the SRAM clock pins, at the outline of 220.86 by 110.43 um. Every run below went through the whole flow to GDS and the hand-off views with eight threads, and the clock and crossing reports ran on the extracted routes. The baseline is the flow at commit 4e624ee, read at the tree stage only (``make clock-report-tree TREE_STAGE=10_cts``, placement estimate).

Causes
------

Latency. The tree builder took each register gate's clock pin with its gate-to-register delay as a latency and built the tree above to it. The gate with the deepest branch below it then set the arrival of every register: the packer buffer gates (257 flops each) reached their clock pins 50 ps after the trunk's end and their registers another 95 ps later, and the free registers were balanced to them. With the gates off the tree, the free registers of the same placement came out 24 ps earlier (mean 261.4 against 285.7 ps in the flow's own estimate).

SRAM lead. The kit's ICGx2 drives the 25 fF clock pin of a fakeram itself, in 107 ps at SS, against the 20 ps that the hang assumed. The three far banks (iq_bank2, iq_bank3, llr_bank0) lay over 90 um from the trunk and were hung on the root net, so they came after the register mean.

Load on the trunk. Every branch hung on the trunk or the root net adds its buffer and its stub there, and a tap taken at the point of the net's bounding box nearest the pin put stubs of 50 to 80 um on the root net. Hanging the SRAMs that way made every register 20 to 31 ps later, and an SRAM hung early in the sequence then led by far more than its 60 ps.

Scan hops. Chains stitched by place alone hopped between branches that are now hung apart. Before repair at FF, 626 of the scan hops missed hold (worst -17.6 ps), and the repairs put 1,969 buffers on them.

Fixes
-----

``flow/cts.tcl`` takes the clk_core gates off the tree after their own trees are built and hangs each on the trunk or tree net that brings its registers level with the free registers, through a BUFx4 at a tap on the net's wires (an L from the driver to each tree buffer). Each SRAM gate drives its pin through a BUFx12f placed at the pin. Nothing is hung on the root mux's net. The divider and forwarded-clock gates get a tap buffer too, and reach the trunk within 130 um, as the SRAMs do. The SRAMs are hung last, aiming a tolerance ahead of the 60 ps lead. ``flow/scan_stitch.tcl`` keeps the flops of each clock gate together within a stripe, in a snake of their own.

Results
-------

Clock report of gated-1b, slow corner, extracted parasitics:

.. code-block:: text

   clock     registers    least     mean     most    limit
   clk_core       6576    269.8    287.4    322.1      350
   clk_div2        260    281.3    283.2    286.4      420
   clk_div4        289    281.1    283.7    286.0      420
   u_buffer.u_iq_bank2.u_macro/clk       244.0,  43.5 ahead of the clk_core mean
   u_buffer.u_iq_bank3.u_macro/clk       241.6,  45.8 ahead of the clk_core mean
   CLOCK REPORT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (tree stage)
     - gated-1a (commit acadbe6)
     - gated-1b (commit 72c352d)
   * - clk_core insertion at SS, least, mean, most (ps)
     - 319.6, 332.9, 344.9
     - 274.7, 285.6, 311.7
     - 269.8, 287.4, 322.1
   * - skew at SS: clk_core, clk_div2, clk_div4 (ps)
     - 25.3, 6.4, 7.6
     - 37.0, 5.4, 6.2
     - 52.3, 5.1, 4.9
   * - divided clocks, most at SS (ps)
     - 323.1, 332.5
     - 287.8, 293.7
     - 286.4, 286.0
   * - worst crossing skew, SS and FF (ps)
     - 21.1 and 14.2 (SS only read)
     - 13.5 and 22.9
     - 6.5 and 33.1
   * - SRAM lead at SS, least to most (ps)
     - -17.8 to 84.1
     - 54.5 to 72.6
     - 43.5 to 79.5
   * - SRAM lead at FF, least to most (ps)
     - 
     - 34.0 to 59.9
     - 27.9 to 62.2
   * - hold buffers, after the tree and on the routes
     - 
     - 3,024 and 1,228
     - 1,675 and 1,057
   * - of them on scan hops, input ports, into SRAM
     - 
     - 1,969, 1,893, 3
     - 102, 1,996, 119
   * - setup WNS and hold WNS, flow after the ECO (ps)
     - 
     - +81.5 (func, SS), +2.3 (shift, FF)
     - +87.7 (func, SS), +3.4 (shift, FF)
   * - clock-gate enable slack, setup and hold (func; SS, FF)
     - 
     - +179.1; +149.3 (SS), +68.8 (FF)
     - +194.3; +141.8 (SS), +67.0 (FF)
   * - SLVT share
     - 
     - 9.0%
     - 9.6%
   * - router markers, overflow after repair
     - 
     - 0, 1 track
     - 0, 1 track

Enable slack is the worst path to the 56 ICG enable pins in the flow's timing of ``16_eco.odb`` with its extracted parasitics; shift mode has more. gated-1b has 437 tree buffers, 3 trunk buffers, 64 hang buffers (9 of them driving SRAM pins), 83 delay buffers and 8 pclk delay buffers. ``make check-floorplan`` and ``make check-slvt`` passed on both runs.

Sign-off with ``--only slack,electrical,clocks,placement,routing`` passed on both runs. The lines of gated-1b:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 36 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  clocks       19 of 19 items passed, 1179 s
   figures: ... setup_slack_ns=0.082243 hold_slack_ns=0.003782

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - gated-1a
     - gated-1b
   * - setup, func SS
     - +73.0
     - +82.2
   * - hold, func SS and FF
     - +27.5, +8.8
     - +36.7, +3.8
   * - hold, shift SS and FF
     - +22.4, +8.3
     - +29.5, +10.5

Open
----

In gated-1b the clk_core insertion is inside the 350 ps limit but 2 ps over the 320 ps aim, and two SRAMs lead by less than 60 ps. The latest registers (322 ps) are those of the IQ hold gates ``g_iq[0]`` and ``g_iq[1]``, and the short leads are iq_bank2 and iq_bank3. All four lie in the northeast, 100 um or more from the trunk, where the root net arrives at about 200 ps, and a BUFx4 drives the wire to each hold gate. gated-1a reached 311.7 ps and leads of 54.5 and 57.8 ps there, so the figures move by about 10 ps with the placement. A stronger tap buffer shared by the four hold gates, and a branch of the trunk towards the northeast, were not tried.

Hold buffers fell from 4,252 to 2,732, still above release 1.0's 1,571. Most of them (1,996) serve the input ports, whose minimum delay counts from the clk_core mean, and the hung branches spread the registers by 52 ps at SS. The 1,057 buffers added on the global routes were not looked into.
