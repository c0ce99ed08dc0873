set check power-breakdown
source [file dirname [info script]]/common.tcl
package require json

set option [options {-dir "" -limits signoff/patna_sfe.limits.toml} $argv]
set run [dict get $option -dir]
foreach path [list $run/power/instances.tsv $run/report.json $run/ir/VDD.tcl $run/ir/VSS.tcl [dict get $option -limits]] {
    if {![file exists $path]} {
        fail "no $path"
    }
}

# requirements' macro power for the drop analysis, as the limits state it
set required {}
set section ""
foreach line [split [read_file [dict get $option -limits]] \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $line -> macro figure]} {
        dict set required $macro $figure
    }
}
if {[dict size $required] != 3} {
    fail "expected 3 macros under \[power.macro_mw\] in [dict get $option -limits], found [dict size $required]"
}

# instance groups
# flow-inserted clock buffers are named by cts.tcl (clock_hang, clock_pad, clock_trunk, pclk_delay)
# and by the tree builder (clkbuf_); the repair names its hold buffers holdN, and the spares stage
# its cells spare_*
proc group_of {name cell} {
    if {[string match fakeram* $cell]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return physical
    }
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    if {[string match ICG* $cell]} {
        return "clock gates"
    }
    if {[regexp {^(clkbuf_|clock_(hang|pad|trunk)|pclk_delay)} $name]} {
        return "clock tree buffers"
    }
    if {[regexp {^u_clocks\.u_\w+\.u_(mux|select_inv|buf)$} $name]} {
        return "clock muxes and port buffers"
    }
    if {[regexp {^hold\d+$} $name]} {
        return "hold buffers"
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
        if {![regexp {^(u_\w+)\.} $name -> unit]} {
            set unit top
        }
        return "registers $unit"
    }
    return "other logic"
}

proc value_of {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0
}

set channel [open $run/power/instances.tsv]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unread header in $run/power/instances.tsv: $header"
}
set count {}
set watts {}
set liberty {}
set total 0.0
set lines 0
while {[gets $channel line] >= 0} {
    incr lines
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unread line [expr {$lines + 1}] of $run/power/instances.tsv: $line"
    }
    lassign $fields name cell internal switching leakage power
    if {![regexp {^(fakeram|.*_ASAP7_75t_(R|L|SL)$)} $cell]} {
        fail "cell $cell of $name is neither a kit cell nor a macro"
    }
    set group [group_of $name $cell]
    dict incr count $group
    dict set watts $group [expr {[value_of $watts $group] + $power}]
    if {$group eq "macro"} {
        dict set liberty $name [list $cell $power]
    }
    set total [expr {$total + $power}]
}
close $channel
if {$lines == 0} {
    fail "no instances in $run/power/instances.tsv"
}

set report [json::json2dict [read_file $run/report.json]]
set figures [dict get $report figures]
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
    if {![dict exists $figures $figure]} {
        fail "no figure $figure in $run/report.json"
    }
}

# per-instance power that the drop analysis of each net was given, from its script
set drop {}
foreach net {VDD VSS} {
    set list_line ""
    foreach line [split [read_file $run/ir/$net.tcl] \n] {
        if {[string match "set ::so::watts *" $line]} {
            set list_line $line
        }
    }
    if {$list_line eq ""} {
        fail "no instance power list in $run/ir/$net.tcl"
    }
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    if {[catch {$reader eval $list_line} list] || [llength $list] % 2} {
        fail "unread instance power list in $run/ir/$net.tcl"
    }
    interp delete $reader
    foreach name [dict keys $liberty] {
        if {![dict exists $list $name]} {
            fail "macro $name missing from the instance power of $run/ir/$net.tcl"
        }
        dict set drop $net $name [dict get $list $name]
    }
}

# groups
set macro_liberty [value_of $watts macro]
set kit [expr {$total - $macro_liberty}]
puts [format "%-32s %7s %9s %7s" group cells mW "% kit"]
set order [lsort -command {apply {{a b} {
    expr {[dict get $::watts $b] < [dict get $::watts $a] ? -1 : 1}
}}} [dict keys $watts]]
foreach group $order {
    if {$group in {macro physical} || [string match "registers *" $group]} continue
    puts [format "%-32s %7d %9.3f %6.1f%%" $group [dict get $count $group] [expr {1e3 * [dict get $watts $group]}] \
        [expr {100.0 * [dict get $watts $group] / $kit}]]
}
set register_count 0
set register_watts 0.0
foreach group $order {
    if {![string match "registers *" $group]} continue
    incr register_count [dict get $count $group]
    set register_watts [expr {$register_watts + [dict get $watts $group]}]
    puts [format "%-32s %7d %9.3f %6.1f%%" $group [dict get $count $group] [expr {1e3 * [dict get $watts $group]}] \
        [expr {100.0 * [dict get $watts $group] / $kit}]]
}
puts [format "%-32s %7d %9.3f %6.1f%%" "registers, all units" $register_count [expr {1e3 * $register_watts}] \
    [expr {100.0 * $register_watts / $kit}]]
puts [format "%-32s %7d %9.3f" "kit cells" [expr {$lines - [dict get $count macro] - [value_of $count physical]}] [expr {1e3 * $kit}]]
puts [format "%-32s %7d %9.3f" "physical cells" [value_of $count physical] [expr {1e3 * [value_of $watts physical]}]]

# macros
puts ""
puts [format "%-34s %-16s %9s %9s %9s %9s" macro cell Liberty required VDD VSS]
set added 0.0
set below {}
foreach name [lsort [dict keys $liberty]] {
    lassign [dict get $liberty $name] cell power
    if {![dict exists $required $cell]} {
        fail "no requirements' figure for $cell"
    }
    set figure [dict get $required $cell]
    set added [expr {$added + $figure}]
    set line [format "%-34s %-16s %9.3f %9.3f" $name $cell [expr {1e3 * $power}] $figure]
    foreach net {VDD VSS} {
        set used [expr {1e3 * [dict get $drop $net $name]}]
        append line [format " %9.3f" $used]
        if {$used < $figure - 1e-6} {
            lappend below "$name on $net ($used mW, under $figure)"
        }
        if {abs($used - 1e3 * $power - $figure) > 1e-3} {
            lappend below "$name on $net ($used mW, not Liberty $power W plus $figure mW)"
        }
    }
    puts $line
}
puts [format "%-51s %9.3f %9.3f" "macros" [expr {1e3 * $macro_liberty}] $added]

# figures
puts ""
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
    puts [format "%-24s %9.3f" $figure [dict get $figures $figure]]
}
foreach figure {ir_drop_mv ir_drop_pct workload_ns} {
    if {[dict exists $figures $figure]} {
        puts [format "%-24s %9.3f" $figure [dict get $figures $figure]]
    }
}

if {![dict exists $report checks ir items]} {
    fail "no ir check in $run/report.json"
}
foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\w+)$} [dict get $item name] -> net]} {
        puts [format "%-24s %s" "drop $net" [dict get $item text]]
    }
}

# the report's total must be the instances' sum with the requirements' macro figures on top
set expected [expr {1e3 * $total + $added}]
set reported [dict get $figures power_mw]
if {abs($expected - $reported) > 0.001 * $reported} {
    fail [format "instances sum to %.3f mW with the macro figures, the report gives %.3f mW" $expected $reported]
}
if {[llength $below]} {
    fail "drop analysis macro power: [join $below {, }]"
}
puts [format "%s: PASS %d instances, kit cells %.3f mW, macros %.3f mW Liberty and %.3f mW added, total %.3f mW" \
    $check $lines [expr {1e3 * $kit}] [expr {1e3 * $macro_liberty}] $added $reported]
