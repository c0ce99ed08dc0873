set check reset-x
source [file dirname [info script]]/common.tcl

set option [options {-out build/checks/reset_x -cells build/checks/cells -netlist "" -replace {} -root .
    -start unknown -seconds 600} $argv]
set out [dict get $option -out]
set netlist [dict get $option -netlist]
file mkdir $out

if {$netlist eq ""} {
    set root [dict get $option -root]
    set design [expr {$root eq "." ? "rtl" : "$root/rtl"}]
    set sources [rtl_sources [dict get $option -replace] $out/rtl.f $root]
} else {
    set design $netlist
    set sources [netlist_sources $netlist [dict get $option -cells]]
}

# a netlist starts with every flop unknown unless a random power-up state is asked for
switch [dict get $option -start] {
    unknown {}
    random { lappend sources --random-start 1 }
    default { fail "start must be unknown or random" }
}

set lines [simulate $out/sim.log [dict get $option -seconds] \
    [concat --top reset_x_tb $sources checks/tb/reset_x_tb.v]]

set summary [lsearch -inline -glob $lines "samples *"]
if {![regexp {^samples (\d+) unknown (\d+) mac_words (\d+) apb_reads (\d+)$} $summary \
        -> samples unknown words reads]} {
    fail "no summary from the testbench ($out/sim.log)"
}
foreach line [lsearch -all -inline -glob $lines "unknown *"] {
    puts "  $line"
}
set figure "$samples samples of 27 control outputs, $words mac words, $reads apb reads,\
    start [dict get $option -start], $design"
if {$samples == 0 || $words == 0 || $reads == 0} {
    fail "nothing was checked: $figure"
}
if {$unknown != 0} {
    fail "$unknown unknown samples in $figure"
}
puts "$check: PASS 0 unknown in $figure"
