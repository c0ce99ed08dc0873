final-13: release 3.1 through both sign-offs
============================================

``make signoff RUN_NAME=final-13 FLOW_THREADS=8`` at commit b3fc9fc on an empty build folder, in 22 minutes. It joins the spare and frozen-outline changes (16839da), the clock tree of cts-2, the gates of gating-1 (set 4: the LLR write queue's data word and ``prb_tag``), the recovery stage of recover-1 and the free registers' delay below (b3fc9fc). Every figure is sign-off's unless it names another source.

Before the fix
--------------

Two trial layouts were built first with ``make route FLOW_THREADS=4`` and timed with the clock report at 1.25 GHz on the hand-off parasitics. Main with cts-2's tree, the spares and the gates (trial A) failed it on skew within clk_core at SS::

    FAIL skew: clk_core registers within 89.2 of each other, limit 80
    u_packer.g_buffer[3].u_buffer_gate.u_icg       257    339.0    340.5    341.9    +43.7
    u_packer.g_queue[3].u_queue_gate.u_icg          83    270.7    272.1    272.9    -24.8

The same flow with the LLR slot entries gated in place of the write queue (trial B, 114.5 um2 removed, starting at 52.60%) failed on the crossings, with the output word at 100.5 ps and the mac_tready capture at 102.9 ps. The spares trial of 16839da, on release 3.0's tree, had read 93.8 ps of skew in sign-off's clocks figure as well. Run cts-3 found the cause on main. With the 17 spare flops near the register file, the tree builder made the free registers' tree two levels deep, so the free registers came early, and the four packer buffer gates, each clocking 257 flops over about 70 by 94 um, came about 40 ps after them from every tap of the trunk.

Fix
---

The clock tree stage now delays the free registers' tree at the inputs of its first buffers, with BUFx12f hang buffers, until its mean lies within 20 ps of the latest gated branch, by at most 40 ps (``free_tree_lag`` and ``free_tree_lag_limit`` in ``flow/settings.tcl``). The gates hung on the trunk are then padded against the new mean, and the late branches keep their arrival. In the tree stage's log of final-13::

    clk_core: 2121 sinks, mean arrival 270.5 ps
    clk_core: mean arrival 290.5 ps with the register clock gates hung
    clk_core: latest gated branch 338.0 ps, 1 delay buffers ahead of the free registers' tree, mean arrival 315.9 ps

Trial B with the fix still failed, with clk_div2 at 415.4 ps and the crossings at 84.0 and 81.3 ps, so the slot entries stay kept.

Sign-off
--------

::

    SIGNOFF FAIL patna_sfe-1250 (not signed off): 29 passed; failed: record; open: rebuilt; not applicable: antenna, levels, faults
    SIGNOFF FAIL patna_sfe (not signed off): 29 passed; failed: record; open: rebuilt; not applicable: antenna, levels, faults

The rebuilt items are open, because ``release/3.1`` holds no views before the release commit. The record check failed on one figure at each grade, ``fail synth_cells: 23534, recorded as 24133 (within 483)``, since ``runs/signoff.csv`` still held release 3.0's. Both configurations were then run once more with ``--record`` on the same build, and the release commit carries the renewed file. The own checks passed 24 of 24 once and 7 of 8 at each grade. The divider timing check failed at both grades on ten ``llr_queue_data`` registers, which now sit behind their gate and miss the clk_div4 edges at which it is closed::

    fast: no edge at clk_core at u_buffer.llr_queue_data[108]$_DFF_P_/CLK for the clk_div4 edge of 92.400 ns

The check now compares a register behind a functional gate at the edges that it gets (0ca76bb), and passed on final-13's layout at both grades, the largest difference 29.5 ps at SS (mac_clk against its data) and 28.2 ps at FF. Its bad case still fails.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-7, 1.25 GHz
     - final-13, 1.25 GHz
     - release-7, 1.0 GHz
     - final-13, 1.0 GHz
   * - setup, func SS
     - +20.4 ps
     - +5.0 ps
     - +214.4 ps
     - +199.0 ps
   * - hold, FF, both modes
     - +1.2 ps
     - +1.6 ps
     - +1.2 ps
     - +1.6 ps
   * - kit cells in the window
     - 19.02 mW
     - 18.26 mW
     - 15.18 mW
     - 14.56 mW
   * - total power in the window
     - 67.22 mW
     - 66.45 mW
     - 54.00 mW
     - 53.38 mW
   * - drop, VDD and VSS
     - 1.84%, 1.59%
     - 2.22%, 1.33%
     - 1.47%, 1.27%
     - 1.78%, 1.07%
   * - cells synthesized, placed
     - 24,133, 30,484
     - 23,534, 29,998
     - the same
     - the same

The clock report at 1.25 GHz, on the hand-off parasitics, gives clk_core at most 334.8 ps after the port at SS (release-7: 344.0), clk_div2 340.1 ps (352.0), skew within clk_core 67.5 ps at SS and 54.7 ps at FF (73.1, 56.4) and the crossing registers within 22.6 ps at SS and 21.2 ps at FF (47.4, 39.0). Starting utilization is 52.91% (53.10%), SLVT 5.9% and LVT 3.7% (10.8%, 10.6%). The worst drop on VDD lies at the trunk's end in the middle of the die (112.6, 55.4 um), as in release-7 (108.8, 55.4 um), where the clock buffers of the hung branches now stand more densely.

Power split
-----------

``make power-split`` and ``make power-split POWER_SPLIT_GRADE=1250`` on final-13's sign-off folders, with the hold buffers listed by ``make hold-buffer-list HOLD_REPAIRED=17_recover``. The split first failed on two cells that drive an output port through hold buffers (``_24430_`` and its output buffer, into ``eq_gn_tready``), since a hold buffer at a port was not a start of its search back; it now is.

.. list-table::
   :header-rows: 1

   * - group, mW
     - release-7, 1.0 GHz
     - final-13, 1.0 GHz
     - release-7, 1.25 GHz
     - final-13, 1.25 GHz
   * - registers
     - 6.490
     - 6.231
     - 8.122
     - 7.797
   * - clock tree
     - 3.883
     - 3.657
     - 4.855
     - 4.575
   * - other logic
     - 4.566
     - 4.375
     - 5.748
     - 5.514
   * - hold buffers
     - 0.125
     - 0.164
     - 0.156
     - 0.205
   * - spares
     - 0.112
     - 0.133
     - 0.140
     - 0.167
   * - kit cells
     - 15.175
     - 14.560
     - 19.021
     - 18.258

The two new gates open in 22.5% (write queue) and 7.5% (``prb_tag``) of the window's edges, and their 286 flops draw 0.152 mW. The clock tree holds 834 cells (release-7: 701): 469 leaf buffers (435), 82 level buffers (78), 61 hang buffers (58), 141 delay buffers (58), 5 trunk and spur buffers (4), 9 SRAM pin buffers, 59 gates (57), two group roots and six root cells. The leaf buffers draw 2.119 mW (2.427) and the delay buffers 0.285 mW (0.104). The 912 hold buffers (904) are 274 between registers, 267 on equalizer inputs (316), 131 on APB inputs, 129 on LLR inputs (147), 71 on scan hops, 29 on scan inputs and 11 others. The 632 spares take 0.133 mW, 0.021 mW more than release-7's 613, with the 17 spare flops and the hung spare gate clocked at every edge.

Not checked
-----------

Power at 1.25 GHz rests on the workload window at 0.8 ns like release-7's. The gating lockstep and equivalence of gating-1 were not part of final-13's own checks; they join the own checks from the release commit on.
