source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair.tcl

# One corner a session, as sign-off times them: the fast corner first, since it takes most of the
# hold buffers, then the slow one, whose setup repair sees them. With both corners loaded the
# port budgets would count from the register nearest both means, up to 0.8 ps off sign-off's.
set ::clock_tree_built 1
set corner $::env(REPAIR_CORNER)
lassign [dict get {fast {15_clock_eco 16_eco_fast} slow {16_eco_fast 16_eco}} $corner] input stage
load_design $input $corner
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints $corner {extract $::stage}
set scenes [lmap scene [sta::scenes] {$scene name}]

# what this corner repairs
set delays [dict get {fast {min} slow {max min}} $corner]

proc failing {} {
    set count 0
    foreach delay $::delays {
        incr count [llength [find_timing_paths -scenes $::scenes -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$::eco_margin - 0.001}]]]
    }
    return $count
}

# slew and capacitance limits broken on the extracted routes, judged at the slow corner
proc limits_broken {} {
    if {$::corner ne "slow"} {
        return 0
    }
    with_test_inputs_free {
        with_output_to_variable found {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    regexp -all {VIOLATED} $found
}

# port clocks and the register that each counts from on the extraction before the round
set references {}
foreach mode {func shift} {
    dict set references $mode [port_references $mode]
}

# Sign-off picks each port reference again on its own timing of the final routes, and in run
# final-6 its pick for scan_clk in shift sat 0.4 ps earlier at FF than the flow's. The port ends,
# whose reference can move so, keep port_hold_margin; other ends keep eco_margin.
dict for {mode clocks} $references {
    set_mode $mode
    dict for {clock ports} $clocks {
        foreach direction {input output} {
            if {![dict exists $ports ${direction}s]} continue
            set_${direction}_delay -min [expr {[dict get $ports ${direction}_min] - $::port_hold_margin}] -add_delay \
                -clock $clock -reference_pin [get_pins [dict get $ports reference]] [get_ports [dict get $ports ${direction}s]]
        }
    }
}

# Sign-off picks each reference on the final routes. Where the round moved the pick of a port
# clock, the ends of that clock are timed against both registers, which gives them the shift
# between the two arrivals as a margin, and are repaired again where they miss.
proc moved_references {pass} {
    set report [open $::report_dir/eco_references_$::corner.txt a]
    puts $report "$pass"
    puts $report [format "%-5s %-8s %-52s %-52s %7s %6s %6s" mode clock "before the round" "after the round" "shift" ends "below margin"]
    set misses 0
    dict for {mode clocks} $::references {
        set_mode $mode
        set scene ${mode}_$::corner
        dict for {clock ports} $clocks {
            set before [dict get $ports reference]
            set after [get_full_name [lindex [at_mean_arrival $clock] 3]]
            lassign [clock_arrival_at $before $clock $scene] before_early before_late
            lassign [clock_arrival_at $after $clock $scene] after_early after_late
            set shift 0.0
            set ends {}
            foreach direction {input output} {
                if {![dict exists $ports ${direction}s]} continue
                set pins [get_ports [dict get $ports ${direction}s]]
                if {$after ne $before} {
                    set_${direction}_delay -min [dict get $ports ${direction}_min] -add_delay -clock $clock \
                        -reference_pin [get_pins $after] $pins
                    set offset [expr {$direction eq "input" ? $before_early - $after_early : $after_late - $before_late}]
                    set shift [expr {max($shift, $offset)}]
                }
                set side [expr {$direction eq "input" ? "-from" : "-to"}]
                lappend ends {*}[find_timing_paths -scenes $scene -path_delay min $side $pins \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
            }
            set below [llength [lmap path $ends {expr {[get_property $path slack] < $::eco_margin ? 1 : [continue]}}]]
            if {$after ne $before} {
                incr misses $below
            }
            puts $report [format "%-5s %-8s %-52s %-52s %7.2f %6d %6d" $mode $clock $before \
                [expr {$after eq $before ? "same" : $after}] $shift [llength $ends] $below]
        }
    }
    close $report
    return $misses
}

report_scenes eco_${corner}_before
set guard [guard_snapshot]
set misses [failing]
set broken [limits_broken]
puts "$misses ends fail and $broken limits are broken at the $corner corner on the extracted routes"
set hold_options {}
source_hook hold_repair
if {$misses || $broken} {
    route_round {
        if {$::corner eq "slow"} {
            with_llr_inputs_held {repair_design}
            repair_setup $::eco_margin
        }
        with_llr_inputs_held {repair_timing -hold -hold_margin $::eco_margin {*}$::hold_options}
        if {$::corner eq "slow"} {
            with_test_inputs_free {with_llr_inputs_held {repair_design}}
        }
    }
}

file delete -force $report_dir/eco_references_$corner.txt
set moved [moved_references "after the round"]
if {$moved} {
    puts "$moved port ends miss against the moved references"
    route_round {
        with_llr_inputs_held {repair_timing -hold -hold_margin $::eco_margin {*}$::hold_options}
    }
    moved_references "after the second round"
}
puts [exec cat $report_dir/eco_references_$corner.txt]

# A round can leave a few ends just under the margin, so the round is made again while any miss
# remains, up to eco_rounds in all.
set round 1
while {$round < $eco_rounds && ([failing] || [limits_broken])} {
    incr round
    puts "round $round: [failing] ends fail and [limits_broken] limits are broken at the $corner corner"
    route_round {
        if {$::corner eq "slow"} {
            with_llr_inputs_held {repair_design}
            repair_setup $::eco_margin
        }
        with_llr_inputs_held {repair_timing -hold -hold_margin $::eco_margin {*}$::hold_options}
    }
}

report_scenes eco_$corner
puts "[failing] ends fail and [limits_broken] limits are broken at the $corner corner after the repair"
guard_check $stage $guard

save_stage $stage
