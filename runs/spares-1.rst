spares-1: spare cells and version tie pairs of release 2.0
==========================================================

Two runs of ``make route FLOW_THREADS=4`` on the same synthesis (24,001 cells) and global placement: the start at 40af1b3, whose RTL already holds the eight version tie pairs, and the spares stage at 233e1b3 (Spare cells, in the specification). Each layout then had the sign-off command with ``--only placement,routing,slack,clocks,equiv,structure``. The spares run also had ``make check-scan``, ``make check-floorplan`` and its bad case, ``make eq``, ``make early``, ``make spare-report`` and its bad case, ``make check-slvt`` and the sign-off command's electrical check.

Cause and fix
-------------

In the start run all 16 tie cells reached global placement, but the routed database held 6 of them. The scan stitch removed every TIEHI, TIELO and BUF that drove nothing once the chains took the scan outputs over, and so took the eight open cells of the pairs. Repair then merged the used TIEHI of bit 0 (placement) and of bit 2 (after the tree) into a neighbouring tie cell that could serve their loads. The ID still read 0x05, so neither equivalence nor any timing or structure check saw the loss.

The stitch now removes only the cells that held the scan outputs, named before the chains are stitched (16 BUFx2 here). The new stage ``7_spares`` places the tie pairs side by side and FIXED and makes them and the nets of the used cells dont_touch, and places 775 spare cells in 70 groups, FIXED. The tree stage takes clock gates that clock nothing off the tree and hangs the two spare ICGx4 at the mean offset of the functional clk_core gates (78.5 ps at SS, placement estimate). Routed and extracted, their clock pins see the clock at 217.3 and 213.8 ps at SS, against a mean of 209.8 ps over the 44 register clock gates.

The first sign-off of the spares run could not run structure or equiv, because each tie net bore the name of its tie cell::

    ERROR structure    0 of 1 items passed, 12 s
            error run: yosys exited with 1: .../layout/final.v:115594: ERROR: Cannot add cell `\spare_grid00_tie' because a signal with the same name was already created

The tie nets are now named ``NAME_low``, and the run was repeated from the spares stage with the same placement and timing.

Reports
-------

::

    chain_balance: 13 clk_core chains of 515 to 516 flops
    spares: 775 spare cells of 775 planned in 46 grid and 24 local groups; kinds off: none; not FIXED: none
    tie_pairs: 16 of 16 tie cells; pairs apart, unfixed or missing a cell: none
    spare_place: 791 spare and tie cells of the spares stage; moved, resized or removed since: none

    kind   cell                    needed   found  verdict
    inv    INVx1_ASAP7_75t_R          123     132  PASS
    nand2  NAND2x1_ASAP7_75t_R         26      30  PASS
    nor2   NOR2x1_ASAP7_75t_R           2       7  PASS
    aoi22  AOI22x1_ASAP7_75t_R         34      38  PASS
    oai22  OAI22x1_ASAP7_75t_R         25      29  PASS
    xor2   XOR2x2_ASAP7_75t_R          16      20  PASS
    buf    BUFx4_ASAP7_75t_R            0       4  PASS
    flop   SDFHx1_ASAP7_75t_R          17      25  PASS
    gate   ICGx4_ASAP7_75t_R            2       2  PASS
    775 spare cells, 2.5% of the 30711 standard cells; 100.0 um2, 0.44% of the 22977 um2 core
    7226 registers, each within 19.0 um of a whole grid group (46 groups)

Both bad cases failed as they must: the floorplan check on the routed copy without ``spare_grid05_xor2_0`` (XOR2x2 61 of 62) and on the copy without the TIEHI of bit 5 (15 of 16 tie cells), the spare report on the copy without the local set's flops (8 of 17 within 30 um). The scan check shifted all 16 chains (7,335 flops), the placed netlist was proved equivalent to the RTL with the equivalence job unchanged, and the early sign-off passed. SLVT fell from 6.0% to 5.4% of the placed standard cells.

Before and after
----------------

Sign-off figures are its own, on its own extraction. The clock report lines come from ``checks/clock_report.tcl`` run by hand on each routed DEF with the flow's own extraction (``16_eco.spef``), not on the hand-off parasitics of each corner that ``make check-clock-report`` reads.

.. list-table::
   :header-rows: 1

   * - figure
     - 40af1b3
     - 233e1b3
   * - standard cells, routed
     - 30,106
     - 30,711 (775 spares)
   * - cell area, utilization (sign-off)
     - 4,718.0 um2, 58.19%
     - 4,808.3 um2, 58.58%
   * - setup, functional mode, SS
     - +58.1 ps
     - +70.4 ps
   * - hold, functional mode, FF
     - +9.9 ps
     - +9.8 ps
   * - hold, worst of both modes and all corners
     - +6.1 ps (shift, SS)
     - +8.0 ps (shift, TT)
   * - clk_core mean arrival at SS (sign-off)
     - 263.7 ps
     - 261.9 ps
   * - clock skew, port skew (sign-off)
     - 70.4, 36.5 ps
     - 72.4, 39.6 ps
   * - clk_core insertion at SS, least, mean, most (clock report)
     - 246.4, 285.5, 327.8 ps
     - 245.7, 284.0, 314.1 ps
   * - clk_core skew at SS, FF (clock report)
     - 81.4, 54.4 ps
     - 68.4, 50.2 ps
   * - clk_div2, clk_div4 insertion at SS, most (clock report)
     - 298.1, 296.4 ps
     - 303.0, 291.2 ps
   * - flow, ``16_eco``: setup at SS, hold at SS and FF, functional mode
     - +54.9, +27.9, +11.9 ps
     - +61.8, +34.1, +11.9 ps
   * - global route overflow at the end, router violations
     - 2 tracks, 0
     - 5 tracks, 0
   * - tie cells in the routed database
     - 6 of 16
     - 16 of 16
   * - clk_core chains
     - 6,593 flops, 507 or 508
     - 6,702 flops, 515 or 516

The six sign-off checks passed on both layouts. The clock report of the start layout at SS gives 81.4 ps of clk_core skew on the flow's extraction, over the 80 ps limit, where sign-off's clocks check passed it; the spares layout gives 68.4 ps.

Not run
-------

The whole sign-off, the hand-off views and the reports that read them (clock and crossing reports, timed divider), the reset and divider simulations and the GDS were not run on either layout. The sign-off command's electrical check was run on the spares layout alone and passed (13 of 13), although repair warned that the 70 spare tie cells and the used tie cells hold many pins and left them as they are under dont_touch.
