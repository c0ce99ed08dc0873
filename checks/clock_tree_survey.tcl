set check clock-tree-survey
source [file dirname [info script]]/clock_tree_kinds.tcl

set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "slow"}]
if {![dict exists {slow _SS_ fast _FF_ typical _TT_} $corner]} {
    tree_fail "CLOCK_TREE_CORNER is $corner, not slow, fast or typical"
}
# sign-off holds the clock pin slew at the typical corner
read_layout [string map [list _SS_ [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]] $::env(SS_LIBS)]
set parasitics "wires estimated from placement"
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef [tree_input CLOCK_TREE_SPEF]
    set parasitics "extracted parasitics"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [tree_input CLOCK_TREE_SDC]

set block [ord::get_db_block]
set cells [tree_cells $block]
set report [open $::env(CLOCK_TREE_OUT) w]
puts $report "clock tree of [file tail $::env(CLOCK_TREE_DEF)], $corner corner, $parasitics"

# cells by kind and size

puts $report "\n[format {%-18s %6s  %s} kind cells sizes]"
set total 0
foreach kind [lsort [dict keys $cells]] {
    set sizes {}
    foreach inst [dict get $cells $kind] {
        dict incr sizes [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
    }
    set listed [lmap size [lsort [dict keys $sizes]] {format "%s %d" $size [dict get $sizes $size]}]
    puts $report [format "%-18s %6d  %s" $kind [llength [dict get $cells $kind]] [join $listed ", "]]
    incr total [llength [dict get $cells $kind]]
}
puts $report [format "%-18s %6d" all $total]

# leaves: sinks, span of the cluster and slew at the sinks

proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    set units [$::block getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc summary {values} {
    if {![llength $values]} {
        return [format "%6s %6s %6s" - - -]
    }
    format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

puts $report "\n[format {%-18s %6s  %-20s  %-20s  %-20s} kind cells {sinks least/mean/most} {span um} {slew ps at sinks}]"
foreach kind [lsort [dict keys $cells]] {
    set fanouts {}
    set spans {}
    set slews {}
    foreach inst [dict get $cells $kind] {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {![llength $loads]} continue
        lappend fanouts [llength $loads]
        lappend spans [span $loads]
        lappend slews [worst_slew $loads]
    }
    puts $report [format "%-18s %6d  %s  %s  %s" $kind [llength $fanouts] [summary $fanouts] [summary $spans] [summary $slews]]
}

# levels of tree builder cells from each tree root to its registers

proc depth_below {net} {
    set deepest 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[named_kind $inst] ne "builder"} continue
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set deepest [expr {max($deepest, 1 + [depth_below [$output getNet]])}]
    }
    return $deepest
}

set depths {}
foreach inst [concat [dict get $cells trunk] [expr {[dict exists $cells spur] ? [dict get $cells spur] : {}}] \
    [expr {[dict exists $cells gate] ? [dict get $cells gate] : {}}] [expr {[dict exists $cells port] ? [dict get $cells port] : {}}]] {
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set depth [depth_below [$output getNet]]
    if {$depth} {
        dict lappend depths $depth [$inst getName]
    }
}
puts $report "\ntree builder levels below each root"
foreach depth [lsort -integer [dict keys $depths]] {
    puts $report [format "  %d levels: %d roots" $depth [llength [dict get $depths $depth]]]
}

# wire of the clock nets by kind of driver, as estimated

set wire {}
foreach kind [dict keys $cells] {
    foreach inst [dict get $cells $kind] {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [[$output getNet] getITerms]
        dict set wire $kind [expr {[dict exists $wire $kind] ? [dict get $wire $kind] : 0.0}]
        dict set wire $kind [expr {[dict get $wire $kind] + [span $loads]}]
    }
}
puts $report "\nhalf-perimeter of the nets driven, um"
foreach kind [lsort [dict keys $wire]] {
    puts $report [format "  %-18s %8.0f" $kind [dict get $wire $kind]]
}

# port register groups against the clk_core mean, as the clocks check of sign-off holds them

set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    if {"clk_core" ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    lappend core_pins $pin
}
if {![llength $core_pins]} {
    tree_fail "no clk_core registers"
}
set core_mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {get_property $pin arrival_max_rise}]] / [llength $core_pins]}]
puts $report [format "\nregister groups against the clk_core mean of %.1f ps (%d registers), lead in ps" $core_mean [llength $core_pins]]
puts $report [format "  %-24s %9s %8s %8s %8s" root registers least mean most]
foreach inst [expr {[dict exists $cells port] ? [dict get $cells port] : {}}] {
    set leads {}
    set pending [list [[output_iterm $inst] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[named_kind $load] eq "builder"} {
                lappend pending [[output_iterm $load] getNet]
            } elseif {[named_kind $load] eq ""} {
                set name "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
                lappend leads [expr {$core_mean - [get_property [get_pins $name] arrival_max_rise]}]
            }
        }
    }
    if {![llength $leads]} continue
    puts $report [format "  %-24s %9d %s" [regsub {\d+$} [$inst getName] {}] [llength $leads] [summary $leads]]
}

close $report
puts [exec cat $::env(CLOCK_TREE_OUT)]
puts "$check: PASS [file tail $::env(CLOCK_TREE_OUT)]"
