source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spare_plan.tcl

load_stage 7_global_place
set block [ord::get_db_block]
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]

# free sites: the rows less every fixed cell (taps and macros so far); the cells of global
# placement still overlap and are legalized around the spares later

set free {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
dict for {y spans} $free {
    dict set free $y [lsort -integer -index 0 $spans]
}

proc take {left bottom right top} {
    dict for {y spans} $::free {
        if {$y < $bottom || $y >= $top} continue
        set kept {}
        foreach span $spans {
            lassign $span from to
            if {$to <= $left || $from >= $right} {
                lappend kept $span
                continue
            }
            if {$from < $left} { lappend kept [list $from $left] }
            if {$to > $right} { lappend kept [list $right $to] }
        }
        dict set ::free $y $kept
    }
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc overlap {spans others} {
    set result {}
    foreach span $spans {
        lassign $span from to
        foreach other $others {
            set left [expr {max($from, [lindex $other 0])}]
            set right [expr {min($to, [lindex $other 1])}]
            if {$left < $right} { lappend result [list $left $right] }
        }
    }
    return $result
}

# lower left corner of the free block of rows by width nearest to a point, all in dbu
proc find_place {width rows x y} {
    set best {}
    set ys [lsort -integer [dict keys $::free]]
    for {set index 0} {$index + $rows <= [llength $ys]} {incr index} {
        set bottom [lindex $ys $index]
        if {[lindex $ys [expr {$index + $rows - 1}]] != $bottom + ($rows - 1) * $::row_dbu} continue
        set spans [dict get $::free $bottom]
        for {set row 1} {$row < $rows && [llength $spans]} {incr row} {
            set spans [overlap $spans [dict get $::free [expr {$bottom + $row * $::row_dbu}]]]
        }
        set centre_y [expr {$bottom + $rows * $::row_dbu / 2.0}]
        foreach span $spans {
            lassign $span from to
            set lowest [expr {$::site_origin + int(ceil(double($from - $::site_origin) / $::site_dbu)) * $::site_dbu}]
            set highest [expr {$::site_origin + int(floor(double($to - $width - $::site_origin) / $::site_dbu)) * $::site_dbu}]
            if {$highest < $lowest} continue
            set left [expr {$::site_origin + round(($x - $width / 2.0 - $::site_origin) / $::site_dbu) * $::site_dbu}]
            set left [expr {min(max($left, $lowest), $highest)}]
            set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $left $bottom $distance]
            }
        }
    }
    return $best
}

# cells into rows, the widest first, each into the row that is shortest so far; then the block
# goes to the free place nearest to the point, FIXED
proc place_block {insts rows x y} {
    set lines [lrepeat $rows {}]
    set widths [lrepeat $rows 0]
    set sized [lmap inst $insts {list $inst [[$inst getMaster] getWidth]}]
    foreach item [lsort -integer -decreasing -index 1 $sized] {
        set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $line [concat [lindex $lines $line] [list $item]]
        lset widths $line [expr {[lindex $widths $line] + [lindex $item 1]}]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set place [find_place $width $rows $x $y]
    if {![llength $place]} {
        fail "no free place for [llength $insts] cells in $rows rows of [microns $width] um"
    }
    lassign $place left bottom distance
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$bottom + $row * $::row_dbu}]
        set cursor $left
        foreach item [lindex $lines $row] {
            lassign $item inst cell_width
            $inst setOrient [dict get $::orients $row_y]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor $cell_width
        }
    }
    take $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $::row_dbu}]
    list $left $bottom $width $distance
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# median place of a unit's cells, which global placement leaves with a few strays
proc unit_centre {prefix} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $prefix.* [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        fail "no cell of $prefix"
    }
    list [median $xs] [median $ys]
}

set report [open $report_dir/spares.txt w]
proc note {line} {
    puts $line
    puts $::report $line
}

# version tie pairs, each side by side where global placement put the pair; the cell that drives
# the bit gives the version byte as synthesized from the RTL

set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {version_tie\\?\[(\d+)\\?\]\.u_tie_pair\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {[dict size $pairs] != 8} {
    fail "[dict size $pairs] version tie pairs, not 8"
}

proc drives {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

set version 0
foreach bit [lsort -integer [dict keys $pairs]] {
    if {[dict size [dict get $pairs $bit]] != 2} {
        fail "version bit $bit has [dict keys [dict get $pairs $bit]] and not both tie cells"
    }
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    if {[drives $high] == [drives $low]} {
        fail "version bit $bit is driven by [expr {[drives $high] ? "both tie cells" : "neither tie cell"}]"
    }
    set version [expr {$version | ([drives $high] << $bit)}]
    lassign [centre $high] high_x high_y
    lassign [centre $low] low_x low_y
    set x [expr {($high_x + $low_x) / 2.0}]
    set y [expr {($high_y + $low_y) / 2.0}]
    lassign [place_block [list $high $low] 1 $x $y] left bottom width distance
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    note [format "tie pair %d: at %.3f %.3f um, %.2f um from global placement, %s drives the bit" $bit [microns $left] \
        [microns $bottom] [microns $distance] [expr {[drives $high] ? "TIEHI" : "TIELO"}]]
}
note [format "version byte from the tie pairs: 0x%02X" $version]

# spare groups
# The flops are not dont_touch, so that the tree builder and the scan stitch can connect them;
# repair cannot resize or swap them either, since every SDF master is dont_use. Every other spare
# cell and each tie net is dont_touch.

set clock_net ""
foreach {name domain} $clock_roots {
    if {$domain ne "clk_core"} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_net [$iterm getNet]
        }
    }
}
set clocked 0
foreach iterm [$clock_net getITerms] {
    incr clocked [string match SDF* [[[$iterm getInst] getMaster] getName]]
}
if {!$clocked} {
    fail "the clk_core root net [$clock_net getName] clocks no register"
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set spares {}
proc make_group {name kinds set} {
    global block clock_net scan_enable
    set tie [odb::dbInst_create $block [spare_master tie $set] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    set insts [list $tie]
    set counts {}
    foreach kind $kinds {
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block [spare_master $kind $set] ${name}_${kind}_$index]
        foreach pin [spare_tied_pins $kind] {
            [$inst findITerm $pin] connect $tie_net
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
        }
        if {$kind eq "flop"} {
            [$inst findITerm SE] connect $scan_enable
        } else {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend ::spares {*}$insts
    return $insts
}

# Local set, on a grid between the register file and the decision unit: the points whose farther
# centre is nearest go first, and at equal distance those nearer to both. The stage fails if a cell
# lands out of reach of either, since later placement only moves the centres.
lassign [unit_centre u_regs] regs_x regs_y
lassign [unit_centre u_decision] decision_x decision_y
set middle_x [expr {($regs_x + $decision_x) / 2.0}]
set middle_y [expr {($regs_y + $decision_y) / 2.0}]
set local [local_groups]
set pitch [dbu $spare_local_pitch]
set span [expr {int(ceil($spare_local_reach / $spare_local_pitch))}]
set targets {}
for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
        set x [expr {$middle_x + $i * $pitch}]
        set y [expr {$middle_y + $j * $pitch}]
        set to_regs [expr {hypot($x - $regs_x, $y - $regs_y)}]
        set to_decision [expr {hypot($x - $decision_x, $y - $decision_y)}]
        lappend targets [list $x $y [expr {max($to_regs, $to_decision)}] [expr {$to_regs + $to_decision}]]
    }
}
set targets [lsort -real -index 2 [lsort -real -index 3 $targets]]
set farthest_regs 0.0
set farthest_decision 0.0
for {set group 0} {$group < [llength $local]} {incr group} {
    lassign [lindex $targets $group] x y
    set insts [make_group [format spare_local%02d $group] [lindex $local $group] local]
    place_block $insts $spare_group_rows $x $y
    foreach inst $insts {
        lassign [centre $inst] cell_x cell_y
        set farthest_regs [expr {max($farthest_regs, hypot($cell_x - $regs_x, $cell_y - $regs_y))}]
        set farthest_decision [expr {max($farthest_decision, hypot($cell_x - $decision_x, $cell_y - $decision_y))}]
    }
}
set local_cells [tcl::mathop::+ {*}[lmap kinds $local {expr {[llength $kinds] + 1}}]]
note [format "local set: %d groups, %d cells, up to %.1f um from the register file at %.1f %.1f um and %.1f um from the decision unit at %.1f %.1f um" \
    [llength $local] $local_cells [microns $farthest_regs] [microns $regs_x] [microns $regs_y] \
    [microns $farthest_decision] [microns $decision_x] [microns $decision_y]]
if {[microns [expr {max($farthest_regs, $farthest_decision)}]] > $spare_local_reach} {
    fail [format "a cell of the local set lies over %.1f um from the register file or the decision unit" $spare_local_reach]
}

# uniform set
set core [$block getCoreArea]
set points [spare_grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set moved {}
set groups {}
foreach point $points {
    lassign $point x y
    set name [format spare_grid%02d [llength $groups]]
    set insts [make_group $name [grid_group] grid]
    lassign [place_block $insts $spare_group_rows $x $y] left bottom width distance
    lappend groups [list $left $bottom [expr {$left + $width}] [expr {$bottom + $spare_group_rows * $row_dbu}]]
    lappend moved $distance
}
note [format "uniform set: %d groups, columns %.2f um and rows %.2f um apart, up to %.1f um from their grid points" \
    [llength $groups] [microns [expr {double([$core xMax] - [$core xMin]) / ($spare_grid_columns - 1)}]] \
    [microns [expr {double([$core yMax] - [$core yMin]) / ($spare_grid_rows - 1)}]] [microns [tcl::mathfunc::max {*}$moved]]]
global_connect

# every register against its nearest whole group: the distance to the group's farthest corner

set worst {0.0 ""}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set nearest ""
    foreach box $groups {
        lassign $box left bottom right top
        set distance [expr {hypot(max(abs($x - $left), abs($x - $right)), max(abs($y - $bottom), abs($y - $top)))}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName]]
    }
}
note [format "largest distance from a register to a whole group: %.1f um (%s)" [microns [lindex $worst 0]] [lindex $worst 1]]

set by_kind {}
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr by_kind [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {master count} $by_kind {
    note [format "%-22s %4d" $master $count]
}
note [format "%d spare cells, %.1f um2" [llength $spares] $area]
close $report
source_hook spares

save_stage 7_spares
