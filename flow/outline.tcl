source [file dirname [info script]]/common.tcl

read_physical
read_verilog $::env(NETLIST)
link_design $design
lassign [design_areas] cell_area macro_area
set start_area [expr {$cell_area + $macro_area}]

# die height for the aimed starting utilization, with the width at the aspect ratio:
# (aspect h - 2 m) (h - 2 m) = area / utilization
set core_needed [expr {$start_area / $start_utilization}]
set margin $core_margin
set a $die_aspect
set b [expr {-2.0 * $margin * ($a + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set exact_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# the height steps in whole rows, and by as many as keep the width on the site grid too
set step 0
for {set rows 1} {$rows <= 1000} {incr rows} {
    set sites [expr {$rows * $row_height * $die_aspect / $site_width}]
    if {abs($sites - round($sites)) < 1e-6} {
        set step [expr {$rows * $row_height}]
        break
    }
}
if {!$step} {
    fail "no die height in whole rows gives a width in whole sites at aspect $die_aspect"
}

proc utilization_of {width height} {
    lassign [core_of $width $height] left bottom right top
    expr {$::start_area / (($right - $left) * ($top - $bottom))}
}

# of the two heights on the grid round the exact one, the one nearer the aim
set lower [snap_down $exact_height $step]
set upper [expr {$lower + $step}]
set die_height $lower
proc miss {height} {
    expr {abs([utilization_of [expr {$::die_aspect * $height}] $height] - $::start_utilization)}
}
if {[miss $upper] < [miss $lower]} {
    set die_height $upper
}
set die_height [expr {round($die_height * 1000.0) / 1000.0}]
set die_width [expr {round($die_aspect * $die_height * 1000.0) / 1000.0}]
lassign [core_of $die_width $die_height] core_left core_bottom core_right core_top

set report [open $report_dir/outline.txt w]
puts $report "outline derived from [file tail $::env(NETLIST)]"
puts $report [format "standard cell area    %10.2f um2" $cell_area]
puts $report [format "macro area            %10.2f um2" $macro_area]
puts $report [format "aimed utilization     %10.2f %%" [expr {100.0 * $start_utilization}]]
puts $report [format "exact die             %10.3f x %.3f um" [expr {$die_aspect * $exact_height}] $exact_height]
puts $report [format "die                   %10.3f x %.3f um, in steps of %.3f um" $die_width $die_height $step]
puts $report [format "core                  %10.3f %.3f %.3f %.3f um" $core_left $core_bottom $core_right $core_top]
puts $report [format "starting utilization  %10.2f %%" [expr {100.0 * [utilization_of $die_width $die_height]}]]
puts $report [format "fixed in the settings %10.3f x %.3f um, starting utilization %.2f %%" $die_size_x $die_size_y \
    [expr {100.0 * [utilization_of $die_size_x $die_size_y]}]]
puts $report "settings for flow/settings.tcl:"
puts $report "set die_size_x $die_width"
puts $report "set die_size_y $die_height"
close $report
puts [exec cat $report_dir/outline.txt]
