source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_domains.tcl

# one corner a session, as sign-off times them
set corner $::env(HOLD_CORNER)
set part $::env(HOLD_PART)
if {$part ni {classes buffers}} {
    fail "HOLD_PART is $part, not classes or buffers"
}
set stage [expr {$part eq "classes" ? $::env(HOLD_STAGE) : $::env(HOLD_REPAIRED)}]
if {![file exists $flow_dir/$stage.odb]} {
    fail "no database $flow_dir/$stage.odb"
}

set ::clock_tree_built 1
load_design $stage $corner
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
if {[file exists $flow_dir/$stage.spef]} {
    read_constraints $corner [list read_spef $flow_dir/$stage.spef]
    set parasitics "extracted parasitics"
} else {
    # estimated on global routes, as the hold repair sees them; the constraints are read again on
    # that estimate, since the router needs the clocks first
    read_constraints $corner {estimate_parasitics -placement}
    global_route
    estimate_parasitics -global_routing
    read_modes
    set parasitics "global route estimate"
}
set block [ord::get_db_block]

# kind of a hold path

proc clock_of {clock} {
    expr {[llength $clock] ? [get_name $clock] : "none"}
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_property $pin instance
}

proc tree_domain {cell} {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    clock_domain $inst
}

# inputs by interface
proc port_kind {port} {
    foreach {pattern kind} {eq_* "equalizer input" llr_* "LLR input" mac_* "MAC input" apb_* "APB input"
            presetn "APB input" rst_* "reset input" scan_* "scan input"} {
        if {[string match $pattern $port]} {
            return $kind
        }
    }
    return "input port"
}

proc path_kind {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [cell_of $start]
    set end_cell [cell_of $end]
    set launch [clock_of [get_property $path startpoint_clock]]
    set capture [clock_of [get_property $path endpoint_clock]]

    # a hold check ends only at a register, a clock gate, an SRAM or an output port
    if {$capture eq "none" || ($end_cell ne "" && ![get_property $end_cell is_sequential]
            && ![get_property $end_cell is_memory] && ![get_property $end_cell is_clock_gate])} {
        return "unclassified"
    }
    if {$start_cell eq ""} {
        return [port_kind [get_full_name $start]]
    }
    if {$end_cell ne "" && [get_property $end name] eq "SI" && $start_cell ne ""
            && [get_property $start_cell is_sequential]} {
        return "scan hop"
    }
    if {$end_cell ne "" && [get_property $end_cell is_memory]} {
        return "into SRAM"
    }
    if {$start_cell ne "" && [get_property $start_cell is_memory]} {
        return "from SRAM"
    }
    if {"pclk" in [list $launch $capture]
            || ($start_cell ne "" && [tree_domain $start_cell] eq "pclk")
            || ($end_cell ne "" && [tree_domain $end_cell] eq "pclk")} {
        return "pclk"
    }
    if {$end_cell eq ""} {
        return "output port"
    }
    if {![get_property $start_cell is_sequential]} {
        return "unclassified"
    }
    if {[get_property $end_cell is_clock_gate]} {
        return "clock gate enable"
    }
    # in shift every register is on scan_clk, so the APB registers and the crossings are told by
    # the branch of the tree that clocks them
    if {$launch ne $capture || [tree_domain $start_cell] ne [tree_domain $end_cell]} {
        return "clock crossing"
    }
    return "register to register"
}

proc class_of {path mode} {
    list $mode $::corner [clock_of [get_property $path startpoint_clock]] \
        [clock_of [get_property $path endpoint_clock]] [path_kind $path]
}

set unclassified 0
set heading [format "%-6s %-6s %-9s %-9s %-21s" mode corner launch capture kind]

# hold misses before repair, against the repair's own margin

if {$part eq "classes"} {
    set report [open $report_dir/hold_classes_$corner.txt w]
    puts $report "$stage, $corner corner, $parasitics, hold margin $hold_margin ps"
    puts $report [format "%s %8s %8s %10s" $heading "ends" "below 0" "worst (ps)"]
    foreach mode {func shift} {
        set classes {}
        set paths [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $hold_margin]
        foreach path $paths {
            set slack [get_property $path slack]
            set class [class_of $path $mode]
            dict update classes $class figures {
                if {![info exists figures]} {
                    set figures {0 0 1e9}
                }
                lassign $figures ends negative worst
                set figures [list [incr ends] [expr {$negative + ($slack < 0.0)}] [expr {min($worst, $slack)}]]
            }
        }
        set total 0
        foreach class [lsort -index 4 [lsort -index 3 [lsort -index 2 [dict keys $classes]]]] {
            lassign [dict get $classes $class] ends negative worst
            puts $report [format "%-6s %-6s %-9s %-9s %-21s %8d %8d %10.1f" {*}$class $ends $negative $worst]
            incr total $ends
            if {[lindex $class 4] eq "unclassified"} {
                incr unclassified $ends
            }
        }
        if {$total != [llength $paths]} {
            fail "$mode: classes hold $total ends of [llength $paths]"
        }
        puts $report [format "%-6s %-6s %-41s %8d" $mode $corner "all ends below the margin" $total]
    }

    # capture clock against the reference of the port, at every end that an input reaches
    # The capture is the late arrival at the register's clock pin and the reference the early
    # arrival at the port, so a register level with its reference shows the derates' difference.
    puts $report ""
    puts $report "$stage, $corner corner: capture clock minus reference at every end of an input port (ps)"
    puts $report [format "%s %8s %8s %8s %8s %8s" $heading "ends" "below 0" "least" "mean" "most"]
    foreach mode {func shift} {
        set ports {}
        foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -from [all_inputs] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {![$path is_check]} continue
            set class [class_of $path $mode]
            set reference [get_property [lindex [get_property $path points] 0] arrival]
            set lead [expr {[$path target_clk_arrival] * 1e12 - $reference}]
            dict lappend ports $class [list $lead [get_property $path slack]]
        }
        foreach class [lsort -index 4 [lsort -index 3 [lsort -index 2 [dict keys $ports]]]] {
            set leads {}
            set negative 0
            foreach end [dict get $ports $class] {
                lassign $end lead slack
                lappend leads $lead
                incr negative [expr {$slack < 0.0}]
            }
            puts $report [format "%-6s %-6s %-9s %-9s %-21s %8d %8d %8.1f %8.1f %8.1f" {*}$class [llength $leads] $negative \
                [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
                [tcl::mathfunc::max {*}$leads]]
            if {[lindex $class 4] eq "unclassified"} {
                incr unclassified [llength $leads]
            }
        }
    }
    close $report
}

# hold buffers of the repairs, by the class of the worst hold path through each and by the
# stage that added it: the first stage whose DEF holds it, or the last round on the routes

proc def_hold_buffers {def} {
    set names {}
    set file [open $def]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $file
    return $names
}

set steps {tree 11_cts_repair groute 12_global_route eco_fast 16_eco_fast eco ""}

if {$part eq "buffers"} {
    set earlier {}
    foreach {step name} $steps {
        if {$name ne "" && [file exists $flow_dir/$name.def]} {
            dict set earlier $step [def_hold_buffers $flow_dir/$name.def]
        }
    }
    # hold waits for the global routes, so the tree stage may hold none, but that stage must
    if {![dict exists $earlier tree] || ![dict exists $earlier groute] || ![dict size [dict get $earlier groute]]} {
        fail "no hold buffers in $flow_dir/12_global_route.def"
    }
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend buffers [$inst getName]
        }
    }

    set classes {}
    set cells {}
    foreach name $buffers {
        set worst ""
        foreach mode {func shift} {
            foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -through [get_pins $name/A] \
                    -group_path_count 1] {
                if {$worst eq "" || [get_property $path slack] < [lindex $worst 1]} {
                    set worst [list $path [get_property $path slack] $mode]
                }
            }
        }
        if {$worst eq ""} {
            set class [list - $corner - - unclassified]
        } else {
            set class [class_of [lindex $worst 0] [lindex $worst 2]]
        }
        set added eco
        foreach {step def} $steps {
            if {[dict exists $earlier $step $name]} {
                set added $step
                break
            }
        }
        dict lappend cells $class [get_cells $name]
        dict update classes $class figures {
            if {![info exists figures]} {
                set figures {tree 0 groute 0 eco_fast 0 eco 0 area 0.0}
            }
            dict incr figures $added
            dict set figures area [expr {[dict get $figures area] + [get_property [get_cells $name] area]}]
        }
    }

    # power of the func mode, default activity
    set_mode func
    with_output_to_variable total_power {
        report_power -scene func_$corner -digits 6
    }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total_power -> internal switching leakage total]} {
        fail "no total line in the power report"
    }

    set report [open $report_dir/hold_buffers.txt w]
    puts $report "hold buffers in $stage: [llength $buffers]"
    puts $report "power: func mode, $corner corner, default activity, $parasitics; design total [format %.3f [expr {$total * 1e3}]] mW"
    puts $report [format "%s %6s %6s %8s %6s %6s %9s %12s %12s %7s" $heading tree groute eco_fast eco all "area um2" "dynamic uW" "leak uW" "share"]
    set sums {tree 0 groute 0 eco_fast 0 eco 0 area 0.0 switching 0.0 leakage 0.0}
    foreach class [lsort -index 4 [lsort -index 3 [lsort -index 2 [dict keys $classes]]]] {
        set figures [dict get $classes $class]
        set count [expr {[dict get $figures tree] + [dict get $figures groute] + [dict get $figures eco_fast] + [dict get $figures eco]}]
        with_output_to_variable power {
            report_power -scene func_$corner -instances [dict get $cells $class] -digits 9
        }
        set switching_sum 0.0
        set leakage_sum 0.0
        set found 0
        foreach line [split $power \n] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(hold\d+)\s*$} $line -> cell_internal cell_switching cell_leakage cell_total]} {
                set switching_sum [expr {$switching_sum + $cell_internal + $cell_switching}]
                set leakage_sum [expr {$leakage_sum + $cell_leakage}]
                incr found
            }
        }
        if {$found != $count} {
            fail "the power report gives $found of $count buffers of [lindex $class 4]"
        }
        set share [expr {100.0 * ($switching_sum + $leakage_sum) / $total}]
        puts $report [format "%-6s %-6s %-9s %-9s %-21s %6d %6d %8d %6d %6d %9.2f %12.3f %12.3f %6.2f%%" {*}$class \
            [dict get $figures tree] [dict get $figures groute] [dict get $figures eco_fast] [dict get $figures eco] $count \
            [dict get $figures area] [expr {$switching_sum * 1e6}] [expr {$leakage_sum * 1e6}] $share]
        foreach key {tree groute eco_fast eco area} {
            dict set sums $key [expr {[dict get $sums $key] + [dict get $figures $key]}]
        }
        dict set sums switching [expr {[dict get $sums switching] + $switching_sum}]
        dict set sums leakage [expr {[dict get $sums leakage] + $leakage_sum}]
        if {[lindex $class 4] eq "unclassified"} {
            incr unclassified $count
        }
    }
    set sum [expr {[dict get $sums tree] + [dict get $sums groute] + [dict get $sums eco_fast] + [dict get $sums eco]}]
    puts $report [format "%-55s %6d %6d %8d %6d %6d %9.2f %12.3f %12.3f %6.2f%%" "all hold buffers" \
        [dict get $sums tree] [dict get $sums groute] [dict get $sums eco_fast] [dict get $sums eco] $sum [dict get $sums area] \
        [expr {[dict get $sums switching] * 1e6}] [expr {[dict get $sums leakage] * 1e6}] \
        [expr {100.0 * ([dict get $sums switching] + [dict get $sums leakage]) / $total}]]
    close $report
    if {$sum != [llength $buffers]} {
        fail "classes hold $sum buffers of [llength $buffers]"
    }
}

if {$unclassified} {
    fail "$unclassified unclassified in the $corner $part report"
}
