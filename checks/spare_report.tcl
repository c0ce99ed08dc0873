source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl

proc fail {message} {
    puts "spare-report: FAIL $message"
    exit 1
}

foreach name {SPARE_REPORT_DEF SPARE_REPORT_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(SPARE_REPORT_DEF)]} {
    fail "no layout $::env(SPARE_REPORT_DEF)"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARE_REPORT_DEF)
set block [ord::get_db_block]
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

# spares within reach of the register file, against what release 1.2's patch would need

set need [patch_need]
set lines {}
lappend lines [format "register file: %d cells of u_regs, centre (median) at %.2f %.2f um" [llength $regs_xs] $regs_x $regs_y]
lappend lines [format "reach: %.1f um from the centre of each spare cell to that centre, in a straight line" $spare_local_reach]
lappend lines ""
lappend lines [format "%-6s %-22s %7s %7s  %s" kind cell needed found verdict]
set short {}
foreach kind [dict keys $spare_masters] {
    if {$kind eq "tie"} continue
    set found 0
    if {[dict exists $spares $kind]} {
        foreach inst [dict get $spares $kind] {
            lassign [centre $inst] x y
            incr found [expr {hypot($x - $regs_x, $y - $regs_y) <= $spare_local_reach}]
        }
    }
    set needed [expr {[dict exists $need $kind] ? [dict get $need $kind] : 0}]
    set verdict [expr {$found >= $needed ? "PASS" : "short"}]
    if {$found < $needed} {
        lappend short "$kind $found of $needed"
    }
    lappend lines [format "%-6s %-22s %7d %7d  %s" $kind [dict get $spare_masters $kind] $needed $found $verdict]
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
foreach kind [dict keys $spare_masters] {
    set count [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    lappend lines [format "  %-6s %-22s %5d" $kind [dict get $spare_masters $kind] $count]
}
lappend lines [format "%d spare cells, %.1f%% of the %d standard cells; %.1f um2, %.2f%% of the %.0f um2 core" \
    $spare_count [expr {100.0 * $spare_count / $cells}] $cells $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]
lappend lines [format "%d registers, each within %.1f um of a whole grid group (%d groups), the farthest %s" \
    [llength $registers] $worst [llength $boxes] $worst_register]

set faults {}
if {[llength $short]} {
    lappend faults "short of release 1.2's patch within $spare_local_reach um of the register file: [join $short {, }]"
}
if {$worst > $spare_grid_reach} {
    lappend faults [format "a register %.1f um from its nearest whole group, over %.1f um" $worst $spare_grid_reach]
}
if {[llength $faults]} {
    set verdict "spare-report: FAIL [join $faults {; }]"
} else {
    set verdict [format "spare-report: PASS every kind of release 1.2's patch within %.1f um of the register file, every register within %.1f um of a whole group" \
        $spare_local_reach $worst]
}
lappend lines "" $verdict

file mkdir [file dirname $::env(SPARE_REPORT_OUT)]
set file [open $::env(SPARE_REPORT_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
