PATNA-SFE releases
==================

Every release of ``patna_sfe`` is a commit of this repository. It is signed off in a release run of its own and rebuilt from that commit. Releases 1.0 to 2.1 run clk_core at 1.0 GHz. Release 3.0 adds a 1.25 GHz speed grade on one layout that is also signed off at 1.0 GHz. Release 3.1 lowers its power at both grades. Release 3.2 mends two faults of release 3.1 at its ports in a new layout and is the signed-off design. The derivative ``patna_sfe_wide`` 1.0 is release 3.1 with two 256x256 IQ banks for another chip, signed off at 1.0 GHz, and the derivative 1.1 is release 3.2 with the same banks. What each release changes at its ports, pins and views is given in the integration notes, and what software sees of each in the interface manual (Registers, Releases).

History
-------

The record column gives the date of the commit that added the release run's record, since the records carry no date of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 9 10 10 9 36 20

   * - release
     - commit
     - release run
     - record
     - grade
     - change
     - sign-off
   * - 1.0
     - 62ec90e
     - release-2
     - 2026-12-23
     - 1.0 GHz
     - the first release, every register and SRAM clocked at every clk_core edge, outline 224.10 by 112.05 um, ID version 0x04
     - SIGNOFF PASS, 30 checks passed
   * - 1.1
     - 8aa7fd6
     - release-3
     - 2026-12-23
     - 1.0 GHz
     - clock gates for the rarely written register groups and for the SRAMs, with release 1.0's function at every port; outline 220.86 by 110.43 um and new pin positions
     - SIGNOFF PASS, 30 checks passed
   * - 1.2
     - 0d42c74
     - release-4
     - 2026-12-24
     - 1.0 GHz
     - the DOWNGRADED counter at 0x040 and ID version 0x05, made as a functional ECO on release 1.1's routed database (164 cells added, none moved or removed) under the configuration ``patna_sfe-eco1``
     - SIGNOFF PASS for the release 1.1 layout (30 passed) and for the ECO layout (31 passed)
   * - 2.0
     - 5493177
     - release-5
     - 2026-12-24
     - 1.0 GHz
     - release 1.2's function, ID, pins and outline in a new synthesis and layout, with 775 spare cells, eight version tie pairs and a hold repair timed one corner a session
     - SIGNOFF PASS, 31 checks passed
   * - 2.1
     - 2fe9943
     - release-6
     - 2026-12-24
     - 1.0 GHz
     - a counter clear on a write and ID version 0x06, made in metal alone on release 2.0's base layers with 61 spare cells and two tie pairs, from RTL and testbench patches in ``eco/`` and a metal-ECO stage, under the configuration ``patna_sfe-metal1``
     - SIGNOFF PASS for the release 2.0 layout and for the release 2.1 layout (31 passed each)
   * - 3.0
     - 94d3cba
     - release-7
     - 2026-12-25
     - 1.25 GHz and 1.0 GHz
     - release 2.1's function, ID (0x5FE0_0406 at LANES = 4), ports, pins, pin order and outline, built again from the RTL at clk_core 0.8 ns as a full-layer revision, with the decision unit's grant match a stage earlier and 613 spare cells
     - SIGNOFF PASS under ``patna_sfe-1250`` (1.25 GHz) and ``patna_sfe`` (1.0 GHz), every own check passed at both grades
   * - 3.1
     - 46a44a8
     - release-8
     - 2026-12-25
     - 1.25 GHz and 1.0 GHz
     - release 3.0's function, ID, ports, pins, pin order, outline and constraints in a new layout for lower power: two kept register groups gated, the clock tree built again, a threshold-voltage recovery stage, and spare flops and a spare clock gate near the register file
     - SIGNOFF PASS under ``patna_sfe-1250`` (1.25 GHz) and ``patna_sfe`` (1.0 GHz), every own check passed at both grades
   * - wide-1.0
     - fa334bb
     - release-9
     - 2026-12-25
     - 1.0 GHz
     - the derivative ``patna_sfe_wide``: release 3.1 with two fakeram7_256x256 IQ banks in place of four fakeram_256x128, a PRB buffer that keeps an RE pair a word, one IQ channel of 23.774 um, and release 3.1's function, ID, ports, pins, die, core, grid and 1.0 GHz constraints
     - SIGNOFF PASS under ``patna_sfe_wide`` (1.0 GHz), every own check of the derivative passed; release 3.1 rebuilt equal to its MANIFEST and signed off again at both grades
   * - 3.2
     - 9876685
     - release-10
     - 2026-12-26
     - 1.25 GHz and 1.0 GHz
     - release 3.1's register map, ID, ports, pins, pin order, outline and constraints with two faults at the ports mended (the latency at LANES = 3 after a PRB whose REs pause, and the words at the MAC port in a core reset), in a new layout
     - SIGNOFF PASS under ``patna_sfe-1250`` (1.25 GHz) and ``patna_sfe`` (1.0 GHz), every own check passed at both grades
   * - wide-1.1
     - 9876685
     - release-10
     - 2026-12-26
     - 1.0 GHz
     - the derivative ``patna_sfe_wide`` with release 3.2's port mend, in a new layout whose packer gate ``u_low_gate`` is placed at the middle of its registers
     - SIGNOFF PASS under ``patna_sfe_wide`` (1.0 GHz), every own check of the derivative passed

Release 1.2 kept the RTL and flow of release 1.1 and made its change as an RTL and testbench patch and an ECO script on release 1.1's routed database. Release 1.1 held no spare cells, so that ECO changed the base layers as well as the metal, and its strobe path, placed in the free sites left, set the block's worst setup slack (+53.7 ps, func, SS, release-4). Release 2.0 took the counter into the RTL and placed it like any other logic.

Release 2.1 kept the RTL, testbench and flow of release 2.0. Its commit builds release 2.0 bit for bit and then rewires spare cells and tie pairs on that routed database. Every cell of release 2.0 kept its master, place and orientation, fillers included, and only the changed nets were routed, every other net held as fixed wiring. Sign-off counted 104 rerouted nets against a goal of 106, and 13 layers (M1 to M7 and V1 to V6) differ from release 2.0's GDS (``release/2.1/mask_changes.rst``). The spares that the change took are the figure from which release 3.0 sizes its spare set near the register file:

.. list-table:: Spares used by release 2.1 (release-6)
   :header-rows: 1

   * - spare kind
     - used for
     - within 30 um of the register file in release 2.0
   * - INVx1
     - 9 inverters
     - 131
   * - NAND2x1
     - 21 NAND2
     - 30
   * - NOR2x1
     - 3 NOR2
     - 6
   * - AOI22x1
     - 14 NOR2 and 1 NAND2, inputs paired
     - 38
   * - OAI22x1
     - 11 NOR2 and 1 NAND2, inputs paired
     - 29
   * - BUFx4
     - the 17-pin predecode net of the write enable
     - 4

The farthest load of a used spare lay 20.6 um from it, and the worst slew on the new nets was 241.2 ps at SS against the limit of 320 ps. Release 2.1's base layers take no further metal change (integration notes, Changes in release 3.0).

Figures of releases 1.0 to 2.1
------------------------------

Release 1.0 figures are from run release-2 at commit 62ec90e, and its power in the window from power-3, which rebuilt the same layout. Release 1.1 figures are from release-3 at 8aa7fd6, release 1.2 figures from release-4 at 0d42c74, release 2.0 figures from release-5 at 5493177 and release 2.1 figures from release-6 at 2fe9943. The SLVT shares of releases 1.1 to 2.1 leave every filler cell out (run final-5). Release 1.0's 8.6% still counts its SLVT and LVT fillers as standard cells, and was not measured again. Release 1.1 read 12.3% that way. Every figure that involves an SRAM rests on the typical-only fakeram views and is an estimate, and so are power and the drop.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
     - release 1.2
     - release 2.0
     - release 2.1
   * - setup, both modes, SS with 5% OCV
     - met
     - +93.9 ps
     - +114.8 ps
     - +53.7 ps
     - +86.8 ps (func)
     - +86.7 ps (func)
   * - hold, both modes, SS and FF
     - met
     - +4.4 ps
     - +1.2 ps (shift, SS)
     - +1.2 ps (shift, SS)
     - +0.1 ps (FF, both modes)
     - +0.1 ps (FF, both modes)
   * - insertion delay from the corner port, clk_core
     - 350 ps
     - 287.3 ps (SS)
     - 308.7 ps (SS)
     - 308.7 ps (SS)
     - 318.7 ps (SS)
     - 318.7 ps (SS)
   * - insertion delay, divided clocks
     - 420 ps
     - 283.1 ps (SS)
     - 310.9 ps (SS)
     - 310.9 ps (SS)
     - 319.6 ps (SS)
     - 319.7 ps (SS)
   * - skew within each domain
     - 80 ps
     - 35.1 ps
     - 53.3 ps (clk_core, SS), 49.1 ps (FF)
     - 53.3 ps (clk_core, SS), 49.1 ps (FF)
     - 56.8 ps (clk_core, SS), 51.2 ps (FF)
     - 56.8 ps (clk_core, SS), 51.3 ps (FF)
   * - skew at crossing registers
     - 80 ps
     - 21.3 ps (SS), 19.1 ps (FF)
     - 10.7 ps (SS), 27.4 ps (FF)
     - 10.6 ps (SS), 27.4 ps (FF)
     - 14.4 ps (SS), 34.7 ps (FF)
     - 14.4 ps (SS), 35.0 ps (FF)
   * - SLVT share
     - 28%
     - 8.6%
     - 4.7%
     - 4.8%
     - 4.3%
     - 4.3%
   * - starting utilization
     - 53%
     - 52.98%
     - 52.89%
     - release 1.1's
     - 52.98%
     - release 2.0's
   * - outline
     - 2:1, fixed at RTL freeze
     - 224.10 by 112.05 um
     - 220.86 by 110.43 um (24,389.6 um2)
     - release 1.1's
     - release 1.1's
     - release 1.1's
   * - static IR drop per rail, power window
     - 3%
     - 1.46% VDD, 1.36% VSS
     - 1.49% VDD, 1.40% VSS
     - 1.49% VDD, 1.40% VSS
     - 1.57% VDD, 1.16% VSS
     - 1.57% VDD, 1.16% VSS
   * - power in the window, kit cells
     - a third less than release 1.0 (aim)
     - 18.24 mW
     - 13.83 mW (24.2% less), aim missed
     - 13.83 mW
     - 14.08 mW, spares 0.13 mW
     - 14.08 mW (+0.002 mW in all)
   * - power in the window, SRAM Liberty (estimate)
     -
     - 25.67 mW
     - 12.28 mW
     - 12.28 mW
     - 12.28 mW
     - 12.28 mW
   * - power in the window, total with the requirements' SRAM figures
     -
     - 70.41 mW
     - 52.60 mW
     - 52.61 mW
     - 52.86 mW
     - 52.86 mW
   * - hold buffers
     -
     - 1,571
     - 1,339
     - 1,340
     - 627
     - 627
   * - clock gates
     -
     - 4 (divider)
     - 56
     - 57
     - 57, and 2 spare
     - 57, and 2 spare
   * - throughput, cycles per PRB times LANES
     - 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
   * - latency, last RE to header
     - 20 cycles
     - 18
     - 18
     - 18
     - 18
     - 18
   * - cells
     - 48,000 planned (release 1.0: 56,000)
     - 27,263 synthesized, 32,884 placed
     - 23,751 synthesized, 29,016 placed
     - 23,932 synthesized (release 1.2's RTL), 29,180 placed
     - 23,992 synthesized, 29,373 placed
     - release 2.0's cells, 61 spares used; 24,018 in a synthesis of release 2.1's RTL

Measurements toward the 1.25 GHz grade
--------------------------------------

Before release 3.0 was planned, release 2.1's layout was timed at 1.25 GHz, the flow's timer was compared with sign-off's, and main's flow was run at 0.8 ns through the clock tree with a repair of Vt swaps and sizing alone. None of these runs built a layout of the grade, and none signed anything off. Their records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - run, commit
     - what was measured
     - result
   * - timing-1250-1, bdc5924 and 2e67127
     - release 2.1's routed layout under sign-off's timing group of ``patna_sfe-1250``, and its setup ends by path class
     - func SS -107.3 ps, TNS -18,007.4 ps, 800 failing ends; func FF +115.0 ps; hold and shift as at 1.0 GHz. Every clk_core end lies 194.0 ps below its 1.0 GHz slack. Failing ends: decision and configuration 116 (worst -107.3 ps), the rest 210 (-102.0), clk_div4 to clk_core 248 (-73.4), equalizer ports 190 (-51.1), clk_div2 to clk_core 23 (-45.3), clock-gate enables 7 (-34.1), resets 5 (-32.9), SRAM read 1 (-21.9); none in the exponent maximum, the MAC, LLR and APB ports or the crossings from clk_core
   * - trial-1, a843680; trial-2, ddc9daa
     - main's flow at 0.8 ns through synthesis, placement and the clock tree, with a repair of Vt swaps and sizing alone, in a build folder of its own
     - no failing end at placement: +38.3 ps (trial-2 +41.7 ps), +14.5 ps on the global routes (+28.0 ps), SLVT 8.5% and LVT 12.6% (10.1% and 15.4%), placed utilization 58.0%, against -104.8 ps and 11 failing ends before the repair. Timed with the flow's timer as releases 2.0 and 2.1 were built, which reads at or below sign-off; no detailed route, no hold repair and no sign-off
   * - timer-1, 9700668
     - the flow's timer against sign-off's on release 2.1's routed layout, func at SS and FF
     - the flow's timer takes two inputs of a gate on one net as switching together and sign-off's each input alone, which puts the flow 37.0 ps low on the clear path and 8.3 ps low on release 2.0's worst path. With each input timed alone the two agree within 1 ps at all 54 ends and paths compared
   * - llr-hold-1, 2863eda
     - release 2.0's 127 LLR-input hold buffers against release 1.2's 59
     - all serve shift, placed from the reference register that the repair on the global routes picks at the scan_clk mean and from that estimate's late clk_div4 branch. On the routes the LLR ends keep +10.2 ps at FF in shift
   * - f6c88c8
     - the testbench that places its events from the clk_core period, at 0.8, 0.9, 1.0 and 1.25 ns, LANES 4 and 3, two pclk phases
     - 224 of 224 runs pass, every sweep spans what it spans at 1.0 ns, and every bad copy fails at 1.0 and 0.8 ns (integration notes, Testbench at other clk_core periods)
   * - final-10, a99052a
     - main after these measurements, rebuilt from an empty build folder, releases 2.0 and 2.1 signed off at 1.0 GHz
     - SIGNOFF PASS for both configurations and every own check; views and GDS equal to release-5 and release-6

Release 2.1's layout misses the grade only in setup at SS. The trial meets it at placement by Vt and sizing alone. These figures set the closure plan of release 3.0 (specification, Speed grades).

Release 3.0
-----------

Release 3.0 is one layout built from the RTL with clk_core at 0.8 ns, signed off in release-7 under ``signoff/patna_sfe-1250.toml`` (1.25 GHz limits, ``constraints/func_1250.sdc``) and under ``signoff/patna_sfe.toml`` (1.0 GHz limits, ``constraints/func.sdc``). Its views are in ``release/3.0``, listed with the GDS and SPEF in ``release/3.0/MANIFEST.rst``. The grade was closed on the routed block in runs route-5 to route-8, and the whole flow with both sign-off runs was made in final-11 and final-12 before the release commit (specification, Speed grades, Closing the 1.25 GHz grade).

Both grades share every figure of the layout, its clocks and its hold slack. Setup, power, drop and energy per PRB differ with the period, and so does the largest latency of the workload run, 18 core cycles at 0.8 ns and 17 at 1.0 ns, where other runs reach 18. Power is sign-off's figure of each grade's workload window at TT, with the 613 spare cells' share from ``make power-breakdown``. The SRAM Liberty share is sign-off's macro power less the requirements' figures that it adds for the drop (26.5 mW at 1.0 GHz, 33.125 mW at 1.25 GHz), and rests on the typical-only fakeram views.

.. list-table:: Release 3.0 (release-7, 94d3cba) against release 2.1 (release-6, 2fe9943)
   :header-rows: 1

   * - target
     - limit
     - release 2.1, 1.0 GHz
     - release 3.0, 1.25 GHz
     - release 3.0, 1.0 GHz
   * - setup, both modes, SS with 5% OCV
     - met
     - +86.7 ps (func)
     - +20.4 ps (func)
     - +214.4 ps (func)
   * - hold, both modes, SS and FF
     - met
     - +0.1 ps (FF, both modes)
     - +1.2 ps (FF, both modes)
     - +1.2 ps (FF, both modes)
   * - insertion delay from the corner port, clk_core
     - 350 ps
     - 318.7 ps (SS)
     - 344.0 ps (SS)
     - 344.0 ps (SS)
   * - insertion delay, divided clocks
     - 420 ps
     - 319.7 ps (SS)
     - 352.0 ps (clk_div2, SS)
     - 352.0 ps (clk_div2, SS)
   * - skew within each domain
     - 80 ps
     - 56.8 ps (clk_core, SS), 51.3 ps (FF)
     - 73.1 ps (clk_core, SS), 56.4 ps (FF)
     - 73.1 ps (clk_core, SS), 56.4 ps (FF)
   * - skew at crossing registers
     - 80 ps
     - 14.4 ps (SS), 35.0 ps (FF)
     - 47.4 ps (SS), 39.0 ps (FF)
     - 47.4 ps (SS), 39.0 ps (FF)
   * - SLVT share
     - 28%
     - 4.3%
     - 10.8% (LVT 10.6%)
     - 10.8% (LVT 10.6%)
   * - starting utilization
     - 53%
     - release 2.0's, 52.98%
     - 53.10%
     - 53.10%
   * - outline
     - 2:1, fixed at RTL freeze
     - release 1.1's
     - release 2.1's
     - release 2.1's
   * - static IR drop per rail, power window
     - 3%
     - 1.57% VDD, 1.16% VSS
     - 1.84% VDD, 1.59% VSS, macros at 1.25 times
     - 1.47% VDD, 1.27% VSS
   * - power in the window, kit cells
     - a third less than release 1.0 (aim)
     - 14.08 mW
     - 19.02 mW
     - 15.18 mW (16.8% less), spares 0.11 mW, aim missed
   * - power in the window, SRAM Liberty (estimate)
     -
     - 12.28 mW
     - 15.08 mW
     - 12.33 mW
   * - power in the window, total with the requirements' SRAM figures
     -
     - 52.86 mW
     - 67.22 mW
     - 54.00 mW
   * - energy per PRB, total power times 12 core cycles
     -
     - 634 pJ (12.0 ns), 169 pJ in the kit cells
     - 645 pJ (9.6 ns), 183 pJ in the kit cells
     - 648 pJ (12.0 ns), 182 pJ in the kit cells
   * - hold buffers
     -
     - 627
     - 904
     - 904
   * - clock gates
     -
     - 57, and 2 spare
     - 57, no spare
     - 57, no spare
   * - throughput, cycles per PRB times LANES
     - 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
   * - latency, last RE to header
     - 20 cycles
     - 18
     - 18 (14.4 ns)
     - 18 (17 in the workload run)
   * - cells
     - 48,000 planned
     - release 2.0's cells, 61 spares used; 24,018 in a synthesis of release 2.1's RTL
     - 24,133 synthesized, 30,484 placed, 613 spares
     - the same netlist
   * - cell area and wire
     -
     - 4,704.1 um2, 351,202 um
     - 4,818.7 um2, 429,914 um
     - the same layout

Release 3.0 meets every target at both grades but the aim of a third less kit-cell power, which stays in ``signoff/pending``. Against release 2.1 at 1.0 GHz it has 127.7 ps more setup slack, because it is built and repaired at 0.8 ns, and draws 1.1 mW more in the kit cells, which was not broken down by cause. Its SLVT share rose from 4.3% to 10.8% and its hold buffers from 627 to 904. At 1.25 GHz it moves a quarter more PRBs a second for 1.7% more energy per PRB than release 2.1 at 1.0 GHz.

Release 3.1
-----------

Release 3.1 is release 3.0's function in a new layout built for lower power, signed off under the same two configurations. Two kept register groups are gated, the clock tree is built with larger leaves and with the free registers delayed toward the latest gated branch, a recovery stage returns cells to a higher threshold voltage after the routed round, and the local spare set regains flops and a clock gate. Its figures are from final-13, whose layout its release run, release-8, rebuilt byte for byte at commit 46a44a8. Its views are in ``release/3.1``, listed with the GDS and SPEF in ``release/3.1/MANIFEST.rst``.

.. list-table:: Release 3.1 (final-13) against release 3.0 (release-7, 94d3cba)
   :header-rows: 1

   * - target
     - limit
     - release 3.0, 1.25 GHz
     - release 3.0, 1.0 GHz
     - release 3.1, 1.25 GHz
     - release 3.1, 1.0 GHz
   * - setup, both modes, SS with 5% OCV
     - met
     - +20.4 ps (func)
     - +214.4 ps (func)
     - +5.0 ps (func)
     - +199.0 ps (func)
   * - hold, both modes, SS and FF
     - met
     - +1.2 ps (FF, both modes)
     - +1.2 ps (FF, both modes)
     - +1.6 ps (FF, both modes)
     - +1.6 ps (FF, both modes)
   * - insertion delay from the corner port, clk_core
     - 350 ps
     - 344.0 ps (SS)
     - 344.0 ps (SS)
     - 334.8 ps (SS)
     - 334.8 ps (SS)
   * - insertion delay, divided clocks
     - 420 ps
     - 352.0 ps (clk_div2, SS)
     - 352.0 ps (clk_div2, SS)
     - 340.1 ps (clk_div2, SS)
     - 340.1 ps (clk_div2, SS)
   * - skew within each domain
     - 80 ps
     - 73.1 ps (clk_core, SS), 56.4 ps (FF)
     - 73.1 ps (clk_core, SS), 56.4 ps (FF)
     - 67.5 ps (clk_core, SS), 54.7 ps (FF)
     - 67.5 ps (clk_core, SS), 54.7 ps (FF)
   * - skew at crossing registers
     - 80 ps
     - 47.4 ps (SS), 39.0 ps (FF)
     - 47.4 ps (SS), 39.0 ps (FF)
     - 22.6 ps (SS), 21.2 ps (FF)
     - 22.6 ps (SS), 21.2 ps (FF)
   * - SLVT share
     - 28%
     - 10.8% (LVT 10.6%)
     - 10.8% (LVT 10.6%)
     - 5.9% (LVT 3.7%)
     - 5.9% (LVT 3.7%)
   * - starting utilization
     - 53%
     - 53.10%
     - 53.10%
     - 52.91%
     - 52.91%
   * - static IR drop per rail, power window
     - 3%
     - 1.84% VDD, 1.59% VSS, macros at 1.25 times
     - 1.47% VDD, 1.27% VSS
     - 2.22% VDD, 1.33% VSS, macros at 1.25 times
     - 1.78% VDD, 1.07% VSS
   * - power in the window, kit cells
     - a third less than release 1.0 (aim)
     - 19.02 mW
     - 15.18 mW (16.8% less), aim missed
     - 18.26 mW
     - 14.56 mW (20.2% less), spares 0.13 mW, aim missed
   * - power in the window, registers, clock tree, other logic, hold buffers
     -
     - 8.12, 4.86, 5.75, 0.16 mW
     - 6.49, 3.88, 4.57, 0.13 mW
     - 7.80, 4.57, 5.51, 0.20 mW
     - 6.23, 3.66, 4.38, 0.16 mW
   * - power in the window, total with the requirements' SRAM figures
     -
     - 67.22 mW
     - 54.00 mW
     - 66.45 mW
     - 53.38 mW
   * - energy per PRB, total power times 12 core cycles
     -
     - 645 pJ (9.6 ns), 183 pJ in the kit cells
     - 648 pJ (12.0 ns), 182 pJ in the kit cells
     - 638 pJ (9.6 ns), 175 pJ in the kit cells
     - 641 pJ (12.0 ns), 175 pJ in the kit cells
   * - hold buffers
     -
     - 904
     - 904
     - 912
     - 912
   * - clock gates
     -
     - 57, no spare
     - 57, no spare
     - 59, and 1 spare
     - 59, and 1 spare
   * - clock tree cells
     -
     - 701
     - 701
     - 834
     - 834
   * - throughput, cycles per PRB times LANES
     - 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
     - 12.0 x 4 = 48
   * - latency, last RE to header
     - 20 cycles
     - 18 (14.4 ns)
     - 18 (17 in the workload run)
     - 18 (14.4 ns)
     - 18 (17 in the workload run)
   * - cells
     - 48,000 planned
     - 24,133 synthesized, 30,484 placed, 613 spares
     - the same netlist
     - 23,534 synthesized, 29,998 placed, 632 spares
     - the same netlist

Release 3.1 meets every target at both grades but the aim of a third less kit-cell power, which stays in ``signoff/pending`` with its split. It draws 0.62 mW less than release 3.0 at 1.0 GHz and 0.76 mW less at 1.25 GHz. Its clock figures are all better than release 3.0's, its setup slack at 1.25 GHz is smaller, since the recovery stage spends it down to its floor, and its drop on VDD is higher, at the same point in the middle of the die.

Derivative patna_sfe_wide 1.0
-----------------------------

``patna_sfe_wide`` is release 3.1 for a chip whose SRAM set gives the IQ buffer as two fakeram7_256x256 macros (specification, Derivative patna_sfe_wide). It is built by release 3.1's flow and settings with ``make VARIANT=wide`` in ``build/wide``, only the memory settings differing, and signed off at 1.0 GHz under ``signoff/patna_sfe_wide.toml``. Its figures are from wide-2, whose layout its release run, release-9, rebuilt byte for byte at commit fa334bb. Its views are in ``release/wide-1.0``, listed with the GDS and SPEF in ``release/wide-1.0/MANIFEST.rst``. The IQ channel was set in wide-1, and the buffer was proved against release 3.1 in wide-proof-1 and wide-proof-2 (``runs/``).

.. list-table:: Release 3.1 and the derivative at 1.0 GHz
   :header-rows: 1

   * - figure
     - release 3.1 (release-8)
     - derivative (wide-2, release-9)
   * - setup, func SS, and hold, FF
     - +199.0 ps, +1.6 ps
     - +199.1 ps, +2.1 ps
   * - insertion at SS, clk_core and clk_div2
     - 334.8 ps, 340.1 ps
     - 309.4 ps, 316.5 ps
   * - skew within clk_core, SS and FF
     - 67.5 ps, 54.7 ps
     - 55.3 ps, 51.7 ps
   * - skew at the crossing registers, SS and FF
     - 22.6 ps, 21.2 ps
     - 32.4 ps, 30.3 ps
   * - SLVT and LVT share
     - 5.9%, 3.7%
     - 5.0%, 2.1%
   * - starting utilization
     - 52.91%
     - 52.80%
   * - static drop, VDD and VSS
     - 1.78%, 1.07%
     - 1.55%, 1.20%
   * - power in the window, kit cells and total
     - 14.56 mW, 53.38 mW
     - 13.38 mW, 50.11 mW
   * - energy per PRB
     - 641 pJ
     - 601 pJ
   * - cells, synthesized and placed
     - 23,534, 29,998
     - 23,610, 29,030
   * - clock tree cells, hold buffers, spares
     - 834, 912, 632
     - 620, 687, 632

The derivative meets every target at 1.0 GHz. Release-9 signed off release 3.1 again at both grades and found its rebuilt GDS, SPEF and views equal to ``release/3.1/MANIFEST.rst`` (``runs/release-9.rst``).

Release 3.2 and patna_sfe_wide 1.1
----------------------------------

Release 3.2 is release 3.1's RTL with two faults at the ports mended in the packer (integration notes, Changes in release 3.2), laid out again at both grades by release 3.1's flow and settings. The derivative 1.1 takes the same mend, and its tree stage places the packer gate ``u_low_gate`` at the middle of its registers, whose subtree had otherwise missed the clk_core insertion (runs mend-1 and mend-2). One commit and one release run, release-10, hold both. Figures of release 3.2 are from mend-1 and those of the derivative 1.1 from mend-2, whose layouts release-10 rebuilt byte for byte. Their views are in ``release/3.2`` and ``release/wide-1.1``, listed with the GDS and SPEF in each MANIFEST.

.. list-table:: Release 3.2 and the derivative 1.1 against their predecessors at 1.0 GHz
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
     - derivative 1.0
     - derivative 1.1
   * - setup, func SS, and hold, FF
     - +199.0 ps, +1.6 ps
     - +198.8 ps, +1.1 ps
     - +199.1 ps, +2.1 ps
     - +198.4 ps, +1.8 ps
   * - setup at 1.25 GHz, func SS
     - +5.0 ps
     - +4.8 ps
     - 
     - 
   * - insertion at SS, clk_core and clk_div2
     - 334.8 ps, 340.1 ps
     - 332.4 ps, 369.0 ps
     - 309.4 ps, 316.5 ps
     - 342.3 ps, 328.2 ps
   * - skew within clk_core, SS and FF
     - 67.5 ps, 54.7 ps
     - 60.2 ps, 59.9 ps
     - 55.3 ps, 51.7 ps
     - 66.3 ps, 61.0 ps
   * - skew at the crossing registers, SS and FF
     - 22.6 ps, 21.2 ps
     - 63.1 ps, 23.8 ps
     - 32.4 ps, 30.3 ps
     - 23.7 ps, 33.7 ps
   * - SLVT and LVT share
     - 5.9%, 3.7%
     - 5.7%, 4.0%
     - 5.0%, 2.1%
     - 6.4%, 3.6%
   * - starting utilization
     - 52.91%
     - 52.92%
     - 52.80%
     - 52.72%
   * - static drop, VDD and VSS
     - 1.78%, 1.07%
     - 1.63%, 1.14%
     - 1.55%, 1.20%
     - 1.61%, 1.48%
   * - power in the window, kit cells and total
     - 14.56 mW, 53.38 mW
     - 14.37 mW, 53.19 mW
     - 13.38 mW, 50.11 mW
     - 13.71 mW, 50.44 mW
   * - energy per PRB
     - 641 pJ
     - 638 pJ
     - 601 pJ
     - 605 pJ
   * - cells, synthesized and placed
     - 23,534, 29,998
     - 23,555, 30,172
     - 23,610, 29,030
     - 23,269, 29,372
   * - clock tree cells, hold buffers, spares
     - 834, 912, 632
     - 693, 1,318, 632
     - 620, 687, 632
     - 744, 1,387, 632

Both meet every target. At SS release 3.2's crossing skew reads 63.1 ps against the 40 ps aimed at, within the 80 ps limit, and both hold more hold buffers than their predecessors (crossing report, and integration notes, Known weaknesses). At 1.25 GHz release 3.2 draws 18.01 mW in the kit cells and 66.21 mW in all (636 pJ a PRB), with 2.04% and 1.42% of drop.

Rebuilding a release
--------------------

A release is rebuilt from a clone of its commit with an empty build folder, by its release run's command, which builds the layout from the RTL, writes the hand-off views and runs sign-off with the release bars and the project's own checks:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
   * - 3.2 and wide-1.1
     - 9876685
     - ``make signoff RUN_NAME=release-10 SIGNOFF_FLAGS=--release``, which builds and signs off both
   * - wide-1.0
     - fa334bb
     - ``make signoff RUN_NAME=release-9 SIGNOFF_FLAGS=--release``, which rebuilds and signs off release 3.1 as well
   * - 3.1
     - 46a44a8
     - ``make signoff RUN_NAME=release-8 SIGNOFF_FLAGS=--release``
   * - 3.0
     - 94d3cba
     - ``make signoff RUN_NAME=release-7 SIGNOFF_FLAGS=--release``
   * - 2.1
     - 2fe9943
     - ``make signoff RUN_NAME=release-6 SIGNOFF_FLAGS=--release``
   * - 2.0
     - 5493177
     - ``make signoff RUN_NAME=release-5 SIGNOFF_FLAGS=--release``
   * - 1.2
     - 0d42c74
     - ``make signoff RUN_NAME=release-4 SIGNOFF_FLAGS=--release``
   * - 1.1
     - 8aa7fd6
     - ``make signoff RUN_NAME=release-3 SIGNOFF_FLAGS=--release``
   * - 1.0
     - 62ec90e
     - ``make signoff RUN_NAME=release-2 SIGNOFF_FLAGS=--release``

The commits of releases 1.2 and 2.1 build the release before first, bit for bit, then make the change on its routed database, and sign off both layouts, each under its own configuration. The commits of releases 3.0 and 3.1 build one layout and sign it off under the configuration of each grade. The derivative 1.0's commit builds release 3.1's layout and its own side by side, signs off release 3.1 at both grades and the derivative at 1.0 GHz, and compares release 3.1's rebuilt GDS, SPEF and views with ``release/3.1/MANIFEST.rst``. The commit of release 3.2 and the derivative 1.1 builds both layouts side by side and signs off release 3.2 at both grades and the derivative at 1.0 GHz. Release 2.1's run took 26 minutes and release 2.0's 21 minutes with up to 15 threads. Each sign-off run's rebuilt check compares the text views that it built with the release's folder, and the GDS and SPEF files are identified by the SHA-256 that the folder's ``MANIFEST.rst`` gives. The views of releases 1.1 to 3.2 are kept in ``release/1.1`` to ``release/3.2`` and the derivative's in ``release/wide-1.0`` and ``release/wide-1.1``, and those of release 1.0 in ``release/`` at its own commit. ``make power-baseline`` on main rebuilds release 1.0 from its commit for the power comparison of the window.
