# clock insertion and skew at one corner, from the corner port

# limits of the specification, in ps
set insertion_limits {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80.0
set crossing_aim 40.0

set failures 0
set sections {}

proc verdict {name ok detail} {
    puts $::report [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    flush $::report
    if {!$ok} {
        incr ::failures
    }
}

proc section {name} {
    lappend ::sections $name
    puts $::report "\n\[$name\]"
}

proc input {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name names no file"
        puts "CLOCK REPORT FAIL"
        exit 1
    }
    return $::env($name)
}

set definition [input CLOCK_REPORT_DEF]
# without extracted parasitics, as at the tree stage, the wires are estimated from placement as
# the clock tree stage estimates them
set parasitics ""
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    set parasitics [input CLOCK_REPORT_SPEF]
}
set constraints [input CLOCK_REPORT_SDC]
set corner $::env(CLOCK_REPORT_CORNER)

# arrivals of this layout to write, and a reference layout's to compare with
proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set arrivals_out [optional CLOCK_REPORT_ARRIVALS]
set reference ""
if {[optional CLOCK_REPORT_REFERENCE] ne ""} {
    set reference [input CLOCK_REPORT_REFERENCE]
}
# held clock wiring leaves only coupling to new neighbouring wires, so a register's clock arrival
# may move by no more than this from the reference layout's, in ps
set arrival_limit 1.0
if {[optional CLOCK_REPORT_ARRIVAL_LIMIT] ne ""} {
    set arrival_limit $::env(CLOCK_REPORT_ARRIVAL_LIMIT)
    if {![string is double -strict $arrival_limit]} {
        puts "FAIL inputs: CLOCK_REPORT_ARRIVAL_LIMIT is $arrival_limit, not a number"
        puts "CLOCK REPORT FAIL"
        exit 1
    }
}
set libraries [dict get [list slow $::env(SS_LIBS) fast $::env(FF_LIBS)] $corner]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $definition
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $constraints

set report [open $::env(CLOCK_REPORT_OUT) w]
puts $report "clock report, $corner corner, [file tail $definition], [expr {$parasitics eq "" ? "placement estimate" : "extracted parasitics"}], times in ps, late rising arrivals from the clock ports"
puts $report "constraints $constraints"

# clock pins of the registers of a clock, SRAMs and clock gates apart

proc clock_pins {clock} {
    set pins {}
    if {![llength [get_clocks -quiet $clock]]} {
        return $pins
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
        # registers behind a divider gate are counted under the gate's own clock
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
        lappend pins $pin
    }
    return $pins
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# insertion delay and skew within each domain

section insertion
puts $report [format "%-9s %9s %8s %8s %8s %8s" clock registers least mean most limit]
set means {}
set spreads {}
dict for {clock limit} $insertion_limits {
    set pins [clock_pins $clock]
    if {![llength $pins]} {
        verdict insertion 0 "$clock clocks no register"
        continue
    }
    set arrivals [lmap pin $pins {arrival $pin}]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    dict set spreads $clock [expr {$most - $least}]
    puts $report [format "%-9s %9d %8.1f %8.1f %8.1f %8.0f" $clock [llength $pins] $least $mean $most $limit]
    verdict insertion [expr {$most <= $limit}] [format "%s at most %.1f against %.0f" $clock $most $limit]
}

section skew
foreach clock [dict keys $insertion_limits] {
    if {![dict exists $spreads $clock]} {
        verdict skew 0 "$clock has no registers to compare"
        continue
    }
    set spread [dict get $spreads $clock]
    verdict skew [expr {$spread <= $skew_limit}] [format "%s registers within %.1f of each other, limit %.0f" \
        $clock $spread $skew_limit]
}

# SRAMs ahead of the registers

section sram
if {[dict exists $means clk_core]} {
    set srams 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match fakeram* $cell]} continue
        set lead [expr {[dict get $means clk_core] - [arrival $pin]}]
        puts $report [format "  %-34s %8.1f, %5.1f ahead of the clk_core mean" [get_full_name $pin] [arrival $pin] $lead]
        incr srams
    }
    set macros [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] isBlock}] 1]]
    verdict sram [expr {$srams == $macros}] "$srams SRAM clock pins of $macros macros"
} else {
    verdict sram 0 "no clk_core mean to compare with"
}

# registers behind each clock gate of clk_core, against the domain's mean; the skew verdict above
# already counts them among the clk_core registers

proc gate_of {pin} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set instance [get_cells -of_objects $driver]
        set cell [get_property $instance ref_name]
        if {[string match ICG* $cell]} {
            return [get_full_name $instance]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            return ""
        }
        set pin [get_pins -quiet -of_objects $instance -filter "direction == input"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    return ""
}

section gates
if {[dict exists $means clk_core]} {
    set behind {}
    foreach pin [clock_pins clk_core] {
        set gate [gate_of $pin]
        if {$gate ne ""} {
            dict lappend behind $gate [arrival $pin]
        }
    }
    puts $report [format "  %-40s %9s %8s %8s %8s %8s" gate registers least mean most offset]
    foreach gate [lsort [dict keys $behind]] {
        set arrivals [dict get $behind $gate]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "  %-40s %9d %8.1f %8.1f %8.1f %+8.1f" $gate [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - [dict get $means clk_core]}]]
    }
    puts $report "  [dict size $behind] gates, [tcl::mathop::+ {*}[lmap gate [dict keys $behind] {llength [dict get $behind $gate]}]] registers behind them"
}

# forwarded clocks at their ports, against the registers that launch their data

section forwarded
foreach {port clock} {mac_clk clk_div2 llr_clk clk_div4} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
    if {![llength $driver] || ![dict exists $means $clock]} {
        verdict forwarded 0 "$port has no driver or $clock no registers"
        continue
    }
    set at_port [get_property $driver arrival_max_rise]
    set offset [expr {$at_port - [dict get $means $clock]}]
    puts $report [format "  %-8s %8.1f at its port buffer, %+6.1f against the %s mean" $port $at_port $offset $clock]
    verdict forwarded [expr {abs($offset) <= $skew_limit}] [format "%s within %.1f of %s" $port [expr {abs($offset)}] $clock]
}

# crossing groups: every register pair on a path between clk_core and a divided clock

section crossing
puts $report [format "%-28s %-9s %-9s %6s %8s %8s" group from to pairs "worst" "aim"]
foreach {group from to} {
    "LLR word, valid, last, tuser" clk_div4 clk_core
    "LLR space to llr_tready"      clk_core clk_div4
    "output word, valid, last"     clk_core clk_div2
    "mac_tready capture"           clk_div2 clk_core
} {
    # ends first, arrivals after: the timer may drop its path objects when it is asked again
    set ends {}
    if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
            lappend ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    set pairs {}
    foreach end [lsort -unique $ends] {
        lassign $end start finish
        set launch [clock_pin_of [get_cells -of_objects [get_pins $start]]]
        set capture [clock_pin_of [get_cells -of_objects [get_pins $finish]]]
        if {$launch eq "" || $capture eq ""} continue
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" [expr {[arrival $launch] - [arrival $capture]}]
    }
    if {![dict size $pairs]} {
        puts $report [format "%-28s %-9s %-9s %6d" $group $from $to 0]
        verdict crossing 0 "$group has no register pairs"
        continue
    }
    set worst 0.0
    dict for {pair skew} $pairs {
        if {abs($skew) > abs($worst)} {
            set worst $skew
            set worst_pair $pair
        }
    }
    puts $report [format "%-28s %-9s %-9s %6d %+8.1f %8.0f   %s" $group $from $to [dict size $pairs] $worst \
        $crossing_aim $worst_pair]
    verdict crossing [expr {abs($worst) <= $skew_limit}] [format "%s worst %.1f, limit %.0f" $group [expr {abs($worst)}] $skew_limit]
}

# every register's late and early rising clock arrival, against the reference layout's

proc arrival_text {value} {
    if {![string is double -strict $value]} {
        return none
    }
    format %.3f $value
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [arrival_text [get_property $pin arrival_max_rise]] \
        [arrival_text [get_property $pin arrival_min_rise]]]
}
if {$arrivals_out ne ""} {
    set file [open $arrivals_out w]
    puts $file "# clock arrivals, $corner corner, [file tail $definition]: corner, register clock pin, late and early rising arrival in ps"
    foreach pin [lsort [dict keys $arrivals]] {
        puts $file "$corner $pin [join [dict get $arrivals $pin]]"
    }
    close $file
    puts $report "\n[dict size $arrivals] register clock pins and their arrivals written to $arrivals_out"
}

proc listed {items} {
    set shown [join [lrange [lsort $items] 0 4] ", "]
    expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}
}

if {$reference ne ""} {
    section arrival
    set before {}
    set file [open $reference]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> line_corner pin late early]} {
            verdict arrival 0 "line $number of $reference unread: $line"
            continue
        }
        if {$line_corner eq $corner} {
            dict set before $pin [list $late $early]
        }
    }
    close $file
    set compared 0
    set worst 0.0
    set worst_pin ""
    set over {}
    set clocked_once {}
    set missing_here {}
    set missing_there {}
    dict for {pin old} $before {
        if {![dict exists $arrivals $pin]} {
            lappend missing_here $pin
            continue
        }
        incr compared
        set change 0.0
        foreach was $old now [dict get $arrivals $pin] {
            if {$was eq "none" && $now eq "none"} continue
            if {$was eq "none" || $now eq "none"} {
                lappend clocked_once $pin
                set change 0.0
                break
            }
            set change [expr {max($change, abs($now - $was))}]
        }
        if {$change > $worst || $worst_pin eq ""} {
            set worst $change
            set worst_pin $pin
        }
        if {$change > $arrival_limit} {
            lappend over [list $pin $change]
        }
    }
    dict for {pin now} $arrivals {
        if {![dict exists $before $pin]} {
            lappend missing_there $pin
        }
    }
    puts $report "  reference $reference, $corner corner, limit $arrival_limit ps on the late and the early arrival"
    puts $report [format "  %d registers compared, largest change %.2f ps at %s" $compared $worst $worst_pin]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        lassign $item pin change
        puts $report [format "  %-60s %8.2f  late %s, early %s, were %s" $pin $change {*}[dict get $arrivals $pin] [join [dict get $before $pin] " and "]]
    }
    puts $report "  [llength $over] over the limit, [llength $clocked_once] clocked on one side only, [llength $missing_here] missing from this layout, [llength $missing_there] missing from the reference"
    set faults {}
    if {[llength $clocked_once]} {
        lappend faults "[llength $clocked_once] clocked in one layout only ([listed $clocked_once])"
    }
    if {[llength $missing_here]} {
        lappend faults "[llength $missing_here] missing from this layout ([listed $missing_here])"
    }
    if {[llength $missing_there]} {
        lappend faults "[llength $missing_there] missing from the reference ([listed $missing_there])"
    }
    set detail [format "%s, %d registers compared, largest change %.2f ps at %s, %d over the %.1f ps limit" \
        $corner $compared $worst $worst_pin [llength $over] $arrival_limit]
    if {[llength $faults]} {
        append detail "; " [join $faults "; "]
    }
    verdict arrival [expr {$compared > 0 && ![llength $over] && ![llength $faults]}] $detail
}

foreach name [concat {insertion skew sram forwarded crossing} [expr {$reference ne "" ? "arrival" : ""}]] {
    if {$name ni $sections} {
        verdict sections 0 "section $name is missing"
    }
}
puts $report "\nCLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $::env(CLOCK_REPORT_OUT)]
exit [expr {$failures ? 1 : 0}]
