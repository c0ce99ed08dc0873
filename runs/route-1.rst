route-1: crossing regions too full, global route overflows
==========================================================

The first run of the whole flow from synthesis to global route, with the crossing regions of ``flow/global_place.tcl`` in place. Each region held its divided clock's registers, its gate, the forwarded clock's gate and port buffer, and the clk_core registers within three cells of a divided register. The run stopped in global routing.

Failure
-------

.. code-block:: text

   west_crossing: 289 registers, 594 of 627 clk_core partners, 2.16 to 21.60 um
   east_crossing: 260 registers, 258 of 258 clk_core partners, 185.20 to 221.94 um
   8% of the die asks for more than detailed routing can fill, up to 153% near (22.8, 104.9) um.
   Routing has little room in the area from (0.0, 0.0) to (23.9, 112.0) um: 2656 nets must cross
   its edge, and at these settings the router counts 2666 tracks across it.
   Global routing finished with congestion.

At three cells the west partners included most of the LLR slot tables (``u_llr.entry_seq`` and its neighbours), which the placer had put east of the LLR banks. Pulled into the 19.4 um strip beside the 512 LLR input pins, they needed more tracks across the strip's edge than the LLR banks leave. The east region held only registers that were already there, and the same placement without regions had routed with no overflow (trial global route on the cts-1 database).

Fix
---

The partners are now the clk_core registers within two cells of a divided register, which in the west is ``u_llr.llr_space`` alone (the register that drives llr_tready), and none in the east, where the output stage and its core side lie in the strip anyway. The west region also starts at the bottom edge of the LLR banks, so that the clock root and the trunk's first buffer can sit in the southwest corner: the detailed placer keeps cells out of a region that they are not members of, and had pushed the root mux to the region's edge at x = 21.6 um.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - west region partners
     - 594
     - 1
   * - west region
     - x 2.16 to 21.60, full height
     - x 2.16 to 21.60, y from 10.80
   * - global route
     - overflow, stopped
     - no overflow
