set part "constraints $::env(TRIAL_MODE)"
set failures 0

proc result {passed text} {
    puts "$::part: [expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr ::failures
    }
}

proc verdict {} {
    puts "$::part: VERDICT [expr {$::failures ? "FAIL" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

proc stop {text} {
    result 0 $text
    verdict
}

proc names {list} {
    if {[llength $list] == 0} {
        return ""
    }
    set shown [lrange [lsort $list] 0 9]
    expr {[llength $list] > 10 ? " ($shown and [expr {[llength $list] - 10}] more)" : " ($shown)"}
}

foreach name {TECH_LEF SC_LEFS MACRO_LEFS SS_LIBS MACRO_LIBS TRIAL_NETLIST TRIAL_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(SS_LIBS) $::env(MACRO_LIBS) \
        $::env(TRIAL_NETLIST) $::env(TRIAL_SDC)] {
    if {![file exists $path]} {
        stop "no file $path"
    }
}

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# the kit's cells and SRAMs at the slow corner, which the constraints' drivers name
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    if {[catch {read_lef $lef} message]} {
        stop "read_lef $lef: $message"
    }
}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    if {[catch {read_liberty $lib} message]} {
        stop "read_liberty $lib: $message"
    }
}

# netlist and references
if {[catch {read_verilog $::env(TRIAL_NETLIST)} message]} {
    stop "read_verilog $::env(TRIAL_NETLIST): $message"
}
if {[catch {link_design patna_sfe} message]} {
    stop "link_design patna_sfe: $message"
}
set instances [get_cells *]
set unbound {}
foreach instance $instances {
    if {[get_property $instance liberty_cell] eq ""} {
        lappend unbound [get_full_name $instance]
    }
}
result [expr {[llength $instances] > 0 && [llength $unbound] == 0}] \
    "[llength $instances] instances, [llength $unbound] without a Liberty cell[names $unbound]"

# The constraints must read without a single message: a name that matches nothing is only a
# warning to the timer, and the line then constrains nothing.
if {[catch {tee -quiet -variable said [list read_sdc $::env(TRIAL_SDC)]} message]} {
    stop "read_sdc $::env(TRIAL_SDC) stopped: $message"
}
set said [lsearch -all -inline -not [split [string trim $said] \n] ""]
result [expr {[llength $said] == 0}] "read_sdc $::env(TRIAL_SDC) gave [llength $said] messages[names $said]"
set clocks [get_clocks *]
result [expr {[llength $clocks] > 0}] "[llength $clocks] clocks[names [lmap clock $clocks {get_name $clock}]]"

# the grade of the views: clk_core at the period of the grade whose file the trial was given
if {[info exists ::env(TRIAL_PERIOD)] && $::env(TRIAL_PERIOD) ne ""} {
    set core [get_clocks -quiet clk_core]
    if {[llength $core] != 1} {
        result 0 "no clk_core clock, the grade's is $::env(TRIAL_PERIOD) ps"
    } else {
        set period [get_property $core period]
        set same [expr {abs($period - $::env(TRIAL_PERIOD)) < 0.001}]
        result $same [format "clk_core period %g ps, %s" $period \
            [expr {$same ? "the grade's" : [format "not the %g ps of the grade" $::env(TRIAL_PERIOD)]}]]
    }
}

# check_setup, each line read
if {[catch {tee -quiet -variable said {check_setup -verbose}} message]} {
    stop "check_setup stopped: $message"
}
set listed {}
set kind ""
foreach line [split $said \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
        dict set listed $kind {}
    } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $kind ne ""} {
        dict lappend listed $kind [string trim $name]
    } else {
        stop "unread line of check_setup: $line"
    }
}

# clock sources, so that a forwarded clock port counts as constrained
set sources {}
foreach clock $clocks {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}

proc object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [sta::get_port_pin [get_ports $name]]
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]

# an input whose every path stops at a combinational pin, where case analysis cuts it off
proc stopped {port} {
    foreach end [find_timing_paths -from $port -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {[string first / $name] < 0} {
            return 0
        }
        set cell [get_cells -of_objects [get_pins $name]]
        if {[get_full_name $cell] in $::registers || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            return 0
        }
    }
    return 1
}

# What check_setup lists is accepted only where the timer shows why: a clock source, a pin held
# constant by case analysis, an input that nothing reads, an input cut off by case analysis, or a
# path that a set_max_delay times from an unclocked port. Any other entry fails.
proc reason {kind name} {
    if {$name in $::sources} {
        return clock
    }
    set pin [object $name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return constant
    }
    set port [expr {[string first / $name] < 0 ? [get_ports $name] : ""}]
    if {$port ne "" && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
        return unread
    }
    switch -glob -- $kind {
        "input port* missing set_input_delay" {
            if {[llength [find_timing_paths -from $port]]} {
                return "path delay"
            }
            if {[stopped $port]} {
                return "cut off by case analysis"
            }
        }
        "unconstrained endpoint*" {
            if {[llength [find_timing_paths -to $pin]]} {
                return "path delay"
            }
        }
    }
    return ""
}

foreach kind {"input port* missing set_input_delay" "output port* missing set_output_delay" "unconstrained endpoint*"} {
    set accepted {}
    set refused {}
    set total 0
    foreach {found names} $listed {
        if {![string match $kind $found]} continue
        foreach name $names {
            incr total
            set why [reason $kind $name]
            if {$why eq ""} {
                lappend refused $name
            } else {
                dict incr accepted $why
            }
        }
        dict unset listed $found
    }
    set why [join [lmap {key count} $accepted {format "%d %s" $count $key}] ", "]
    result [expr {[llength $refused] == 0}] \
        "[string map {* s} $kind]: $total[expr {$total ? " ($why)" : ""}], [llength $refused] untimed[names $refused]"
}

# unclocked registers, several clocks on one register, loops and unconnected generated clocks
foreach kind {"unclocked register/latch pin*" "register/latch pin* with multiple clocks" "combinational loop* in the design" \
        "generated clock* not connected to a clock source"} {
    set names {}
    foreach {found list} $listed {
        if {[string match $kind $found]} {
            set names [concat $names $list]
            dict unset listed $found
        }
    }
    result [expr {[llength $names] == 0}] "[string map {* s} $kind]: [llength $names][names $names]"
}
foreach found [dict keys $listed] {
    result 0 "check_setup: $found[names [dict get $listed $found]]"
}

verdict
