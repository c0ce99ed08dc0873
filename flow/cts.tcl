source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_domains.tcl

load_corners 9_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set block [ord::get_db_block]

proc load_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return [$iterm getInst]
        }
    }
    fail "[$net getName] drives nothing"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of the register tree and arrivals on them

proc is_tree_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc tree_nets_below {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [is_tree_buffer $inst]} {
                lappend found [output_net $inst]
            }
        }
    }
    return $found
}

proc sinks_below {net} {
    set sinks {}
    foreach tree_net [tree_nets_below $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![is_tree_buffer [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc pin_of {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    expr {$total / max(1, [llength $iterms])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# an SRAM clock pin sits at a corner of the macro, tens of um from its centre
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre_of [$iterm getInst]]
    }
    list [microns $x] [microns $y]
}

# hang a clock pin on the register tree: on the latest tree net that brings the measured pins
# (the pin itself, or the registers behind a gate) no later than the target, through a buffer of
# its own at the point of that net nearest the pin where the pin is heavy (an SRAM), and with
# delay buffers ahead of it for what is left

# The tap goes on the wire of a net as a Steiner route would lay it, an L from the driver to each
# tree buffer that it drives; a tap inside the net's bounding box but off its wires put long stubs
# on the root net, which slowed every register behind it.
proc net_wires {net} {
    if {[dict exists $::net_wires $net]} {
        return [dict get $::net_wires $net]
    }
    set driver [driver_of $net]
    set wires {}
    if {$driver ne "NULL"} {
        lassign [iterm_xy $driver] from_x from_y
        lappend wires [list $from_x $from_y $from_x $from_y]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![is_tree_buffer $inst]} continue
            if {[regexp {^clock_(hang|pad)} [$inst getName]]} continue
            lassign [iterm_xy $iterm] x y
            lappend wires [list $from_x $from_y $x $from_y] [list $x $from_y $x $y]
        }
    }
    dict set ::net_wires $net $wires
    return $wires
}
set net_wires {}

proc nearest_on {wires x y} {
    set best ""
    foreach wire $wires {
        lassign $wire x1 y1 x2 y2
        set near_x [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
        set near_y [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $near_x $near_y $distance]
        }
    }
    return $best
}

proc tap_for {x y behind target before radius} {
    set best ""
    set earliest ""
    foreach net $::register_tree {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [arrival $driver] >= $before} continue
        # a load on the net of the root mux slows every register behind it
        if {![is_tree_buffer [$driver getInst]]} continue
        set near [nearest_on [net_wires $net] $x $y]
        if {$near eq ""} continue
        lassign $near tap_x tap_y distance
        if {$distance > $radius} continue
        set predicted [expr {[arrival $driver] + $behind}]
        set tap [list $net $tap_x $tap_y $predicted]
        if {$predicted <= $target + $::hang_tolerance && ($best eq "" || $predicted > [lindex $best 3])} {
            set best $tap
        }
        if {$earliest eq "" || $predicted < [lindex $earliest 3]} {
            set earliest $tap
        }
    }
    expr {$best ne "" ? $best : $earliest}
}

# an early result costs little, since delay buffers make it up
proc hang_cost {measured target} {
    expr {$measured > $target ? $measured - $target : 0.1 * ($target - $measured)}
}

proc hang {iterm measured target offset buffered {buffer_cell ""} {radius ""}} {
    if {$buffer_cell eq ""} {
        set buffer_cell $::hang_buffer
    }
    if {$radius eq ""} {
        set radius $::hang_radius
    }
    lassign [iterm_xy $iterm] x y
    set behind [expr {$offset + ($buffered ? $::hang_buffer_delay : 0.0)}]
    set before 1e9
    set input $iterm
    set buffer ""
    set tries {}
    for {set try 0} {$try < $::hang_tries} {incr try} {
        set ::net_wires {}
        set tap [tap_for $x $y $behind $target $before $radius]
        if {$tap eq ""} break
        lassign $tap net tap_x tap_y
        $input disconnect
        $input connect $net
        if {$buffered && $buffer eq ""} {
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list [pin_of $iterm]] \
                -location [list $tap_x $tap_y] -buffer_name clock_hang -net_name clock_hang]
            set buffer [[ord::get_db_block] findInst [get_name $buffer]]
            set input [$buffer findITerm A]
        } elseif {$buffered} {
            $buffer setLocation [dbu $tap_x] [dbu $tap_y]
        }
        estimate_parasitics -placement
        set result [mean_arrival $measured]
        lappend tries [list [hang_cost $result $target] $net $tap_x $tap_y]
        if {$result <= $target + $::hang_tolerance} break
        set before [arrival [driver_of $net]]
        set behind [expr {$result - $before}]
    }
    if {![llength $tries]} {
        fail "no tree net within $radius um of [[$iterm getInst] getName]"
    }

    # back to the best try
    lassign [lindex [lsort -real -index 0 $tries] 0] cost net tap_x tap_y
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        if {$buffered} {
            $buffer setLocation [dbu $tap_x] [dbu $tap_y]
        }
        estimate_parasitics -placement
    }

    set pads 0
    while {[mean_arrival $measured] < $target - $::hang_tolerance && $pads < $::hang_pads} {
        set anchor [expr {$buffer eq "" ? [$iterm getInst] : $buffer}]
        lassign [centre_of $anchor] pad_x pad_y
        insert_buffer -buffer_cell $::hang_pad -load_pins [list [pin_of $input]] -location [list $pad_x $pad_y] \
            -buffer_name clock_pad -net_name clock_pad
        set input [[[driver_of [$input getNet]] getInst] findITerm A]
        estimate_parasitics -placement
        incr pads
    }
    list [[$input getNet] getName] $pads [mean_arrival $measured]
}

# root mux at the clock port
# The mux sits where its scan input pulls it; it is moved to the corner port so that the trunk
# starts there.

set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set root_mux [load_of [$port getNet]]
set root_x [expr {max([microns [$port_box xMin]], $core_margin)}]
place_inst -name [$root_mux getName] -location [list $root_x $core_margin]
detailed_placement
$root_mux setPlacementStatus FIRM

# SRAM clock pins off the tree
# They are hung on the register tree after it is built, ahead of the registers, so that their
# 50 ps hold is met without buffers. Where an SRAM has its own clock gate, the gate is taken off
# and hung in its place. The kit's clock gate takes about 100 ps at SS to drive an SRAM clock
# pin, so each SRAM gate drives its pin through a buffer placed at the pin.

set root_net [output_net $root_mux]
set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [list $iterm $iterm]
    }
}
set register_gates {}
foreach gate [functional_gates] {
    set pin [macro_load $gate]
    if {$pin ne ""} {
        lappend sram_pins [list [$gate findITerm CLK] $pin]
    } else {
        lappend register_gates $gate
    }
}
foreach pair $sram_pins {
    lassign $pair iterm pin
    if {$iterm ne $pin} {
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [pin_of $pin]] -location [iterm_xy $pin] \
            -buffer_name clock_hang_sram -net_name clock_hang_sram
    }
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins or their gates taken off the tree, [llength $register_gates] register clock gates"

# Clock gates that clock nothing, the spare gates among them, are taken off too and hung later
# where a functional clk_core gate's clock pin sits. dont_touch is lifted while their clock pins
# are rewired.
set spare_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [llength [gate_loads $inst]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[clock_domain $inst] ne "clk_core"} {
        fail "[$inst getName] clocks nothing and is not on clk_core"
    }
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    lappend spare_gates $inst
}
puts "[llength $spare_gates] clock gates that clock nothing taken off the tree"

# trunk from the corner to the middle of the die
# M6 east along the south edge, M7 north to the middle, a buffer every trunk_step or less

set die [$block getDieArea]
set middle_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set middle_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
lassign [centre_of $root_mux] start_x start_y
set points [list [list $start_x $start_y]]
set east_steps [expr {max(1, int(ceil(($middle_x - $start_x) / $trunk_step)))}]
for {set step 1} {$step <= $east_steps} {incr step} {
    lappend points [list [expr {$start_x + ($middle_x - $start_x) * $step / $east_steps}] $start_y]
}
set north_steps [expr {max(1, int(ceil(($middle_y - $start_y) / $trunk_step)))}]
for {set step 1} {$step <= $north_steps} {incr step} {
    lappend points [list $middle_x [expr {$start_y + ($middle_y - $start_y) * $step / $north_steps}]]
}

set trunk_buffers {}
set net $root_net
foreach point $points {
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -location $point \
        -buffer_name clock_trunk -net_name clock_trunk]
    set inst [$block findInst [get_name $buffer]]
    lappend trunk_buffers $inst
    set net [output_net $inst]
}

# the buffer takes the loads over on a net of its own, so the trunk is found again from the mux
set root_net [output_net $root_mux]
set trunk_nets [list $root_net]
foreach inst [lrange $trunk_buffers 0 end-1] {
    lappend trunk_nets [output_net $inst]
}
set tree_root [output_net [lindex $trunk_buffers end]]
create_ndr -name clock_trunk -width $trunk_ndr_factor -spacing $trunk_ndr_factor
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# east spur
# The east strip lies 75 to 107 um east of the trunk, beyond the hang radius, and four slot gates
# hung there came out 52 to 71 ps after the clk_core mean on the routes of run route-7. A buffer on
# the trunk's north run drives a spur east to a second buffer at the middle of the east crossing
# region, whose nets give the branches of the strip an early tap; a spur buffer that nothing hangs
# on is taken out again.
set region [$block findRegion east_crossing]
if {$region eq "NULL"} {
    fail "no east_crossing region to lead the spur to"
}
set box [lindex [$region getBoundaries] 0]
set spur_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set spur_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
lassign [centre_of [lindex $trunk_buffers end-1]] north_x north_bottom
lassign [centre_of [lindex $trunk_buffers end]] north_x north_top
set spur_y [expr {min(max($spur_y, $north_bottom), $north_top)}]
set spur_master [[ord::get_db] findMaster $trunk_buffer]
set spur_input [lindex $trunk_nets end]
set spur_buffers {}
# a net never takes the name of a cell, which sign-off's reading of the parasitics took for an
# open net
foreach {name net_name x} [list clock_spur_branch clock_spur_wire $north_x clock_spur_end clock_spur_tap $spur_x] {
    set inst [odb::dbInst_create $block $spur_master $name]
    $inst setLocation [dbu $x] [dbu $spur_y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $spur_input
    [$inst findITerm Y] connect $net
    assign_ndr -ndr clock_trunk -net $net_name
    lappend spur_buffers $inst
    set spur_input $net
}
global_connect

detailed_placement
foreach inst [concat $trunk_buffers $spur_buffers] {
    $inst setPlacementStatus FIRM
    lassign [centre_of $inst] x y
    puts [format "trunk %-20s %-24s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# equalizer port registers and their followers on trees of their own, driven by a buffer at the
# centre of each group, which is taken off the tree and hung ahead of the mean like a clock gate

set ports [concat [port_registers] [port_output_registers]]
set port_groups [list ports $ports $port_register_lead followers [follower_registers $ports] $follower_lead]
set port_roots {}
foreach {group members lead} $port_groups {
    if {![llength $members]} {
        fail "no $group of the inputs $port_register_inputs"
    }
    set xs [lmap inst $members {lindex [centre_of $inst] 0}]
    set ys [lmap inst $members {lindex [centre_of $inst] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffer [insert_buffer -buffer_cell $port_root_buffer -load_pins [lmap inst $members {pin_of [$inst findITerm CLK]}] \
        -location $location -buffer_name clock_$group -net_name clock_$group]
    set root [$block findInst [get_name $buffer]]
    dict set port_roots $root $lead
    puts [format "%s: %d registers on %s at %.1f %.1f, %.0f ps ahead" $group [llength $members] [$root getName] {*}$location $lead]
}
detailed_placement

# trees below the trunk, the divider gates and the pclk mux
# The trunk is kept: the tree builder starts from its last net. The gated trees are built on
# their own and balanced against the register tree below by hanging each gate on it.

set tree_nets [list [$tree_root getName]]
set gates {}
foreach {name domain} $clock_roots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no clock root $name"
    }
    if {$domain ne "clk_core"} {
        lappend tree_nets [[output_net $inst] getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates $domain $inst
    }
}
# every register clock gate gets a tree of its own
foreach gate $register_gates {
    lappend tree_nets [[output_net $gate] getName]
}
# register clock gates that the settings name, at the middle of their registers' bounding box,
# where the placer left them far to one side of registers spread over the block's height
foreach name $gates_at_registers {
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [lsearch -exact $register_gates $gate] < 0} {
        fail "no register clock gate $name"
    }
    set xs {}
    set ys {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$gate getLocation] old_x old_y
    place_inst -name [$gate getName] -location [list $x $y]
    puts [format "%s: %d registers, moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name [llength $xs] \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $x $y]
}
# each divider gate at the middle of its registers, which keeps its own tree shallow
foreach {domain gate} $gates {
    if {$domain eq "clk_core"} continue
    set xs {}
    set ys {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    place_inst -name [$gate getName] -location [list $x $y]
}
detailed_placement

# The trees below the register clock gates come first. The clk_core gates are then taken off the
# tree and hung on it after it is built, like the SRAMs, each on the tree net that brings its
# registers level with the free registers. Built to the gates' pins by the tree builder, the
# deepest gated branch set the latency of the whole clock. A gate of another clock keeps its
# pin on the tree, with the time from the gate to its registers as a latency ahead of the clock.
set cts_options {}
set skew_options {}
set leaf_options {}
source_hook cts
set gate_nets [lmap gate $register_gates {[output_net $gate] getName}]
set port_nets [lmap root [dict keys $port_roots] {[output_net $root] getName}]
set hung_gates {}
set gate_offsets {}
set port_offsets {}
if {[llength $gate_nets] || [llength $port_nets]} {
    # The gated trees switch only when their gate opens, so they keep the libraries' sharper
    # leaves, which are faster, since the latest gated branches set the insertion delay. The port
    # groups switch at every edge and take the leaf options.
    if {[llength $gate_nets]} {
        clock_tree_synthesis -clk_nets $gate_nets -buf_list $clock_buffers {*}$cts_options
    }
    if {[llength $port_nets]} {
        clock_tree_synthesis -clk_nets $port_nets -buf_list $clock_buffers {*}$cts_options {*}$leaf_options
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
    set latency_pins 0
    foreach gate $register_gates {
        set behind [expr {[mean_arrival [sinks_below [output_net $gate]]] - [arrival [$gate findITerm GCLK]] + $gate_delay}]
        if {[clock_domain $gate] eq "clk_core"} {
            lappend hung_gates $gate
            dict set gate_offsets $gate $behind
        } else {
            set_clock_latency [expr {-$behind}] [pin_of [$gate findITerm CLK]]
            incr latency_pins
        }
    }
    foreach gate $hung_gates {
        [$gate findITerm CLK] disconnect
    }
    foreach root [dict keys $port_roots] {
        set input [$root findITerm A]
        dict set port_offsets $root [expr {[mean_arrival [sinks_below [output_net $root]]] - [arrival $input]}]
        $input disconnect
    }
    set tree_nets [lmap net $tree_nets {expr {$net in $gate_nets ? [continue] : $net}}]
    if {$latency_pins} {
        lappend cts_options {*}$skew_options
    }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers {*}$cts_options {*}$leaf_options

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set register_tree [tree_nets_below $root_net]
set core_sinks {}
foreach iterm [sinks_below $root_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend core_sinks $iterm
    }
}
set core_target [mean_arrival $core_sinks]
puts [format "clk_core: %d sinks, mean arrival %.1f ps" [llength $core_sinks] $core_target]

# clk_core gates, the deepest first, on the latest tree net that brings their registers level
# with the free registers
foreach gate [lsort -command {apply {{a b} {expr {[dict get $::gate_offsets $a] < [dict get $::gate_offsets $b] ? 1 : -1}}}} $hung_gates] {
    set sinks [sinks_below [output_net $gate]]
    lassign [hang [$gate findITerm CLK] $sinks $core_target [dict get $gate_offsets $gate] 1 $gate_hang_buffer] net pads mean
    puts [format "%s: %d registers on %s and %d delay buffers, %.1f ps" [$gate getName] [llength $sinks] $net $pads $mean]
}
if {[llength $hung_gates]} {
    set core_target [mean_arrival $core_sinks]
    puts [format "clk_core: mean arrival %.1f ps with the register clock gates hung" $core_target]
}

# free registers toward the latest gated branch
# A gate whose registers spread over the east strip comes out late from every tap, while the tree
# builder makes the free registers' tree as fast as it can, and the gap set the skew within
# clk_core. Hang buffers at the inputs of that tree's first buffers, which are many, delay the free registers and
# the branches hung inside the tree; the gates hung on the trunk are padded against the new mean
# below, and the late branches keep their arrival, so insertion does not grow.
if {[llength $hung_gates]} {
    set latest 0.0
    foreach gate $hung_gates {
        set latest [expr {max($latest, [mean_arrival [sinks_below [output_net $gate]]])}]
    }
    set free_roots {}
    foreach iterm [$tree_root getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend free_roots [pin_of $iterm]
        }
    }
    set aim [expr {min($latest - $free_tree_lag, [mean_arrival $core_sinks] + $free_tree_lag_limit)}]
    set lag_pads 0
    while {[llength $free_roots] && [mean_arrival $core_sinks] < $aim - $hang_tolerance / 2 && $lag_pads < $hang_pads} {
        lassign [centre_of [[driver_of $tree_root] getInst]] x y
        insert_buffer -buffer_cell $hang_buffer -load_pins $free_roots -location [list $x $y] \
            -buffer_name clock_pad -net_name clock_pad
        estimate_parasitics -placement
        incr lag_pads
    }
    set core_target [mean_arrival $core_sinks]
    puts [format "clk_core: latest gated branch %.1f ps, %d delay buffers ahead of the free registers' tree, mean arrival %.1f ps" \
        $latest $lag_pads $core_target]
}

# gates that clock nothing, their clock pins at the mean offset of the functional gates ahead
# of the free registers
if {[llength $spare_gates]} {
    if {![llength $hung_gates]} {
        fail "no functional clk_core gate gives an offset for the [llength $spare_gates] gates that clock nothing"
    }
    set usual_offset [expr {[tcl::mathop::+ {*}[lmap gate $hung_gates {dict get $gate_offsets $gate}]] / [llength $hung_gates]}]
    foreach gate $spare_gates {
        set clock_pin [$gate findITerm CLK]
        lassign [hang $clock_pin [list $clock_pin] [expr {$core_target - $usual_offset}] 0.0 1 $gate_hang_buffer] net pads mean
        puts [format "%s: clocks nothing, on %s and %d delay buffers, %.1f ps for %.1f" [$gate getName] $net $pads $mean \
            [expr {$core_target - $usual_offset}]]
    }
}

# port registers and followers, each group its lead ahead of the free registers
foreach root [dict keys $port_roots] {
    set sinks [sinks_below [output_net $root]]
    set target [expr {$core_target - [dict get $port_roots $root]}]
    lassign [hang [$root findITerm A] $sinks $target [dict get $port_offsets $root] 1 $port_hang_buffer $trunk_hang_radius] net pads mean
    puts [format "%s: %d registers on %s and %d delay buffers, %.1f ps for %.1f" [$root getName] [llength $sinks] $net $pads $mean $target]
}
set core_target [mean_arrival $core_sinks]
puts [format "clk_core: mean arrival %.1f ps with the port registers hung" $core_target]

# register clock gates against the free registers of their own clocks
# Delay buffers go ahead of a gate whose registers the tree left early, one a round with the
# wires estimated once a round.

proc free_sinks {} {
    set sinks {}
    foreach {name domain} $::clock_roots {
        set inst [[ord::get_db_block] findInst $name]
        set net [expr {$domain eq "clk_core" ? $::root_net : [output_net $inst]}]
        dict set sinks $domain {}
        foreach iterm [sinks_below $net] {
            if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend sinks $domain $iterm
            }
        }
    }
    return $sinks
}

proc gate_means {gates} {
    set means {}
    foreach gate $gates {
        dict set means $gate [mean_arrival [sinks_below [output_net $gate]]]
    }
    return $means
}

proc pad_gates {gates} {
    set free [free_sinks]
    set by_domain {}
    foreach gate $gates {
        dict lappend by_domain [clock_domain $gate] $gate
    }
    set targets {}
    dict for {domain members} $by_domain {
        if {![dict exists $free $domain]} {
            fail "clock gates [lmap gate $members {$gate getName}] reach no clock root"
        }
        dict set targets $domain [mean_arrival [dict get $free $domain]]
    }

    # delay buffers, one a round, ahead of each gate still early
    set added 0
    for {set round 0} {$round < $::hang_pads} {incr round} {
        set means [gate_means $gates]
        set early {}
        foreach gate $gates {
            if {[dict get $means $gate] < [dict get $targets [clock_domain $gate]] - $::hang_tolerance} {
                lappend early $gate
            }
        }
        if {![llength $early]} break
        foreach gate $early {
            lassign [centre_of $gate] x y
            insert_buffer -buffer_cell $::hang_pad -load_pins [list [pin_of [$gate findITerm CLK]]] \
                -location [list $x $y] -buffer_name clock_pad -net_name clock_pad
        }
        estimate_parasitics -placement
        incr added [llength $early]
    }

    set all_means [gate_means $gates]
    dict for {domain members} $by_domain {
        set target [dict get $targets $domain]
        set means [lmap gate $members {dict get $all_means $gate}]
        set off 0
        foreach mean $means {
            incr off [expr {abs($mean - $target) > $::hang_tolerance}]
        }
        puts [format "%s: %d register clock gates, their registers' means %.1f to %.1f ps against %.1f, %d off by more than %.0f" \
            $domain [llength $members] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $off $::hang_tolerance]
    }
    puts "$added delay buffers ahead of register clock gates"
}

if {[llength $register_gates]} {
    pad_gates $register_gates
    set core_target [mean_arrival $core_sinks]
    puts [format "clk_core: mean arrival %.1f ps with the register clock gates padded" $core_target]
}

# divider gates beside their registers, so that their registers meet clk_core; a small buffer at
# the tap drives the wire to each gate, which would otherwise load the trunk

foreach domain {clk_div2 clk_div4} {
    set gate [dict get $gates $domain]
    set clock_pin [$gate findITerm CLK]
    set sinks [sinks_below [output_net $gate]]
    set offset [expr {[mean_arrival $sinks] - [arrival $clock_pin]}]
    lassign [hang $clock_pin $sinks $core_target $offset 1 $gate_hang_buffer $trunk_hang_radius] net pads mean
    dict set domain_mean $domain $mean
    puts [format "%s: gate on %s and %d delay buffers, %d registers, mean arrival %.1f ps" $domain $net $pads [llength $sinks] $mean]
}

# forwarded clocks at their ports, in step with the registers that drive their data

foreach {port domain} {mac_clk clk_div2 llr_clk clk_div4} {
    set port_buffer [[$block findBTerm $port] getNet]
    set port_driver [driver_of $port_buffer]
    set gate_net [[[$port_driver getInst] findITerm A] getNet]
    set gate [[driver_of $gate_net] getInst]
    set clock_pin [$gate findITerm CLK]
    set offset [expr {[arrival $port_driver] - [arrival $clock_pin]}]
    set target [expr {[dict get $domain_mean $domain] + [dict get $forwarded_clock_lag $port]}]
    lassign [hang $clock_pin [list $port_driver] $target $offset 1 $gate_hang_buffer $trunk_hang_radius] net pads mean
    puts [format "%s: gate %s on %s and %d delay buffers, %.1f ps at the port buffer" $port [$gate getName] $net $pads $mean]
}

# SRAM clock pins, ahead of the registers
# Every branch hung on the trunk makes the registers behind it later, which widens the lead of an
# SRAM hung before it, so the SRAMs are hung last, and the mean is taken again before the
# divided clocks and pclk are topped up against it. Where an SRAM has its own clock gate, the
# gate's delay is first taken as gate_delay, and the hang measures it. Each aims a tolerance
# early, since the clock ECO can delay an early SRAM but not speed up a late one.

foreach pair $sram_pins {
    lassign $pair iterm pin
    set offset [expr {$iterm eq $pin ? 0.0 : $gate_delay + $hang_buffer_delay}]
    lassign [hang $iterm [list $pin] [expr {$core_target - $sram_clock_lead - $hang_tolerance}] $offset 1 "" $trunk_hang_radius] net pads mean
    puts [format "%s: on %s and %d delay buffers, %.1f ps" [[$pin getInst] getName] $net $pads $mean]
}
set core_target [mean_arrival $core_sinks]
puts [format "clk_core: mean arrival %.1f ps with the SRAMs hung" $core_target]

# the gated branches load the trunk too, so the mean is taken once more and each branch that fell
# behind it gets delay buffers ahead of its gate

proc top_up {iterm measured target} {
    set pads 0
    while {[mean_arrival $measured] < $target - $::hang_tolerance && $pads < $::hang_pads} {
        lassign [centre_of [$iterm getInst]] x y
        insert_buffer -buffer_cell $::hang_pad -load_pins [list [pin_of $iterm]] -location [list $x $y] \
            -buffer_name clock_pad -net_name clock_pad
        set iterm [[[driver_of [$iterm getNet]] getInst] findITerm A]
        estimate_parasitics -placement
        incr pads
    }
    return $pads
}

set core_target [mean_arrival $core_sinks]
puts [format "clk_core: mean arrival %.1f ps with every branch hung" $core_target]
foreach domain {clk_div2 clk_div4} {
    set gate [dict get $gates $domain]
    set sinks [sinks_below [output_net $gate]]
    set pads [top_up [$gate findITerm CLK] $sinks $core_target]
    dict set domain_mean $domain [mean_arrival $sinks]
    puts [format "%s: %d more delay buffers, mean arrival %.1f ps" $domain $pads [dict get $domain_mean $domain]]
}
foreach {port domain} {mac_clk clk_div2 llr_clk clk_div4} {
    set port_driver [driver_of [[$block findBTerm $port] getNet]]
    set gate [[driver_of [[[$port_driver getInst] findITerm A] getNet]] getInst]
    set pads [top_up [$gate findITerm CLK] [list $port_driver] [expr {[dict get $domain_mean $domain] + [dict get $forwarded_clock_lag $port]}]]
    puts [format "%s: %d more delay buffers, %.1f ps at the port buffer" $port $pads [arrival $port_driver]]
}

# the register clock gates once more against the final means
if {[llength $register_gates]} {
    pad_gates $register_gates
}

# the port registers and followers once more against the final mean
foreach root [dict keys $port_roots] {
    set sinks [sinks_below [output_net $root]]
    set pads [top_up [$root findITerm A] $sinks [expr {$core_target - [dict get $port_roots $root]}]]
    puts [format "%s: %d more delay buffers, mean arrival %.1f ps" [$root getName] $pads [mean_arrival $sinks]]
}

# pclk in step with clk_core
# In shift mode both roots pass scan_clk, so the APB registers and the core registers they talk
# to must be clocked together for hold. Buffers go after the pclk mux until its registers
# reach the core registers.

set pclk_mux [$block findInst [lindex [dict keys [dict filter $clock_roots value pclk]] 0]]
set pclk_sinks [sinks_below [output_net $pclk_mux]]
set added 0
while {[mean_arrival $pclk_sinks] < $core_target - $pclk_step} {
    insert_buffer -buffer_cell $pclk_delay_buffer -net [[output_net $pclk_mux] getName] \
        -buffer_name pclk_delay -net_name pclk_delay
    estimate_parasitics -placement
    if {[incr added] > 40} {
        fail "pclk stays [format %.1f [mean_arrival $pclk_sinks]] ps behind clk_core"
    }
}
puts [format "pclk: %d delay buffers, mean arrival %.1f ps" $added [mean_arrival $pclk_sinks]]
puts [format "clk_core: mean arrival %.1f ps at the end" [mean_arrival $core_sinks]]

foreach inst [lreverse $spur_buffers] {
    set net [output_net $inst]
    if {[llength [$net getITerms]] > 1} break
    puts "[$inst getName]: nothing hangs on it, taken out"
    set register_tree [lmap tree_net $register_tree {expr {$tree_net eq $net ? [continue] : $tree_net}}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

detailed_placement
estimate_parasitics -placement

# the tree is balanced by hand, so later repairs must leave it as it is
foreach net $register_tree {
    set_dont_touch [[[driver_of $net] getInst] getName]
}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|pclk_delay|clkbuf_)} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach gate [concat [functional_gates] $spare_gates] {
    set_dont_touch [$gate getName]
}

report_clock_latency -scenes slow > $report_dir/cts_latency.txt
report_clock_latency -scenes fast >> $report_dir/cts_latency.txt
report_clock_skew -scenes slow >> $report_dir/cts_latency.txt

save_stage 10_cts
