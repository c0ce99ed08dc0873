set check scan
source [file dirname [info script]]/common.tcl

set option [options {-out build/checks/scan -cells build/checks/cells -netlist "" -report "" -chains 16
    -seconds 900} $argv]
set out [dict get $option -out]
set netlist [dict get $option -netlist]
set chains [dict get $option -chains]
file mkdir $out

# chain lengths as the flow wrote them, when a report is given; a layout changed after stitching,
# such as an ECO, has no report of its own and is judged by the trace of its netlist alone
set report [dict get $option -report]
set reported {}
if {$report ne ""} {
    if {![file exists $report]} {
        fail "no chain report $report"
    }
    foreach line [split [read_file $report] \n] {
        if {[regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length]} {
            dict set reported $chain $length
        } elseif {[string trim $line] ne "" && ![string match chain* $line]} {
            fail "unread line in $report: $line"
        }
    }
    if {[dict size $reported] == 0} {
        fail "no chains in $report"
    }
}

# netlist: instances with their pin connections
if {![file exists $netlist]} {
    fail "no netlist $netlist"
}
set masters {}
set pins {}
set loads {}
lassign [netlist_read $netlist] instances assigns
foreach instance $instances {
    lassign $instance master name connected
    dict set masters $name $master
    foreach {pin net} $connected {
        dict set pins $name $pin $net
        if {$pin ni {Y QN GCLK CON SN H L rd_out}} {
            dict lappend loads $net [list $name $pin]
        }
    }
}
foreach assign $assigns {
    lassign $assign target source
    dict lappend loads $source [list = $target]
}
set scan_flops [llength [lsearch -all -regexp [dict values $masters] {^SDF}]]
if {$scan_flops == 0} {
    fail "no scan flops in $netlist"
}

# from a net, through buffers, inverters and the scan_mode gates at the outputs, to scan inputs and
# ports; the parity counts inversions
proc reach {start parity} {
    set found {}
    set queue [list [list $start $parity]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[(\d+)\]$} $net -> chain]} {
            lappend found [list port $chain $parity]
        }
        if {![dict exists $::loads $net]} continue
        foreach load [dict get $::loads $net] {
            lassign $load name pin
            if {$name eq "="} {
                lappend queue [list $pin $parity]
                continue
            }
            set master [dict get $::masters $name]
            if {[regexp {^SDF} $master] && $pin eq "SI"} {
                lappend found [list flop $name $parity]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend queue [list [dict get $::pins $name Y] $parity]
            } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
                lappend queue [list [dict get $::pins $name Y] [expr {!$parity}]]
            } elseif {[string match {scan_out_gate_*} $name] && [regexp {^AND2} $master] && $pin eq "A"} {
                lappend queue [list [dict get $::pins $name Y] $parity]
            }
        }
    }
    return $found
}

# trace each chain from its scan input to its scan output
set traced {}
set inversion {}
set problems {}
set members 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set parity 0
    set length 0
    set visited {}
    while 1 {
        set found [reach $net $parity]
        set flops [lsearch -all -inline -index 0 $found flop]
        set ports [lsearch -all -inline -index 0 $found port]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            lassign [lindex $flops 0] - name parity
            if {[dict exists $visited $name]} {
                lappend problems "chain $chain loops at $name"
                break
            }
            dict set visited $name 1
            incr length
            set net [dict get $pins $name QN]
            set parity [expr {!$parity}]
        } elseif {[llength $flops] == 0 && $ports eq [list [list port $chain $parity]]} {
            dict set traced $chain $length
            dict set inversion $chain $parity
            incr members $length
            break
        } else {
            set last [expr {$length ? "flop $length" : "scan_in\[$chain\]"}]
            lappend problems "chain $chain is broken behind $last: [llength $flops] scan inputs and\
                [expr {[llength $ports] ? [lsort -unique [lmap port $ports {lindex $port 1}]] : "no"}] scan output reached"
            break
        }
    }
}
if {$members != $scan_flops && [llength $problems] == 0} {
    lappend problems "[expr {$scan_flops - $members}] of $scan_flops scan flops are in no chain"
}
for {set chain 0} {$chain < $chains && $report ne ""} {incr chain} {
    if {![dict exists $reported $chain]} {
        lappend problems "chain $chain is missing from $report"
    } elseif {[dict exists $traced $chain] && [dict get $traced $chain] != [dict get $reported $chain]} {
        lappend problems "chain $chain has [dict get $traced $chain] flops in the netlist and [dict get $reported $chain] in $report"
    }
}

# each chain is expected at its traced length; a broken chain keeps its reported one
set lengths [dict merge $reported $traced]
if {[dict size $lengths] == 0} {
    fail "[llength $problems] faults, no chain traced in $netlist: [lindex $problems 0]"
}

# shift a random pattern through every chain at once, long enough to pass through the longest twice
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set cycles [expr {2 * $longest + 64}]
set lines [simulate $out/sim.log [dict get $option -seconds] \
    [concat --top scan_tb [netlist_sources $netlist [dict get $option -cells]] checks/tb/scan_tb.v +cycles=$cycles]]

set inputs {}
set outputs {}
foreach line [lsearch -all -inline -glob $lines "shift *"] {
    if {![regexp {^shift (\d+) ([01]{16}) ([01xz]{16})$} $line -> cycle input output]} {
        fail "unread line in $out/sim.log: $line"
    }
    lappend inputs [string reverse $input]
    lappend outputs [string reverse $output]
}
if {[llength $inputs] != $cycles} {
    fail "[llength $inputs] of $cycles shift cycles in $out/sim.log"
}

# each chain must give back its input after exactly its length, inverted or not as traced; delays
# up to half the run are tried, so that every match rests on several hundred bits
proc delay_of {chain cycles} {
    set result {}
    for {set delay 1} {$delay <= $cycles / 2} {incr delay} {
        foreach polarity {0 1} {
            set match 1
            for {set cycle $delay} {$cycle < $cycles} {incr cycle} {
                set output [string index [lindex $::outputs $cycle] $chain]
                set input [string index [lindex $::inputs [expr {$cycle - $delay}]] $chain]
                if {$output ni {0 1} || ($output ^ $input) != $polarity} {
                    set match 0
                    break
                }
            }
            if {$match} {
                lappend result $delay $polarity
            }
        }
    }
    return $result
}

set shifted 0
set good 0
set inverting 0
set table [list [format "%-6s %6s %9s  %s" chain flops inverted seen]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} continue
    set length [dict get $lengths $chain]
    set expected [list $length [expr {[dict exists $inversion $chain] ? [dict get $inversion $chain] : $length % 2}]]
    set seen [delay_of $chain $cycles]
    lappend table [format "%-6d %6d %9d  %s" $chain {*}$expected [expr {$seen eq "" ? "nothing" : $seen}]]
    if {$seen eq $expected} {
        incr good
        incr shifted $length
        incr inverting [lindex $expected 1]
    } elseif {$seen eq ""} {
        lappend problems "chain $chain gives no copy of its input at scan_out\[$chain\]"
    } else {
        lappend problems "chain $chain returns its input as (length, inverted) $seen, expected $expected"
    }
}

write_file $out/chains.txt "[join $table \n]\n"
foreach problem $problems {
    puts "  $problem"
}
set figure "$good of $chains chains shifted with their length and inversion ($inverting inverting),\
    $shifted of $scan_flops scan flops, $cycles cycles ($netlist)"
if {[llength $problems]} {
    fail "[llength $problems] faults, $figure"
}
puts "$check: PASS $figure"
