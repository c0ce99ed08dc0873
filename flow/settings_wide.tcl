# patna_sfe_wide: read after flow/settings.tcl, whose settings it keeps but for the memories

# pins
# the derivative takes release 3.1's place in its chip

set pin_reference release/3.1/patna_sfe.lef

# macros
# Two fakeram7_256x256 IQ banks form one facing pair. The row keeps release 3.1's west edge, the
# first grid step clear of the symbol pair (88.128 um), and the east strip takes what the channel
# leaves. In the trials of run wide-1 every width from 10.382 to 23.774 um routed without overflow
# or violation at the 1,046 IQ pins. Of the two widths taken through the whole flow, this one met
# every clock target, while 20.750 um missed the clk_core insertion by 3.1 ps.

set macro_count 7
set iq_row_anchor west
set iq_channel 23.774
set east_strip 40.298

# power grid
# the wide banks bring their supplies as M4 straps over the whole width, as the 256x128 did

set sram_grid_cells {fakeram7_256x256 fakeram_256x64}

# clock tree
# The packer's 128 llr_low registers run from the south edge to y 92.6 um, and the placer left
# their gate at y 74.5 um. Its subtree then reached them 35 ps after the clk_core mean at SS even
# from the trunk, and took the insertion to 357.5 ps (run mend-1).

set gates_at_registers {u_packer.u_low_gate.u_icg}
