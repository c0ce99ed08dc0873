hold-3: hold repaired one corner a session, on sign-off's extraction
====================================================================

The flow of release 1.1 on the RTL of release 2.0 (release 1.2's counter taken in, the version tie pairs added) gave 2,218 hold buffers in ``16_eco``, 1,870 of them from the repair after the tree, and sign-off passed hold with +6.1 ps. Every run below is the whole flow from the same synthesized netlist (24,001 cells) at four threads, each in its own build folder, and ``make hold-classes`` on its routed database. Sign-off was ``signoff run signoff/patna_sfe.toml --only slack,clocks,electrical,sdc,constrained -j 4`` on the routed DEF. The flow of hold-3e is that of commit d0c584e.

Causes
------

Reference register read without parasitics. The port budgets count from ``at_mean_arrival``, which picks the register nearest the mean clock arrival as the constraints are read. Every repair session read the constraints before it estimated or extracted any wire, so the pick was made on a tree without wires. At the tree stage that was ``u_packer.g_buffer[2].buffer_data[101]``, 4.5 ps ahead of the clk_core mean at SS and 10.2 ps ahead at FF once the wires were estimated, and every equalizer end read about 10 ps worse than sign-off reads it: 923 ends below 0 at FF in functional mode against 693 with the pick made on the estimate. The tree repair padded them all, which gave 1,066 buffers on equalizer inputs. ``flow/hold_classes.tcl`` read the constraints the same way, so the classes of hold-2 rest on that pick too.

Placement estimate at the tree stage. The estimate prices the long clock wires to the hung port and follower groups slower than they route. Measured on one database, the equalizer port registers lead the clk_core mean by 15.4 ps at FF on the placement estimate, 21.2 ps on the global routes and 21.2 ps on the extracted routes (23.6, 32.1 and 31.8 ps at SS). A hold repair after the tree therefore pads ends that the routes meet.

The router's own extractor. The round on the routes timed the router's own extraction, which gives the cuts no resistance and counts coupling otherwise. On hold-3c it read the clk_div4 to clk_core crossing ``u_llr.llr_capture_data[98]`` to ``u_buffer.llr_queue_data[98]`` at +0.4 ps at FF, where sign-off read -2.3 ps. OpenROAD's extractor on the routed DEF with the platform's via resistances gives sign-off's SPEF byte for byte but for its date, and read into the flow it gives that end at -2.5 ps.

Near ties of the reference. On the routes no clk_core register lies within 0.8 ps of the mean at FF. The flow picked ``u_packer.window_closed_seq[5]`` (0.805 ps early) and sign-off ``u_buffer.g_iq[1].iq_hold_data[55]`` (0.835 ps late), because sign-off reads the mean 0.15 ps later on the same parasitics (0.06 ps of it the nine SRAM clock pins, which the flow counts). In shift mode at FF sign-off's pick was 0.12 ps earlier than the flow's, and ``eq_gn_tdata[34]`` kept only +0.05 ps.

Two corners in one session. With the pick made on the estimate, two corners loaded put it within 1.2 ps of each corner's mean at the global route stage, against 0.0 ps with one corner. The divided-clock trap was not seen: the hold classes at FF came out the same, crossings included, in a one-corner and a two-corner session on ``10_cts`` (56 clk_div4 to clk_core ends below 0) and on ``15_clock_eco`` of hold-3c (20).

Fix
---

Every repair session defines its scenes and gives them parasitics before it reads the constraints (``load_design``, ``read_constraints``). The global route stage reads them on the placement estimate, because the router takes the clock nets from them (routed without them, the tree came out about 50 ps later at SS and 500 ends missed hold at FF), and again on the routes' estimate. Hold is repaired on the global routes only, with both corners and the 5 ps margin. The stages on the routes extract with OpenROAD (``flow/extract.tcl``). The round on the routes is two stages, ``16_eco_fast`` (hold at FF) and ``16_eco`` (setup, limits and hold at SS), each with one corner loaded and no margin. After each round the session lists, for every port clock, the registers within 0.25 ps (``reference_tie``) of the pick's distance from the mean. Where there are any, or the round moved the pick, the inputs of that clock are timed also against the earliest of them and the outputs against the latest, and a second round repairs what then misses. No port-register lead was added.

The tree and global route repairs keep both corners. With one corner a session (slow first, then fast), hold-3b needed as many buffers as hold-3a, and the slow session's sizing before detailed routing, which cannot see FF, left the flow's setup at SS at +52.4 ps against +126.1 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers (tree, global route, routes)
     - flow setup, func SS
     - sign-off setup, func SS, and worst hold
   * - before
     - flow of release 1.1, one round on the routes with both corners and 12 ps margin
     - 2,218 (1,870, 72, 276)
     - +54.9 ps
     - +58.1 ps, +6.1 ps (shift SS)
   * - hold-3a
     - constraints read after the parasitics, round on the routes one corner a session
     - 1,705 (1,613, 91, 1)
     - +126.1 ps
     - not run
   * - hold-3b
     - as hold-3a, and the tree and global route repairs one corner a session
     - 1,717 (1,534, 183, 0)
     - +52.4 ps
     - not run
   * - hold-3c
     - as hold-3a, hold repaired on the global routes only
     - 782 (2, 743, 37)
     - +89.0 ps
     - +102.7 ps, -2.3 ps (FF, both modes, 11 ends)
   * - hold-3d
     - as hold-3c, routes extracted as sign-off does
     - 795 (2, 743, 50)
     - +96.1 ps
     - +102.7 ps, +0.05 ps (shift FF)
   * - hold-3e
     - as hold-3d, near ties of the reference
     - 805 (2, 743, 60)
     - +96.1 ps
     - +102.7 ps, +0.2 ps (FF, both modes)

A first try of hold-3b, whose global route ran before the constraints were read, took 3,597 buffers and is not in the table.

Results
-------

Hold buffers of ``16_eco`` by cause, from ``make hold-classes`` (each buffer counted with the worst hold path through it at FF):

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - hold-3e
   * - equalizer inputs
     - 1,066
     - 282
   * - APB inputs and pclk registers
     - 90
     - 135
   * - register to register
     - 721
     - 240
   * - clock crossings
     - 163
     - 28
   * - shift paths (scan inputs and scan hops)
     - 166
     - 86
   * - LLR inputs
     - 4
     - 32
   * - into SRAMs
     - 4
     - 0
   * - other inputs (MAC, reset)
     - 4
     - 2
   * - total
     - 2,218
     - 805

The equalizer and APB ends keep their buffers, as the design review of release 2.0 decides (rows F4 and F5). The APB ends took 45 more, which was not traced further.

Sign-off on hold-3e, and the per-corner figures of its report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  clocks       19 of 19 items passed, 842 s
   PASS  constrained  19 of 19 items passed, 842 s
   PASS  sdc          22 of 22 items passed, 842 s
   figures: period_ns=1 setup_slack_ns=0.10269 hold_slack_ns=0.000246 timed_endpoints=31361

.. list-table::
   :header-rows: 1

   * - mode
     - hold SS
     - hold TT
     - hold FF
     - setup SS
   * - func
     - +25.3 ps
     - +10.8 ps
     - +0.2 ps
     - +102.7 ps
   * - shift
     - +12.1 ps
     - +8.7 ps
     - +0.2 ps
     - +4,939.3 ps

The worst setup path is now ``u_regs.cfg_shift[1]`` to ``u_decision.ram_wdata[16]``, where it was ``eq_iq_tvalid`` into the equalizer skid registers (+58.1 ps). Skew within a domain is 68.5 ps and the port registers lie up to 34.4 ps from their mean (70.4 and 36.5 ps before). The round at FF reported, after its first pass:

.. code-block:: text

   mode  clock    ports     reference                                  timed also against                          shift   ends below 0
   func  clk_core inputs    u_packer.window_closed_seq[5]$_DFF_P_/CLK  u_decision.dec_tag[11]$_DFF_P_/CLK           0.61    707      0
   shift scan_clk inputs    u_packer.mac_tdata[101]$_DFFE_PP_/CLK      u_decision.dec_tag[14]$_DFF_P_/CLK           1.53   1780      8

Failed or unchecked
-------------------

Only the five sign-off checks above were run on these layouts. Routing, DRC, antennas, power, drop, equivalence and the project's own checks were not, although the router left no marker in the flow. The hold slack at FF is thin (+0.2 ps), because the rounds keep no margin and the flow's timer reads some paths about 0.2 ps apart from sign-off's on the same parasitics. The flow does not time TT, where sign-off has +8.7 ps. The 5 ps margin on the global routes and the 0.25 ps tie window were set from the figures above and not varied. The ECO scripts of release 1.2 in ``eco/`` now extract with OpenROAD too and were not run. ``runs/signoff.csv`` holds one value per figure and configuration from a recorded whole run, so no row was added for these partial runs.
