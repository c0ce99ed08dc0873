source [file dirname [info script]]/common.tcl

set stage eco
eco_load $::env(FLOW_DIR)/eco_patch.odb
read_spef $::flow_dir/eco_patch.spef
set block [ord::get_db_block]

set stream [open $report_dir/eco_new_cells.txt]
set new_names [split [string trim [read $stream]] \n]
close $stream
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [place_of $inst]
}

# The repair sizes and buffers the new cells and nets alone: every cell and net of release 1.1
# is held as it is.
set new_nets {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "new cell $name is not in the patched database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
            dict set new_nets $net 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets $net]} {
        $net setDoNotTouch 1
    }
}

report_scenes eco_before
set hold_options {}
source_hook hold_repair
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$hold_options

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# cells that the repair added or resized, placed among the rest
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        lappend changed $inst
        lappend new_names $name
    } elseif {[lsearch -exact $new_names $name] >= 0 && [place_of $inst] ne [dict get $places $name]} {
        lappend changed $inst
    }
}
set taken {}
if {[llength $changed]} {
    set taken [eco_place $changed]
}
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
set moved {}
foreach entry [moved_cells $places] {
    if {[lsearch -exact $new_names [lindex $entry 0]] < 0} {
        lappend moved $entry
    }
}
if {[llength $moved]} {
    write_list $report_dir/eco_moved.txt $moved
    fail "[llength $moved] start cells moved, changed or removed by the repair"
}

set touched {}
foreach inst $changed {
    foreach net [signal_nets $inst] {
        dict set touched [$net getName] $net
    }
}
set rerouted [eco_route [dict values $touched] eco]
puts "repair: [llength $changed] cells added or resized, [llength $taken] more fillers out, [dict size $touched] nets routed again"

write_list $report_dir/eco_repair_cells.txt [lmap inst $changed {list [$inst getName] [[$inst getMaster] getName]}]
write_list $report_dir/eco_repair_removed.txt [lmap entry $taken {join $entry \t}]
write_list $report_dir/eco_repair_rerouted.txt [lsort $rerouted]

extract $stage
report_scenes $stage
save_stage $stage
