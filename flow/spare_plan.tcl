# what the spare cells should be, for the flow that places them and the checks that count them

# master of a kind in the uniform set (grid) or the local set (local)
proc spare_cell {kind {set grid}} {
    set name [dict get $::spare_masters $kind]
    if {$set eq "local" && $kind ne "tie"} {
        regsub {_R$} $name _$::spare_local_flavor name
    }
    return $name
}

# The local set's LVT cell must have the footprint of the RVT one, or its groups would not fit
# the rows that the uniform groups were sized for.
proc spare_master {kind {set grid}} {
    set masters {}
    foreach name [list [dict get $::spare_masters $kind] [spare_cell $kind $set]] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no LEF for $name"
        }
        lappend masters $master
    }
    lassign $masters base master
    if {[$master getWidth] != [$base getWidth] || [$master getHeight] != [$base getHeight]} {
        error "[$master getName] has another footprint than [$base getName]"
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

# cells by kind of the local set: release 2.1's count with the margin, rounded up, and the
# sequential cells
proc local_need {} {
    set need {}
    foreach {kind count} $::spare_local_used {
        dict set need $kind [expr {int(ceil($count * $::spare_local_margin))}]
    }
    foreach {kind count} $::spare_local_sequential {
        dict set need $kind $count
    }
    return $need
}

# The local set in groups of at most spare_tie_loads tied pins, one tie cell each. Each cell goes
# to the group with the fewest tied pins so far, the kinds with the most tied pins first, so that
# every group holds a mix.
proc local_groups {} {
    set need [local_need]
    set loads {}
    set total 0
    dict for {kind count} $need {
        lappend loads [list $kind [llength [spare_tied_pins $kind]]]
        incr total [expr {$count * [llength [spare_tied_pins $kind]]}]
    }
    set loads [lsort -integer -decreasing -index 1 $loads]
    for {set count [expr {int(ceil(double($total) / $::spare_tie_loads))}]} {1} {incr count} {
        set groups [lrepeat $count {}]
        set tied [lrepeat $count 0]
        foreach item $loads {
            lassign $item kind load
            for {set i 0} {$i < [dict get $need $kind]} {incr i} {
                set group [lsearch -exact $tied [tcl::mathfunc::min {*}$tied]]
                lset groups $group [concat [lindex $groups $group] $kind]
                lset tied $group [expr {[lindex $tied $group] + $load}]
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
