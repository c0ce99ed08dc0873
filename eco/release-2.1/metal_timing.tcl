source flow/common.tcl
source flow/corners.tcl
source [file dirname [info script]]/settings.tcl

# one corner a session, as sign-off times them, on the extraction of the rewired layout
set ::clock_tree_built 1
set corner $::env(REPAIR_CORNER)
lassign [dict get {fast {metal_route metal_fast} slow {metal_fast metal_slow}} $corner] input stage
load_design $input $corner
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints $corner {extract $::stage}
set scenes [lmap scene [sta::scenes] {$scene name}]
set delays [dict get {fast {min} slow {max min}} $corner]

proc failing_ends {} {
    set ends {}
    foreach delay $::delays {
        foreach path [find_timing_paths -scenes $::scenes -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            lappend ends [list $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    return $ends
}

report_scenes $stage
set ends [failing_ends]
set stream [open $report_dir/${stage}_failing.txt w]
foreach end $ends {
    puts $stream [join $end \t]
}
close $stream
puts "[llength $ends] ends fail at the $corner corner"

# the new nets against the limits of slew and capacitance
set new_nets [lmap net [[ord::get_db_block] getNets] {
    expr {[string match $eco_net_prefix* [$net getName]] ? [$net getName] : [continue]}}]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
puts "limits: [regexp -all {VIOLATED} $limits] violations in the layout"
set stream [open $report_dir/${stage}_new_nets.txt w]
puts $stream [format "%-32s %6s %10s %10s" net pins "slew ps" "cap fF"]
foreach name $new_nets {
    set net [get_nets $name]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set pins [llength [get_pins -of_objects $net]]
    puts $stream [format "%-32s %6d %10.1f %10.2f" $name $pins $worst [get_property $net capacitance]]
}
close $stream

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
    > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/${stage}_hold.rpt
save_stage $stage

# A metal-only change can be mended only with spare buffers, inverter pairs or wire, which
# eco/map_spares.py places on heavy nets before the route; an end or limit that still fails stops
# the flow here.
if {[llength $ends] || [regexp -all {VIOLATED} $limits]} {
    fail "[llength $ends] ends fail and [regexp -all {VIOLATED} $limits] limits are broken at the $corner corner"
}
