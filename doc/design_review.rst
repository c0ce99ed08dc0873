PATNA-SFE design review
=======================

The plan was reviewed twice, and the change of each later release once, by readers who had only the requirements and the plan, and who worked concrete cases through it. Each finding below was shown with a failing case. The table keeps the case, its severity, the fix now in the specification or the reason for none, and the testbench run or flow run that covers it. Testbench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A combinational tready that depends on the other two tvalids leaves about 70 ps at the port. Registered without a skid buffer, one cycle with IQ valid and symbols idle pairs IQ RE n with symbols RE n-1 from then on.
     - serious
     - A two-entry skid buffer on each stream, tready from a register that depends only on that buffer, and the join taken from the three skid heads.
     - ``gaps`` (independent random gaps on each stream, every word checked); eq tready timed against its 450 ps output budget in the placement run
   * - R2
     - A 13-beat IQ PRB shifts its tlast against the other streams, so every later PRB is dropped, and a core reset keeps the offset.
     - serious
     - After an error the streams are realigned by draining through tlast and comparing sequence numbers.
     - ``malformed`` (13-beat IQ and 11-beat symbol PRBs in steady traffic, a symbol RE 11 without tlast, recovery on the next PRB)
   * - R3
     - At LANES = 3 the compressor needs 16 cycles per PRB against 12 at ingress, so latency grows by 4 cycles per PRB.
     - serious
     - Pacing by a count of outstanding compressor work, so the ingress admits a PRB only when the compressor will be free for it.
     - ``workload`` on the LANES = 3 build (``make bench-lanes3``): 16.0 cycles per PRB, largest latency 16
   * - R4
     - Symbols read two REs a cycle use both symbol banks in every cycle, and writes of the next PRB are lost.
     - serious
     - Symbols are read one RE a cycle at either LANES.
     - ``symbols`` (200 symbol PRBs back to back, every item checked)
   * - R5
     - A software grant and the engine's debit on one user interleave on the single state port, and the second write erases the first.
     - serious
     - A one-entry grant register applied by the decision pipeline, inside its own write-back when the users match.
     - ``modes`` (grants to a user with back-to-back PRBs at all 12 cycle offsets, final credit checked)
   * - R6
     - An LLR header sent at the decision holds the port until the LLRs come, counting from the LLR beat eases the bound, and one missing LLR PRB stalls in-order matching.
     - serious
     - Packets in PRB order, the bound counted from the equalizer port, a delivery window with a symbol fallback, the LLR header only after the LLRs are stored, and matching by sequence number.
     - ``llr`` (inside the window, at its edge, late, missing, duplicated, out of order, bad framing)
   * - R7
     - Only the 256-bit words were listed as crossings, leaving mac_tready and the LLR space path out of placement and skew control.
     - serious
     - All four register groups are named crossings, placed in their crossing regions and measured.
     - crossing report of the routed design (clk_core against clk_div2 and clk_div4, SS and FF)
   * - R8
     - Dividing by a register puts clk_div2 about 160 ps behind clk_core at its root, so matching at the east edge breaks the 350 ps insertion target.
     - serious
     - The divided clocks are clock gates on the clk_core tree beside their crossing registers, enabled from a divider state on clk_core.
     - clock tree run: insertion and skew from the corner port (``checks/clock_report``); ``check-divider`` on the netlists
   * - R9
     - A registered tready that is reset with the logic behind it accepts a beat at the reset edge, and llr_tready stays high until the next clk_div4 edge.
     - serious
     - A reset sequencer that quiesces every port for at least one edge of its clock before any logic enters reset.
     - ``reset_core``, ``reset_apb``, ``reset_random`` (bench assertion that no beat is accepted while the logic behind the port is in reset; APB accesses across the end of a core reset)
   * - R10
     - Root muxes selected by scan_mode and scan_en switch at every shift and capture change and can emit a runt pulse.
     - serious
     - Root muxes select on scan_mode alone, scan_en drives only scan enables, and scan_mode changes only with the clocks stopped.
     - shift-mode timing with case analysis; ``check-scan`` through all 16 chains
   * - R11
     - A core reset in the middle of a packet leaves the MAC with an open frame that the next header joins.
     - serious
     - The quiesce phase closes an open packet with an abort word, and the integration notes require the MAC to be reset with the block otherwise.
     - ``reset_core`` (resets inside an IQ packet at every word, abort word and tlast checked)
   * - R12
     - The first latency table left out the wait for the previous packet's last word.
     - minor
     - The specification derives the latency for each pair of consecutive modes.
     - latency by mode pair printed by every run with the MAC ready; ``workload`` and ``modes`` drive every pair

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset that leaves the IQ stream one PRB ahead makes the drain-through-tlast rule drop every later PRB, since each drain keeps the offset.
     - serious
     - A wrapping 8-bit sequence number in tuser. After draining, streams whose head is older than another are drained until all three heads have one sequence number.
     - ``malformed`` (resets with IQ a PRB ahead, and with gain and noise behind the other two; at most two PRBs lost)
   * - S2
     - Matching LLRs by (carrier, symbol, PRB) fails at the wrap of a slot and can send an old slot's LLRs as new data.
     - serious
     - Matching by the sequence number with a modular comparison.
     - ``llr`` (starts at sequence 200 and wraps); ``workload`` (220 PRBs, wraps)
   * - S3
     - Admitting a PRB whenever at most one decided PRB waits lets a queue build at LANES = 3 and after a MAC stall, beyond the latency bound.
     - serious
     - The pacing count of outstanding compressor work, which also holds while the output is stalled.
     - ``mac_stall`` (latency measured on every PRB that joins after a stall); ``make bench-lanes3``
   * - S4
     - User state lives in an SRAM that reset does not clear, so the first PRB of a user after power-up uses random average and credit.
     - serious
     - A clear phase in the reset sequence writes all 64 words before any port ready rises.
     - ``reset_random`` (random start state, a grant in the first cycle after reset, first PRB of a granted and of a fresh user)
   * - S5
     - A one-beat LLR write queue overflows while an LLR packet is read in consecutive cycles.
     - serious
     - The packer reads the LLR banks at most every second cycle, the queue writes both banks in every free cycle, and llr_tready counts the queue.
     - ``llr_rate`` (full LLR rate with LLR packets; no LLR lost, llr_tready falls only when the buffer is full)

Closure review
--------------

These findings concern the routed block, against what a chip can give it, and came before hand-off. Each changed the layout, the RTL or a check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The drop met 3% only with a feed point at every crossing of an M9 and an M8 strap of one net, 21.6 um apart. A feed 54 um apart dropped 3.79% on VDD and 4.95% on VSS, worst at the user-state SRAM.
     - serious
     - A stated micro-bump plan (columns 32.4 um apart, bumps of one net at least 43.2 um apart), feed points generated from it, own straps over the user-state SRAM, and a stronger M8 and M9 mesh.
     - ``make feed-points`` and ``feed-points-bad``; sign-off's drop check in runs power-2 and final-1
   * - C2
     - 2,470 hold buffers, 7% of the placed cells, mostly at SRAM inputs, crossings and pclk paths whose clock arrivals were set against a target measured too early.
     - minor
     - SRAM clock taps chosen at the pin with a 60 ps lead at SS, the clk_core target measured after the SRAMs are hung, divider gates and pclk balanced to it, and hold repair only at ends that miss the margin.
     - ``make hold-classes``; runs hold-1 and final-1
   * - C3
     - The RTL could read past the end of the 42-entry LLR lists, so the equivalence check proved the netlist only with the RTL's unknown values left free.
     - minor
     - The reads are bounded in the RTL (a change after the freeze).
     - ``make eq`` with the unknowns fixed; sign-off's equiv and rtl checks in final-1
   * - C4
     - The crossing report measured against a 40 ps aim that no project document stated.
     - minor
     - The specification (Clocks) states the aim; the reports cite it and fail only at the 80 ps limit.
     - ``make check-crossing-report``
   * - C5
     - The divider simulation ran without delays, where the edges coincide by construction.
     - minor
     - A simulation of the routed netlist with the SDF of each corner.
     - ``make check-divider-timed`` and its failing case

Clock-gating review
-------------------

The clock gating of release 1.1 was reviewed against the whole design, in operation, at resets and mode changes, and against the budgets. It found one fault. These cases were worked through without one: gate enables ORed with the synchronous reset through the quiesce, reset, park and release phases and through an APB reset alone, every functional gate passing scan_clk in shift with its test enable on scan_en, the chip enable of the cycle in which a held write retires, the crossing registers staying ungated, the enable path after the gate's lead, enable hold, the starting utilization at the old outline, and the window from the first to the last decision in both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With the SRAM clocks gated, an IQ bank accessed in a third of the cycles draws about 1 mW of Liberty power, so a drop analysis on Liberty power alone would see 2 to 7 mW for the nine macros against the 26.5 mW that the requirements fix for it.
     - serious as stated, not a fault of the limits
     - The limits add the requirements' figure to each macro on top of its Liberty power, so gating never takes a macro below 4.0, 2.5 or 0.5 mW. The specification (Power) says so.
     - ``make power-breakdown`` on the drop run in the power window reads the power that the drop analysis gave each macro and fails if one lies below its figure; runs power-3 (release 1.0) and final-2 (release 1.1)

ECO review
----------

The functional ECO of release 1.2 was reviewed against the whole design, in operation, at resets and mode changes, and against the budgets. These cases were worked through without a fault: a PRB decided as symbols with IQ or LLR wanted, counted once at the decision and again in FORWARDED_SYM, a PRB decided as none counted in NONE only, back-to-back PRBs at LANES = 4 and 3 with at most one strobe every 12 cycles, a grant pending at the decision, LLR decisions sent as symbols and not counted, malformed PRBs that are never decided, a core reset in mid-traffic and an APB reset alone, an access to 0x040 during a core reset, the ID bit that changes, the timing of a 16-bit increment and of the APB window, the area (about 15 um2, under 0.1 point of utilization), scan, and the outline, crossings, latency and throughput left as they were. Four of these cases are now checked by the run ``downgraded`` of the testbench, each with a bad copy of the RTL on which it fails (``make check-downgraded-bad``): a grant that merges around the decision, checked against the mode that the block wrote to the user state, LLR decisions sent as symbols (judged by the run ``llr``), accesses to 0x040 from 40 cycles before to 40 cycles after the fall of rst_core_n, and a read of 0x040 cut by an APB reset alone, with a downgrade decided while presetn is low. The refusal inside the register file of an access while the core is inactive cannot be reached from the ports, since the APB side answers with apb_pslverr first.

Each row names the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first ECO plan hung the new flops on a nearby leaf of the clk_core tree. Release 1.1's event counters, NONE included, are ungated, but most leaves near the register file and the decision unit are outputs of functional gates. Behind ``u_regs.u_grant_gate`` the counter clears at a core reset, when that gate opens, and then counts only a downgrade that falls in the cycle of a grant write. With the strobe flop behind ``u_decision.u_decision_gate`` the strobe stays high until the next decision, so the counter adds 12 or more for each downgrade. A 16-flop counter that loads rarely also falls under release 1.1's own gating rule.
     - serious
     - The counter has its own gate, ``u_regs.u_downgraded_gate``, enabled by the strobe ORed with the core reset, with its test enable on scan_en. The gate and the strobe flop hang on an ungated clk_core net at the level of release 1.1's gates, never on the output of an existing gate, and the clock report includes the flops behind the new gate.
     - Release 1.2's testbench checks DOWNGRADED against the model at every read and at the end of every run, after each core reset, with downgrades beside NONE decisions and back-to-back PRBs, and the run ``downgraded`` checks it where a grant meets the decision, across core resets and through an APB reset alone, in the bench check of ``patna_sfe-eco1`` (release-4; final-5 ran the first eleven runs). Sign-off's equiv check proves the ECO netlist equal to the synthesized patched RTL in the same runs, and ``make eco-eq`` proves it with the equivalence checker. The clock report on the ECO layout lists the 16 flops behind ``u_regs.u_downgraded_gate`` (289.1 to 290.1 ps at SS, 0.7 ps ahead of the clk_core mean) within a clk_core skew of 53.3 ps at SS and 49.1 ps at FF (runs final-5 and release-4).
   * - E2
     - Release 1.1's routed database is filled, so the first new cell can be placed only where a filler cell stood. A filler cell is a start cell, so removing it fails the frozen check and the target of no removed cell.
     - minor
     - The filler cells of the changed region are removed before placement and the region is filled again after it. Filler cells are the only start cells that may be removed, in that region alone, with the reason in the frozen table of ``patna_sfe-eco1``. The removal target counts functional cells only.
     - The frozen check and the ECO's own targets in the whole sign-off runs of ``patna_sfe-eco1`` (final-5 and release-4): no change of ports, pins, pin order, outline or placement, 164 cells added, none moved, resized or removed, 279 nets rerouted. The 721 filler cells taken out are listed by kind in ``runs/final-5.rst`` (636 RVT, 40 LVT and 18 SLVT fillers of one site, 27 of half a site); the frozen check itself does not count filler cells.
   * - E3
     - The sustained workload holds about 220 decisions, fewer than 256, so bits 8 to 15 of the counter and its wrap never toggle, and a mutant that drops the carry into bit 8 or makes the counter saturate survives.
     - minor
     - One run drives more than 65,536 downgrades and reads the counter before and after it wraps. Each downgrade needs the credit at 3 or 4, so it takes one APB grant, and the run lasts several million core cycles.
     - The wrap run of the testbench (``make check-wrap``, 65,836 downgrades, 4.6 million core cycles) runs outside the sign-off bench, because it takes 83 to 168 s against the 40 s that sign-off allows all runs together. ``make signoff`` runs it among the own checks of the ECO layout, with ``make check-wrap-bad``, which shows it failing on a counter without the carry into bit 8 (release-4).

Release 2.0 review
------------------

The base-layer revision of release 2.0 was reviewed against the plan and its budgets. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The scan stitch removed every TIEHI, TIELO or BUF that drove nothing, so it deleted the open half of each version tie pair and every spare BUFx4, and the incremental placement after it moved unfixed spares off their grid.
     - serious
     - The clean-up takes only the cells that held scan outputs, by name. Spares and tie pairs are placed FIXED after global placement and ahead of stitching, and the floorplan check counts the 16 tie cells and every spare in the routed database.
     - ``make check-floorplan`` on the routed database of final-7 and of the release run release-5 (775 spares and 16 tie cells, none moved since the spares stage), and ``make check-floorplan-bad`` failing on copies without one spare and without one tie cell (runs spares-1, final-7 and release-5). Before the fix only 6 of the 16 tie cells reached the routed database (spares-1).
   * - F2
     - A uniform set of about 2% gives only about five groups within 20 um of the register file, so release 1.2's patch (17 flops, a clock gate, 16 XOR2-class cells, 127 logic cells) could not be rebuilt from spares.
     - serious
     - A second set of 24 groups near the register file and the decision unit, sized from release 1.2's patch by kind and number, with two spare ICGx4 hung at the functional gates' level.
     - ``make spare-report`` (every kind within 30 um of the register file meets the patch's need) and ``make spare-report-bad`` in final-7 and release-5. Release 3.0's local set is sized from release 2.1's change instead and holds no spare flop or clock gate (specification, Spare cells).
   * - F3
     - With about 106 spare flops, chains balanced to one flop of the mean of all 16 cannot be met, since the pclk, clk_div2 and clk_div4 chains are fixed by their domains.
     - minor
     - Only the 13 clk_core chains are balanced, within one flop of each other.
     - ``make check-scan`` in final-7 and release-5: 13 clk_core chains of 515 and 516 flops, and 84, 260 and 289 in the other domains.
   * - F4
     - A lead on the APB port registers moves the pclk mean and its reference register with it, so it helps only in shift.
     - minor
     - No APB lead. Those ends keep their buffers, counted by cause.
     - ``make hold-classes`` on final-7 and on release-5: 190 and 182 buffers on APB inputs and pclk registers (runs hold-3 and release-5).
   * - F5
     - A further equalizer lead of 13 ps would take the port group to about 48 ps ahead of the clk_core mean, at the edge of the 50 ps within which sign-off holds port registers.
     - minor
     - No further equalizer lead. Its remaining ends keep their buffers.
     - Sign-off's clocks check in final-7 (clk_core port registers within 36.0 ps of the mean at SS and 26.8 ps at FF) and in release-5 (32.8 and 25.0 ps), and 156 and 76 equalizer-input hold buffers in ``make hold-classes`` (runs final-7 and release-5).

Release 2.1 review
------------------

The metal-only revision of release 2.1 was reviewed against the plan, the requirements and the release 2.0 design, with cases in operation, at resets and mode changes and against the budgets. Each row names the run that covers it. The make targets and the configuration named in its rows are those of commit 2fe9943, from which release 2.1 is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Release 2.0 meets hold at FF by +0.1 ps, and the router moves neighbouring nets and clock trunks unless they are held, so routing the new nets as far as the router allows can push old ends below zero and move the port reference registers.
     - serious
     - Only the changed nets are routed. Every other net, the clock nets first, is held as FIXED wiring from release 2.0's routed DEF. Both modes are timed one corner a session on the new extraction, and the stage fails on any end below zero.
     - ``make eco-route`` in release-6: 106 changed nets routed and no other net's wiring changed (a first try with the other nets only dont_touch let the router shift 10 of them). Sign-off's frozen check: nets_rerouted 104 (the 61 new nets and the 43 of release 2.0 with wire whose pins changed) against the goal of 106. ``make check-clock-arrival``: every one of the 7,344 register clock pins within 0.59 ps at SS and 0.33 ps at FF of its release 2.0 arrival. Sign-off's slack check of ``patna_sfe-metal1``: 36 of 36, setup +86.7 ps (func, SS), hold +0.1 ps (FF, both modes).
   * - H2
     - About 40 spare cells is low for nine ORs, the decode and nine reset nets of 16 pins, and only 6 NOR2 and 4 BUFx4 lie within 30 um of the register file.
     - minor
     - The change is counted in spare kinds against the spares in reach before any routing, and the reset nets are driven by spares that carry their pins within the slew limit.
     - ``make eco-map``: 60 patch cells (9 INVx1, 23 NAND2, 28 NOR2) on 60 spares, with AOI22 and OAI22 standing in for 25 NOR2 and 2 NAND2, and one BUFx4 on the 17-pin predecode net (specification at commit 2fe9943, Metal-only revision). ``make spare-report`` on the release 2.1 layout: 61 used, every kind still held within reach. The reset nets' worst slew is 241.2 ps at SS against 320 ps.
   * - H3
     - Taking the clear from the finish of the access also clears a counter on a write refused in the quiesce and clear phases.
     - minor
     - The clear is decoded from the register file's write enable (serving, core active, write, mapped) and the address.
     - The ``clear`` run of the patched testbench writes every counter in each phase of a core reset and expects pslverr and no effect. No port shows a refused write that clears, since the reset that follows clears the counter anyway, so the bad copy that takes the clear from the access's finish is caught because reads then clear too (``make check-eco-clear-bad``).
   * - H4
     - The testbench expects DOWNGRADED unchanged after a write, and a bad copy of the counter edits the gate-enable line that the change rewrites.
     - minor
     - Checks that the change makes wrong are changed to the new function, each listed, and the bad copies get patched-RTL versions.
     - The four changed checks are listed in the integration notes (Changes in release 2.1). ``make check-eco-downgraded-bad``: 7 of 7 bad copies fail on the patched RTL, four of them as patched-RTL versions; ``make check-eco-clear-bad``: 7 of 7.

Release 3.0 review
------------------

The 1.25 GHz grade of release 3.0 (specification, Speed grades) was read by one reviewer who had no part in its plan, with the requirements and the plan, working cases through it. Its rows are cited as rows of the release 3.0 review, since the second review also numbers its rows S1 to S5. Each row names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A landing that moves the placement region or the repair aim can take the credit update from +38.3 ps to -30 ps at 0.8 ns. A wildcard row for ``patna_sfe-1250`` in the pending list would pass it in CI, while the same path still reads +164 ps at 1.0 GHz, so nothing records the loss. The port budgets at 0.8, 1.6 and 3.2 ns, the drop at 1.25 times the macro power and the testbench at 0.8 ns are judged by that configuration alone.
     - serious
     - Each check that the grade misses stands in ``signoff/pending`` under its own key with its latest figure and run, and its row goes when the check passes. No wildcard row is written there.
     - ``signoff/pending`` at each landing: from timing-1250-1 it held the grade's one miss under its own key, ``patna_sfe-1250:slack:setup/func/SS`` (-107.3 ps), and the row went once the routed layouts of the grade met it (runs route-6 to route-8). After final-12 the list holds no row of either grade and no wildcard row. CI runs the lock, design and bench checks of ``patna_sfe-1250``, the bench at 0.8 ns, from commit a99052a, and the early check of both configurations on the placed database. The grade's whole sign-off ran in final-11, final-12 and release-7, and the run table gives the figures at 0.8 ns from route-5 on.
   * - S2
     - Spares placed as in release 2.0 are RVT and up to 30 um from the register file. Release 1.2's counter strobe closed at +53.7 ps at 1.0 GHz with new, sized cells, and at 0.8 ns the same path built from spares would end near -140 ps. Release 2.1 needed about 60 cells where 6 NOR2 and 4 BUFx4 lay within 30 um.
     - minor
     - The set near the register file and the decision unit is sized from what release 2.1's change used, by kind (9 INV, 21 NAND2, 3 NOR2, 15 AOI22, 12 OAI22 and a BUFx4), with its logic kinds in LVT and within about 20 um. A metal-only change of release 3.0 is timed at both grades before it is offered for either.
     - ``make spare-report`` on release 3.0's layout in release-7: 613 spares, 83.7 um2 (0.36% of the core), and a local set of 107 cells (14 INVx1, 32 NAND2x1, 5 NOR2x1, 23 AOI22x1, 18 OAI22x1 and 2 BUFx4 in LVT, and 13 TIELO), every kind of release 2.1's change with its margin within 16.4 um of the register file and 18.1 um of the decision unit. ``make spare-report-bad`` fails on the local NAND2 cells in RVT, on one local group moved 25 um east and on a count of used spares that differs.
   * - S3
     - The plan said that the equalizer, the demapper and the MAC do not get faster, but they run on this block's clocks. At 1.25 GHz the equalizer delivers one RE every 0.8 ns, and the LLR window of 8 core cycles is 6.4 ns. A demapper that delivers its last beat 7.0 ns after the last RE meets the window at 1.0 GHz and misses it at 1.25 GHz, so every LLR decision goes out as symbols.
     - minor
     - The port delays stay in ns, because the neighbours' input and output paths do not shrink, while their clocks scale. The integration notes state what each neighbour must sustain and the window in cycles and in ns at each grade.
     - Integration notes, Changes in release 3.0, Neighbours at each grade. The ``llr`` run, which places LLR PRBs inside the window, at its edge and late in core cycles, passed at 0.8, 0.9, 1.0 and 1.25 ns at commit f6c88c8, and is among the runs of the bench check of ``patna_sfe-1250`` at 0.8 ns in CI and in release-7.
   * - S4
     - With ID 0x5FE0_0406 kept, software cannot tell release 3.0 from release 2.1, and a first metal fix on either base would move both to 0x07 for two different netlists.
     - minor
     - Not adopted. Release 3.0 replaces release 2.1 at both grades with the same function, as release 2.0 kept release 1.2's ID. Release 2.1's base layers take no further metal change, which the integration notes state.
     - Integration notes, Changes in release 3.0, ID and later revisions, and the history of the PATNA-SFE releases document. The locked testbench's ID check (0x5FE0_0406 at LANES = 4, 0x5FE0_0306 at LANES = 3) passed at both LANES values at four periods at commit f6c88c8. In release-7 it passed on release 3.0's RTL in sign-off's bench runs and on its synthesized and routed netlists in sign-off's gate simulation, at 0.8 ns under ``patna_sfe-1250`` and at 1.0 ns under ``patna_sfe``, and at LANES = 3 in the lockstep matrix. ``make check-version-bad`` fails on a version bit moved to the other cell of its tie pair.
   * - S5
     - If the early user match reads the grant register's output, a grant for the PRB's user that lands at the edge between the two stages is not merged. It is applied in the register slots, which overlap the user's own read-modify-write, so a grant or a debit is lost, and the sustained workload lands too few grants there for the lockstep to see it.
     - minor
     - The early match is computed from the next-state values of the pending grant (request, user, amount) and of the PRB's user. The lockstep covers the grant sweep, which lands grants from 10 edges before to 11 edges after a decision.
     - ``make check-lockstep-matrix`` (``checks/decision.mk``) runs the release 3.0 RTL in lockstep with release 2.1's over the testbench's 12 runs, the ``clear`` run's grant sweep among them, and the wrap run, at 0.8 and 1.0 ns and LANES = 4 and 3. In release-7 all 52 runs passed, and each of the four cells loaded 4 or 5 grants of the PRB's own user at the edge into stage 5. ``make check-lockstep-merge-bad`` runs the bad copy that takes the match from the grant register's output: the ``clear`` run differed at both periods, each time after such a grant, and the other 22 runs passed (Checks, Release 2.1 against the working tree). The lost grant or debit of the failing case does not arise in this RTL. A grant merged late shows only in GRANT_PENDING and in a grant write queued behind it, which the testbench never reads in those cycles, so the lockstep compares the decision unit's outputs as well as the block's.

The reviewer worked these cases through without a fault. The loss is 194 ps on clk_core paths, and 188, 176, 388 and 776 ps on the crossings and in the divided domains. No path is timed over half a cycle, so hold is the same at both grades. At 0.8 ns the ports leave 326 ps inside the block for the equalizer inputs (291 ps after the port group's 35 ps lead), 361 ps for the equalizer readies, 552 ps for the MAC, 1,304 ps for the LLR inputs and 5,700 ps for APB. The clock-gate enables keep their period less the gates' lead, the measured skew of 56.8 ps stays within 80 ps, and the drop comes near 1.96% at 1.25 times the power. The trial's SLVT share was 8.5%. The latency is 14.4 ns against 16 ns, and at most 20 cycles with a retimed compressor word. The power window holds 219 PRB periods. The reset phases, the divider's park and release, MAC backpressure and the pacing at LANES = 3 are all set in core cycles. The SRAMs' 50 ps hold at FF does not depend on the period.

Release 3.1 review
------------------

The power recovery of release 3.1 (specification, Power) was read by one reviewer who had no part in its plan, with the requirements and the whole plan, working cases through it. Its rows are cited as rows of the release 3.1 review. Each row names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A plan that removes the equalizer inputs' 316 hold buffers in the tree needs a larger lead of the port registers. Sign-off holds port registers within 5% of the period of their domain's mean, 40 ps at 0.8 ns, and a lead hung by wire keeps about half its SS value at FF, so a lead that removes the buffers breaks that check, and a 45 ps lead takes the skew within clk_core to about 83 ps.
     - serious
     - The equalizer buffers stay as the cost of the port-register check (release 2.0 review, F5) and are counted by cause. The lead stays 30 ps.
     - Sign-off's clocks check passed at both grades in final-13 and release-8. The clock report gives skew within clk_core of 67.5 ps at SS and 54.7 ps at FF (release 3.0: 73.1 and 56.4). ``make hold-buffer-list`` counts 912 hold buffers by cause on release 3.1's layout (release 3.0: 904), 267 of them on equalizer inputs (316), and ``make power-split`` prices them at 0.163 mW in the 1.0 GHz window (run final-13).
   * - T2
     - Gating the kept groups removes their feedback muxes at the kept outline. Release 3.0 starts at 53.10% and the floorplan check allows half a point, so at most about 137 um2 of cells can go. Gating all 1,872 crossing registers and LLR slot lists would remove 220 to 360 um2.
     - serious
     - Groups are chosen by power saved per um2 removed, within about 137 um2 net. The floorplan check runs on a trial synthesis of the changed RTL before it lands, and what cannot be gated stays in the pending row of the aim.
     - Run gating-1: four sets were built through the flow, and the one taken gates the LLR write queue's data word and ``prb_tag`` (286 flops), which removes 42.1 um2 and starts at 52.91%, with the floorplan check passed on the trial and on the release layout (final-13, release-8). The LLR slot entries, which would remove 114.5 um2 and start at 52.60%, broke the crossing skew in every trial (82 to 100.5 ps, and 84.0 ps with the free tree delayed in final-13's flow), so they stay kept and the power aim's row names them. ``make check-gating-lockstep`` runs release 3.1's RTL beside release 3.0's over every testbench run at 0.8 and 1.0 ns, LANES 4 and 3, and its bad case (the queue gate open on ``llr_write & ~llr_read``) fails.
   * - T3
     - A recovery stage that judges slack in one session with both corners loaded takes the port reference register nearest the mean of both corners, up to 1.2 ps from each corner's own, so an equalizer input end brought to +1.0 ps there reads about -0.2 ps at SS in sign-off.
     - serious
     - The stage times one corner a session, setup at SS and hold at FF, keeps port ends at 1.5 ps and every other end at 1 ps, and fails on any end below its floor.
     - The stage's end reports at both corners and both grades (``build/flow/reports/17_recover.txt``): 2,985 swaps, setup +5.11 ps at SS at 0.8 ns (port ends +5.58 ps) and hold +1.57 ps at FF. Sign-off's slack check of both configurations on the recovered layout: +5.0 ps setup at 1.25 GHz, +199.0 ps at 1.0 GHz, +1.6 ps hold (final-13). ``make recover-floor-bad`` fails the stage with a floor of 30 ps.
   * - T4
     - The pin reference would carry release 3.0's core, but the abstract gives only the die, so the core could come only from the flow's settings and the outline item would compare the layout with itself.
     - minor
     - The core ((2.16, 2.16) to (218.70, 108.27) um, 393 rows) is typed into the reference from the integration notes, and the floorplan check holds the core to the same figures.
     - ``make pin-reference`` writes release 3.0's abstract with the typed core as 393 rows (``RELEASE_CORE`` in the Makefile), and sign-off's frozen check keeps the outline item at both grades: 4 of 4 items passed on release 3.0's layout and in final-13. The floorplan check passed on the core and failed, in ``check-floorplan-bad``, on a copy of the placement with every row moved one row north.

Derivative review
-----------------

The derivative ``patna_sfe_wide`` (specification, Derivative patna_sfe_wide) was read by one reviewer who had no part in its plan, with the requirements and the whole plan, working cases through it by reading and arithmetic. Its rows are cited as rows of the derivative review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A PRB whose three streams agree on tlast at RE 5 is dropped with its last pair (4, 5) in bank 0. If the compressor reads bank 0 in the next cycle, the pair waits, and the next PRB's RE 0 can arrive for bank 0's low half in that cycle. Overwriting gives a word of RE 0 of the new PRB and RE 5 of the dropped one and can lose the new pair (0, 1). Stalling the join fills the skid buffers, drops eq tready for a cycle and moves the next packet, so the lockstep with release 3.1 fails. The same holds at 2 and 10 REs and at LANES = 3.
     - serious
     - The even RE always loads the low half and discards a pending pair, which can only belong to a dropped PRB. The odd RE's setting of the pair flag wins over a write's clearing of it. The join is never stalled for a bank.
     - The case cannot be reached from the ports: the ingress rejects the beat that carries the early tlast, so a PRB of 2, 6 or 10 REs leaves only a low half, and after a PRB of 3, 7 or 11 REs the next RE 0 joins at least 3 cycles after the last joined RE, when the pair has been written (run wide-proof-1). The top-level drop run of ``make check-wide-lockstep`` shows this in its counts (940 pairs held behind a read, no even RE meeting a pending pair) and keeps every output in step with release 3.1 at LANES 4 and 3, and the join-stall copy stops it (wide-proof-2). ``make check-wide-buffer-drop`` drives the case on the buffer alone: 24 even REs meet a pending pair at each drop size and LANES setting, and none of 5,856 reads differs. The lost-pair and previous-low-half copies fail it (``check-wide-buffer-drop-bad``, wide-proof-2).
   * - U2
     - Serving the odd RE from the read register only when it holds the same bank and address misses every time, because the register loads at the end of the cycle after the even request and still holds the other bank's pair. Each bank is then read in two running cycles, a held write waits two cycles, the IQ read energy doubles, and the chip enable comes from a 9-bit compare instead of one gate from a register.
     - minor
     - Every odd RE is served from the read word without a bank access, chosen by the parity of the request, a register output of the compressor. An assertion holds that an odd request follows its even partner at the same bank and address.
     - ``make check-wide-lockstep``: 13 of 13 runs and the drop run in step with release 3.1 at LANES 4 and 3 (wide-proof-2). ``make wide-bank-accesses`` counts 225 reads and 660 writes in each wide bank in the workload run, one read for each pair, and its bad copy, which reads the bank for the odd RE too, shows 450 (wide-proof-1). The odd-request assertion is in every testbench run, and ``check-wide-assertions-bad`` fires it in 9 runs of a copy that asks for the odd RE one address on (wide-proof-2).
   * - U3
     - The plan gave the width of release 3.1's second IQ channel to the east strip. One channel now holds about 800 flops and 1,046 pins, about 9 flops and 12.5 pins a um of its height against 3 to 5 flops and 6.4 pins in each release 3.1 channel, while the wide macros free only 0.38 um, so the channel would need both channels' width.
     - minor
     - The channel width is set from trial routes (the congestion map and the violations of the detailed route at the IQ macro pins), and the east strip gets only what is left.
     - Run wide-1 routed the channel at 10.382, 17.726, 20.750 and 23.774 um with ``make VARIANT=wide channel-trial``. Every width ended with no overflow and no violation of the detailed route, in the channel or within 1 um of an IQ pin, so routing limited none of them and did not show the need for both channels' width. The width was set at 23.774 um by the clock targets: at 20.750 um the layout missed the clk_core insertion at SS by 3.1 ps through one slow gated subtree, and at 23.774 um it met every clock target. The floorplan check holds the channel and the east strip (40.298 um) within half a grid step on the placed and routed layout, and its bad case with IQ bank 1 one step east fails on both.
   * - U4
     - Rebuilding release 3.1 byte for byte after every landing cannot be seen by CI, which stops at global placement. A landing that moves the shared SRAM pin lead changes release 3.1's tree, DEF and GDS and still passes CI.
     - minor
     - Every ``make signoff`` compares the rebuilt GDS, SPEF and text views of the release that main builds with the sizes and SHA-256 in that release's MANIFEST (release 3.1's until release 3.2, now release 3.2's and the derivative 1.1's), and a landing that changes a file that the release's build reads carries such a rebuild in its run record.
     - ``make check-release-manifest`` and its bad case ``check-release-manifest-bad`` (``checks/release_manifest.mk``) run in every ``make signoff``. On release-8's hand-off the check finds all 13 files equal to the manifest, and the bad case, with one line added to ``patna_sfe_func.sdc``, fails it on that file alone (run wide-2). The derivative's landing carried the rebuild of release 3.1, whose databases, GDS, SPEF and views came out byte for byte (wide-1), and its release run, release-9, rebuilt release 3.1 from a clean clone equal to the MANIFEST in all 13 files, with the bad case failing. Release 3.2 replaced release 3.1 on main with a new layout, so release-10 compared neither. Its MANIFESTs were written from its build, and on main's build of the same layouts ``make check-release-manifest`` finds release 3.2's 13 files and the derivative's 9 files equal to them, with each bad case failing (run release-10).
   * - U5
     - A read can never meet a pending pair: a PRB's last pair is written by cycle 3 after its last RE, its first read comes at cycle 8, and a dropped PRB is never read. A bypass from the holding register to the read data would be unreachable, its mutants would survive and its lines would stay uncovered. Release 3.1 has the same path.
     - minor
     - The wide buffer has no such bypass, and an assertion holds that no read address equals a pending pair's. Release 3.1's buffer is left as it is.
     - The pending-pair assertion is in every testbench run, and ``check-wide-assertions-bad`` fires it in 7 runs of a copy whose pair stays pending (wide-proof-2). Sign-off's coverage and mutant checks of ``patna_sfe_wide`` leave nothing in ``sfe_prb_buffer`` uncovered (99.07% of lines and 98.85% of branches over the block) and catch 29 of 30 mutants and 20 of 20 in control logic (wide-proof-1). In run wide-2 the whole sign-off's coverage check gives 99.08% of lines (1,073 of 1,083) and 98.85% of branches, with no uncovered branch in the buffer, and its mutant check catches 30 of 30 with the configuration's extra bench (29 of 30 by the locked testbench alone) and 20 of 20 in control logic.

The reviewer worked these cases through without a fault: a normal PRB at LANES 4 and 3; an ingress stall inside a pair; drops at odd RE counts; MAC backpressure with 255 words of a bank in use; a slot used again back to back; a core reset in the middle of a pair; scan shift; pin access at 0.144 um with the pins on the 0.048 um track grid; the starting utilization; the drop density at the IQ banks; the wide macro's read timing and its 50 ps setup and hold; the SRAM hold lead at FF; seven macro clock pins.
