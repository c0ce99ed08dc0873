source [file dirname [info script]]/common.tcl

load_stage 2_macros

# Release 2.0 keeps the pins of release 1.2: every signal pin takes the layer and the shape that
# release 1.2's abstract gives it. That abstract is the one the chip has integrated, and release 1.2
# kept release 1.1's pins, which the placement below made.

proc reference_pins {path} {
    set pins {}
    set name ""
    set layer ""
    set in [open $path]
    while {[gets $in line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set name [lindex $words 1]; set layer ""; set use SIGNAL }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$name eq ""} { continue }
                if {$layer eq "" || [llength $words] != 6} {
                    close $in
                    fail "pin reference $path: unreadable shape of $name: $line"
                }
                if {$use eq "SIGNAL"} {
                    if {[dict exists $pins $name]} {
                        close $in
                        fail "pin reference $path: $name has more than one shape"
                    }
                    dict set pins $name [list $layer {*}[lrange $words 1 4]]
                }
            }
            END { if {[lindex $words 1] eq $name} { set name "" } }
        }
    }
    close $in
    return $pins
}

if {$pin_reference ne ""} {
    set pins [reference_pins $pin_reference]
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        lappend ports [$bterm getName]
    }
    foreach port $ports {
        if {![dict exists $pins $port]} {
            fail "port $port has no pin in $pin_reference"
        }
    }
    if {[dict size $pins] != [llength $ports]} {
        fail "$pin_reference has [dict size $pins] signal pins, the netlist [llength $ports] ports"
    }
    dict for {name shape} $pins {
        lassign $shape layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    }
    # every pin on the shape of the reference, to the database unit
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} { continue }
        lassign [dict get $pins $name] layer x1 y1 x2 y2
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set want [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        if {$got ne $want} {
            fail "pin $name placed at $got, the reference has $want"
        }
    }
    puts "pins: [dict size $pins] signal pins placed as in $pin_reference"
} else {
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
}

source_hook pins

save_stage 3_pins
