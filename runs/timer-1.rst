timer-1: the flow's timer against sign-off's on release 2.1
============================================================

The ECO's timing stage of release 2.1 read its worst setup end at +51.4 ps at SS, while sign-off named release 2.0's path from ``u_regs.cfg_shift[1]`` to ``u_decision.ram_wdata[23]`` the worst at +86.7 ps, so the two timers stood at least 35 ps apart on one path. The 1.25 GHz grade will be closed on the flow's timer, so the two were compared end by end before its plan is fixed.

``make timer-compare RUN_NAME=timer-1`` ran at commit 9700668 on release 2.1's routed layout, which make had rebuilt from an empty build folder at 3 threads, byte for byte the same as main's build (below). It ran sign-off's timing group alone (``signoff run signoff/patna_sfe-metal1.toml --only timing --out build/so-timing -j 3``, SIGNOFF PARTIAL with its 8 checks passed, 25 minutes) and then the flow's timer in one session a corner, set up as the ECO's timing stage sets it up: one corner, both modes, that stage's own extraction. Each end was timed twice, once as release 2.1 was built and once with each input of a gate timed alone. The ends are the 20 worst setup ends of each timer in functional mode at SS and at FF, the 10 worst hold ends at FF and two named clear paths. The tables are those of the target, in ``timer-1.tables.rst``.

Cause
-----

The flow's timer delays a gate whose inputs share a net as if those inputs switched together, and sign-off's timer takes each input alone. The metal-only revision uses spare AOI22 and OAI22 cells as two-input gates by putting one net on two pins of each pair, and four of them lie on the clear path from ``u_regs.access_address[5]`` to ``u_regs.missing_count[9]``. The flow's report of the ECO in release-6 (``metal_slow_setup.rpt``) and sign-off's (``setup.rpt`` at SS) read them so:

.. code-block:: text

   flow     2.7   82.7   80.1  662.9 ^ spare_local15_aoi22_1/Y (AOI22x1_ASAP7_75t_R)
            6.4  107.2   76.4  739.3 v spare_local05_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
            4.9   77.8   76.4  900.9 v spare_local23_oai22_0/Y (OAI22x1_ASAP7_75t_R)
           11.4  190.9  110.5 1011.4 ^ spare_local04_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
                                 51.4   slack (MET)

   sign-off  2    2.7278    0.0780    0.0662    0.6492 ^ spare_local15_aoi22_1/Y (AOI22x1_ASAP7_75t_R)
             4    6.4325    0.1050    0.0663    0.7154 v spare_local05_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
             2    4.9046    0.0745    0.0652    0.8652 v spare_local23_oai22_0/Y (OAI22x1_ASAP7_75t_R)
            14   11.3518    0.1903    0.1095    0.9747 ^ spare_local04_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
                                                0.0884   slack (MET)

The loads and input slews are the same in both, and the delays differ by 13.9, 10.1, 11.2 and 1.0 ps. The flow's delay calculation of ``spare_local15_aoi22_1`` adds 13.25 ps to its rising output for A1 and B1 switching together, 13.9 ps with the 5% derate, and adds nothing once each input is timed alone (``tools/logs/timer-1.txt``). The slews that the four cells pass on make up the rest of the 37.0 ps. Synthesis builds such cells too: 5,660 cells of the layout have two inputs on one net that is not tied off, 3,198 of them AO32 and 1,115 OA332, and two of them lie on release 2.0's worst path, where they cost 8.3 ps.

With each input timed alone the flow reads every compared end within 1 ps of sign-off, and every path that sign-off printed in full agrees component by component within 1 ps. As built, the flow reads no end above sign-off by 0.05 ps or more. Each of the ten ends more than 5 ps apart, all of them setup at SS, owes its difference to its data path through one to four cells with inputs on one net, and at most 0.2 ps more to the setup time that the slower slew at its register sets. None of it comes from clock arrivals, pessimism removal or uncertainty. At FF every compared end, setup and hold, lies within 0.2 ps of sign-off in either setting.

The worst clear path is not the one that release-6 named. Its record gives the flow's +51.4 ps to the path from ``u_regs.access_write`` to ``u_regs.downgraded_count[9]``, but the flow's report has it on the path above. The path from ``u_regs.access_write`` reads +157.1 ps in the flow as built and +176.2 ps with inputs alone. Sign-off prints only the worst path of each end, and at ``u_regs.downgraded_count[9]`` that starts at ``u_resets.reset_active`` (+161.3 ps), so sign-off's figure for that path is known only to be no lower.

Components that agree
---------------------

Each component that could set the two timers apart was read in both sessions:

- Extraction. Both use OpenROAD's extractor with the platform's rules file and the kit's via resistances (17.2, 11.8, 8.2 and 6.3 ohm), one RC set for both corners. The flow's SPEF of the ECO layout and sign-off's SS and FF files are the same line for line but for the date, so every net on every path carries the same resistance and capacitance. The clear path's loads read 2.7, 6.4, 4.9 and 11.4 fF in both reports above.
- Derates. Both sessions read ``constraints/func.sdc``, and sign-off's effective constraints hold the same lines: 0.95 early and 1.05 late on cell and net delays, data and clock paths alike, and 0.90 and 1.10 on the three SRAM macros.
- Clock reconvergence pessimism. Both remove it, 28.0 ps in the flow and 28.4 ps at sign-off on the clear path. The launch clock there arrives 0.3 ps later at sign-off and the capture clock 0.1 ps earlier, which the pessimism removal takes back within 0.1 ps of slack. This is the delay calculation of the clock nets in the two timers.
- Uncertainty. 30 ps of setup uncertainty on clk_core and 10 ps of hold uncertainty, from the same lines, in both.
- Libraries. Both read the RVT, LVT and SLVT cells of the corner and the three SRAM views. Sign-off reads its own copies of the three sequential libraries, which drop the condition of the clock gate's falling arc (10 lines a file). A session of the flow's timer outside the target, with sign-off's copies in place of the kit's, gave the clear path the same slack and clock arrivals.
- Port reference register. At SS the flow picks ``u_packer.header_avg[10]`` for the clk_core ports and sign-off ``u_packer.llr_low[69]``, which lie 0.6 ps apart in late arrival, both next to the mean. At FF the picks lie 0.05 ps apart, and the pclk picks agree at both corners.
- Checks. Sign-off also times recovery, removal and gated clocks, and its lists of functional mode hold no such end.

Fix
---

The flow's settings gain ``multi_input_switching`` (specification, Flow timing against sign-off), which the timer hook applies at the start of every flow session. At 1, the default, the flow times inputs on one net as switching together, as releases 2.0 and 2.1 were built. At 0 it times each input alone, as sign-off does. The ECO's timing stage repairs nothing and now times with 0, so it reports sign-off's figures. Every stage that builds a layout keeps 1, since the repairs of release 2.0 time these cells, and a change of model there could change what they do. The 1.25 GHz grade is to set 0 in every stage.

.. list-table:: The ECO's timing stage before and after, with sign-off (ps)
   :header-rows: 1

   * - figure
     - release-6, as built
     - timer-1, inputs alone
     - sign-off, timer-1
   * - setup, func, SS
     - +51.4
     - +86.7
     - +86.7
   * - setup, func, FF
     - +308.9
     - +309.1
     - +309.0
   * - hold, func, SS
     - +24.4
     - +24.9
     - +24.1
   * - hold, func, FF
     - +0.1
     - +0.1
     - +0.1
   * - setup, shift, SS
     - +4,863.7
     - +4,873.8
     - +4,872.7
   * - hold, shift, SS
     - +14.8
     - +15.3
     - +14.8
   * - setup, shift, FF
     - +5,303.1
     - +5,304.2
     - +5,303.9
   * - hold, shift, FF
     - +0.1
     - +0.1
     - +0.1

Release 2.0 and 2.1 unchanged
-----------------------------

The rebuild at commit 71ff116 ran ``make eco-timing``, ``make handoff`` and ``make handoff LAYOUT=eco`` with 3 threads into an empty build folder, and each result was compared with main's build folder of release 2.1, made with 8 threads:

- the synthesized netlist, and the DEF and database of each of the 18 release 2.0 stages from ``1_floorplan`` to ``16_eco``: the same byte for byte;
- the SPEF files of ``15_clock_eco``, ``16_eco_fast`` and ``16_eco``: the same but for the date;
- the timing reports of the tree, global route and routed repair stages: the same;
- release 2.0's hand-off views (LEF, Liberty of both corners, netlist, both SDC files): the same as ``release/2.0``;
- the spare mapping, and the DEF and database of ``metal_route``, ``metal_fast`` and ``metal_slow``: the same, and their SPEF files but for the date;
- release 2.1's hand-off views: the same as ``release/2.1``.

Only the ECO's timing reports changed: ``metal_fast_timing.txt``, ``metal_slow_timing.txt``, the setup and hold reports and the slews of the new nets. The worst slew on a new net now reads 242.2 ps, against 244.8 ps before and sign-off's worst of 241.2 ps in the whole layout.

Checks and what was not run
---------------------------

``make timer-compare-bad`` gives the compare a copy of sign-off's figures with the clear path's end 10 ps better, and it failed on that end as it must. Not compared end by end: shift mode, the typical corner and hold at SS, whose worst figures in the table above lie within 1.1 ps of sign-off's. Whether inputs on one net switch together in the silicon was not judged, since no circuit simulation of these stacks was run. The first ``make eco-timing`` from the empty folder stopped at the spare mapping, because its rule reads release 2.0's hand-off netlist without depending on it, and went through after ``make handoff``; the rule was left as it is.

Tables
------

.. include:: timer-1.tables.rst
