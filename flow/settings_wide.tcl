# patna_sfe_wide: read after flow/settings.tcl, whose settings it keeps but for the memories

# pins
# the derivative takes release 3.1's place in its chip

set pin_reference release/3.1/patna_sfe.lef

# macros
# Two fakeram7_256x256 IQ banks form one facing pair. The row keeps release 3.1's west edge, the
# first grid step clear of the symbol pair (88.128 um), and the east strip takes what the channel
# leaves. The channel holds both banks' holding registers and read word and 1,046 pins at 0.144 um,
# so it takes about the width of release 3.1's two channels.

set macro_count 7
set iq_row_anchor west
set iq_channel 20.750
set east_strip 43.322

# power grid
# the wide banks bring their supplies as M4 straps over the whole width, as the 256x128 did

set sram_grid_cells {fakeram7_256x256 fakeram_256x64}
