source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl

proc fail {message} {
    puts "spare-report: FAIL $message"
    exit 1
}

foreach name {SPARE_REPORT_DEF SPARE_REPORT_BASE SPARE_REPORT_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {SPARE_REPORT_DEF SPARE_REPORT_BASE} {
    if {![file exists $::env($name)]} {
        fail "no layout $::env($name)"
    }
}

# used spares by kind that the layout must hold, as pairs of kind and count, given as text or in
# a file; empty means none
set expected_text [expr {[info exists ::env(SPARE_REPORT_USED)] ? $::env(SPARE_REPORT_USED) : ""}]
set expected_source "the reference"
if {[string trim $expected_text] ne "" && [file isfile [string trim $expected_text]]} {
    set expected_source [string trim $expected_text]
    set file [open $expected_source]
    set expected_text [read $file]
    close $file
}
regsub -all -line {#.*$} $expected_text "" expected_text
set expected_words [regexp -all -inline {\S+} $expected_text]
if {[llength $expected_words] % 2} {
    fail "used spares of $expected_source are not pairs of kind and count: [string trim $expected_text]"
}
set expected {}
foreach {kind count} $expected_words {
    if {![dict exists $spare_masters $kind] || ![string is digit -strict $count]} {
        fail "used spares of $expected_source: no kind and count in '$kind $count'"
    }
    dict incr expected $kind $count
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARE_REPORT_DEF)
set block [ord::get_db_block]

# pins of every net of release 2.0's layout that holds a spare pin, read as text; names lose
# their escapes on both sides
proc plain {name} {
    string map {\\ {}} $name
}

proc base_nets {path} {
    set nets {}
    set name ""
    set pins {}
    set open 0
    set in_nets 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net line]} {
            set name [plain $net]
            set pins {}
            set open 1
        }
        if {!$open} continue
        set plus [string first + $line]
        if {$plus >= 0} {
            set line [string range $line 0 [expr {$plus - 1}]]
            set open 0
        }
        foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
            lappend pins "[plain $inst] $pin"
        }
        if {!$open && [lsearch -glob $pins "spare_*"] >= 0} {
            dict set nets $name $pins
        }
    }
    close $file
    if {!$in_nets} {
        fail "no NETS in $path"
    }
    return $nets
}

set base_net {}
set base_pins [base_nets $::env(SPARE_REPORT_BASE)]
dict for {net pins} $base_pins {
    foreach pin $pins {
        if {[string match spare_* $pin]} {
            dict set base_net $pin $net
        }
    }
}
if {![dict size $base_net]} {
    fail "no spare pin on a net of $::env(SPARE_REPORT_BASE)"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN [plain [$bterm getName]]"
    }
    return $pins
}

# a spare is free when each input that its group ties low is on the group's tie-low net and every
# other pin is on the net that it had in release 2.0's layout, an output's net with no new pin;
# any other spare is used
proc changed_pins {inst tied} {
    set name [$inst getName]
    regexp {^(spare_(grid|local)\d+)_} $name -> group
    set changed {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
        if {$pin in $tied} {
            set wanted ${group}_low
        } else {
            set wanted [expr {[dict exists $::base_net "$name $pin"] ? [dict get $::base_net "$name $pin"] : ""}]
        }
        if {$now ne $wanted} {
            lappend changed "$pin [expr {$now eq "" ? "open" : "on $now"}]"
        } elseif {$now ne "" && [$iterm isOutputSignal]} {
            set new {}
            foreach found [net_pins $net] {
                if {$found ni [dict get $::base_pins $now]} {
                    lappend new $found
                }
            }
            if {[llength $new]} {
                lappend changed "$pin on $now with [llength $new] new pins ([lindex $new 0])"
            }
        }
    }
    return $changed
}

set unit [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

set kind_of {}
dict for {kind master} $spare_masters {
    dict set kind_of $master $kind
}

# cells of the layout: spares by kind and group, registers, the register file, standard cells

set spares {}
set groups {}
set registers {}
set regs_xs {}
set regs_ys {}
set cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr cells
    if {[string match spare_* $name]} {
        if {![dict exists $kind_of $cell]} {
            fail "$name is a $cell, which is no spare kind"
        }
        dict lappend spares [dict get $kind_of $cell] $inst
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[regexp {^(spare_grid\d+)_} $name -> group]} {
            dict lappend groups $group $inst
        }
        continue
    }
    if {[string match SDF* $cell]} {
        lappend registers $inst
    }
    if {[string match u_regs.* $name]} {
        lassign [centre $inst] x y
        lappend regs_xs $x
        lappend regs_ys $y
    }
}
if {![dict size $spares] || ![llength $regs_xs] || ![llength $registers]} {
    fail "[dict size $spares] spare kinds, [llength $regs_xs] register file cells and [llength $registers] registers in $::env(SPARE_REPORT_DEF)"
}
set regs_x [median $regs_xs]
set regs_y [median $regs_ys]

proc reach {inst} {
    lassign [centre $inst] x y
    expr {hypot($x - $::regs_x, $y - $::regs_y)}
}

# used spares, each with the pins in which it differs from a free one

set used {}
set used_names {}
set used_lines {}
dict for {kind insts} $spares {
    set tied [spare_tied_pins $kind]
    foreach inst $insts {
        set changed [changed_pins $inst $tied]
        if {![llength $changed]} continue
        dict incr used $kind
        dict set used_names [$inst getName] 1
        lappend used_lines [format "  %-24s %-6s %6.1f um  %s" [$inst getName] $kind [reach $inst] [join $changed ", "]]
    }
}

proc count {counts kind} {
    expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}
}

# spares within reach of the register file, against what release 1.2's patch would need

set need [patch_need]
set lines {}
lappend lines [format "register file: %d cells of u_regs, centre (median) at %.2f %.2f um" [llength $regs_xs] $regs_x $regs_y]
lappend lines [format "reach: %.1f um from the centre of each spare cell to that centre, in a straight line" $spare_local_reach]
lappend lines ""
lappend lines [format "%-6s %-22s %7s %7s %7s %7s  %s" kind cell needed found used free verdict]
set short {}
foreach kind [dict keys $spare_masters] {
    if {$kind eq "tie"} continue
    set found 0
    set taken 0
    if {[dict exists $spares $kind]} {
        foreach inst [dict get $spares $kind] {
            if {[reach $inst] <= $spare_local_reach} {
                incr found
                incr taken [dict exists $used_names [$inst getName]]
            }
        }
    }
    set needed [count $need $kind]
    set verdict [expr {$found >= $needed ? "PASS" : "short"}]
    if {$found < $needed} {
        lappend short "$kind $found of $needed"
    }
    lappend lines [format "%-6s %-22s %7d %7d %7d %7d  %s" $kind [dict get $spare_masters $kind] $needed $found $taken \
        [expr {$found - $taken}] $verdict]
}

# every register against its nearest whole group of the uniform set: the distance to the group's
# farthest corner

set worst 0.0
set worst_register ""
set boxes {}
dict for {group insts} $groups {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}]
        lappend ys [expr {double([$box yMin]) / $unit}] [expr {double([$box yMax]) / $unit}]
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest ""
    foreach box $boxes {
        lassign $box left bottom right top
        set distance [expr {hypot(max(abs($x - $left), abs($x - $right)), max(abs($y - $bottom), abs($y - $top)))}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set spare_count [tcl::mathop::+ {*}[lmap kind [dict keys $spares] {llength [dict get $spares $kind]}]]
lappend lines ""
lappend lines "all spare cells by kind:"
lappend lines [format "  %-6s %-22s %5s %5s %5s" kind cell cells used free]
foreach kind [dict keys $spare_masters] {
    set total [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    lappend lines [format "  %-6s %-22s %5d %5d %5d" $kind [dict get $spare_masters $kind] $total [count $used $kind] \
        [expr {$total - [count $used $kind]}]]
}
lappend lines [format "%d spare cells, %.1f%% of the %d standard cells; %.1f um2, %.2f%% of the %.0f um2 core" \
    $spare_count [expr {100.0 * $spare_count / $cells}] $cells $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]
lappend lines [format "%d registers, each within %.1f um of a whole grid group (%d groups), the farthest %s" \
    [llength $registers] $worst [llength $boxes] $worst_register]
lappend lines "" "used spare cells, with the distance to the register file and the pins that differ from a free spare:"
if {[llength $used_lines]} {
    lappend lines {*}[lsort $used_lines]
} else {
    lappend lines "  none"
}

proc counts_text {counts} {
    set pairs {}
    foreach kind [dict keys $::spare_masters] {
        if {[count $counts $kind]} {
            lappend pairs "$kind [count $counts $kind]"
        }
    }
    expr {[llength $pairs] ? [join $pairs ", "] : "none"}
}

set used_faults {}
foreach kind [lsort -unique [concat [dict keys $spare_masters] [dict keys $expected]]] {
    if {[count $used $kind] != [count $expected $kind]} {
        lappend used_faults "$kind [count $used $kind] used, [count $expected $kind] expected"
    }
}

set faults {}
if {[llength $short]} {
    lappend faults "short of release 1.2's patch within $spare_local_reach um of the register file: [join $short {, }]"
}
if {$worst > $spare_grid_reach} {
    lappend faults [format "a register %.1f um from its nearest whole group, over %.1f um" $worst $spare_grid_reach]
}
if {[llength $used_faults]} {
    lappend faults "used spares differ from $expected_source: [join $used_faults {, }]"
}
if {[llength $faults]} {
    set verdict "spare-report: FAIL [join $faults {; }]"
} else {
    set verdict [format "spare-report: PASS every kind of release 1.2's patch within %.1f um of the register file, every register within %.1f um of a whole group, used spares as expected (%s)" \
        $spare_local_reach $worst [counts_text $used]]
}
lappend lines "" $verdict

file mkdir [file dirname $::env(SPARE_REPORT_OUT)]
set file [open $::env(SPARE_REPORT_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
