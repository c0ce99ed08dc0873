source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_scenes 13_route

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/fill_placement.rpt

save_stage 14_fill
