# the paths between clk_core and the divided clocks at one corner: skew, setup and hold by group

set skew_limit 80.0
set failures 0
set sections {}

proc verdict {name ok detail} {
    puts $::report [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    flush $::report
    if {!$ok} {
        incr ::failures
    }
}

proc input {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name names no file"
        puts "CROSSING REPORT FAIL"
        exit 1
    }
    return $::env($name)
}

set definition [input CROSSING_REPORT_DEF]
set parasitics [input CROSSING_REPORT_SPEF]
set constraints [input CROSSING_REPORT_SDC]
set corner $::env(CROSSING_REPORT_CORNER)
set libraries [dict get [list slow $::env(SS_LIBS) fast $::env(FF_LIBS)] $corner]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $definition
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints

set report [open $::env(CROSSING_REPORT_OUT) w]
puts $report "crossing report, $corner corner, [file tail $definition], times in ps"

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

set groups {
    "LLR word, valid, last, tuser" clk_div4 clk_core
    "LLR space to llr_tready"      clk_core clk_div4
    "output word, valid, last"     clk_core clk_div2
    "mac_tready capture"           clk_div2 clk_core
}

proc group_paths {from to delay} {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
        return {}
    }
    find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint -sort_by_slack
}

# skew: launch clock arrival less capture clock arrival, late rising edges, over every register pair

lappend sections skew
puts $report "\n\[skew\]"
puts $report [format "%-28s %-9s %-9s %6s %8s" group from to pairs worst]
foreach {group from to} $groups {
    # ends first, arrivals after: the timer may drop its path objects when it is asked again
    set ends [lsort -unique [lmap path [group_paths $from $to max] {
        list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }]]
    set worst ""
    set count 0
    set seen {}
    foreach end $ends {
        lassign $end start finish
        set launch [clock_pin_of [get_cells -of_objects [get_pins $start]]]
        set capture [clock_pin_of [get_cells -of_objects [get_pins $finish]]]
        if {$launch eq "" || $capture eq ""} continue
        set pair "[get_full_name $launch] [get_full_name $capture]"
        if {[dict exists $seen $pair]} continue
        dict set seen $pair 1
        incr count
        set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
        if {$worst eq "" || abs($skew) > abs($worst)} {
            set worst $skew
        }
    }
    if {!$count} {
        puts $report [format "%-28s %-9s %-9s %6d %8s" $group $from $to 0 -]
        verdict skew 0 "$group has no register pairs"
        continue
    }
    puts $report [format "%-28s %-9s %-9s %6d %+8.1f" $group $from $to $count $worst]
    verdict skew [expr {abs($worst) <= $skew_limit}] [format "%s %.1f, limit %.0f" $group [expr {abs($worst)}] $skew_limit]
}

# setup and hold: the worst path of each group, with its ends

foreach {name delay} {setup max hold min} {
    lappend sections $name
    puts $report "\n\[$name\]"
    puts $report [format "%-28s %6s %8s  %s" group paths slack "worst path"]
    foreach {group from to} $groups {
        set paths [group_paths $from $to $delay]
        if {![llength $paths]} {
            puts $report [format "%-28s %6d %8s" $group 0 -]
            verdict $name 0 "$group has no paths"
            continue
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set finish [get_full_name [get_property $worst endpoint]]
        puts $report [format "%-28s %6d %+8.1f  %s -> %s" $group [llength $paths] $slack $start $finish]
        verdict $name [expr {$slack >= 0.0}] [format "%s %+.1f" $group $slack]
    }
}

foreach name {skew setup hold} {
    if {$name ni $sections} {
        verdict sections 0 "section $name is missing"
    }
}
puts $report "\nCROSSING REPORT [expr {$failures ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $::env(CROSSING_REPORT_OUT)]
exit [expr {$failures ? 1 : 0}]
