route-4: clock arrivals corrected on the routes
===============================================

The whole flow on the RTL of route-3, with three changes. A clock ECO stage (``flow/clock_eco.tcl``) measures the clock arrivals on the extracted routes and puts delay buffers ahead of each SRAM clock pin and divider gate that came out early. The outputs that case analysis holds, the scan outputs behind their scan_mode gates, get a buffer at placement. The slew and capacitance limits of the nets that case analysis holds (scan_en and scan_mode) are repaired and checked with the case analysis lifted, since the timer gives those nets no slew otherwise. One whole sign-off run followed, with ``--record``.

Clock ECO
---------

The tree is balanced on placement estimates, by which the wires from the trunk to the SRAM clock pins are slower than they route. On the routes of route-3 the SRAMs were 66 to 111 ps ahead of the clk_core mean. The clock ECO stage compares each with the target of 40 ps ahead and adds as many delay buffers (BUFx2, SLVT, about 17.5 ps each at SS) as fit into the difference, then routes the touched nets again. From ``reports/eco_clock.txt`` (slow corner, flow extraction), the difference from the target before and after:

.. list-table::
   :header-rows: 1

   * - pin
     - before (ps)
     - delay buffers
     - after (ps)
   * - u_iq_bank0
     - +32.3
     - 1
     - +14.6
   * - u_iq_bank1
     - +33.8
     - 1
     - +17.4
   * - u_iq_bank2
     - +43.1
     - 2
     - +2.4
   * - u_iq_bank3
     - +40.8
     - 2
     - +1.3
   * - u_llr_bank0
     - +63.4
     - 3
     - +10.5
   * - u_llr_bank1
     - +48.6
     - 2
     - +10.7
   * - u_sym_bank0
     - +61.8
     - 3
     - +8.9
   * - u_sym_bank1
     - +79.6
     - 4
     - +0.6
   * - u_user_state
     - +23.9
     - 1
     - +1.8
   * - clk_div2 registers
     - +7.5
     - 0
     - +4.5
   * - clk_div4 registers
     - +12.0
     - 0
     - +6.9

A positive figure is early. The SRAMs are now 40 to 58 ps ahead of the clk_core mean at SS and 20 to 39 ps at FF (``check-clock-report``).

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - note
   * - clock tree, repaired
     - +49.3
     - +5.3
     - 
   * - global route, repaired
     - +98.3
     - +8.4
     - 1,892 and 578 hold buffers after the tree and on the routes, 467 other buffers; congestion 0 on every layer
   * - detailed route
     - 
     - 
     - 0 markers after the sixth pass
   * - ECO stage, extracted
     - +115.0
     - +6.8
     - nothing fails and no limit is broken, so no round was made

Sign-off
--------

The whole run took 20 minutes and passed every check that applies (``runs/signoff.csv`` holds its figures):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       19 of 19 items passed
   SIGNOFF PASS patna_sfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
   * - setup slack, func, SS
     - +122.2 ps
   * - hold slack, worst (shift, FF)
     - +6.6 ps
   * - hold slack, func, FF
     - +8.4 ps
   * - clock latency (largest mean arrival, any clock and mode)
     - 276.5 ps
   * - clock skew
     - 33.4 ps
   * - skew at port registers
     - 27.1 ps
   * - clock slew at registers, TT
     - 29.9 ps
   * - power, TT, sustained workload (estimate)
     - 67.41 mW
   * - static drop, worst rail
     - 2.36% (16.5 mV)
   * - placed cells, cell area, utilization
     - 33,564, 5,094.8 um2, 58.1%
   * - wire, vias
     - 351,068 um, 373,305

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock-report``, SS and FF
     - CLOCK REPORT PASS: clk_core at most 266.6 ps from the port, the divided clocks 258.8 ps; spread within each domain 15.2 ps or less; crossing pairs within 11.3 ps at SS and 25.4 ps at FF
   * - ``check-crossing-report``, SS and FF
     - CROSSING REPORT PASS, see the crossing report in ``doc/``
   * - ``check-clock-report-bad``, ``check-crossing-report-bad``
     - both fail on a constraint file in which clk_div4 is named otherwise, reporting the empty domain and its crossing groups
   * - ``check-floorplan``
     - CHECK FLOORPLAN PASS, starting utilization 52.99% against 53%
   * - ``timing``, ``check-constraints-bad``, ``eq``, ``early``
     - passed

Unchecked
---------

The SPEF of the hand-off views is the flow's own extraction with the kit's one set of rules, so the slow and fast files are the same. The GDS carries the SRAMs as their LEF abstracts, since the fakerams have no layout.
