set folder [lindex $argv 0]

proc fail {message} {
    puts stderr "llr-hold-trace: FAIL $message"
    exit 1
}

set figures {}
foreach session {old_fast old_slow new_fast new_slow old_groute new_groute} {
    set path $folder/$session.figures
    if {![file exists $path]} {
        fail "no figures in $path"
    }
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\t(.+)$} $line -> name value]} {
            fail "$path: unparsed line '$line'"
        }
        dict set figures $session $name $value
    }
    close $channel
}

proc value {session name} {
    if {![dict exists $::figures $session $name]} {
        fail "$session has no figure $name"
    }
    dict get $::figures $session $name
}

# a row: its label and the template of its cells, in which {session:name} stands for a figure of
# that session of each release
proc row {label template} {
    set cells {}
    foreach release {old new} {
        set cell [regsub -all {\{([a-z]+):([a-z_0-9]+)\}} $template {[value RELEASE_\1 \2]}]
        lappend cells [subst [string map [list RELEASE $release] $cell]]
    }
    puts [format "%-58s %-30s %-30s" $label {*}$cells]
}

puts [format "%-58s %-30s %-30s" figure "release 1.2 (release-4)" "release 2.0 (release-5)"]
row "hold buffers, all" {{fast:hold_buffers}}
row "hold buffers on llr inputs" {{fast:llr_buffers}}
row "  added on the global routes, on the extracted routes" {{fast:buffers_groute}, [expr {[value RELEASE_fast llr_buffers] - [value RELEASE_fast buffers_groute]}]}
row "llr inputs with a hold buffer on their way (of 544)" {{fast:ports_with_buffers}}
row "capture registers behind a hold buffer (of 288)" {{fast:buffered_ends}}
row "  LLRs (of 64) with one of them" {{fast:buffered_llrs}}
row "repair on the global routes: shift reference" {{groute:shift_fast_reference}}
row "  ends below the 5 ps margin, shift SS and FF" {{groute:shift_slow_below}, {groute:shift_fast_below}}
row "  ends below the margin, func SS and FF" {{groute:func_slow_below}, {groute:func_fast_below}}
row "  hold fix per end below it, shift FF, mean and most (ps)" {{groute:shift_fast_fix_mean}, {groute:shift_fast_fix_most}}
row "  hold fix per end below it, shift SS, mean and most (ps)" {{groute:shift_slow_fix_mean}, {groute:shift_slow_fix_most}}
row "  shift FF: reference early, capture late (ps)" {{groute:shift_fast_reference_early}, {groute:shift_fast_capture}}
row "  shift FF: reference middle, scan_clk mean (ps)" {{groute:shift_fast_reference_middle}, {groute:shift_fast_clock_mean}}
row "  shift SS: reference middle, scan_clk mean (ps)" {{groute:shift_slow_reference_middle}, {groute:shift_slow_clock_mean}}
row "  func FF: llr_clk port early, capture late (ps)" {{groute:func_fast_reference_early}, {groute:func_fast_capture}}
row "routes, FF: llr_clk port early, capture late (ps)" {{fast:func_fast_reference_early}, {fast:func_fast_capture}}
row "routes, SS: llr_clk port early, capture late (ps)" {{slow:func_slow_reference_early}, {slow:func_slow_capture}}
row "routes, FF: clk_div4 mean, scan_clk mean, shift (ps)" {{fast:shift_fast_div4_mean}, {fast:shift_fast_clock_mean}}
row "routes, SS: clk_div4 mean, scan_clk mean, shift (ps)" {{slow:shift_slow_div4_mean}, {slow:shift_slow_clock_mean}}
row "routes, FF: shift reference early, capture late (ps)" {{fast:shift_fast_reference_early}, {fast:shift_fast_capture}}
row "routes, SS: shift reference early, capture late (ps)" {{slow:shift_slow_reference_early}, {slow:shift_slow_capture}}
row "routes: worst llr hold, func FF and SS (ps)" {{fast:func_fast_worst}, {slow:func_slow_worst}}
row "routes: worst llr hold, shift FF and SS (ps)" {{fast:shift_fast_worst}, {slow:shift_slow_worst}}
row "routes: ends short without their buffers, shift FF" {{fast:shift_fast_short} by {fast:shift_fast_short_most}}
row "routes: ends short without their buffers, shift SS" {{slow:shift_slow_short} by {slow:shift_slow_short_most}}
row "routes: least path without buffers, shift FF and SS (ps)" {{fast:shift_fast_path_least}, {slow:shift_slow_path_least}}
row "routes: worst llr setup, func SS (ps)" {{slow:func_slow_setup}}
row "capture registers from their pins, mean and most (um)" {{fast:distance_mean}, {fast:distance_most}}
row "  behind a buffer and without, mean (um)" {{fast:distance_buffered}, {fast:distance_free}}
row "clk_div4 gate (um)" {{fast:gate_place}}
