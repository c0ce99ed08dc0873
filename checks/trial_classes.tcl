set check trial-classes
source [file dirname [info script]]/common.tcl

set option [options {-run "" -stage "" -before "" -after "" -hold "" -cells "" -timing "" -out "" -worst "" -near 35.0 \
    -hold_margin 5.0 -worst_before ""} $argv]
foreach name {-run -stage -before -after -out -worst -worst_before} {
    if {[dict get $option $name] eq ""} {
        fail "$name is not given"
    }
}
set near [dict get $option -near]

# classes in the order in which they are tried; the first that matches takes the end
set classes {
    "eq_* ports" "llr_* ports" "mac_* ports" "apb_* ports" resets
    "clk_core to clk_div2" "clk_div2 to clk_core" "clk_core to clk_div4" "clk_div4 to clk_core"
    "SRAM reads" "clock-gate enables" "running exponent" "decision and configuration" "the rest"
}
set kinds {port memory clock_gate register other}
set crossing_clocks {clk_core clk_div2 clk_div4}

proc module_of {pin} {
    set first [lindex [split $pin ./] 0]
    expr {[string match u_* $first] ? $first : "(top)"}
}

proc class_of {start end launch capture start_kind end_kind} {
    set port ""
    if {$start_kind eq "port"} {
        set port $start
    } elseif {$end_kind eq "port"} {
        set port $end
    }
    if {$port ne ""} {
        foreach prefix {eq_ llr_ mac_ apb_} {
            if {[string match $prefix* $port]} {
                return "$prefix* ports"
            }
        }
        if {[regexp {^(rst_core_n|presetn)$} $port]} {
            return resets
        }
        return "the rest"
    }
    if {[module_of $start] eq "u_resets"} {
        return resets
    }
    if {$launch ne $capture && $launch in $::crossing_clocks && $capture in $::crossing_clocks} {
        return "$launch to $capture"
    }
    if {$start_kind eq "memory"} {
        return "SRAM reads"
    }
    if {$end_kind eq "clock_gate"} {
        return "clock-gate enables"
    }
    if {[module_of $end] eq "u_exponent"} {
        return "running exponent"
    }
    if {[module_of $end] eq "u_decision" || [string match u_regs.cfg_* $start]} {
        return "decision and configuration"
    }
    return "the rest"
}

# ends of a list written by the trial stage: slack, start, end, clocks and kinds
proc read_ends {path} {
    if {![file exists $path]} {
        fail "no list of ends $path"
    }
    set lines [split [string trimright [read_file $path] \n] \n]
    set header {slack start end launch capture start_kind end_kind}
    if {[split [lindex $lines 0] \t] ne $header} {
        fail "$path does not begin with the header [join $header {, }]"
    }
    set ends {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields slack start end launch capture start_kind end_kind
        if {[llength $fields] != 7 || ![string is double -strict $slack] || $start eq "" || $end eq ""
                || $start_kind ni $::kinds || $end_kind ni $::kinds} {
            fail "unread line $number of $path: $line"
        }
        lappend ends [list $slack $start $end [class_of $start $end $launch $capture $start_kind $end_kind]]
    }
    if {![llength $ends]} {
        fail "no ends in $path"
    }
    return $ends
}

# ends, failing ends, WNS, TNS and ends under the near margin of each class
proc summary {ends} {
    set result {}
    foreach class $::classes {
        dict set result $class [list 0 0 "" 0.0 0 ""]
    }
    foreach end $ends {
        lassign $end slack start finish class
        lassign [dict get $result $class] count failing worst total under path
        incr count
        if {$slack < 0.0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $::near} {
            incr under
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set path [list $start $finish]
        }
        dict set result $class [list $count $failing $worst $total $under $path]
    }
    return $result
}

proc figure {value} {
    if {$value eq ""} {
        return ""
    }
    format %+.1f $value
}

proc table {title header rows} {
    set text ".. list-table:: $title\n   :header-rows: 1\n"
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "\n   * - " : "\n     - "}] $cell
            set first 0
        }
    }
    return "$text\n\n"
}

proc literal {path} {
    if {$path eq ""} {
        return ""
    }
    if {![file exists $path]} {
        fail "no report $path"
    }
    set text "::\n\n"
    foreach line [split [string trimright [read_file $path] \n] \n] {
        append text "   $line\n"
    }
    return "$text\n"
}

set run [dict get $option -run]
set stage [dict get $option -stage]
set before [summary [read_ends [dict get $option -before]]]
set after_ends [read_ends [dict get $option -after]]
set after [summary $after_ends]

set text "Made by make trial-classes from run $run (stage $stage): the flow's timer, func mode at SS with\n"
append text "5% OCV, placement estimate, before the repair on 10_cts and after it on $stage.\n\n"

set rows {}
set totals {0 0 0.0 0 0.0 0}
foreach class $classes {
    lassign [dict get $before $class] count old_failing old_worst old_total
    lassign [dict get $after $class] count failing worst total under
    lappend rows [list $class $count $old_failing [figure $old_worst] [format %.1f $old_total] $failing [figure $worst] \
        [format %.1f $total] $under]
    lassign $totals all_count all_old all_old_total all_failing all_total all_under
    set totals [list [incr all_count $count] [incr all_old $old_failing] [expr {$all_old_total + $old_total}] \
        [incr all_failing $failing] [expr {$all_total + $total}] [incr all_under $under]]
}
lassign $totals all_count all_old all_old_total all_failing all_total all_under
lappend rows [list "all classes" $all_count $all_old "" [format %.1f $all_old_total] $all_failing "" [format %.1f $all_total] $all_under]
append text [table "Setup ends by class at SS, $run (make trial-classes), ps" [list class ends "failing before" "WNS before" "TNS before" \
    "failing after" "WNS after" "TNS after" "under [format %+.0f $near] after"] $rows]

# worst end of each class, after the repair in the table and in a list for the path reports, and
# before it in a list too
proc write_worst {path summary} {
    set channel [open $path w]
    puts $channel [join {class slack start end} \t]
    foreach class $::classes {
        lassign [dict get $summary $class] count failing worst total under ends
        if {$count} {
            puts $channel [join [concat [list $class $worst] $ends] \t]
        }
    }
    close $channel
}

write_worst [dict get $option -worst] $after
write_worst [dict get $option -worst_before] $before
set rows {}
foreach class $classes {
    lassign [dict get $after $class] count failing worst total under path
    if {!$count} continue
    lassign $path start finish
    lappend rows [list $class [figure $worst] "``$start``" "``$finish``"]
}
append text [table "Worst end of each class after the repair, $run" {class slack start end} $rows]

# the rest by the module of its end
set modules {}
foreach end $after_ends {
    lassign $end slack start finish class
    if {$class ne "the rest"} continue
    set module [module_of $finish]
    if {![dict exists $modules $module]} {
        dict set modules $module [list 0 0 $slack]
    }
    lassign [dict get $modules $module] count under worst
    dict set modules $module [list [incr count] [expr {$under + ($slack < $near)}] [expr {min($worst, $slack)}]]
}
set rows {}
foreach module [lsort [dict keys $modules]] {
    lassign [dict get $modules $module] count under worst
    lappend rows [list $module $count $under [figure $worst]]
}
append text [table "The rest by the module of the end after the repair, $run" \
    [list module ends "under [format %+.0f $near]" WNS] $rows]

# hold ends at FF whose slack fell by the repair
set hold [dict get $option -hold]
if {$hold ne ""} {
    if {![file exists $hold]} {
        fail "no hold list $hold"
    }
    set lines [split [string trimright [read_file $hold] \n] \n]
    if {[lindex $lines 0] ne "mode\tend\tbefore\tafter"} {
        fail "$hold does not begin with its header"
    }
    set margin [dict get $option -hold_margin]
    set fallen {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        lassign [split $line \t] mode end old new
        if {[llength [split $line \t]] != 4 || $mode ni {func shift} || ![string is double -strict $old]
                || ![string is double -strict $new]} {
            fail "unread line $number of $hold: $line"
        }
        dict lappend fallen $mode [list $end $old $new [expr {$old - $new}]]
    }
    set rows {}
    foreach mode {func shift} {
        set ends [expr {[dict exists $fallen $mode] ? [dict get $fallen $mode] : {}}]
        set newly 0
        set deeper 0
        set thin 0
        set most 0.0
        set sum 0.0
        foreach end $ends {
            lassign $end name old new drop
            if {$new < 0.0 && $old >= 0.0} {
                incr newly
            } elseif {$new < 0.0} {
                incr deeper
            } elseif {$new < $margin} {
                incr thin
            }
            set most [expr {max($most, $drop)}]
            set sum [expr {$sum + $drop}]
        }
        lappend rows [list $mode [llength $ends] $newly $deeper $thin [format %.1f $most] \
            [format %.1f [expr {[llength $ends] ? $sum / [llength $ends] : 0.0}]]]
    }
    append text [table "Hold ends at FF whose slack fell by 0.1 ps or more in the repair, $run" \
        [list mode ends "now below 0, met before" "below 0 before, lower now" "from 0 to [format %+.0f $margin] now" \
            "largest fall" "mean fall"] $rows]

    foreach {title index count} {"Lowest hold slack at FF among those ends" 2 5 "Largest falls of hold slack at FF" 3 5} {
        set rows {}
        foreach mode {func shift} {
            if {![dict exists $fallen $mode]} continue
            set order [expr {$index == 2 ? "-increasing" : "-decreasing"}]
            foreach end [lrange [lsort -real $order -index $index [dict get $fallen $mode]] 0 $count-1] {
                lassign $end name old new drop
                lappend rows [list $mode "``$name``" [figure $old] [figure $new] [format %.1f $drop]]
            }
        }
        append text [table "$title, $run" {mode end before after fall} $rows]
    }
}

append text [literal [dict get $option -timing]]
append text [literal [dict get $option -cells]]
write_file [dict get $option -out] $text
puts "trial-classes: PASS [llength $after_ends] ends of $run in [llength $classes] classes, written to [dict get $option -out]"
