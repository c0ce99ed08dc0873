PATNA-SFE integration notes
===========================

These notes are for the chip that carries one ``patna_sfe`` of release 1.1. Release 1.1 keeps the function, ports, registers, clocks, modes and constraints of release 1.0 (commit 62ec90e) and gates the clocks of rarely written register groups and of the nine SRAMs, which lowers the block's power. It replaces release 1.0 without a change to the logic around it, but its outline is smaller and its pins lie elsewhere (see Changes from release 1.0). The ports and registers are given in the interface manual, and the structure and budgets in the specification.

The views of release 1.1 come from its release run, release-3, at the release commit, and ``release/MANIFEST.rst`` lists them with their sizes and checksums. Figures marked final-3 are from the last layout before the release run. That layout has the floorplan, pins, macros, power grid and bump plan of the release run and differs from it only in the clock tree, so the release run's own figures replace the ones marked final-3.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - netlist
     - ``release/patna_sfe.v``
     - flat, without tap and filler cells
   * - constraints
     - ``release/patna_sfe_func.sdc``, ``release/patna_sfe_shift.sdc``
     - the block's own constraints, written back by the timer with the clock tree built
   * - abstract
     - ``release/patna_sfe.lef``
     - 220.86 by 110.43 um, signal pins on M5 (north and south) and M4 (east and west), supply pins on M9, obstructions over the whole outline on M1 to M9
   * - timing models
     - ``release/patna_sfe_slow.lib``, ``release/patna_sfe_fast.lib``
     - SS and FF, each written in a session of its own, without the drivers of the ports
   * - layout
     - ``patna_sfe.gds`` (``make handoff``)
     - the SRAMs are held as their abstracts
   * - parasitics
     - ``patna_sfe_slow.spef``, ``patna_sfe_fast.spef`` (``make handoff``)
     - one set of extraction rules, so the two files hold the same values

The functional SDC sets the port drivers with cells of the slow RVT library, so it reads only where that library is loaded. The timing models are written from a copy without those lines, because the drivers belong to the chip.

Clocks
------

clk_core enters at the southwest corner from the chip PLL at 1.0 GHz. The block makes its own divided clocks on its clk_core tree and forwards two of them: mac_clk (500 MHz) to the inter-site Ethernet MAC on the east edge and llr_clk (250 MHz) to the demapper on the west edge. Insertion delay from the clk_core port to the register clock pins:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - clk_core
     - 6,576
     - 252.2, 273.6, 287.3
     - 161.7, 178.0, 189.9
   * - clk_div2
     - 260
     - 274.8, 278.2, 283.1
     - 168.3, 171.2, 178.0
   * - clk_div4
     - 289
     - 269.5, 277.5, 280.3
     - 157.1, 163.6, 166.2
   * - pclk, from the pclk port
     - 84
     - 290.9, 298.9, 299.8
     - 180.2, 185.1, 185.9

The chip balances its clk_core tree against the mean clk_core insertion at each corner. pclk is asynchronous to every other clock, and scan_clk is used only in scan shift.

The MAC and demapper interfaces are timed against their forwarded clocks at the block's pins, so the chip must route mac_clk and llr_clk alongside their buses, matched to them, and time the MAC and the demapper from those clocks and not from the PLL. A rising edge of llr_clk is always a rising edge of mac_clk and of clk_core. The forwarded clocks stop low while the block parks its divider during a core reset, and restart together on a common rising edge. A receiver must accept a stopped clock that only lengthens a period.

In the timing models every arc is related to clk_core or pclk, because the forwarded clocks are made inside the block. A chip that times the MAC and demapper ports against the models must therefore give the MAC side a multicycle of 2 for setup and 1 for hold, and the demapper side 4 and 3, as ``tests/cases/handoff_wrapper.sdc`` does.

Port budgets
------------

All budgets are at the block's pins, at SS, 0.63 V and 100 C.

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

rst_core_n and presetn are asynchronous, active low, and synchronized inside. rst_core_n must be held low for at least 4 clk_core cycles with clk_core running, and for at least 20 at power-up, and presetn for at least 4 pclk cycles with pclk running. A core reset quiesces the ports before any logic enters reset, parks the divider, releases the logic, clears the 64 user-state words and raises the readies last, about 100 core cycles after the reset ends. Every register then holds its reset value and every user's state is cleared. Software must then program the thresholds and grant credit before any PRB is forwarded, since every user starts with no credit.

If a packet is open when a core reset starts, the block closes it with an abort word (mac_tlast and mac_tuser high) provided that the MAC accepts a word within 8 core cycles of the start of the quiesce phase. A MAC that holds mac_tready low through that time sees the packet end without its last word, so the MAC receiver must then be reset together with the block from the same rst_core_n.

An APB reset alone leaves the core running with its configuration. The response of an access in flight at the reset is lost.

Equalizer and demapper
----------------------

The equalizer sends the three streams of a PRB with one tag, and the demapper sends the LLRs of a PRB with the same tag. The tag's 8-bit sequence number must count PRBs in the order in which the equalizer sends them and wrap at 256, because the block orders PRBs by it. LLRs are forwarded only if the demapper delivers the last LLR beat of a PRB within 8 core cycles (8 ns) of the last RE of that PRB at the equalizer ports. LLRs that come later are discarded and the PRB's equalized symbols are sent in their place. The demapper may send LLRs for every PRB. Those of PRBs that are not forwarded as LLRs are discarded inside the block.

Scan
----

Shift needs scan_mode and scan_en high and scan_clk running at up to 100 MHz, with clk_core and pclk stopped. scan_mode may change only while all clocks are stopped, and after test functional operation starts with a core reset. Every chain inverts, because the scan flops have only QN. Each scan_out is held low while scan_mode is low.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - scan_in[0] to scan_in[12]
     - clk_core
     - 505 or 506 each, 6,576 in all
   * - scan_in[13]
     - clk_div2
     - 260
   * - scan_in[14]
     - clk_div4
     - 289
   * - scan_in[15]
     - pclk
     - 84

Chain N runs from scan_in[N] to scan_out[N]. The longest chain sets the shift cycles per pattern. The order of the flops in each chain is in the run's ``reports/scan_chains.txt``.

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
     - 34.40, 77.60
   * - VSS
     - 47.52, 112.32, 177.12
     - 12.80, 56.00, 99.20

The M9 straps are 4.0 um wide and run north to south, one of each net every 21.6 um, VDD at x = 15.12 + 21.6k um and VSS at x = 4.32 + 21.6k um. Fed this way, the block drops 10.0 mV (1.43%) on VDD and 9.3 mV (1.33%) on VSS at about 67.5 mW (estimates, see below). The resistance of the bumps, of any redistribution layer and of the package is not in that figure. It adds to the block's drop and must come from the chip's budget. A coarser array, or a missing or shifted bump, is not covered.

SRAMs
-----

The nine SRAMs are fakeram macros: four 256x128 (``u_buffer.u_iq_bank0`` to ``3``), four 256x64 (``u_buffer.u_sym_bank0``, ``1``, ``u_buffer.u_llr_bank0``, ``1``) and one 64x28 (``u_decision.u_user_state``). Their Liberty views are typical only, and sign-off derates them by 10%. Their LEF abstracts have pins and obstructions but no layout, so the GDS holds each SRAM as its abstract, and their power is the fakeram Liberty power plus the macro powers of the requirements. Every figure that involves an SRAM (its timing, the block's power and the drop) is therefore an estimate. The chip must replace each of them by a compiled memory of the same ports and size, with its own layout and timing at SS and FF, and then repeat the timing, the drop analysis and DRC and LVS of the block.

Known weaknesses
----------------

- The SRAM views are typical only and have no layout (see above).
- The divided clocks are balanced at SS. At FF clk_div4 arrives about 14 ps and clk_div2 about 7 ps ahead of the clk_core mean, and llr_clk reaches its port 15 ps ahead of the clk_div4 registers, which costs hold buffers at the LLR inputs.
- The longest scan chain holds 506 flops, about 12% more shift cycles than evenly spread chains would need, because each chain keeps to one clock domain.
- The slow and fast SPEF are extracted with one set of rules, so minimum and maximum RC differ only through the libraries.
- The drop figure assumes ideal bumps at the stated points.
- Two mutants of the RTL survive that change nothing at the ports (``u_sinr.log_done`` stuck at 1, ``u_packer.out_valid`` inverted while the output stage is not loaded).
- In the open timer, the shift constraints leave the registers behind the functional clock gates untimed, because a gate whose test enable is held high passes no rising edge there. The shift SDC must be read in a timer that propagates a clock through such a gate.

Release 1.1 in work
-------------------

These notes and ``release/`` describe release 1.0. Release 1.1, which main holds and which is not released yet, gates the clocks of rarely written register groups and of the SRAMs (specification, Clock gating) and changes the outline to 220.86 by 110.43 um. Its bump plan keeps the seven columns at the same x, with VDD bumps at y = 33.60 and 76.80 um and VSS bumps at y = 12.00, 55.20 and 98.40 um. scan_en must be low in functional operation, since it is the test enable of every functional clock gate. A compiled SRAM that replaces a fakeram receives a clock that already runs only in cycles with its chip enable high.

