source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/corners.tcl

# the global route of the routed stage's placement, made again as the detailed route makes it, and
# its use of every gcell on each signal layer; the summary takes the IQ channel apart
set ::clock_tree_built 1
set stage $::env(CONGESTION_STAGE)
load_scenes $stage
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
global_route

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# the IQ channel: between the facing banks of each pair, over the height of the banks
set iq_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_buffer.u_iq_bank* [$inst getName]]} {
        lappend iq_boxes [$inst getName] [$inst getBBox]
    }
}
set iq_boxes [lsort -dictionary -stride 2 -index 0 $iq_boxes]
set channels {}
foreach {west west_box east east_box} $iq_boxes {
    lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
if {![llength $channels]} {
    fail "no IQ bank pair in $stage"
}

proc in_channel {x y} {
    foreach box $::channels {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
        && $level <= [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
        lappend layers $layer
    }
}

# Each layer's figures, and the share of a gcell's tracks on all signal layers that wires or
# blockages take: a layer alone is filled by the power straps on M5 to M7.
foreach layer $layers {
    foreach part {all channel} {
        dict set totals [$layer getName] $part [list 0.0 0.0 0.0 0.0]
    }
}
foreach part {all channel} {
    dict set shares $part [list 0 0.0 0 0.0]
}
set map [open $::env(CONGESTION_MAP) w]
puts $map "x0\ty0\tx1\ty1\tlayer\tcapacity\tusage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set parts [expr {[in_channel [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] ? {all channel} : {all}}]
        set gcell_capacity 0.0
        set gcell_usage 0.0
        foreach layer $layers {
            set name [$layer getName]
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity > 0 || $usage > 0} {
                puts $map [format "%.3f\t%.3f\t%.3f\t%.3f\t%s\t%g\t%g" [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
                    $name $capacity $usage]
            }
            set gcell_capacity [expr {$gcell_capacity + $capacity}]
            set gcell_usage [expr {$gcell_usage + $usage}]
            foreach part $parts {
                lassign [dict get $totals $name $part] sum_capacity sum_usage overflow fullest
                set sum_capacity [expr {$sum_capacity + $capacity}]
                set sum_usage [expr {$sum_usage + $usage}]
                set overflow [expr {$overflow + max(0.0, $usage - $capacity)}]
                if {$capacity > 0} {
                    set fullest [expr {max($fullest, double($usage) / $capacity)}]
                }
                dict set totals $name $part [list $sum_capacity $sum_usage $overflow $fullest]
            }
        }
        if {$gcell_capacity <= 0} continue
        set share [expr {$gcell_usage / $gcell_capacity}]
        foreach part $parts {
            lassign [dict get $shares $part] count sum crowded fullest
            dict set shares $part [list [incr count] [expr {$sum + $share}] [expr {$crowded + ($share > 0.85)}] \
                [expr {max($fullest, $share)}]]
        }
    }
}
close $map

set report [open $::env(CONGESTION_REPORT) w]
foreach box $channels {
    lassign $box left bottom right top
    puts $report [format "IQ channel x %.3f to %.3f um (%.3f um), y %.3f to %.3f um" \
        [microns $left] [microns $right] [microns [expr {$right - $left}]] [microns $bottom] [microns $top]]
}
puts $report [format "%-6s %-8s %10s %10s %7s %9s %8s" layer part capacity usage use% overflow fullest%]
foreach part {all channel} {
    foreach layer $layers {
        lassign [dict get $totals [$layer getName] $part] sum_capacity sum_usage overflow fullest
        puts $report [format "%-6s %-8s %10.0f %10.0f %6.1f%% %9.0f %7.1f%%" [$layer getName] $part $sum_capacity $sum_usage \
            [expr {$sum_capacity > 0 ? 100.0 * $sum_usage / $sum_capacity : 0.0}] $overflow [expr {100.0 * $fullest}]]
    }
}
foreach part {all channel} {
    lassign [dict get $shares $part] count sum crowded fullest
    puts $report [format "tracks taken on %s, %s: mean %.1f%%, fullest gcell %.1f%%, %d of %d gcells over 85%%" \
        $signal_layers [expr {$part eq "all" ? "whole block" : "IQ channel"}] [expr {100.0 * $sum / max(1, $count)}] \
        [expr {100.0 * $fullest}] $crowded $count]
}

# cells whose centre lies in the channel, against the channel's area, and the IQ buffer's
# holding, read and pair registers in it
set iq_registers {u_buffer.g_iq* u_buffer.iq_*}
set channel_cells 0
set channel_flops 0
set channel_cell_area 0.0
set iq_flops 0
set iq_flops_inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set inside [in_channel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set flop [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
    if {$flop && [llength [lmap pattern $iq_registers {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
        incr iq_flops
        incr iq_flops_inside $inside
    }
    if {!$inside} continue
    incr channel_cells
    incr channel_flops $flop
    set channel_cell_area [expr {$channel_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set channel_area 0.0
foreach box $channels {
    lassign $box left bottom right top
    set channel_area [expr {$channel_area + [microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
}
puts $report [format "cells in the IQ channel: %d, %d of them flops, %.1f um2 of %.1f um2 (%.1f%%)" \
    $channel_cells $channel_flops $channel_cell_area $channel_area [expr {100.0 * $channel_cell_area / $channel_area}]]
puts $report "IQ buffer registers in the IQ channel: $iq_flops_inside of $iq_flops"

# violations of the detailed route, in the IQ channel and at the IQ macros' pin edges
set drc_total 0
set drc_channel 0
set drc_pins 0
set kinds {}
if {[info exists ::env(CONGESTION_DRC)] && $::env(CONGESTION_DRC) ne ""} {
    if {![file exists $::env(CONGESTION_DRC)]} {
        fail "no violation report $::env(CONGESTION_DRC)"
    }
    set file [open $::env(CONGESTION_DRC)]
    set kind ""
    while {[gets $file line] >= 0} {
        if {[regexp {violation type:\s*(.*)$} $line -> kind]} continue
        if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
                -> x0 y0 x1 y1 layer]} continue
        incr drc_total
        set x [dbu [expr {($x0 + $x1) / 2.0}]]
        set y [dbu [expr {($y0 + $y1) / 2.0}]]
        if {[in_channel $x $y]} {
            incr drc_channel
            dict incr kinds "$kind on $layer"
        }
        foreach box $channels {
            lassign $box left bottom right top
            if {$y >= $bottom && $y < $top && (abs($x - $left) <= [dbu 1.0] || abs($x - $right) <= [dbu 1.0])} {
                incr drc_pins
            }
        }
    }
    close $file
    puts $report "violations of the detailed route: $drc_total, $drc_channel in the IQ channel, $drc_pins within 1 um of an IQ pin edge"
    dict for {kind count} $kinds {
        puts $report "  $count $kind"
    }
}
close $report
puts [exec cat $::env(CONGESTION_REPORT)]
