source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair.tcl

# One corner a session, as sign-off times them: setup at SS, where the swaps are made, and hold at
# FF, where the swaps that break it are taken back. With both corners loaded the port budgets would
# count from a register between the two corners' own, up to 1.2 ps kinder than sign-off.
set ::clock_tree_built 1
set part $::env(RECOVER_PART)
set corner [dict get {setup slow hold fast check ""} $part]
if {$part eq "check"} {
    set corner $::env(RECOVER_CORNER)
}
set input $::env(RECOVER_INPUT)
load_design $input $corner
read_constraints $corner {read_spef $::flow_dir/$::env(RECOVER_SPEF).spef}
set scenes [lmap scene [sta::scenes] {$scene name}]
set delay [dict get {slow max fast min} $corner]
set block [ord::get_db_block]
set guard [guard_snapshot]

set floor [expr {[info exists ::env(RECOVER_FLOOR)] ? $::env(RECOVER_FLOOR) : $recover_floor}]
set port_floor [expr {[info exists ::env(RECOVER_FLOOR)] ? $::env(RECOVER_FLOOR) + $recover_port_floor - $recover_floor : $recover_port_floor}]

# cells are keyed by their name without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

proc ends_below {limit args} {
    find_timing_paths -scenes $::scenes -path_delay $::delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$limit - 0.0005}] {*}$args
}

# every end below the floor, and every port end below the port floor
proc floor_misses {} {
    set misses [ends_below $::floor]
    lappend misses {*}[ends_below $::port_floor -from [all_inputs]]
    lappend misses {*}[ends_below $::port_floor -to [all_outputs]]
    return $misses
}

proc worst_slack {args} {
    set worst [find_timing_paths -scenes $::scenes -path_delay $::delay -group_path_count 1 -sort_by_slack {*}$args]
    expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        dict set cells [plain [get_full_name $inst]] 1
        # loads on the path's nets change the path through their input capacitance
        set net [get_property $pin net]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set cells [plain [get_full_name [get_property $load instance]]] 1
        }
    }
    dict keys $cells
}

# pins over their slew or capacitance limit, with the test inputs switching
proc limit_violators {} {
    with_test_inputs_free {
        with_output_to_variable found {
            report_check_types -max_slew -max_capacitance -max_fanout -violators
        }
    }
    set pins {}
    foreach line [split $found \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

proc swap_to {name master} {
    replace_cell [sta::find_instance $name] [sta::find_liberty_cell $master]
}

proc next_flavor {master} {
    set flavor [flavor_of $master]
    if {![dict exists $::recover_vt_steps $flavor]} {
        return ""
    }
    set next [regsub "_$flavor\$" $master "_[dict get $::recover_vt_steps $flavor]"]
    if {[sta::find_liberty_cell $next] eq "NULL" || [[ord::get_db] findMaster $next] eq "NULL"} {
        return ""
    }
    return $next
}

# A threshold voltage swap keeps the cell's outline and pins in this kit, so that the routes stand.
# Each pair of masters is compared once, and a pair that differs stops the stage.
set same_footprint {}
proc check_footprint {from to} {
    if {[dict exists $::same_footprint $from,$to]} return
    set old [[ord::get_db] findMaster $from]
    set new [[ord::get_db] findMaster $to]
    set shapes {}
    foreach master [list $old $new] {
        set pins [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend shapes [lsort $pins]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
        fail "$from and $to differ in outline or pins, so a swap would break the routes"
    }
    dict set ::same_footprint $from,$to 1
}

# cells that the stage leaves as they are: every cell that drives a clock in either mode (tree
# buffers, gates, root muxes, forwarded clock buffers), the LLR input cells with their hold
# buffers, the fixed cells (spares, tie pairs, taps) and the names of the settings
proc held_cells {} {
    set held {}
    foreach mode {func shift} {
        set_mode $mode
        foreach inst [get_cells *] {
            foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $pin]} {
                    dict set held [plain [get_full_name $inst]] clock
                }
            }
        }
    }
    foreach inst [llr_input_cells] {
        dict set held [plain [$inst getName]] llr
    }

    # The hand-off parasitics and the crossing report take the router's own extraction, which read
    # the long nets between the LLR capture and the queue up to 25 ps slower than sign-off's once
    # the recovery had spent their slack (run recover-1), so the paths between clk_core and the
    # divided clocks keep release 3.0's cells.
    set_mode func
    foreach {from to} $::recover_crossings {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [plain [get_full_name [get_property $pin instance]]]
                if {![dict exists $held $name]} {
                    dict set held $name crossing
                }
            }
        }
    }
    foreach inst [$::block getInsts] {
        set name [plain [$inst getName]]
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
            dict set held $name fixed
        }
        foreach pattern $::recover_held_cells {
            if {[string match $pattern $name]} {
                dict set held $name listed
            }
        }
    }
    return $held
}

proc masters {} {
    set found {}
    foreach inst [$::block getInsts] {
        dict set found [plain [$inst getName]] [[$inst getMaster] getName]
    }
    return $found
}

proc share_line {title} {
    set shares [cell_shares]
    set cells [dict get $shares cells]
    format "%s: %d cells, RVT %.2f %%, LVT %.2f %%, SLVT %.2f %%" $title $cells \
        [expr {100.0 * [dict get $shares rvt] / $cells}] [expr {100.0 * [dict get $shares lvt] / $cells}] \
        [expr {100.0 * [dict get $shares slvt] / $cells}]
}

proc read_table {path} {
    set rows {}
    if {![file exists $path]} {
        return $rows
    }
    set channel [open $path]
    gets $channel
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

set round [expr {[info exists ::env(RECOVER_ROUND)] ? $::env(RECOVER_ROUND) : 0}]
set output [expr {[info exists ::env(RECOVER_OUTPUT)] ? $::env(RECOVER_OUTPUT) : ""}]
set report [open $report_dir/recover_${part}_[expr {$part eq "check" ? "${input}_$::env(RECOVER_GRADE)_$corner" : $round}].txt w]
proc note {line} {
    puts $::report $line
    puts $line
}

if {$part eq "setup"} {
    set power {}
    foreach row [read_table $report_dir/power_$::env(RECOVER_RANKING).tsv] {
        dict set power [lindex $row 0] [lindex $row 2]
    }
    if {![dict size $power]} {
        fail "no power by cell in $report_dir/power_$::env(RECOVER_RANKING).tsv"
    }
    set held [held_cells]
    foreach path [glob -nocomplain $report_dir/recover_undone_*.tsv] {
        foreach row [read_table $path] {
            dict set held [lindex $row 0] undone
        }
    }
    set counts {}
    dict for {name why} $held {
        dict incr counts $why
    }
    note "round $round at SS, [join [lmap {why count} $counts {format "%d %s" $count $why}] {, }] cells held"
    note [share_line "before the round"]
    set kept_before [masters]
    set violators_before [limit_violators]
    note "[llength $violators_before] pins over a limit and [llength [floor_misses]] ends below the floor before the round"

    # candidates: largest setup slack first, in bins, and the most power first within a bin (lsort
    # keeps the order of equal keys)
    set candidates {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[dict exists $held $name]} continue
        set master [[$inst getMaster] getName]
        if {[next_flavor $master] eq ""} continue
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [sta::find_instance $name]] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
        if {$slack < $recover_setup_keep} continue
        set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
        lappend candidates [list $name [expr {int(min($slack, 1e6) / $recover_slack_bin)}] $watts $slack]
    }
    set candidates [lsort -index 0 $candidates]
    set candidates [lsort -real -decreasing -index 2 $candidates]
    set candidates [lsort -integer -decreasing -index 1 $candidates]
    note "[llength $candidates] cells with at least $recover_setup_keep ps of setup to try"

    # Each swap is timed again at once, through the cell and through the drivers of its inputs,
    # whose load it changes, and taken back if any path there keeps less than recover_setup_keep.
    set swaps [open $report_dir/recover_swaps_$round.tsv w]
    puts $swaps "instance\tfrom\tto\tslack_before\tslack_after\tdynamic_w"
    set tried 0
    foreach candidate $candidates {
        lassign $candidate name bin watts slack
        set inst [sta::find_instance $name]
        set watched [list $inst]
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set net [get_property $pin net]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend watched [get_property $driver instance]
            }
        }
        set first [[[$block findInst $name] getMaster] getName]
        set master $first
        set after $slack
        while {[set next [next_flavor $master]] ne ""} {
            check_footprint $master $next
            incr tried
            swap_to $name $next
            set worst 1e9
            foreach cell $watched {
                foreach pin [get_pins -quiet -of_objects $cell] {
                    set value [get_property $pin slack_max]
                    if {[string is double -strict $value] && $value < $worst} {
                        set worst $value
                    }
                }
            }
            if {$worst < $recover_setup_keep} {
                swap_to $name $master
                break
            }
            set master $next
            set after $worst
        }
        if {$master ne $first} {
            puts $swaps [format "%s\t%s\t%s\t%.2f\t%.2f\t%.4g" $name $first $master $slack $after $watts]
        }
    }
    close $swaps

    # slew and capacitance: a swap that puts a pin over its limit is taken back, the driver of the
    # pin's net first
    set swapped {}
    foreach row [read_table $report_dir/recover_swaps_$round.tsv] {
        dict set swapped [lindex $row 0] [lindex $row 1]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set new [lmap pin [limit_violators] {expr {$pin in $violators_before ? [continue] : $pin}}]
        if {![llength $new]} break
        set undone 0
        foreach pin $new {
            set object [get_pins -quiet $pin]
            if {$object eq ""} continue
            set cells [list [plain [get_full_name [get_property $object instance]]]]
            set net [get_property $object net]
            if {$net ne ""} {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set cells [linsert $cells 0 [plain [get_full_name [get_property $driver instance]]]]
                }
            }
            foreach cell $cells {
                if {[dict exists $swapped $cell]} {
                    swap_to $cell [dict get $swapped $cell]
                    dict unset swapped $cell
                    incr undone
                }
            }
        }
        note "[llength $new] pins over a limit after the swaps, $undone swaps taken back"
        if {!$undone} {
            fail "[llength $new] pins over a limit that no swap of this round explains, first [lindex $new 0]"
        }
    }

    # the swaps that stand, by kind
    set kinds {}
    set channel [open $report_dir/recover_swaps_$round.tsv w]
    puts $channel "instance\tfrom\tto"
    dict for {name first} $swapped {
        set now [[[$block findInst $name] getMaster] getName]
        puts $channel "$name\t$first\t$now"
        dict incr kinds "[flavor_of $first] to [flavor_of $now]"
    }
    close $channel
    note "$tried swaps tried, [dict size $swapped] kept: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
    note "swaps [dict size $swapped]"
    dict for {name why} $held {
        if {[[[$block findInst $name] getMaster] getName] ne [dict get $kept_before $name]} {
            fail "held cell $name ($why) changed"
        }
    }
    note [share_line "after the round"]
    note [format "worst setup at SS after the round %.2f ps, port ends %.2f ps" [worst_slack] \
        [expr {min([worst_slack -from [all_inputs]], [worst_slack -to [all_outputs]])}]]
}

if {$part eq "hold"} {
    set swapped {}
    foreach row [read_table $report_dir/recover_swaps_$round.tsv] {
        dict set swapped [lindex $row 0] [lindex $row 1]
    }
    set undone [open $report_dir/recover_undone_$round.tsv w]
    puts $undone "instance\tfrom\tto\tend\tslack_before\tslack_after"
    set count 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set misses [floor_misses]
        note "round $round at FF, pass $pass: [llength $misses] hold ends below the floor"
        if {![llength $misses]} break
        # A slower cell on the path itself only adds hold slack, so a take-back stands only where it
        # raises the slack of the end that misses: a capture register, or a load whose input
        # capacitance the swap changed.
        set taken 0
        foreach path $misses {
            set end [get_property $path endpoint]
            foreach cell [path_cells $path] {
                if {![dict exists $swapped $cell]} continue
                set before [get_property $end slack_min]
                set now [[[$block findInst $cell] getMaster] getName]
                swap_to $cell [dict get $swapped $cell]
                set after [get_property $end slack_min]
                if {$after <= $before} {
                    swap_to $cell $now
                    continue
                }
                puts $undone [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $cell $now [dict get $swapped $cell] \
                    [get_full_name $end] $before $after]
                dict unset swapped $cell
                incr taken
            }
        }
        incr count $taken
        if {!$taken} {
            note "no take-back of round $round raises the ends that miss; the check after the stage fails on them"
            break
        }
    }
    close $undone
    note "$count swaps of round $round taken back for hold at FF"
}

if {$part eq "check"} {
    set grade $::env(RECOVER_GRADE)
    set kind [dict get {max setup min hold} $delay]
    note "$kind at [dict get {slow SS fast FF} $corner], grade $grade, floor $floor ps, port ends $port_floor ps, on $input"
    note [format "%-11s %-9s %10s" scene group "worst"]
    foreach scene $scenes {
        foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
            set clock [get_property $path endpoint_clock]
            note [format "%-11s %-9s %10.2f" $scene [expr {$clock eq "" ? "none" : [get_name $clock]}] [get_property $path slack]]
        }
    }
    note [format "worst %s %.2f ps, from input ports %.2f ps, to output ports %.2f ps" $kind [worst_slack] \
        [worst_slack -from [all_inputs]] [worst_slack -to [all_outputs]]]
    if {$corner eq "slow"} {
        note [share_line "cells"]
        note "[llength [limit_violators]] pins over a slew, capacitance or fan-out limit"
    }
    set misses [floor_misses]
    foreach path [lrange $misses 0 19] {
        note [format "below the floor: %s to %s %.2f ps" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $report
    if {[llength $misses]} {
        fail "[llength $misses] $kind ends below the floor at [dict get {slow SS fast FF} $corner], grade $grade"
    }
    if {$corner eq "slow" && [llength [limit_violators]]} {
        fail "[llength [limit_violators]] pins over a slew, capacitance or fan-out limit"
    }
    exit
}

close $report
guard_check $output $guard
save_stage $output
