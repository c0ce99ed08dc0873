route-7: equalizer port registers 30 ps ahead
=============================================

Sign-off of route-6 failed the port skew of clk_core at SS: the equalizer port registers lay 45.2 ps ahead of their mean, and the 1.25 GHz grade allows 5% of the 0.8 ns period, 40 ps. They lead because the tree hangs them ``port_register_lead`` ahead of the clk_core mean at SS, 45 ps since run hold-2, so that the equalizer inputs, which count from the register nearest the mean with a minimum delay of 0, keep hold at FF. route-7 hangs them 30 ps ahead and their followers 15 ps (25 before), the step between the two groups of run hold-2a. ``make route`` ran at commit 097b25e with 8 threads.

Result
------

The flow's timer read +36.5 ps setup at SS after the routed round and +1.5 and +1.1 ps hold at FF (func, shift). The class table of the routed block at 0.8 ns (``make stage-classes CLASSES_STAGE=16_eco CLASSES_PARASITICS=extracted``):

.. code-block:: text

   class                             ends   failing  worst ps  under +35
   SRAM read, from a fakeram output  184    0        +179.8    0
   running exponent maximum          127    0        +280.8    0
   decision and configuration        993    0        +42.8     0
   clock-gate enables                56     0        +67.9     0
   equalizer ports (eq_*)            559    0        +36.5     0
   LLR ports (llr_*)                 288    0        +597.5    0
   MAC ports (mac_*)                 517    0        +132.1    0
   APB ports (apb_*)                 78     0        +5096.0   0
   resets                            206    0        +131.7    0
   the rest                          11555  0        +43.9     0
   clk_core to clk_div2              259    0        +270.9    0
   clk_div2 to clk_core              273    0        +72.1     0
   clk_core to clk_div4              1      0        +508.8    0
   clk_div4 to clk_core              1103   0        +82.5     0
   all                               15783  0        +36.5     0

The equalizer ends gained what the lead gave up (+17.9 ps on route-6's global routes, +36.5 ps routed here). The project's clock report on the extracted routes (``make check-clock-report``) then failed:

.. code-block:: text

   clk_core       6702    247.3    286.4    358.7      350
   FAIL insertion: clk_core at most 358.7 against 350
   FAIL skew: clk_core registers within 111.4 of each other, limit 80
     u_compressor.g_pair[1].u_slot_gate.u_icg        36    340.4    341.2    341.9    +54.8
     u_compressor.g_pair[3].u_slot_gate.u_icg        36    336.4    338.7    339.6    +52.3
     u_compressor.g_pair[4].u_slot_gate.u_icg        36    356.1    357.2    358.7    +70.9
     u_compressor.g_pair[5].u_slot_gate.u_icg        36    348.1    348.9    349.5    +62.5

Without the four slot gates the latest clk_core register would arrive near 312 ps and the spread would be under 70 ps.

Cause
-----

The slot registers of ``u_compressor.g_slot`` load from the lanes and feed ``out_data``, and with both in the region they went to the north end of the east strip, about 107 um from the trunk's end at (111, 55) um. A register clock gate is hung on a tree net within ``hang_radius`` (90 um), and the only nets there were the register tree's own leaves, which arrive too late for a gate and its tree, so four slot gates came out 52 to 71 ps after the mean. The clk_div2 gate, hung on the trunk 96 um away, put its registers 76 ps after the clk_core mean for the same reason (362.7 against 286.4 ps at SS). The fix, in route-8, gives the strip an early tap and takes the slot registers into the region.

Unchecked
---------

Sign-off was not run on this layout, so whether the port registers now lie within 40 ps was first seen on route-8, and ``make hold-classes`` was not run. The clock report stopped at its first failure, so the crossing report of this layout was not made on the routes.
