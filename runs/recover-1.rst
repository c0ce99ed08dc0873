recover-1: threshold voltage recovery on release 3.0's layout
===============================================================

``make recover FLOW_THREADS=4 RECOVER_ACTIVITY=...`` ran in an empty build folder, with the activity of release-7's 1.0 GHz sign-off run (``activity/activity.tcl`` of its ``patna_sfe`` run folder, written for release 3.0's netlist). The flow rebuilt release 3.0's layout up to ``16_eco``, whose DEF equals release-7's byte for byte, and then ran the new stage ``17_recover`` on it. ``signoff run signoff/patna_sfe-1250.toml --only timing`` and ``signoff run signoff/patna_sfe.toml --only timing`` then read the recovered DEF, and ``make recover-floor-bad`` ran on it. The results below are from the stage as committed with this record. A first version of the stage, which did not hold the paths between the clocks, failed the crossing report (Crossings); its figures are given where they were measured only on it.

Cause and fix
-------------

The repair after the tree and the rounds on the routes leave SLVT and LVT cells on paths with far more setup slack than they need at 0.8 ns. The kit cells' leakage is only 0.057 mW of the window's power, so a higher threshold voltage saves mainly the internal power of the swapped cells and the switching power of the smaller input capacitance that drives them.

The stage times one corner a session. At SS it tries every cell outside the clock tree, the LLR input cells, the fixed cells, the spares, the clock block and the paths between clk_core and the divided clocks, in bins of 20 ps of setup slack from the largest, and by power within a bin, from a power report of the input layout with sign-off's activity. Each cell goes up one step at a time (SLVT to LVT to RVT) and is timed again at once. A step stands only while every path through the cell and through the drivers of its inputs keeps 5 ps at SS, which leaves the 1.5 ps by which the flow's timer read release 3.0's worst end above sign-off. A pin that a swap puts over its slew or capacitance limit takes the swap back. At FF the stage then takes back the swaps on the paths of any hold end below its floor, keeping a take-back only where it raises that end. The rounds stop when a round keeps no swap or takes none back. The floor of every end is checked last at both grades, one corner a session, and the stage fails with a ``FLOW FAIL`` line on any end below 1 ps, or below 1.5 ps for an end from or to a port.

A threshold voltage swap keeps the cell's outline and pins in this kit, because the three LEF views of a cell differ only in their threshold implant layer. The stage compares each pair of masters before the first swap between them, so the routes of ``16_eco`` and its extracted parasitics stand as they are. No cell was resized.

Reports
-------

From ``build/flow/reports/17_recover.txt``::

    round 1 at SS, 694 clock, 625 listed, 4714 fixed, 1594 llr, 4462 crossing cells held
    before the round: 30484 cells, RVT 78.57 %, LVT 10.59 %, SLVT 10.84 %
    4297 cells with at least 5.0 ps of setup to try
    5620 swaps tried, 3603 kept: SL to R 1099, L to R 2280, SL to L 224
    after the round: 30484 cells, RVT 89.65 %, LVT 3.85 %, SLVT 6.50 %
    round 1 at FF, pass 1: 0 hold ends below the floor
    power of 16_eco at TT: kit cells 15.111 mW: internal 8.888, switching 6.167, leakage 0.0569
    power of 17_recover_last at TT: kit cells 15.016 mW: internal 8.817, switching 6.155, leakage 0.0436

The first round took nothing back at FF, so it was the last. Of the 3,603 swaps, 40 are scan flops.

Sign-off on the recovered DEF passed every timing group at both grades (electrical, parasitics, slack, corners, clocks, constrained, exceptions and sdc, with ``SIGNOFF PARTIAL`` for the groups left out)::

    patna_sfe-1250: figures: period_ns=0.8 setup_slack_ns=0.004717 hold_slack_ns=0.001163
    patna_sfe:      figures: period_ns=1 setup_slack_ns=0.19872 hold_slack_ns=0.001163

Sign-off reads the worst setup at 0.8 ns 0.4 ps below the stage's 5.13 ps, and the worst hold equal to it. Its figures were the same for the first version's layout.

``signoff run signoff/patna_sfe.toml --only power`` ran only on the first version's layout (4,423 swaps, 14.979 mW in the stage's estimate). It passed with ``power_mw=53.87``, and its ``power/instances.tsv`` sums to 15.04 mW in the kit cells against 15.17 mW in release-7's, so sign-off saw the same saving as the estimate (0.13 mW).

``make check-clock-report GRADE=1250 RUN_NAME=recover-1`` and ``make check-crossing-report GRADE=1250 RUN_NAME=recover-1`` passed at both corners. Insertion (344.0 ps on clk_core, 352.0 ps on clk_div2), skew (73.1 ps within clk_core, 47.4 ps at the crossing registers at SS, 39.0 ps at FF) and the crossing groups' setup are release-7's within 0.7 ps. ``make check-slvt`` on the recovered DEF::

    slvt: PASS 1981 of 30484 standard cells SLVT (6.5%, limit 28%), 1173 LVT, 27330 RVT

Crossings
---------

The first version held no crossing paths. It kept 4,423 swaps (SLVT 5.58%, 14.979 mW in the estimate) and passed sign-off's timing at both grades, but the crossing report at 1.25 GHz failed at SS::

    FAIL setup: LLR word, valid, last, tuser -9.8
    FAIL setup: mac_tready capture -4.1

The report times the hand-off parasitics, which the router's own extractor writes. On the same DEF the open timer read the worst setup at +4.72 ps with the flow's extraction and at -20.10 ps with the hand-off one, and the path from ``u_llr.llr_capture_tag`` to ``u_buffer.llr_queue_data[174]`` at +6.31 and -9.82 ps. Release-7 had room for this (worst setup +16.0 ps on its hand-off parasitics against +20.4 ps in sign-off). The stage now holds every cell on the paths that the report times between clk_core and the divided clocks (4,462 cells), and the report passes with +83.0 ps on the LLR word and +61.8 ps on the mac_tready capture at SS, against +83.7 and +62.1 ps in release-7.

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
     - +5.13 ps (clk_core)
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
     - +199.13 ps
   * - setup, SS, 1.0 ns, sign-off
     - +214.4 ps (release-7)
     - +198.7 ps
   * - pins over a slew or capacitance limit
     - 0
     - 0
   * - RVT, LVT, SLVT share of cells
     - 78.57%, 10.59%, 10.84%
     - 89.65%, 3.85%, 6.50%
   * - kit cells, 1.0 GHz window, TT estimate
     - 15.111 mW
     - 15.016 mW (-0.095 mW, -0.6%)
   * - SLVT cells' power in that estimate
     - 4.823 mW
     - 4.295 mW

Most of the SLVT power that remains is in the clock tree, which the stage leaves alone (its cells draw 3.8 mW), and the other SLVT cells lie on the LLR input cells, on the crossing paths or on paths that keep less than 5 ps. The saving is small, as expected from the leakage figure: the power of release 3.0 lies in the registers (6.58 mW in the scan flops, already the smallest of their kind) and the clock tree, which other steps of the release address.

Ranking without the activity
----------------------------

``make recover`` takes the activity only when ``RECOVER_ACTIVITY`` names it, so that a clean build gives the same layout whatever an earlier sign-off run left in the build folder. The first version of the stage was run once more that way, in a second build folder of the same commit (``make recover FLOW_DIR=build/flow_plain``), which ranked the cells at the timer's default activity. It kept 4,337 swaps (SLVT 5.54%, LVT 2.57%) with the worst setup at SS at +5.03 ps and hold at FF at +1.16 ps, and the estimate with sign-off's activity, run by hand on its result, reads 14.982 mW, 3 uW above the ranked run's. The two runs share 4,132 swapped cells, 3,995 of them at the same threshold voltage, because within a 20 ps bin most cells that can go up do so in either order.

Failing case
------------

``make recover-floor-bad`` runs the stage's floor check on the recovered layout at SS with a floor of 30 ps, above the worst setup of 5.13 ps, and expects the ``FLOW FAIL`` line::

    below the floor: u_decision.difference[12]$_DFF_P_/QN to u_decision.ram_wdata[18]$_DFF_P_/D 5.13 ps
    recover-floor-bad: PASS the floor check failed on a floor of 30.0 ps

The take-back at FF had nothing to do in this run, so it was exercised once by hand on the first round's database with a hold floor of 5 ps: 189 ends missed, six take-backs raised their end (for example from +1.23 to +1.28 ps), the others were put back as they lowered it, and the session reported that no further take-back helped. That session's files were removed.

Not checked
-----------

- No cell was resized. Cells above the smallest allowed size of their kind, outside the tree, the spares and the clock block, draw 1.81 mW in the estimate, which bounds what a downsizing pass with the detailed router on the touched nets could save.
- Sign-off's power was run on the first version's layout only, and its IR, DRC, LVS, equivalence and gate-level checks on neither. Of the own checks only the clock and crossing reports at 1.25 GHz and the SLVT share were run; the divider simulation, the reports at 1.0 GHz and the rest were not. The 40 swapped scan flops change the load of their clock pins by about 0.014 fF a step at SS (0.448 fF for SDFHx1 in RVT against 0.462 fF in LVT).
- The power at 1.25 GHz was not estimated or signed off. The ranking used release 3.0's activity; a release with gated groups needs the activity of its own netlist.
- The LLR input cells and the clock tree were held by the stage and compared master by master; the stage's guard also held the fixed cells and the SLVT share.
- Outside the crossings the hand-off parasitics still read the layout below sign-off, as they read release-7 (+16.0 ps of setup at SS, and -1.19 ps of hold at FF in functional mode, against sign-off's +1.2 ps). The stage does not time them, so a chip-level timer that takes the hand-off SPEF can see misses inside the block.
