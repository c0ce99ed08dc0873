source [file dirname [info script]]/common.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

lassign [design_areas] cell_area macro_area

# the outline is a setting, fixed at RTL freeze from what make outline derives
set die_width $die_size_x
set die_height $die_size_y
lassign [core_of $die_width $die_height] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source_hook floorplan

set report [open $report_dir/floorplan.txt w]
puts $report [format "standard cell area    %10.2f um2" $cell_area]
puts $report [format "macro area            %10.2f um2" $macro_area]
puts $report [format "aimed utilization     %10.2f %%" [expr {100.0 * $start_utilization}]]
puts $report [format "core                  %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                   %10.3f x %.3f um" $die_width $die_height]
puts $report [format "starting utilization  %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage 1_floorplan
