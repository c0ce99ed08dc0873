source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_scenes 11_cts_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route_before_repair

# repair on the routes, then route again what the repair moved
repair_design
set hold_options {}
source_hook hold_repair
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
with_test_inputs_free {repair_design}
detailed_placement
check_placement -verbose -report_file_name $report_dir/global_route_placement.rpt
global_connect
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route
save_stage 12_global_route
