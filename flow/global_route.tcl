source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair.tcl

set ::clock_tree_built 1
load_design 11_cts_repair {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints {slow fast} {estimate_parasitics -placement}

# The router takes the clock nets from the constraints, and without them it routed the tree as
# signal nets, about 50 ps later at SS. The constraints are read again on the routes' estimate,
# so that the port budgets count from the register nearest the mean there.
file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes
report_scenes global_route_before_repair

# repair on the routes, then route again what the repair moved
set guard [guard_snapshot]
with_llr_inputs_held {repair_design}
repair_setup [expr {$setup_margin + $route_setup_aim}]
set hold_options {}
source_hook hold_repair
with_llr_inputs_held {repair_timing -hold -hold_margin $hold_margin {*}$hold_options}
with_test_inputs_free {with_llr_inputs_held {repair_design}}
detailed_placement
check_placement -verbose -report_file_name $report_dir/global_route_placement.rpt
global_connect
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route
guard_check 12_global_route $guard
save_stage 12_global_route
