route-2: first routed block and first whole sign-off
====================================================

The flow from synthesis to the ECO stage, the GDS and the hand-off views, with the crossing regions of route-1's fix, followed by one whole sign-off run. It showed that the block closes timing at both corners after routing with margin, and that the supply feed points given to sign-off decide the drop.

Two tries came before it. In the first, six markers were left by the router at the clock, reset and scan clock pins in the southwest corner: the pins had been placed by hand at y = 0, half outside the die and off the M5 track grid (``Outside Die``, ``RightWayOnGridOnly``). They are now placed with ``place_pin -force_to_die_boundary``. In the second, filler placement stopped with no filler for the SLVT rows, since the repair had put LVT and SLVT cells in the rows: fillers of all three flavors are now given.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - note
   * - clock tree, before repair
     - +72.8
     - -39.1
     - hold misses at 4,372 ps of TNS (func, SS)
   * - clock tree, repaired
     - +33.6
     - +5.3
     - 2,175 hold buffers, 381 other buffers
   * - global route, repaired
     - +57.4
     - +8.0
     - no overflow
   * - detailed route
     - 
     - 
     - 0 markers after the third pass
   * - ECO stage, extracted
     - +65.3
     - +7.8
     - nothing fails, so no round was made

Figures of the flow's own timing (both modes, both corners, 5% OCV, flow extraction); the ECO stage's lines are from ``reports/eco_timing.txt``.

Sign-off
--------

The whole run took 25 minutes. Its figures that bear on the layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       19 of 19 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7903 % (at most 3), 26.5 mV at u_decision.u_user_state.u_macro (64.339, 50.64)
           fail drop/VSS: 4.9537 % (at most 3), 34.7 mV at u_decision.u_user_state.u_macro (64.339, 50.256)
   setup_slack_ns=0.083001 hold_slack_ns=0.005575 power_mw=67.66 clock_skew_ns=0.0406 port_skew_ns=0.0301

The drop failed with two feed points on each M9 strap, 54 um apart along it and away from the M8 straps; ``power-1.rst`` derives the pitch that replaced them. Sign-off's structure and crossings checks also failed, on the RTL: six unread ``apb_pwdata`` bits, and reset synchronizer first stages in ``u_ingress`` that feed more than one flip-flop. Both are listed in ``signoff/pending`` for the owners of the RTL.

Own checks on the same database (``make check-clock-report``, slow corner):

.. code-block:: text

   clk_core       7125    243.1    265.0    277.0      350
   clk_div2        260    250.7    253.4    259.2      420
   clk_div4        289    243.1    248.7    252.1      420
   LLR word, valid, last, tuser clk_div4  clk_core    1654    -26.8
   output word, valid, last     clk_core  clk_div2     543    +21.4
   mac_tready capture           clk_div2  clk_core    1301    -16.1

The SRAM clock pins came out 43 to 101 ps ahead of the clk_core mean, against the 40 ps that the PATNA-SFE specification (Clocks) asks for, because placement estimates priced every clock wire at the platform's 51 ohm/um and the long wires to the SRAM pins routed far faster. route-3 prices the clock leaves as M5.

Unchecked
---------

The RTL changed between route-2 and route-3 (``rtl/sfe_resets.v``), so route-2's figures are of an older netlist.
