proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        return $flavor
    }
    return ""
}

# drive strength from the cell name, such as 2 for BUFx2 and 0.5 for INVxp5
proc drive_of {master} {
    if {[regexp {x(\d*)p(\d+)f?_ASAP7} $master -> whole fraction]} {
        return [expr {[scan "0$whole" %d] + double("0.$fraction")}]
    }
    if {[regexp {x(\d+)f?_ASAP7} $master -> whole]} {
        return [scan $whole %d]
    }
    return 0
}

# The LLR inputs' hold paths at FF in shift are level with what hold asks (run llr-hold-1), so
# no cell between an LLR port and its first register changes Vt or grows: the input buffers, the
# saturation and enable cells and the hold buffers that the repairs put there. They are held in
# the hold repair too, which otherwise swapped input buffers from SLVT to RVT and up a size.
proc llr_input_cells {} {
    set found {}
    foreach pin [get_fanout -from [get_ports -quiet {llr_tdata* llr_tuser* llr_tlast llr_tvalid}] -only_cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $pin]]
        if {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        fail "no cell behind the LLR inputs"
    }
    return $found
}

proc with_llr_inputs_held {script} {
    set held [get_cells [lmap inst [llr_input_cells] {$inst getName}]]
    set_dont_touch $held
    set result [uplevel 1 $script]
    unset_dont_touch $held
    return $result
}

# setup repair: Vt swaps, sizes and buffers, within the placement density
proc repair_setup {margin} {
    set repair_options [list -setup -setup_margin $margin -sequence sizeup,sizedown,vt_swap,buffer \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
        -max_utilization [expr {100.0 * $::place_density}]]
    source_hook setup_repair
    with_llr_inputs_held {
        repair_timing {*}$repair_options
    }
}

# what a stage may not change: the fixed cells (spares, tie pairs, taps, macros) and the speed of
# the LLR input cells
proc guard_snapshot {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
            dict set fixed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    set llr {}
    foreach inst [llr_input_cells] {
        dict set llr [$inst getName] [[$inst getMaster] getName]
    }
    dict create fixed $fixed llr $llr
}

proc cell_shares {} {
    set block [ord::get_db_block]
    set counts [dict create R 0 L 0 SL 0]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [regexp {^(TAPCELL|DECAP)} [$master getName]]} continue
        dict incr counts [flavor_of [$master getName]]
    }
    set core [$block getCoreArea]
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    dict create cells $cells rvt [dict get $counts R] lvt [dict get $counts L] slvt [dict get $counts SL] \
        utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
}

proc guard_check {stage snapshot} {
    set block [ord::get_db_block]
    set faults {}
    dict for {name was} [dict get $snapshot fixed] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "fixed cell removed: $name"
        } elseif {[list [[$inst getMaster] getName] [$inst getLocation]] ne $was} {
            lappend faults "fixed cell changed: $name [lindex $was 0] to [[$inst getMaster] getName]"
        }
    }
    dict for {name was} [dict get $snapshot llr] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set now [[$inst getMaster] getName]
        if {[flavor_of $now] ne [flavor_of $was] || [drive_of $now] > [drive_of $was]} {
            lappend faults "LLR input cell made faster: $name $was to $now"
        }
    }
    set shares [cell_shares]
    set slvt [expr {double([dict get $shares slvt]) / [dict get $shares cells]}]
    if {$slvt > $::slvt_share_limit} {
        lappend faults [format "SLVT is %.1f %% of the cells, over %.0f %%" [expr {100.0 * $slvt}] [expr {100.0 * $::slvt_share_limit}]]
    }

    set report [open $::report_dir/${stage}_cells.txt w]
    set cells [dict get $shares cells]
    puts $report [format "%s: %d cells, RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%, placed utilization %.1f %%" $stage $cells \
        [expr {100.0 * [dict get $shares rvt] / $cells}] [expr {100.0 * [dict get $shares lvt] / $cells}] \
        [expr {100.0 * $slvt}] [dict get $shares utilization]]
    puts $report [format "%d fixed cells and %d LLR input cells held" [dict size [dict get $snapshot fixed]] \
        [dict size [dict get $snapshot llr]]]
    foreach fault $faults {
        puts $report "FAULT $fault"
    }
    close $report
    puts [exec cat $::report_dir/${stage}_cells.txt]
    if {[llength $faults]} {
        fail "$stage broke a repair limit: [llength $faults] faults, first [lindex $faults 0]"
    }
}
