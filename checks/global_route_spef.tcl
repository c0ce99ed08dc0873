source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/corners.tcl

# the global routes' parasitics, as the flow's repair on them sees them, for the clock reports
set ::clock_tree_built 1
load_design 12_global_route {slow}
estimate_parasitics -global_routing -spef_file $::env(GLOBAL_ROUTE_SPEF)
