source flow/common.tcl
source flow/corners.tcl
source flow/clock_domains.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1

# a database of any folder, with both modes at both corners
proc eco_load {odb} {
    set ::flow_dir [file dirname $odb]
    load_scenes [file rootname [file tail $odb]]
    set ::flow_dir $::env(FLOW_DIR)
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::signal_layers -clock $::clock_tree_layers
}

proc place_of {inst} {
    list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre_of [$iterm getInst]]
    }
    list [microns $x] [microns $y]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Fillers come out around the given cells, which are then legalized with every other cell locked;
# the fillers that no placed cell covers go back under their own names, and the gaps left are
# filled anew. Returns the fillers taken out for good.
proc eco_place {cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clear $::eco_clear_margin
    set boxes {}
    foreach inst $cells {
        lassign [centre_of $inst] x y
        lappend boxes [list [dbu [expr {$x - $clear}]] [dbu [expr {$y - $clear}]] \
            [dbu [expr {$x + $clear}]] [dbu [expr {$y + $clear}]]]
    }
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach clear_box $boxes {
            lassign $clear_box x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }

    set taken {}
    set restored 0
    foreach entry $removed {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x2 [expr {$x + [$master getWidth]}]
        set y2 [expr {$y + [$master getHeight]}]
        set covered 0
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMax] > $x && [$box xMin] < $x2 && [$box yMax] > $y && [$box yMin] < $y2} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend taken $entry
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    set count [llength [$block getInsts]]
    filler_placement -prefix $::eco_filler_prefix $::fill_cells
    global_connect
    set refilled [expr {[llength [$block getInsts]] - $count}]
    puts "fillers: [llength $removed] taken out around [llength $cells] cells, [llength $taken] stay out under them,\
        $restored put back, $refilled new in the gaps"
    return $taken
}

# cells of the given places that moved, changed or went, fillers aside
proc moved_cells {places} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![string match FILLER* [lindex $place 1]]} {
                lappend moved "$name removed"
            }
        } elseif {[place_of $inst] ne $place} {
            lappend moved "$name moved or changed"
        }
    }
    return $moved
}

# the given nets lose their wires and are routed again with the new ones, in the incremental
# session that the caller opened before its edits
proc eco_route {nets report} {
    set rerouted {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/${report}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    source_hook detail_route
    return $rerouted
}

proc write_list {file lines} {
    set stream [open $file w]
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}
