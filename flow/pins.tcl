source [file dirname [info script]]/common.tcl

load_stage 2_macros

# clock, core reset and scan clock at the southwest corner, on the south edge; the scan clock
# shares the root mux of clk_core, which then sits at the corner

set vertical_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set track_pitch [microns [$vertical_layer getPitch]]
set clock_x [expr {[snap 2.0 $track_pitch] + [microns [$vertical_layer getOffset]]}]
foreach {name distance} {clk_core 0.0 rst_core_n 2.0 scan_clk 4.0} {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$clock_x + $distance}] 0] \
        -force_to_die_boundary
}

# every other port by its prefix, on its edge

set edge_names {north top south bottom east right west left}
set corner_keepout [expr {$clock_x + 6.0}]
foreach {prefix edge} $pin_edges {
    set names [lmap port [get_ports $prefix*] { get_name $port }]
    set names [lsearch -all -inline -not -exact $names scan_clk]
    if {![llength $names]} {
        fail "no port starts with $prefix"
    }
    set_io_pin_constraint -pin_names $names -region [dict get $edge_names $edge]:*
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude bottom:0-$corner_keepout -exclude left:0-$corner_keepout
source_hook pins

save_stage 3_pins
