# the paths between clk_core and the divided clocks at one corner: skew, setup and hold by group,
# and the clock arrivals of each domain

# limit and aim of the specification, in ps
set skew_limit 80.0
set skew_aim 40.0

set failures 0
set sections {}

proc verdict {name ok detail} {
    puts $::report [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    flush $::report
    if {!$ok} {
        incr ::failures
    }
}

proc section {name} {
    lappend ::sections $name
    puts $::report "\n\[$name\]"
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
# without extracted parasitics, as at the tree stage, the wires are estimated from placement as
# the clock tree stage estimates them
set parasitics ""
if {[info exists ::env(CROSSING_REPORT_SPEF)] && $::env(CROSSING_REPORT_SPEF) ne ""} {
    set parasitics [input CROSSING_REPORT_SPEF]
}
set constraints [input CROSSING_REPORT_SDC]
set corner $::env(CROSSING_REPORT_CORNER)
set libraries [dict get [list slow $::env(SS_LIBS) fast $::env(FF_LIBS)] $corner]

# run and checkout
set run_name [string trim [expr {[info exists ::env(CROSSING_REPORT_RUN)] ? $::env(CROSSING_REPORT_RUN) : ""}]]
if {$run_name eq ""} {
    set run_name unnamed
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "unknown (no git checkout)"
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit " with uncommitted changes"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $definition
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $constraints

set report [open $::env(CROSSING_REPORT_OUT) w]
puts $report "crossing report, $corner corner, times in ps, clock arrivals on late rising edges from the clock ports"
puts $report "run $run_name"
puts $report "commit $commit"
puts $report "layout $definition"
puts $report "parasitics [expr {$parasitics eq "" ? "placement estimate" : $parasitics}]"
puts $report "constraints $constraints"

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

# the worst path, its ends and the ends of every path, taken at once: the timer may drop its path
# objects when it is asked again
proc group_paths {from to delay} {
    set result [dict create count 0 ends {}]
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
        return $result
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
        return $result
    }
    set worst [lindex $paths 0]
    dict set result count [llength $paths]
    dict set result slack [get_property $worst slack]
    dict set result start [get_full_name [get_property $worst startpoint]]
    dict set result finish [get_full_name [get_property $worst endpoint]]
    dict set result ends [lsort -unique [lmap path $paths {
        list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }]]
    return $result
}

set timing {}
foreach {group from to} $groups {
    dict set timing $group setup [group_paths $from $to max]
    dict set timing $group hold [group_paths $from $to min]
}

# skew: launch clock arrival less capture clock arrival, late rising edges, over every register pair

section skew
puts $report [format "%-28s %-9s %-9s %6s %8s %5s %5s  %s" group from to pairs worst aim limit "launch -> capture"]
foreach {group from to} $groups {
    set worst ""
    set count 0
    set seen {}
    foreach end [dict get $timing $group setup ends] {
        lassign $end start finish
        set launch [clock_pin_of [get_cells -of_objects [get_pins $start]]]
        set capture [clock_pin_of [get_cells -of_objects [get_pins $finish]]]
        if {$launch eq "" || $capture eq ""} continue
        set pair "[get_full_name $launch] -> [get_full_name $capture]"
        if {[dict exists $seen $pair]} continue
        dict set seen $pair 1
        incr count
        set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
        if {$worst eq "" || abs($skew) > abs($worst)} {
            set worst $skew
            set worst_pair $pair
        }
    }
    if {!$count} {
        puts $report [format "%-28s %-9s %-9s %6d %8s %5.0f %5.0f" $group $from $to 0 - $skew_aim $skew_limit]
        verdict skew 0 "$group has no register pairs"
        continue
    }
    puts $report [format "%-28s %-9s %-9s %6d %+8.1f %5.0f %5.0f  %s" $group $from $to $count $worst \
        $skew_aim $skew_limit $worst_pair]
    set against [expr {abs($worst) <= $skew_aim ? "within the aim of" : "above the aim of"}]
    verdict skew [expr {abs($worst) <= $skew_limit}] [format "%s %.1f, %s %.0f, limit %.0f" \
        $group [expr {abs($worst)}] $against $skew_aim $skew_limit]
}

# setup and hold: the worst path of each group, with its ends

foreach name {setup hold} {
    section $name
    puts $report [format "%-28s %6s %8s  %s" group paths slack "worst path"]
    foreach {group from to} $groups {
        set paths [dict get $timing $group $name]
        if {![dict get $paths count]} {
            puts $report [format "%-28s %6d %8s" $group 0 -]
            verdict $name 0 "$group has no paths"
            continue
        }
        set slack [dict get $paths slack]
        puts $report [format "%-28s %6d %+8.1f  %s -> %s" $group [dict get $paths count] $slack \
            [dict get $paths start] [dict get $paths finish]]
        verdict $name [expr {$slack >= 0.0}] [format "%s %+.1f" $group $slack]
    }
}

# clock arrivals at the register clock pins, from the clock ports; clk_core enters at the
# southwest corner and pclk at its own port

section arrivals
puts $report [format "%-9s %9s %8s %8s %8s" clock registers least mean most]
foreach clock {clk_core clk_div2 clk_div4 pclk} {
    set arrivals {}
    if {[llength [get_clocks -quiet $clock]]} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
            # registers behind a divider gate are counted under the gate's own clock
            if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        puts $report [format "%-9s %9d %8s %8s %8s" $clock 0 - - -]
        verdict arrivals 0 "$clock clocks no register"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %9d %8.1f %8.1f %8.1f" $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

foreach name {skew setup hold arrivals} {
    if {$name ni $sections} {
        verdict sections 0 "section $name is missing"
    }
}
puts $report "\nCROSSING REPORT [expr {$failures ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $::env(CROSSING_REPORT_OUT)]
exit [expr {$failures ? 1 : 0}]
