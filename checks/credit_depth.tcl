set netlist $::env(DEPTH_NETLIST)
set sdc $::env(DEPTH_SDC)
set out $::env(DEPTH_OUT)
set title $::env(DEPTH_TITLE)

proc fail {message} {
    puts "credit-depth: FAIL $message"
    exit 1
}

foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)
read_sdc $sdc

# combinational cells of a path, its start and its slack; every start here is a register or a
# macro, so the first output on the path is the start's own
proc path_figures {path} {
    set outputs 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr outputs
        }
    }
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    regsub {\$_[A-Z_]+$} $start {} start
    return [list $start [expr {$outputs - 1}] [format %.1f [get_property $path slack]]]
}

set ends [get_pins -quiet {u_decision.credit*/D}]
if {[llength $ends] != 15} {
    fail "[llength $ends] credit register inputs in $netlist, expected 15"
}

# the worst path into the credit registers, and the worst from each group of starts
set channel [open $out w]
puts $channel "$title: $netlist at [get_property [get_clocks clk_core] period] ps"
set groups [list \
    "any start" {} \
    "tag registers" [get_pins -quiet {u_decision.tag*/CLK}] \
    "grant register" [get_pins -quiet {u_regs.grant_*/CLK}] \
    "merge register" [get_pins -quiet {u_decision.merge*/CLK}] \
    "user state macro" [get_pins -quiet {u_decision.u_user_state.u_macro/clk}]]
foreach {name starts} $groups {
    if {$name ne "any start" && ![llength $starts]} {
        puts $channel [format "%-18s none in this netlist" $name]
        continue
    }
    set from [expr {[llength $starts] ? [list -from $starts] : {}}]
    set paths [find_timing_paths -path_delay max {*}$from -to $ends]
    if {![llength $paths]} {
        puts $channel [format "%-18s no path to credit" $name]
        continue
    }
    lassign [path_figures [lindex $paths 0]] start levels slack
    set end [get_full_name [get_cells -of_objects [get_property [lindex $paths 0] endpoint]]]
    regsub {\$_[A-Z_]+$} $end {} end
    puts $channel [format "%-18s %s to %s, %d levels, slack %s ps" $name $start $end $levels $slack]
}

# the new stage 4 end, where there is one
set merge_ends [get_pins -quiet {u_decision.merge*/D}]
if {[llength $merge_ends]} {
    lassign [path_figures [lindex [find_timing_paths -path_delay max -to $merge_ends] 0]] start levels slack
    puts $channel [format "%-18s %s to u_decision.merge, %d levels, slack %s ps" "into merge" $start $levels $slack]
}
close $channel

# the worst path into the credit registers in full
report_checks -path_delay max -to $ends -fields {fanout slew} -digits 1 >> $out
puts "credit-depth: written $out"
