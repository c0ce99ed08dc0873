hold-2: hold buffers of release 1.1 by cause
============================================

final-3, the last layout of release 1.1 before this run, carried 2,880 hold buffers against the 1,571 of release 1.0 (release-2), about a tenth of its placed cells. ``make hold-classes`` now splits the input ports by interface (equalizer, LLR, MAC, APB, reset and scan inputs) and writes a second table for every end that an input reaches: the late arrival of the capture register's clock minus the arrival at the port, which is the early arrival at the port's reference register plus the minimum input delay of 0. Each figure below is from that target, at the fast corner with the estimate of ``10_cts.odb`` for the misses before repair, and with the buffers of ``16_eco.odb`` sorted by the class of the worst hold path through each. Release 1.0 was read from a rebuild of commit 62ec90e (the same databases as release-2). Every run went through the whole flow with eight threads on the RTL frozen at 57f75a1 and the outline of 220.86 by 110.43 um.

Causes
------

Equalizer inputs. In final-3 the equalizer port registers captured at FF 29.0 to 36.8 ps (mean 32.9) after their reference in functional mode and 35.4 to 43.3 ps (mean 39.3) in shift, against 28.0 and 29.0 in release 1.0. A port register level with the clk_core mean still shows the derates' difference, 5% early at the reference and 5% late at the capture with no common path credited, which is about 18 ps at FF. The rest was tree: in final-3 the port registers came about 14 ps after the reference in functional mode and 20 ps in shift, since the gated branches hung on the trunk made every free register later, and the reference of shift mode, the register nearest the scan_clk mean over all four domains, lay about 5 ps earlier in the tree than that of functional mode. With a data path of about 21 ps (input buffer, enable mux), the 10 ps hold uncertainty and a library hold time of 7.6 ps, every one of the 707 ends missed, by up to 49.7 ps in shift. They took 1,658 buffers, against 974 in release 1.0.

Gated branches. The clock gates hang apart on the trunk, each within 8 ps of the mean, and their registers share only the trunk with their neighbours. Direct copies between two branches (``u_buffer.llr_read_data`` into ``u_packer.llr_east``, the decision unit's tag, compare and exponent groups into its decision group) missed by up to 5 ps before repair, and 450 buffers stood on register to register paths, against 2 in release 1.0.

LLR inputs. llr_clk is hung to the clk_div4 mean at SS. Its branch is mostly cells and speeds up more at FF than the register tree, so at FF it led the LLR port registers by about 10 ps, and 92 ends missed in functional mode.

APB and pclk, the scan inputs and hops, and the crossings were smaller classes that came with the same tree.

Attempts
--------

Each attempt changed ``flow/cts.tcl`` and ``flow/settings.tcl``, and ``flow/scan_stitch.tcl`` keeps the port registers and their followers in snakes of their own, as it does the flops of each clock gate.

.. list-table::
   :header-rows: 1

   * - run
     - what the tree does
   * - hold-2a
     - The 702 registers that capture an equalizer input at D through at most four cells, and the 290 free registers that capture from them through at most two (followers), get trees of their own, each driven by a buffer at the centre of its group, and are hung on the trunk like a clock gate, aimed 30 and 15 ps ahead of the free registers at SS. llr_clk is hung 12 ps after the clk_div4 mean.
   * - hold-2b
     - No trees of their own: the tree builder builds a latency of -30 ps on the port registers' clock pins and -15 ps on the followers' as skew in the register tree.
   * - hold-2c
     - As hold-2a, with the registers that drive the equalizer readies in the port group, a BUFx12f hang buffer and the trunk's hang radius of 130 um, so the group can reach the trunk's first net, leads of 45 and 25 ps, a top-up of both groups against the final mean, and llr_clk 25 ps after the clk_div4 mean.

Results
-------

Hold buffers in ``16_eco.odb`` by class (after the tree and on the routes together):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - final-3
     - hold-2a
     - hold-2b
     - hold-2c
     - final-4
   * - equalizer inputs
     - 974
     - 1,658
     - 745
     - 187
     - 302
     - 307
   * - LLR inputs
     - 224
     - 193
     - 61
     - 17
     - 55
     - 59
   * - APB inputs and pclk registers
     - 180
     - 191
     - 126
     - 273
     - 129
     - 129
   * - scan inputs and scan hops
     - 70
     - 133
     - 59
     - 121
     - 66
     - 120
   * - into SRAMs
     - 0
     - 40
     - 0
     - 0
     - 2
     - 11
   * - register to register
     - 2
     - 450
     - 0
     - 349
     - 278
     - 640
   * - clock crossings
     - 119
     - 211
     - 6
     - 144
     - 71
     - 71
   * - other inputs (MAC, reset)
     - 2
     - 4
     - 1
     - 1
     - 2
     - 2
   * - total
     - 1,571
     - 2,880
     - 998
     - 1,092
     - 905
     - 1,339
   * - of them after the tree
     - 1,123
     - 1,765
     - 927
     - 216
     - 825
     - 825

Capture clock minus reference at FF for the equalizer inputs before repair, mean and most (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - release 1.0
     - final-3
     - hold-2a
     - hold-2b
     - hold-2c
   * - functional
     - 28.0, 33.5
     - 32.9, 36.8
     - 18.5, 28.6
     - 1.1, 31.3
     - 12.5, 53.4
   * - shift
     - 29.0, 34.5
     - 39.3, 43.3
     - 20.5, 30.5
     - 1.8, 32.1
     - -3.8, 37.1

The LLR inputs' figure in functional mode at FF fell from 25.9 (final-3) to 3.1 ps (hold-2c).

Clock figures of each attempt on its extracted routes (the project's clock and crossing reports on ``16_eco``), and the flow's own slack after the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - hold-2a
     - hold-2b
     - hold-2c
   * - clk_core insertion at SS, least, mean, most (ps)
     - 276.3, 286.6, 305.7
     - 268.7, 291.9, 305.7
     - (estimate) 325.5 mean
     - 255.4, 290.5, 308.7
   * - clk_core skew at SS and FF (ps)
     - 29.4 (SS)
     - 36.9, 28.0
     -
     - 53.3, 49.1
   * - SRAM lead at SS, least to most (ps)
     - 36.0 to 76.1
     - 55.8 to 79.3
     -
     - 45.0 to 77.1
   * - worst crossing skew, SS and FF (ps)
     - 16.3, 25.2
     - 15.9, 26.0
     -
     - 10.7 (SS)
   * - setup WNS, func SS, flow (ps)
     - 
     - +75.0
     -
     - +101.6

hold-2b met the count of hold-2a only by moving the cost: the tree builder built the skew by delaying the rest of the register tree, so every clk_core register came about 20 ps later (mean 325.5 ps in the tree stage's estimate, against 302.8 in hold-2a), and the gated branches, hung on that later tree, gave 349 register to register and 144 crossing buffers. Its layout was not taken further.

hold-2c was taken for the release. Its remaining classes:

- Equalizer inputs, 302 buffers. In shift the port registers now capture 3.8 ps ahead of their reference on mean, but in functional mode 12.5 ps after it, because the functional reference register lies earlier in the tree than the shift one. One end captures 53 ps after its reference; its register is not in the port group, which was not looked into further.
- Register to register, 278. Of the ends below the margin before repair, 107 run from the packer buffer behind ``u_packer.g_buffer[0].u_buffer_gate`` into ``u_packer.out_data`` and about 80 from the followers (``u_ingress.re_*``) into the SINR sums, the exponent search and the symbol hold registers, which now launch 25 ps early.
- APB inputs, 122. The APB port registers sit on the pclk tree, whose mean is held level with clk_core for shift mode; they were not given a lead of their own.
- Crossings, 71, from the LLR port registers (clk_div4) into the LLR queue.

Failed or unchecked
-------------------

hold-2a's port group ended 23 ps later than its aim (280.4 ps for 257.3 in the tree stage's estimate), hung on the trunk's last net within the hang radius of 90 um; the reason that no earlier tap served was not traced further. The hangs after it (divider gates and SRAMs) loaded the trunk and made the free registers 14 ps later, which is where hold-2a's lead came from. hold-2c gives the group the trunk's first net and tops it up at the end. The hang of every branch on the trunk still makes the free registers later: in hold-2c the tree stage's estimate of the clk_core mean rose from 269.8 ps after the tree builder to 311.2 ps after the last hang.

Run final-4 rebuilt hold-2c from the committed flow, with the same tree and 905 hold buffers before its ECO round (its column in the first table). Sign-off then found hold misses of up to 3.8 ps that the flow's timing did not show, and the ECO round that closes them brought the count to 1,339, still under release 1.0's 1,571. The margin holds for every end, and most of the 434 buffers that it added went to register to register ends and scan hops, where the port reference plays no part; a margin on the port inputs alone, or an ECO timed one corner a session, would have kept them out. The kit-cell power in the window and the whole sign-off are in ``runs/final-4.rst``.

The kit-cell power in the window was measured only for final-4 (13.83 mW, against 14.05 mW in final-3 and 18.24 mW in release 1.0), since only that layout went through sign-off's power check; the hold buffers take 0.22 mW of it, against 0.53 mW in final-3.
