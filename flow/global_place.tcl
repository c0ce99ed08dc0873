source [file dirname [info script]]/common.tcl

load_stage 6_scan_swap
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook global_place

# a first placement, timed, for the stitching by location
global_placement -timing_driven -density $place_density

save_stage 7_global_place
