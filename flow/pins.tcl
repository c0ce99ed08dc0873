source [file dirname [info script]]/common.tcl

load_stage 2_macros

# clock and core reset at the southwest corner, on the south edge

set vertical_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set track_pitch [microns [$vertical_layer getPitch]]
set clock_x [expr {[snap 2.0 $track_pitch] + [microns [$vertical_layer getOffset]]}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_x 0]
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 2.0}] 0]

# every other port by its prefix, on its edge

set edge_names {north top south bottom east right west left}
set corner_keepout [expr {$clock_x + 4.0}]
foreach {prefix edge} $pin_edges {
    set names [lmap port [get_ports $prefix*] { get_name $port }]
    if {![llength $names]} {
        fail "no port starts with $prefix"
    }
    set_io_pin_constraint -pin_names $names -region [dict get $edge_names $edge]:*
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude bottom:0-$corner_keepout -exclude left:0-$corner_keepout
source_hook pins

save_stage 3_pins
