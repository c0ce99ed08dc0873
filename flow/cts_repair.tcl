source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# the tree is built: port budgets now count from the real clock arrivals
set ::clock_tree_built 1
load_design 10_cts {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints {slow fast} {estimate_parasitics -placement}
report_scenes cts_before_repair

repair_design
set hold_options {}
source_hook hold_repair
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
with_test_inputs_free {repair_design}
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
global_connect

estimate_parasitics -placement
report_scenes cts
save_stage 11_cts_repair
