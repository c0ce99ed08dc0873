source [file dirname [info script]]/common.tcl

load_stage 6_scan_swap
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook global_place
set block [ord::get_db_block]

# crossing regions
# Each divider gate goes to the strip on its side of the die with the registers that it clocks,
# the gate and port buffer of its forwarded clock, and the clk_core registers within a few cells
# of those registers, so that both sides of every crossing hang on one branch of the tree.
# Registers that reach many ends, such as the reset sequencer, stay free.

proc inst_of {pin} {
    [ord::get_db_block] findInst [get_full_name [get_property $pin instance]]
}

# x from, x to and y from of the macros of a pattern
proc box_of {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {![llength $boxes]} {
        fail "no macro matches $pattern"
    }
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
}

proc crossing_region {name gate port left bottom right top} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set gate_inst [$block findInst $gate]
    set members [list $gate_inst]

    set registers {}
    foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend registers [$iterm getInst]
        }
    }
    set members [concat $members $registers]

    set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lappend members $port_buffer
    foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend members [$iterm getInst]
        }
    }

    set data_pins [lmap inst $registers {get_pins [get_full_name [get_cells [$inst getName]]]/D}]
    set output_pins [lmap inst $registers {get_pins [get_full_name [get_cells [$inst getName]]]/QN}]
    set partners {}
    foreach pin [concat [get_fanin -to $data_pins -startpoints_only -levels $::region_levels] \
                     [get_fanout -from $output_pins -endpoints_only -levels $::region_levels]] {
        set inst [inst_of $pin]
        if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL" || $inst in $members} continue
        dict set partners [$inst getName] $inst
    }
    set kept 0
    dict for {partner inst} $partners {
        set reach [get_fanout -from [get_pins [get_full_name [get_cells $partner]]/QN] -endpoints_only]
        if {[llength $reach] <= $::region_partner_reach} {
            lappend members $inst
            incr kept
        }
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "%s: %d registers, %d of %d clk_core partners, x %.2f to %.2f um, y %.2f to %.2f um" $name \
        [llength $registers] $kept [dict size $partners] [microns $left] [microns $right] [microns $bottom] [microns $top]]
    return $region
}

proc registers_named {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
                lappend found $inst
                incr matched
            }
        }
        if {!$matched} {
            fail "no register matches $pattern"
        }
    }
    return $found
}

proc cells_of {pins} {
    set found {}
    foreach cell [get_cells -quiet $pins] {
        dict set found [get_full_name $cell] 1
    }
    return $found
}

# the west strip starts at the LLR banks, clear of the clock root in the corner
set core [$block getCoreArea]
set halo [dbu $macro_halo]
lassign [box_of *u_llr_bank*] llr_left llr_right llr_bottom
lassign [box_of *u_iq_bank*] iq_left iq_right
crossing_region west_crossing [dict keys [dict filter $clock_roots value clk_div4]] llr_clk \
    [$core xMin] $llr_bottom [expr {$llr_left - $halo}] [$core yMax]
# The east strip is held to the span of the mac pins and payload_reach around it, so that the
# payload word and the output stage lie beside the pins. Spread over the whole strip, the lanes
# went to its north end, 70 um from the registers that they load.
set mac_ys [lmap port [$block getBTerms] {
    expr {[string match mac_* [$port getName]] ? [lindex [$port getFirstPinLocation] 2] : [continue]}
}]
set east_bottom [expr {max([$core yMin], [tcl::mathfunc::min {*}$mac_ys] - [dbu $payload_reach])}]
set east_top [expr {min([$core yMax], [tcl::mathfunc::max {*}$mac_ys] + [dbu $payload_reach])}]
set east [crossing_region east_crossing [dict keys [dict filter $clock_roots value clk_div2]] mac_clk \
    [expr {$iq_right + $halo}] $east_bottom [$core xMax] $east_top]

# payload word
# The compressor lanes' output registers and slots, the packer's out_data registers and every cell
# between them (rounding, saturation, the slot and write muxes) join the east crossing region, so
# that the word crosses the strip and not the die: trial-1 placed the lanes south of the IQ banks
# and routed the word over 34 and 83 um to the packer. Left out, the slots went to the north end
# of the strip, and four of their clock gates came out 52 to 71 ps late (run route-7).
set launch [registers_named $payload_launch]
set capture [registers_named $payload_capture]
set pins_of {{insts pin} {lmap inst $insts {get_pins [get_full_name [get_cells [$inst getName]]]/$pin}}}
set ahead [cells_of [get_fanin -to [apply $pins_of $capture D] -only_cells]]
set between {}
foreach cell [dict keys [cells_of [get_fanout -from [apply $pins_of $launch QN] -only_cells]]] {
    set inst [$block findInst $cell]
    if {[dict exists $ahead $cell] && [$inst findITerm CLK] eq "NULL" && [$inst getRegion] eq "NULL"} {
        lappend between $inst
    }
}
foreach inst [concat $launch $capture $between] {
    if {[$inst getRegion] eq "NULL"} {
        $east addInst $inst
    }
}
puts [format "payload word in east_crossing: %d lane and slot registers, %d payload registers, %d cells between" \
    [llength $launch] [llength $capture] [llength $between]]

# a first placement, timed, for the stitching by location
global_placement -timing_driven -density $place_density

save_stage 7_global_place
