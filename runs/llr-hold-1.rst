llr-hold-1: hold buffers of the LLR inputs, release 1.2 against release 2.0
============================================================================

Release 2.0 carries 127 hold buffers on the LLR inputs where release 1.2 carried 59. This run traced them in both routed databases and timed every LLR end with the flow's timer. ``make llr-hold-trace`` (``checks/llr_hold.tcl`` and ``checks/llr_hold_table.tcl``) ran at commit 2863eda with two threads, on a build of release 2.0 (``LLR_NEW_FLOW``) and a build of release 1.2's commit 0d42c74 (``LLR_OLD_BUILD``). The GDS and slow SPEF of each build have the SHA-256 that its release manifest gives, so the databases are those of release-5 and release-4. The target took 1.5 minutes.

A hold buffer is a cell that the flow's repair named ``hold`` and a number. Each of the 544 LLR inputs is followed through combinational cells to the first register, and a buffer belongs to the LLR inputs when it lies on that way. The 288 ends are ``u_llr.llr_capture_data`` (256), ``llr_capture_tag`` (30), ``llr_capture_last`` and ``llr_capture_valid``. Each routed database was timed one corner a session on the SPEF that its own flow wrote, ``16_eco.spef`` for release 2.0 and ``eco.spef`` for release 1.2. The repair session on the global routes, where both releases placed almost all of these buffers, was timed again on ``11_cts_repair.odb``, with the constraints read as each flow read them. Its hold WNS and TNS per scene for the whole design equal those of the stage's own report in both releases:

.. code-block:: text

   release 2.0, 12_global_route before repair     release 1.2 (release 1.1's flow), the same
   scene       hold WNS    hold TNS              scene       hold WNS    hold TNS
   func_slow       -0.3        -0.8              func_slow       32.1         0.0
   func_fast      -19.0      -519.6              func_fast        0.9         0.0
   shift_slow     -71.8     -2362.5              shift_slow      -8.3       -74.4
   shift_fast     -48.5     -2230.7              shift_fast      -4.4       -13.1

Where the buffers are
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - LLR hold buffers
     - 59 (55 on the global routes, 4 in release 1.1's round on the routes)
     - 127 (all on the global routes)
   * - cells
     - 37 BUFx2, 22 BUFx4 (RVT)
     - 61 BUFx2, 66 BUFx4 (RVT)
   * - reached from llr_tdata and llr_tvalid, llr_tuser and llr_tvalid, llr_tlast and llr_tvalid
     - 18, 36, 2
     - 69, 47, 2
   * - reached from llr_tdata or llr_tuser alone
     - 0, 3
     - 5, 4
   * - capture registers behind a buffer (data, tag, last)
     - 17 (9 of 64 LLRs), 25, 1
     - 68 (18 of 64 LLRs), 27, 1
   * - LLR inputs with a buffer on their way
     - 87 of 544
     - 173 of 544

The counts equal the LLR inputs' class in the run record release-5 (Hold buffers by cause). Of the 127, 118 lie behind the enable mux of a capture register and so also delay llr_tvalid (56 of 59 in release 1.2). All of them serve hold in shift mode, and no LLR end needed a buffer in functional mode in either release.

Cause
-----

In shift the LLR inputs count, like every test input, from the register nearest the scan_clk mean with a minimum delay of 0, while the capture registers take scan_clk through the clk_div4 gate and its branch. In functional mode they count from llr_clk at its pin, which the tree hangs 25 ps after the clk_div4 mean at SS (``forwarded_clock_lag``), and the LLR ends keep at least 28.4 ps at FF on release 2.0's routes. Without their buffers the tag ends take 28.9 to 33 ps at FF from port to register (an input buffer and the AO32 enable mux), and the data ends of the buffered LLRs 34 ps and more, while hold asks for 32.2 ps on average and up to 35.1 ps at those ends in shift. Where the reference register sits therefore decides how many ends need a buffer.

The rise comes from the reference register of the repair on the global routes. Release 1.1's flow read the constraints before it defined the scenes or estimated any wire, and counted the shift inputs from ``u_regs.forwarded_iq[10]``, which on that stage's estimate lay 10.1 ps after the scan_clk mean at FF and 5.7 ps after it at SS. Release 2.0 reads them on the routes' estimate (run record hold-3, Fix), and its pick ``u_packer.llr_low[51]`` lies within 0.1 ps of the mean at both corners. The clk_div4 registers sat within 1 ps of the scan_clk mean at FF in both sessions. The capture registers therefore came 23.6 ps after their reference at FF in release 2.0's repair, against 14.9 ps in release 1.1's, and 96 ends fell below the 5 ps margin at FF instead of 31 (83 instead of 35 at SS). Release 1.1's sign-off shows that its flow read these ends too well, since the first try of final-4 failed hold in shift on two LLR ends, at SS and at TT (run record final-4, First try).

The global route estimate adds about as much again. On the extracted routes the references of both releases lie at the scan_clk mean, and the clk_div4 registers come 10.6 ps ahead of it at FF in release 2.0 (7.0 ps in release 1.2). The repair's estimate had put them 0.9 ps ahead, so it prices the clk_div4 branch about 9.7 ps later against the rest of the tree at FF and 7.9 ps at SS. Most of release 2.0's LLR buffers are margin on the final routes. Without them, 3 ends would miss at FF by at most 3.6 ps and 13 at SS by at most 6.9 ps, and with them the LLR ends keep 10.2 ps (FF) and 15.2 ps (SS) in shift. In release 1.1 the late reference cancelled the estimate by chance, and release 1.2's LLR ends kept only 3.3 and 5.3 ps.

Floorplan and pins did not change the picture. The pins are release 1.2's, and the capture registers lie in the same west crossing region (x 2.2 to 21.6 um), 36.4 um from their pins on average against 36.9 um. The buffered ends lie nearer their pins than the others (32.9 against 38.1 um), so they have the shortest wires. The clk_div4 gate moved 2.7 um north. ``forwarded_clock_lag`` and the port register groups are unchanged. One tree change touches these ends. The llr_clk gate now hangs on the trunk with no delay buffer, where release 1.2 had three, and llr_clk reaches its port 5.2 ps later at SS but 17.0 ps later at FF, as a branch of fewer cells speeds up less at FF. That helps only the functional ends, and it was not traced further.

From ``make llr-hold-trace`` (figures in ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-4)
     - release 2.0 (release-5)
   * - LLR hold buffers, capture registers behind them
     - 59, 43
     - 127, 96
   * - shift reference of the repair on the global routes
     - ``u_regs.forwarded_iq[10]``
     - ``u_packer.llr_low[51]``
   * - reference after the scan_clk mean, FF and SS
     - +10.1, +5.7
     - -0.1, +0.1
   * - ends below the 5 ps margin, shift FF and SS
     - 31, 35
     - 96, 83
   * - hold fix per end below the margin, shift FF, mean and most
     - 2.6, 7.1
     - 7.7, 14.6
   * - hold fix per end below the margin, shift SS, mean and most
     - 5.6, 13.3
     - 7.0, 17.3
   * - capture after the reference, shift FF (late against early)
     - 14.9
     - 23.6
   * - routes, llr_clk port arrival (early), FF and SS
     - 167.2, 286.5
     - 184.2, 291.7
   * - routes, clk_div4 capture arrival (late), FF and SS
     - 181.2, 307.4
     - 186.2, 314.2
   * - routes, clk_div4 registers against the scan_clk mean, FF and SS
     - -7.0, +16.6
     - -10.6, +11.6
   * - routes, worst LLR hold, functional FF and SS
     - +11.4, +49.3
     - +28.4, +54.2
   * - routes, worst LLR hold, shift FF and SS
     - +3.3, +5.3
     - +10.2, +15.2
   * - routes, ends that would miss without their buffers, shift FF and SS
     - 24 (up to 9.0), 23 (up to 15.2)
     - 3 (up to 3.6), 13 (up to 6.9)
   * - routes, worst LLR setup, functional SS
     - +1,387.6
     - +1,359.5
   * - capture registers from their pins, mean and most (um)
     - 36.9, 64.6
     - 36.4, 63.4

Arrivals on the routes are from the corner port. The arrivals against the mean are midway between early and late, as the reference is picked.

For the 1.25 GHz grade
----------------------

Hold at these ends does not depend on the clk_core period, since shift runs on scan_clk and the functional ends count from llr_clk. It depends on the split between the clk_div4 branch and the scan_clk mean, and on the delay of the port to register cells.

- These paths need no speed. Their worst setup is +1,359.5 ps at SS, and the faster grade takes 800 ps of clk_div4 period and returns 24 ps of uncertainty, which leaves about +580 ps (by subtraction, not timed). The input buffers, the saturation and enable cells behind the LLR pins and the 127 hold buffers (RVT) should be kept out of every Vt swap and upsizing. A faster cell there shortens a path that is level with its need at FF in shift.
- Each picosecond by which the rest of the tree gets earlier against the clk_div4 branch is taken from all 288 ends in shift, because their reference sits at the scan_clk mean. The clk_div4 branch is mostly cells (five delay buffers, a hang buffer, the gate and three tree levels), so a swap that speeds the clk_core tree more than this branch costs the LLR ends hold. In functional mode the same holds for the llr_clk branch against the clk_div4 registers, where the ends keep 28.4 ps at FF.
- If the faster layout repairs hold on the global routes as release 2.0 does, about as many LLR buffers should be expected, since the estimate reads the clk_div4 branch about 9.7 ps late at FF. On the extracted routes only 3 (FF) and 13 (SS) ends need a fix.

Failed or unchecked
-------------------

- Release 1.2's SPEF was written by release 1.1's flow with the router's own extractor, which gives the cuts no resistance (run record hold-3, Causes). Release 2.0's was written with OpenROAD's extractor and the kit's via resistances. Routed figures of the two releases therefore rest on different extractions. Sign-off's extraction, TT and sign-off itself were not run.
- The buffers' share of a path runs from the pin that drives the first hold buffer to the output of the last one. "Would miss without their buffers" takes the wire that the buffers replaced as having no delay, and no end was re-timed with its buffers removed.
- Release 1.1's tree repair, which read the placement estimate, was not reproduced. Its database holds no LLR buffer.
- final-7's 21 LLR buffers were not traced, since its databases were not kept.
- The sessions on the global routes match the stages' reports for the whole design. The flow keeps no per-end figures to compare the LLR ends with.
