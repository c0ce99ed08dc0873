source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set stage $::env(TRIAL_STAGE)
set run $::env(TRIAL_RUN)

# setup margin of each run; trial-1 takes the flow's own
# trial-2 aims 35 ps further, the largest difference seen between the flow's timer and sign-off's,
# since on the global routes trial-1 kept only 14.5 ps on the compressor's output word.
set margins [dict create trial-1 $setup_margin trial-2 [expr {$setup_margin + 35.0}]]
if {![dict exists $margins $run]} {
    fail "no settings for run $run"
}
set margin [dict get $margins $run]
set ::clock_tree_built 1
load_design 10_cts {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
read_constraints {slow fast} {estimate_parasitics -placement}
report_scenes ${stage}_before
set block [ord::get_db_block]

# cells and their connections before the repair

# the kit's clock inverters are inverters of larger sizes, with the same pins
proc cell_family {master} {
    if {[regexp {^(.+?)x(\d+p\d+|\d+|p\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> family]} {
        return [regsub {^CKINVDC$} $family INV]
    }
    return $master
}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        return $flavor
    }
    return ""
}

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    lsort -stride 2 -index 0 $pins
}

proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
    }
    return $cells
}

# threshold mix of the standard cells, taps and fillers aside, and the placed utilization
proc cell_figures {} {
    set block [ord::get_db_block]
    set flavors [dict create R 0 L 0 SL 0]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        dict incr flavors [flavor_of [$master getName]]
    }
    set core [$block getCoreArea]
    dict set flavors utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    dict set flavors count [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
    return $flavors
}

proc figures_line {label figures} {
    set count [dict get $figures count]
    format "%-7s RVT %5d (%4.1f %%), LVT %5d (%4.1f %%), SLVT %5d (%4.1f %%) of %d cells; placed utilization %.1f %%" \
        $label [dict get $figures R] [expr {100.0 * [dict get $figures R] / $count}] \
        [dict get $figures L] [expr {100.0 * [dict get $figures L] / $count}] \
        [dict get $figures SL] [expr {100.0 * [dict get $figures SL] / $count}] $count [dict get $figures utilization]
}

set before [snapshot]
set figures_before [cell_figures]

# the clock network: every cell that drives a clock net, and the clock gates
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# worst path to every timed end, setup at SS and hold at FF

proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} {
        return memory
    }
    if {[get_property $cell is_clock_gate]} {
        return clock_gate
    }
    if {[get_property $cell is_sequential]} {
        return register
    }
    return other
}

proc clock_name {clock} {
    expr {[llength $clock] ? [get_name $clock] : "none"}
}

# An end is listed once for each clock that launches into it, and once more for the reset block,
# so that a crossing stays in view where a port or reset path is the worse one at its register.
proc setup_queries {} {
    set_mode func
    set queries [list {}]
    set resets {}
    foreach clock [get_clocks *] {
        lappend queries [list -from $clock]
        set data {}
        foreach cell [all_registers -clock $clock] {
            if {[string match u_resets.* [get_full_name $cell]]} {
                lappend resets $cell
            } else {
                lappend data $cell
            }
        }
        if {[llength $data]} {
            lappend queries [list -from $data]
        }
    }
    if {[llength $resets]} {
        lappend queries [list -from $resets]
    }
    return $queries
}

proc write_setup_ends {file} {
    set worst {}
    foreach from [setup_queries] {
        foreach path [find_timing_paths -scenes func_slow -path_delay max {*}$from -slack_max 1e6 \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set launch [clock_name [get_property $path startpoint_clock]]
            set key [list $end $launch [string match u_resets.* $start]]
            set slack [get_property $path slack]
            if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} continue
            dict set worst $key [list $slack $start $end $launch [clock_name [get_property $path endpoint_clock]] \
                [end_kind [get_property $path startpoint]] [end_kind [get_property $path endpoint]]]
        }
    }
    set channel [open $file w]
    puts $channel [join {slack start end launch capture start_kind end_kind} \t]
    foreach row [lsort -real -index 0 [dict values $worst]] {
        puts $channel [join [lreplace $row 0 0 [format %.1f [lindex $row 0]]] \t]
    }
    close $channel
}

proc hold_slacks {scene} {
    set slacks {}
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 1e6] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

write_setup_ends $report_dir/${stage}_before_setup_ends.tsv
set hold_before {}
foreach mode {func shift} {
    dict set hold_before $mode [hold_slacks ${mode}_fast]
}

# Vt and sizing alone
# The move list keeps the repair to cell swaps within a footprint family: no buffers added or
# removed, no pin swaps, copies or rebuilt logic, and no cell moves but the legalizing below.
# The failing case of the guard below gives a wider list.
set moves sizeup,sizedown,vt_swap
if {[info exists ::env(TRIAL_MOVES)]} {
    set moves $::env(TRIAL_MOVES)
}
set repair_options [list -setup -setup_margin $margin -sequence $moves \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -max_utilization [expr {100.0 * $place_density}]]
source_hook trial/repair

# The repair ends with a hold pass that buffers ends which its own swaps made miss hold, even
# with buffering skipped; every net is held for the call, so that hold is left to the routes as
# in the flow.
set held_nets {}
if {[string first buffer $moves] < 0} {
    lappend repair_options -skip_buffering
    set held_nets [get_nets *]
    set_dont_touch $held_nets
}
repair_timing {*}$repair_options
if {[llength $held_nets]} {
    unset_dont_touch $held_nets
}

detailed_placement
check_placement -verbose -report_file_name $report_dir/${stage}_placement.rpt
global_connect
estimate_parasitics -placement
report_scenes $stage
write_setup_ends $report_dir/${stage}_setup_ends.tsv

# what the repair changed, against the snapshot
set after [snapshot]
set faults {}
set changes [dict create vt 0 size 0 both 0]
set moved {}
set clock_changed {}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        lappend faults "removed: $name"
        continue
    }
    lassign [dict get $before $name] old_master old_location old_pins
    lassign [dict get $after $name] new_master new_location new_pins
    if {$new_pins ne $old_pins} {
        lappend faults "connections changed: $name from {$old_pins} to {$new_pins}"
    }
    if {$new_master ne $old_master} {
        if {[cell_family $new_master] ne [cell_family $old_master]} {
            lappend faults "function changed: $name $old_master to $new_master"
        } elseif {[dict exists $clock_cells $name]} {
            lappend clock_changed "$name $old_master to $new_master"
        } elseif {[flavor_of $new_master] eq [flavor_of $old_master]} {
            dict incr changes size
        } elseif {[regsub {_ASAP7_75t_\w+$} $new_master ""] eq [regsub {_ASAP7_75t_\w+$} $old_master ""]} {
            dict incr changes vt
        } else {
            dict incr changes both
        }
    }
    if {$new_location ne $old_location} {
        lassign $old_location old_x old_y
        lassign $new_location new_x new_y
        lappend moved [list $name [microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]] \
            [expr {$new_master ne $old_master}]]
    }
}
foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
        lappend faults "added: $name [lindex [dict get $after $name] 0]"
    }
}
foreach change $clock_changed {
    lappend faults "clock cell resized: $change"
}

set figures_after [cell_figures]
set slvt_share [expr {double([dict get $figures_after SL]) / [dict get $figures_after count]}]
set slvt_limit [expr {[info exists ::env(TRIAL_SLVT_LIMIT)] ? $::env(TRIAL_SLVT_LIMIT) : $slvt_share_limit}]
if {$slvt_share > $slvt_limit} {
    lappend faults [format "SLVT is %.1f %% of the cells, over the %.1f %% allowed" \
        [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}]]
}

set report [open $report_dir/${stage}_cells.txt w]
puts $report "$run, $stage: moves $moves, setup margin $margin ps, utilization limit [expr {100.0 * $place_density}] %"
puts $report [format "cells changed: %d in Vt alone, %d in size alone, %d in both" \
    [dict get $changes vt] [dict get $changes size] [dict get $changes both]]
set resized {}
set pushed {}
foreach move $moved {
    lassign $move name distance changed
    if {$changed} {
        lappend resized $distance
    } else {
        lappend pushed $distance
    }
}
foreach {label list} [list "resized cells moved" $resized "unchanged cells moved" $pushed] {
    if {[llength $list]} {
        puts $report [format "%s: %d, %.2f um at most, %.2f um in all" $label [llength $list] \
            [tcl::mathfunc::max {*}$list] [tcl::mathop::+ {*}$list]]
    } else {
        puts $report "$label: 0"
    }
}
puts $report [figures_line before $figures_before]
puts $report [figures_line after $figures_after]
puts $report [format "SLVT limit %.0f %%" [expr {100.0 * $slvt_limit}]]
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report
puts [exec cat $report_dir/${stage}_cells.txt]

# hold at FF on the same netlist before and after: every end whose slack fell by 0.1 ps or more
set channel [open $report_dir/${stage}_hold_fallen.tsv w]
puts $channel [join {mode end before after} \t]
foreach mode {func shift} {
    set old [dict get $hold_before $mode]
    dict for {end slack} [hold_slacks ${mode}_fast] {
        if {[dict exists $old $end] && $slack <= [dict get $old $end] - 0.1} {
            puts $channel [join [list $mode $end [format %.1f [dict get $old $end]] [format %.1f $slack]] \t]
        }
    }
}
close $channel

if {[llength $faults]} {
    fail "the repair went beyond Vt and sizing or past the SLVT share: [llength $faults] faults, first [lindex $faults 0]"
}
save_stage $stage
