PATNA-SFE specification
=======================

PATNA-SFE is the selective inter-site forwarding engine of a CoMP radio unit. For every PRB of every user it measures SINR, decides whether the neighbor sites get compressed antenna IQ, compressed equalized symbols or saturated LLRs, and sends the chosen data to the inter-site Ethernet MAC in 256-bit packets. It serves up to eight 100 MHz uplink carriers. The block is one flat level, ``patna_sfe``, in ASAP7, with nine SRAM macros, and comes in two speed grades, clk_core at 1.0 GHz and at 1.25 GHz (Speed grades). This manual describes the design of release 3.0: a write to a counter clears it, the version byte of ID comes from metal-programmable tie pairs, and spare cells are placed for later metal-only changes. One layout, built from the RTL with clk_core at 0.8 ns, is to be signed off at both grades. Until it is, release 2.1 at 1.0 GHz is the signed-off design. What is seen at the ports and registers is given in the interface manual, and each release with its commit, run and figures in the PATNA-SFE releases document. This manual gives the structure, the clocks and resets, the timing of a PRB through the block, and the budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_clocks
     - sfe_clocks
     - clk_core
     - root scan muxes, divider state, divider clock gates, forwarded clocks
   * - u_resets
     - sfe_resets
     - clk_core, pclk
     - reset synchronizers and the core reset sequencer
   * - u_ingress
     - sfe_ingress
     - clk_core
     - skid buffers, join and realignment of the equalizer streams, pacing, PRB slots
   * - u_sinr
     - sfe_sinr
     - clk_core
     - gain and noise sums, log function, SINR
   * - u_exponent
     - sfe_exponent
     - clk_core
     - running block exponent per antenna and per layer
   * - u_decision
     - sfe_decision
     - clk_core
     - user state read-modify-write, average, thresholds, credit, grants, state clear, downgrade strobe
   * - u_buffer
     - sfe_prb_buffer
     - clk_core
     - IQ, symbol and LLR banks, holding registers, LLR write queue
   * - u_llr
     - sfe_llr_ingress
     - clk_div4, clk_core
     - LLR capture, saturation, crossing to clk_core, LLR PRB list
   * - u_compressor
     - sfe_compressor
     - clk_core
     - LANES block floating point lanes
   * - u_packer
     - sfe_packer
     - clk_core, clk_div2
     - packet order, LLR matching and window, header and payload packing, output buffer, MAC output stage
   * - u_apb, u_regs
     - sfe_apb, sfe_regs
     - pclk, clk_core
     - APB slave, handshake into clk_core, registers and counters

Every kit cell that the RTL names sits in a wrapper: ``sfe_clock_mux``, ``sfe_clock_gate``, ``sfe_clock_buffer``, ``sfe_sync`` (two-flop synchronizer), ``sfe_tie_pair`` (one bit of the ID version) and the SRAM wrappers ``sfe_sram_256x128``, ``sfe_sram_256x64`` and ``sfe_sram_64x28``. Each SRAM wrapper also holds the clock gate of its macro (Clock gating). The SRAMs have one port, a one-cycle read and no reset. Their contents are unknown at power-up and a read with the chip enable low gives an unknown output, so the RTL uses read data only in the cycle after a read.

The parameter ``LANES`` (3 or 4) sets the number of compressor lanes. It is 4 in the signed-off build.

The first estimate of the block was about 50,000 standard cells. The first synthesis of the complete RTL at LANES = 4 gave 27,857 cells (run synth-1), and the routed block of run route-4 holds 33,564 placed cells, taps, scan flops, clock tree and repair buffers included. The planned size was therefore about 28,000 synthesized cells, and the sign-off limit of release 1.0 allowed twice that. Nothing is added to reach the first estimate, because every cell must serve the function, and the estimate was made before any synthesis. The outline of release 1.0 was fixed at its RTL freeze at 224.10 by 112.05 um (25,110 um2), which the 53% starting utilization gave. The clock gating of release 1.1 removes 2,030 feedback muxes, and its synthesis gives 23,649 cells and 3,637 um2 of standard cells (run synth-2, and 23,751 synthesized cells after the last RTL change, placed as 30,463 cells in run final-3 and 29,016 in the release run release-3). The planned size is therefore corrected to about 24,000 synthesized cells, and the sign-off limit to twice that, 48,000. The outline was derived again at the RTL freeze of release 1.1 and fixed at 220.86 by 110.43 um (24,390 um2, core 216.54 by 106.11 um, starting utilization 52.89%). Later syntheses no longer move it.

Data flow
---------

Each equalizer stream enters a two-entry skid buffer whose tready is a register that depends only on the buffer's own free space. The join takes one RE from the three skid heads in a cycle when all three hold one, the PRB is admitted and a PRB slot is free. IQ and symbols of the RE go to the PRB buffer, every IQ and symbol sample to the exponent tracker, gain and noise to the SINR estimator. At the last RE the sums and exponents are complete, the decision unit reads the user's state, updates the average, applies the thresholds and the credit and writes the state back, and the decision goes to the packer with the PRB's slot, tag and exponents. The packer emits the header and asks the compressor for the payload, which the compressor reads from the banks in RE order. LLRs enter on their own stream at clk_div4, are saturated, cross to clk_core and are written to the LLR banks, and the packer reads them only for PRBs whose decision is LLR.

The running exponent is the one-cycle loop of the block. It is kept exact without any compare: each sample's magnitude bits (the sample, or its one's complement when negative) are ORed into an accumulator per antenna or layer, and the leading one of the accumulator after the last RE gives the exponent, found in later pipeline stages. The loop therefore holds an OR and a select and carries nothing between bit positions. The wide adds of the block (the 36-bit sums and the average update) are exact adds, whose structure synthesis chooses. The approximate adders of the reference document "Approximate Adders Taxonomy & Microarchitectures" (section "Comprehensive Approximate Adder Taxonomy") are not used anywhere, since nothing approximate may enter forwarded data, while its exact parallel-prefix forms (section "The Carry Propagation Physics & Bottleneck") are the ones that apply.

PRB timing
^^^^^^^^^^

Cycle 0 is the clk_core edge at which the last RE of a PRB is accepted into the skid buffers. The pipeline from the join to the decision has a fixed length and never stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last RE accepted at the ports
   * - 1
     - last RE joined (leaves the skid heads), IQ and symbols to the bank write port
   * - 2 to 3
     - final sums and OR accumulators, leading-one position
   * - 4 to 5
     - log of the sums, SINR, user state read, grant match (cycle 4) and grant added to the credit (cycle 5)
   * - 6
     - average, thresholds, credit, mode
   * - 7
     - decision to the packer (``dec_valid``), state write-back
   * - 8
     - header into the output buffer, first bank read of an IQ or symbol payload

The decision reaches the packer exactly 6 cycles after the join of the last RE. The header word is then at most one mac_clk period and the output registers away from the port, so an IQ or symbol PRB behind an idle port has a latency of about 11 cycles. The worst case for each pair of consecutive modes is derived under Latency.

Internal interfaces
-------------------

All signals below are in the clk_core domain and registered at their source unless stated.

Join to the buffer and the front-end units:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - re_valid
     - 1
     - one joined RE in this cycle
   * - re_index
     - 4
     - RE number 0 to 11
   * - re_slot
     - 4
     - PRB slot the RE is written to
   * - re_iq, re_sym, re_gn
     - 128, 64, 64
     - the RE's data from the three streams
   * - re_tag
     - 30
     - the PRB's tag
   * - re_end
     - 1
     - with the last RE of a PRB that joined without error
   * - re_abort
     - 1
     - the PRB now joining is dropped (malformed); its slot is reused

The ingress owns the slot counter. A slot is taken at RE 0 and becomes the PRB's slot if the PRB ends without error; a dropped PRB leaves its slot to the next one. Slots are released in order by the packer (``slot_release``), once for each decision, after the payload is read or at once when nothing is read. The ingress joins RE 0 of a new PRB only when fewer than 16 slots are occupied and ``admit`` is high.

``re_abort`` is a pulse without ``re_valid``, one cycle after the beat at which the error was seen, and only when at least one RE of the dropped PRB has joined. An error seen at RE 0 drops nothing that has joined and gives no ``re_abort``, although ``count_malformed`` counts it.

Decision to the packer: ``dec_valid``, ``dec_slot`` (4), ``dec_mode`` (2: 0 none, 1 IQ, 2 symbols, 3 LLR), ``dec_tag`` (30), ``dec_exp_iq`` (16, antenna a at 4a+3:4a), ``dec_exp_sym`` (8, layer l at 4l+3:4l), ``dec_avg`` (12), ``dec_sinr`` (11). One decision comes for every PRB that ended without error, none included, at most one every 12 cycles, and the packer always takes it.

Pacing: the packer drives ``admit``. It keeps a count F of the cycles until the compressor and the LLR reader have finished every PRB already admitted, and lowers it by one in every cycle in which the payload path moves. It holds F while the output buffer is full. When RE 0 of a PRB joins, F becomes max(F - 1, 17) + 48/LANES, because that PRB's first bank read can come 18 cycles after the join at the earliest and may take up to 48/LANES cycles. ``admit`` is a register, which the ingress samples in the cycle before it joins RE 0. It is high while F <= 19, except while two or more decisions wait in the packer, and in the cycle after a last RE joins when that join will raise F above 19. The join of the last RE and the start of an LLR read can only raise F, the last RE to at least 6 + 48/LANES. That is 18 at LANES = 4, so a last RE never holds ``admit`` there, and 22 at LANES = 3, where RE 0 of the next PRB therefore joins no earlier than 5 cycles after the last RE, and two last REs join at least 16 cycles apart, more than the 13 that the latency bound needs there (Latency). Every PRB therefore finds the compressor free when its decision arrives. After a MAC stall the ingress is held until the backlog has gone. The latency bound holds for every PRB whose MAC port is ready from the first of its three RE 0 beats until its header is taken (interface manual, Latency and throughput). In sustained IQ traffic this admits one PRB every 12 cycles at LANES = 4 and every 16 at LANES = 3.

Registers to the core units: ``cfg_low``, ``cfg_high`` (12 each), ``cfg_shift`` (2); a grant as ``grant_valid``, ``grant_user`` (6), ``grant_amount`` (14), answered by a one-cycle ``grant_done``, with ``grant_write``, the load of the grant register (not registered), and ``grant_write_user`` (6), the user that it loads; a user state read as ``state_read`` (held until answered), ``state_user`` (6), answered by ``state_done`` with ``state_data`` (28). Counter pulses, one cycle each: ``count_malformed``, ``count_none`` and ``count_downgraded`` from the front end, ``count_iq``, ``count_sym``, ``count_llr``, ``count_late``, ``count_missing`` and ``count_stale`` from the packer and LLR ingress.

``count_stale`` has one driver, the LLR ingress, which adds the packer's discards of older LLR PRBs to its own framing errors and gives two pulses in consecutive cycles when both come at once. The packer reads ``re_valid``, ``re_index`` and ``re_end`` of the join for its pacing count, and ``admit`` is a register that the ingress samples in the cycle before it joins RE 0.

``count_downgraded`` is registered in stage 7 of the decision unit beside ``count_none``, with the same synchronous reset. It is high for one cycle when the mode is symbols although the new average asks for IQ (below the low threshold) or for LLR (at or above the high one), that is, when the user's credit did not cover the wanted mode. At most one strobe comes every 12 cycles, and never in the same cycle as ``count_none``. An LLR decision whose packet later carries symbols, because its LLRs came late or not at all, gives no strobe.

Resets to the units: ``core_reset`` (clk_core, synchronous, active high), ``div_reset`` (sampled by the divided-clock registers), ``quiesce`` (high through the quiesce phase), ``mac_hold`` (high in the last 4 cycles of the quiesce phase and after it until run), ``run`` (ports may accept beats), ``clear_done`` from the decision unit (high once its user state clear has finished after ``core_reset`` fell).

``run`` is not a plain register. It is the run-phase register ANDed with the synchronized rst_core_n, so it falls one cycle before ``quiesce`` rises and a ready registered from it is already low in the first quiesce cycle. ``div_reset`` is the same register as ``core_reset``. The APB slave (pclk) and the register file (clk_core) meet in a four-phase handshake. ``request`` carries ``request_write``, ``request_address`` and ``request_wdata``, which are held while it is high, and is answered by ``acknowledge`` with ``response_rdata`` and ``response_error``, which are held while ``acknowledge`` is high. ``busy`` is high from the time the register file sees ``request`` until it has seen it fall again, and each side starts a new access only when the other is idle. The control bits cross through ``sfe_sync``, and the data bits are sampled only while their control bit is steady.

Clocks to the units: ``clk_core`` (the root after the scan mux), ``clk_div2``, ``clk_div4`` and, in clk_core, ``div2_strobe`` and ``div4_strobe``. A strobe is high in the core cycle that ends with a rising edge of its divided clock, so core logic knows which core edges the divided registers sample and when their outputs change. Every unit with a functional clock gate also takes ``scan_en``, the gates' test enable.

The register file holds the configuration registers, the grant register and nine event counters, and decodes the register map of the interface manual. The counters are 16 bits wide and wrap. Eight of them are clocked at every clk_core edge and add their pulse. ``downgraded_count`` (DOWNGRADED at 0x040) loads only at a downgrade, so it has a clock gate of its own (Clock gating). Each counter has a reset of its own, ``core_reset`` ORed with the counter's clear. The clear is decoded from the register file's write enable (serving, core active, write, mapped) and the access address, so a write that the register file refuses clears nothing, and it acts in the cycle in which the register file takes the write (interface manual, Counter clear). The DOWNGRADED gate's enable takes the same clear. Every counter keeps its value through an APB reset alone.

ID is a constant. Its block code and LANES field are ordinary constant logic. The version byte, 0x06, comes from eight tie pairs, ``u_regs.version_tie[N].u_tie_pair`` for bit N (module ``sfe_tie_pair``), each a TIEHIx1 and a TIELOx1 of the kit placed side by side and fixed. Bit N is taken from the cell that gives the version, and the output of the other cell is left open. A metal-only change can therefore set any version bit by moving its net to the other cell of its pair. No stage of the flow may remove or move either cell of a pair, and the floorplan check counts the 16 tie cells in the routed database (Spare cells).

The testbench checks DOWNGRADED against the model at every counter read and at the end of every run. The run ``downgraded`` sweeps a grant over every cycle offset at which it can meet a decision that wants IQ or LLR on short credit, counts downgrades through an APB reset alone, and accesses 0x040 in each phase of a core reset. The 220 decisions of the sustained workload never reach bit 8, so the wrap run drives more than 65,536 downgrades, each after a grant that brings its user's credit back to 3 or 4, and reads the counter before and after it wraps. It took 4.6 million core cycles and 79 s for 65,836 downgrades in release-4, longer than the 40 s that sign-off allows all testbench runs together, so it runs outside sign-off's testbench as an own check (``make check-wrap``).

The run ``clear`` runs the tests of ``downgraded`` after its own, so it takes the place of ``downgraded`` among the twelve runs of sign-off's testbench, which allows no more; ``make bench`` makes both. Its own tests clear each of the nine counters with one of its events at the clearing edge and one at the next, write every counter in each phase of a core reset, meet clearing writes with APB resets before and after the core takes them, and read ID. They also catch three faults that no other run shows: a SINR result register loaded on the falling edge (a one-cycle scan_en pulse between the SINR load and the compare of a PRB), a MAC output valid that toggles while it holds (a stretch in scan mode with the block idle), and an APB reset synchronizer that never resets the APB side (the first access after an APB reset). On a netlist with stitched chains the scan_en pulse is a shift, so the run first shifts a pattern from scan_in and leaves the pulse out where it reaches scan_out. The testbench places every event that must meet an APB access from the clk_core period and from the edge at which the register file takes the access, so it runs at either grade (integration notes, Testbench at other clk_core periods).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - word
     - organization
   * - u_iq_bank0 to u_iq_bank3
     - fakeram_256x128
     - one RE, 4 antennas of 32 bits
     - RE r of slot s in bank r mod 4 at address 3s + r div 4
   * - u_sym_bank0, u_sym_bank1
     - fakeram_256x64
     - one RE, 2 layers of 32 bits
     - RE r of slot s in bank r mod 2 at address 6s + r div 2
   * - u_llr_bank0, u_llr_bank1
     - fakeram_256x64
     - 16 saturated LLRs
     - word w of LLR slot t in bank w mod 2 at address 6t + w div 2
   * - u_user_state
     - fakeram7_64x28
     - A, M, C of one user
     - address = user

Sixteen PRB slots use 48 words of each IQ bank and 96 of each symbol bank. The LLR banks hold 42 LLR PRBs of 12 words.

Compressor reads have priority at a bank. A write that meets a read waits one cycle in a holding register of that bank and is written in the next cycle in which the bank is not read; a read of the held address is answered from the holding register. Writer and reader both step through the banks in RE order and never use one bank in two cycles running, so at most one write is held per bank. Symbols are read one RE a cycle at any LANES, so each symbol bank has a free cycle for the write of the next PRB.

An LLR beat gives four words, two for each bank. They wait in a write queue of one beat, which writes both banks in every cycle in which they are not read. The packer reads the LLR banks (both at once, 128 bits) at most every second cycle, so the queue drains in the free cycles before the next beat, which comes four cycles later. llr_tready counts the queue as well as the LLR slots.

The user state port is used by the decision pipeline (read in cycle 4, write-back in cycle 7 of each PRB), by register reads of USER_STATE and by grants. The decision pipeline has priority. A grant for the user that the pipeline is updating is added in its write-back. The match is registered in cycle 4 (``u_decision.merge``) from the next state of the grant register and of the PRB's tag, so a grant that the register file loads at the edge into cycle 5 is added as well, and the credit add of cycle 5 starts from registers and the read word. The amount is read from the grant register in cycle 5, since it holds its word while the grant waits. Any other grant or register read uses the port in a cycle in which the pipeline is neither between its read and its write-back nor due to read within two cycles, so no write-back is lost and every access sees the latest state.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, 1.0 and 1.25 GHz grades
     - sinks
   * - clk_core
     - port clk_core, southwest corner, through u_clocks/u_core_mux
     - 1.0 ns, 0.8 ns
     - all core logic and all SRAMs (the gated register groups and every SRAM through a clock gate of their own)
   * - clk_div2
     - u_clocks/u_div2_gate, enabled on every second clk_core pulse
     - 2.0 ns, 1.6 ns
     - MAC output stage and mac_tready capture
   * - clk_div4
     - u_clocks/u_div4_gate, enabled on every fourth clk_core pulse
     - 4.0 ns, 3.2 ns
     - LLR capture, saturation and llr_tready
   * - mac_clk
     - port, from u_clocks/u_mac_gate through u_mac_clk_buf
     - 2.0 ns, 1.6 ns
     - forwarded to the MAC
   * - llr_clk
     - port, from u_clocks/u_llr_gate through u_llr_clk_buf
     - 4.0 ns, 3.2 ns
     - forwarded to the demapper
   * - pclk
     - port pclk, through u_clocks/u_pclk_mux
     - 10 ns
     - APB slave, apb_prdata through its own clock gate
   * - scan_clk
     - port scan_clk
     - 10 ns
     - every register in scan shift

The divider is a two-bit state on clk_core. Its decoded enables open the clk_div2 gates on every second clk_core pulse and the clk_div4 gates on every fourth, so every clk_div4 rising edge is also a clk_div2 and a clk_core rising edge, and no divided clock has a high phase shorter than clk_core's. The gates are placed beside the registers that they clock, on the clk_core tree, so that each divided branch shares its path from the corner with the clk_core registers next to it. In scan mode the gates' test enables (on scan_mode) pass the root clock.

Paths between clk_core and the divided clocks are timed as synchronous. The crossings are these groups of registers: the LLR word with its valid, last and tag (clk_div4 to clk_core) and the LLR space that drives llr_tready (clk_core to clk_div4) in the west; the output word with its valid, last and user bit (clk_core to clk_div2) and the captured mac_tready (clk_div2 to clk_core) in the east. pclk is asynchronous to every other clock, and its crossings use the APB handshake with two-flop synchronizers.

The clock tree is built from the corner port. Insertion delay must be at most 350 ps on clk_core and 420 ps on the divided clocks, and skew at most 80 ps within each domain and between clk_core and each divided clock at the crossing registers. The tree aims at 40 ps at the crossings, half the limit, so that hold at FF needs few buffers on the crossing paths. SRAM clock pins are taken off the macro tree and hung on the register tree behind their gates, aimed 60 ps ahead of the clk_core register mean at SS to cover the SRAMs' 50 ps hold. The wire to each pin does not speed up at FF as the cells do, so part of the lead is lost there. In the release run release-3 the SRAM pins lead by 45.1 to 77.1 ps at SS and by 31.3 to 65.0 ps at FF, and hold into the SRAMs is met at sign-off. The trees that no functional clock gate stops (the register tree, the divided trees and the port groups) fill their leaf clusters up to a slew of 60 ps at SS, which keeps the clock pins within sign-off's 60 ps at TT. The trees behind the clock gates keep the libraries' sharper leaves, which are faster, because the latest gated branches set the insertion delay. The packer's four buffer gates each clock 257 flops spread over about 70 by 94 um of the east strip, and their registers come out about 40 ps after the free registers from every tap of the trunk. The free registers' tree, which the tree builder makes as fast as it can, is therefore delayed by hang buffers at the inputs of its first buffers until its mean lies within 20 ps of the latest gated branch, by at most 40 ps (settings ``free_tree_lag`` and ``free_tree_lag_limit``), and the gates hung on the trunk are padded against the new mean. The late branches keep their arrival, so insertion does not grow, and the skew within clk_core falls from 89.2 to 67.5 ps at SS on release 3.1's routes at 1.25 GHz (run final-13).

The minimum input delay of 0 at the equalizer ports counts from the early arrival at the reference register nearest the clk_core mean and ends at the late arrival at the port register, so a port register level with the mean misses hold at FF by about 35 ps. The registers that capture the equalizer inputs, with those that drive the readies, are therefore placed on a tree of their own that is hung 30 ps ahead of the free registers at SS, and the free registers that capture from them on another hung 15 ps ahead (settings ``port_register_lead`` and ``follower_lead``). Their setup slack pays for the lead, since the equalizer inputs arrive 450 ps into the period. With the latest gated branch up to 20 ps after the free registers, this spends up to about 50 ps of the 80 ps skew limit within clk_core. llr_clk, whose branch is mostly cells and speeds up more at FF than the clk_div4 register tree, is hung 25 ps after the clk_div4 mean at SS, so that it reaches its pin about in phase with the LLR port registers at FF.

Hold is repaired on the global routes and on the extracted routes, never on the placement estimate. That estimate prices the long clock wires to the hung port and follower groups slower than they route, so the equalizer port registers lead the clk_core mean by 15 ps at FF on it, against 21 ps on the global and on the extracted routes, and a repair there pads ends that the routes meet. The port budgets count from the register nearest the mean clock arrival at every corner loaded, and the constraints choose that register as they are read. Every repair session therefore defines its scenes and gives them their parasitics before it reads the constraints. The repair on the global routes loads both corners, where the chosen register lies within 1.2 ps of each corner's mean, and keeps a hold margin of 5 ps. The routes are extracted as sign-off extracts them, with OpenROAD's extractor and the kit's via resistances, and the round on them times one corner a session as sign-off does: hold at FF first, then setup and hold at SS. It keeps no hold margin but on the port ends, which keep 1.5 ps, because sign-off picks each port's reference register again on its own timing, and in run final-6 its pick for scan_clk in shift sat 0.4 ps earlier at FF than the flow's. Where a round moves the reference register of a port clock, the ends of that clock are timed against both registers and repaired again. The equalizer and APB port registers get no further lead (design review of release 2.0, rows F4 and F5), so their hold ends keep their buffers. In the release run release-5 the routed block holds 627 hold buffers (release 1.2: 1,340), 76 of them on equalizer inputs, 182 on APB inputs and pclk registers, 127 on LLR inputs and 149 between registers, and hold is met with +0.1 ps at FF in both modes.

Flow timing against sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's timer and sign-off's read the same constraints, derates, uncertainty and libraries, both remove clock reconvergence pessimism, and the routed stages time the extraction that sign-off makes. They differ in one delay model. Where two inputs of a gate are on one net, the flow's timer delays the gate as if both inputs switched together, while sign-off's timer takes each input alone. A spare AOI22 on the clear path that takes one net on A1 and B1 gives its rising output 13.9 ps later at SS in the flow than at sign-off. Release 2.1 holds 5,660 cells with two inputs on one net that is not tied off (run timer-1), most of them AO32 and OA332 cells from synthesis, and 27 of them spare AOI22 and OAI22 cells that its metal-only change uses as two-input gates. On the worst path of the counter clear four such spares put the flow at +51.4 ps and sign-off at +88.4 ps, and on release 2.0's worst path two AO cells cost 8.3 ps.

.. list-table::
   :header-rows: 1

   * - ``multi_input_switching``
     - model
     - used by
   * - 1 (default)
     - inputs on one net switch together
     - every stage of the flow of releases 2.0 and 2.1, at their commits
   * - 0
     - each input alone, as sign-off
     - every stage of the flow from release 3.0 on, both grades

With each input timed alone the flow's slack lies within 1 ps of sign-off's at the 20 worst setup ends of each timer at SS and at FF and at the 10 worst hold ends at FF (run timer-1). What remains is the delay calculation of the clock nets, which moves the clock arrivals and the pessimism removal of the clear path by up to 0.4 ps and its slack by less than 0.1 ps, and the port reference register, which a near tie at the mean can make the two timers pick apart (0.6 ps of late arrival at SS on clk_core). The round on the routes therefore leaves every end at least 1 ps above zero, setup at SS and hold at FF in both modes, so that sign-off cannot read below zero where the flow reads met, and the port ends keep their 1.5 ps of hold margin for the reference register. With 1 the flow kept the extra delay of the shared inputs as margin on top of that, 37 ps on the clear path and 8.3 ps on release 2.0's worst path, and spent repair on paths that sign-off already passed.

Speed grades
------------

The block has two speed grades, which differ in the clk_core period alone. Function, register map, ID, ports, pins and pin order, outline, modes, the latency bound of 20 core cycles and the throughput of one PRB per 48/LANES core cycles are the same in both. Release 3.0 is one layout, built with clk_core at 0.8 ns, that is signed off under ``signoff/patna_sfe-1250.toml`` with the 1.25 GHz limits and under ``signoff/patna_sfe.toml`` with the 1.0 GHz limits, so a 1.25 GHz part is a 1.0 GHz part as well. Releases 1.0 to 2.1 have the 1.0 GHz grade only.

The functional constraints of each grade are written by ``make constraints`` from one template, ``constraints/func.sdc.in``, by ``constraints/grade.py``, whose only input is the clk_core period in ps. The divided and forwarded clocks run at two and four core periods, setup uncertainty is 3% of each clock's period, and the bounds on the pclk crossings, the asynchronous resets and scan_in are one core period. pclk, hold uncertainty, derates, drivers, loads and the port budgets in ns are the same in both grades, as are the shift constraints, which hold no clk_core figure. ``make check-constraint-grades`` writes both grades again and compares them with the committed files, so ``constraints/func.sdc`` stays byte for byte the constraints of releases 2.0 and 2.1.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0 GHz grade, ``constraints/func.sdc``
     - 1.25 GHz grade, ``constraints/func_1250.sdc``
     - setup uncertainty
   * - clk_core
     - 1.0 ns
     - 0.8 ns
     - 30 ps, 24 ps
   * - clk_div2, mac_clk
     - 2.0 ns
     - 1.6 ns
     - 60 ps, 48 ps
   * - clk_div4, llr_clk
     - 4.0 ns
     - 3.2 ns
     - 120 ps, 96 ps
   * - pclk
     - 10 ns
     - 10 ns
     - 300 ps
   * - scan_clk, shift
     - 10 ns
     - 10 ns
     - 300 ps

Every other bar is the same at both grades: hold uncertainty 10 ps, 5% OCV, setup and hold at SS and FF in both modes, the insertion and skew targets (Clocks), 28% SLVT, 53% starting utilization at the kept outline and 3% static drop per rail. No path of the block is timed over half a cycle, so hold does not depend on the period, and a layout has the same hold slack at both grades. In time, the latency bound is 20 ns at 1.0 GHz and 16 ns at 1.25 GHz, and the LLR delivery window of 8 core cycles (Latency) is 8.0 and 6.4 ns.

Each sign-off configuration runs the testbench at its own period (``design.json`` at 1.0 ns, ``design_1250.json`` at 0.8 ns) and takes its power window from the workload at that period (Power). Both hold the ports, pins and pin order of release 2.1 in their frozen table, against a pin reference that ``make pin-reference`` writes from release 2.1's abstract. That abstract gives the die but no core, so the frozen table does not compare the outline. The die is held by the 1,282 signal pins at their places on all four edges and by the floorplan check, which holds it to 220.86 by 110.43 um.

Port budgets
^^^^^^^^^^^^

The delays outside the block are the requirements' figures in ns at both grades, because the output and input paths of the equalizer, the demapper and the MAC do not shrink with this block's clock. Their clocks do scale with clk_core (integration notes, Changes in release 3.0). The block therefore takes the whole of the shorter period. What is left inside is the period of the reference clock less the delay outside and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - delay outside
     - left inside, 1.0 GHz
     - left inside, 1.25 GHz
   * - eq_* inputs and treadies
     - clk_core
     - 450 ps
     - 520 ps
     - 326 ps
   * - llr_* inputs and llr_tready
     - llr_clk
     - 1.8 ns
     - 2,080 ps
     - 1,304 ps
   * - mac_* outputs and mac_tready
     - mac_clk
     - 1.0 ns
     - 940 ps
     - 552 ps
   * - apb_*
     - pclk
     - 4 ns
     - 5,700 ps
     - 5,700 ps

The equalizer port registers lead the clk_core mean by about 30 ps (Clocks), which takes that much from the input paths and gives it to the tready outputs, 296 and 356 ps at 1.25 GHz.

Closing the 1.25 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

At 1.25 GHz every clk_core path loses 194 ps of setup slack, the 200 ps of period less 6 ps of uncertainty. On release 2.1's layout 800 ends fail at SS in functional mode, the worst by 107.3 ps in the decision unit, while hold and shift are unchanged (run timing-1250-1). Synthesized at 0.8 ns and repaired by Vt swaps and sizing alone after the clock tree, the same RTL leaves no failing end at placement (+38.3 ps, 8.5% SLVT, 12.6% LVT) and keeps +14.5 ps on the global routes (run trial-1, timed with the flow's timer as releases 2.0 and 2.1 were built). The thinnest classes there are the credit update, where a repair aimed 35 ps further gained 3.4 ps (run trial-2), and the compressor's output word into the packer, whose nets of 34 and 83 um the placement estimate underprices. Vt costs no area, because the kit's LVT and SLVT cells share the RVT footprints.

Release 3.0 is therefore a full-layer revision built from the RTL at 0.8 ns rather than a repair of release 2.1's layout. Its outline, pin positions and order, macro places and orientations, power grid and bump plan are release 2.1's. The repair may swap Vt, size and buffer within the 28% SLVT share and the placement density. Vt swaps and upsizing stay off the LLR input data and its hold buffers, whose FF paths are level with what shift hold asks (run llr-hold-1). The compressor lanes' output registers and the packer's payload input are kept together in the east strip by a placement region, so that the output word crosses tens of um. The decision unit takes its user match one stage earlier, inside the PRB period, so that no cycle is added (PRB timing). An RTL change is made for a class that still misses after the routed round only with the failing path as its reason, and the latency is measured again after it. The clock tree has the targets of Clocks at both grades, with no skew planned for borrowing time.

While the grade was closed, each check that ``patna_sfe-1250`` missed stood in ``signoff/pending`` under its own key with its latest figure and run, and its row went when the check passed. No wildcard row was written there, so that a landing that moved a figure of the grade showed it (design review of release 3.0, row S1). From final-12 on the list holds no row of either grade.

The trial synthesis at 0.8 ns has 3,677.7 um2 of standard cells against 3,659.7 um2 in release 2.0's synthesis at 1.0 ns (run trial-1), about 0.07 points more utilization at the kept outline, so the starting utilization stays at 53% within the floorplan check's half point. Release 3.0's synthesis has 3,685.2 um2 of standard cells, which gives a starting utilization of 53.10% (release-7). The gates of release 3.1 (Clock gating) take it to 3,643.2 um2 and 52.91% in the trial synthesis of run gating-1.

The closure took four routed runs and two runs of the whole flow and sign-off, each of which changed the flow of the run before it.

.. list-table:: Runs that closed the 1.25 GHz grade
   :header-rows: 1
   :widths: 14 40 46

   * - run, commit
     - change
     - result
   * - route-5, e070874
     - release 2.0's flow at clk_core 0.8 ns, each gate input timed alone
     - +36.1 ps of setup on the routes with the flow's timer, 976 hold buffers
   * - route-6, e4e4950
     - the payload word in the east strip, and Vt, size and buffer repair in every repair stage
     - sign-off's timing at 1.25 GHz: +23.1 ps setup, +1.2 ps hold, but the equalizer port registers 45.2 ps ahead of the clk_core mean at SS, where the grade allows 40 ps
   * - route-7, 097b25e
     - the equalizer port registers hung 30 ps ahead instead of 45
     - clk_core up to 358.7 ps from the port and spread over 111.4 ps on the routes, from four late slot gates in the east strip
   * - route-8, f2fcb43
     - a clock spur to the middle of the east crossing region, and the compressor's slot registers in the region
     - sign-off's timing at both grades: +29.2 ps setup at 1.25 GHz and +223.2 ps at 1.0 GHz, +1.6 ps hold, clocks and port skew passed; the clock and crossing reports passed at SS and FF
   * - final-11, 0552db6
     - the whole flow, both sign-off runs and the own checks
     - the clock report failed at both grades: the packer's buffer gates lay 20 um north of their registers, outside the east crossing region, so clk_core reached 376.4 ps and spread over 118.4 ps at SS. Sign-off's frozen check also failed, on its outline item, which compares the core too and took the die of release 2.1's abstract as the start's core
   * - final-12, 275f40d
     - a clock gate whose loads centre inside a region joins that region (49bf9f2), the round on the routes made again while an end misses its margin (5d41b50), and the outline item left out of the frozen table (68898e6)
     - SIGNOFF OPEN at both grades on the rebuilt check alone, since ``release/3.0`` held no views yet, and every own check passed at both grades
   * - release-7, 94d3cba
     - the release commit, with the views of final-12 in ``release/3.0``
     - the release run from a clean clone (PATNA-SFE releases, Release 3.0)

The worst end of each path class on route-8's routed block, at 0.8 and at 1.0 ns, is given in the record of run route-8 (Classes at 0.8 ns).

Clock gating
------------

The block gates the clocks of the register groups that are written rarely and of the SRAMs. A group of registers that shares one enable, holds at least 8 flops and is written rarely has its own ``sfe_clock_gate`` (the kit's ICGx2 cell) and no feedback mux, so the registers behind it load on every edge that the gate passes. The groups that keep their mux are listed below. A gate's enable is the group's enable ORed with the group's synchronous reset where the group has one, so a gated register still sees the edges that reset it. The test enable of every functional gate is ``scan_en``, so in shift every gate passes scan_clk and every register behind a gate shifts in its chain (Modes). The divider gates have their test enable on ``scan_mode``.

Each SRAM wrapper gates its macro's clock with the chip enable of the same cycle, a held write included, so a macro sees an edge only for an access. The user-state chip enable is a register. The LLR banks' chip enable is one OR of registers (the packer's read and the write queue's count), and the IQ and symbol banks' is one AND-OR of registers (the compressor's read and bank select and the bank's held write), which synthesis maps into up to four cells with the inverters of the QN-only flops. A gated macro keeps its last read data through an idle cycle where the fakeram model would give an unknown value. The RTL uses read data only in the cycle after a read of the same bank, so no port sees the difference.

The gates, the flops or SRAM behind each, its enable as the RTL writes it, the share of its clock's edges in the power window (Power) at which it opens and the saving expected from it are in the table below. The expected saving is the release 1.0 power of the same flops or SRAM in the same window, times the share of cycles in which the gate is closed. For registers this leaves out the removed feedback muxes and the smaller tree below the gates, and for SRAMs it is an upper bound, since an access still costs its energy. In all, 46 gates serve 3,625 flops and 9 gates the SRAMs. All of them are on clk_core except ``u_apb.u_prdata_gate``, which is on pclk.

``u_regs.u_downgraded_gate`` clocks the 16 flops of ``downgraded_count``, and its enable is ``count_downgraded | core_reset | downgraded_clear``, so the counter also sees the edges that reset or clear it. The sustained workload downgrades no PRB, so the gate stays closed through the window, and release 1.0 had no such counter to save on.

.. include:: gated_groups.rst

These groups with an enable keep their feedback mux:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - ``u_packer.mac_tdata``, ``u_llr.llr_capture_data``, ``u_llr.llr_capture_tag``
     - 542
     - crossing registers on a divided clock. Their gate would hang on the divided branch, and the clock tree script hangs clk_core gates only. ``mac_tdata`` loads at 64% of the clk_div2 edges of the window and the capture registers at 90% of the clk_div4 edges
   * - ``u_packer.out_data``
     - 256
     - crossing register into clk_div2, loaded at every second edge in sustained traffic. In a trial layout of run gating-1 the clock tree script hung its gate on the east spur, and its registers came 58.6 ps after the clk_core mean, 379.7 ps from the port
   * - ``u_llr.entry_seq``, ``entry_closed_seq``, ``entry_closed_valid``
     - 714
     - 17 flops a slot, each slot loaded in 0.2% of the window. In a trial layout of run gating-1 the 42 gates, one a slot, and the delay buffers that level them took the clk_div2 branch about 48 ps later and the east crossing to 82.0 ps at SS
   * - ``u_llr.entry_done``, ``write_base``, ``llr_head_seq``, ``llr_head_closed_seq``, ``u_buffer.llr_queue_address``
     - 74
     - one flop a slot with four load conditions (``entry_done``), groups whose gate would save under 0.02 mW (``write_base``, the list head), and 8 flops loaded in 68% of the window
   * - ``u_regs.response_rdata``, ``u_apb.request_write``, ``request_address``, ``request_wdata``
     - 71
     - the APB handshake crossing. ``response_rdata`` takes counters that can change at the edge at which it loads, and behind a gate the simulator gave it their new value (below)
   * - ``u_ingress`` skid heads and spares (728 with ``re_tag``), ``u_sinr`` sums (72), ``u_exponent`` accumulators (42), ``u_buffer.sym_read_data`` (64), ``u_compressor.previous`` (96) and the compressor's job counters (13)
     - 1,015
     - load in most cycles of sustained traffic (``sym_read_data`` in 53% of the window), or their enable comes from the ports or through a deep compare
   * - ``u_packer.match_seq``, ``u_packer.header_exps``
     - 24
     - the enable runs from the LLR list heads through subtracts and compares, 10 to 15 levels and a wire across the block

Every gated group that release 1.0 already held loads on exactly its release 1.0 condition, except that at LANES = 3 two compressor slot pairs span two groups, so such a pair's gate opens for either slot and the slot that is not written keeps its value.

Release 3.1 gates two groups that release 3.0 kept, chosen by the power saved for each um2 of feedback muxes removed, within the half point of starting utilization that the floorplan check allows, and kept to gates whose registers the clock tree levels with the others (run gating-1):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_buffer.u_llr_queue_gate``
     - ``u_buffer.llr_queue_data``
     - 256
     - ``llr_write``
   * - ``u_llr.u_tag_gate``
     - ``u_llr.prb_tag``
     - 30
     - ``beat & first``

Each loads on exactly its release 3.0 condition, and each gate is on clk_core, the registers' own clock. Both groups take the clk_div4 capture registers, which change only at a clk_div4 edge, one core edge before either gate can open. The queue's enable runs from those registers through the 30-bit tag compare, with a clk_core period less the gate's lead. The change removes 42.1 um2 of synthesized cells at 0.8 ns, and the starting utilization falls from 53.10% to 52.91%.

In the simulator that runs the testbench, ``response_rdata`` behind a gate of its own took, at the edge at which the register file takes a read, a counter's value of that same edge rather than the value before it (run gating-1), although the two RTL descriptions load the same value at every edge. The cause in the simulator's ordering of the gated clock was not found, and the layout would take the value before the edge either way. A register therefore goes behind a new gate only where its data cannot change at an edge at which the gate opens.

The gate opens on its enable before the rising edge at its own clock pin, which comes earlier than the registers behind it by the gate and its local buffers, so an enable path has a period less that amount. The enables are register outputs or a few cells from them. Each gate is placed at the centre of the registers that it clocks (an SRAM gate at the macro's clock pin), and the tree is built to the registers behind the gates, the gate counting as one level, so insertion delay and skew are measured to the registers themselves.

Each clk_core gate gets its own tree first and is then hung on the trunk or the tree net that brings its registers level with the ungated registers, through a small buffer at a tap on that net's wires. The gate with the deepest tree below it would otherwise set the arrival of every register. Each SRAM gate drives its macro's clock pin through a BUFx12f at the pin, because the gate alone takes about 107 ps into the 25 fF pin at SS, and the SRAM gates are hung last with the 60 ps lead. The scan chains keep the flops of one gate together, so that a chain does not hop between branches that are hung apart.

Resets
------

rst_core_n is synchronized to clk_core in u_resets and drives a sequencer through the phases of the interface manual: quiesce, reset, park, release, clear and run. ASAP7 scan flip-flops have no asynchronous reset, so every reset inside the block is synchronous. presetn is synchronized to pclk and resets the APB slave alone. In scan shift the synchronizers are bypassed and the resets are held static by the ports.

Modes
-----

The block has two modes. In ``func`` scan_mode and scan_en are low. In ``shift`` both are high by case analysis, scan_clk clocks every register through the root muxes and the gates' test enables, and the 16 scan chains shift. scan_mode changes only while the clocks are stopped. After test, and at power-up, functional operation starts with both resets, rst_core_n and presetn, because scan shift, like power-up, leaves the APB side in any state, and a core reset alone does not reset it, so an APB access could then wait for ever.

Each scan chain stays within one clock domain. 13 chains hold the 6,593 clk_core flops of the design and the spare flops (Spare cells), balanced to within one flop of each other, and the clk_div2, clk_div4 and pclk flops have one chain each (260, 289 and 84). In release-5 the clk_core chains hold 515 or 516 flops, 6,702 in all. The domains stay apart because their flops lie far apart (the clk_div4 registers in the west strip, the clk_div2 registers under the MAC pins in the east, the APB registers in the south), and because a chain that passes between the gated divided branches and the clk_core branches would need a lockup latch at every change and hold on branches whose arrivals differ most at FF. The cost is shift time, because the clk_core chains are longer than an even spread of all flops over the 16 chains would make them. In release 1.0 the longest chain set 506 shift cycles per pattern against 451 for its 7,209 flops spread evenly, about 12% more tester time.

Latency
-------

The latency of a PRB is set by two things: the time its header needs behind an idle port, and the time at which the packet before it releases the port. Cycle 0 is the acceptance of the PRB's last RE, as under PRB timing. With the decision in cycle 7 the header enters the output buffer in cycle 9 (10 for an LLR PRB, whose header waits for the LLR match, and 11 for an LLR PRB whose LLRs complete at E = 8 or that is sent as symbols) and reaches the port at the next mac_clk edge after the clk_div2 output register has taken it. For an LLR PRB, E is the llr_clk edge that accepts its last LLR beat, counted in the same core cycles.

.. list-table:: Packet times behind an idle port at LANES = 4, in core cycles after the last RE
   :header-rows: 1

   * - mode
     - bank reads
     - header at the port
     - last word at the port
   * - IQ
     - 8 to 19
     - 12
     - 26
   * - symbols
     - 8 to 19
     - 12
     - 26
   * - LLR, LLRs stored
     - 9 to 19, every second cycle
     - 13
     - 26
   * - LLR, LLRs complete at E = 8
     - 10 to 20, every second cycle
     - 14
     - 28
   * - LLR sent as symbols
     - 8 to 19
     - 14
     - 26

At LANES = 3 an IQ payload is read in cycles 8 to 23 and its last word leaves in cycle 30. Each figure can grow by one cycle with the phase of mac_clk, except those of E = 8. E = 8 puts the last RE on an llr_clk edge, which is always a mac_clk edge, so that row has one phase only.

For a PRB that follows another one P cycles later, the header must also wait for the earlier packet's last word, and then for the next mac_clk edge, so the latency is max(H, L - P + 2), plus one for the mac_clk phase, where H is the PRB's own header time and L the earlier packet's last-word time. Sustained traffic has P = 12 at LANES = 4 and P = 16 for IQ at LANES = 3 (the pacing holds P at 48/LANES for IQ).

.. list-table:: Largest latency for each pair of consecutive modes, LANES = 4
   :header-rows: 1

   * - earlier PRB
     - IQ
     - symbols
     - LLR
   * - none, or an idle port
     - 13
     - 13
     - 15
   * - IQ
     - 18
     - 18
     - 18
   * - symbols
     - 18
     - 18
     - 18
   * - LLR, either payload
     - 18
     - 18
     - 18

A packet behind an idle port ends in cycle 26, or in cycle 28 when it carries LLRs that completed at E = 8, whose reads run to cycle 20. At the full rate the payload path has no spare cycle, so every packet that follows such an LLR packet at P = 12 ends in cycle 28 as well, whatever its mode. A pair with an earlier packet therefore gives 26 - 12 + 2 + 1 = 17, or 28 - 12 + 2 = 18 when the earlier packet ends in cycle 28, with no cycle for the phase, which E = 8 fixes. The worst pair is thus any two consecutive forwarded PRBs at the full rate after an LLR PRB of E = 8, at 18 for every pair of modes. At LANES = 3 the IQ pair gives 30 - 16 + 2 + 1 = 17, and since two last REs are at least 16 cycles apart there whatever the modes (Internal interfaces, pacing), an LLR packet of E = 8 holds the next header there only until cycle 28 - 16 + 2 = 14. The bound of 20 leaves 2 cycles. The testbench measures the latency of every forwarded PRB whose MAC port was ready from its first RE to its header, prints the largest value for each pair of modes, and drives every pair at the full rate in its sustained and mixed-mode runs. The ``workload`` run at LANES = 4 reached 17 for every pair with an earlier packet and 13 for an IQ PRB behind an idle port.

The LLR delivery window follows from the same budget. An LLR PRB whose last beat is accepted at an llr_clk edge E is read by clk_core at E + 1 and is complete in the LLR list a cycle later. The packer closes the window of a decision in cycle 9, so a last beat at E <= 8 is inside the window, and the LLR header then leaves in cycle 13 or 14 behind an idle port, and within the bound behind an earlier packet. The window is counted in core cycles, so it is 8.0 ns at 1.0 GHz and 6.4 ns at 1.25 GHz.

Power
-----

Power is measured over the sustained part of the testbench's ``workload`` run (seed 1, clk_core at 1.0 ns), from the first to the last of its 220 decisions. A decision is a clk_core rising edge at which ``dec_valid`` of the decision unit is high. The first decision comes at 1,569.5 ns and the last at 4,197.5 ns, so the window is 2,628 ns long and holds 2,629 clk_core edges, 219 PRB periods of 12 cycles. The whole run (7,079.7 ns) also holds the reset, the APB configuration and the drain after the last packet, in which registers and SRAMs are clocked but little data moves. The window is set as ``power.from_ns`` and ``power.to_ns`` in the sign-off configuration, and ``make power-window`` derives it again from a simulation of the run. Clock gating leaves the function at every port unchanged cycle for cycle, so the decisions and the window are the same in releases 1.0 and 1.1, and release 1.0 is measured in the same window as the baseline. The 1.25 GHz grade takes its window from the same run with clk_core at 0.8 ns, whose first and last decisions come at 1,546.0 and 3,648.4 ns, again 2,629 clk_core edges and 219 PRB periods, and ``signoff/patna_sfe-1250.toml`` holds it.

The static drop is analysed at the power of the window. Every macro carries the figure that the requirements give for the IR analysis on top of its own Liberty power, since the sign-off limits add it to each instance:

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - added for the drop, 1.0 GHz
     - added for the drop, 1.25 GHz
   * - fakeram_256x128
     - u_iq_bank0 to u_iq_bank3
     - 4.0 mW each
     - 5.0 mW each
   * - fakeram_256x64
     - u_sym_bank0, u_sym_bank1, u_llr_bank0, u_llr_bank1
     - 2.5 mW each
     - 3.125 mW each
   * - fakeram7_64x28
     - u_user_state
     - 0.5 mW
     - 0.625 mW

The figures at 1.25 GHz are the requirements' figures times 1.25, because an access costs the same energy and accesses come 1.25 times as often.

Gating an SRAM clock lowers only its Liberty power, so no macro falls below its figure. Power is reported for the kit cells (registers, clock tree and logic) and for the SRAMs apart, because the SRAM part rests on the fakeram views, which charge the clock pin at every edge whether the chip enable is high or not. A compiled SRAM that gates its own clock when deselected would not show that part. ``make power-breakdown`` gives both parts from a sign-off run.

In the window, release 1.0 (run power-3) draws 18.24 mW in the kit cells, 25.67 mW of SRAM Liberty power and 26.5 mW of the requirements' SRAM figures, 70.41 mW in all. The gated design of the release run release-3 draws 13.83 mW in the kit cells (24.2% less), 12.28 mW of SRAM Liberty power (an estimate, from the fakeram clock pin) and 52.60 mW in all, and drops 1.49% on VDD and 1.40% on VSS. The aim of a third less kit-cell power is not met (runs final-2 and final-4 give the causes). Release 2.0 (release-5) draws 14.08 mW in the kit cells, of which the 775 spare cells take 0.13 mW, 12.28 mW of SRAM Liberty power and 52.86 mW in all, and drops 1.57% on VDD and 1.16% on VSS. Release 2.1 (release-6) has the same figures. Energy per PRB is the power in the window times the PRB period of 12 core cycles (12.0 ns at 1.0 GHz, 9.6 ns at 1.25 GHz), which gives 634 pJ a PRB for release 2.1, 169 pJ of it in the kit cells.

Release 3.0 (release-7) is measured at each grade. At 1.0 GHz it draws 15.18 mW in the kit cells, of which the 613 spare cells take 0.11 mW, 12.33 mW of SRAM Liberty power and 54.00 mW in all, and drops 1.47% on VDD and 1.27% on VSS. At 1.25 GHz it draws 19.02 mW in the kit cells, 15.08 mW of SRAM Liberty power and 67.22 mW in all, and drops 1.84% on VDD and 1.59% on VSS. That gives 648 pJ a PRB at 1.0 GHz (182 pJ in the kit cells) and 645 pJ at 1.25 GHz (183 pJ), against release 2.1's 634 pJ. The kit cells draw 1.09 mW more at 1.0 GHz than in release 2.1. Of that, 0.70 mW is combinational logic, most of it in the compressor, the packer and the PRB buffer, 0.25 mW is clock tree (88 more leaf buffers), 0.10 mW is register switching and 0.07 mW is hold buffers, less 0.02 mW in the spares (run power-4, ``make power-split``).

Release 3.1 lowers the power of the same function in three steps, each bounded first by the split of release 3.0 (run power-4). The clock tree fills its free leaves to a slew of 60 ps and delays the free registers toward the latest gated branch (Clocks). It holds 834 cells against release 3.0's 701, most of the new ones small delay buffers ahead of the gates, and draws less, since its leaf buffers are smaller. Two kept groups go behind gates of their own, the LLR write queue's data word and ``prb_tag`` (Clock gating). A recovery stage after the routed round returns cells with setup slack to spare to a higher threshold voltage (below). In release 3.1's layout (run final-13) the kit cells draw 14.56 mW at 1.0 GHz, 0.62 mW less than release 3.0, and 18.26 mW at 1.25 GHz, 0.76 mW less. The registers take 6.23 mW, the clock tree 3.66 mW, the other logic 4.38 mW, the hold buffers 0.16 mW and the 632 spares 0.13 mW at 1.0 GHz (``make power-split``). The aim of 12.16 mW is missed again. What limits it is the flops that keep their clocks by the keep rules (3.46 mW at 1.0 GHz, 0.85 mW of it in the LLR slot entries, which load in 14.1% of the cycles but could not be gated within the crossing skew) and the tree above the gates, which toggles at every edge.

The recovery stage (``17_recover``) runs after the round on the routes, at 0.8 ns. It times one corner a session, as sign-off does: setup at SS in both modes, where it moves cells one threshold voltage up (SLVT to LVT to RVT) from the end with most setup slack, timing each swap again and keeping it only while every path through the cell and its drivers keeps 5 ps, and then hold at FF, where it takes back a swap that lowers the slack of an end that misses. A Vt swap keeps the cell's outline and pins, so no wire changes. Its floor check then times both grades one corner a session and fails on any end below 1 ps, or below 1.5 ps for an end at a port. It leaves the clock tree, the spares, the fixed cells, the LLR input cells with their hold buffers, and the paths between clk_core and the divided clocks untouched, the last because the hand-off parasitics read those paths up to 25 ps slower than sign-off's extraction and the crossing report is taken on them. In final-13 it kept 2,985 swaps (SLVT to RVT 631, LVT to RVT 2,218, SLVT to LVT 136), took the SLVT share from 8.5% to 5.9% and LVT from 10.7% to 3.7%, and left setup at +5.1 ps at SS at 0.8 ns and hold at +1.6 ps at FF.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only the power grid. The block is fed from a micro-bump array over it, on its M9 straps, as a chip can give it. The power bumps stand in seven columns 32.4 um apart that alternate between the nets, with VDD at x = 15.12, 79.92, 144.72 and 209.52 um and VSS at x = 47.52, 112.32 and 177.12 um. Along a column they are 43.2 um apart, VDD at y = 33.60 and 76.80 um and VSS at y = 12.00, 55.20 and 98.40 um. ``make feed-points`` finds the plan on the M9 straps of the grid, centred on the core, and writes the feed points into the sign-off configuration. Bumps of one net are therefore at least 43.2 um apart, and the nearest bump of the other net is 38.9 um away. Each of the 8 VDD and 9 VSS bumps lands on its M9 strap over 16 um, which the drop analysis takes as nine feed points 2 um apart.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - role
   * - M9
     - 4.0 um, one of each net every 21.6 um, the nets half a pitch apart
     - bump landing, vertical mesh
   * - M8
     - 1.8 um, one of each net every 10.8 um
     - horizontal mesh, below the 1.805 um width from which the layer wants two cuts
   * - M5 to M7
     - core straps; over the 64x28 SRAM its own M5 and M6 straps every 1.08 um and M7 straps every 2.16 um
     - down to the M1 and M2 rails and to the SRAMs' M4 supply pins

The grid was sized on release 1.0, which draws about 67.5 mW at the typical corner over the whole workload run, 96 mA per rail at 0.70 V. This is an estimate, from the fakeram views and the SRAM powers of the requirements. The limit of 3% per rail is 21.0 mV. Fed at points of pitch p, a mesh of sheet resistance R drops about (J p^2 R / 2 pi) ln(p / (sqrt(pi) a)) between them, with J = 4.1 uA/um2 and a the half-width of a feed. With one point a bump, 43 to 65 um apart for each net, the 1.6 um mesh of the first layout left too little of the 21 mV for the drop below it. That drop was worst at the 64x28 user-state SRAM, which draws 3.3 mW from 88 um2, about 13 times the block's mean density, through eight 96 nm M4 pins per net, so that SRAM has its own dense straps, and the M8 and M9 straps were made wider and denser. The worst points then lie in the mesh, 27 to 40 um from the nearest bump of their net. In the release run of release 1.0 (release-2) the static drop under its plan, with bump rows 0.80 um further north on the larger outline, was 10.0 mV (1.43%) on VDD and 9.3 mV (1.33%) on VSS over the whole run. Release 1.1 keeps the grid and is analysed at the power of the window (Power), where the release run release-3 drops 10.4 mV on VDD and 9.8 mV on VSS.

Spare cells
-----------

The base layers carry spare cells, so that a later change can be made in metal alone. The flow places them in a stage of its own (``7_spares``) after global placement and ahead of scan stitching, FIXED, and no later stage moves, resizes or removes them. A uniform set stands as identical groups of RVT cells on a grid over the whole standard-cell area. A local set of LVT logic cells lies between the register file and the decision unit, where fixes of the register map and of the decision land. The tie pairs of the version byte are placed in the same stage. Release 2.0 had the same uniform set and a local set sized from release 1.2's patch, 775 spares in all. The local set of release 3.0 is sized from what release 2.1's change took.

.. list-table:: Spare cells in run spares-2
   :header-rows: 1

   * - kind
     - cell
     - uniform group
     - uniform set
     - local set
     - total
     - area (um2)
   * - inverter
     - INVx1
     - 2
     - 92
     - 14
     - 106
     - 4.64
   * - NAND2
     - NAND2x1
     - 1
     - 46
     - 32
     - 78
     - 6.82
   * - NOR2
     - NOR2x1
     - 1
     - 46
     - 5
     - 51
     - 4.46
   * - AOI22
     - AOI22x1
     - 1
     - 46
     - 23
     - 69
     - 10.06
   * - OAI22
     - OAI22x1
     - 1
     - 46
     - 18
     - 64
     - 9.33
   * - XOR2
     - XOR2x2
     - 1
     - 46
     - 0
     - 46
     - 7.38
   * - buffer
     - BUFx4
     - 1
     - 46
     - 2
     - 48
     - 4.90
   * - scan flop
     - SDFHx1
     - 2
     - 92
     - 0
     - 92
     - 33.53
   * - tie-low
     - TIELOx1
     - 1
     - 46
     - 13
     - 59
     - 2.58
   * - all
     -
     - 11
     - 506
     - 107
     - 613
     - 83.70

.. image:: spares.png
   :width: 720

The routed layout of run spares-2 with its spare groups, version tie pairs and the reach of the local set, drawn by ``make spares-picture``.

Every uniform cell and every tie cell is the RVT cell (``_ASAP7_75t_R``). The logic cells of the local set are the LVT cells of the same footprint (``_ASAP7_75t_L``). In run spares-2 the spares are 613 of the 29,111 standard cells of the routed block (2.1%, with taps, fillers and macros left out) and 83.7 um2 of the 22,977 um2 core (0.36%). They count in the placed utilization and in the SLVT share, but not in the starting utilization, which is taken on the synthesized netlist.

Each group has a TIELOx1 of its own. The inputs of its logic cells and the D pins of its flops are tied to it, and every output is left open. The logic cells, the tie cells and their nets are dont_touch, so that repair can neither size, swap nor remove them. The flops cannot be dont_touch, because the tree builder and the scan stitch connect them. Every scan flop master (``SDF*``) is dont_use in each stage that repairs, so repair has no cell to which it could resize or swap a spare flop. The protection check (``make check-spare-protection``) reads the routed database and fails on a spare, a tie-low net, a version tie cell or the net of a used tie cell that is not dont_touch, and on a scan flop master that is not dont_use. In spares-2 it found 521 spare cells, 59 tie-low nets and the 16 version tie cells with their 16 nets dont_touch, and the 92 spare flops among 24 dont_use scan flop masters.

Uniform set
^^^^^^^^^^^

A uniform group holds two inverters, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, a BUFx4, two scan flops and its tie cell, 11 cells of 1.589 um2 that tie 19 pins. The XOR2x2 is used because it is narrower than the XOR2x1 in this kit. The cells are packed, widest first, into four rows 1.512 um wide, because the rows between the halos of IQ banks 1 and 2 are only 2.27 um wide and hold registers.

The groups stand on a staggered grid spread over the core from edge to edge. Seven rows, 17.69 um apart, hold alternately seven and six points 36.09 um apart, and the rows of six are offset by half a pitch, 46 points in all. The nearest neighbours of a point lie on the diagonals, 25.27 um away, so the grid is nearly a square lattice turned by 45 degrees, and every place in the core lies within 17.69 um of a point. A group on its point lies whole within 0.93 um more (half its diagonal), 18.6 um. A point in a macro or its halo takes the nearest free place in the rows, up to 17.3 um away, and its neighbours cover the space around the macro. The figure is therefore measured on the registers, each to the farthest corner of its nearest group. In run spares-2 it is 18.8 um after global placement and 18.9 um in the routed block, within the 20 um of the plan (18.8 um in the routed block of release 2.0's release run release-5). On the same global placement of release 2.0, six points a row (39 groups) left a register 19.6 um from its nearest group, too close to 20 um for the moves of later placement, and six rows 21.22 um apart (39 groups) left one 22.4 um away.

Local set
^^^^^^^^^

The local set holds the spares that release 2.1's change took, by kind (Metal-only revision), and half as many again, rounded up. The margin is what release 2.1's own count missed by: its plan expected about 40 cells, and the change took 61. The kinds are counted as the change took them, stand-ins included, because an AOI22 or OAI22 can again take a NOR2 or a NAND2 (Metal-only revision).

.. list-table:: Local set against release 2.1's change, run spares-2
   :header-rows: 1

   * - kind
     - taken by release 2.1
     - farthest from the register file, release 2.1 (um)
     - farthest from the decision unit, release 2.1 (um)
     - local set
     - farthest from the register file (um)
     - farthest from the decision unit (um)
   * - INVx1
     - 9
     - 10.5
     - 24.4
     - 14
     - 15.0
     - 15.1
   * - NAND2x1
     - 21
     - 14.0
     - 31.3
     - 32
     - 15.5
     - 14.8
   * - NOR2x1
     - 3
     - 13.2
     - 31.1
     - 5
     - 14.5
     - 15.6
   * - AOI22x1
     - 15
     - 14.3
     - 31.1
     - 23
     - 14.7
     - 15.4
   * - OAI22x1
     - 12
     - 14.1
     - 31.1
     - 18
     - 15.2
     - 15.2
   * - BUFx4
     - 1
     - 13.2
     - 31.3
     - 2
     - 13.5
     - 12.7
   * - all
     - 61
     - 14.3
     - 31.3
     - 94 and 13 tie cells
     - 15.5
     - 15.6

The distances run from the centre of each cell to the centre of the unit, the median place of its cells. Release 2.1's figures are measured that way on its routed layout, against the 30 um from the register file within which its spares were sought. The logic cells are LVT. At the 1.25 GHz grade every clk_core path has about 194 ps less than at 1.0 GHz. Release 1.2's counter strobe, built from new and sized cells, closed at +53.7 ps at 1.0 GHz, so the same path built from RVT spares up to 30 um away would end near -140 ps at 0.8 ns. ASAP7's LVT cells share the RVT footprints, so the faster cells cost no area, and the set is kept within 20 um of both the register file and the decision unit. A metal-only change of this layout is timed at both grades before it is offered for either.

The 94 logic cells tie 254 pins. They are dealt into 13 groups of at most 20 tied pins, each with its own tie cell. The kinds with four tied pins go first, and every cell goes to the group that ties the fewest pins so far, so that each group holds a mix. The groups stand on a 4 um grid centred midway between the register file and the decision unit (the median places of their cells after global placement). The points whose farther centre is nearest go first, and at equal distance those nearer to both. The stage fails if a cell lands more than 20 um from either centre. In spares-2 the two centres lie 18.4 um apart, and every local cell lies within 15.5 um of the register file and 15.6 um of the decision unit in the routed block, which leaves room for the centres to move in later placement. In release 3.0's routed layout (release-7) the centres lie 21.9 um apart, and every local cell lies within 16.4 um of the register file and 18.1 um of the decision unit. In release 3.1's (final-13) the local set holds 126 cells in 14 groups, and every local cell lies within 13.3 um of the register file and 17.0 um of the decision unit.

Release 3.1 gives the local set 17 spare flops (SDFHx1) and one spare clock gate (ICGx2), both LVT, so that a sequential change near the two units, of the size of release 1.2's gated 16-bit counter and its flag, can be built from spares there (design review of release 2.0, row F2). They stand in the same groups as the logic cells, within the same 20 um. The flops' D pins and the gate's ENA and SE pins go to the group's tie cell. The spare gate clocks nothing. The clock tree stage takes it off the clk_core net and hangs it on the tree where a functional clk_core gate's clock pin sits, so that a change that uses it finds its clock at the usual gate depth. The local set holds no XOR2.

Spare flops
^^^^^^^^^^^

A spare flop has D tied low, SE on scan_en like every swapped flop, and CLK on the ungated clk_core net of the free registers. The tree builder builds and balances it like every register, so a change that uses a spare flop ungated needs no new clock wiring. The stitch cuts the flops of each domain into stripes by place, so each spare flop joins the clk_core chain of its stripe. In spares-2 the 13 clk_core chains hold 6,685 flops, 514 or 515 each.

Version tie pairs
^^^^^^^^^^^^^^^^^

The version byte of ID comes from eight tie pairs (``u_regs.version_tie[N].u_tie_pair``), each a TIEHIx1 and a TIELOx1, one driving the bit and the other open, so that a change in metal can move any bit to the other cell. Which cell drives a bit follows from the RTL. The spares stage reports the cell that drives each bit and the byte that they give, and fails on a pair in which both cells or neither drive. In spares-2 the TIEHI cells of bits 1 and 2 drive, which gives 0x06. Each pair is placed side by side in one row, FIXED, at the middle of its two cells' global placement, within 0.14 um of it in spares-2. The cells and the net of the used one are dont_touch, because repair merges tie cells whose loads a neighbour can serve. A flow run without this stage lost the eight open cells at the scan stitch and two of the used ones in repair. The scan stitch now removes only the ties and buffers that held the scan outputs low in the RTL, named before the chains are stitched, so it can take neither a spare nor a tie cell of a pair.

Checks
^^^^^^

The floorplan check counts every spare by cell, Vt included, and the 16 tie cells in the routed database against this plan. It holds each spare to the cell of its kind and set (``spare_vt``), and each spare and tie cell to the place and cell that the spares stage gave it. Its bad cases lack one spare, lack one tie cell, and give one NAND2 of the local set the SLVT cell of its footprint, as a repair that swapped its Vt would leave it. The spare report (``make spare-report``) gives every spare by set and kind with its cell, Vt and count, and the local set by kind against release 2.1's change, as in the table above. It fails on a kind of the local set with fewer cells of the planned cell within 20 um of both units than planned, on a local cell out of that reach, on a spare off its planned cell, on a register more than 20 um from a whole uniform group, and on used spares that differ from a given count. Its bad cases put the local NAND2 cells into RVT, move one local group 25 um east, and hold the layout to one used inverter. The equivalence check of the placed netlist is unchanged, since with scan_en low nothing reads the spare flops.

Derivative patna_sfe_wide
-------------------------

``patna_sfe_wide`` 1.0 is release 3.1, and ``patna_sfe_wide`` 1.1 release 3.2, for a chip whose SRAM set offers the IQ buffer as two 256x256 single-port macros (``fakeram7_256x256``, 33.25 by 84 um, 512 data pins each on M4 at 0.144 um) instead of four 256x128. It takes release 3.1's place in the same package. Function, register map, ID (0x5FE0_0406 at LANES = 4), ports, pin positions and order, die, core, rows, power straps, bump plan, modes, the 1.0 GHz constraints, the latency of 18 core cycles and the throughput are release 3.1's. Only the PRB buffer (``rtl/wide/sfe_prb_buffer.v``) and its SRAM wrapper (``rtl/wide/sfe_sram_256x256.v``) differ, and the block holds seven macros instead of nine. The derivative is signed off at 1.0 GHz alone under ``signoff/patna_sfe_wide.toml``. It is built by ``make VARIANT=wide`` in ``build/wide`` with release 3.1's flow and settings, synthesis and repair aimed at 0.8 ns as for release 3.1, and only the memory settings of ``flow/settings_wide.tcl`` read over them. Release 3.1's own build reads none of the derivative's files. Version 1.1 keeps version 1.0's buffer, floorplan and settings and takes release 3.2's port mend, with one setting of its own for the clock tree (Clock tree). The figures of this section are version 1.0's, of runs wide-1 and wide-2, where no other run is named, and those of version 1.1 are in the releases document (run mend-2).

Organization
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - word
     - organization
   * - u_iq_bank0, u_iq_bank1
     - fakeram7_256x256
     - the RE pair (2k, 2k + 1), the even RE in bits 127:0 and the odd RE in bits 255:128
     - RE r of slot s in bank (r >> 1) & 1 at address 3s + (r >> 2)
   * - u_sym_bank0, u_sym_bank1, u_llr_bank0, u_llr_bank1, u_user_state
     - as release 3.1
     - as release 3.1
     - as release 3.1 (Memories)

A PRB takes three words in each IQ bank, so the sixteen PRB slots use 48 words of each bank, as in release 3.1. The compressor is release 3.1's and still asks for IQ by RE, with ``iq_read_bank`` = r mod 4 and ``iq_read_address`` = 3s + (r >> 2), so bit 1 of the bank field selects the wide bank and bit 0 the half of the word. Each RE pair is written once as one 256-bit word and, for an IQ packet, read once, so the IQ banks see half as many accesses as release 3.1's with 128-bit words.

Writes
^^^^^^

The macro has no write mask, so a word is always written whole. Each bank has a holding register with an address and two halves. The even RE of a pair loads the address and the low half, the odd RE loads the high half and sets the bank's pair flag (``iq_pair_pending``), and the pair is written in the first cycle after the odd RE in which the bank is not read. Reads take priority, and a bank is never read in two running cycles, so a pair is written at most two cycles after its odd RE. The bank's next even RE comes at least three cycles after that odd RE in a normal PRB, so the holding register is free by then.

A PRB that ends early can leave a pair waiting in bank 0 when the next PRB's RE 0 arrives for the same bank. The even RE therefore always loads the low half and clears the pair flag, discarding a pending pair, which can only belong to a dropped PRB. The odd RE's setting of the flag wins over the clearing by a write in the same cycle. The join is never stalled for a bank, so the ready signals at the ports are release 3.1's in every cycle. From the ports this case cannot be reached, because the ingress rejects the beat that carries an early tlast and the pacing keeps the next RE 0 at least three cycles after the last joined RE. The discard is checked on the buffer alone (Checks). The last write of a PRB is the pair (10, 11), one cycle after RE 11 as in release 3.1, so the latency table (Latency) is unchanged.

Reads
^^^^^

Every odd RE is the compressor's next IQ request after its even partner, at the same bank and address, at both LANES settings. At LANES = 4 it follows in the next cycle, and at LANES = 3 REs 3 and 9 come two cycles after their partners. The buffer therefore reads a bank only for an even request. It keeps the whole word in the read register, low half to ``iq_read_data`` and high half to ``iq_read_high``, and serves the odd request from ``iq_read_high`` without touching the bank. The choice is made from bit 0 of ``iq_read_bank``, a register output of the compressor, so each bank's chip enable stays one gate from registers (``iq_read_hit | iq_pair_pending``) and settles ahead of the SRAM gate's lead. At LANES = 4 a bank is read once in every four cycles and written once in every four, and a held write waits at most one cycle. At LANES = 3 the reads of a PRB fall in cycles 0, 2, 5, 8, 10 and 13 of 16.

A read never meets a pending pair: a PRB's last pair is written by cycle 3 after its last RE, its first read comes at cycle 8, and a dropped PRB is never read. The wide buffer therefore has no path from the holding register to the read data, where release 3.1's buffer answers a read of a held address from its holding register. Two assertions in the buffer state these invariants in every simulation from the first core reset on: an odd request follows its even partner at the same bank and address, and no read address equals a pending pair's.

Clock gating of the buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^

The IQ part of the buffer is gated by the rule of Clock gating. Its gates, with the shares that ``make VARIANT=wide enable-shares`` measures in the power window of the workload run at 1.0 ns (2,629 clk_core edges, run wide-2), are:

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - gate
     - flops or SRAM behind it
     - enable
     - share of the window's clk_core edges
   * - ``u_buffer.g_iq[0].u_hold_low_gate``
     - 136 (iq_hold_address, iq_hold_low)
     - ``iq_load_low[b]``, an even RE for the bank
     - 24.9%
   * - ``u_buffer.g_iq[1].u_hold_low_gate``
     - 136 (iq_hold_address, iq_hold_low)
     - ``iq_load_low[b]``
     - 25.0%
   * - ``u_buffer.g_iq[0].u_hold_high_gate``
     - 128 (iq_hold_high)
     - ``iq_load_high[b]``, an odd RE for the bank
     - 25.0%
   * - ``u_buffer.g_iq[1].u_hold_high_gate``
     - 128 (iq_hold_high)
     - ``iq_load_high[b]``
     - 25.0%
   * - ``u_buffer.u_iq_high_gate``
     - 128 (iq_read_high)
     - ``iq_data_valid & ~iq_data_odd``, the cycle after an even request
     - 16.9%
   * - ``u_buffer.u_iq_read_gate``
     - 128 (iq_read_data)
     - ``iq_data_valid``, the cycle after any request
     - 33.7%
   * - ``u_buffer.u_iq_bank0.u_macro_gate``
     - fakeram7_256x256
     - ``ce`` = ``iq_read_hit[0] | iq_pair_pending[0]``
     - 33.4%
   * - ``u_buffer.u_iq_bank1.u_macro_gate``
     - fakeram7_256x256
     - ``ce`` = ``iq_read_hit[1] | iq_pair_pending[1]``
     - 33.4%

In the same window release 3.1's four ``g_iq[b].u_hold_gate`` (136 flops each) open at 24.9% to 25.0% of the edges, its four IQ macro gates at 33.4% each, and its ``u_iq_read_gate`` at 33.7%. The derivative has one gate more on registers (47 against 46) and two fewer on SRAMs, 58 with the four divider gates. Each wide bank opens as often as a release 3.1 bank, so the IQ macros see half of release 3.1's clock edges.

These IQ registers of the buffer keep a feedback mux or clock freely:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - registers
     - flops
     - reason
   * - ``u_buffer.iq_pair_pending``
     - 2
     - one flop a bank with a reset, a set by the odd RE and a clear by the even RE or the write, in that priority, which a gate enable would have to repeat. Below the 8 flops of the gating rule
   * - ``u_buffer.iq_data_valid``
     - 1
     - the registered ``iq_read``, loaded at every edge. It is the enable of both read gates
   * - ``u_buffer.iq_data_bank``, ``u_buffer.iq_data_odd``
     - 2
     - no enable: they take bits 1 and 0 of ``iq_read_bank`` at every edge, and the read register's select needs them in the cycle after each request

Floorplan
^^^^^^^^^

The two IQ banks form one facing pair in the northeast, bank 0 MY with its pins east and bank 1 R0 with its pins west, round one channel. The row keeps release 3.1's west edge, the first step of the 0.432 um macro grid east of the symbol pair. The LLR, symbol and user-state macros keep release 3.1's places.

.. list-table:: Macros of the derivative (lower left corner, um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
   * - u_iq_bank0 (fakeram7_256x256)
     - MY, pins east
     - 88.128
     - 15.120
   * - u_iq_bank1 (fakeram7_256x256)
     - R0, pins west
     - 145.152
     - 15.120
   * - u_llr_bank0, u_llr_bank1
     - R0
     - 23.760
     - 58.320 and 10.800
   * - u_sym_bank0, u_sym_bank1
     - MY and R0
     - 43.200 and 68.688
     - 56.160
   * - u_user_state
     - R0
     - 57.024
     - 36.720

The IQ buffer's 789 registers (both holding registers, the read word and the pair flags) are placed in the channel, all but 5 at the chosen width. That is about 9 flops a um of its 84 um height against 3 to 5 in each of release 3.1's two channels, and the channel takes 1,046 data and control pins on M4 at 0.144 um, twice release 3.1's pin density. The two wide macros are 0.38 um narrower than four 256x128, so the channel and the east strip share what release 3.1 gave to two channels, a pair gap and the strip. Trial layouts at 10.382, 17.726, 20.750 and 23.774 um, each through the detailed route, all ended with no overflow and no violation of the detailed route, in the channel or at the IQ pins (run wide-1), so the router limits none of these widths. The width is set at 23.774 um (``iq_channel``), the one of the two widths taken through the whole flow whose layout met every clock target, with the least crowded channel of the trials (fullest gcell 71.2% of the tracks on M2 to M7). The east strip keeps 40.298 um (``east_strip``), against release 3.1's two channels of 10.496 um, a pair gap of 6.608 um and a strip of 36.092 um. Widths step by 0.432 um on the macro grid.

The macros take 8,482.7 um2 against release 3.1's 8,514.7 um2. The synthesized derivative has 23,617 cells (release 3.1: 23,543) with 3,650.3 um2 of standard cells, and starts at 52.80% at release 3.1's outline (run wide-1), 0.11 point below release 3.1's 52.91% and inside the floorplan check's half point of 53%.

Clock tree
^^^^^^^^^^

The tree is built by release 3.1's script with seven macro clock pins instead of nine. The IQ banks' pins are hung ahead of the clk_core register mean, as release 3.1's are, for the SRAMs' 50 ps hold. On the routed layout of run wide-2 the clock report gives, at SS against release 3.1 (final-13):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 3.1
     - derivative
     - limit
   * - clk_core insertion
     - 334.8 ps
     - 309.4 ps
     - 350 ps
   * - clk_div2 and clk_div4 insertion
     - 340.1 and 326.3 ps
     - 316.5 and 297.7 ps
     - 420 ps
   * - skew within clk_core (FF)
     - 67.5 ps (54.7 ps)
     - 55.3 ps (51.7 ps)
     - 80 ps
   * - worst skew at the crossing registers (FF)
     - 22.6 ps (21.2 ps)
     - 32.4 ps (30.3 ps)
     - 80 ps, aimed at 40 ps
   * - IQ bank clock pins ahead of the clk_core mean (FF)
     - 46.7 to 61.3 ps (25.0 to 37.2 ps)
     - 65.6 and 69.7 ps (41.0 and 44.3 ps)
     - 

The gates of the hold registers lie within 9 ps of the clk_core mean. The latest registers of the domain are the packer's buffer words behind its four buffer gates (309.4 ps), as in release 3.1.

The packer's 128 ``llr_low`` registers lie from the south edge to the north of the east strip, most of them along the south edge. In version 1.1's placement the gate ``u_packer.u_low_gate`` came out near their north end, and its subtree took the clk_core insertion to 357.5 ps and the skew to 82.7 ps at SS (run mend-1), as a subtree of the same gate did in the 20.750 um trial of run wide-1. The tree stage therefore places the gates that ``gates_at_registers`` names at the middle of their registers' bounding box before it builds their trees, and the derivative names this one. Version 1.1 then meets the clock targets with 342.3 ps of insertion and 66.3 ps of skew at SS (run mend-2). Release 3.2 names no gate.

Power grid and drop
^^^^^^^^^^^^^^^^^^^

The grid is release 3.1's, with the same straps, feed points and bumps. The wide macros bring their supplies as M4 straps over their whole width, as the 256x128 do, and the macro grid takes them in its cell list (``sram_grid_cells``). The requirements give no drop figure for a 256x256, so each wide bank carries 8.0 mW on top of its Liberty power, the two 256x128 banks that it replaces at the same bits per second (``power.macro_mw`` of the sign-off limits). The macros' total for the drop stays 26.5 mW. A wide bank carries twice the power of a release 3.1 bank over the same height, 2.86 against 2.85 uW per um2 of outline, so the drop is read at the IQ banks as well as at the worst point of each rail.

In run wide-2 the sign-off run's drop analysis gives 1.55% on VDD and 1.20% on VSS at the worst points (release 3.1: 1.78% and 1.07%). Both lie in the IQ channel, 2.6 um east of bank 0, among hang buffers of the clock tree. ``make bank-drop`` reads the same analysis at the banks. The solver gives one node for each supply terminal of an instance, and no cell stands inside a macro, so the drop within a bank's outline is the drop at the bank's own node:

.. list-table:: Static drop at 1.0 GHz, run wide-2 against release-8 (estimates, from the fakeram views)
   :header-rows: 1

   * - point
     - VDD, release 3.1
     - VDD, derivative
     - VSS, release 3.1
     - VSS, derivative
   * - worst point of the rail
     - 1.78%
     - 1.55%
     - 1.07%
     - 1.20%
   * - IQ banks
     - 0.78%, 0.84%, 0.52%, 0.72% (banks 0 to 3)
     - 0.92%, 0.79% (banks 0 and 1)
     - 0.70%, 0.56%, 0.68%, 0.39%
     - 0.61%, 0.67%

The wide banks drop at most 0.08 point more on VDD than release 3.1's worst bank, far inside the 3% limit. The drop along a macro's own M4 straps is not resolved by the analysis.

Checks
^^^^^^

The derivative's own checks are release 3.1's checks of the layout at 1.0 GHz (floorplan, reset state, divider, scan, SLVT share, spares and their protection, the recovery floor, the clock and crossing reports), each with its failing case, and the proofs of the wide buffer against release 3.1 in ``checks/wide.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it shows
   * - ``check-wide-lockstep``
     - the derivative's RTL runs beside release 3.1's (46a44a8) over the twelve testbench runs, the wrap run and a drop run at 1.0 ns, LANES 4 and 3, every output port compared in every cycle
   * - ``check-wide-lockstep-bad``
     - copies with a stale high half, a pair written with the previous low half, and a join stalled on a waiting pair each stop the lockstep
   * - ``check-wide-buffer-drop``, ``check-wide-buffer-drop-bad``
     - the buffer alone meets a pending pair at every drop size (2, 6 and 10 REs) and LANES setting and reads every word back whole. Copies that lose the pair or write the previous low half fail it
   * - ``check-wide-assertions-bad``
     - each of the two assertions fails a testbench run on a copy that breaks its invariant
   * - ``wide-reset-random``
     - the locked testbench's reset_random run from ten random start states
   * - ``wide-bank-accesses``
     - one read for each pair read and one write for each pair written, 225 reads and 660 writes a bank in the workload run
   * - ``eq-wide``
     - every unit but the PRB buffer is equivalent to release 3.1's
   * - ``wide-scan-root``
     - the root clock mux in scan mode, which the locked testbench does not reach

The floorplan check holds the channel and the east strip to their settings within half a grid step. ``make bank-drop`` needs a finished sign-off run, so it runs after sign-off and is not one of the own checks. The locked testbench passes unchanged on the derivative's RTL and netlists in its sign-off run (run wide-2).

Releases
--------

Every release is a commit and is rebuilt from it, on a clone with an empty build folder, by the command of its release run. The history of releases 1.0 to 3.2, with each commit, run, figures and rebuild command, is in the PATNA-SFE releases document. Release 3.0 has release 2.1's function and ID at both grades, so software cannot tell the two apart, and release 2.1's base layers take no further metal change (integration notes, Changes in release 3.0). Release 3.1 (commit 46a44a8, run release-8) has release 3.0's function and ID in a new layout for lower power, and release 3.0's base layers take no metal change (integration notes, Changes in release 3.1). The derivative ``patna_sfe_wide`` 1.0 (commit fa334bb, run release-9) is release 3.1 with two 256x256 IQ banks (Derivative patna_sfe_wide). Release 3.2 and the derivative 1.1 (commit 9876685, run release-10) mend two faults at the ports of both, in new layouts, with the same ID (integration notes, Changes in release 3.2), so software cannot tell release 3.2 from release 3.1.
