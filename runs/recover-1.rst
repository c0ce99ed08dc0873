recover-1: threshold voltage recovery on release 3.0's layout
===============================================================

``make recover FLOW_THREADS=4 RECOVER_ACTIVITY=...`` ran in an empty build folder, with the activity of release-7's 1.0 GHz sign-off run (``activity/activity.tcl`` of its ``patna_sfe`` run folder, written for release 3.0's netlist). The flow rebuilt release 3.0's layout up to ``16_eco``, whose DEF equals release-7's byte for byte, and then ran the new stage ``17_recover`` on it. ``signoff run signoff/patna_sfe-1250.toml --only timing`` and ``signoff run signoff/patna_sfe.toml --only timing`` then read the recovered DEF, and ``make recover-floor-bad`` ran on it. The results below are from the stage as committed with this record. The earlier commit of the stage differed only in how a swap is taken back at FF, and gave the same layout because no hold end missed.

Cause and fix
-------------

The repair after the tree and the rounds on the routes leave SLVT and LVT cells on paths with far more setup slack than they need at 0.8 ns. The kit cells' leakage is only 0.057 mW of the window's power, so a higher threshold voltage saves mainly the internal power of the swapped cells and the switching power of the smaller input capacitance that drives them.

The stage times one corner a session. At SS it tries every cell outside the clock tree, the LLR input cells, the fixed cells, the spares and the clock block, in bins of 20 ps of setup slack from the largest, and by power within a bin, from a power report of the input layout with sign-off's activity. Each cell goes up one step at a time (SLVT to LVT to RVT) and is timed again at once. A step stands only while every path through the cell and through the drivers of its inputs keeps 5 ps at SS, which leaves the 1.5 ps by which the flow's timer read release 3.0's worst end above sign-off. A pin that a swap puts over its slew or capacitance limit takes the swap back. At FF the stage then takes back the swaps on the paths of any hold end below its floor, keeping a take-back only where it raises that end. The rounds stop when a round keeps no swap or takes none back. The floor of every end is checked last at both grades, one corner a session, and the stage fails with a ``FLOW FAIL`` line on any end below 1 ps, or below 1.5 ps for an end from or to a port.

A threshold voltage swap keeps the cell's outline and pins in this kit, because the three LEF views of a cell differ only in their threshold implant layer. The stage compares each pair of masters before the first swap between them, so the routes of ``16_eco`` and its extracted parasitics stand as they are. No cell was resized.

Reports
-------

From ``build/flow/reports/17_recover.txt``::

    round 1 at SS, 694 clock, 625 listed, 4714 fixed, 1594 llr cells held
    before the round: 30484 cells, RVT 78.57 %, LVT 10.59 %, SLVT 10.84 %
    5245 cells with at least 5.0 ps of setup to try
    6849 swaps tried, 4423 kept: SL to R 1331, L to R 2819, SL to L 273
    after the round: 30484 cells, RVT 92.18 %, LVT 2.24 %, SLVT 5.58 %
    round 1 at FF, pass 1: 0 hold ends below the floor
    power of 16_eco at TT: kit cells 15.111 mW: internal 8.888, switching 6.167, leakage 0.0569
    power of 17_recover_last at TT: kit cells 14.979 mW: internal 8.790, switching 6.149, leakage 0.0402

The first round took nothing back at FF, so it was the last. Of the 4,423 swaps, 47 are scan flops.

Sign-off on the recovered DEF passed every timing group at both grades (electrical, parasitics, slack, corners, clocks, constrained, exceptions and sdc, with ``SIGNOFF PARTIAL`` for the groups left out)::

    patna_sfe-1250: figures: period_ns=0.8 setup_slack_ns=0.004717 hold_slack_ns=0.001163
    patna_sfe:      figures: period_ns=1 setup_slack_ns=0.19872 hold_slack_ns=0.001163

Sign-off reads the worst setup at 0.8 ns 0.4 ps below the stage's 5.08 ps, and the worst hold equal to it.

``signoff run signoff/patna_sfe.toml --only power`` on the recovered DEF passed with ``power_mw=53.87``. Its ``power/instances.tsv`` sums to 15.04 mW in the kit cells, against 15.17 mW in release-7's, so sign-off sees the same saving as the stage's estimate.

``make check-clock-report GRADE=1250 RUN_NAME=recover-1`` passed at both corners. Insertion (344.0 ps on clk_core, 352.0 ps on clk_div2) and skew (73.1 ps within clk_core, 47.4 ps at the crossing registers at SS) are release-7's, and the worst crossing at FF moved from 39.0 to 38.8 ps. ``make check-slvt`` on the recovered DEF::

    slvt: PASS 1700 of 30484 standard cells SLVT (5.6%, limit 28%), 683 LVT, 28101 RVT

Before and after
----------------

The stage's own figures are from its sessions on ``16_eco`` and on the recovered layout. Power is the stage's estimate at TT: the flow's extraction instead of sign-off's own TT parasitics, with sign-off's activity set on every pin of the same names. On ``16_eco`` it reads 15.111 mW against the 15.17 mW that release-7's sign-off gives the kit cells (the sum of its instance table), so the estimate runs about 0.4% low.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (16_eco)
     - recovered (17_recover)
   * - setup, SS, 0.8 ns, flow's timer
     - +21.91 ps (clk_core, from eq_sym_tvalid)
     - +5.08 ps (clk_core)
   * - setup, SS, 0.8 ns, port ends
     - +21.91 ps
     - +5.51 ps
   * - setup, SS, 0.8 ns, sign-off
     - +20.4 ps (release-7)
     - +4.7 ps
   * - hold, FF, both modes, flow's timer
     - +1.16 ps
     - +1.16 ps
   * - hold, FF, both modes, sign-off at both grades
     - +1.2 ps (release-7)
     - +1.2 ps
   * - setup, SS, 1.0 ns, flow's timer
     - +215.91 ps
     - +199.08 ps
   * - setup, SS, 1.0 ns, sign-off
     - +214.4 ps (release-7)
     - +198.7 ps
   * - pins over a slew or capacitance limit
     - 0
     - 0
   * - RVT, LVT, SLVT share of cells
     - 78.57%, 10.59%, 10.84%
     - 92.18%, 2.24%, 5.58%
   * - kit cells, 1.0 GHz window, TT estimate
     - 15.111 mW
     - 14.979 mW (-0.132 mW, -0.9%)
   * - SLVT cells' power in that estimate
     - 4.823 mW
     - 4.089 mW
   * - kit cells, 1.0 GHz window, sign-off
     - 15.17 mW (release-7)
     - 15.04 mW (-0.13 mW)
   * - block, 1.0 GHz window, sign-off
     - 54.0 mW (release-7)
     - 53.87 mW

Most of the 5.58% of SLVT cells that remain belong to the clock tree, which the stage leaves alone (its 694 cells draw most of the 4.089 mW), and the rest lie on the LLR input cells or on paths that keep less than 5 ps. The saving is small, as expected from the leakage figure: the power of release 3.0 lies in the registers (6.58 mW in the scan flops, already the smallest of their kind) and the clock tree, which other steps of the release address.

Ranking without the activity
----------------------------

``make recover`` takes the activity only when ``RECOVER_ACTIVITY`` names it, so that a clean build gives the same layout whatever an earlier sign-off run left in the build folder. The stage was run once more that way, in a second build folder of the same commit (``make recover FLOW_DIR=build/flow_plain``), which ranked the cells at the timer's default activity. It kept 4,337 swaps (SLVT 5.54%, LVT 2.57%) with the worst setup at SS at +5.03 ps and hold at FF at +1.16 ps, and the estimate with sign-off's activity, run by hand on its result, reads 14.982 mW, 3 uW above the ranked run's. The two runs share 4,132 swapped cells, 3,995 of them at the same threshold voltage, because within a 20 ps bin most cells that can go up do so in either order.

Failing case
------------

``make recover-floor-bad`` runs the stage's floor check on the recovered layout at SS with a floor of 30 ps, above the worst setup of 5.08 ps, and expects the ``FLOW FAIL`` line::

    below the floor: u_compressor.shift_valid$_DFF_P_/QN to u_packer.g_buffer[0].buffer_data[122]$_DFF_P_/D 5.08 ps
    recover-floor-bad: PASS the floor check failed on a floor of 30.0 ps

The take-back at FF had nothing to do in this run, so it was exercised once by hand on the first round's database with a hold floor of 5 ps: 189 ends missed, six take-backs raised their end (for example from +1.23 to +1.28 ps), the others were put back as they lowered it, and the session reported that no further take-back helped. That session's files were removed.

Not checked
-----------

- No cell was resized. Cells above the smallest allowed size of their kind, outside the tree, the spares and the clock block, draw 1.81 mW in the estimate, which bounds what a downsizing pass with the detailed router on the touched nets could save.
- Sign-off's IR, DRC, LVS, equivalence and gate-level checks were not run on the recovered layout, nor were the own checks other than the clock report at 1.25 GHz and the SLVT share (the crossing report, the divider simulation and the rest were not run). The 47 swapped scan flops change the load of their clock pins by about 0.014 fF a step at SS (0.448 fF for SDFHx1 in RVT against 0.462 fF in LVT).
- The power at 1.25 GHz was not estimated or signed off. The ranking used release 3.0's activity; a release with gated groups needs the activity of its own netlist.
- The LLR input cells and the clock tree were held by the stage and compared master by master; the stage's guard also held the fixed cells and the SLVT share.
