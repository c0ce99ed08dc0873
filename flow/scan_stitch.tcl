source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_domains.tcl

load_stage 7_spares
set block [ord::get_db_block]

# scan flops by clock domain, with their places and clock branches

# The port registers and their followers are hung on the tree apart from the free registers too,
# so they count as branches of their own.
set port_branch {}
foreach inst [concat [port_registers] [port_output_registers]] {
    dict set port_branch [$inst getName] ports
}
set followers [follower_registers [lmap name [dict keys $port_branch] {$block findInst $name}]]
foreach inst $followers {
    dict set port_branch [$inst getName] followers
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        fail "[$inst getName] reaches no clock root"
    }
    lassign [$inst getLocation] x y
    set branch [clock_branch $inst]
    if {[dict exists $port_branch [$inst getName]]} {
        set branch [dict get $port_branch [$inst getName]]
    }
    dict lappend flops $domain [list $inst $x $y $branch]
}
puts "[dict size $port_branch] port registers and followers stitched as branches of their own"
foreach domain [dict keys $flops] {
    if {$domain ni $scan_chain_clocks} {
        fail "$domain has [llength [dict get $flops $domain]] scan flops and no chain"
    }
}

# order by place: each domain's flops are cut into vertical stripes of equal count, one a chain;
# a chain runs up the west half of its stripe and back down the east half, so that both ends lie
# near the scan ports on the south edge

proc snake {members} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

# Within a stripe the flops of one clock gate follow each other, the gates in the order of their
# lowest flop, each in its own snake. The gated branches are hung on the tree apart from the free
# registers, and a hop between two branches missed hold at FF by up to 18 ps.
proc stripe_order {members} {
    set groups {}
    foreach member $members {
        dict lappend groups [lindex $member 3] $member
    }
    set starts {}
    dict for {branch group} $groups {
        lappend starts [list $branch [tcl::mathfunc::min {*}[lmap member $group {lindex $member 2}]]]
    }
    set order {}
    foreach start [lsort -integer -index 1 $starts] {
        set order [concat $order [snake [dict get $groups [lindex $start 0]]]]
    }
    return $order
}

set chains {}
foreach domain [lsort -unique $scan_chain_clocks] {
    set indexes [lsearch -all $scan_chain_clocks $domain]
    if {![dict exists $flops $domain]} {
        fail "chains $indexes are for $domain, which has no scan flops"
    }
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set count [llength $indexes]
    set total [llength $members]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        set order [lmap member [stripe_order [lrange $members $first $last]] { lindex $member 0 }]

        # a synchronizer's first stage may not end a chain, since its output would then leave the block
        if {[string match $sync_first_stage_pattern [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        dict set chains [lindex $indexes $stripe] $order
    }
}

# The RTL holds the scan outputs low through ties and buffers, which drive nothing once the
# chains take the ports over. They are named here, before stitching, and only they are removed
# afterwards: a spare cell or the open half of a version tie pair also drives nothing.
set held_outputs {}
foreach port [$block getBTerms] {
    if {![string match "$scan_out_port\\\[*" [$port getName]] || [$port getNet] eq "NULL"} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]] || [dict exists $held_outputs [$inst getName]]} continue
        dict set held_outputs [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

# stitching: scan_in[c], then QN of each flop into SI of the next, the last QN to scan_out[c]

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        fail "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# each chain leaves through an AND with scan_mode, so that scan_out is low in functional
# mode instead of showing the last flop, which may hold unknown SRAM data after reset
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [port_net scan_mode]

proc scan_out_gate {index net} {
    global block gate_master scan_mode_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    return $gated
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first, last"]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
    set net [port_net "$scan_in_port\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set port [$block findBTerm "$scan_out_port\[$index\]"]
    if {[$port getNet] ne "NULL"} {
        $port disconnect
    }
    $port connect [scan_out_gate $index $net]
    puts $report [format "%-6d %-9s %6d  %s, %s" $index [lindex $scan_chain_clocks $index] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# the cells that held the scan outputs, once they drive nothing

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set cleared 0
set removed 1
while {$removed} {
    set removed 0
    foreach name [dict keys $held_outputs] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![drives_nothing $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        dict unset held_outputs $name
        incr removed
        incr cleared
    }
}
puts "$cleared cells that held the scan outputs removed"

source_hook scan_stitch

save_stage 8_scan_stitch
