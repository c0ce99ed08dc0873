route-3: feed points on the strap crossings, clock leaves priced as M5
======================================================================

The whole flow again on a later edit of the RTL (``rtl/sfe_resets.v``), with two changes: the clock leaves were priced as M5 wire in every estimate after placement, and sign-off was given a feed point at every crossing of an M9 and an M8 strap of the same net (``power-1.rst``). One whole sign-off run followed, with ``--record``.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - note
   * - clock tree, repaired
     - +31.5
     - +5.4
     - 1,988 hold buffers, 292 other buffers
   * - global route, repaired
     - +73.5
     - +8.5
     - 824 more hold buffers; congestion 0 on every layer
   * - ECO stage, extracted
     - +100.5
     - +4.7
     - nothing fails

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  exceptions   1 of 3 items passed
           fail reasons: 1 of 14 exceptions have no reason ...: set_false_path at constraints/func.sdc:120
   SIGNOFF FAIL patna_sfe (not signed off): 26 passed; failed: electrical, exceptions
   setup_slack_ns=0.09921 hold_slack_ns=0.004647 power_mw=67.377

The drop now passes. The structure and crossings checks, which failed in route-2, passed on the edited RTL.

The scan outputs had meanwhile been put behind AND gates with scan_mode in the scan stitching. Case analysis holds those gates low in functional mode, so the port buffering of the placement passed over them, and 15 of the 16 scan outputs were driven by their gates directly. The placement now buffers every output that is left driven by anything but a buffer, and holds those buffers with dont_touch. The exceptions on scan_out that sign-off flagged were taken out of ``constraints/func.sdc`` by its owner after this run had read it.

The SRAM clock pins were still 66 to 111 ps ahead of the clk_core mean on the extracted routes (``check-clock-report``, slow corner), against the 40 ps that the PATNA-SFE specification (Clocks) asks for. Pricing the leaves as M5 had moved the estimate the wrong way for the hung pins: the tree builder's leaves got faster, while the long wires from the trunk to the SRAM pins still routed faster than estimated. route-4 corrects the arrivals on the routes.
