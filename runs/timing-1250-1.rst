timing-1250-1: release 2.1 at 1.25 GHz by path class
=======================================================

Release 2.1's routed ECO layout was timed at the 1.25 GHz grade before any closure work, to see which path classes fail and by how much. The layout is the ECO layout in main's build folder (``eco/flow/16_eco.def``), and sign-off's export of it is the same DEF, byte for byte, in this run and in the sign-off of ``patna_sfe-metal1`` that gives the 1.0 GHz figures. Sign-off's timing group ran on it with the 1.25 GHz configuration::

    signoff run signoff/patna_sfe-1250.toml --only timing --out build/so-1250-timing -j 4

It ran at commit bdc5924 and took 15 minutes. The tables below come from ``make timing-classes CLASSES_BUILD=<main's build folder>`` (``checks/timing_classes.mk``), which reads both sign-off runs and times the layout again at both grades in sessions of its own, at commit 2e67127.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 196 s
           fail setup/func/SS: -0.10729 ns (at least 0), u_regs.cfg_shift[1]$_DFFE_PP_/QN to u_decision.ram_wdata[23]$_DFF_P_/D; 800 of 15486 endpoints miss, by 18.01 ns in all
           note: paths that touch fakeram7_64x28, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.8 setup_slack_ns=-0.10729 hold_slack_ns=0.000106 timed_endpoints=31579 exceptions=12 excepted_endpoints=194 max_delays_ns=0.8
   SIGNOFF FAIL patna_sfe-1250 (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

The parasitics, electrical, corners, constrained, clocks, exceptions and sdc checks of the group passed.

Setup and hold
--------------

Every figure is sign-off's, from its table of slacks per end (``timing/MODE/CORNER/sta.tsv``). Failing ends count every end with a negative slack, ports included, and TNS sums the negative slacks.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup at 1.25 GHz
     - TNS
     - failing ends
     - setup at 1.0 GHz
     - hold at 1.25 GHz
     - hold at 1.0 GHz
   * - func, SS
     - -107.3 ps
     - -18,007.4 ps
     - 800
     - +86.7 ps
     - +24.1 ps
     - +24.1 ps
   * - func, FF
     - +115.0 ps
     - 0
     - 0
     - +309.0 ps
     - +0.1 ps
     - +0.1 ps
   * - shift, SS
     - +4,872.7 ps
     - 0
     - 0
     - +4,872.7 ps
     - +14.8 ps
     - +14.8 ps
   * - shift, FF
     - +5,303.9 ps
     - 0
     - 0
     - +5,303.9 ps
     - +0.1 ps
     - +0.1 ps

From sign-off's reports:

.. code-block:: text

   func/SS/setup.rpt   Startpoint: u_regs.cfg_shift[1]$_DFFE_PP_    Endpoint: u_decision.ram_wdata[23]$_DFF_P_    -0.1073   slack (VIOLATED)
   func/FF/setup.rpt   Startpoint: eq_sym_tvalid                     Endpoint: u_ingress.sym_spare[32]$_DFFE_PP_     0.1150   slack (MET)
   func/SS/hold.rpt    Startpoint: eq_iq_tuser[14]                   Endpoint: u_ingress.iq_spare[142]$_DFFE_PP_    0.0241   slack (MET)
   func/FF/hold.rpt    Startpoint: u_ingress.iq_head[67]$_DFFE_PP_   Endpoint: u_ingress.re_iq[67]$_DFF_P_          0.0001   slack (MET)
   shift/SS/hold.rpt   Startpoint: llr_tuser[15]                     Endpoint: u_llr.llr_capture_tag[15]$_DFFE_PP_   0.0148   slack (MET)

Hold is unchanged at both corners in both modes, end for end: no end's hold slack moved by 0.01 ps. A hold check compares launch and capture on the same edge, the hold uncertainty is 10 ps in both grades, and the port references do not move, so the period does not enter it. Shift mode has its own constraints, which the grade does not change, so its setup is also unchanged.

The loss is the period
----------------------

Each of the 14,165 ends captured by clk_core in a setup check (max_delay ends left out) lost exactly 194.0 ps of slack against 1.0 GHz: the minimum, median and maximum of the shift per end are all 194.0 ps, which is the 200 ps of period less the 6 ps of uncertainty. Every clk_core end that had less than 194 ps at 1.0 GHz now fails, 800 in all, and no end of another capture clock fails. The crossings from clk_div4 and clk_div2 lose the same 194 ps, because their capture edge is the next clk_core edge.

.. list-table:: Setup slack at SS of the ends captured by clk_core
   :header-rows: 1

   * - slack (ps)
     - ends at 1.0 GHz
     - ends at 1.25 GHz
   * - below -175
     - 0
     - 0
   * - -175 to -150
     - 0
     - 0
   * - -150 to -125
     - 0
     - 0
   * - -125 to -100
     - 0
     - 3
   * - -100 to -75
     - 0
     - 11
   * - -75 to -50
     - 0
     - 51
   * - -50 to -25
     - 0
     - 244
   * - -25 to 0
     - 0
     - 491
   * - 0 to +25
     - 0
     - 625
   * - +25 to +50
     - 0
     - 698
   * - +50 and above
     - 14,165
     - 12,042

.. image:: ../doc/slack_1250.png
   :width: 900

``doc/slack_1250.png`` carries the bins on to +300 ps on a logarithmic count axis, so that the 1.0 GHz distribution shows 194 ps to the right of the 1.25 GHz one.

Path classes
------------

Each end is classed by its worst path, with the rules of ``checks/timing_classes.rules`` on the start and end point names and the launch and capture clocks (Checks, Timing by path class). Every one of the 15,783 ends lands in exactly one class. The divided-clock registers of the crossings from clk_core are reached first by their ports or the reset block, so each crossing is also timed on its own, from the registers of its launch clock outside the reset block.

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - failing
     - worst slack (ps)
     - TNS (ps)
     - worst at 1.0 GHz (ps)
   * - SRAM read, from a fakeram output
     - 184
     - 1
     - -21.9
     - -21.9
     - +172.1
   * - running exponent maximum
     - 127
     - 0
     - +191.3
     - 0
     - +385.3
   * - decision and configuration
     - 972
     - 116
     - -107.3
     - -3,525.7
     - +86.7
   * - clock-gate enables
     - 56
     - 7
     - -34.1
     - -133.9
     - +159.9
   * - clk_div2 to clk_core
     - 108
     - 23
     - -45.3
     - -378.2
     - +148.7
   * - clk_div4 to clk_core
     - 1,022
     - 248
     - -73.4
     - -5,486.0
     - +120.6
   * - equalizer ports (eq_*)
     - 666
     - 190
     - -51.1
     - -3,812.2
     - +142.9
   * - LLR ports (llr_*)
     - 288
     - 0
     - +589.0
     - 0
     - +1,365.0
   * - MAC ports (mac_*)
     - 517
     - 0
     - +85.3
     - 0
     - +294.4
   * - APB ports (apb_*)
     - 78
     - 0
     - +5,137.0
     - 0
     - +5,137.0
   * - resets
     - 273
     - 5
     - -32.9
     - -80.9
     - +161.1
   * - the rest
     - 11,492
     - 210
     - -102.0
     - -4,568.6
     - +92.0
   * - all
     - 15,783
     - 800
     - -107.3
     - -18,007.4
     - +86.7

.. list-table:: The crossings on their own, each end's worst path of the crossing
   :header-rows: 1

   * - crossing
     - ends
     - failing
     - worst slack (ps)
     - TNS (ps)
     - worst at 1.0 GHz (ps)
   * - clk_core to clk_div2
     - 259
     - 0
     - +219.9
     - 0
     - +407.9
   * - clk_div2 to clk_core
     - 273
     - 25
     - -45.3
     - -393.5
     - +148.7
   * - clk_core to clk_div4
     - 1
     - 0
     - +500.8
     - 0
     - +676.8
   * - clk_div4 to clk_core
     - 1,103
     - 250
     - -73.4
     - -5,585.6
     - +120.6

The larger groups of failing ends, by their registers:

.. list-table::
   :header-rows: 1

   * - class
     - start
     - end
     - ends
     - worst (ps)
   * - decision
     - ``u_regs.cfg_shift``
     - ``u_decision.ram_wdata``
     - 16
     - -107.3
   * - decision
     - ``u_regs.access_address``
     - the nine counters (the clear of release 2.1)
     - 59
     - -105.6
   * - decision
     - ``u_regs.access_address``
     - ``u_regs.response_rdata``
     - 28
     - -33.7
   * - clk_div4 to clk_core
     - ``u_llr.llr_capture_tag``
     - ``u_llr.entry_seq``, ``entry_closed_seq``, ``entry_done``, ``entry_closed_valid``
     - 239
     - -73.4
   * - clk_div4 to clk_core
     - ``u_llr.llr_capture_tag``
     - ``u_buffer.llr_queue_address``
     - 8
     - -43.3
   * - clk_div2 to clk_core
     - ``u_packer.mac_ready_capture``
     - ``u_packer.out_data``
     - 23
     - -45.3
   * - equalizer ports
     - ``eq_iq_tvalid``, ``eq_sym_tvalid``, ``eq_gn_tvalid``
     - the skid spares ``u_ingress.*_spare``
     - 187
     - -51.1
   * - clock-gate enables
     - ``u_compressor.shift_word_end``
     - the gates of ``u_packer.g_buffer``
     - 4
     - -34.1
   * - resets
     - ``u_resets.reset_active``
     - ``u_regs.downgraded_count``
     - 5
     - -32.9
   * - the rest
     - the compressor lanes' ``shifted_i``, ``shifted_q`` and ``shift_*`` flags
     - ``u_packer.out_data``
     - 62
     - -79.0
   * - the rest
     - ``u_compressor.data_symbols``, ``data_phase``, ``data_exps``
     - the compressor lanes' ``shifted_i``, ``shifted_q``
     - 78
     - -60.0
   * - the rest
     - ``u_ingress.re_index``
     - ``u_sinr.gain_sum``, ``noise_sum``
     - 16
     - -74.7
   * - the rest
     - ``u_llr.match_next``
     - ``u_llr.llr_head_seq``, ``llr_head_closed_seq``
     - 15
     - -61.5
   * - the rest
     - ``u_buffer.iq_data_held``, ``iq_data_bank``
     - ``u_buffer.iq_read_data``
     - 20
     - -38.0
   * - the rest
     - ``u_compressor.g_lane[].u_lane.shifted_i``
     - ``u_packer.g_buffer[].buffer_data``
     - 10
     - -15.8

Worst path of each class
------------------------

The paths come from the timing session of ``make timing-classes``, which reads sign-off's SPEF and libraries and matches sign-off on every end (below). Latencies are the clock arrivals at the launching and capturing register (for a port, at the reference register of its input delay, or the forwarded clock at its pin). Cells count the stages after the launching register or port, with the buffers and inverters among them in brackets. Cell delay includes the clock-to-output delay, and wire delay is the sum of the net delays. The full stage tables, with fan-out, load, Vt and the distance from each driver to its load, are written to ``build/timing_classes/stages.rst``.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - launch, capture latency (ps)
     - cells
     - cell, wire delay (ps)
   * - decision: ``cfg_shift[1]`` to ``ram_wdata[23]``
     - -107.3
     - 316.5, 253.3
     - 23 (3)
     - 807.6, 7.3
   * - rest: ``u_llr.free_slot[0]`` to ``u_llr.stored[5]``
     - -102.0
     - 314.7, 264.9
     - 15 (2)
     - 846.4, 2.3
   * - clk_div4 to clk_core: ``llr_capture_tag[12]`` to ``entry_seq[10][5]``
     - -73.4
     - 315.5, 263.3
     - 13 (5)
     - 772.5, 13.1
   * - eq: ``eq_iq_tvalid`` to ``u_ingress.iq_spare[138]``
     - -51.1
     - 303.2 and 450 input delay, 228.5
     - 7 (5)
     - 255.8, 15.7
   * - clk_div2 to clk_core: ``mac_ready_capture`` to ``out_data[22]``
     - -45.3
     - 316.4, 261.8
     - 12 (4)
     - 722.1, 42.1
   * - gate: ``shift_word_end`` to the ``g_buffer[3]`` gate
     - -34.1
     - 316.3, 136.7
     - 7 (2)
     - 513.7, 46.4
   * - resets: ``reset_active`` to ``downgraded_count[7]``
     - -32.9
     - 321.1, 254.8
     - 10 (5)
     - 731.3, 19.8
   * - SRAM: ``u_user_state`` ``rd_out[0]`` to ``u_decision.difference[11]``
     - -21.9
     - 235.4, 250.7
     - 15 (3)
     - 787.6, 5.8
   * - MAC: ``mac_tready`` to ``mac_tdata[152]``
     - +85.3
     - 319.4 and 1,000 input delay, 271.8
     - 8 (4)
     - 362.8, 24.3
   * - exponent: ``u_ingress.re_valid`` to ``u_exponent.layer[0].bits[0]``
     - +191.3
     - 318.4, 269.3
     - 7 (5)
     - 530.6, 20.1
   * - clk_core to clk_div2: ``out_force`` to ``mac_tdata[152]``
     - +219.9
     - 310.5, 271.8
     - 7 (3)
     - 438.2, 23.3
   * - clk_core to clk_div4: ``llr_space`` to ``llr_tready``
     - +500.8
     - 313.2, 267.8
     - 1 (0)
     - 131.5, 0.3
   * - LLR: ``llr_tvalid`` to ``llr_capture_data[200]``
     - +589.0
     - 329.8 and 1,800 input delay, 269.8
     - 11 (9)
     - 609.0, 24.4
   * - APB: ``apb_penable`` to ``u_apb.request_wdata[8]``
     - +5,137.0
     - 331.8 and 4,000 input delay, 291.5
     - 10 (7)
     - 481.9, 5.5

Read stage by stage, the failing classes fall into three kinds.

Deep logic that is already fast. The decision path is 23 cells of the average update (a full-adder and majority chain, then the write-back mux), 17 of them SLVT, with no stage over 86 ps (the ``FAx1`` sum) and 7.3 ps of wire in all. The capture register sits 63.2 ps earlier in the tree than ``cfg_shift[1]``, of which the common path gives back 28.4 ps. The SRAM path is the user state's 239.8 ps clock-to-output (typical-only view, an estimate) and a ripple of eleven ``FAx1`` stages, eight of them LVT. The worst of the rest is the LLR slot count, ``free_slot`` through seven AO, OA and OR cells and five ``FAx1`` carries into ``stored``, all RVT and LVT. These two are left to Vt, while the decision path has little Vt left to give.

Wide fan-out and long wire. ``eq_iq_tvalid`` arrives 753.2 ps into the cycle (450 ps after the reference register's 303.2 ps) and drives 98 skid spares through a buffer of fan-out 40 (74.6 ps) and a hold buffer (29.7 ps), into port registers that the tree hangs 45 ps early (capture latency 228.5 ps). The clk_div2 path fans the captured mac_tready out twice to 26 loads and crosses 61.6 um to ``out_data``. The clock-gate enable of ``g_buffer[3]`` crosses 60 to 92 um three times (46.4 ps of wire) and meets an 81.5 ps setup at a gate whose clock arrives 179.6 ps before that of the launching flop.

Structure. The clk_div4 crossing is the 30-bit tag compare from ``llr_capture_tag``, 13 cells with fan-outs of 16 and 18, and its capture side is 52.2 ps earlier than the launch. The reset class and the 59 counter ends of the decision class run through release 2.1's metal-ECO spares: ``spare_local07_aoi22_0`` drives 14 reset pins (110.8 ps) behind a reset buffer of fan-out 37 (113.3 ps), and the clear decode takes eight spare stages from ``access_address``.

The exponent loop passes with +191.3 ps, so the OR-accumulate form needs nothing at this grade. No crossing from clk_core to a divided clock fails.

The session against sign-off
----------------------------

The session (``checks/timing_classes.tcl``) reads the routed DEF, sign-off's SPEF of the SS corner and the same libraries as sign-off's written session, including sign-off's copies of the register libraries, whose clock gates have no condition on the CLK to GCLK arc. It reads the SPEF before and after the constraints, as sign-off does, since the reference registers of the port budgets are chosen while the constraints are read, then propagates every clock and turns on on-chip variation, recovery and removal checks and gated-clock checks. It ran on OpenROAD's timer, the one sign-off runs:

.. code-block:: text

   timing-classes: PASS 1.25 GHz: 15816 path ends against sign-off's 15816, 800 failing against 800, worst -107.289 ps against -107.289 ps, largest difference 0.001 ps
   timing-classes: PASS 1.0 GHz: 15816 path ends against sign-off's 15816, 0 failing against 0, worst 86.711 ps against 86.711 ps, largest difference 0.001 ps

Every end and path group of sign-off's table is matched, not only the failing ends, within 0.001 ps at both grades.

The same script on the router's own timer does not match (``make timing-classes-flow-timer``):

.. code-block:: text

   timing-classes: 15783 ends, worst slack -107.3 ps in the first and -142.6 ps in the second table, failing ends 800 and 851
   timing-classes: second minus first per end: 5555 over 0.1 ps, 1375 over 1.0 ps, 1013 over 5.0 ps; from -43.6 ps (u_regs.late_count[12]$_DFF_P_/D) to 2.4 ps (u_llr.llr_capture_valid$_SDFF_PP0_/D); 150 ends with another worst start point

On 19 paths compared stage by stage up to their data arrival (the 14 above and five more), the cell delays differ only on AO and OA cells with three-input terms (AO32, AO33, AO331, AO332, OA33, OA332), by up to 12.3 ps, and on the spare AOI22 cells that the ECO uses as two-input gates, by up to 15.2 ps. Every other cell kind agrees within 0.71 ps, the AO22 and OAI22 cells of the synthesis among them. Those cells carry several timing arcs per input, each with a condition on the other inputs, and the router's timer takes a slower delay from them than sign-off does. The clear path to ``missing_count[9]`` reads 37.0 ps worse on the router's timer, of which its spares ``spare_local15_aoi22_1``, ``spare_local05_aoi22_0`` and ``spare_local23_oai22_0`` take 14.0, 10.1 and 11.2 ps, which is why the flow read release 2.1's clear path about 35 ps below sign-off. How the router's timer chooses among the arcs was not traced. Until it is, closure work must be judged on OpenROAD's timer and sign-off's extraction.

Checks
------

``make timing-classes`` fails on an end in no class or in two classes, on an end or failing end that differs from sign-off by more than 0.1 ps at either grade, and on a table or report that cannot be read. ``make timing-classes-bad`` saw it fail three times: on a rule set whose reset class also takes clock-gate enables (6 ends in two classes), on one without the SRAM class (184 ends in none) and on the 1.25 GHz table with one slack moved by 0.2 ps.

Not checked
-----------

- Each end is classed by its worst path alone. An end can also fail in another class: the ``out_data`` ends fail from the compressor lanes and from ``mac_ready_capture``, and only the worse one counts.
- The classes cover functional mode at SS, the only failing scene. FF and shift pass and were not classed.
- Paths through an SRAM rest on the typical-only fakeram views and are estimates.
- The distance per stage is the Manhattan distance from driver to load pin, not the routed length.
- Hold at FF stays +0.1 ps in both modes, as at 1.0 GHz, and any setup repair at 1.25 GHz must keep it.
