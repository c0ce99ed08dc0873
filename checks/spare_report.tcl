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

# pins of every net of the base layout (the routed layout of the base layers) that holds a spare
# pin, read as text; names lose their escapes on both sides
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
# other pin is on the net that it had in the base layout, an output's net with no new pin;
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

proc flavor {cell} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
        return "?"
    }
    dict get {R RVT L LVT SL SLVT} $flavor
}

# release 2.1's change on release 2.0's spares (run release-6): the farthest spare that it took of
# each kind from the register file and from the decision unit, in um, measured as below on release
# 2.1's routed layout; the counts are those of spare_local_used. It took no flop or clock gate.
set release_21_reach {
    flop   {- -}
    gate   {- -}
    inv    {10.5 24.4}
    nand2  {14.0 31.3}
    nor2   {13.2 31.1}
    aoi22  {14.3 31.1}
    oai22  {14.1 31.1}
    buf    {13.2 31.3}
}

# cells of the layout: spares by set and kind, registers, the two units, standard cells

set spares {}
set groups {}
set registers {}
set unit_points {u_regs {} u_decision {}}
set cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    incr cells
    if {[string match spare_* $name]} {
        if {[regexp {^spare_(grid|local)\d+_tie$} $name -> spare_set]} {
            set kind tie
        } elseif {![regexp {^spare_(grid|local)\d+_([a-z0-9]+)_\d+$} $name -> spare_set kind] || ![dict exists $spare_masters $kind]} {
            fail "$name is no spare of a planned set and kind"
        }
        dict update spares $spare_set members {
            dict lappend members $kind $inst
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[regexp {^(spare_grid\d+)_} $name -> group]} {
            dict lappend groups $group $inst
        }
        continue
    }
    if {[string match SDF* $cell]} {
        lappend registers $inst
    }
    foreach prefix {u_regs u_decision} {
        if {[string match $prefix.* $name]} {
            dict lappend unit_points $prefix [centre $inst]
        }
    }
}
foreach prefix {u_regs u_decision} {
    if {![llength [dict get $unit_points $prefix]]} {
        fail "no cell of $prefix in $::env(SPARE_REPORT_DEF)"
    }
    set points [dict get $unit_points $prefix]
    dict set unit_centre $prefix [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}
if {![dict exists $spares local] || ![dict exists $spares grid] || ![llength $registers]} {
    fail "[expr {[dict exists $spares local] ? "" : "no local set, "}][expr {[dict exists $spares grid] ? "" : "no uniform set, "}][llength $registers] registers in $::env(SPARE_REPORT_DEF)"
}
lassign [dict get $unit_centre u_regs] regs_x regs_y
lassign [dict get $unit_centre u_decision] decision_x decision_y

proc reach {inst} {
    lassign [centre $inst] x y
    list [expr {hypot($x - $::regs_x, $y - $::regs_y)}] [expr {hypot($x - $::decision_x, $y - $::decision_y)}]
}

proc spares_of {spare_set kind} {
    if {![dict exists $::spares $spare_set $kind]} {
        return {}
    }
    dict get $::spares $spare_set $kind
}

# used spares, each with the pins in which it differs from a free one

set used {}
set used_names {}
set used_lines {}
foreach spare_set {local grid} {
    dict for {kind insts} [dict get $spares $spare_set] {
        set tied [spare_tied_pins $kind]
        foreach inst $insts {
            set changed [changed_pins $inst $tied]
            if {![llength $changed]} continue
            dict incr used $kind
            dict set used_names [$inst getName] 1
            lassign [reach $inst] to_regs to_decision
            lappend used_lines [format "  %-24s %-6s %6.1f %6.1f um  %s" [$inst getName] $kind $to_regs $to_decision [join $changed ", "]]
        }
    }
}

proc count {counts kind} {
    expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}
}

# every spare on its planned cell, Vt included

set off_plan {}
foreach spare_set {local grid} {
    dict for {kind insts} [dict get $spares $spare_set] {
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne [spare_cell $kind $spare_set]} {
                lappend off_plan "[$inst getName] [[$inst getMaster] getName]"
            }
        }
    }
}

# the local set against release 2.1's change: cells on the planned cell within reach of both units

set need [local_need]
set lines {}
lappend lines [format "register file: %d cells of u_regs, centre (median) at %.2f %.2f um" \
    [llength [dict get $unit_points u_regs]] $regs_x $regs_y]
lappend lines [format "decision unit: %d cells of u_decision, centre (median) at %.2f %.2f um, %.1f um from the register file" \
    [llength [dict get $unit_points u_decision]] $decision_x $decision_y [expr {hypot($decision_x - $regs_x, $decision_y - $regs_y)}]]
lappend lines [format "reach: %.1f um from the centre of each spare cell to both centres, in a straight line" $spare_local_reach]
lappend lines ""
lappend lines "local set against release 2.1's change, with the farthest cell of each kind from the register file"
lappend lines "(regs) and from the decision unit (dec.) in um; reach counts the local cells on the planned cell within"
lappend lines "reach of both:"
lappend lines "         release 2.1           this layout"
lappend lines [format "  %-6s %5s %6s %6s   %-20s %-4s %7s %6s %6s %6s %6s %5s  %s" \
    kind used regs dec. cell Vt planned cells reach regs dec. used verdict]
set short {}
set far {}
dict for {kind planned} $need {
    set cell [spare_cell $kind local]
    set insts [spares_of local $kind]
    set in_reach 0
    set taken 0
    set farthest {0.0 0.0}
    foreach inst $insts {
        lassign [reach $inst] to_regs to_decision
        set farthest [list [expr {max([lindex $farthest 0], $to_regs)}] [expr {max([lindex $farthest 1], $to_decision)}]]
        set inside [expr {$to_regs <= $spare_local_reach && $to_decision <= $spare_local_reach}]
        if {!$inside} {
            lappend far [format "%s %.1f %.1f um" [$inst getName] $to_regs $to_decision]
        }
        if {$inside && [[$inst getMaster] getName] eq $cell} {
            incr in_reach
            incr taken [dict exists $used_names [$inst getName]]
        }
    }
    if {$in_reach < $planned} {
        lappend short "$kind $in_reach of $planned"
    }
    lassign [dict get $release_21_reach $kind] old_regs old_decision
    lappend lines [format "  %-6s %5d %6s %6s   %-20s %-4s %7d %6d %6d %6.1f %6.1f %5d  %s" $kind [count $spare_local_used $kind] \
        $old_regs $old_decision [string map {_ASAP7_75t {}} $cell] [flavor $cell] $planned [llength $insts] $in_reach \
        {*}$farthest $taken [expr {$in_reach >= $planned ? "PASS" : "short"}]]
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

# every spare by set and kind, and the uniform spares within reach of both units

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set spare_count 0
lappend lines ""
lappend lines "all spare cells by set and kind:"
lappend lines [format "  %-7s %-6s %-22s %-4s %5s %5s %5s %9s" set kind cell Vt cells used free "in reach"]
foreach spare_set {local grid} {
    foreach kind [dict keys $spare_masters] {
        set insts [spares_of $spare_set $kind]
        if {![llength $insts]} continue
        set masters {}
        set taken 0
        set inside 0
        foreach inst $insts {
            dict set masters [[$inst getMaster] getName] 1
            incr taken [dict exists $used_names [$inst getName]]
            lassign [reach $inst] to_regs to_decision
            incr inside [expr {$to_regs <= $spare_local_reach && $to_decision <= $spare_local_reach}]
        }
        set masters [dict keys $masters]
        incr spare_count [llength $insts]
        lappend lines [format "  %-7s %-6s %-22s %-4s %5d %5d %5d %9d" [dict get {local local grid uniform} $spare_set] $kind \
            [join $masters ,] [join [lsort -unique [lmap master $masters {flavor $master}]] ,] [llength $insts] $taken \
            [expr {[llength $insts] - $taken}] $inside]
    }
}
lappend lines [format "%d spare cells, %.1f%% of the %d standard cells; %.1f um2, %.2f%% of the %.0f um2 core" \
    $spare_count [expr {100.0 * $spare_count / $cells}] $cells $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]
lappend lines [format "%d registers, each within %.1f um of a whole grid group (%d groups), the farthest %s" \
    [llength $registers] $worst [llength $boxes] $worst_register]
lappend lines "" "used spare cells, with the distance to the register file and the decision unit and the pins that differ from a free spare:"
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

proc listed {items} {
    set text [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "$text and [expr {[llength $items] - 5}] more" : $text}
}

set faults {}
if {[llength $short]} {
    lappend faults "short of release 2.1's change and its margin within $spare_local_reach um of both units: [join $short {, }]"
}
if {[llength $far]} {
    lappend faults "local spares out of reach: [listed $far]"
}
if {[llength $off_plan]} {
    lappend faults "spares off their planned cell: [listed $off_plan]"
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
    set verdict [format "spare-report: PASS every kind of release 2.1's change with its margin, and the spare flops and clock gate, in %s within %.1f um of both units, every spare on its planned cell, every register within %.1f um of a whole group, used spares as expected (%s)" \
        [flavor [spare_cell inv local]] $spare_local_reach $worst [counts_text $used]]
}
lappend lines "" $verdict

file mkdir [file dirname $::env(SPARE_REPORT_OUT)]
set file [open $::env(SPARE_REPORT_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
