source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set stage $::env(TRIAL_PATHS_STAGE)
set name $::env(TRIAL_PATHS_NAME)
set ::clock_tree_built 1
load_design $stage {slow fast}
read_constraints {slow fast} {estimate_parasitics -placement}
set block [ord::get_db_block]

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        return $flavor
    }
    return ""
}

proc odb_inst {pin} {
    $::block findInst [get_full_name [get_property $pin instance]]
}

proc net_of {pin} {
    set inst [odb_inst $pin]
    [$inst findITerm [get_property $pin lib_pin_name]] getNet
}

# loads and half perimeter of the box round the pins of a net
proc net_figures {net} {
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads [expr {[$iterm getIoType] eq "INPUT"}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list $loads [microns $length]
}

set worst_file $::env(TRIAL_WORST)
if {![file exists $worst_file]} {
    fail "no list of worst ends $worst_file"
}
set lines [split [string trimright [exec cat $worst_file] \n] \n]
if {[lindex $lines 0] ne "class\tslack\tstart\tend"} {
    fail "$worst_file does not begin with its header"
}

set text_file $report_dir/${name}.txt
file delete $text_file
set rows {}
foreach line [lrange $lines 1 end] {
    lassign [split $line \t] class slack start end
    set end_object [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins -quiet $end]}]
    if {![llength $end_object]} {
        fail "no end $end"
    }
    if {[llength [get_ports -quiet $start]]} {
        set from [list -from [get_ports $start]]
    } else {
        set start_pin [get_pins -quiet $start]
        if {![llength $start_pin]} {
            fail "no start $start"
        }
        set from [list -through $start_pin]
    }
    set paths [find_timing_paths -scenes func_slow -path_delay max {*}$from -to $end_object]
    if {![llength $paths]} {
        fail "no path from $start to $end"
    }
    set path [lindex $paths 0]

    set channel [open $text_file a]
    puts $channel "== $class"
    close $channel
    report_checks -scenes func_slow -path_delay max {*}$from -to $end_object -format full_clock_expanded \
        -fields {fanout cap slew input_pins} -digits 1 >> $text_file

    # stage by stage: cell delay from its input to its output, wire delay from an output to the
    # next input; the first point is the launch
    set stages {}
    set cells {}
    set flavors [dict create R 0 L 0 SL 0]
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set length 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            set same [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous_pin instance]]}]
            if {$same} {
                set cell_delay [expr {$cell_delay + $delay}]
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
            }
        }
        set entry [list [get_full_name $pin] [format %.1f $arrival]]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set inst [odb_inst $pin]
            set master [[$inst getMaster] getName]
            lassign [net_figures [net_of $pin]] loads net_length
            set fanout [expr {max($fanout, $loads)}]
            set length [expr {$length + $net_length}]
            lappend entry $master $loads [format %.1f $net_length]
            set cell [get_property $pin instance]
            if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                dict set cells [$inst getName] 1
                dict incr flavors [flavor_of $master]
            }
        }
        lappend stages $entry
        set previous [list $pin $arrival]
    }

    # late arrivals at the clock pins of both registers; a port has none
    set launch ""
    if {![get_property [get_property $path startpoint] is_port]} {
        set start_cell [get_property [get_property $path startpoint] instance]
        set clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_clock == 1"]
        if {[llength $clock_pin] == 1} {
            set launch [lindex [clock_arrival_at [get_full_name $clock_pin] [get_name [get_property $path startpoint_clock]] func_slow] 1]
        }
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set channel [open $text_file a]
    puts $channel "stages (pin, arrival ps, and at each output: cell, loads, net half perimeter um)"
    foreach entry $stages {
        puts $channel "  [join $entry {  }]"
    }
    set launch [expr {$launch eq "" ? "port" : [format %.1f $launch]}]
    puts $channel [format "levels %d, RVT %d LVT %d SLVT %d, cell delay %.1f ps, wire delay %.1f ps, largest fanout %d, nets %.1f um, clock at launch %s ps, at capture %.1f ps\n" \
        [dict size $cells] [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] $cell_delay $wire_delay $fanout $length $launch $capture]
    close $channel

    lappend rows [list $class [format %+.1f [get_property $path slack]] [dict size $cells] \
        "[dict get $flavors R] / [dict get $flavors L] / [dict get $flavors SL]" [format %.1f $cell_delay] \
        [format %.1f $wire_delay] $fanout [format %.1f $length] $launch [format %.1f $capture]]
}

set channel [open $report_dir/${name}.rst w]
puts $channel "Made by make trial-classes from run $::env(TRIAL_RUN) (stage $stage): the worst path of each class, func mode at SS."
puts $channel ""
puts $channel ".. list-table:: Worst path of each class on $stage, $::env(TRIAL_RUN) (make trial-classes)\n   :header-rows: 1\n"
set header {class "slack (ps)" levels "RVT / LVT / SLVT" "cells (ps)" "wires (ps)" "largest fanout" "nets (um)" "launch clock (ps)" "capture clock (ps)"}
foreach row [concat [list $header] $rows] {
    puts $channel "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $channel "     - $cell"
    }
}
close $channel
puts [exec cat $report_dir/${name}.rst]
