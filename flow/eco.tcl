source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
set stage 16_eco
load_scenes 15_clock_eco
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# ends that fail setup, or hold by the ECO's margin
proc failing {} {
    set count 0
    foreach {delay margin} [list max 0.0 min $::eco_hold_margin] {
        incr count [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]]
    }
    return $count
}

# slew and capacitance limits broken on the extracted routes
proc limits_broken {} {
    with_test_inputs_free {
        with_output_to_variable found {
            report_check_types -max_slew -max_capacitance -violators
        }
    }
    regexp -all {VIOLATED} $found
}

# one round of repair on the routes, only where something fails
extract $stage
report_scenes eco_before
set misses [failing]
set broken [limits_broken]
puts "$misses ends fail or lie within the hold margin and $broken limits are broken on the extracted routes"
set hold_options {}
source_hook hold_repair
if {$misses || $broken} {
    route_round {
        repair_design
        repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::eco_hold_margin {*}$::hold_options
        with_test_inputs_free {repair_design}
    }
}
report_scenes eco
puts "[failing] ends fail or lie within the hold margin and [limits_broken] limits are broken after the round"

save_stage $stage
