source [file dirname [info script]]/common.tcl

read_physical
read_db $flow_dir/$::env(ROUTED_STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# supply shapes of each layer, via enclosures included, as boxes in database units

set shapes [dict create]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] via_x via_y
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                dict lappend shapes [$layer getName] [list [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
                    [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
            }
        }
    }
}

# a track is blocked where a wire of minimum width on it would break the spacing to a supply shape

puts [format "%-6s %8s %12s %8s" layer tracks blocked_um share]
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "$name has no tracks"
    }
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set across [lsort -integer -unique [$grid getGridY]]
        set low [$core xMin]
        set high [$core xMax]
        set cross_low [$core yMin]
        set cross_high [$core yMax]
    } else {
        set across [lsort -integer -unique [$grid getGridX]]
        set low [$core yMin]
        set high [$core yMax]
        set cross_low [$core xMin]
        set cross_high [$core xMax]
    }
    set tracks {}
    foreach track $across {
        if {$track >= $cross_low && $track <= $cross_high} {
            lappend tracks $track
        }
    }

    set blocked [dict create]
    foreach box [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}] {
        lassign $box x_min y_min x_max y_max
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set from [expr {$y_min - $reach}]
            set to [expr {$y_max + $reach}]
            set span [list [expr {max($x_min, $low)}] [expr {min($x_max, $high)}]]
        } else {
            set from [expr {$x_min - $reach}]
            set to [expr {$x_max + $reach}]
            set span [list [expr {max($y_min, $low)}] [expr {min($y_max, $high)}]]
        }
        if {[lindex $span 1] <= [lindex $span 0]} continue
        set first [expr {[lsearch -sorted -integer -bisect $tracks $from] + 1}]
        for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $to} {incr index} {
            dict lappend blocked $index $span
        }
    }

    set blocked_length 0
    dict for {index spans} $blocked {
        set end -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start stop
            if {$stop <= $end} continue
            set blocked_length [expr {$blocked_length + $stop - max($start, $end)}]
            set end $stop
        }
    }
    set total [expr {double([llength $tracks]) * ($high - $low)}]
    puts [format "%-6s %8d %12.1f %7.2f%%" $name [llength $tracks] [microns $blocked_length] \
        [expr {100.0 * $blocked_length / $total}]]
}
