power-1: feed points of the supplies
====================================

The block is fed from above at points on its M9 straps, which sign-off takes as the sources of its static drop analysis (``[power]`` in ``signoff/patna_sfe.toml``). Their pitch follows from the power, the 3% limit per rail and the resistance of the top straps.

Power
-----

Sign-off's power check on route-2 gave 67.66 mW at the typical corner over the sustained workload. Of this, 52.0 mW is the nine SRAMs: the fakeram Liberty's internal power and the requirements' figures (4 mW for each 256x128, 2.5 mW for each 256x64, 0.5 mW for the 64x28), so the total is an estimate. The supply is 0.70 V.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - current per rail, I = P / V
     - 96.7 mA
   * - core area
     - 23,677 um2
   * - current density, J
     - 4.08 uA/um2
   * - limit per rail, 3% of 0.70 V
     - 21.0 mV

Pitch
-----

The top of the grid is a mesh of M9 straps (vertical) over M8 straps (horizontal), 1.6 um wide, one of each net every 21.6 um. At 0.401 ohm a square, which sign-off uses for both layers, each layer acts as a sheet of 0.401 x 21.6 / 1.6 = 5.41 ohm a square along its straps, and the two together as about R = 2.71 ohm a square. Fed at points on a square lattice of pitch p, each point carries J p2, and the largest drop of the mesh between the points is about

   dV = (J p2 R / 2 pi) ln(p / (sqrt(pi) a))

with a = 0.8 um, half the width of a point. This gives 2.2 mV at p = 21.6 um, 11.2 mV at 43.2 um and 28.2 mV at 64.8 um.

The rest of the drop lies below the mesh: vias, the M5 to M7 straps, the rails, and the SRAMs, which draw their current through their M4 supply pins. Sign-off's drop analysis with a point at every crossing put the worst of it at ``u_decision.u_user_state``, the 64x28 SRAM (14.6 by 6.0 um, 3.3 mW), at 16.5 mV on VDD, of which about 2.2 mV is the mesh. That leaves 21.0 - 14.3 = 6.7 mV for the mesh, so p may be at most about 34 um. On the lattice of the straps the next pitch below that is 21.6 um: a point on every M9 strap where it crosses an M8 strap of the same net, 50 for VDD and 55 for VSS. ``flow/feed_points.tcl`` writes them from the routed database (``FEED_PITCH=21.6``).

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - feed points
     - VDD drop
     - VSS drop
   * - route-2, whole sign-off
     - two on each M9 strap, 54 um apart, off the M8 straps
     - 3.79% (26.5 mV)
     - 4.95% (34.7 mV)
   * - route-2, ``--only ir``
     - every M8 and M9 crossing, 21.6 um
     - 2.36% (16.5 mV)
     - 2.29% (16.1 mV)

Both worst points lie at ``u_decision.u_user_state``. Elsewhere the worst drop was 8.8 mV (VDD) and 9.3 mV (VSS), and the mean 2.2 and 2.0 mV.

The level above must therefore feed every M9 strap of the block at each crossing with an M8 strap of its net. A coarser feed would need a stronger grid over the small SRAM first.
