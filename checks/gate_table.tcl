set check gate-table
source [file dirname [info script]]/common.tcl

set option [options {-shares "" -netlist "" -baseline "" -rtl rtl -out ""} $argv]
foreach name {-shares -netlist -baseline -out} {
    if {![file exists [dict get $option $name]] && $name ne "-out"} {
        fail "no file [dict get $option $name] for $name"
    }
}

# shares of the workload window, from the table of make enable-shares
set shares {}
set cycles 0
foreach line [split [read_file [dict get $option -shares]] \n] {
    if {[regexp {^window \S+ to \S+ ns, (\d+) clk_core cycles$} $line -> cycles]} {
        continue
    }
    if {[regexp {^(u_\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%} $line -> name enabled edges share]} {
        dict set shares $name [list $enabled $edges $share]
    }
}
if {$cycles == 0 || [dict size $shares] == 0} {
    fail "no window or no shares in [dict get $option -shares]"
}

# each clock gate of the synthesized netlist and the sinks of its gated clock
set gate_of_net {}
set sinks {}
set current ""
foreach line [split [read_file [dict get $option -netlist]] \n] {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} {
        set current [list $cell $instance]
        continue
    }
    if {$current eq ""} {
        continue
    }
    lassign $current cell instance
    if {[string match ICG* $cell] && [regexp {^\s+\.GCLK\(([^)]+)\)} $line -> net]} {
        dict set gate_of_net $net [regsub {\.u_icg$} $instance ""]
    } elseif {[regexp {^\s+\.(CLK|clk)\(([^)]+)\)} $line -> pin net]} {
        dict lappend sinks $net [list $cell $instance]
    }
    if {[regexp {\);$} $line]} {
        set current ""
    }
}
if {[dict size $gate_of_net] == 0} {
    fail "no clock gate in [dict get $option -netlist]"
}

# power of each instance in release 1.0 over the same window
set baseline {}
foreach line [lrange [split [string trim [read_file [dict get $option -baseline]]] \n] 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unread line in [dict get $option -baseline]: $line"
    }
    dict set baseline [regsub {\$.*$} [lindex $fields 0] ""] [lindex $fields 5]
}

# a register that moved into the generate block of its entry had the entry as its first index
proc baseline_power {register} {
    if {[dict exists $::baseline $register]} {
        return [dict get $::baseline $register]
    }
    if {[regexp {^(.*)\.g_\w+\[(\d+)\]\.(\w+)((?:\[\d+\])?)$} $register -> unit entry name bit]} {
        set old "$unit.$name\[$entry\]$bit"
        if {[dict exists $::baseline $old]} {
            return [dict get $::baseline $old]
        }
    }
    return ""
}

# the enable as the RTL writes it, from the gate's instance in its module
proc unit_file {unit} {
    foreach line [split [read_file [file join [dict get $::option -rtl] patna_sfe.v]] \n] {
        if {[regexp "^\\s+(sfe_\\w+)\\s.*\\m$unit \\(" $line -> module]} {
            return [file join [dict get $::option -rtl] $module.v]
        }
        if {[regexp {^\s+(sfe_\w+)\s+#\($} $line -> module]} {
            set pending $module
        } elseif {[info exists pending] && [regexp "^\\s+\\) $unit \\(" $line]} {
            return [file join [dict get $::option -rtl] $pending.v]
        }
    }
    fail "no module for $unit in patna_sfe.v"
}

proc enable_text {gate macro} {
    set path [split $gate .]
    set name [regsub {\[\d+\]$} [lindex $path end] ""]
    if {$macro ne ""} {
        set file [file join [dict get $::option -rtl] [regsub {^fakeram7?_} $macro sfe_sram_].v]
    } else {
        set file [unit_file [lindex $path 0]]
    }
    set lines [split [read_file $file] \n]

    # a gate in a generate block is looked for after that block's label
    set from 0
    foreach part [lrange $path 1 end-1] {
        if {[regexp {^(g_\w+)\[\d+\]$} $part -> block]} {
            set from [lsearch -regexp $lines ":\\s*$block\\M"]
            if {$from < 0} {
                fail "no generate block $block in $file"
            }
        }
    }
    set start [lsearch -start $from -regexp $lines "sfe_clock_gate\\s+$name\\s+\\("]
    if {$start < 0} {
        fail "no gate $name in $file"
    }
    foreach line [lrange $lines $start [expr {$start + 6}]] {
        if {[regexp {\.enable\s+\((.*)\),?\s*$} $line -> text]} {
            return [string trim $text]
        }
    }
    fail "no enable for $name in $file"
}

set rows {}
set total {registers 0.0 SRAMs 0.0}
foreach {net gate} $gate_of_net {
    if {[string match u_clocks.* $gate]} {
        continue
    }
    if {![dict exists $shares $gate]} {
        fail "$gate has no share in [dict get $option -shares]"
    }
    lassign [dict get $shares $gate] enabled edges share
    set registers {}
    set groups {}
    set macro ""
    set power 0.0
    set missing {}
    if {[dict exists $sinks $net]} {
        foreach sink [dict get $sinks $net] {
            lassign $sink cell instance
            set register [regsub {\$.*$} $instance ""]
            set old [baseline_power $register]
            if {$old eq ""} {
                lappend missing $register
                set old 0.0
            }
            set power [expr {$power + $old}]
            if {[string match fakeram* $cell]} {
                set macro $cell
                continue
            }
            lappend registers $register
            dict set groups [regsub {\[\d+\]$} [regsub {^.*\.} $register ""] ""] 1
        }
    }
    if {[llength $registers] == 0 && $macro eq ""} {
        fail "$gate clocks nothing"
    }

    # a group added after release 1.0 has no baseline and no saving, but a group with some of its
    # registers missing from the baseline is a naming fault
    if {[llength $missing] && ($macro ne "" || [llength $missing] != [llength $registers])} {
        fail "[lindex $missing 0] has no power in the baseline"
    }
    if {[llength $missing]} {
        lappend rows [list $gate "[llength $registers] ([join [lsort [dict keys $groups]] {, }])" [enable_text $gate $macro] $share ""]
        continue
    }
    set saving [expr {1000.0 * $power * (100.0 - $share) / 100.0}]
    dict set total [expr {$macro ne "" ? "SRAMs" : "registers"}] [expr {[dict get $total [expr {$macro ne "" ? "SRAMs" : "registers"}]] + $saving}]
    set behind [expr {$macro ne "" ? $macro : "[llength $registers] ([join [lsort [dict keys $groups]] {, }])"}]
    lappend rows [list $gate $behind [enable_text $gate $macro] $share $saving]
}

set text "..\n   Generated by make gate-table from the enable shares of the workload window, the synthesized\n"
append text "   netlist and the release 1.0 power of the same window. Do not edit.\n\n"
append text ".. list-table::\n   :header-rows: 1\n   :widths: 26 22 30 8 10\n\n"
append text "   * - gate\n     - flops behind it\n     - enable\n     - share\n     - saving (mW)\n"
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row gate behind enable share saving
    append text "   * - ``$gate``\n     - $behind\n     - ``$enable``\n"
    if {$saving eq ""} {
        append text [format "     - %.1f%%\n     - none in release 1.0\n" $share]
    } else {
        append text [format "     - %.1f%%\n     - %.3f\n" $share $saving]
    }
}
foreach {kind saving} $total {
    append text [format "   * - total, %s\n     -\n     -\n     -\n     - %.3f\n" $kind $saving]
}
write_file [dict get $option -out] $text
puts [format "%s: PASS %d gates, expected saving %.3f mW at registers and %.3f mW at SRAMs over %d cycles, written to %s" \
    $check [llength $rows] [dict get $total registers] [dict get $total SRAMs] $cycles [dict get $option -out]]
