spares-2: spare cells of release 3.0
====================================

``make route FLOW_THREADS=3`` at 7e9e75c, on the synthesis of release 2.1's RTL at the 1.0 GHz constraints (24,027 cells), since the flow had not yet moved to 0.8 ns. The same flow was run from the same netlist in a second build folder with the spare plan of 7fb050a (``flow/settings.tcl``, ``flow/spare_plan.tcl`` and ``flow/spares.tcl`` of release 2.0), and twice more with the local set on a 3 um and a 5 um grid instead of 4 um (pitch-3 and pitch-5, settings edited by hand and not committed). All four share the netlist and the global placement, which compared equal. On the layout of 7e9e75c, with the checks of debcaeb, these were run: ``make check-floorplan``, ``check-floorplan-bad`` (on the routed database, and on the placed one with ``FLOORPLAN_COUNTED=placed`` as CI runs it), ``spare-report``, ``spare-report-bad``, ``check-spare-protection``, ``check-spare-protection-bad``, ``spare-report-edited``, ``check-floorplan-edited``, ``eq``, ``check-scan``, ``check-slvt`` and ``spares-picture``.

Cause and fix
-------------

At clk_core 0.8 ns every clk_core path has about 194 ps less than at 1.0 GHz. Release 2.0's local set was sized from release 1.2's patch and was all RVT, and release 2.1's change took its 61 spares up to 14.3 um from the register file and up to 31.3 um from the decision unit. The spares stage now sizes the local set from what that change took by kind, half as many again (94 logic cells), in the LVT cells of the same footprints, and places its 13 groups on a 4 um grid between the register file and the decision unit, whose centres it finds from their cells after global placement. The stage fails if a local cell lands more than 20 um from either centre. The local set no longer holds flops, clock gates or XOR2, so no spare clock gate is left in the block (Spare cells, in the specification).

The spare report now gives every spare by set and kind with its cell and Vt, and the local set by kind against release 2.1's change. It fails when a kind has fewer LVT cells within 20 um of both units than planned, when a local cell is out of that reach, or when a spare is off its planned cell. The floorplan check holds each spare to the cell and Vt of its kind and set (``spare_vt``), besides its count and its place from the spares stage. The new protection check reads the routed database and shows that every spare but the flops, every tie-low net and the version tie cells with their nets are still dont_touch, and that every scan flop master is dont_use, so that no repair can resize or swap a spare flop either.

The version byte comes from the RTL (0x06). Neither the spares stage nor the checks take a version value: the stage keeps the cell of each pair that drives a net and reports which one it is, and the floorplan check holds both cells of each pair by master, place and status.

Reports
-------

::

    tie pair 1: at 60.372 32.940 um, 0.08 um from global placement, TIEHI drives the bit
    version byte from the tie pairs: 0x06
    local set: 13 groups, 107 cells, up to 15.3 um from the register file at 68.7 13.6 um and 15.4 um from the decision unit at 70.1 31.6 um
    largest distance from a register to a whole group: 18.8 um (u_ingress.sym_spare\[30\]$_DFFE_PP_)

    PASS spares: 613 spare cells of 613 planned in 46 grid and 13 local groups; kinds off: none; not FIXED: none
    PASS spare_vt: each spare on the cell of its kind and set, the local set's logic in the _L flavour; off: none
    PASS tie_pairs: 16 of 16 tie cells; pairs apart, unfixed or missing a cell: none
    PASS spare_place: 629 spare and tie cells of the spares stage; moved, resized, swapped or removed since: none

    register file: 296 cells of u_regs, centre (median) at 68.72 13.37 um
    decision unit: 283 cells of u_decision, centre (median) at 69.80 31.73 um, 18.4 um from the register file
             release 2.1           this layout
      kind    used   regs   dec.   cell                 Vt   planned  cells  reach   regs   dec.  used  verdict
      inv        9   10.5   24.4   INVx1_L              LVT       14     14     14   15.0   15.1     0  PASS
      nand2     21   14.0   31.3   NAND2x1_L            LVT       32     32     32   15.5   14.8     0  PASS
      nor2       3   13.2   31.1   NOR2x1_L             LVT        5      5      5   14.5   15.6     0  PASS
      aoi22     15   14.3   31.1   AOI22x1_L            LVT       23     23     23   14.7   15.4     0  PASS
      oai22     12   14.1   31.1   OAI22x1_L            LVT       18     18     18   15.2   15.2     0  PASS
      buf        1   13.2   31.3   BUFx4_L              LVT        2      2      2   13.5   12.7     0  PASS
    613 spare cells, 2.1% of the 29111 standard cells; 83.7 um2, 0.36% of the 22977 um2 core
    7226 registers, each within 18.9 um of a whole grid group (46 groups), the farthest u_buffer.iq_read_data\[54\]$_DFF_P_

    spare-protection: 521 spare cells and 59 tie-low nets dont_touch, 92 spare flops among 24 dont_use scan flop masters, 16 version tie cells and 16 of their nets dont_touch, in build/flow/16_eco.odb

Release 2.1's columns are measured by the same method on its routed layout (release-6), and typed into the report. Every bad case failed as it must. ``check-floorplan-bad`` failed on the copy without ``spare_grid05_xor2_0`` (XOR2x2 45 of 46), on the copy without the TIEHI of bit 5 (15 of 16 tie cells), and on the copy in which ``spare_local00_nand2_0`` is the SLVT cell::

    FAIL spare_vt: each spare on the cell of its kind and set, the local set's logic in the _L flavour; off: spare_local00_nand2_0 NAND2x1_ASAP7_75t_SL, not NAND2x1_ASAP7_75t_L
    FAIL spare_place: 629 spare and tie cells of the spares stage; moved, resized, swapped or removed since: spare_local00_nand2_0 now NAND2x1_ASAP7_75t_SL FIXED {( 69498 22140 ) N}

``spare-report-bad`` failed on the local NAND2 cells in RVT (nand2 0 of 32, 32 spares off their planned cell), on ``spare_local00`` moved 25 um east (its six logic cells 26 to 28 um from both centres), and on the layout held to one used inverter. ``check-spare-protection-bad`` failed on the copy of the routed database in which ``spare_local00_nand2_0`` had lost its dont_touch. ``spare-report-edited`` counted the one rewired inverter (``spare_local02_inv_0``) as used, and ``check-floorplan-edited`` passed with it. The placed netlist was proved equivalent to the RTL, the scan check shifted all 16 chains (7,318 flops), and SLVT is 5.9% of the placed standard cells, with 793 LVT.

Before and after
----------------

The timing figures are the flow's own, at the end of ``16_eco`` on its extraction, functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0's spare plan (7fb050a)
     - 7e9e75c
   * - spare cells, routed
     - 775 of 29,423 standard cells (2.6%)
     - 613 of 29,111 (2.1%)
   * - spare area, share of the core
     - 100.0 um2, 0.44%
     - 83.7 um2, 0.36%
   * - local set
     - 269 cells in 24 groups, RVT, with 17 flops, 2 clock gates and 16 XOR2
     - 107 cells in 13 groups, logic in LVT
   * - farthest local cell from the register file, the decision unit
     - 14.7, 29.9 um
     - 15.5, 15.6 um
   * - local cells within 20 um of both units
     - 154 of 269
     - 107 of 107
   * - clk_core chains
     - 6,702 flops, 515 or 516
     - 6,685 flops, 514 or 515
   * - utilization after detailed placement
     - 57.7%
     - 57.6%
   * - setup at SS, hold at SS, hold at FF
     - +124.3, +23.0, +0.2 ps
     - +78.2, +20.0, +0.2 ps
   * - worst setup end at SS
     - ``u_ingress.count_malformed`` to ``u_regs.malformed_count[15]``
     - ``u_regs.cfg_shift[1]`` to ``u_decision.ram_wdata[16]``
   * - global route overflow at the end, router violations
     - 1 track, 0
     - 1 track, 0

The worst end moved into the paths from the register file's configuration to the decision unit's write data, whose cells lie where the local set now stands. The grid variants show how far such a class moves with the spare plan alone. At 1.0 GHz the repair leaves every end above its 10 ps margin as placement made it, so these classes are not repaired in any of the runs.

.. list-table:: Worst setup slack at SS on the routes by class (ps)
   :header-rows: 1

   * - class
     - release 2.0's plan
     - pitch-3
     - 7e9e75c (4 um)
     - pitch-5
   * - every end
     - +124.3
     - +77.1
     - +78.2
     - +90.7
   * - into ``u_decision``
     - +130.9
     - +81.8
     - +78.2
     - +132.8
   * - into ``u_regs``
     - +124.3
     - +90.6
     - +203.1
     - +90.7
   * - farthest local cell from either unit
     - 29.9 um
     - 13.8 um
     - 15.6 um
     - 17.3 um

The class into the decision unit reads from +78.2 to +132.8 ps among three grids of the same plan, and +130.9 ps with release 2.0's plan, and the class into the register file moves as far the other way. The runs do not show a cost that follows the local set's place. The 4 um grid is kept, because it leaves 4.4 um of the 20 um reach for the centres to move after the spares stage.

Not run
-------

Nothing was timed at 0.8 ns, since the flow still synthesizes and repairs at 1.0 GHz. A metal-only change on the local set was not built or timed at either grade, so the gain of LVT cells and a shorter reach is the plan's estimate, not a measured figure. No part of the sign-off command, the early sign-off, the hand-off views, the clock and crossing reports, the reset and divider simulations and the power and drop analysis were run on any of the four layouts.
