source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl

set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc env_file {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name names no file"
        puts "CHECK FLOORPLAN FAIL"
        exit 1
    }
    return $::env($name)
}

set floorplan_def [env_file CHECK_FLOORPLAN_DEF]
set placed_def [env_file CHECK_PLACED_DEF]
set routed_def [env_file CHECK_ROUTED_DEF]
set spares_def [env_file CHECK_SPARES_DEF]
set limits_file [env_file CHECK_LIMITS]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

set die [$block getDieArea]
lassign [box_um $die] die_left die_bottom die_right die_top
set core [$block getCoreArea]
lassign [box_um $core] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# die shape

set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
verdict die_shape [expr {abs($aspect - $die_aspect) < 0.01 && $die_width > $die_height}] \
    [format "%.3f x %.3f um, aspect %.3f, long east to west" $die_width $die_height $aspect]
verdict outline [expr {abs($die_width - $die_size_x) < 0.001 && abs($die_height - $die_size_y) < 0.001}] \
    [format "%.3f x %.3f um against the fixed %.3f x %.3f um" $die_width $die_height $die_size_x $die_size_y]

# core and rows against the figures given with the reference, not the flow's settings
if {![info exists ::env(CHECK_CORE)] || [llength $::env(CHECK_CORE)] != 5} {
    puts "FAIL inputs: CHECK_CORE gives no left, bottom, right, top and row count"
    puts "CHECK FLOORPLAN FAIL"
    exit 1
}
lassign $::env(CHECK_CORE) fixed_left fixed_bottom fixed_right fixed_top fixed_rows
set row_ys {}
foreach row [$block getRows] {
    lappend row_ys [[$row getBBox] yMin]
}
set row_count [llength [lsort -unique -integer $row_ys]]
verdict core [expr {abs($core_left - $fixed_left) < 0.001 && abs($core_bottom - $fixed_bottom) < 0.001 &&
                    abs($core_right - $fixed_right) < 0.001 && abs($core_top - $fixed_top) < 0.001 && $row_count == $fixed_rows}] \
    [format "(%.3f, %.3f) to (%.3f, %.3f) um in %d rows against the fixed (%.3f, %.3f) to (%.3f, %.3f) um in %d rows" \
        $core_left $core_bottom $core_right $core_top $row_count $fixed_left $fixed_bottom $fixed_right $fixed_top $fixed_rows]

# utilization
# The floorplan DEF holds the synthesized cells before taps and scan, so it gives the starting
# utilization on which the core was sized. Its components are read as text, their sizes from LEF.

set start_area 0.0
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            verdict utilization 0 "$cell of $name has no LEF"
            continue
        }
        set start_area [expr {$start_area + [master_area $master]}]
    }
}
close $file
set start_utilization_found [expr {$start_area / $core_area}]
verdict utilization [expr {abs($start_utilization_found - $start_utilization) <= 0.005}] \
    [format "starting %.2f%% against %.2f%% aimed" [expr {100 * $start_utilization_found}] [expr {100 * $start_utilization}]]

# fillers are left out, so that a filled layout is judged as it was placed
set placed_area 0.0
set unplaced_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
    if {![$inst isPlaced]} { incr unplaced_cells }
}
verdict placed [expr {$unplaced_cells == 0}] "$unplaced_cells instances unplaced"
set placed_utilization [expr {$placed_area / $core_area}]
verdict utilization [expr {$placed_utilization <= $place_density}] \
    [format "placed %.2f%% with taps, scan flops and repair, against the placement density %.0f%%" \
        [expr {100 * $placed_utilization}] [expr {100 * $place_density}]]

# macros: orientation, region, facing pairs and keep-outs

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
verdict macro_count [expr {[dict size $macros] == $macro_count}] "[dict size $macros] macros of $macro_count"

proc macro {pattern} {
    foreach name [dict keys $::macros] {
        if {[string match "*$pattern.*" $name]} { return [dict get $::macros $name] }
    }
    verdict macro_region 0 "no macro for $pattern"
    return ""
}

proc centre {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

set orientation_faults {}
set status_faults {}
set outside {}
dict for {name inst} $macros {
    if {[$inst getOrient] ni $macro_orientations} { lappend orientation_faults "$name [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend status_faults "$name [$inst getPlacementStatus]" }
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} { lappend outside $name }
}
verdict macro_orientation [expr {![llength $orientation_faults]}] "[llength $orientation_faults] not in $macro_orientations $orientation_faults"
verdict macro_fixed [expr {![llength $status_faults]}] "[llength $status_faults] movable $status_faults"
verdict macro_inside [expr {![llength $outside]}] "[llength $outside] outside the core $outside"

set width_third [expr {$die_width / 3.0}]
set height_half [expr {$die_height / 2.0}]
# the IQ banks are the macros named u_iq_bank, however many the buffer has
set iq_banks {}
dict for {name inst} $macros {
    if {[regexp {(u_iq_bank\d+)\.} $name -> bank]} {
        lappend iq_banks $bank
    }
}
set iq_banks [lsort -dictionary $iq_banks]
set iq_x 0.0
set iq_lowest $die_top
foreach bank $iq_banks {
    lassign [centre [macro $bank]] x y
    set iq_x [expr {$iq_x + $x / [llength $iq_banks]}]
    set iq_lowest [expr {min($iq_lowest, $y)}]
}
verdict macro_region [expr {[llength $iq_banks] > 0 && $iq_x > $die_width / 2.0 && $iq_lowest > $height_half}] \
    [format "%d IQ banks northeast, centred at x %.1f, lowest centre at y %.1f" [llength $iq_banks] $iq_x $iq_lowest]
foreach bank {u_sym_bank0 u_sym_bank1} {
    set inst [macro $bank]
    if {$inst eq ""} continue
    lassign [centre $inst] x y
    verdict macro_region [expr {$x > $width_third / 2.0 && $x < 2.0 * $width_third && $y > $height_half}] \
        [format "%s north centre at %.1f %.1f" $bank $x $y]
}
foreach bank {u_llr_bank0 u_llr_bank1} {
    set inst [macro $bank]
    if {$inst eq ""} continue
    lassign [centre $inst] x y
    verdict macro_region [expr {$x < $width_third / 2.0}] [format "%s west at %.1f %.1f" $bank $x $y]
    verdict macro_facing [expr {[$inst getOrient] eq "R0"}] "$bank pins face west"
}
set inst [macro u_user_state]
if {$inst ne ""} {
    lassign [centre $inst] x y
    verdict macro_region [expr {$x > $width_third / 2.0 && $x < 2.0 * $width_third && $y > $die_height / 4.0 && $y < 3.0 * $die_height / 4.0}] \
        [format "u_user_state central at %.1f %.1f" $x $y]
}

# every fakeram has its pins on its west edge: in a facing pair the western bank is mirrored
if {[llength $iq_banks] % 2} {
    verdict macro_facing 0 "[llength $iq_banks] IQ banks, not a whole number of pairs"
}
foreach {west east} [concat $iq_banks {u_sym_bank0 u_sym_bank1}] {
    set a [macro $west]
    set b [macro $east]
    if {$a eq "" || $b eq ""} continue
    lassign [box_um [$a getBBox]] a_left a_bottom a_right a_top
    lassign [box_um [$b getBBox]] b_left b_bottom b_right b_top
    verdict macro_facing [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0" && $a_right < $b_left}] \
        [format "%s %s and %s %s face a channel of %.2f um" $west [$a getOrient] $east [$b getOrient] [expr {$b_left - $a_right}]]
    if {[string match u_iq_bank* $west]} {
        set channel [expr {$b_left - $a_right}]
        verdict iq_channel [expr {abs($channel - $iq_channel) <= $macro_grid_x / 2.0 + 0.001}] \
            [format "%s and %s %.3f um apart, set at %.3f um" $west $east $channel $iq_channel]
    }
}

# Where the IQ row starts from the west, the east strip is what the row leaves, and it is held to
# the width that the trial route set. A row against the east strip gives way on a narrow die.
if {$iq_row_anchor eq "west" && [llength $iq_banks]} {
    set iq_east [lindex [box_um [[macro [lindex $iq_banks end]] getBBox]] 2]
    set strip [expr {$core_right - $iq_east}]
    verdict east_strip [expr {abs($strip - $east_strip) <= $macro_grid_x / 2.0 + 0.001}] \
        [format "%.3f um from the IQ banks to the core edge, set at %.3f um" $strip $east_strip]
}

set keepout_faults 0
set keepout_example ""
set halo [expr {round($macro_halo * $unit)}]
dict for {name macro_inst} $macros {
    set box [$macro_inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
            incr keepout_faults
            set keepout_example "([$inst getName] in the halo of $name)"
        }
    }
}
verdict keepout [expr {$keepout_faults == 0}] "$keepout_faults cells within $macro_halo um of a macro $keepout_example"

# pins: edge by prefix, layer by edge, clock and reset at the southwest corner

set tolerance 0.001
proc pin_place {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [list {*}[box_um $box] [[$box getTechLayer] getName]]
        }
    }
    return $found
}

proc pin_edge {left bottom right top} {
    global die_left die_bottom die_right die_top tolerance
    if {$top >= $die_top - $tolerance} { return north }
    if {$bottom <= $die_bottom + $tolerance} { return south }
    if {$right >= $die_right - $tolerance} { return east }
    if {$left <= $die_left + $tolerance} { return west }
    return inside
}

set edge_faults {}
set layer_faults {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes [pin_place $bterm]
    if {![llength $shapes]} {
        lappend unplaced $name
        continue
    }
    lassign [lindex $shapes 0] left bottom right top layer
    set edge [pin_edge $left $bottom $right $top]
    set wanted ""
    foreach {prefix side} $pin_edges {
        if {[string match $prefix* $name]} { set wanted $side; break }
    }
    if {$wanted ne "" && $edge ne $wanted} {
        lappend edge_faults "$name on $edge"
    }
    set wanted_layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $wanted_layer} {
        lappend layer_faults "$name on $layer"
    }
    if {$name in {clk_core rst_core_n}} {
        set distance [expr {hypot(($left + $right) / 2 - $die_left, ($bottom + $top) / 2 - $die_bottom)}]
        verdict clock_corner [expr {$distance <= $clock_corner_distance}] \
            [format "%s %.2f um from the southwest corner" $name $distance]
    }
}
verdict pin_side [expr {![llength $edge_faults] && ![llength $unplaced]}] \
    "[llength $edge_faults] on a wrong edge [lrange $edge_faults 0 4], [llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict pin_layer [expr {![llength $layer_faults]}] "[llength $layer_faults] on a wrong layer [lrange $layer_faults 0 4]"

# routing layers

set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set limits_top ""
set file [open $limits_file]
regexp {\ntop_layer\s*=\s*"([^"]+)"} [read $file] -> limits_top
close $file
verdict routing_layers [expr {$limits_top eq $top_signal_layer && [lindex [split $signal_layers -] end] eq $top_signal_layer}] \
    "signals up to $top_signal_layer, the limits give $limits_top"
set high_wires 0
set decoder [odb::dbWireDecoder]
set wire_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in $wire_steps && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach shape [pin_place $bterm] {
        if {[[[$db getTech] findLayer [lindex $shape 4]] getRoutingLevel] > $top_level} { incr high_pins }
    }
}
verdict routing_layers [expr {$high_wires == 0 && $high_pins == 0}] "$high_wires signal wires and $high_pins pins above $top_signal_layer"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
            }
        }
    }
    verdict power_layers [expr {[dict exists $layers M8] && [dict exists $layers M9]}] \
        "$supply straps on [lsort [dict keys $layers]]"
}

# scan chains: traced from each scan_in port through SI and QN to its scan_out port

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL" && $iterm ne ""} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return unclocked }
        set driver [driver_of $net]
        if {$driver eq ""} { return unclocked }
        set source [$driver getInst]
        foreach {root domain} $::clock_roots {
            if {[$source getName] eq $root} { return $domain }
        }
        set iterm ""
        foreach input {CLK A} {
            set candidate [$source findITerm $input]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
    }
    return unclocked
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# the next SI pin or the scan_out port on a net, looking through buffers and inverters that
# repair may have put into the chain, and through the scan_mode gate in front of each scan_out
proc next_link {net port {depth 0}} {
    if {$depth > 8} { return {} }
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
        return [list port ""]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set through [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        set output_gate [expr {[string match {scan_out_gate_*} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
        if {![$iterm isInputSignal] || !($through || $output_gate)} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_link [$out getNet] $port [expr {$depth + 1}]]
                if {[llength $found]} { return $found }
            }
        }
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
}

set chained 0
set chains_found 0
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set wanted_domain [lindex $scan_chain_clocks $chain]
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        verdict chain_ports 0 "chain $chain has no scan ports"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_link $net "$scan_out_port\[$chain\]"] kind next
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} break
        incr length
        dict incr domains [clock_domain $next]
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        verdict chain_ports 0 "chain $chain does not reach $scan_out_port\[$chain\] after $length flops"
        continue
    }
    incr chains_found
    incr chained $length
    dict lappend chain_lengths $wanted_domain $length
    verdict chain_domain [expr {[dict keys $domains] eq [list $wanted_domain]}] "chain $chain: $length flops on $domains, planned $wanted_domain"
    if {$last ne ""} {
        verdict chain_end [expr {![string match $sync_first_stage_pattern [$last getName]]}] "chain $chain ends on [$last getName]"
    }
}
verdict chain_count [expr {$chains_found == $scan_chain_count}] "$chains_found chains of $scan_chain_count"
verdict chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
dict for {domain lengths} $chain_lengths {
    if {[llength $lengths] < 2} continue
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict chain_balance [expr {$longest - $shortest <= 1}] "[llength $lengths] $domain chains of $shortest to $longest flops"
}

# spare cells and version tie pairs in the routed database, read as text: every kind in its
# planned number, each spare on the cell and Vt of its set, each cell FIXED where the spares stage
# put it

proc def_components {path} {
    set found {}
    set in_components 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> ::def_units
        if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
        if {[regexp {^END COMPONENTS} $line]} break
        if {!$in_components || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} continue
        set name [string map {\\ {}} $name]
        if {![string match spare_* $name] && ![string match *.version_tie* $name]} continue
        set status ""
        set place ""
        regexp {\+\s+(FIXED|PLACED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?} $line -> status place
        dict set found $name [list $cell $status [string trim $place]]
    }
    close $file
    return $found
}

set recorded [def_components $spares_def]
set routed [def_components $routed_def]
if {![dict size $routed] || ![dict size $recorded]} {
    verdict spares 0 "no spare or tie cell read from $routed_def or $spares_def"
}
set planned {}
set grid [spare_grid_points $core_left $core_bottom $core_right $core_top]
foreach kind [concat [grid_group] tie] {
    dict incr planned [spare_cell $kind grid] [llength $grid]
}
dict for {kind count} [local_need] {
    dict incr planned [spare_cell $kind local] $count
}
set local [local_groups]
dict incr planned [spare_cell tie local] [llength $local]

set found {}
set loose {}
set off_cell {}
dict for {name entry} $routed {
    if {![string match spare_* $name]} continue
    lassign $entry cell status
    dict incr found $cell
    if {$status ne "FIXED"} { lappend loose "$name $status" }
    if {[regexp {^spare_(grid|local)\d+_tie$} $name -> spare_set]} {
        set wanted [spare_cell tie $spare_set]
    } elseif {[regexp {^spare_(grid|local)\d+_([a-z0-9]+)_\d+$} $name -> spare_set kind] && [dict exists $spare_masters $kind]} {
        set wanted [spare_cell $kind $spare_set]
    } else {
        set wanted "a planned spare"
    }
    if {$cell ne $wanted} { lappend off_cell "$name $cell, not $wanted" }
}
set missed {}
foreach cell [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
    set want [expr {[dict exists $planned $cell] ? [dict get $planned $cell] : 0}]
    set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
    if {$want != $have} { lappend missed "$cell $have of $want" }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $found]]
proc listed {items} {
    expr {[llength $items] ? [join [lrange $items 0 4] ", "] : "none"}
}
verdict spares [expr {![llength $missed] && ![llength $loose]}] \
    "$spare_count spare cells of [tcl::mathop::+ 0 {*}[dict values $planned]] planned in [llength $grid] grid and [llength $local] local groups;\
    kinds off: [listed $missed]; not FIXED: [listed $loose]"
verdict spare_vt [expr {![llength $off_cell]}] \
    "each spare on the cell of its kind and set, the local set's logic in the _${spare_local_flavor} flavour; off: [listed $off_cell]"

set pairs {}
dict for {name entry} $routed {
    if {[regexp {version_tie\[(\d+)\]\.u_tie_pair\.u_tie_(high|low)$} $name -> bit side]} {
        dict set pairs $bit $side $entry
    }
}
set pair_faults {}
set tie_cells 0
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
        lappend pair_faults "bit $bit lacks a cell"
        incr tie_cells [expr {[dict exists $pairs $bit] ? [dict size [dict get $pairs $bit]] : 0}]
        continue
    }
    incr tie_cells 2
    lassign [dict get $pairs $bit high] high_cell high_status high_place
    lassign [dict get $pairs $bit low] low_cell low_status low_place
    regexp {\(\s*(-?\d+)\s+(-?\d+)} $high_place -> high_x high_y
    regexp {\(\s*(-?\d+)\s+(-?\d+)} $low_place -> low_x low_y
    set high_width [expr {round([um [[$db findMaster $high_cell] getWidth]] * $def_units)}]
    set low_width [expr {round([um [[$db findMaster $low_cell] getWidth]] * $def_units)}]
    set abutting [expr {$high_y == $low_y && ($high_x + $high_width == $low_x || $low_x + $low_width == $high_x)}]
    if {$high_cell ne "TIEHIx1_ASAP7_75t_R" || $low_cell ne "TIELOx1_ASAP7_75t_R" || $high_status ne "FIXED" \
        || $low_status ne "FIXED" || !$abutting} {
        lappend pair_faults "bit $bit $high_cell $high_status and $low_cell $low_status, side by side $abutting"
    }
}
verdict tie_pairs [expr {$tie_cells == 16 && ![llength $pair_faults]}] \
    "$tie_cells of 16 tie cells; pairs apart, unfixed or missing a cell: [listed $pair_faults]"

set moved {}
dict for {name entry} $recorded {
    if {![string match spare_* $name] && ![string match *version_tie* $name]} continue
    if {![dict exists $routed $name]} {
        lappend moved "$name removed"
    } elseif {[lindex [dict get $routed $name] 2] ne [lindex $entry 2] || [lindex [dict get $routed $name] 0] ne [lindex $entry 0]} {
        lappend moved "$name now [dict get $routed $name]"
    }
}
verdict spare_place [expr {![llength $moved]}] \
    "[dict size $recorded] spare and tie cells of the spares stage; moved, resized, swapped or removed since: [listed $moved]"

if {$failures} {
    puts "CHECK FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
