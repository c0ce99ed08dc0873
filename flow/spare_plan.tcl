# what the spare cells should be, for the flow that places them and the checks that count them

proc spare_master {kind} {
    set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
    if {$master eq "NULL"} {
        error "no LEF for [dict get $::spare_masters $kind]"
    }
    return $master
}

# input pins that go to the group's tie cell
proc spare_tied_pins {kind} {
    set pins {}
    foreach mterm [[spare_master $kind] getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $name eq "CLK"} continue
        if {$kind eq "flop" && $name in {SE SI}} continue
        lappend pins $name
    }
    return $pins
}

# points of the uniform grid in um, in rows from the south
proc spare_grid_points {left bottom right top} {
    set points {}
    set row_pitch [expr {($top - $bottom) / ($::spare_grid_rows - 1)}]
    set column_pitch [expr {($right - $left) / ($::spare_grid_columns - 1)}]
    for {set row 0} {$row < $::spare_grid_rows} {incr row} {
        set y [expr {$bottom + $row * $row_pitch}]
        set odd [expr {$row % 2}]
        for {set column 0} {$column < $::spare_grid_columns - $odd} {incr column} {
            lappend points [list [expr {$left + ($column + 0.5 * $odd) * $column_pitch}] $y]
        }
    }
    return $points
}

# spare cells by kind that would rebuild release 1.2's patch
proc patch_need {} {
    set need [dict create flop $::patch_flops gate [expr {max($::patch_clock_gates, $::spare_local_gates)}]]
    foreach {cell count} $::patch_cells {
        set kinds ""
        foreach {pattern mapped} $::patch_mapping {
            if {[string match $pattern $cell]} {
                set kinds $mapped
                break
            }
        }
        if {$kinds eq ""} {
            error "no spare kind for $cell of the patch"
        }
        foreach kind $kinds {
            dict incr need $kind $count
        }
    }
    dict set need xor2 [expr {max([dict get $need xor2], $::patch_increment_bits)}]
    return $need
}

# The local set in groups of at most spare_tie_loads tied pins, one tie cell each. Each cell goes
# to the group with the fewest tied pins so far, the kinds taken in turn, so that every group
# holds a mix.
proc local_groups {} {
    set need [patch_need]
    set loads {}
    set total 0
    dict for {kind count} $need {
        dict set loads $kind [llength [spare_tied_pins $kind]]
        incr total [expr {$count * [dict get $loads $kind]}]
    }
    for {set count [expr {int(ceil(double($total) / $::spare_tie_loads))}]} {1} {incr count} {
        set groups [lrepeat $count {}]
        set tied [lrepeat $count 0]
        foreach kind {flop gate xor2 aoi22 oai22 nand2 nor2 inv} {
            if {![dict exists $need $kind]} continue
            for {set i 0} {$i < [dict get $need $kind]} {incr i} {
                set group [lsearch -exact $tied [tcl::mathfunc::min {*}$tied]]
                lset groups $group [concat [lindex $groups $group] $kind]
                lset tied $group [expr {[lindex $tied $group] + [dict get $loads $kind]}]
            }
        }
        if {[tcl::mathfunc::max {*}$tied] <= $::spare_tie_loads} {
            return $groups
        }
    }
}

# kinds of one uniform group
proc grid_group {} {
    set kinds {}
    foreach {kind count} $::spare_group {
        lappend kinds {*}[lrepeat $count $kind]
    }
    return $kinds
}
