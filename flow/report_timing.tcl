source [file dirname [info script]]/common.tcl

set mode $::env(TIMING_MODE)
load_stage 9_place
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
estimate_parasitics -placement

set report [open $report_dir/place_timing_$mode.txt w]

# nothing may be left untimed
# The check's lists also hold the clock ports, ports that carry a forwarded clock, ports that only
# a maximum delay bounds, and ports that reach nothing timed in this mode; those are no gaps.

proc port_is_timed {port direction} {
    if {[get_name $port] in $::clock_ports || [llength [get_property $port clocks]]} {
        return 1
    }
    set paths [find_timing_paths -$direction $port -unconstrained -path_delay max]
    expr {![llength $paths] || [[lindex $paths 0] slack] < 1e29}
}

with_output_to_variable found {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
        -generated_clocks -loops
}
set gaps {}
set heading ""
foreach line [split $found \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set port [get_ports -quiet $name]
    if {[string match "*missing set_input_delay*" $heading] && [port_is_timed $port from]} continue
    if {[string match "*missing set_output_delay*" $heading] && [port_is_timed $port to]} continue
    if {[string match "*unconstrained endpoints*" $heading]} {
        if {[llength $port] && [port_is_timed $port to]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set timed [find_timing_paths -to $pin -path_delay max]
            if {[llength $timed] && [[lindex $timed 0] slack] < 1e29} continue
        }
    }
    lappend gaps "$heading: $name"
}
puts $report "Constraint gaps"
puts $report [expr {[llength $gaps] ? "  [join $gaps "\n  "]" : "  none"}]

# setup and hold by clock

proc ps {seconds} { expr {$seconds * 1e12} }

set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -sort_by_slack]
set worst_setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set worst_hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
set summary {}
foreach path $worst_setup {
    dict set summary [$path path_group] wns [ps [$path slack]]
    dict set summary [$path path_group] tns 0.0
    dict set summary [$path path_group] failing 0
}
foreach path $worst_hold {
    dict set summary [$path path_group] hold [ps [$path slack]]
}
foreach path $failing {
    set group [$path path_group]
    dict set summary $group tns [expr {[dict get $summary $group tns] + [ps [$path slack]]}]
    dict set summary $group failing [expr {[dict get $summary $group failing] + 1}]
}
puts $report "\nSetup and hold at placement by path group, ps ($mode mode, SS, 5% OCV, uncertainty, scan flops, ideal clocks)"
puts $report [format "  %-12s %9s %11s %8s %9s" group WNS TNS failing hold]
dict for {group figures} $summary {
    set hold [expr {[dict exists $figures hold] ? [format %9.1f [dict get $figures hold]] : "-"}]
    set wns [expr {[dict exists $figures wns] ? [format %9.1f [dict get $figures wns]] : "-"}]
    set tns [expr {[dict exists $figures tns] ? [format %11.1f [dict get $figures tns]] : "-"}]
    set count [expr {[dict exists $figures failing] ? [dict get $figures failing] : 0}]
    puts $report [format "  %-12s %9s %11s %8d %9s" $group $wns $tns $count $hold]
}
if {$mode eq "shift"} {
    close $report
    if {[llength $gaps]} {
        fail "constraints leave gaps, see $report_dir/place_timing_$mode.txt"
    }
    exit
}

set core_wns [expr {[dict exists $summary clk_core wns] ? [dict get $summary clk_core wns] : 0.0}]
puts $report [format "\nclk_core WNS %.1f ps against the placement target of %.0f ps: %s" $core_wns $place_wns_target \
    [expr {$core_wns >= $place_wns_target ? "met" : "missed"}]]

# threshold mix of the standard cells, taps aside

set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
    }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavors]]
set slvt_share [expr {[dict exists $flavors SL] ? double([dict get $flavors SL]) / $cell_count : 0.0}]
puts $report "\nThreshold mix of $cell_count cells"
foreach flavor {R L SL} {
    set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
    puts $report [format "  %-5s %7d  %5.1f %%" ${flavor}VT $count [expr {100.0 * $count / $cell_count}]]
}

# worst paths, for the owners of the RTL: the unit is the first level of each register's name

proc unit {name} {
    set first [lindex [split $name .] 0]
    expr {[string match u_* $first] ? $first : "(top)"}
}

set worst [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
puts $report "\nWorst setup paths"
puts $report [format "  %8s %-9s %5s  %-14s %-14s  %s" slack clock depth "start unit" "end unit" "start -> end"]
foreach path $worst {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path pin]]
    set cells {}
    foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        if {$name eq $start} break
        if {[string first / $name] > 0} {
            dict set cells [file dirname $name] 1
        }
    }
    set depth [expr {[dict size $cells] - ([string first / $end] > 0 ? 1 : 0)}]
    puts $report [format "  %8.1f %-9s %5d  %-14s %-14s  %s -> %s" [ps [$path slack]] [$path path_group] $depth \
        [unit $start] [unit $end] $start $end]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} \
    > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold_paths.txt
source_hook report_timing

if {[llength $gaps]} {
    fail "constraints leave gaps, see $report_dir/place_timing_$mode.txt"
}
if {$slvt_share > $slvt_share_limit} {
    fail [format "SLVT is %.1f %% of the cells, over the %.0f %% allowed" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
puts [format "clk_core WNS %.1f ps, SLVT %.1f %% of the cells" $core_wns [expr {100 * $slvt_share}]]
