source [file dirname [info script]]/settings.tcl

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

set stage $::env(POWER_STAGE)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# typical libraries, as the power of sign-off is computed
set_thread_count $::env(FLOW_THREADS)
foreach lib [concat [string map {_SS_ _TT_} $::env(SS_LIBS)] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $flow_dir/$stage.def
read_spef $flow_dir/$::env(POWER_SPEF).spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The activity of sign-off's workload is keyed by pin name with dots for the hierarchy, and its
# densities are per second. Without it every pin takes the timer's default, and the figures only
# rank the cells.
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set annotated 0
if {$activity ne ""} {
    if {![file readable $activity]} {
        fail "no activity file $activity"
    }
    namespace eval ::activity {}
    set channel [open $activity]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set "::\S+::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set ::activity::pins([string map {\\ {}} $name]) [list $density $duty]
        }
    }
    close $channel
    if {![array size ::activity::pins]} {
        fail "no pin activity read from $activity"
    }
    set_cmd_units -time ns
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::activity::pins($name)]} continue
        lassign $::activity::pins($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![info exists ::activity::pins($name)]} continue
        lassign $::activity::pins($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    if {$annotated < 0.9 * [array size ::activity::pins]} {
        fail "$annotated pins of $stage annotated of the [array size ::activity::pins] in $activity"
    }
}

# power of each kit cell, and the totals by threshold voltage
set table [open $report_dir/power_$stage.tsv w]
puts $table "instance\tcell\tdynamic_w\tleakage_w"
set totals [dict create internal 0.0 switching 0.0 leakage 0.0]
set by_flavor [dict create R 0.0 L 0.0 SL 0.0]
set macros 0.0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[get_property $inst is_memory] || [string match fakeram* $cell]} {
        set macros [expr {$macros + $total}]
        continue
    }
    dict set totals internal [expr {[dict get $totals internal] + $internal}]
    dict set totals switching [expr {[dict get $totals switching] + $switching}]
    dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
        dict set by_flavor $flavor [expr {[dict get $by_flavor $flavor] + $total}]
    }
    puts $table [format "%s\t%s\t%.6g\t%.6g" [string map {\\ {}} [get_full_name $inst]] $cell \
        [expr {$internal + $switching}] $leakage]
}
close $table

set summary [open $report_dir/power_$stage.txt w]
puts $summary "power of $stage at TT, [expr {$annotated ? "$annotated pins annotated from $activity" : "default activity, not annotated"}]"
puts $summary [format "kit cells %.3f mW: internal %.3f, switching %.3f, leakage %.4f" \
    [expr {1e3 * ([dict get $totals internal] + [dict get $totals switching] + [dict get $totals leakage])}] \
    [expr {1e3 * [dict get $totals internal]}] [expr {1e3 * [dict get $totals switching]}] [expr {1e3 * [dict get $totals leakage]}]]
puts $summary [format "by threshold voltage: RVT %.3f mW, LVT %.3f mW, SLVT %.3f mW" \
    [expr {1e3 * [dict get $by_flavor R]}] [expr {1e3 * [dict get $by_flavor L]}] [expr {1e3 * [dict get $by_flavor SL]}]]
puts $summary [format "macros %.3f mW" [expr {1e3 * $macros}]]
close $summary
puts [exec cat $report_dir/power_$stage.txt]
