set check power-window
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/workload_run.tcl

set option [options {-log "" -decisions 220} $argv]
lassign [workload_lines [dict get $option -log] [dict get $option -decisions]] lines first last

puts [format "%s: PASS %d decisions, first at %.3f ns, last at %.3f ns, window %.3f ns" \
    $check [dict get $option -decisions] $first $last [expr {$last - $first}]]
