set check clock-tree-power
source [file dirname [info script]]/clock_tree_kinds.tcl

# typical libraries, as sign-off prices power
set typical_libs [string map {_SS_ _TT_} $::env(SS_LIBS)]
foreach lib $typical_libs {
    if {![file exists $lib]} {
        tree_fail "no typical library $lib"
    }
}
read_layout $typical_libs
# a routed stage brings its extracted parasitics, the others are estimated from placement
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

# activity of the workload's window by pin, as the simulation of sign-off wrote it
set activity {}
set channel [open [tree_input CLOCK_TREE_ACTIVITY]]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    } elseif {![regexp {^(foreach|    |\}|$)} $line]} {
        tree_fail "unread line $line_number of [file tail $::env(CLOCK_TREE_ACTIVITY)]: $line"
    }
}
close $channel
if {![dict size $activity]} {
    tree_fail "no activity in $::env(CLOCK_TREE_ACTIVITY)"
}

set block [ord::get_db_block]
set cells [tree_cells $block]
set tree {}
dict for {kind insts} $cells {
    foreach inst $insts {
        dict set tree $inst $kind
    }
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# A tree buffer toggles as the cell of the netlist above it does: the port, the root mux or the
# clock gate. The buffers have new names in every build, so their own lines are not used.
proc source_activity {inst} {
    for {set seen 0} {$seen < 256} {incr seen} {
        set input [input_iterm $inst]
        if {$input eq "NULL"} {
            tree_fail "[$inst getName] has no input"
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[dict exists $::activity [$bterm getName]]} {
                return [dict get $::activity [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            tree_fail "no driver above [$inst getName]"
        }
        if {![dict exists $::tree [$driver getInst]] || [is_gate [$driver getInst]]} {
            set name [pin_name $driver]
            if {![dict exists $::activity $name]} {
                tree_fail "no activity for $name above [$inst getName]"
            }
            return [dict get $::activity $name]
        }
        set inst [$driver getInst]
    }
    tree_fail "no root above [$inst getName]"
}

# every pin of the netlist from the file, the tree buffers from their roots
set annotated 0
set from_roots 0
foreach inst [$block getInsts] {
    if {[dict exists $tree $inst] && ![is_gate $inst]} {
        set value [source_activity $inst]
        foreach iterm [list [input_iterm $inst] [output_iterm $inst]] {
            sta::set_power_pin_activity [sta_pin $iterm] {*}$value
            incr from_roots
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        set name [pin_name $iterm]
        if {[dict exists $activity $name]} {
            sta::set_power_pin_activity [sta_pin $iterm] {*}[dict get $activity $name]
            incr annotated
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
}

# power by kind of tree cell, registers and the rest

proc add {totals group values} {
    if {![dict exists $totals $group]} {
        dict set totals $group {0 0.0 0.0 0.0}
    }
    lassign [dict get $totals $group] count internal switching leakage
    lassign $values add_internal add_switching add_leakage
    dict set totals $group [list [incr count] [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
        [expr {$leakage + $add_leakage}]]
    return $totals
}

set scene [sta::cmd_scene]
set totals {}
set instances ""
if {[info exists ::env(CLOCK_TREE_INSTANCES)] && $::env(CLOCK_TREE_INSTANCES) ne ""} {
    set instances [open $::env(CLOCK_TREE_INSTANCES) w]
    puts $instances "instance\tkind\tcell\ttotal_uw\tloads\tx_um\ty_um"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    if {[dict exists $tree $inst]} {
        set group [dict get $tree $inst]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set group registers
    } else {
        set group other
    }
    set totals [add $totals $group [list $internal $switching $leakage]]
    if {[dict exists $tree $inst]} {
        set totals [add $totals "clock tree" [list $internal $switching $leakage]]
        if {$instances ne ""} {
            set output [output_iterm $inst]
            set loads [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
            lassign [$inst getLocation] x y
            set units [$block getDbUnitsPerMicron]
            puts $instances [join [list [$inst getName] [dict get $tree $inst] [$master getName] \
                [format %.3f [expr {1e6 * ($internal + $switching + $leakage)}]] $loads \
                [format %.1f [expr {double($x) / $units}]] [format %.1f [expr {double($y) / $units}]]] \t]
        }
    }
    set totals [add $totals "kit cells" [list $internal $switching $leakage]]
}

# the same cells in a sign-off power table, where given
set signoff {}
if {[info exists ::env(CLOCK_TREE_SIGNOFF)] && $::env(CLOCK_TREE_SIGNOFF) ne ""} {
    set names {}
    foreach inst [dict keys $tree] {
        dict set names [string map {\\ {}} [$inst getName]] [dict get $tree $inst]
    }
    set channel [open [tree_input CLOCK_TREE_SIGNOFF]]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            tree_fail "unread line of [file tail $::env(CLOCK_TREE_SIGNOFF)]: $line"
        }
        lassign $fields name cell internal switching leakage
        if {[dict exists $names $name]} {
            set signoff [add $signoff [dict get $names $name] [list $internal $switching $leakage]]
            set signoff [add $signoff "clock tree" [list $internal $switching $leakage]]
        }
    }
    close $channel
}

if {$instances ne ""} {
    close $instances
}

set report [open $::env(CLOCK_TREE_OUT) w]
puts $report "power of [file tail $::env(CLOCK_TREE_DEF)], typical corner, $parasitics,\
    activity of [file tail $::env(CLOCK_TREE_ACTIVITY)] on $annotated pins and on $from_roots tree buffer pins from their roots, mW"
puts $report [format "\n%-18s %6s %9s %9s %9s %9s %12s" group cells internal switching leakage total \
    [expr {[dict size $signoff] ? "sign-off" : ""}]]
foreach group [concat [lsort [lmap group [dict keys $totals] {expr {$group in {registers other "clock tree" "kit cells"} ? [continue] : $group}}]] \
    {"clock tree" registers other "kit cells"}] {
    lassign [dict get $totals $group] count internal switching leakage
    set column ""
    if {[dict exists $signoff $group]} {
        lassign [dict get $signoff $group] signoff_count signoff_internal signoff_switching signoff_leakage
        set column [format "%7.3f (%d)" [expr {1e3 * ($signoff_internal + $signoff_switching + $signoff_leakage)}] $signoff_count]
    }
    puts $report [format "%-18s %6d %9.3f %9.3f %9.4f %9.3f %12s" $group $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}] $column]
}
close $report
puts [exec cat $::env(CLOCK_TREE_OUT)]
puts "$check: PASS [file tail $::env(CLOCK_TREE_OUT)]"
