release-6: release 2.1
======================

Release 2.1 of ``patna_sfe`` is commit 2fe9943. A fresh clone of that commit beside the locked limits, with an empty build folder, ran ``make signoff RUN_NAME=release-6 SIGNOFF_FLAGS=--release``: release 2.0 from synthesis to GDS, the metal ECO on its routed database, the views and SDF of both layouts, then the sign-off command with the release bars on both configurations and the project's own checks on both layouts, the four parts side by side. The whole run took 26 minutes with up to 15 threads.

.. code-block:: text

   PASS  sign-off of signoff/patna_sfe.toml, release 2.0 layout: SIGNOFF PASS patna_sfe: 31 passed; not applicable: antenna, levels, faults
   PASS  sign-off of signoff/patna_sfe-metal1.toml, release 2.1 layout: SIGNOFF PASS patna_sfe-metal1: 31 passed; not applicable: antenna, levels, faults
   PASS  own checks, release 2.0 layout: own checks, release 2.0 layout: PASS 24 of 24
   PASS  own checks, release 2.1 layout: own checks, release 2.1 layout: PASS 29 of 29

From the sign-off of ``patna_sfe-metal1``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed      release/2.1 against the views this run built
   PASS  frozen       5 of 5 items passed      base_layers, ports, pins, pin_order, outline: 0 changes each
   PASS  equiv        6 of 6 items passed      ECO netlist against the synthesis of the patched RTL
   PASS  rtl          6 of 6 items passed      ECO netlist against the patched RTL
   PASS  bench        17 of 17 items passed    12 runs of the patched testbench
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed      lines 99.06%, branches 98.82%
   PASS  mutants      2 of 2 items passed      30 of 30 and 20 of 20 caught
   PASS  slack        36 of 36 items passed    setup func SS +86.7 ps, hold FF +0.1 ps (both modes)
   PASS  electrical   13 of 13 items passed    worst slew 241.2 ps at SS against 320 ps
   PASS  ir           2 of 2 items passed      VDD 1.57%, VSS 1.16%
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        11 of 11 items passed    cells added, removed, moved, resized 0; nets_rerouted 104 (at most 106)
   PASS  record       19 of 19 items passed

Own checks on the release 2.1 layout:

.. code-block:: text

   CHECK FLOORPLAN PASS                every spare and tie cell on its cell and place, used or free
   spare-report: PASS ... used spares as expected (inv 9, nand2 21, nor2 3, aoi22 15, oai22 12, buf 1)
   scan: PASS 16 of 16 chains shifted with their length and inversion (7 inverting), 7335 of 7335 scan flops
   reset-x: PASS 0 unknown in 9508 samples (patched RTL and release 2.1 netlist)
   divider: PASS 450 clk_div4 edges checked, 0 misaligned; divider-timed PASS at SS and FF
   slvt: PASS 1259 of 29373 standard cells SLVT (4.3%, limit 28%)
   PASS arrival: slow, 7344 registers compared, largest change 0.59 ps at u_regs.access_address[5]$_DFF_P_/CLK
   PASS arrival: fast, 7344 registers compared, largest change 0.33 ps at u_regs.access_address[5]$_DFF_P_/CLK
   mask-changes: PASS 13 layers differ, all metal or via
   clear: PASS +test=clear +seed=13; clear-bad 7 of 7; downgraded-bad 7 of 7; wrap: PASS, 65836 downgrades

A first release run at commit 61a6f45 failed in a fresh build folder. Sign-off of ``patna_sfe-metal1`` found no synthesis of the patched RTL (size, equiv, gatesim and record failed), since only the main build folder held one from earlier, and the own checks ``check-clock-arrival`` and its bad case each made release 2.0's arrivals at once and removed each other's files. Every other check of both configurations and both layouts passed, and its release 2.0 and ECO layouts were the same bit for bit as final-9's. Commit 2fe9943 makes both inputs with the views, before the checks run side by side.

It rebuilt release 2.0 bit for bit: the routed DEF, GDS, both SPEF files and the netlist have the checksums of release-5. The ECO layout equals that of run final-9 (``make signoff --record`` at 61a6f45, whose layout scripts are those of 2fe9943).

The ECO
-------

The patch restated over release 2.0's nets (``eco/patch.v``) synthesized alone to 60 cells of the spare kinds: 9 INVx1, 23 NAND2x1 and 28 NOR2x1. ``make eco-map`` found 156 reset pins of the nine counters and the enable of the DOWNGRADED gate in release 2.0's netlist (specification, Metal-only revision) and mapped the patch onto 60 spares, with one more spare BUFx4 on the predecode net of 17 pins.

.. list-table:: Footprint against the goals of ``patna_sfe-metal1``
   :header-rows: 1

   * - figure
     - goal
     - release-6
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - at most 106, the changed nets
     - 104: the 61 new nets and the 43 nets of release 2.0 that carry wire among the 45 whose pins changed
   * - frozen: base layers, ports, pins, pin order, outline
     - unchanged
     - 0 changes each
   * - spares used
     - 
     - 61: 9 INVx1, 21 NAND2x1, 3 NOR2x1, 15 AOI22x1 (14 as NOR2, 1 as NAND2), 12 OAI22x1 (11 as NOR2, 1 as NAND2), 1 BUFx4
   * - tie cells switched
     - 
     - the two pairs of version bits 0 and 1, each pair's cells swapping their output nets
   * - masks changed
     - metal and via only
     - 13 layers: M1 to M7 and V1 to V6 (``release/2.1/mask_changes.rst``); every base layer and the metal inside the standard cells identical

Every net other than the 106 changed ones kept release 2.0's wiring exactly, since they were held as FIXED wiring through the route. The route of the changed nets ended with no violation. The longest reach from a spare to a load is 20.6 um. The worst slew on the new nets is 241.2 ps (SS, a reset pin of a counter) against 320 ps. The flow's own timing of the ECO, one corner a session on the extraction, left no end below zero: setup +51.4 ps at SS on the clear path from ``u_regs.access_write`` to ``u_regs.downgraded_count[9]``, hold +0.1 ps at FF in both modes. Sign-off names release 2.0's path as the worst, at +86.7 ps, and so times the clear path above that. The two timings of the clear path were not compared further.

Every register's clock arrival at SS and FF lies within 0.59 ps of release 2.0's (``make check-clock-arrival``, 7,344 register clock pins). The largest change is at ``u_regs.access_address[5]``, whose output net the patch reads and which was rerouted beside its clock pin.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-5 (release 2.0)
     - release-6 (release 2.1)
   * - setup, func, SS
     - +86.8 ps
     - +86.7 ps
   * - setup, func, FF
     - +308.6 ps
     - +309.0 ps
   * - setup, shift, SS
     - +4,893.6 ps
     - +4,872.7 ps (``rst_core_n`` to ``u_regs.downgraded_count[9]``)
   * - setup, shift, FF
     - +5,317.6 ps
     - +5,303.9 ps
   * - hold, func, SS and FF
     - +23.9 ps, +0.1 ps
     - +24.1 ps, +0.1 ps
   * - hold, shift, SS and FF
     - +14.7 ps, +0.1 ps
     - +14.8 ps, +0.1 ps
   * - insertion, clk_core and divided clocks, SS
     - 318.7 ps, 319.6 ps
     - 318.7 ps, 319.7 ps
   * - skew, clk_core, SS and FF
     - 56.8 ps, 51.2 ps
     - 56.8 ps, 51.3 ps
   * - skew at crossings, SS and FF
     - 14.4 ps, 34.7 ps
     - 14.4 ps, 35.0 ps
   * - SLVT share
     - 4.3%
     - 4.3%
   * - static drop, VDD and VSS
     - 1.57%, 1.16%
     - 1.57%, 1.16%
   * - power in the window
     - 52.86 mW
     - 52.86 mW
   * - hold buffers
     - 627
     - 627, none added
   * - coverage, lines and branches
     - 99.04%, 98.59%
     - 99.06%, 98.82%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

The crossing skew at FF grew by 0.3 ps (LLR space to llr_tready), within the arrivals' change above.

Testbench and checks
--------------------

The patched testbench's ``clear`` run takes the place of ``downgraded`` among the twelve runs and runs it after its own tests. Its scan_en pulse catches mutant 14 of release 2.0's draw (the SINR gate's clock pin inverted), and its scan-mode stretch and APB reset check catch mutants 93 and 12. Mutant 15 of release 2.0's draw (the log stage's done flag stuck at 1) is caught by the same scan_en pulse. Sign-off's draw on the patched RTL left no survivor. A first gate simulation of the final netlist failed on the pulse, which is a shift once the chains are stitched, so the run now shifts a pattern through the chains first and leaves the pulse out where it reaches scan_out, and resets the APB side as well as the core after that probe.

Own checks on the release 2.1 layout, besides those of release 2.0's: ``make check-eco-clear`` and ``make check-eco-clear-bad`` (7 bad copies of the patched RTL, each failing), ``make check-eco-downgraded-bad`` (7 of 7, four as patched-RTL versions), ``make check-eco-wrap`` and its bad copy, ``make mask-changes`` and ``make mask-changes-bad`` (one active shape moved), ``make check-clock-arrival`` and its bad case, and the spare report held to the mapping's used spares.

Open
----

- The flow's timing of the clear path (+51.4 ps) and sign-off's worst setup (+86.7 ps on another path) were not reconciled path by path.
- Hold at FF stays +0.1 ps in both modes, as in release 2.0.
- A clear taken from refused writes shows at no port, since the reset that follows clears the counter anyway, so the testbench catches that fault only in a bad copy that also clears on reads.
- The scan_en pulse of the SINR test is left out on stitched netlists, so the gate simulation of the final netlist does not run that test.
