PATNA-SFE integration notes
===========================

These notes are for the chip that carries one ``patna_sfe``. Release 3.2 (commit 9876685, see Changes in release 3.2) replaces release 3.1 at both speed grades with two faults at its ports mended, in a new layout that keeps release 3.1's ports, pins, outline and constraints. It is signed off at both grades in its release run, release-10, and is the release that a chip takes now. Release 3.1 (commit 46a44a8, see Changes in release 3.1) replaced release 3.0 at both speed grades with lower power, in a new layout that kept release 3.0's function, ports, pins, outline and constraints. Release 3.0 (commit 94d3cba, see Changes in release 3.0) replaced release 2.1 at two speed grades, clk_core at 1.0 GHz and at 1.25 GHz, with one new layout that keeps release 2.1's function, ports, pins and outline. Release 2.1 (see Changes in release 2.1) is release 2.0 with a counter clear on a write and ID version 0x06, made in metal alone. Release 2.0 has the function, registers, ports, pin positions, outline and constraints of release 1.2, in a new synthesis and layout that holds spare cells and metal-programmable version bits for later metal-only changes (see Changes in release 2.0). Release 1.2 (commit 0d42c74) added the DOWNGRADED counter at 0x040 and ID version 0x05 to release 1.1 as a functional ECO (see Changes in release 1.2). Release 1.1 (commit 8aa7fd6) kept the function, ports, registers, clocks, modes and constraints of release 1.0 (commit 62ec90e) and gated the clocks of rarely written register groups and of the nine SRAMs, with a smaller outline and new pin positions (see Changes from release 1.0). The derivative ``patna_sfe_wide`` 1.1, release 3.2 with two 256x256 IQ banks for a chip with another SRAM set, is described under Derivative patna_sfe_wide. The ports and registers are given in the interface manual, the structure and budgets in the specification, and each release's commit, run and figures in the PATNA-SFE releases document.

The views of release 2.1 are written to ``release/2.1`` by its release run, and ``release/2.1/MANIFEST.rst`` lists them with the GDS and SPEF files, their sizes and checksums, with the mask change table against release 2.0 beside them. The views of releases 1.1, 1.2 and 2.0 stay in ``release/1.1``, ``release/1.2`` and ``release/2.0``, those of release 3.0 are in ``release/3.0``, those of release 3.1 in ``release/3.1``, and those of release 3.2 in ``release/3.2``. Figures of release 1.1 below are from its release run, release-3, figures of release 1.2 from release-4, figures of release 2.0 from release-5 (commit 5493177), and figures of release 2.1 from release-6 (commit 2fe9943). Figures of release 3.0 are from its release run, release-7 (commit 94d3cba), figures of release 3.1 from run final-13, whose layout its release run, release-8, rebuilds, and figures of release 3.2 from run mend-1, whose layout its release run, release-10, rebuilt byte for byte.

Views
-----

One layout serves both speed grades of releases 3.0 to 3.2, so the netlist, the abstract, the layout and the parasitics are one set, and each grade has its own constraints and timing models, written from its own functional constraints. The files of the 1.0 GHz grade keep release 2.1's names, so a chip that took release 2.1 swaps them file for file, and those of the 1.25 GHz grade carry ``_1250``. The release run of each release since 3.0 writes its text views to a folder of its own (``release/3.2`` for release 3.2), and the folder's ``MANIFEST.rst`` names the grade of each file beside its size and checksum. Release 2.1 has the 1.0 GHz grade alone, and its files in ``release/2.1`` have the names of the 1.0 GHz column.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - view
     - 1.0 GHz grade
     - 1.25 GHz grade
     - notes
   * - netlist
     - ``patna_sfe.v``
     - the same file
     - flat, without tap and filler cells, with the spare cells and the version tie pairs
   * - constraints
     - ``patna_sfe_func.sdc``, ``patna_sfe_shift.sdc``
     - ``patna_sfe_1250_func.sdc``, ``patna_sfe_1250_shift.sdc``
     - the block's own constraints of each mode, written back by the timer with the clock tree built, from the grade's functional constraints and the one set of shift constraints
   * - abstract
     - ``patna_sfe.lef``
     - the same file
     - 220.86 by 110.43 um, signal pins on M5 (north and south) and M4 (east and west), supply pins on M9, obstructions over the whole outline on M1 to M9. Release 2.1's is byte for byte release 2.0's, and release 3.0's byte for byte release 2.1's
   * - timing models
     - ``patna_sfe_slow.lib``, ``patna_sfe_fast.lib``
     - ``patna_sfe_1250_slow.lib``, ``patna_sfe_1250_fast.lib``
     - SS and FF, each written in a session of its own from the grade's constraints, without the drivers of the ports. The cell is ``patna_sfe`` at both grades, and the library is named as its file (``patna_sfe_1250_slow``)
   * - layout
     - ``patna_sfe.gds``, a build product named with its size and SHA-256 in the manifest
     - the same file
     - the SRAMs are held as their abstracts
   * - parasitics
     - ``patna_sfe_slow.spef``, ``patna_sfe_fast.spef``, build products named in the manifest
     - the same files
     - one set of extraction rules, so the two files hold the same values

The functional SDC sets the port drivers with cells of the slow RVT library, so it reads only where that library is loaded. The timing models are written from a copy without those lines, because the drivers belong to the chip.

Changes in release 3.2
----------------------

Release 3.2 mends two faults that release 3.1 shows at its ports, and changes nothing else in the RTL. At LANES = 3 an IQ PRB right behind an IQ PRB whose REs paused could reach its header 21 cycles after its last RE. In a core reset, the MAC port replaced a word that the MAC had not yet taken by the abort word, or withdrew it, and could offer the abort word too late for a MAC that refused it once. The interface manual gives the rules that now hold (Packets, Latency and throughput, Resets). Register map, ID, ports, pin positions and order, outline and core, macro places and orientations, power grid, bump plan, modes, constraints of both grades, latency and throughput at LANES = 4 are release 3.1's, so the part drops into release 3.1's place in the chip. Every layer of its layout is new. It is signed off at 1.25 GHz under ``signoff/patna_sfe-1250.toml`` and at 1.0 GHz under ``signoff/patna_sfe.toml``, and its release run, release-10, writes its views to ``release/3.2``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 3.1
     - release 3.2
   * - function at the ports and register map
     - release 3.0's
     - release 3.1's, except in the two mended cases. ``make check-port-mend`` shows that release 3.1's RTL with ``tests/cases/port_mend.patch`` is release 3.2's. Every lockstep and equivalence check that sets an earlier release beside the working tree applies that patch to the earlier release first, so that each still judges only its own change
   * - ID register
     - 0x5FE0_0406 at LANES = 4 (0x5FE0_0306 at LANES = 3)
     - unchanged, so software cannot tell release 3.2 from release 3.1 and needs no such knowledge
   * - abstract (LEF), pins, pin order, outline
     - ``release/3.1/patna_sfe.lef``
     - ``release/3.2/patna_sfe.lef``, byte for byte release 3.1's, held by the frozen check of both configurations against release 3.0's abstract with the core of release 1.1
   * - GDS
     - new on every layer
     - new on every layer, one for both grades, so the chip takes a whole new mask set
   * - netlist
     - 23,534 cells synthesized, 29,998 placed
     - new, one for both grades: 23,555 cells synthesized and 30,172 placed
   * - SPEF per corner, Liberty per corner and SDC per mode, both grades
     - ``release/3.1/``
     - new, in ``release/3.2/`` under the same names. The source constraints are release 3.1's, so only the reference registers that the port delays name change
   * - scan chains
     - 16 chains, 7,336 flops
     - 16 chains in the same domains, 7,334 flops, stitched on the new placement, so the chip makes its scan patterns again
   * - spare cells and tie pairs
     - 632 spares
     - 632 spares, the local set within 15.7 um of the register file and 16.1 um of the decision unit. The tie pairs give 0x06
   * - setup and hold, both modes, SS and FF
     - +5.0 ps setup at 1.25 GHz and +199.0 ps at 1.0 GHz (func, SS), +1.6 ps hold (FF, both modes)
     - +4.8 ps setup at 1.25 GHz and +198.8 ps at 1.0 GHz (func, SS), +1.1 ps hold (FF, both modes)
   * - clock insertion, skew, crossings
     - clk_core 334.8 ps, clk_div2 340.1 ps, skew 67.5 ps within clk_core at SS (54.7 ps at FF), crossing registers within 22.6 ps at SS (21.2 ps at FF)
     - clk_core 332.4 ps, clk_div2 369.0 ps, skew 60.2 ps within clk_core at SS (59.9 ps at FF), crossing registers within 63.1 ps at SS (23.8 ps at FF), the clk_div2 registers late at SS (crossing report)
   * - SLVT and LVT share, hold buffers
     - 5.9% and 3.7%, 912
     - 5.7% and 4.0%, 1,318
   * - power in the workload window, kit cells
     - 14.56 mW at 1.0 GHz, 18.26 mW at 1.25 GHz
     - 14.37 mW at 1.0 GHz, 18.01 mW at 1.25 GHz
   * - power in the workload window, total, and static drop
     - 53.38 mW, 1.78% on VDD and 1.07% on VSS at 1.0 GHz; 66.45 mW, 2.22% and 1.33% at 1.25 GHz
     - 53.19 mW, 1.63% on VDD and 1.14% on VSS at 1.0 GHz; 66.21 mW, 2.04% and 1.42% at 1.25 GHz
   * - energy per PRB
     - 641 pJ at 1.0 GHz, 638 pJ at 1.25 GHz
     - 638 pJ at 1.0 GHz (172 pJ in the kit cells), 636 pJ at 1.25 GHz (173 pJ)
   * - latency and throughput
     - 18 core cycles at most, one PRB every 12 cycles at LANES = 4
     - unchanged at LANES = 4. At LANES = 3 two last REs now join at least 16 cycles apart

A chip that takes release 3.2 takes the new GDS, netlist, parasitics, and the Liberty and SDC of its grade, times the block again and makes its scan patterns again. The abstract, pins, bump plan and place in the floorplan stay those of release 3.0. A MAC that relied on the abort word replacing a word that it had refused must take the word and then the abort word.

Changes in release 3.1
----------------------

Release 3.1 replaces release 3.0 at both speed grades with lower power and the same function. Its function, register map, ID, ports, pin positions and order, outline and core, macro places and orientations, power grid, bump plan, modes, constraints of both grades, latency and throughput are release 3.0's, so the part drops into release 3.0's place in the chip. Every layer of its layout is new. Two register groups that release 3.0 clocked at every edge are gated, the clock tree is built again, and a recovery stage returns cells with setup slack to spare to a higher threshold voltage (specification, Power). The layout is signed off at 1.25 GHz under ``signoff/patna_sfe-1250.toml`` and at 1.0 GHz under ``signoff/patna_sfe.toml``, and its release run, release-8, writes its views to ``release/3.1`` and lists them in ``release/3.1/MANIFEST.rst``. Every figure of release 3.1 below is from run final-13, whose layout the release run rebuilds, and every figure of release 3.0 from release-7.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 3.0
     - release 3.1
   * - function at the ports and register map
     - release 2.1's
     - unchanged, cycle for cycle at every port. ``make check-gating-lockstep`` runs release 3.1's RTL beside release 3.0's over every testbench run and the wrap run at 0.8 and 1.0 ns, LANES = 4 and 3, every output port compared in every cycle. ``make eq-gating`` proves every unit but the LLR ingress and the PRB buffer, which hold the new gates, equal to release 3.0's
   * - ID register
     - 0x5FE0_0406 at LANES = 4 (0x5FE0_0306 at LANES = 3)
     - unchanged. Release 3.1 replaces release 3.0 with the same function, so release 3.0's base layers take no metal change
   * - clock gates
     - 57, among them 44 on register groups
     - 59: the LLR write queue's data word (``u_buffer.u_llr_queue_gate``, 256 flops, on ``llr_write``) and ``prb_tag`` (``u_llr.u_tag_gate``, 30 flops) gain gates of their own. Each loads on exactly its release 3.0 condition. The chip's scan patterns see two more gated groups, each with its test enable on scan_en
   * - abstract (LEF), pins, pin order, outline
     - ``release/3.0/patna_sfe.lef``
     - ``release/3.1/patna_sfe.lef``, one LEF for both grades and byte for byte release 3.0's. The frozen check of both sign-off configurations holds its ports, pins, pin order and outline against release 3.0's abstract, with the core of release 1.1 ((2.16, 2.16) to (218.70, 108.27) um, 393 rows) given to it as figures, and the floorplan check holds the core to the same figures
   * - GDS
     - new on every layer
     - new on every layer, one for both grades, so the chip takes a whole new mask set
   * - netlist
     - 24,133 cells synthesized, 30,484 placed
     - new, one for both grades: 23,534 cells synthesized and 29,998 placed, so the names of logic cells differ from release 3.0's
   * - SPEF per corner
     - slow and fast, one set for both grades
     - new, from release 3.1's layout, the same rules
   * - Liberty per corner and SDC per mode, both grades
     - ``release/3.0/``, the 1.0 GHz grade under release 2.1's names and the 1.25 GHz grade with ``_1250``
     - new, in ``release/3.1/`` under the same names, written from release 3.1's layout with each grade's constraints. The source constraints are release 3.0's, so only the reference registers that the port delays name change
   * - scan chains and patterns
     - 16 chains
     - 16 chains in the same domains, stitched again on the new placement and holding 7,336 flops with the new spare flops, so the chip makes its scan patterns again
   * - spare cells and tie pairs
     - 613 spares, a local set of 94 LVT logic cells and 13 tie cells
     - 632 spares. The local set gains 17 LVT spare flops and one LVT spare clock gate (126 cells with 14 tie cells), within 13.3 um of the register file and 17.0 um of the decision unit, so a sequential change there can be made in metal. The tie pairs still give 0x06
   * - setup and hold, both modes, SS and FF
     - +20.4 ps setup at 1.25 GHz and +214.4 ps at 1.0 GHz (func, SS), +1.2 ps hold (FF, both modes)
     - +5.0 ps setup at 1.25 GHz and +199.0 ps at 1.0 GHz (func, SS), +1.6 ps hold (FF, both modes). The recovery stage spends setup slack down to its floor
   * - clock insertion, skew, crossings
     - clk_core 344.0 ps, clk_div2 352.0 ps, skew 73.1 ps within clk_core at SS (56.4 ps at FF), crossing registers within 47.4 ps at SS (39.0 ps at FF)
     - clk_core 334.8 ps, clk_div2 340.1 ps, skew 67.5 ps within clk_core at SS (54.7 ps at FF), crossing registers within 22.6 ps at SS (21.2 ps at FF). The equalizer port registers keep their 30 ps lead
   * - SLVT and LVT share, hold buffers
     - 10.8% and 10.6%, 904
     - 5.9% and 3.7%, 912
   * - power in the workload window, kit cells
     - 15.18 mW at 1.0 GHz, 19.02 mW at 1.25 GHz
     - 14.56 mW at 1.0 GHz, 18.26 mW at 1.25 GHz
   * - power in the workload window, total, and static drop
     - 54.00 mW, 1.47% on VDD and 1.27% on VSS at 1.0 GHz; 67.22 mW, 1.84% and 1.59% at 1.25 GHz
     - 53.38 mW, 1.78% on VDD and 1.07% on VSS at 1.0 GHz; 66.45 mW, 2.22% and 1.33% at 1.25 GHz. The VDD drop rose because more clock buffers stand at the trunk's end in the middle of the die, where the worst point lies in both releases
   * - energy per PRB
     - 648 pJ at 1.0 GHz, 645 pJ at 1.25 GHz
     - 641 pJ at 1.0 GHz (175 pJ in the kit cells), 638 pJ at 1.25 GHz (175 pJ)
   * - latency and throughput
     - 18 core cycles at most, one PRB every 12 cycles at LANES = 4
     - unchanged

A chip that takes release 3.1 takes the new GDS, netlist, parasitics, and the Liberty and SDC of its grade, times the block again and makes its scan patterns again. The abstract, pins, bump plan and place in the floorplan stay those of release 3.0.

Derivative patna_sfe_wide
-------------------------

``patna_sfe_wide`` 1.1 is release 3.2 for a chip whose SRAM set gives the IQ buffer as two 256x256 single-port macros (``fakeram7_256x256``) in place of four 256x128 (specification, Derivative patna_sfe_wide). It drops into release 3.2's place in the floorplan and the package, which is release 3.1's. Function, register map, ports, pin positions and order, die, core, rows, power straps, bump plan, modes, the 1.0 GHz constraints, latency and throughput are release 3.2's. The derivative 1.0 (commit fa334bb) had release 3.1's function, and 1.1 takes release 3.2's port mend. The derivative has the 1.0 GHz grade alone and is signed off under ``signoff/patna_sfe_wide.toml``. Its views are written by ``make VARIANT=wide handoff`` and are released in ``release/wide-1.1`` (commit 9876685, release run release-10), listed with the GDS and SPEF in its MANIFEST, beside 1.0's in ``release/wide-1.0`` (commit fa334bb, release run release-9). Figures of the derivative below are from run mend-2 and those of release 3.2 from mend-1, all at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 3.2
     - derivative 1.1
   * - function at the ports and register map
     - release 3.1's with the port mend
     - unchanged, cycle for cycle at every port. ``make check-wide-lockstep`` runs the derivative's RTL beside release 3.2's over every testbench run, the wrap run and a drop run at 1.0 ns, LANES = 4 and 3, every output port compared in every cycle. ``make eq-wide`` proves every unit but the PRB buffer equal to release 3.2's
   * - ID register
     - 0x5FE0_0406 at LANES = 4 (0x5FE0_0306 at LANES = 3)
     - unchanged
   * - SRAMs that the chip supplies
     - four fakeram_256x128, four fakeram_256x64, one fakeram7_64x28
     - two fakeram7_256x256 (``u_buffer.u_iq_bank0``, ``u_buffer.u_iq_bank1``, 33.25 by 84 um, 512 data pins each on M4 at 0.144 um), four fakeram_256x64, one fakeram7_64x28
   * - abstract (LEF), pins, pin order, outline
     - ``release/3.2/patna_sfe.lef``
     - byte for byte release 3.2's LEF, which is release 3.1's. The frozen check of the sign-off configuration holds ports, pins, pin order and outline against release 3.1's abstract with the core of release 1.1 ((2.16, 2.16) to (218.70, 108.27) um, 393 rows) given as figures
   * - GDS
     - ``patna_sfe.gds``
     - new on every layer, with the two wide IQ banks as abstracts in the northeast round one channel of 23.774 um. The other macros keep their places
   * - netlist
     - 23,555 cells synthesized, 30,172 placed
     - new: 23,269 cells synthesized, 29,372 placed. Same module ports in the same order. The buffer's IQ registers and the IQ macro instances have new names
   * - SPEF per corner
     - slow and fast
     - new, from the derivative's layout, with the same extraction rules
   * - Liberty per corner
     - ``patna_sfe_slow.lib``, ``patna_sfe_fast.lib`` and the 1.25 GHz pair
     - ``patna_sfe_slow.lib`` and ``patna_sfe_fast.lib`` only, with the same cell name, pins and bus order. The arcs and the area differ (13,079.2 against 13,160.5 um2)
   * - SDC per mode
     - ``patna_sfe_func.sdc``, ``patna_sfe_shift.sdc`` and the 1.25 GHz pair
     - ``patna_sfe_func.sdc`` and ``patna_sfe_shift.sdc`` from the same source constraints. The SRAM derate names fakeram7_256x256 in place of fakeram_256x128, and the reference registers of the port delays are the derivative's
   * - scan chains
     - 16 chains, 7,334 flops
     - 16 chains in the same domains, 7,443 flops, stitched on the new placement, so the chip makes its scan patterns again
   * - spare cells and tie pairs
     - 632 spares
     - 632 spares, the local set within 19.3 um of the register file and 18.4 um of the decision unit. The tie pairs give 0x06
   * - setup and hold, both modes, SS and FF
     - +198.8 ps setup (func, SS), +1.1 ps hold (FF)
     - +198.4 ps setup (func, SS), +1.8 ps hold (FF, both modes)
   * - clock insertion, skew, crossings at SS
     - clk_core 332.4 ps, clk_div2 369.0 ps, skew 60.2 ps within clk_core, crossing registers within 63.1 ps
     - clk_core 342.3 ps, clk_div2 328.2 ps, skew 66.3 ps within clk_core (61.0 ps at FF), crossing registers within 23.7 ps (33.7 ps at FF). The packer's ``u_low_gate`` is placed at the middle of its registers (specification, Derivative patna_sfe_wide)
   * - SLVT and LVT share, hold buffers
     - 5.7% and 4.0%, 1,318
     - 6.4% and 3.6%, 1,387
   * - power in the workload window
     - 14.37 mW in the kit cells, 12.32 mW of SRAM Liberty power, 53.19 mW in all with the 26.5 mW of macro figures
     - 13.71 mW in the kit cells, 10.24 mW of SRAM Liberty power, 50.44 mW in all with the same 26.5 mW, the two wide banks at 8.0 mW each in place of four banks at 4.0 mW
   * - static drop
     - 1.63% on VDD and 1.14% on VSS, IQ banks at 0.51% to 0.84% on VDD and 0.39% to 0.70% on VSS
     - 1.61% on VDD and 1.48% on VSS, both in the IQ channel beside bank 0, and the IQ banks at 0.93% and 0.79% on VDD and 0.61% and 0.68% on VSS
   * - energy per PRB
     - 638 pJ (172 pJ in the kit cells)
     - 605 pJ (165 pJ in the kit cells)
   * - latency and throughput
     - 18 core cycles at most, one PRB every 12 cycles at LANES = 4
     - unchanged

The derivative and release 3.2 carry the same ID, 0x5FE0_0406, because their function and register map are the same. Software cannot tell the two apart from the block, and it needs no such knowledge. The chip's own ID register tells which of the two chips it runs on. A chip that takes the derivative takes its GDS, netlist, parasitics, Liberty and SDC as a whole set, with the two 256x256 macros in place of the four 256x128, times the block again and makes its scan patterns again. The abstract, the pins, the bump plan and the place in the floorplan stay release 3.2's. The two wide banks carry twice the power of a release 3.2 bank over the same height, and the drop under them must be checked again with the chip's compiled memory and its own figure (SRAMs).

Changes in release 3.0
----------------------

Release 3.0 replaces release 2.1 at both speed grades. Its function, register map, ID, ports, pin positions and order, outline (220.86 by 110.43 um), modes, latency bound and throughput, the last two counted in core cycles, are release 2.1's, so the part drops into release 2.1's place in the chip. Every layer of its layout is new. It is built again from the RTL with clk_core at 0.8 ns and one layout is signed off twice: at 1.25 GHz under ``signoff/patna_sfe-1250.toml`` with ``constraints/func_1250.sdc``, and at 1.0 GHz under ``signoff/patna_sfe.toml`` with ``constraints/func.sdc``. A 1.25 GHz part is therefore a 1.0 GHz part as well. Its release run, release-7, wrote its views to ``release/3.0`` and listed them in ``release/3.0/MANIFEST.rst`` with the GDS and SPEF files, their sizes and checksums. Every figure of release 3.0 below is release-7's.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 2.1
     - release 3.0
   * - function at the ports and register map
     - counter clear on a write, DOWNGRADED at 0x040
     - unchanged, cycle for cycle at every port. The release 3.0 RTL runs in lockstep with release 2.1's over the testbench's 12 runs and its wrap run at 0.8 and 1.0 ns, LANES = 4 and 3, and the 52 runs showed no difference in release-7. ``make eq-units`` proves every unit but the decision unit equal to release 2.1's
   * - ID register
     - 0x5FE0_0406 at LANES = 4 (0x5FE0_0306 at LANES = 3)
     - unchanged at both grades (see ID and later revisions below)
   * - speed grades
     - 1.0 GHz
     - 1.25 GHz and 1.0 GHz on one layout (see Clocks at each grade below)
   * - abstract (LEF), pins, pin order, outline
     - ``release/2.1/patna_sfe.lef``
     - ``release/3.0/patna_sfe.lef``, one LEF for both grades and byte for byte release 2.1's. The frozen check of both sign-off configurations holds its ports, pins and pin order against release 2.1's abstract, and the floorplan check holds the outline
   * - GDS
     - release 2.0's base layers with release 2.1's metal
     - new on every layer, one for both grades, so the chip takes a whole new mask set
   * - netlist
     - release 2.0's synthesis with 61 spares rewired
     - new, one for both grades: a synthesis at clk_core 0.8 ns repaired with Vt swaps, sizing and buffers, with the spare cells and tie pairs placed again, so the names of logic cells differ from release 2.1's. 24,133 cells synthesized and 30,484 placed, with 57 clock gates, in release-7
   * - SPEF per corner
     - slow and fast, from release 2.1's layout
     - new, one slow and one fast file for both grades, from one set of extraction rules as before
   * - Liberty per corner, 1.0 GHz grade
     - ``release/2.1/patna_sfe_slow.lib``, ``release/2.1/patna_sfe_fast.lib``
     - new, ``release/3.0/patna_sfe_slow.lib`` and ``release/3.0/patna_sfe_fast.lib`` under release 2.1's names, SS and FF, from the release 3.0 layout with the 1.0 GHz constraints
   * - Liberty per corner, 1.25 GHz grade
     - none
     - new, ``release/3.0/patna_sfe_1250_slow.lib`` and ``release/3.0/patna_sfe_1250_fast.lib``, SS and FF, from the same layout with the 1.25 GHz constraints
   * - SDC per mode, 1.0 GHz grade
     - ``release/2.1/patna_sfe_func.sdc``, ``release/2.1/patna_sfe_shift.sdc``
     - ``release/3.0/patna_sfe_func.sdc`` and ``release/3.0/patna_sfe_shift.sdc`` under release 2.1's names, func and shift written back from the release 3.0 layout. ``constraints/func.sdc`` is byte for byte release 2.1's, so only the reference registers that the port delays name change
   * - SDC per mode, 1.25 GHz grade
     - none
     - ``release/3.0/patna_sfe_1250_func.sdc`` and ``release/3.0/patna_sfe_1250_shift.sdc``, func written back from ``constraints/func_1250.sdc`` and shift from the same shift constraints as at 1.0 GHz, which hold no clk_core figure
   * - scan chains and patterns
     - 16 chains, release 2.0's
     - 16 chains in the same domains, stitched again on the new placement, so the chip makes its scan patterns again. In release-7 the 13 clk_core chains hold 514 or 515 flops (see Scan)
   * - spare cells and tie pairs
     - 775 spares, 61 of them used; tie pairs of bits 0 and 1 switched
     - placed again with every spare free. The set near the register file and the decision unit is sized from what release 2.1's change used, with its logic kinds in LVT and within about 20 um, and the tie pairs give 0x06 from the RTL. In release-7 the block holds 613 spares, 107 of them in the local set within 16.4 um of the register file and 18.1 um of the decision unit, 83.7 um2 in all (0.36% of the core)
   * - setup and hold, both modes, SS and FF
     - +86.7 ps setup (func, SS), +0.1 ps hold (FF, both modes), release-6
     - +20.4 ps setup at 1.25 GHz and +214.4 ps at 1.0 GHz (func, SS), +1.2 ps hold at both grades (FF, both modes), release-7
   * - clock insertion, skew, crossings, SRAM clock leads
     - see Clocks and SRAMs
     - the same at both grades, since only the period differs. In release-7 clk_core arrives at most 344.0 ps after the port at SS and 225.8 ps at FF, and clk_div2 at most 352.0 ps at SS. Skew within clk_core is 73.1 ps at SS and 56.4 ps at FF, and the crossing registers lie within 47.4 ps at SS and 39.0 ps at FF. The SRAM clock pins lead the clk_core mean by 55.8 to 76.5 ps at SS (see Clocks and SRAMs)
   * - SLVT share, hold buffers
     - 4.3%, 627
     - 10.8%, 904 (release-7)
   * - power in the workload window and static drop
     - 52.86 mW (kit cells 14.08 mW), 1.57% on VDD and 1.16% on VSS, release-6
     - 67.22 mW (kit cells 19.02 mW), 1.84% on VDD and 1.59% on VSS at 1.25 GHz, and 54.00 mW (kit cells 15.18 mW), 1.47% and 1.27% at 1.0 GHz (release-7). The 1.25 GHz figures are taken in the window of the workload at 0.8 ns with the macros at 1.25 times the requirements' figures (specification, Power)
   * - energy per PRB
     - 634 pJ, the power in the window times the PRB period of 12.0 ns (release-6)
     - 645 pJ at 1.25 GHz (the power times 9.6 ns) and 648 pJ at 1.0 GHz (times 12.0 ns), release-7
   * - latency and throughput
     - 18 core cycles at most in the testbench, one PRB every 12 cycles at LANES = 4 (release-6)
     - 18 core cycles at most in the testbench at 0.8 and at 1.0 ns (14.4 and 18 ns), one PRB every 12 cycles at LANES = 4 (release-7). The bound stays 20 core cycles

A chip that takes release 3.0 takes the new GDS, netlist and parasitics, the Liberty and SDC of the grade at which it runs clk_core, times the block again and makes its scan patterns again. The abstract, pins, bump plan and place in the floorplan stay those of release 2.1.

Clocks at each grade
^^^^^^^^^^^^^^^^^^^^

Only the clk_core period differs between the grades. The divided and forwarded clocks follow it. Setup uncertainty is 3% of each period and hold uncertainty 10 ps at both grades.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0 GHz grade
     - 1.25 GHz grade
     - setup uncertainty
   * - clk_core
     - 1.0 ns
     - 0.8 ns
     - 30 ps, 24 ps
   * - clk_div2, mac_clk
     - 2.0 ns (500 MHz)
     - 1.6 ns (625 MHz)
     - 60 ps, 48 ps
   * - clk_div4, llr_clk
     - 4.0 ns (250 MHz)
     - 3.2 ns (312.5 MHz)
     - 120 ps, 96 ps
   * - pclk
     - 10 ns
     - 10 ns
     - 300 ps
   * - scan_clk, shift only
     - 10 ns
     - 10 ns
     - 300 ps

Neighbours at each grade
^^^^^^^^^^^^^^^^^^^^^^^^

The port delays stay in ns at both grades (see Port budgets): equalizer 450 ps against clk_core, LLR 1.8 ns against llr_clk, MAC 1.0 ns against mac_clk, APB 4 ns against pclk. The equalizer, the demapper and the MAC run on this block's clocks, however, so at 1.25 GHz each must move data 1.25 times as fast in the same number of core cycles:

.. list-table::
   :header-rows: 1

   * - neighbour
     - in core cycles
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - equalizer
     - one RE on each of its three streams a cycle, 12 REs of a PRB in 12 cycles at LANES = 4 (16 at LANES = 3 for IQ)
     - an RE every 1.0 ns, a PRB every 12.0 ns
     - an RE every 0.8 ns, a PRB every 9.6 ns
   * - demapper
     - the three 512-bit beats of a PRB every 12 cycles, one beat an llr_clk cycle
     - a beat every 4.0 ns, a PRB every 12.0 ns
     - a beat every 3.2 ns, a PRB every 9.6 ns
   * - MAC
     - at most one 256-bit word a mac_clk cycle; sustained IQ traffic at LANES = 4 sends 5 words a PRB, every 12 cycles
     - up to 500 million words a second, 417 million sustained
     - up to 625 million words a second, 521 million sustained
   * - LLR delivery window
     - the last LLR beat of a PRB within 8 cycles of its last RE (interface manual, LLR forwarding and matching)
     - 8.0 ns
     - 6.4 ns
   * - latency bound
     - 20 cycles from the last RE to the header
     - 20 ns
     - 16 ns

The window is counted in core cycles, so it shrinks in ns with the period. A demapper that delivers the last beat of a PRB 7.0 ns after the PRB's last RE at the equalizer ports meets the window at 1.0 GHz and misses it at 1.25 GHz. At 1.25 GHz every LLR decision then goes out as the PRB's symbols with the fallback bit set, counted in LLR_LATE, although the credit is debited at the LLR cost. A demapper that is to serve a 1.25 GHz part must therefore deliver within 6.4 ns.

ID and later revisions
^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 replaces release 2.1 at both grades with the same function, so ID stays 0x5FE0_0406 (0x5FE0_0306 at LANES = 3), as release 2.0 kept release 1.2's ID. Software cannot tell release 3.0 from release 2.1, nor the grade of a part, so the chip must record which release and grade it carries. Release 2.1's base layers take no further metal change. Releases 3.1 and 3.2, full-layer layouts with release 3.0's ID, read 0x06 as well, so a chip must record which of releases 3.0 to 3.2 it carries. A later metal-only change is made on release 3.2's base layers alone and moves the version byte on from 0x06.

Testbench at other clk_core periods
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench runs at the clk_core period that ``+period_ns`` gives, and ``+pclk_phase_ns`` sets the time of the first pclk rising edge, 3.7 ns unless it is given, as in sign-off. Release 2.1's testbench placed core events against APB accesses by the clock ratio at 1.0 ns. At 0.8 ns its clear run failed from the first counter trial on (58 errors), and the grant sweep of its downgraded run missed the decisions that meet a waiting grant. The testbench now places these events from the period and from the clk_core edge at which the register file takes an access. No check is removed or loosened. At 1.0 ns and the default phase every run prints the log of release 2.1's testbench, apart from the SPAN lines, one for each sweep, that give what the sweep covered.

The register file takes an access at the fourth clk_core edge after the pclk edge that raises the request: two synchronizer edges, the edge into the serve cycle and the end of the serve cycle. The answer returns through the pclk synchronizer, so apb_pready is seen at the fourth pclk edge after the request whenever four clk_core periods are shorter than one pclk period, that is below 2.5 ns. The testbench reads the take back from the pclk edge at which it sees apb_pready. That also finds a request which the APB slave held back while the core side returned to idle, as for the first access after a reset (34 edges from the setup phase to the take at 1.0 ns, instead of 24).

.. list-table:: Placements by the clock ratio at 1.0 ns, and what replaced them
   :header-rows: 1
   :widths: 22 34 44

   * - place
     - assumption removed
     - placement now
   * - the model's clear edge for every counter write, in every run
     - the write is taken 24 clk_core edges after the pclk edge of its setup phase
     - the take read back from apb_pready, or for a write cut off by an APB reset the fourth clk_core edge after the first pclk edge of its access phase
   * - counter trials of the ``clear`` run, an event one edge before, at and after the take of a read or a clear
     - the access is taken 3 x 10 + 24 edges after the pclk edge that starts the trial
     - the take predicted from the time of the request, five pclk cycles after that edge, and checked against the take read back
   * - grant sweep of the ``downgraded`` run, which the ``clear`` run also runs
     - the PRB is pushed 4 to 25 edges after a pclk edge, which lies 34 edges before the take of the grant only at 1.0 ns
     - the offsets count from 34 edges before the predicted take. The grant starts a pclk cycle later where an offset would fall before its first pclk edge, and the take read back must be the predicted one
   * - grants to back-to-back PRBs in the ``modes`` run
     - a grant whose pclk edge lies 0 to 11 edges after the last RE of a PRB is taken at that offset of the 12-cycle PRB period
     - each grant is aimed from its predicted take and counted at the offset of the take read back. Offsets that the pclk edges cannot reach in the traffic (8 clk_core edges to a pclk cycle at 1.25 ns against a period of 12, 10 against 16 at LANES = 3) are placed against five back-to-back PRBs released for them. The whole PRB period must be covered, 16 offsets at LANES = 3
   * - a downgrade while presetn is low, in the ``downgraded`` run
     - a PRB pushed 2 edges after the fall of presetn is counted after the APB side's synchronizer takes the reset, about 20 ns later
     - the PRB is pushed so that its downgrade counts 3 edges after the second pclk edge that follows presetn at the block, and no earlier than from a push 2 edges after the fall. The check now also fails a downgrade counted before that edge, which at 0.8 ns had let the bad copy that holds the counter through an APB reset pass
   * - the long core resets of the ``reset_core`` (300 cycles) and ``reset_apb`` (50 cycles) runs, which refused APB accesses meet
     - the reset sequence outlasts those accesses, which are timed in ns
     - the pulse is lengthened where needed, so that the pulse and the 78 cycles of the sequence after it last at least as long in ns as at 1.0 ns
   * - the reset in mid-traffic of the ``reset_random`` run
     - a downgrade is counted within 430 cycles and one DOWNGRADED read
     - the reset also waits for the first downgrade. The PRB contents follow the random draws of idle cycles, which the period moves

These placements hold at every period in the range without a change. A DOWNGRADED read in traffic accepts the downgrades decided from 10 cycles before it starts, and no read is taken before it starts. The accesses through a core reset in the ``downgraded`` and ``clear`` runs start 40 edges before to 40 edges after the fall of rst_core_n, counted in clk_core edges, and each is judged by the phase in which it starts. The accesses that run into the end of a core reset in the ``reset_apb`` run meet it at each of four pclk phases of their cadence. In the ``wrap`` run each grant is complete before its user's next PRB is pushed.

The second pclk phase, 5.42 ns, puts each pclk edge 80 ps before a clk_core rising edge at 1.0 ns and 205 ps before one at 1.25 ns, where 3.7 ns puts it 800 and 675 ps before, so the synchronizer catches a request almost at once instead of most of a cycle later. At 0.8 ns the pclk edges fall 580 and 180 ps before a rising edge in turn (700 and 300 ps with 3.7 ns), and at 0.9 ns they step through the cycle by 100 ps. Neither phase puts a pclk edge on a clk_core edge at these four periods.

At commit f6c88c8 the twelve runs of the testbench, the ``downgraded`` run and the ``wrap`` run were run in each of 16 cells: clk_core at 0.8, 0.9, 1.0 and 1.25 ns, LANES = 4 and 3, and pclk phases of 3.7 and 5.42 ns. All 224 runs passed, and every sweep printed the same SPAN line in each cell.

.. list-table:: Spans of the sweeps, the same in all 16 cells
   :header-rows: 1
   :widths: 30 70

   * - sweep
     - span
   * - grant sweep, each of IQ wanted with 3 and 2 credit and LLR wanted with 3 and 2 credit
     - decisions from 10 edges before to 11 edges after the take of the grant, 18 with the credit before the grant and 4 with it, the first 8 edges after the take
   * - grants to back-to-back PRBs
     - every offset of the PRB period, 12 at LANES = 4 and 16 at LANES = 3
   * - counter trials, each of the nine counters
     - events 1 edge before and at the take of a read, at and 1 edge after the take of a clear, 4 of 4 placed
   * - clearing writes in flight at an APB reset
     - pclk points 0 to 5, 2 lost before the core and 4 taken
   * - accesses through a core reset, DOWNGRADED and the counter writes
     - first accesses from 40 edges before to 40 after the fall of rst_core_n, first accesses in quiesce 3, reset 2, park 1, release 2, clear 2

The twelve runs and the ``downgraded`` run, given ``+period_ns`` by hand on the testbench built at the same commit, also passed with the default phase at 0.5, 0.6, 0.7, 0.75, 1.5, 2.0 and 2.4 ns at LANES = 4, and at 0.5 and 2.4 ns at LANES = 3. At 0.4 ns accesses outlast the reset sequence of a minimum core reset, and at 2.6 ns the take read back from apb_pready is no longer the take, which the counter trials and the grant sweep report. The wrap run was not made at these periods.

The bad copies of the RTL fail on their own checks at 1.0 and at 0.8 ns (commit f6c88c8). Commit a99052a added to CI the twelve runs at LANES = 4 and the bad copies of the clear run at 0.8 ns, and a case that shows release 2.0's testbench failing its ``downgraded`` run there. Sign-off's testbench check of ``signoff/patna_sfe-1250.toml`` runs the testbench at 0.8 ns.

Changes in release 2.1
----------------------

Release 2.1 is a metal-only revision of release 2.0. A write to any of the nine counters clears it, and ID reads version 0x06 (interface manual, Counter clear). Every cell of release 2.0 keeps its master and place, fillers included, and only metal and via masks change. The chip keeps release 2.0's base masks, abstract, pins, clocks and constraints, and takes again the netlist, parasitics, timing models, GDS and scan patterns.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 2.0
     - release 2.1
   * - register map
     - a write to a counter is ignored, without apb_pslverr
     - a write to a counter (0x020 to 0x040) clears it, without apb_pslverr; the written data is ignored. Reads, every other register and every port are unchanged. Release 2.1's RTL runs in lockstep with release 2.0's over the ten testbench runs that write no counter, a CI check at commit 2fe9943
   * - ID register
     - 0x5FE0_0405 at LANES = 4 (0x5FE0_0305 at LANES = 3)
     - 0x5FE0_0406 (0x5FE0_0306): version bits 0 and 1 taken from the other cell of their tie pairs
   * - masks
     - 
     - 13 of the 43 layers (M1 to M7 and V1 to V6) differ, all metal and via (``release/2.1/mask_changes.rst``). Every base layer (active, gate, V0 and the cell layers) and the metal inside the standard cells are identical
   * - cells
     - 29,373 placed, 775 spares
     - the same cells in the same places; 61 spares now carry logic (9 INVx1, 21 NAND2x1, 3 NOR2x1, 15 AOI22x1, 12 OAI22x1, 1 BUFx4), 714 stay free
   * - abstract, pins, outline
     - ``release/2.0/patna_sfe.lef``
     - unchanged, the LEF byte for byte release 2.0's; sign-off's frozen check holds ports, pins, pin order and outline
   * - clocks, modes, constraints
     - 
     - unchanged, the SDC files byte for byte release 2.0's. No clock net was rerouted, and every register's clock arrival lies within 0.59 ps at SS and 0.33 ps at FF of release 2.0's
   * - netlist
     - ``release/2.0/patna_sfe.v``
     - new: the spares' and tie cells' connections and 61 new nets
   * - parasitics and timing models
     - 
     - new, since 106 nets changed. Sign-off's worst slacks move by at most 0.2 ps: setup +86.7 ps (func, SS) against +86.8 ps, hold +0.1 ps at FF in both modes as before
   * - GDS
     - 
     - new on metal and via layers only
   * - scan patterns
     - 
     - made again: the chains and their order are release 2.0's, but the logic that capture sees has changed

Release 2.1's testbench changes four checks of release 2.0's testbench to the new function. No other check is removed or loosened.

.. list-table::
   :header-rows: 1

   * - check of release 2.0's testbench
     - in release 2.1's testbench
   * - ID version 0x05 (model, and the ID reads of the workload, LANES and end-of-run checks)
     - version 0x06, ID 0x5FE0_0406 at LANES = 4 and 0x5FE0_0306 at LANES = 3
   * - DOWNGRADED unchanged after writes of all ones and of zeros (``downgraded`` run)
     - DOWNGRADED cleared by the write, then counting the downgrades after the clearing cycle
   * - a DOWNGRADED read started before rst_core_n fell returns the count from before the reset
     - it returns 0 once a clearing write was served before the fall
   * - the model ignores writes to counters
     - the model clears the counter at the clk_core edge that ends the serve cycle of the write, so every later counter check expects the cleared value

Changes in release 2.0
----------------------

Release 2.0 drops into the place of release 1.2 with the same abstract, pins and constraints. Every layer of the layout is new, so the chip takes the new netlist, timing models, parasitics and GDS, times the block again and makes its scan patterns again. The spare cells and the tie pairs of the version byte are placed and fixed in the base layers, so that the version byte, or a change of function that the spares cover, can be changed later in metal alone (specification, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 1.2
     - release 2.0
   * - function at the ports and register map
     - DOWNGRADED at 0x040
     - unchanged. The RTL is release 1.2's patched RTL with the version byte taken from tie pairs. The equivalence checker proves the synthesized netlist of release 2.0 equal to release 1.2's patched RTL at every port (``make eq-release``, EQUIVALENT), and both RTLs run in lockstep over all 12 testbench runs (``make check-lockstep``)
   * - ID register
     - 0x5FE0_0405 at LANES = 4, version 0x05
     - unchanged, with the version byte driven by the tie pairs
   * - abstract, pins and pin order
     - ``release/1.2/patna_sfe.lef``, 1,282 signal pins
     - unchanged: the same outline (220.86 by 110.43 um), pins, pin order, pin shapes, supply pins and obstructions. The pins stage places every signal pin from release 1.2's abstract, the LEF of release-5 is byte for byte release 1.2's, and sign-off's frozen check of ports, pins and pin order against that abstract passes
   * - outline and core
     - 220.86 by 110.43 um, core 216.54 by 106.11 um
     - unchanged
   * - ports, clocks, modes
     - 44 ports, 1,282 bits; clk_core, clk_div2, clk_div4, mac_clk, llr_clk, pclk, scan_clk; func and shift
     - unchanged
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - unchanged, and written back again from the new layout
   * - latency and throughput
     - at most 20 core cycles, one PRB every 48/LANES cycles
     - unchanged
   * - timing models
     - from the ECO layout
     - new, from the release 2.0 layout, with the same pins. 2,500 timing groups per corner, as in release 1.2
   * - netlist
     - release 1.1's netlist with 164 cells added
     - new, a synthesis of the whole RTL, the tie pairs included, with the spare cells added by the flow, so the names of logic cells can differ from release 1.2's. 23,992 cells synthesized and 29,373 placed, against 23,932 and 29,180
   * - layout and parasitics
     - release 1.1's layout with the base layers and metal changed beside the register file
     - new on every layer: placement, clock tree and routing
   * - spare cells
     - none
     - a uniform set over the standard-cell area and a second set near the register file and the decision unit, placed and fixed, RVT (specification, Spare cells). 775 cells, 100.0 um2: uniform set 92 INVx1, 46 each of NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx4 and TIELOx1, and 92 SDFHx1; local set 123 INVx1, 26 NAND2x1, 2 NOR2x1, 34 AOI22x1, 25 OAI22x1, 16 XOR2x2, 17 SDFHx1, 2 ICGx4 and 24 TIELOx1
   * - version tie pairs
     - none, the version byte is constant logic
     - eight pairs, ``u_regs.version_tie[0].u_tie_pair`` to ``u_regs.version_tie[7].u_tie_pair``, each a TIEHIx1 and a TIELOx1 side by side and fixed. A metal-only change sets any version bit by moving its net to the other cell of its pair
   * - clock gates
     - 57, of which 53 functional
     - the same 57, and spare ICGx4 cells on ungated clk_core nets with their enable tied low and their output open. Spare gates: 2 ICGx4, near the register file
   * - scan chains
     - 16 chains, chain 4 with 523 flops
     - 16 chains in the same domains. The 13 clk_core chains also hold the spare flops and are balanced to within one flop of each other: 515 or 516 flops, 6,702 in all with the 109 spare flops. Chains 0, 2, 4, 6, 8, 10 and 14 invert
   * - hold repair
     - 1,340 hold buffers, +1.2 ps (shift, SS)
     - timed one corner a session, as sign-off times it. 627 hold buffers, +0.1 ps (FF, both modes)
   * - setup, both modes, SS
     - +53.7 ps (func, at ``u_decision.count_downgraded``)
     - +86.8 ps (func, at ``u_decision.ram_wdata[23]``), +4,893.6 ps (shift)
   * - clock insertion and skew, crossings, SRAM clock leads
     - see Clocks and SRAMs
     - clk_core insertion at most 318.7 ps at SS, skew 56.8 ps at SS and 51.2 ps at FF, crossing skew at most 14.4 ps at SS and 34.7 ps at FF, SRAM clock pins 51.5 to 72.3 ps ahead of the clk_core mean at SS (see Clocks and SRAMs)
   * - SLVT share
     - 4.8%
     - 4.3%
   * - power in the workload window and static drop
     - 52.61 mW (kit cells 13.83 mW), 1.49% on VDD and 1.40% on VSS
     - 52.86 mW (kit cells 14.08 mW, of which the spares 0.13 mW), 1.57% on VDD and 1.16% on VSS

Software cannot tell release 2.0 from release 1.2 by any register (interface manual, Registers).

Changes in release 1.2
----------------------

Release 1.2 added the register DOWNGRADED at 0x040, which counts PRBs sent as symbols because their user's credit did not cover the wanted mode, and set the version byte of ID to 0x05. It was made as an ECO on the routed database of release 1.1 that kept the ports, pins, pin order, outline and the placement of every cell of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 1.1
     - release 1.2
   * - register map
     - 0x040 unmapped: an access ends with apb_pslverr and reads zero
     - DOWNGRADED at 0x040, read only, reset 0: a read completes without apb_pslverr, a write is ignored without an error, and during a core reset every access ends with apb_pslverr as for every register
   * - ID register
     - 0x5FE0_0404 at LANES = 4
     - 0x5FE0_0405 at LANES = 4, version 0x05
   * - function at the ports
     - 
     - unchanged, apart from the APB accesses to 0x000 and 0x040
   * - abstract, pins, outline, ports, clocks, modes, constraints, latency and throughput
     - 
     - unchanged, and the written-back ``patna_sfe_func.sdc`` and ``patna_sfe_shift.sdc`` byte for byte release 1.1's
   * - clock gates
     - 56, of which 52 functional
     - 57: one more functional gate, ``u_regs.u_downgraded_gate``, for the 16 flops of the counter
   * - netlist and layout
     - 29,016 placed cells, 1,339 hold buffers
     - 164 cells added (17 scan flops, one clock gate, 127 logic cells, 18 buffers on release 1.1 nets, one hold buffer), none moved, resized or removed. The base layers and metal changed in a region of about 22 by 38 um beside the register file
   * - scan chains
     - chain 4 (scan_in[4]) with 506 flops and no inversion
     - the 17 new flops joined chain 4, which then held 523 flops and inverted
   * - setup and hold, both modes, SS and FF
     - +114.8 ps setup (func, SS), +1.2 ps hold (shift, SS)
     - +53.7 ps setup (func, SS, at the new strobe ``u_decision.count_downgraded``), +1.2 ps hold (shift, SS)
   * - clock insertion and skew
     - 6,576 clk_core registers, at most 308.7 ps (SS), skew 53.3 ps (SS) and 49.1 ps (FF), crossing skew 10.7 ps (SS) and 27.4 ps (FF)
     - 6,593 clk_core registers, the same figures within 0.1 ps; the 16 flops behind ``u_regs.u_downgraded_gate`` at 289.1 to 290.1 ps (SS)
   * - power in the workload window and static drop
     - 52.60 mW (kit cells 13.83 mW), 1.49% on VDD and 1.40% on VSS
     - 52.61 mW (kit cells 13.83 mW), 1.49% on VDD and 1.40% on VSS

From release 1.2 on, an access to 0x040 no longer ends with apb_pslverr, so software that probes for the register must read ID first.

Changes from release 1.0
------------------------

Release 1.1 drops into the place of release 1.0 once the chip takes its new outline, pin positions and bump rows and makes its scan patterns again. The function at every port is that of release 1.0 in every cycle. The equivalence checker proves the synthesized netlist of release 1.1 equal to the RTL of release 1.0 at every port (``make eq-release``), and both RTLs run in lockstep over every testbench run (``make check-lockstep``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 1.0
     - release 1.1
   * - outline
     - 224.10 by 112.05 um, 25,110.4 um2
     - 220.86 by 110.43 um, 24,389.6 um2, origin still at the southwest corner, so the east edge lies 3.24 um further west and the north edge 1.62 um further south
   * - core
     - (2.16, 2.16) to (221.94, 109.89) um, 219.78 by 107.73 um, 399 rows
     - (2.16, 2.16) to (218.70, 108.27) um, 216.54 by 106.11 um, 393 rows
   * - signal pins
     - 1,282 pins, M5 on the north and south edges and M4 on the east and west edges
     - the same pins, layers and pin shapes, each placed again along its edge (see the pin table below)
   * - supply pins
     - M9 straps 4.0 um wide, 10 VDD at x = 15.12 + 21.6k um and 11 VSS at x = 4.32 + 21.6k um, from y = 2.151 to 109.899 um
     - the same straps at the same x, 10 of each net (the VSS strap at x = 220.32 um lies outside the new outline), from y = 2.151 to 108.36 um (VDD) and 108.279 um (VSS)
   * - obstructions
     - the whole outline on M1 to M9 and the threshold-voltage layers
     - the same, over the new outline
   * - bump plan
     - 7 columns 32.4 um apart from x = 15.12 um, alternating VDD and VSS, VDD rows at y = 34.40 and 77.60 um, VSS rows at y = 12.80, 56.00 and 99.20 um
     - the same 7 columns, every row 0.80 um further south: VDD at y = 33.60 and 76.80 um, VSS at y = 12.00, 55.20 and 98.40 um
   * - power in the workload window, with the requirements' SRAM figures
     - 70.41 mW (kit cells 18.24 mW, SRAM Liberty 25.67 mW, SRAM figures 26.5 mW), run power-3
     - 52.60 mW (kit cells 13.83 mW, SRAM Liberty 12.28 mW, SRAM figures 26.5 mW), run release-3
   * - static drop in the window
     - 1.46% on VDD, 1.36% on VSS, run power-3
     - 1.49% on VDD, 1.40% on VSS, run release-3
   * - clock gates
     - 4, the divider and forwarded clock gates
     - 56, the same 4 and 52 functional gates (43 for register groups, 9 for the SRAMs) with scan_en as test enable
   * - SRAM clocks
     - clk_core at every edge
     - gated by each macro's chip enable (see SRAMs)
   * - scan chains
     - 16 chains, 13 on clk_core (505 or 506 flops) and one each on clk_div2 (260), clk_div4 (289) and pclk (84)
     - the same chains, domains and lengths, with a different order of the flops, so test patterns must be made again from the release 1.1 netlist
   * - instance names
     - register arrays as ``u_packer.buffer_data[0][5]``
     - the gated arrays in generate blocks, such as ``u_packer.g_buffer[0].buffer_data[5]``, and the SRAM instances unchanged
   * - ports
     - 44 ports, 1,282 bits
     - unchanged: the port lists of the two netlists and the pin lists of the two releases' slow and fast Liberty models have the same names, directions and widths
   * - clocks
     - clk_core 1.0 GHz at the southwest corner, clk_div2, clk_div4, mac_clk, llr_clk, pclk, scan_clk
     - unchanged, with the same generated clock definitions and the clk_core, rst_core_n and scan_clk pins at the same positions
   * - modes
     - func and shift, set by case analysis on scan_mode and scan_en
     - unchanged
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - unchanged: the two files are identical at commit 62ec90e and in release 1.1. The written-back views hold the same commands and differ only in the register clock pin that the port delays name as their reference, a register at the mean clock arrival of its domain
   * - timing models
     - 2,342 timing groups related to clk_core and 154 to pclk in each corner
     - the same arcs, with the insertion and delays of the new layout
   * - ID register
     - 0x5FE0_0404
     - unchanged, so software cannot tell the two releases apart by it

Pins are placed by the flow close to the logic behind them, so a pin can move along its edge either way and the order within a bus changes. Every position must be taken from the release 1.1 abstract. The positions below are in um from the west end of the north and south edges and from the south end of the east and west edges, from the abstracts of release 1.0 and of release 1.1 (final-3 and release-3 have the same pins).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - release 1.0
     - release 1.1
     - largest shift along the edge
   * - eq_* (355)
     - north
     - 46.38 to 139.79
     - 48.49 to 145.93
     - 28.22 west (eq_gn_tdata[30]), 28.13 east (eq_iq_tdata[6])
   * - mac_* and mac_clk (261)
     - east
     - 21.90 to 57.32
     - 19.12 to 57.71
     - 17.28 north (mac_tdata[94]), 15.36 south (mac_tvalid)
   * - llr_* and llr_clk (546)
     - west
     - 21.04 to 97.84
     - 23.34 to 99.08
     - 21.50 north (llr_tuser[21]), 8.93 south (llr_tvalid)
   * - apb_*, presetn and pclk (83)
     - south
     - 8.08 to 80.84
     - 8.08 to 76.62
     - 18.14 east (pclk), 8.16 west (apb_pwdata[18])
   * - clk_core, rst_core_n, scan_clk
     - south
     - 2.03, 4.00, 6.01
     - 2.03, 4.00, 6.01
     - none
   * - scan_in (16)
     - south
     - 10 pins at 8.75 to 9.61, 6 at 222.83 to 223.31
     - 14 pins at 8.65 to 9.90, 2 at 219.95 to 220.04
     - 213.22 west (scan_in[4] to scan_in[7], from the east end to the west end)
   * - scan_en, scan_mode, scan_out (18)
     - south
     - 8.65, 71.05, 111.56 to 113.00
     - 101.77, 65.10, 103.69 to 105.71
     - 93.12 east (scan_en), 9.02 west (scan_out[7])

The largest shift along each edge is therefore 28.22 um on the north edge, 17.28 um on the east edge, 21.50 um on the west edge and 213.22 um on the south edge, where the pins other than scan_in move by 93.12 um at most. The north and east pins also move with their edges.

Two facts are new for the chip. scan_en must be low in functional operation, because it is the test enable of every functional clock gate as well as the scan enable of every scan flop (see Scan). The SRAM clocks arrive gated, so a compiled memory that replaces a fakeram must work with the clock of its wrapper's gate (see SRAMs).

Clocks
------

clk_core enters at the southwest corner from the chip PLL at 1.0 GHz, or at 1.25 GHz for a part of release 3.0's faster grade (see Clocks at each grade). The block makes its own divided clocks on its clk_core tree and forwards two of them: mac_clk (half of clk_core, 500 MHz at 1.0 GHz) to the inter-site Ethernet MAC on the east edge and llr_clk (a quarter, 250 MHz) to the demapper on the west edge. Insertion delay from the clk_core port, or from the pclk port for pclk, to the register clock pins (release-3, late rising arrivals with the 5% derate of the constraints, on extracted parasitics, the registers behind the clock gates included and the SRAMs left out):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - clk_core
     - 6,576
     - 255.4, 290.5, 308.7
     - 161.3, 190.9, 210.4
   * - clk_div2
     - 260
     - 296.0, 299.7, 302.6
     - 182.0, 183.9, 185.5
   * - clk_div4
     - 289
     - 296.6, 307.8, 310.9
     - 172.6, 181.4, 184.6
   * - pclk
     - 84
     - 321.9, 322.7, 323.9
     - 195.3, 198.1, 200.4

Release 1.2 (release-4) added the 17 clk_core flops of the counter and its strobe and changed none of these figures by more than 0.1 ps. Release 2.0 has a new clock tree, which also clocks the spare flops and spare gates. In release-5 the 6,702 clk_core registers, the counter's and the spare flops among them, see 261.9, 300.0 and 318.7 ps (least, mean, most) at SS and 167.6, 197.0 and 218.8 ps at FF, clk_div2 310.3, 313.8 and 319.6 ps at SS and 192.4, 195.6 and 200.6 ps at FF, and clk_div4 308.0, 313.4 and 315.9 ps at SS and 182.0, 185.3 and 189.1 ps at FF. The pclk port registers average 311.7 ps at SS and 193.0 ps at FF (sign-off). The skew within clk_core is 56.8 ps at SS and 51.2 ps at FF. Release 3.0 has a new tree, built at 0.8 ns, whose arrivals are the same at both grades. In release-7 the 6,686 clk_core registers, the 92 spare flops among them, see 270.9, 306.0 and 344.0 ps at SS and 169.4, 202.8 and 225.8 ps at FF, clk_div2 321.7, 335.2 and 352.0 ps at SS and 200.0, 215.1 and 231.1 ps at FF, and clk_div4 304.4, 307.7 and 309.3 ps at SS and 177.0, 180.1 and 182.2 ps at FF. The 84 pclk registers average 333.3 ps at SS and 205.8 ps at FF. The skew within clk_core is 73.1 ps at SS and 56.4 ps at FF. The chip balances its clk_core tree against the mean clk_core insertion at each corner. pclk is asynchronous to every other clock, and scan_clk is used only in scan shift.

The MAC and demapper interfaces are timed against their forwarded clocks at the block's pins, so the chip must route mac_clk and llr_clk alongside their buses, matched to them, and time the MAC and the demapper from those clocks and not from the PLL. A rising edge of llr_clk is always a rising edge of mac_clk and of clk_core. The forwarded clocks stop low while the block parks its divider during a core reset, and restart together on a common rising edge. A receiver must accept a stopped clock that only lengthens a period.

In the timing models every arc is related to clk_core or pclk, because the forwarded clocks are made inside the block. A chip that times the MAC and demapper ports against the models must therefore give the MAC side a multicycle of 2 for setup and 1 for hold, and the demapper side 4 and 3, as ``tests/cases/handoff_wrapper.sdc`` does.

Port budgets
------------

All budgets are at the block's pins, at SS, 0.63 V and 100 C, and are the same in ns at both speed grades.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget outside the block
   * - eq_* inputs
     - clk_core at its mean register arrival
     - 450 ps input delay
   * - eq_*_tready outputs
     - clk_core at its mean register arrival
     - 450 ps output delay
   * - llr_* inputs
     - llr_clk at its pin
     - 1.8 ns input delay
   * - llr_tready
     - llr_clk at its pin
     - 1.8 ns output delay
   * - mac_* outputs
     - mac_clk at its pin
     - 1.0 ns output delay
   * - mac_tready
     - mac_clk at its pin
     - 1.0 ns input delay
   * - apb_* inputs and outputs
     - pclk at its mean register arrival
     - 4 ns
   * - rst_core_n, presetn, scan_in
     - none (asynchronous)
     - at most 1 ns of wire to the first register inside

Hold is met with a minimum delay of zero at every input and output. The ports' drivers are BUFx4 (RVT) and the loads 10 fF.

Resets
------

rst_core_n and presetn are asynchronous, active low, and synchronized inside. rst_core_n must be held low for at least 4 clk_core cycles with clk_core running, and for at least 20 at power-up, and presetn for at least 4 pclk cycles with pclk running. A core reset quiesces the ports before any logic enters reset, parks the divider, releases the logic, clears the 64 user-state words and raises the readies last (interface manual, Resets). Every configuration register and counter then holds its reset value and every user's state is cleared. Software must then program the thresholds and grant credit before any PRB is forwarded, since every user starts with no credit.

If a packet is open when a core reset starts, the block closes it with an abort word (mac_tlast and mac_tuser high) after at most two words already on their way to the port (interface manual, Packets). A MAC that is ready at every mac_clk edge but one in the first 8 cycles of the quiesce phase, which hold four mac_clk edges, always receives the abort word. A MAC that is not ready at two or more of those edges can see the packet end without its last word, or see an offered word withdrawn, a header included, so such a MAC receiver must be reset together with the block from the same rst_core_n.

An APB reset alone leaves the core running with its configuration. The response of an access in flight at the reset is lost.

Equalizer and demapper
----------------------

The equalizer sends the three streams of a PRB with one tag, and the demapper sends the LLRs of a PRB with the same tag. The tag's 8-bit sequence number must count PRBs in the order in which the equalizer sends them and wrap at 256, because the block orders PRBs by it. LLRs are forwarded only if the demapper delivers the last LLR beat of a PRB within 8 core cycles of the last RE of that PRB at the equalizer ports, 8.0 ns at 1.0 GHz and 6.4 ns at 1.25 GHz (see Neighbours at each grade). LLRs that come later are discarded and the PRB's equalized symbols are sent in their place. The demapper may send LLRs for every PRB. Those of PRBs that are not forwarded as LLRs are discarded inside the block.

Scan
----

Shift needs scan_mode and scan_en high and scan_clk running at up to 100 MHz, with clk_core and pclk stopped. scan_mode selects scan_clk at the root muxes and opens the divider gates. scan_en switches every scan flop to its scan input and is the test enable of every functional clock gate, so in shift every register and every SRAM sees each scan_clk edge. In functional operation both must be low, because a high scan_en opens every functional gate and loads every scan flop from its scan input. scan_mode may change only while all clocks are stopped. After test, and at power-up, functional operation starts with both resets, rst_core_n and presetn, because shift, like power-up, leaves the APB side in any state, and a core reset alone does not reset it, so an APB access could otherwise wait for ever. Each scan_out is held low while scan_mode is low.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - scan_in[0] to scan_in[12]
     - clk_core
     - 6,594 and the 92 spare flops, balanced to within one flop: 515 in chains 3, 6, 9 and 12, 514 in the others
   * - scan_in[13]
     - clk_div2
     - 260
   * - scan_in[14]
     - clk_div4
     - 289
   * - scan_in[15]
     - pclk
     - 84

Chain N runs from scan_in[N] to scan_out[N]. The longest chain sets the shift cycles per pattern. The scan flops have only QN, so each flop passes its scan input on inverted and a chain with an odd number of flops inverts from scan_in to scan_out. The lengths are those of release-7, in which chains 3, 6, 9, 12 and 14 invert. The order of the flops in each chain is in the run's ``reports/scan_chains.txt``.

Power
-----

The block's static drop limit is 3% of the supply on each rail, and that share is the block's own. It is met only when the chip places a micro-bump of the right net at each point of the bump plan, in block coordinates (um), and lands it on the block's M9 strap under it over at least 16 um (y plus or minus 8 um):

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 15.12, 79.92, 144.72, 209.52
     - 33.60, 76.80
   * - VSS
     - 47.52, 112.32, 177.12
     - 12.00, 55.20, 98.40

The M9 straps are 4.0 um wide and run north to south, one of each net every 21.6 um, VDD at x = 15.12 + 21.6k um and VSS at x = 4.32 + 21.6k um. The drop is analysed at the power of the sustained part of the testbench's workload run, in which every SRAM carries at least the power that the requirements give for the IR analysis (specification, Power). Fed this way, release 1.1 drops 10.4 mV (1.49%) on VDD and 9.8 mV (1.40%) on VSS at 52.60 mW (release-3, estimates, see below), and release 1.2 the same at 52.61 mW (release-4). Release 2.0 drops 11.0 mV (1.57%) on VDD and 8.2 mV (1.16%) on VSS at 52.86 mW (release-5), and release 2.1 the same (release-6). At 1.25 GHz the drop is analysed at the power of the workload at 0.8 ns, with each macro at 1.25 times its figure. Release 3.0 drops 10.3 mV (1.47%) on VDD and 8.9 mV (1.27%) on VSS at 54.00 mW at 1.0 GHz, and 12.9 mV (1.84%) and 11.1 mV (1.59%) at 67.22 mW at 1.25 GHz (release-7). The resistance of the bumps, of any redistribution layer and of the package is not in that figure. It adds to the block's drop and must come from the chip's budget. A coarser array, or a missing or shifted bump, is not covered.

SRAMs
-----

The nine SRAMs are fakeram macros: four 256x128 (``u_buffer.u_iq_bank0`` to ``3``), four 256x64 (``u_buffer.u_sym_bank0``, ``1``, ``u_buffer.u_llr_bank0``, ``1``) and one 64x28 (``u_decision.u_user_state``). Their Liberty views are typical only, and sign-off derates them by 10%. Their LEF abstracts have pins and obstructions but no layout, so the GDS holds each SRAM as its abstract, and their power is the fakeram Liberty power plus the macro powers of the requirements. Every figure that involves an SRAM (its timing, the block's power and the drop) is therefore an estimate. The chip must replace each of them by a compiled memory of the same ports and size, with its own layout and timing at SS and FF, and then repeat the timing, the drop analysis and DRC and LVS of the block.

Each SRAM wrapper holds a clock gate of its own (``u_macro_gate``) ahead of its macro (``u_macro``). The gate's enable is the macro's chip enable of the same cycle, a held write included, and its test enable is scan_en, so the macro sees a rising edge only in a cycle in which it is read or written, and at every scan_clk edge in shift. The gate drives the macro's clock pin through a BUFx12f at the pin. A compiled memory that replaces a fakeram therefore receives a clock that can stop for any number of cycles, and it must not need a free-running clock. Its chip enable, address and data are timed to the gated edge as those of the fakeram are. The block uses the read data of a macro only in the cycle after a read of that macro, so an output that changes while the macro is idle does no harm.

The SRAM clock pins are aimed 60 ps ahead of the clk_core register mean at SS, which covers their 50 ps hold. In release-3 they lead by 45.1 ps (u_iq_bank1) to 77.1 ps (u_llr_bank1) at SS and by 31.3 to 65.0 ps at FF, and hold into every SRAM is met. In release-5 they lead by 51.5 ps (u_iq_bank1) to 72.3 ps (u_llr_bank1) at SS and by 34.7 to 60.6 ps at FF, and hold into every SRAM is met with one hold buffer. In release-7 they lead by 55.8 ps (u_iq_bank0) to 76.5 ps (u_llr_bank0) at SS and by 36.9 to 66.5 ps at FF, and hold into every SRAM is met. A memory with another clock pin load moves that lead, so the hold into it must be checked again.

Known weaknesses
----------------

- Release 3.2's setup slack at 1.25 GHz is +4.8 ps at SS (mend-1), since the recovery stage returns cells to a higher threshold voltage until each end keeps 5 ps in its own timing, and hold is +1.1 ps at FF. A chip-level timing that reads the block with other parasitics has little slack to lose.
- The hand-off SPEF comes from the router's extraction, which reads some paths of the block slower than sign-off's extraction (on release 3.0's layout up to 25 ps on the LLR capture paths, and the worst hold at FF in functional mode 1.2 ps below sign-off's figure, run recover-1). The recovery stage leaves the crossing paths untouched for that reason, but a chip-level timer that takes the hand-off SPEF may still see small misses inside the block.
- Release 3.1's clock tree has 834 cells against release 3.0's 701. Its leaf buffers are smaller and it draws 0.23 mW less, but 141 delay buffers (58 in release 3.0) pad the gates against the later mean of the free registers, and the VDD drop at the trunk's end in the middle of the die rose to 1.78% at 1.0 GHz and 2.22% at 1.25 GHz.
- In release 3.2 the clk_div2 registers arrive 57 ps after the clk_core mean at SS, so the crossing skew at SS reads 63.1 ps, above the 40 ps aimed at and within the 80 ps limit, while it stays within 23.8 ps at FF (crossing report). The crossing paths keep +18.5 ps of setup at 1.25 GHz. The cause of that late subtree was not traced. Release 3.2 also holds 1,318 hold buffers against release 3.1's 912, most of the rise on the LLR inputs, and the derivative 1.1 holds 1,387, for reasons not analysed.
- The tree stage places a register clock gate at the middle of its registers only where the settings name it, as the derivative does for ``u_packer.u_low_gate`` (run mend-2). It has no guard of its own against a gated subtree far slower than the others, so a new placement can bring such a subtree back and miss the insertion target, as in runs wide-1 and mend-1. The own clock report catches it.
- The divider simulation with delays compares a register behind a functional clock gate only at the clk_div4 edges at which its gate opens, so an edge that such a gate should pass but does not is left to the lockstep of the RTL and to sign-off's gate-level simulation.
- The SRAM views are typical only and have no layout (see above).
- The divided clocks are balanced at SS. In release-3 clk_div4 arrived about 17 ps and clk_div2 about 9 ps after the clk_core mean at SS, and about 9.5 and 7 ps ahead of it at FF. llr_clk is hung 25 ps after the clk_div4 mean at SS so that it meets the LLR port registers at FF (release-3: +9.5 ps at its port buffer at SS, +4.1 ps at FF). In release-5 clk_div4 and clk_div2 arrive 13.4 and 13.8 ps after the clk_core mean at SS and 11.7 and 1.4 ps ahead of it at FF, and the clock report finds llr_clk within 11.9 ps of the clk_div4 registers at SS and 20.3 ps at FF.
- In release-3 the clock pins of u_iq_bank1 and u_iq_bank3 led the clk_core registers by 45.1 and 58.1 ps at SS, in release-5 those of u_iq_bank0 and u_iq_bank1 by 54.2 and 51.5 ps, and in release-7 the same two by 55.8 and 56.2 ps, less than the 60 ps aimed (see SRAMs). Hold into them is met at sign-off, but a replacement memory with a longer hold has little lead to spend.
- The equalizer port registers and the registers that capture from them lead the clk_core mean by design, so skew within clk_core was 53.3 ps at SS in release-3. Hold slack was thin in releases 1.1 and 1.2 (+1.2 ps, shift, SS), because the port budgets count from a reference register that the timer picks by the corners loaded, and the routed hold round, which loaded both corners, added 434 buffers of margin (run final-4). Release 2.0 times that round one corner a session and keeps a margin of 1.5 ps only on the port ends: in release-5 it holds 627 hold buffers, and hold is +0.1 ps at FF in both modes, thin again. Its skew within clk_core is 56.8 ps at SS.
- Each scan chain keeps to one clock domain, so the 13 clk_core chains are longer than chains spread evenly over all flops would be. In release-7 the longest chain holds 515 flops, against 458 for its 7,319 flops spread evenly over 16 chains, 57 shift cycles (12%) more a pattern.
- The slow and fast SPEF are extracted with one set of rules, so minimum and maximum RC differ only through the libraries.
- The drop figure assumes ideal bumps at the stated points.
- Three mutants of the RTL survived release 2.0's testbench. Two, from release 1.0, change nothing that its runs show at the ports (``u_sinr.log_done`` stuck at 1, ``u_packer.out_valid`` inverted while the output stage is not loaded). The third inverts the clock pin of the gate ``u_sinr.u_sinr_gate``, so that the SINR result loads on the falling edge. The testbench from release 2.1 on catches all three with a one-cycle scan_en pulse and a stretch in scan mode, and sign-off's draw left no survivor in release-6. On a netlist with stitched chains the pulse is a shift, so the gate simulation of the final netlist leaves that test out.
- Release 2.0's testbench places core events against APB accesses by the clock ratio at 1.0 ns, so it runs at 1.0 ns only. At 0.8 ns its ``downgraded`` run fails (seed 13: the grant sweep of IQ wanted with 3 credit does not span the decisions that can meet a waiting grant). The testbench that judges release 3.0 places those events from the period and runs from 0.5 to 2.4 ns (Changes in release 3.0, Testbench at other clk_core periods).
- In OpenSTA the shift constraints leave the registers behind every clock gate untimed, the divider gates and the functional gates alike, because a gate whose test enable is held high by case analysis passes no rising edge there. With the shift views of run final-3, 6,101 endpoints stay unconstrained in OpenSTA, against 811 with those of release 1.0. The shift SDC must be read in a timer that propagates a clock through such a gate, as the sign-off timer does.
