# a workload run of the probe passes as a bench run does: its last line, without the simulator's
# report and the probe's own lines, is BENCH PASS, with no BENCH FAIL or simulator error, and it
# holds the expected number of decisions
proc workload_lines {log decisions} {
    if {![file exists $log]} {
        fail "no log $log"
    }
    set lines [split [string trimright [read_file $log] \n] \n]
    set bench {}
    set times {}
    set summary ""
    foreach line $lines {
        if {[regexp {^decision (\d+) at ([0-9.]+) ns$} $line -> number time]} {
            lappend times $time
        } elseif {[regexp {^decisions (\d+) first ([0-9.]+) ns last ([0-9.]+) ns$} $line -> count first last]} {
            set summary [list $count $first $last]
        } elseif {![regexp {^(- |gate |sram |window )} $line]} {
            lappend bench $line
        }
        if {[regexp {^(BENCH FAIL|%Error)} $line]} {
            fail "$log: $line"
        }
    }
    if {[lindex $bench end] ne "BENCH PASS"} {
        fail "$log does not end in BENCH PASS: [lindex $bench end]"
    }
    if {$summary eq ""} {
        fail "no count of decisions in $log"
    }
    lassign $summary count first last
    if {$count != [llength $times]} {
        fail "$log counts $count decisions and lists [llength $times]"
    }
    if {$count != $decisions} {
        fail "$count decisions in $log, expected $decisions"
    }
    return [list $lines $first $last]
}
