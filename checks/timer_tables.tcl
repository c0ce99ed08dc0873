set check timer-compare

proc fail {message} {
    puts "$::check: FAIL $message"
    exit 1
}

set options [dict create -slow {} -fast {} -signoff {} -spef {} -libraries {} -tolerance 1.0 -run {} -out {}]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        fail "unknown option $name"
    }
    dict set options $name $value
}
dict for {name value} $options {
    if {$value eq "" && $name ne "-run"} {
        fail "no $name given"
    }
}
set tolerance [dict get $options -tolerance]
set signoff [dict get $options -signoff]
set run [expr {[dict get $options -run] eq "" ? "an unnamed run" : "run [dict get $options -run]"}]

proc lines_of {path} {
    if {![file exists $path]} {
        fail "no $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    return $lines
}

# the flow's figures: one row per end, path and setting, and the reference registers
set flow {}
set references {}
set shared_cells {}
set fields {slack start launch data capture crpr uncertainty check}
foreach corner {slow fast} {
    set path [dict get $options -$corner]
    set header [lindex [lines_of $path] 0]
    if {$header ne [join [concat corner side end from setting $fields shared] \t]} {
        fail "$path does not begin with the expected heading"
    }
    foreach line [lrange [lines_of $path] 1 end] {
        set values [split $line \t]
        if {[lindex $values 1] eq "cells"} {
            dict set shared_cells $corner [lrange $values 2 end]
            continue
        }
        if {[lindex $values 1] eq "reference"} {
            if {[llength $values] != 9} {
                fail "unread line in $path: $line"
            }
            lassign $values found - clock pin early late signoff_pin signoff_early signoff_late
            dict set references $corner $clock [list $pin $late $signoff_pin $signoff_late]
            continue
        }
        if {[llength $values] != 14 || ![string is double -strict [lindex $values 5]]} {
            fail "unread line in $path: $line"
        }
        lassign $values found side end from setting
        if {$found ne $corner} {
            fail "$path holds a row of the $found corner"
        }
        dict set flow [list $corner $side $end $from] $setting \
            [dict create {*}[concat {*}[lmap field $fields value [lrange $values 5 12] {list $field $value}]] \
            shared [lindex $values 13]]
    }
}
if {![dict size $flow]} {
    fail "no end in the flow's figures"
}

# sign-off's worst slack and start at each end, in ps
proc signoff_slacks {path} {
    set found {}
    foreach line [lines_of $path] {
        set values [split $line \t]
        if {[lindex $values 0] ne "slack"} continue
        if {[llength $values] != 7 || ![string is double -strict [lindex $values 4]]} {
            fail "unread line in $path: $line"
        }
        lassign $values - side role port slack end start
        set slack [expr {1000.0 * $slack}]
        if {![dict exists $found $side $end] || $slack < [lindex [dict get $found $side $end] 0]} {
            dict set found $side $end [list $slack $start]
        }
    }
    if {![dict size $found]} {
        fail "no slack in $path"
    }
    return $found
}

# the paths that sign-off printed in full, by end pin and start, with their components in ps
proc signoff_paths {path} {
    set found {}
    set block {}
    foreach line [concat [lines_of $path] Startpoint:] {
        if {[string match Startpoint:* $line] && [llength $block]} {
            set figures [read_path $block $path]
            dict set found [list [dict get $figures end] [dict get $figures start]] $figures
            set block {}
        }
        lappend block $line
    }
    return $found
}

# a line of a path: its numbers, then its text
proc split_line {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
        lappend numbers [expr {1000.0 * [lindex $words 0]}]
        set words [lrange $words 1 end]
    }
    list $numbers [join $words " "]
}

proc read_path {block path} {
    set start_line [lindex $block 0]
    if {![regexp {^Startpoint: (\S+)} $start_line -> start]} {
        fail "unread start in $path: $start_line"
    }
    set figures [dict create start $start]
    set section launch
    set edge 0.0
    foreach line [lrange $block 1 end] {
        lassign [split_line $line] numbers text
        if {![llength $numbers]} {
            if {[regexp {^slack} [string trim $line]]} {
                fail "unread slack in $path: $line"
            }
            continue
        }
        set time [lindex $numbers end]
        set delay [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0}]
        regexp {^(?:[v^] )?(.*)$} $text -> text
        switch -glob -- $text {
            "data arrival time" {
                if {$section eq "launch"} {
                    dict set figures arrival $time
                    set section capture
                }
            }
            "clock * edge)" {
                set edge $time
            }
            "clock uncertainty" {
                dict set figures uncertainty [expr {abs($delay)}]
            }
            "clock reconvergence pessimism" {
                dict set figures crpr [expr {abs($delay)}]
            }
            "library setup time" - "library hold time" - "output external delay" {
                dict set figures check [expr {abs($delay)}]
            }
            "slack (*)" {
                dict set figures slack $time
            }
            "clock network delay (*)" {
                if {$section eq "launch"} {
                    dict set figures launch $time
                } else {
                    dict set figures capture [expr {$time - $edge}]
                }
            }
            "data required time" - "clock source latency" - "input external delay" - "max_delay" - "min_delay" {}
            default {
                if {![regexp {^(\S+) \(} $text -> pin]} {
                    fail "unread line in $path: $line"
                }
                if {$section eq "launch"} {
                    if {![dict exists $figures launch] && ($pin eq $start || [string first $start/ $pin] == 0)} {
                        dict set figures launch $time
                    }
                    dict set figures end $pin
                } else {
                    dict set figures capture [expr {$time - $edge}]
                }
            }
        }
    }
    foreach field {arrival slack end launch} {
        if {![dict exists $figures $field]} {
            fail "no $field in the path from $start in $path"
        }
    }
    foreach field {crpr uncertainty check capture} {
        if {![dict exists $figures $field]} {
            dict set figures $field 0.0
        }
    }
    dict set figures data [expr {[dict get $figures arrival] - [dict get $figures launch]}]
    return $figures
}

set corner_names {slow SS fast FF}
set report_names {max setup min hold}
set slacks {}
set printed {}
foreach {corner name} $corner_names {
    dict set slacks $corner [signoff_slacks $signoff/timing/func/$name/sta.tsv]
    foreach {side report} $report_names {
        dict set printed $corner $side [signoff_paths $signoff/timing/func/$name/$report.rpt]
    }
}

# the flow's end against sign-off's
proc instance_of {pin} {
    expr {[string first / $pin] > 0 ? [file dirname $pin] : $pin}
}

set failures {}
set rows {}
dict for {key settings} $flow {
    lassign $key corner side end from
    foreach setting {1 0 same} {
        if {![dict exists $settings $setting]} {
            fail "no figures of setting $setting at $end"
        }
    }
    if {![dict exists $slacks $corner $side $end]} {
        fail "sign-off lists no $side slack at $end ($corner)"
    }
    lassign [dict get $slacks $corner $side $end] signoff_slack signoff_start
    set built [dict get $settings 1]
    set alone [dict get $settings 0]
    set start [dict get $built start]
    if {$from ne "" && [instance_of $signoff_start] ne $from} {
        set signoff_slack {}
    }
    set row [dict create corner $corner side $side end $end from $from built $built alone $alone \
        same [dict get $settings same] signoff $signoff_slack signoff_start $signoff_start]
    set paths [dict get $printed $corner $side]
    set printed_key [list $end [instance_of $start]]
    if {[dict exists $paths $printed_key]} {
        dict set row printed [dict get $paths $printed_key]
    }
    lappend rows $row
    if {$signoff_slack eq ""} continue

    if {abs([dict get $alone slack] - $signoff_slack) > $tolerance} {
        lappend failures [format "%s %s %s: the flow with inputs alone %+.1f ps, sign-off %+.1f ps" \
            $corner $side $end [dict get $alone slack] $signoff_slack]
    }
    if {[dict get $built slack] > $signoff_slack + $tolerance} {
        lappend failures [format "%s %s %s: the flow as built %+.1f ps is above sign-off's %+.1f ps" \
            $corner $side $end [dict get $built slack] $signoff_slack]
    }
    if {[dict exists $row printed] && [dict get $alone start] eq $start} {
        foreach field {launch data capture crpr uncertainty check} {
            set apart [expr {[dict get $alone $field] - [dict get $row printed $field]}]
            if {abs($apart) > $tolerance} {
                lappend failures [format "%s %s %s: %s %.1f ps apart on sign-off's printed path" \
                    $corner $side $end $field $apart]
            }
        }
    }
}

# parasitics: the flow's extraction against sign-off's, line by line but for the date
proc same_but_date {first second} {
    foreach path [list $first $second] {
        if {![file exists $path]} {
            fail "no $path"
        }
    }
    set a [open $first]
    set b [open $second]
    set count 0
    set differ 0
    while {1} {
        set ended_a [expr {[gets $a line_a] < 0}]
        set ended_b [expr {[gets $b line_b] < 0}]
        if {$ended_a || $ended_b} {
            set differ [expr {$differ + ($ended_a != $ended_b)}]
            break
        }
        incr count
        if {$line_a ne $line_b && ![string match {\*DATE *} $line_a]} {
            incr differ
        }
    }
    close $a
    close $b
    list $count $differ
}

set spef_rows {}
foreach name {SS FF} {
    lassign [same_but_date [dict get $options -spef] $signoff/parasitics/$name.spef] count differ
    lappend spef_rows [list $name $count $differ]
}

# libraries: what sign-off's session of each corner reads against the flow's files
proc gunzipped {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    split $text \n
}

set library_rows {}
foreach {corner name} $corner_names {
    set script [join [lines_of $signoff/timing/func/$name/sta.tcl] \n]
    if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> listed]} {
        fail "no library list in $signoff/timing/func/$name/sta.tcl"
    }
    set read_by_flow {}
    foreach library [dict get $options -libraries] {
        if {[string match *_${name}_* [file tail $library]] || ![regexp {_(SS|FF|TT)_} [file tail $library]]} {
            dict set read_by_flow [file tail $library] $library
        }
    }
    set same 0
    foreach library $listed {
        set tail [file tail $library]
        if {![dict exists $read_by_flow $tail]} {
            lappend library_rows [list $name $tail "read by sign-off only" ""]
            continue
        }
        set ours [dict get $read_by_flow $tail]
        dict unset read_by_flow $tail
        if {$ours eq $library} {
            incr same
            continue
        }
        set differ 0
        set first ""
        foreach line_a [gunzipped $ours] line_b [gunzipped $library] {
            if {$line_a ne $line_b} {
                incr differ
                if {$first eq ""} {
                    set first [string trim $line_a]
                }
            }
        }
        if {$differ} {
            lappend library_rows [list $name $tail "sign-off's own copy, $differ lines apart" $first]
        } else {
            incr same
        }
    }
    dict for {tail path} $read_by_flow {
        lappend library_rows [list $name $tail "read by the flow only" ""]
    }
    lappend library_rows [list $name "" "$same files the same" ""]
}

# tables
proc signed {value} {
    if {$value eq ""} {
        return ""
    }
    if {abs($value) < 0.05} {
        return 0.0
    }
    format %+.1f $value
}

proc table {stream caption heading rows} {
    puts $stream ".. list-table:: $caption"
    puts $stream "   :header-rows: 1\n"
    foreach row [concat [list $heading] $rows] {
        set first 1
        foreach cell $row {
            puts $stream [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
            set first 0
        }
    }
    puts $stream ""
}

proc code {name} {
    expr {$name eq "" ? "" : "``$name``"}
}

proc end_rows {rows corner side} {
    set chosen [lmap row $rows {
        expr {[dict get $row corner] eq $corner && [dict get $row side] eq $side && [dict get $row from] eq "" ? $row : [continue]}
    }]
    set chosen [lsort -command {apply {{a b} {
        expr {[dict get $a built slack] < [dict get $b built slack] ? -1 : 1}
    }}} $chosen]
    lmap row $chosen {
        set built [dict get $row built slack]
        set alone [dict get $row alone slack]
        set signoff [dict get $row signoff]
        list [code [dict get $row end]] [signed $built] [signed $signoff] [signed [expr {$built - $signoff}]] \
            [signed $alone] [signed [expr {$alone - $signoff}]]
    }
}

set stream [open [dict get $options -out] w]
puts $stream ".. Generated by make timer-compare (checks/timer_tables.tcl) from the flow's figures in [dict get $options -slow] and [dict get $options -fast] and sign-off's session in $signoff. Do not edit.\n"
puts $stream "The figures are of $run, on release 2.1's routed layout in functional mode. The flow's timer is set up as the ECO's timing stage sets it up, once as releases 2.0 and 2.1 were built and once with each input of a gate timed alone (``multi_input_switching 0``). A difference is the flow's slack less sign-off's, in ps. In the table of components, each figure is what that component adds to the flow's slack as built over its slack on the same path with inputs alone.\n"

set heading {end flow {sign-off} difference {flow, inputs alone} difference}
table $stream "Setup ends at SS, the 20 worst of each timer (ps)" $heading [end_rows $rows slow max]
table $stream "Setup ends at FF, the 20 worst of each timer (ps)" $heading [end_rows $rows fast max]
table $stream "Hold ends at FF, the 10 worst of each timer (ps)" $heading [end_rows $rows fast min]

# named paths, and the components of each path that differs by more than 5 ps
set named {}
set components {}
foreach row $rows {
    set built [dict get $row built]
    set same [dict get $row same]
    set signoff [dict get $row signoff]
    if {[dict get $row from] ne ""} {
        set note [expr {$signoff eq "" ? [format "worst at the end is %+.1f, from %s" \
            [lindex [dict get $slacks [dict get $row corner] max [dict get $row end]] 0] \
            [code [instance_of [dict get $row signoff_start]]]] : [signed $signoff]}]
        lappend named [list "[code [dict get $row from]] to [code [dict get $row end]]" [signed [dict get $built slack]] \
            [signed [dict get [dict get $row alone] slack]] $note]
        continue
    }
    if {$signoff eq "" || abs([dict get $built slack] - $signoff) <= 5.0} continue

    # what each component adds to the slack as built over the slack with inputs alone, same path
    set sign [expr {[dict get $row side] eq "max" ? 1 : -1}]
    set data [expr {-$sign * ([dict get $built data] - [dict get $same data])}]
    set clocks [expr {$sign * (([dict get $built capture] - [dict get $same capture]) - ([dict get $built launch] - [dict get $same launch]))}]
    set rest [expr {[dict get $built slack] - [dict get $same slack] - $data - $clocks}]
    set read [expr {[dict exists $row printed] ? "yes, within $tolerance ps" : "no, not among its printed paths"}]
    lappend components [list [code [dict get $row end]] [dict get $corner_names [dict get $row corner]] \
        [llength [dict get $built shared]] [signed $data] [signed $clocks] [signed $rest] \
        [signed [expr {[dict get [dict get $row alone] slack] - $signoff}]] $read]
}
if {![dict exists $shared_cells slow]} {
    fail "no count of cells with inputs on one net"
}
set kinds [lassign [dict get $shared_cells slow] count spares]
puts $stream "The layout holds $count cells with two inputs on one net that is not tied off, $spares of them spare cells that the ECO took. By kind: [join [lmap {kind number} $kinds {list $kind $number}] {, }].\n"
table $stream "Named paths at SS (ps)" {path flow {flow, inputs alone} {sign-off}} $named
table $stream "Ends more than 5 ps apart, by component (ps)" \
    {end corner {cells with inputs on one net} {data path} {clock arrivals} \
    {pessimism removal, uncertainty, check} {inputs alone less sign-off} {sign-off's path read}} $components

# the clear path line by line, where sign-off printed it
foreach row $rows {
    if {[dict get $row from] eq "" || ![dict exists $row printed]} continue
    set built [dict get $row built]
    set alone [dict get $row same]
    set printed [dict get $row printed]
    set lines {}
    foreach {field label} {launch {launch clock at the start register} data {data path} capture {capture clock} \
            crpr {clock reconvergence pessimism} uncertainty {uncertainty} check {library setup time} slack slack} {
        lappend lines [list $label [format %.1f [dict get $built $field]] [format %.1f [dict get $alone $field]] \
            [format %.1f [dict get $printed $field]] [signed [expr {[dict get $built $field] - [dict get $printed $field]}]]]
    }
    lappend lines [list "cells with inputs on one net" [llength [dict get $built shared]] "" "" ""]
    table $stream "[code [dict get $row from]] to [code [dict get $row end]] at SS by component (ps)" \
        {component flow {flow, inputs alone} {sign-off} {flow less sign-off}} $lines
    puts $stream "Cells on this path with two inputs on one net: [join [lmap cell [dict get $built shared] {code $cell}] {, }].\n"
}

set reference_rows {}
dict for {corner clocks} $references {
    dict for {clock figures} $clocks {
        lassign $figures pin late signoff_pin signoff_late
        lappend reference_rows [list $clock [dict get $corner_names $corner] [code [instance_of $pin]] \
            [code [instance_of $signoff_pin]] [signed [expr {$late - $signoff_late}]]]
    }
}
table $stream "Reference registers of the port budgets, with the late arrival of the flow's less that of sign-off's, both timed by the flow (ps)" \
    {clock corner flow {sign-off} {late arrival apart}} $reference_rows
table $stream "The flow's extraction against sign-off's" {{sign-off corner} {lines} {lines apart but the date}} $spef_rows
table $stream "Libraries read in each session" {corner library {against the flow's} {first line of the flow's that differs}} \
    [lmap row $library_rows {lassign $row name tail note line; list $name [code $tail] $note [code $line]}]
close $stream

if {[llength $failures]} {
    fail "[llength $failures] ends: [join $failures {; }]"
}
set worst [lindex [lsort -real [lmap row $rows {
    expr {[dict get $row signoff] eq "" ? [continue] : [dict get $row built slack] - [dict get $row signoff]}
}]] 0]
puts [format "%s: PASS %d ends, the flow with inputs timed alone within %.1f ps of sign-off, the flow as built at most %.1f ps below it; %s" \
    $check [llength $rows] $tolerance [expr {-$worst}] [dict get $options -out]]
