source [file dirname [info script]]/common.tcl

set stage eco_patch
eco_load $eco_start_db
set db [ord::get_db]
set block [ord::get_db_block]
set changes [open $report_dir/eco_changes.txt w]

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [place_of $inst]
}
puts "start: [dict size $start] cells in $eco_start_db"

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

# patch netlist: cells with their pins and nets

proc read_netlist {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {/\*.*?\*/} $text {} text
    set cells {}
    foreach {all master name body} [regexp -all -inline \
            {([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\.[^;]*?)\)\s*;} $text] {
        set pins {}
        foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)} $body] {
            dict set pins $pin [string trimleft [string trim $net] \\]
        }
        lappend cells [list [string trimleft $name \\] $master $pins]
    }
    if {![regexp {\yendmodule\y} $text]} {
        fail "$file ends before endmodule"
    }
    return $cells
}

proc read_registers {file} {
    set names {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] source fate instance
        dict set names $source $instance
    }
    close $stream
    return $names
}

set cells [read_netlist $eco_patch_netlist]
set patch_registers [read_registers $eco_patch_registers]
set synth_registers [read_registers $eco_synth_registers]
set register_names {}
dict for {source instance} $patch_registers {
    if {![dict exists $synth_registers $source]} {
        fail "register $source of the patch is not in the synthesis of the patched RTL"
    }
    dict set register_names $instance [dict get $synth_registers $source]
}
puts "patch: [llength $cells] cells, [dict size $register_names] registers"

# nets of release 1.1 that the patch takes, all found before any pin changes hands

set tap_nets {}
set tap_buffers {}
set takes {}
dict for {port tap} $eco_taps {
    lassign $tap kind name pin buffered
    switch $kind {
        pin {
            set net [[find_iterm $name $pin] getNet]
        }
        net {
            set net [$block findNet $name]
        }
        port {
            set bterm [$block findBTerm $name]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        take {
            dict set takes $port [find_iterm $name $pin]
            continue
        }
        default {
            fail "tap of $port is of no known kind: $tap"
        }
    }
    if {$net eq "NULL"} {
        fail "tap of $port names no net: $tap"
    }
    dict set tap_nets $port $net
    if {$buffered eq "buffered"} {
        dict set tap_buffers $port [find_iterm $name $pin]
    }
}

# new nets and cells, in a session whose routes are updated at its end

global_route -start_incremental

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc local_name {name} {
    return $::eco_prefix[string trim [string map {[ _ ] {}} $name] _]
}

proc local_net {name} {
    return $::eco_prefix[string trim [string map {[ _ ] {}} $name] _]_net
}

set patch_nets {}
set new_cells {}
set targets {}

# tap buffers stand at the pin they tap
dict for {port iterm} $tap_buffers {
    set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] [local_name tap_$port]]
    [$buffer findITerm A] connect [dict get $tap_nets $port]
    set net [new_net [local_net tap_$port]]
    [$buffer findITerm Y] connect $net
    dict set tap_nets $port $net
    lappend new_cells $buffer
    dict set targets $buffer [list {*}[iterm_xy $iterm] fixed]
}
set flops {}
set gates {}
set clock_pins {}
foreach cell $cells {
    lassign $cell name master_name pins
    if {[dict exists $register_names $name]} {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
            fail "patch register $name is a $master_name, which has no scan twin"
        }
        set master_name SDF${edge}x${size}_ASAP7_75t_$vt
        # brackets in a register name are escaped in the database, as the netlist reader stores them
        set inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] [dict get $register_names $name]]
    } elseif {[string match ICG* $master_name]} {
        set master_name $eco_gate_cell
        set inst_name $name
    } else {
        set inst_name [local_name $name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
        fail "cell $inst_name exists already"
    }
    lappend new_cells $inst
    if {[string match SDF* $master_name]} {
        lappend flops $inst
    }
    if {[string match ICG* $master_name]} {
        lappend gates $inst
    }
    dict for {pin net_name} $pins {
        if {$net_name eq $eco_clock_port} {
            lappend clock_pins [$inst findITerm $pin]
            continue
        }
        if {[dict exists $tap_nets $net_name]} {
            set net [dict get $tap_nets $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [new_net [local_net $net_name]]
            dict set patch_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}

# each output takes over its pin from the net of release 1.1, which the patch reads instead
dict for {port iterm} $takes {
    if {![dict exists $patch_nets $port]} {
        fail "patch output $port is driven by no cell"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_nets $port]
    puts $changes "take [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName]"
}

# places: each new cell goes where the pins it shares with release 1.1 pull it, and a cell with
# none goes among the new cells it drives or reads

foreach inst $new_cells {
    if {[dict exists $targets $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $eco_pull_fanout + 1} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $new_cells [$other getInst]] >= 0} continue
            lassign [iterm_xy $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] fixed]
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $targets $inst] && [lindex [dict get $targets $inst] 2] eq "fixed"} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $targets $neighbour]} continue
                lappend xs [lindex [dict get $targets $neighbour] 0]
                lappend ys [lindex [dict get $targets $neighbour] 1]
            }
        }
        if {[llength $xs]} {
            dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] free]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $targets $inst]} {
        fail "[$inst getName] has no place to go"
    }
}

# clock: the new gate shares the clock pin net of the nearest clk_core register gate of release
# 1.1, a hang buffer's net on the tree, and the strobe flop the leaf of the register beside it;
# a gate's output is never taken

set gate [lindex $gates 0]
lassign [dict get $targets $gate] gate_x gate_y
set best ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $gates $inst] >= 0} continue
    if {[clock_domain $inst] ne $eco_clock_domain} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![regexp {^clock_(hang|pad)} [[$driver getInst] getName]]} continue
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
    }
}
if {$best eq ""} {
    fail "no hung clk_core register gate found"
}
lassign $best distance neighbour_gate
set clock_net [[$neighbour_gate findITerm CLK] getNet]
lassign $eco_flop_clock name pin
set flop_clock_net [[find_iterm $name $pin] getNet]
foreach iterm $clock_pins {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $clock_net
    } else {
        $iterm connect $flop_clock_net
    }
}
puts $changes "clock: gate on [$clock_net getName], the clock pin net of [$neighbour_gate getName] ([format %.1f $distance] um away)"
puts $changes "clock: free flops on [$flop_clock_net getName], the clock pin net of $name"
foreach flop $flops {
    if {[clock_domain $flop] ne $eco_clock_domain} {
        fail "[$flop getName] is not clocked from $eco_clock_domain"
    }
}

# scan: the new flops go into the clk_core chain ahead of the chain flop nearest to them, and take
# its scan enable

set xs {}
set ys {}
foreach flop $flops {
    lappend xs [lindex [dict get $targets $flop] 0]
    lappend ys [lindex [dict get $targets $flop] 1]
}
set flops_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set flops_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [clock_domain $inst] ne $eco_clock_domain} continue
    if {[string match $sync_first_stage_pattern [$inst getName]]} continue
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
    }
}
if {$best eq ""} {
    fail "no $eco_clock_domain chain flop found"
}
set next_flop [lindex $best 1]
set scan_enable [[$next_flop findITerm SE] getNet]
set chain_net [[$next_flop findITerm SI] getNet]
set order {}
foreach flop $flops {
    lappend order [list $flop {*}[lrange [dict get $targets $flop] 0 1]]
}
set order [lsort -real -index 2 [lsort -real -index 1 $order]]
foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
}
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect $chain_net
puts $changes "scan: [llength $flops] flops ahead of [$next_flop getName] in its chain, scan enable [$scan_enable getName]"
foreach gate $gates {
    if {[[$gate findITerm SE] getNet] eq "NULL"} {
        fail "[$gate getName] has no test enable"
    }
}

# placement and routing of the new cells; every start cell stays where it was

foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
set taken [eco_place $new_cells]
check_placement -verbose -report_file_name $report_dir/eco_patch_placement.rpt
set moved [moved_cells $start]
if {[llength $moved]} {
    write_list $report_dir/eco_patch_moved.txt $moved
    fail "[llength $moved] start cells moved, changed or removed"
}

set touched {}
foreach inst $new_cells {
    foreach net [signal_nets $inst] {
        dict set touched [$net getName] $net
    }
}
dict for {port iterm} $takes {
    set net [dict get $tap_nets [string map {_new _old} $port]]
    dict set touched [$net getName] $net
}
set net [[$next_flop findITerm SI] getNet]
dict set touched [$net getName] $net
set rerouted [eco_route [dict values $touched] eco_patch]
puts "[dict size $touched] nets routed, [llength $rerouted] of them with wires of release 1.1"
puts $changes "cells added: [llength $new_cells]; fillers removed: [llength $taken]; nets of release 1.1 rerouted: [llength $rerouted]"
close $changes

write_list $report_dir/eco_new_cells.txt [lmap inst $new_cells {$inst getName}]
write_list $report_dir/eco_removed.txt [lmap entry $taken {join $entry \t}]
write_list $report_dir/eco_rerouted.txt [lsort $rerouted]

extract $stage
report_scenes $stage
save_stage $stage
