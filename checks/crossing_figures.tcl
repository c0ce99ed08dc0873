proc fail {message} {
    puts "crossing-doc: FAIL $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: crossing_figures.tcl SLOW_REPORT FAST_REPORT OUTPUT"
}
lassign $argv slow_report fast_report output

set number {([-+]?\d+\.\d)}
set pin {(\S+) -> (\S+)}

# every line of a report is read, and one that fits no pattern stops the generator
proc read_report {path corner} {
    if {![file exists $path]} {
        fail "no report $path; make check-crossing-report writes it"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "CROSSING REPORT PASS"} {
        fail "$path did not end in CROSSING REPORT PASS, so its figures are not published"
    }

    set report [dict create groups {} clocks {}]
    set section header
    foreach line $lines {
        set where "$path: $line"
        if {$line eq ""} continue
        if {[regexp {^\[(\w+)\]$} $line -> section]} continue
        if {[regexp {^(PASS|FAIL) \w+: } $line]} continue
        if {$line eq "CROSSING REPORT PASS"} continue
        switch -- $section {
            header {
                if {[regexp {^crossing report, (\w+) corner, } $line -> found]} {
                    if {$found ne $corner} {
                        fail "$path is of the $found corner, not the $corner corner"
                    }
                } elseif {[regexp {^(run|commit|layout|parasitics|constraints) (.+)$} $line -> key value]} {
                    dict set report $key $value
                } else {
                    fail "unparsed line in $where"
                }
            }
            skew {
                if {[regexp {^group\s+from\s+to} $line]} continue
                if {![regexp "^(.+?)\\s+(clk_\\w+)\\s+(clk_\\w+)\\s+(\\d+)\\s+$::number\\s+(\\d+)\\s+(\\d+)\\s+$::pin\$" \
                          $line -> group from to pairs skew aim limit launch capture]} {
                    fail "unparsed line in $where"
                }
                dict lappend report groups $group
                dict set report skew $group [dict create from $from to $to pairs $pairs value $skew \
                    start $launch end $capture]
                dict set report aim $aim
                dict set report limit $limit
            }
            setup - hold {
                if {[regexp {^group\s+paths} $line]} continue
                if {![regexp "^(.+?)\\s+(\\d+)\\s+$::number\\s+$::pin\$" $line -> group paths slack start end]} {
                    fail "unparsed line in $where"
                }
                dict set report $section $group [dict create paths $paths value $slack start $start end $end]
            }
            arrivals {
                if {[regexp {^clock\s+registers} $line]} continue
                if {![regexp "^(\\w+)\\s+(\\d+)\\s+$::number\\s+$::number\\s+$::number\$" $line \
                          -> clock registers least mean most]} {
                    fail "unparsed line in $where"
                }
                dict lappend report clocks $clock
                dict set report arrivals $clock [list $registers $least $mean $most]
            }
            default {
                fail "unknown section $section in $path"
            }
        }
    }

    foreach key {run commit layout aim limit} {
        if {![dict exists $report $key] || [dict get $report $key] eq ""} {
            fail "$path gives no $key"
        }
    }
    if {[dict get $report run] eq "unnamed"} {
        fail "$path names no run; give RUN_NAME to make check-crossing-report"
    }
    if {[llength [dict get $report groups]] != 4} {
        fail "$path has [llength [dict get $report groups]] crossing groups, not 4"
    }
    foreach group [dict get $report groups] {
        foreach section {setup hold} {
            if {![dict exists $report $section $group]} {
                fail "$path has no $section figure for $group"
            }
        }
    }
    if {[dict get $report clocks] ne {clk_core clk_div2 clk_div4 pclk}} {
        fail "$path gives arrivals for [dict get $report clocks], not clk_core, clk_div2, clk_div4 and pclk"
    }
    return $report
}

set slow [read_report $slow_report slow]
set fast [read_report $fast_report fast]
foreach key {run commit layout groups aim limit} {
    if {[dict get $slow $key] ne [dict get $fast $key]} {
        fail "the reports differ in $key: [dict get $slow $key] and [dict get $fast $key]"
    }
}

proc table {title header rows} {
    set text ".. list-table:: $title\n   :header-rows: 1\n\n"
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell \n
            set first 0
        }
    }
    return "$text\n"
}

proc literal {name} {
    return "``$name``"
}

# worst figures by group

set groups [dict get $slow groups]
set rows {}
foreach group $groups {
    set row [list $group "[dict get $slow skew $group from] to [dict get $slow skew $group to]"]
    foreach section {skew setup hold} {
        foreach report [list $slow $fast] {
            lappend row [dict get $report $section $group value]
        }
    }
    lappend rows $row
}
set text [table "Worst figures of each crossing group (ps)" \
    {group clocks "skew SS" "skew FF" "setup SS" "setup FF" "hold SS" "hold FF"} $rows]

# worst skew over both corners, against the aim and the limit
set worst 0.0
foreach report [list $slow $fast] corner {SS FF} {
    foreach group $groups {
        set skew [dict get $report skew $group value]
        if {abs($skew) >= abs($worst)} {
            set worst $skew
            set worst_place "$group at $corner"
        }
    }
}
set aim [dict get $slow aim]
set limit [dict get $slow limit]
set against [expr {abs($worst) <= $aim ? "within the aim of $aim ps" : "above the aim of $aim ps"}]
append text [format "The largest crossing skew is %.1f ps (%s), %s and the limit of %s ps.\n\n" \
    [expr {abs($worst)}] $worst_place $against $limit]

# ends of each worst path, one table per corner
foreach report [list $slow $fast] corner {SS FF} {
    set rows {}
    foreach group $groups {
        foreach section {skew setup hold} {
            set figure [dict get $report $section $group]
            lappend rows [list $group $section [dict get $figure value] \
                [literal [dict get $figure start]] [literal [dict get $figure end]]]
        }
    }
    append text [table "Ends of the worst register pair and paths at $corner (ps)" \
        {group figure value "start point" "end point"} $rows]
}

# clock arrivals of each domain
set rows {}
foreach clock [dict get $slow clocks] {
    set row [list $clock [lindex [dict get $slow arrivals $clock] 0]]
    foreach report [list $slow $fast] {
        lappend row {*}[lrange [dict get $report arrivals $clock] 1 end]
    }
    lappend rows $row
}
append text [table "Clock arrivals at the register clock pins, from the clock ports (ps)" \
    {clock registers "least SS" "mean SS" "most SS" "least FF" "mean FF" "most FF"} $rows]
append text "The arrivals of pclk are given for reference and are measured from its own port.\n"

set heading [format ".. Generated by make crossing-doc (checks/crossing_figures.tcl) from %s and %s.\n\n" \
    $slow_report $fast_report]
set source [format "The figures are of run %s (%s), timed with the hand-off parasitics of each corner at commit %s. %s\n\n" \
    [dict get $slow run] [literal [dict get $slow layout]] [dict get $slow commit] \
    "Skew is the clock arrival at the launch register less that at the capture register."]

set channel [open $output.new w]
puts -nonewline $channel "$heading$source$text"
close $channel
file rename -force $output.new $output
puts "crossing-doc: wrote $output from run [dict get $slow run]"
