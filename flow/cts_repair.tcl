source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair.tcl

# the tree is built: port budgets now count from the real clock arrivals
set ::clock_tree_built 1
load_design 10_cts {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints {slow fast} {estimate_parasitics -placement}
report_scenes cts_before_repair

# Hold is left to the global route. The placement estimate prices the long clock wires to the hung
# port and follower groups slower than they route, so the equalizer ends look 6 ps worse at FF
# here than on the global routes and on the extracted routes alike.
set guard [guard_snapshot]
with_llr_inputs_held {repair_design}
repair_setup $setup_margin
with_test_inputs_free {with_llr_inputs_held {repair_design}}
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
global_connect

estimate_parasitics -placement
report_scenes cts
guard_check 11_cts_repair $guard
save_stage 11_cts_repair
