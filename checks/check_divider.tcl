set check divider
source [file dirname [info script]]/common.tcl

set option [options {-out build/checks/divider -cells build/checks/cells -netlists {} -rtl 0 -replace {}
    -root . -start random -seconds 600} $argv]
set out [dict get $option -out]
file mkdir $out

# designs to run: the rtl when asked, then every netlist given
set runs {}
if {[dict get $option -rtl]} {
    set root [dict get $option -root]
    lappend runs [expr {$root eq "." ? "rtl" : "$root/rtl"}] [rtl_sources [dict get $option -replace] $out/rtl.f $root]
}
foreach netlist [dict get $option -netlists] {
    set sources [netlist_sources $netlist [dict get $option -cells]]
    lappend sources --define GATES

    # the reset sequencer of a netlist never leaves an all-unknown start, since the gates lack the
    # simulator's default branch; flops start at random levels instead, as they do at power-up
    switch [dict get $option -start] {
        unknown {}
        random { lappend sources --random-start 1 }
        default { fail "start must be unknown or random" }
    }
    lappend runs $netlist $sources
}
if {[llength $runs] == 0} {
    fail "no design given"
}

set edges 0
set faults 0
set names {}
set index 0
foreach {design sources} $runs {
    set log $out/sim_$index.log
    set lines [simulate $log [dict get $option -seconds] [concat --top divider_tb $sources checks/tb/divider_tb.v]]
    set summary [lsearch -inline -glob $lines "clk_div4 *"]
    if {![regexp {^clk_div4 (\d+) clk_div2 (\d+) misaligned (\d+) short (\d+) unknown (\d+)$} $summary \
            -> div4 div2 misaligned short unknown]} {
        fail "no summary from the testbench ($log)"
    }
    foreach line [lsearch -all -inline -glob $lines "misaligned *"] {
        puts "  $design: $line"
    }
    puts "  $design: $div4 clk_div4 and $div2 clk_div2 edges, $misaligned misaligned,\
        $short short high phases, $unknown unknown levels"
    if {$div4 == 0 || $div2 == 0} {
        fail "no divided clock edges in $design ($log)"
    }
    incr edges $div4
    incr faults [expr {$misaligned + $short + $unknown}]
    lappend names $design
    incr index
}

set figure "$edges clk_div4 edges checked, $faults misaligned ([join $names {, }])"
if {$faults > 0} {
    fail $figure
}
puts "$check: PASS $figure"
