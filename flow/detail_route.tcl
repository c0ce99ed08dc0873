source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_scenes 12_global_route
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# the guides are not kept in the database, so the global route is made again from the same placement
global_route -congestion_report_file $report_dir/congestion_final.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
source_hook detail_route

save_stage 13_route
