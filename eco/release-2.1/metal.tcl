source flow/common.tcl
source flow/corners.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
set stage metal_route
set flow_dir [file dirname $eco_start_db]
load_design [file rootname [file tail $eco_start_db]] slow
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/logs $report_dir
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set block [ord::get_db_block]

# what release 2.0 has: every cell's master, place and orientation, and every net's pins

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set start_places [cell_places]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}
puts "start: [dict size $start_places] cells and [dict size $start_pins] signal nets of $eco_start_db"

proc read_table {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string match #* $line]} continue
        lappend rows [split $line \t]
    }
    close $stream
    return $rows
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no cell $inst_name in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    return $iterm
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match $::eco_net_prefix* $name]} {
        fail "no net $name in the start database"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

# spares and tie cells are dont_touch, which keeps the repairs off them; the mark is lifted for the
# edit and set again after the route
set kept_cells {}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::kept_cells $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

# rewiring, in a session whose global routes are updated at its end

set changed {}
global_route -start_incremental

set mapping [read_table $eco_map_dir/mapping.tsv]
foreach row $mapping {
    lassign $row patch_cell kind spare spare_kind pins
    foreach connection $pins {
        lassign [split $connection =] pin net_name
        move_pin [find_iterm $spare $pin] [net_named $net_name]
    }
}

set takes [read_table $eco_map_dir/takes.tsv]
foreach row $takes {
    lassign $row inst_name pin from to
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $from} {
        fail "$inst_name/$pin is not on $from"
    }
    move_pin $iterm [net_named $to]
}
puts "rewired: [llength $mapping] spare cells, [llength $takes] pins of release 2.0's cells, [dict size $changed] nets changed"

# Only the changed nets lose their wires and are routed; every other net, the clock nets first,
# keeps release 2.0's wiring untouched.
set held 0
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
        continue
    }
    $net setDoNotTouch 1
    $net setWireType FIXED
    incr held
}
puts "routing [dict size $changed] changed nets, [llength $rerouted] of them with release 2.0's wires; $held nets held"

global_route -end_incremental
detailed_route -output_drc $report_dir/metal_drc.rpt -droute_end_iter $route_iterations -verbose 1 -no_timing
source_hook detail_route

foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    if {[$net getWireType] eq "FIXED"} {
        $net setWireType ROUTED
    }
}
foreach inst [lsort -unique $kept_cells] {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}

# nothing but wiring changed
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        lappend moved "$name moved, resized or unfixed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
    lappend moved "[expr {[llength [$block getInsts]] - [dict size $start_places]}] cells added"
}
if {[llength $moved]} {
    fail "[llength $moved] cells changed: [lrange $moved 0 9]"
}

# lists for the record and the picture of the changed region
set stream [open $report_dir/metal_used_spares.txt w]
foreach row $mapping {
    puts $stream [lindex $row 2]
}
close $stream
set stream [open $report_dir/metal_tie_cells.txt w]
foreach row $takes {
    if {[string match *version_tie* [lindex $row 0]]} {
        puts $stream [lindex $row 0]
    }
}
close $stream
set stream [open $report_dir/metal_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $stream $name
}
close $stream
save_stage $stage
