source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# one corner and both modes on the stage's own extraction, as the ECO's timing stage sets them up
set ::clock_tree_built 1
set corner $::env(TIMER_CORNER)
load_design $::env(TIMER_STAGE) $corner
read_constraints $corner {read_spef $::env(TIMER_SPEF)}
set scene func_$corner

# sign-off's worst slack and start at each end, in ps
proc signoff_slacks {file} {
    if {![file exists $file]} {
        fail "no $file"
    }
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            fail "unread line in $file: $line"
        }
        lassign $fields - side role port slack end start
        set slack [expr {1000.0 * $slack}]
        if {![dict exists $found $side $end] || $slack < [lindex [dict get $found $side $end] 0]} {
            dict set found $side $end [list $slack $start]
        }
    }
    close $channel
    if {![dict exists $found max]} {
        fail "no setup slack in $file"
    }
    return $found
}

proc worst_ends {slacks count} {
    lrange [lmap pair [lsort -real -index 1 [lmap {end figures} $slacks {list $end [lindex $figures 0]}]] {
        lindex $pair 0
    }] 0 [expr {$count - 1}]
}

proc flow_slacks {delay count} {
    set found {}
    foreach path [find_timing_paths -scenes $::scene -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [$path pin]]
        set slack [ps [$path slack]]
        if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
            dict set found $end [list $slack]
        }
    }
    return $found
}

proc ps {seconds} {
    expr {1e12 * $seconds}
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] ? $pin : [get_ports $name]}
}

# components of a path; an input port launches at its reference register's arrival plus its
# external delay
proc components {path delay} {
    set side [expr {$delay eq "max" ? 1 : -1}]
    set start [get_property $path startpoint]
    set points [$path points]
    set launch [ps [[lindex $points 0] arrival]]
    if {![$start is_top_level_port]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"]
        set clock [get_name [$path startpoint_clock]]
        set early_late [clock_arrival_at [get_full_name $clock_pin] $clock $::scene]
        set launch [lindex $early_late [expr {$delay eq "max" ? 1 : 0}]]
    }
    set arrival [ps [$path data_arrival_time]]
    set capture [ps [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
    set crpr [expr {abs([ps [$path check_crpr]])}]
    set check [ps [$path margin]]
    set uncertainty [expr {$side * ([ps [$path target_clk_arrival]] + $side * $crpr - $side * $check \
        - [ps [$path data_required_time]])}]
    set shared {}
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set inputs [get_pins -quiet -of_objects $net -filter "direction==input"]
        set cell [get_cells -of_objects $pin]
        set same [lmap other $inputs {expr {[get_cells -of_objects $other] eq $cell ? $other : [continue]}}]
        if {[llength $same] > 1} {
            lappend shared [get_full_name $cell]
        }
    }
    dict create slack [ps [$path slack]] start [get_full_name $start] launch $launch \
        data [expr {$arrival - $launch}] capture $capture crpr $crpr uncertainty $uncertainty check $check \
        shared $shared points [lmap point $points {list [$point pin] [$point edge]}]
}

proc worst_path {delay end args} {
    set paths [find_timing_paths -scenes $::scene -path_delay $delay -to [pin_or_port $end] -sort_by_slack {*}$args]
    if {![llength $paths]} {
        fail "no $delay path to $end"
    }
    lindex $paths 0
}

# the same pins and edges under the other setting
proc same_path {delay points} {
    set start [lindex $points 0 0]
    set from [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
    set through {}
    foreach point [lrange $points 0 end-1] {
        lassign $point pin edge
        lappend through -[dict get {^ rise v fall} $edge]_through $pin
    }
    lassign [lindex $points end] pin edge
    set paths [find_timing_paths -scenes $::scene -path_delay $delay -from $from {*}$through \
        -[dict get {^ rise v fall} $edge]_to $pin -sort_by_slack]
    if {![llength $paths]} {
        fail "the path through [get_full_name $start] can't be found again"
    }
    lindex $paths 0
}

set signoff [signoff_slacks $::env(TIMER_SIGNOFF)]
set counts [dict create max $::env(TIMER_SETUP_ENDS) min $::env(TIMER_HOLD_ENDS)]

# ends: the worst of each timer, the flow as release 2.1 was timed
set multi_input_switching 1
source_hook timer
set ends {}
dict for {delay count} $counts {
    if {!$count} continue
    set listed [concat [worst_ends [flow_slacks $delay $count] $count] \
        [worst_ends [dict get $signoff $delay] $count]]
    foreach end $listed {
        dict set ends [list $delay $end] [list $delay $end]
    }
}
foreach {from to} $::env(TIMER_PATHS) {
    dict set ends [list max $to $from] [list max $to -from [get_cells $from]]
}

# each end under both settings, and its path of the first setting under the second
set stream [open $::env(TIMER_OUT) w]
set fields {slack start launch data capture crpr uncertainty check}
puts $stream [join [concat corner side end from setting $fields shared] \t]
set first {}
foreach setting {1 0} {
    set multi_input_switching $setting
    source_hook timer
    dict for {key query} $ends {
        lassign $key delay end from
        set figures [components [worst_path {*}$query] $delay]
        if {$setting} {
            dict set first $key [dict get $figures points]
        } else {
            set again [components [same_path $delay [dict get $first $key]] $delay]
            puts $stream [join [concat $corner $delay [list $end $from] same \
                [lmap field $fields {dict get $again $field}] [list [join [dict get $again shared] " "]]] \t]
        }
        puts $stream [join [concat $corner $delay [list $end $from] $setting \
            [lmap field $fields {dict get $figures $field}] [list [join [dict get $figures shared] " "]]] \t]
    }
}

# reference registers of the port budgets, with the early and late arrival at each; sign-off's
# are read from its list
set chosen {}
set channel [open $::env(TIMER_SIGNOFF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^reference\t(\S+)\t(\S+)\t} $line -> clock pin]} {
        dict set chosen $clock $pin
    }
}
close $channel
dict for {clock budget} [port_references func] {
    if {![dict exists $chosen $clock]} {
        fail "sign-off names no reference register of $clock"
    }
    set pins [list [dict get $budget reference] [dict get $chosen $clock]]
    puts $stream [join [concat $corner reference $clock [lindex $pins 0] [clock_arrival_at [lindex $pins 0] $clock $scene] \
        [lindex $pins 1] [clock_arrival_at [lindex $pins 1] $clock $scene]] \t]
}

# cells with two inputs on one net that is not tied off, which the two settings time apart
proc tied_off {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set shared_cells 0
set shared_spares 0
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
    set seen {}
    set twice 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $seen $net] && ![tied_off $net]} {
            set twice 1
        }
        dict set seen $net 1
    }
    incr shared_cells $twice
    incr shared_spares [expr {$twice && [string match spare_* [$inst getName]]}]
    if {$twice} {
        dict incr kinds [regsub {x[^_]*_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    }
}
set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
puts $stream [join [concat $corner cells $shared_cells $shared_spares $kinds] \t]
close $stream
puts "[dict size $ends] ends and paths compared at the $corner corner"
