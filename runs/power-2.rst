power-2: static drop under the bump plan
========================================

The block is fed from a micro-bump array over it, on its M9 straps. Power-1 met the 3% limit (21.0 mV) only with a feed point at every crossing of an M9 and an M8 strap of one net, 21.6 um apart, which no bump array gives. This run feeds the drop analysis from the bump plan alone and changes the grid until both rails meet the limit with room for the final flow run.

Bump plan
---------

The bumps stand in seven columns on M9 straps, 32.4 um apart and alternating VDD and VSS from the west. Along a column they are 43.2 um apart, and the VDD rows lie 21.6 um above the VSS rows, so bumps of one net are at least 43.2 um apart and the nearest bump of the other net is 38.9 um away. The origin centres the columns on the core (12.96 um from its west edge, 12.42 um from its east edge) and the rows on its height. Each bump lands on its strap over 16 um, modelled as nine feed points 2 um apart along the strap. The plan is set in the power grid section of ``flow/settings.tcl``, and ``make feed-points`` writes the ``[power]`` sources of ``signoff/patna_sfe.toml`` from it.

.. list-table::
   :header-rows: 1

   * - net
     - columns, x (um)
     - rows, y (um)
     - bumps
     - feed points
   * - VDD
     - 15.12, 79.92, 144.72, 209.52
     - 34.40, 77.60
     - 8
     - 72
   * - VSS
     - 47.52, 112.32, 177.12
     - 12.80, 56.00, 99.20
     - 9
     - 81

On the grid of route-4 the plan cannot land. There the VSS straps of M9 lie 3.2 um below the VDD straps (VSS at 4.32 + 21.6k um, VDD at 7.52 + 21.6k um), so no VSS strap is ever 32.4 um from a VDD strap. ``flow/feed_points.tcl`` on the route-4 database stops with::

    FLOW FAIL: VDD bump at (209.520, 77.600) does not land on a M9 strap of VDD
    FLOW FAIL: 8 faults in the bump plan

The M9 straps of the two nets were therefore set half a pitch apart (VDD at 15.12 + 21.6k um, VSS at 4.32 + 21.6k um). M9 carries no signal, so this moves nothing else, and the baseline below is route-4 with only that change. The script also fails when two bumps of one net are closer than 40 um. ``make feed-points-bad`` runs it on a plan shifted by 5.4 um with rows 36 um apart (``tests/cases/feed_points_bad.tcl``) and passes only if both faults are reported, which they were (27 faults).

Drop and fixes
--------------

Each step was judged by ``signoff run ... --only ir`` on its own output folder under ``build/pd_ir``. The steps e0 to e4 ran on the route-4 database with its supply wiring removed and the grid built again by the changed ``flow/pdn.tcl``, and their DEF served the drop analysis only. The last row is a whole flow run with the final grid, from synthesis to the routed block, in ``build/pd_ir/flow``.

.. list-table::
   :header-rows: 1

   * - change
     - VDD worst
     - place
     - VSS worst
     - place
     - run
   * - route-4 grid, a point at every M8/M9 crossing (power-1)
     - 16.5 mV, 2.36%
     - u_user_state
     - 16.1 mV, 2.29%
     - u_user_state
     - feed21
   * - route-4 grid with M9 nets half a pitch apart, bump plan
     - 26.5 mV, 3.79%
     - u_user_state (64.3, 50.6)
     - 25.2 mV, 3.60%
     - u_user_state (64.3, 50.3)
     - e0
   * - own M5 to M7 straps over u_user_state
     - 18.9 mV, 2.70%
     - north edge, clkbuf_leaf_128 (54.4, 107.2)
     - 17.6 mV, 2.51%
     - north edge, u_ingress.re_gn[35] (74.8, 106.9)
     - e1
   * - and M5 straps every 2.16 um over the eight banks (not kept)
     - 18.8 mV, 2.68%
     - north edge, as e1
     - 17.8 mV, 2.54%
     - north edge, as e1
     - e2
   * - e2 with M8 straps of 2.0 um, each net every 10.8 um, and M9 straps of 4.0 um
     - 12.0 mV, 1.71%
     - IQ channel, clock_pad9315 (113.1, 55.4)
     - 10.3 mV, 1.47%
     - IQ channel, clock_pad9316 (113.0, 55.6)
     - e3
   * - e1 with M8 straps of 1.8 um, each net every 10.8 um, and M9 straps of 4.0 um
     - 12.0 mV, 1.71%
     - IQ channel, clock_pad9315 (113.1, 55.4)
     - 10.4 mV, 1.48%
     - IQ channel, clock_pad9315 (113.1, 55.6)
     - e4
   * - final grid, whole flow
     - 10.0 mV, 1.43%
     - u_sym_bank0 (52.0, 79.5)
     - 9.3 mV, 1.33%
     - clock_hang5488 (85.8, 52.9)
     - final_ir

The sustained workload gave 40.9 mW of cell and SRAM Liberty power on the route-4 netlist (e0 to e4) and 41.1 mW on the final one, plus the 26.5 mW that the requirements add for the SRAMs, so about 67.5 mW at TT. The SRAM share rests on the typical-only fakeram views, so every figure here is an estimate.

User-state SRAM
    The 64x28 SRAM draws 3.3 mW from 88 um2, about 13 times the mean density of the block. Its supplies are eight M4 pins per net, 96 nm wide, and on route-4 only two M5 straps of each net crossed them: 16 V4 vias (32 cuts) per net, and 2 V5 vias (4 cuts) up to M6 over the macro. Its own macro grid now puts M5 straps every 1.08 um, M6 every 1.08 um and M7 every 2.16 um over it, down from the M8 straps across it, which gives 208 V4 cuts, 130 V5 cuts, 968 V6 cuts and 973 V7 cuts for VDD (224, 168, 1176 and 1071 for VSS). The grid has no halo, so the core straps stop at the macro edge and the rows beside it keep theirs. The SRAM went from 26.5 to 17.2 mV on VDD and from 25.2 to 14.4 mV on VSS. It stays where it was.

Grid below the mesh
    With the SRAM mended, the worst points lay along the north edge, 30 um and more from the nearest bump of their net. The drop there is lateral, in the mesh. The rails, the M2 to M5 via stacks and the M5 and M6 straps of a standard-cell row take under 1 mV by hand estimate, and the cells along the east VDD column read 5 to 6 mV in e1. The one change below the mesh that was tried, M5 straps every 2.16 um over the eight banks, moved the banks by about 1 mV and the worst points not at all, for 3.1 points more of the M5 tracks. It was not kept.

M8 and M9
    M9 straps are 4.0 um wide, at 21.6 um for each net and half a pitch apart, so the bump columns still land. M8 has a maximum width of 2.0 um and a rule of two cuts from 1.805 um, so its straps are 1.8 um wide, and they come every 10.8 um for each net with the nets alternating every 5.4 um. From e1 to e4 this took the worst drop from 18.9 to 12.0 mV on VDD and from 17.6 to 10.4 mV on VSS. Neither layer carries signals, so the routing tracks do not change except under the added V7 vias.

The worst VDD point of the final run is the sym_bank0 SRAM, 28 um from the nearest VDD bump, with the user-state SRAM next at 9.9 mV. The worst VSS point is a clock buffer (clock_hang5488) and the flops beside it at the corner between sym_bank1 and iq_bank0, 27 um from the nearest VSS bump. In e4 the worst point of both rails was a cluster of clock-tree buffers (BUFx12f and BUFx16f) in the channel between iq_bank0 and iq_bank1, which drew 4.4 uW/um2, half as much again as the mean of the block, and lies 40 um from the nearest VDD bump.

Routing tracks
--------------

``make grid-tracks`` counts, for each signal layer, the track length on which a wire of minimum width would break the spacing to a supply shape, over all tracks in the core.

.. list-table::
   :header-rows: 1

   * - layer
     - route-4 (build/flow)
     - final (build/pd_ir/flow)
   * - M2
     - 7.43%
     - 7.43%
   * - M3
     - 0.18%
     - 0.18%
   * - M4
     - 0.53%
     - 0.54%
   * - M5
     - 6.40%
     - 6.48%
   * - M6
     - 14.12%
     - 14.31%
   * - M7
     - 11.68%
     - 11.97%

The bank straps of e2 would have taken M5 to 9.55%.

Flow run
--------

``make FLOW_DIR=build/pd_ir/flow FLOW_THREADS=4 route`` ran from synthesis on commit 6512f2b with the working tree as it stood, which also held uncommitted clock-tree changes (``flow/cts.tcl`` and the clock tree settings). Against route-4 it also carries the RTL change of the LLR list reads, so its routing and timing differences are not the grid's alone. Then ``make gds``, ``--only ir`` (final_ir) and ``--only routing,grid,drc`` (final_layout).

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - final grid
   * - global route overflow after repair
     - 2 tracks on 2 edges
     - 3 tracks on 3 edges
   * - router violations, first pass and last
     - 686, 0
     - 909, 0
   * - sign-off routing (violations, opens, shorts)
     - 0, 0, 0
     - 0, 0 of 35,422 nets, 0
   * - signal wire length
     - 351,068 um
     - 357,047 um
   * - sign-off drc, judged violations
     - 0
     - 0
   * - drc markers of the stock classes
     - 34,380
     - 42,048
   * - setup WNS, func at SS (flow)
     - +115.0 ps
     - +71.7 ps
   * - hold WNS, FF (flow)
     - +6.8 ps
     - +12.2 ps

The grid cost no routing that the checks see. The rise in stock-class drc markers is mostly V7.M8.AUX.2 (12,360 against 5,670), from the twice as many M8 straps that the M7 straps now meet, and V5.M6.AUX.2 (7,531 against 6,927) over the user-state SRAM. Those classes are not judged.

Open points
-----------

- Timing of the final flow run was not judged by sign-off (slack and electrical not run), nor were antenna, LVS and the whole sign-off run. The timing figures above are the flow's own.
- The bumps are ideal sources. The resistance of the bumps, of any redistribution layer and of the chip grid and package above is not modelled, and must come out of the chip's own budget.
- Current density is not judged, since the ASAP7 technology LEF states no limits.
- The drc deck ran on 56 of the 276 windows of the die.
