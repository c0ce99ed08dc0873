source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set stage $::env(TRIAL_STAGE)
set ::clock_tree_built 1
load_design $stage {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints {slow fast} {estimate_parasitics -placement}

# timing on the global routes, as the flow's next stage sees it before its repair; nothing is
# changed or saved
global_route -congestion_report_file $report_dir/${stage}_congestion.rpt
estimate_parasitics -global_routing
read_modes
report_scenes ${stage}_routes

# ends below zero and below the hold margin, each scene
set report [open $report_dir/${stage}_routes_ends.txt w]
puts $report [format "%-11s %12s %12s %12s" scene "setup < 0" "hold < 0" "hold < $hold_margin"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set counts {}
    foreach {delay limit} [list max 0 min 0 min $hold_margin] {
        lappend counts [llength [find_timing_paths -scenes $scene -path_delay $delay -slack_max $limit \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    puts $report [format "%-11s %12d %12d %12d" $scene {*}$counts]
}

puts $report "\nworst setup paths, func_slow"
set worst {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 8 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 7] {
    puts $report [format "%8.1f  %s -> %s" {*}$entry]
}
close $report
puts [exec cat $report_dir/${stage}_routes_ends.txt]
