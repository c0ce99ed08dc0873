set part "model $::env(TRIAL_CORNER)"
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

foreach name {TECH_LEF TRIAL_LEF TRIAL_LIB TRIAL_WRAPPER TRIAL_SDC TRIAL_FIGURES} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
foreach name {TECH_LEF TRIAL_LEF TRIAL_LIB TRIAL_WRAPPER TRIAL_SDC} {
    if {![file exists $::env($name)]} {
        stop "no file $::env($name)"
    }
}

# abstract and timing model in a fresh session
foreach lef [list $::env(TECH_LEF) $::env(TRIAL_LEF)] {
    if {[catch {read_lef $lef} message]} {
        stop "read_lef $lef: $message"
    }
}
set master [[ord::get_db] findMaster patna_sfe]
if {$master eq "NULL"} {
    stop "$::env(TRIAL_LEF) has no macro patna_sfe"
}
if {[catch {read_liberty $::env(TRIAL_LIB)} message]} {
    stop "read_liberty $::env(TRIAL_LIB): $message"
}
if {[llength [get_lib_cells -quiet */patna_sfe]] != 1} {
    stop "$::env(TRIAL_LIB) has no cell patna_sfe"
}

# the grade of the model: its library is named after the file of the grade that the trial takes
if {[info exists ::env(TRIAL_LIBRARY)] && $::env(TRIAL_LIBRARY) ne ""} {
    set library [get_name [get_property [lindex [get_lib_cells */patna_sfe] 0] library]]
    result [expr {$library eq $::env(TRIAL_LIBRARY)}] "$::env(TRIAL_LIB) holds library $library[expr {$library eq $::env(TRIAL_LIBRARY) ? "" : ", not $::env(TRIAL_LIBRARY)"}]"
}

# pins and directions of the abstract against the model
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins */patna_sfe/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $lib_pins] {
    if {[llength [dict filter $lib_pins key "$name\\\[*"]]} {
        dict unset lib_pins $name
    }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        lappend missing $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend turned $name
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
        lappend extra $name
    }
}
result [expr {[llength $missing] == 0}] "[dict size $lef_pins] signal pins in the LEF, [llength $missing] missing from the Liberty cell[names $missing]"
result [expr {[llength $extra] == 0}] "[dict size $lib_pins] pins in the Liberty cell, [llength $extra] not in the LEF[names $extra]"
result [expr {[llength $turned] == 0}] "[llength $turned] pins with another direction in the Liberty cell[names $turned]"

# the block under a wrapper, clocked at its ports
if {[catch {read_verilog $::env(TRIAL_WRAPPER)} message]} {
    stop "read_verilog $::env(TRIAL_WRAPPER): $message"
}
if {[catch {link_design patna_sfe_wrapper} message]} {
    stop "link_design patna_sfe_wrapper: $message"
}
if {[catch {tee -quiet -variable said [list read_sdc $::env(TRIAL_SDC)]} message]} {
    stop "read_sdc $::env(TRIAL_SDC): $message"
}
set said [string trim $said]
result [expr {$said eq ""}] "read_sdc $::env(TRIAL_SDC) [expr {$said eq "" ? "without a message" : "said [lindex [split $said \n] 0]"}]"

# a path into the block, ending at a setup check of the model
set inputs [get_pins u_sfe/* -filter "direction == input"]
set ends [find_timing_paths -to $inputs -sort_by_slack]
if {[llength $ends] == 0} {
    stop "no timed path ends at an input of u_sfe"
}
set end [lindex $ends 0]
set endpoint [get_full_name [get_property $end endpoint]]
set slack [get_property $end slack]
result [expr {[string match u_sfe/* $endpoint] && [string is double -strict $slack]}] \
    "worst path into the block ends at $endpoint, slack [format %.1f $slack] ps"
report_checks -to [get_pins $endpoint] -format full_clock_expanded

# a path out of the block, through a clock-to-output arc of the model
set outputs [get_pins u_sfe/* -filter "direction == output"]
if {[info exists ::env(TRIAL_REFERENCE)]} {
    if {![file exists $::env(TRIAL_REFERENCE)]} {
        stop "no figures $::env(TRIAL_REFERENCE) of the other corner"
    }
    set channel [open $::env(TRIAL_REFERENCE)]
    set reference [gets $channel]
    close $channel
    if {[scan $reference "%s %s %f" reference_corner reference_pin reference_delay] != 3} {
        stop "unread figures in $::env(TRIAL_REFERENCE): $reference"
    }
    set outputs [get_pins $reference_pin]
}
set ends [find_timing_paths -from [get_pins u_sfe/clk_core] -through $outputs -sort_by_slack]
if {[llength $ends] == 0} {
    stop "no timed path leaves u_sfe from clk_core"
}
set end [lindex $ends 0]

# The path starts at the block's output pin, with the arrival counted from the clk_core edge at
# its port, which is the clock-to-output time that the level above sees.
set start [lindex [get_property $end points] 0]
set output [get_full_name [get_property $start pin]]
if {![string match u_sfe/* $output]} {
    stop "the path from u_sfe/clk_core starts at $output, not at an output of the block"
}
set delay [get_property $start arrival]
set slack [get_property $end slack]
result [expr {$delay > 0 && [string is double -strict $slack]}] \
    "clk_core to $output in [format %.1f $delay] ps, to [get_full_name [get_property $end endpoint]], slack [format %.1f $slack] ps"
report_checks -from [get_pins u_sfe/clk_core] -through [get_pins $output] -format full_clock_expanded

set channel [open $::env(TRIAL_FIGURES) w]
puts $channel "$::env(TRIAL_CORNER) $output [format %.2f $delay]"
close $channel

# the fast model must be faster on the same arc, or it carries the slow corner's delays
if {[info exists reference_delay]} {
    result [expr {$delay < $reference_delay}] \
        "clk_core to $output [format %.1f $delay] ps against [format %.1f $reference_delay] ps at the $reference_corner corner"
}

verdict
