cts-1: clock tree trials on the place-2 database
================================================

Four ways of building the clock tree were tried on the placed database of place-2, each timed at the slow corner on placement estimates. They decided the structure that the flow now builds in ``flow/cts.tcl``: an SLVT trunk from the corner to the middle of the die, trees built below it, and the gates and SRAM clock pins hung on the register tree by hand.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core latency (ps)
     - divided clocks
     - outcome
   * - tree built from the port, no trunk
     - 304 to 318 (builder)
     - gates tapped 161 ps before the last register
     - balanced, but no trunk, and the root mux sat 62 um from the port, beside the scan clock pin
   * - trunk of four RVT BUFx16f, one every 56 um, trees on its last net and on each gate output
     - 336 to 414 (timer, with derates)
     - clk_div2 108 ps and clk_div4 170 ps behind their gates, not balanced
     - over the 350 ps limit; each trunk stage took 34 to 58 ps at SS
   * - trunk held with dont_touch, tree built from the port
     - up to 4,722
     - none
     - the builder stops at a held net and leaves all 6,562 sinks on the trunk's last net
   * - SLVT trunk of three BUFx16f on M6 and M7 with a double width and spacing rule, SLVT tree, gates and SRAMs hung by arrival
     - 248.9 mean
     - clk_div2 251.3, clk_div4 252.9 mean
     - kept

The builder balances a gated branch against the rest of the tree only when it builds the whole clock itself. With the trunk kept, the trees below each gate are built apart, and the gate's clock pin then has to be moved up the register tree until its registers arrive with the clk_core registers. ``flow/cts.tcl`` does this by query: it takes the latest tree net that brings the gate's registers (or the forwarded clock's port buffer, or an SRAM pin) no later than the target, and makes up the rest with small delay buffers. The tolerance is 8 ps.

Lines from the last trial (``build/pd_cts``, placement estimates, SS):

.. code-block:: text

   clk_core: 6576 sinks, mean arrival 257.5 ps
   clk_div2: gate on clock_trunk5596 and 1 delay buffers, 260 registers, mean arrival 251.3 ps
   clk_div4: gate on clock_trunk5595 and 4 delay buffers, 289 registers, mean arrival 252.9 ps
   mac_clk: gate u_clocks.u_mac_gate.u_icg on clock_trunk5596 and 2 delay buffers, 253.2 ps at the port buffer
   llr_clk: gate u_clocks.u_llr_gate.u_icg on clock_trunk5595 and 4 delay buffers, 245.0 ps at the port buffer

Other findings
--------------

In shift mode both root muxes pass scan_clk, so the APB registers and the core registers that they exchange the handshake with are one clock there. With the pclk tree at 57 ps and the core tree near 250 ps, shift-mode hold missed by up to 173 ps on ``u_regs.u_request_sync.meta`` and on the ``apb_prdata`` outputs. Delay buffers after the pclk mux now bring the pclk registers level with the core registers (five buffers in route-2).

The builder copies gates of the clock network unless told not to (19 copies in the first trial), so the RTL's clock gates are kept with an option in ``tools/hooks/cts.tcl``.

Unchecked
---------

These trials ran on placement estimates only; none was routed.
