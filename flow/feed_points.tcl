source [file dirname [info script]]/common.tcl

# feed points of the supplies for the drop analysis of sign-off: where a strap of the top layer
# crosses a strap of the layer below on the same net, on a square lattice of feed_pitch
# (rounded to whole strap pitches), so that the current enters both layers at once

set feed_pitch $::env(FEED_PITCH)

read_physical
read_db $flow_dir/16_eco.odb
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $power_pin_layer]
set below [[ord::get_db_tech] findRoutingLayer [expr {[$top_layer getRoutingLevel] - 1}]]

proc strap_centres {net layer axis} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend centres [microns [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    lsort -real -unique $centres
}

set out [open $report_dir/feed_points.toml w]
puts $out "\[power\]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set columns [strap_centres $net $top_layer x]
    set rows [strap_centres $net $below y]
    if {![llength $columns] || ![llength $rows]} {
        fail "$name has no crossing straps on $power_pin_layer and [$below getName]"
    }
    set strap_pitch [expr {[llength $columns] > 1 ? [lindex $columns 1] - [lindex $columns 0] : $feed_pitch}]
    set step [expr {max(1, int(round($feed_pitch / $strap_pitch)))}]
    set points {}
    for {set column [expr {([llength $columns] - 1) % $step / 2}]} {$column < [llength $columns]} {incr column $step} {
        for {set row [expr {([llength $rows] - 1) % $step / 2}]} {$row < [llength $rows]} {incr row $step} {
            lappend points [format {["%s", %.3f, %.3f]} $power_pin_layer [lindex $columns $column] [lindex $rows $row]]
        }
    }
    puts $out "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts [format "%s: %d feed points, every %d of %d straps across and %d along, %.1f um apart" \
        $name [llength $points] $step [llength $columns] [llength $rows] [expr {$step * $strap_pitch}]]
}
close $out
