source [file dirname [info script]]/common.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FUNC_SDC)

# area of the synthesized cells and of the macros, from their LEF outlines

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the outline is fixed at RTL freeze; the core keeps an even margin in whole rows and sites
set die_width $die_size_x
set die_height $die_size_y
set core_height [snap_down [expr {$die_height - 2.0 * $core_margin}] $row_height]
set core_width [snap_down [expr {$die_width - 2.0 * $core_margin}] $site_width]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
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
