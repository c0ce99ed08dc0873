# floorplan
# The outline is fixed at RTL freeze; make outline derives it from the synthesized netlist for the
# starting utilization and the aspect ratio below.

set die_aspect 2.0
set die_size_x 220.86
set die_size_y 110.43
set start_utilization 0.53
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# pins
# Every release since 2.0 takes every signal pin from the abstract of the one before. Without a
# reference, the pins stage places the ports on the edges below, as it did for release 1.1.

set pin_reference release/3.0/patna_sfe.lef
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_corner_distance 5.0
set pin_edges {
    eq_      north
    llr_     west
    mac_     east
    apb_     south
    pclk     south
    presetn  south
    scan_    south
}

# macros

# the pins of every fakeram sit on its west edge, on M4
set macro_orientations {R0 MY}
set macro_count 9
set macro_halo 2.16
set north_band 8.64
# the IQ row stands against the east strip; on a narrow die it gives way east, into the strip
set iq_row_anchor east
set iq_channel 10.368
set iq_pair_gap 6.48
set east_strip 38.88
set sym_channel 8.64
set west_strip 21.6
set macro_grid_x 0.432
set macro_grid_y 2.16

# taps

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid

set power_pin_layer M9
# macros whose M4 supply straps join the M5 straps of the core grid
set sram_grid_cells {fakeram_256x128 fakeram_256x64}
set top_strap_width 4.0
set top_strap_pitch 21.6
set m8_strap_width 1.8
set m8_strap_pitch 10.8
set m8_strap_offset 2.7

# bump plan over the block: columns on M9 straps and alternating VDD and VSS, centred on the core,
# and rows centred on it with each net's rows a row pitch apart and the nets alternating from the
# south; each bump lands on its strap over bump_landing um
set bump_column_pitch 32.4
set bump_row_pitch 43.2
set bump_first_row VSS
set bump_landing 16.0
set bump_landing_step 2.0
set bump_grid 0.1
set bump_min_pitch 40.0

# placement and routing

set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set place_density 0.70
set place_wns_target -50.0
# the payload word, from the compressor lanes' output registers and slots to the packer's output
# register, is placed in the east strip with the clk_div2 output stage, within payload_reach of
# the mac pins
set payload_launch {u_compressor.g_lane*.u_lane.* u_compressor.g_slot*}
set payload_capture {u_packer.out_data*}
set payload_reach 15.0
set slvt_share_limit 0.28

# clocks

set clock_ports {clk_core pclk scan_clk}

# scan

set scan_chain_count 16
set scan_chain_clocks {
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_core clk_core clk_core clk_core clk_core clk_div2 clk_div4 pclk
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern {*.meta$*}
set clock_roots {
    u_clocks.u_core_mux.u_mux   clk_core
    u_clocks.u_div2_gate.u_icg  clk_div2
    u_clocks.u_div4_gate.u_icg  clk_div4
    u_clocks.u_pclk_mux.u_mux   pclk
}

# spare cells

# RVT masters of each kind; the local set takes the LVT cell of the same footprint for every kind
# but its tie cells. XOR2x2 is narrower than XOR2x1 in this kit.
set spare_masters {
    inv    INVx1_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
    xor2   XOR2x2_ASAP7_75t_R
    buf    BUFx4_ASAP7_75t_R
    flop   SDFHx1_ASAP7_75t_R
    gate   ICGx2_ASAP7_75t_R
    tie    TIELOx1_ASAP7_75t_R
}
# Uniform set: a group at each point of a staggered grid spread over the core from edge to edge,
# its rows alternately of spare_grid_columns points and one fewer. A point in a macro or its
# halo takes the nearest free place.
set spare_grid_rows 7
set spare_grid_columns 7
set spare_group {inv 2 nand2 1 nor2 1 aoi22 1 oai22 1 xor2 1 buf 1 flop 2}
set spare_group_rows 4
set spare_grid_reach 20.0
# every input but a clock pin, and a flop's scan pins, goes to the tie cell of its group
set spare_tie_loads 20

# Local set, within spare_local_reach of both the register file and the decision unit: the spares
# that release 2.1's metal change took, by kind, and half as many again.
set spare_local_used {inv 9 nand2 21 nor2 3 aoi22 15 oai22 12 buf 1}
set spare_local_margin 1.5
# Flops and a clock gate for a sequential change near both units, as many as release 1.2's gated
# 16-bit counter and its flag took. The gate clocks nothing and is hung on the tree like a
# functional clk_core gate.
set spare_local_sequential {flop 17 gate 1}
set spare_local_flavor L
set spare_local_pitch 4.0
set spare_local_reach 20.0

# clock tree

set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 120.0
set clock_tree_layers M6-M7
set trunk_ndr_factor *2
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Slew aimed at the register clock pins at SS, in ps, by the trees that switch at every edge.
# Left to the libraries the tree aimed at 33 to 38 ps and its leaves drove 15 to 20 flops. The
# flops' clock pin power is flat from 20 to 80 ps, their clock to output grows by about 4 ps from
# 40 to 80 ps, and sign-off holds the clock pin slew to 60 ps at TT, where this aim gave 48.7 ps
# on the routes of run cts-2.
set clock_sink_slew 60.0
# set at the slow corner; the wire to each SRAM clock pin does not speed up at FF, where about
# 25 ps of the lead is lost, and what stays must cover the 50 ps SRAM hold
set sram_clock_lead 60.0
# delay through a clock gate at SS, a first guess for the SRAM gates and the time that the tree
# above a register clock gate allows for it
set gate_delay 20.0
# the SRAM branches run up to 130 um from the trunk and drive 25 fF at the pin; the register gates
# take small hang buffers, since each tap loads the trunk that every register sits behind
set hang_buffer BUFx12f_ASAP7_75t_SL
set hang_buffer_delay 25.0
set hang_radius 90.0
# the IQ banks in the northeast, the upper LLR bank and the divider gates lie over 90 um from the
# trunk, and only the trunk is early enough for them
set trunk_hang_radius 130.0
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set gate_hang_buffer BUFx4_ASAP7_75t_SL
# register clock gates placed at the middle of their registers before their trees are built;
# release 3.2's placement leaves none far from the middle of its registers
set gates_at_registers {}
set hang_tolerance 8.0
set hang_tries 6
set hang_pad BUFx2_ASAP7_75t_SL
set hang_pads 8
# the free registers are delayed to within free_tree_lag of the latest gated branch, by at most
# free_tree_lag_limit
set free_tree_lag 20.0
set free_tree_lag_limit 40.0
# SLVT like the register tree, so that the APB registers stay level with it at FF too
set pclk_delay_buffer BUFx4_ASAP7_75t_SL
set pclk_step 5.0
# The equalizer inputs' minimum delay of 0 counts from the early arrival at the reference register
# and ends at the late arrival at the port register, so a port register level with the clk_core
# mean missed hold at FF by about 35 ps. The port registers, with those that drive the readies,
# and the registers that capture from them get trees of their own, hung ahead of the mean at SS by
# these leads. Sign-off holds the port registers within 5% of the period of their mean, 40 ps at
# the 1.25 GHz grade; at a lead of 45 ps the routed port group of run route-6 lay 45.2 ps ahead.
set port_register_inputs {eq_*}
set port_register_clock clk_core
set port_register_levels 4
set follower_levels 2
set port_register_lead 30.0
set follower_lead 15.0
set port_root_buffer BUFx4_ASAP7_75t_SL
set port_hang_buffer BUFx12f_ASAP7_75t_SL
# The branch to llr_clk is mostly cells and speeds up more at FF than the clk_div4 register tree,
# so balanced at SS it led the LLR port registers at FF by about 10 ps and the LLR inputs missed
# hold there. It is hung this much after the clk_div4 mean at SS, to be in phase at FF.
set forwarded_clock_lag {mac_clk 0.0 llr_clk 25.0}

# timer

# Each input of a gate is timed alone, as sign-off's timer does (run timer-1). Releases 2.0 and
# 2.1 were built with 1, which times inputs on one net as switching together and read release
# 2.1's clear path 37 ps below sign-off.
set multi_input_switching 0

# repair after the tree and on the global routes; hold waits for the global routes

set setup_margin 10.0
set hold_margin 5.0
# The repair on the global routes aims this much further for what detailed routing takes. On
# release 2.0's build it took nothing (make route-loss): its 100 worst setup ends at SS on the
# global routes gained 5.2 to 108.7 ps, 40.0 on mean, from 12_global_route to 13_route, and its
# 100 worst routed ends had had 1.8 to 50.0 ps less on the global routes. Only the round on the
# routes took slack there, up to 21.1 ps at four equalizer ends by its hold buffers.
set route_setup_aim 0.0
set route_iterations 64
# After the rounds on the extracted routes every end keeps eco_margin, setup at SS and hold at FF,
# which covers what the flow's timer and sign-off's differ by (run timer-1). The port ends, whose
# reference register sign-off may pick apart from the flow, keep port_hold_margin.
set eco_margin 1.0
set eco_rounds 3
set port_hold_margin 1.5
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# power recovery after the routed round
# A swap is kept only while every path through the cell and its input drivers keeps
# recover_setup_keep at SS, well above the floor, because the flow's timer read release 3.0's worst
# end 1.5 ps above sign-off (release-7). Candidates go in bins of setup slack, the largest first,
# and by power within a bin.
set recover_floor $eco_margin
set recover_port_floor $port_hold_margin
set recover_setup_keep 5.0
set recover_slack_bin 20.0
set recover_vt_steps {SL L L R}
set recover_rounds 3
# the clock block is held whole: its divider state times the gates of the divided clocks
set recover_held_cells {spare_* u_clocks.*}
set recover_crossings {clk_div4 clk_core clk_core clk_div4 clk_core clk_div2 clk_div2 clk_core}

# crossing regions: partners within this many cells of a divided register, unless they reach
# more ends than this
set region_levels 2
set region_partner_reach 1024

# a derivative's own settings, read over these
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
    source $::env(VARIANT_SETTINGS)
}
