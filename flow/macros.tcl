source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc macro_width {name} { microns [[[find_macro $name] getMaster] getWidth] }
proc macro_height {name} { microns [[[find_macro $name] getMaster] getHeight] }

# lower left corner on the shared grid of rows, sites and the M4/M5 tracks of the macro pins
proc put {name x y orientation} {
    set inst [find_macro $name]
    set x [snap $x $::macro_grid_x]
    set y [snap $y $::macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# top edge of the north macros, below the band that holds the equalizer ingress
set north_top [expr {$core_top - $north_band}]

# the symbol pair sits between the LLR banks and the IQ banks, with at least the halo and one
# grid step on each side; on a narrow die the IQ banks give way east, into the east strip

set llr_width [macro_width u_llr_bank0]
set llr_height [macro_height u_llr_bank0]
set sym_width [macro_width u_sym_bank0]
set sym_height [macro_height u_sym_bank0]

# the IQ banks are the buffer's u_iq_bank macros, taken in name order as facing pairs
set iq_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_buffer.u_iq_bank* [$inst getName]]} {
        lappend iq_banks [join [lrange [split [$inst getName] .] 0 end-1] .]
    }
}
set iq_banks [lsort -dictionary $iq_banks]
if {![llength $iq_banks] || [llength $iq_banks] % 2} {
    fail "[llength $iq_banks] IQ banks, not a whole number of pairs"
}
set iq_pairs [expr {[llength $iq_banks] / 2}]
set iq_width [macro_width [lindex $iq_banks 0]]
set iq_height [macro_height [lindex $iq_banks 0]]
set llr_right [expr {$core_left + $west_strip + $llr_width}]
set side_gap [expr {$macro_halo + $macro_grid_x}]
set iq_row [expr {[llength $iq_banks] * $iq_width + $iq_pairs * $iq_channel + ($iq_pairs - 1) * $iq_pair_gap}]
set iq_left_least [expr {$llr_right + 2.0 * ($sym_width + $side_gap) + $sym_channel}]

# IQ banks in the northeast, in facing pairs (MY pins east, R0 pins west) round a channel each,
# with the east strip left for the compressor and the packer

set iq_y [snap_down [expr {$north_top - $iq_height}] $macro_grid_y]
if {$iq_row_anchor eq "west"} {
    # from the first grid step clear of the symbol pair, eastward; the strip takes what is left
    set x [expr {ceil($iq_left_least / $macro_grid_x - 1e-9) * $macro_grid_x}]
    foreach {west east} $iq_banks {
        lassign [put $west $x $iq_y MY] x
        if {$west eq [lindex $iq_banks 0]} {
            set iq_left $x
        }
        set x [expr {$x + $iq_width + $iq_channel}]
        lassign [put $east $x $iq_y R0] x
        set x [expr {$x + $iq_width + $iq_pair_gap}]
    }
} else {
    set iq_right [expr {max($core_right - $east_strip, $iq_left_least + $iq_row + 2.0 * $macro_grid_x)}]
    set x [expr {$iq_right - $iq_width}]
    foreach {east west} [lreverse $iq_banks] {
        lassign [put $east $x $iq_y R0] x
        set x [expr {$x - $iq_channel - $iq_width}]
        lassign [put $west $x $iq_y MY] iq_left
        set x [expr {$iq_left - $iq_pair_gap - $iq_width}]
    }
}
foreach {west east} $iq_banks {
    puts [format "%s and %s: channel %.3f um, set at %.3f um" $west $east \
        [expr {[microns [[[find_macro $east] getBBox] xMin]] - [microns [[[find_macro $west] getBBox] xMax]]}] $iq_channel]
}
puts [format "east strip %.3f um%s" [expr {$core_right - [microns [[[find_macro [lindex $iq_banks end]] getBBox] xMax]]}] \
    [expr {$iq_row_anchor eq "west" ? ", what the row leaves" : [format ", set at %.3f um" $east_strip]}]]

# LLR banks in the west, pins facing the LLR capture strip, one above the other round a channel
# that carries the LLR path east

set llr_channel [expr {2.0 * $macro_grid_y}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
set llr_x [expr {$core_left + $west_strip}]
put u_llr_bank0 $llr_x [expr {$core_middle + $llr_channel / 2.0}] R0
lassign [put u_llr_bank1 $llr_x [expr {$core_middle - $llr_channel / 2.0 - $llr_height}] R0] llr_x
set llr_right [expr {$llr_x + $llr_width}]

# symbol banks north centre, a facing pair midway between the LLR banks and the IQ banks

set centre [expr {($llr_right + $iq_left) / 2.0}]
set sym_y [snap_down [expr {$north_top - $sym_height}] $macro_grid_y]
put u_sym_bank0 [expr {$centre - $sym_channel / 2.0 - $sym_width}] $sym_y MY
put u_sym_bank1 [expr {$centre + $sym_channel / 2.0}] $sym_y R0

# user state in the centre, clear of the symbol banks, among the SINR and decision logic

set state_width [macro_width u_user_state]
set state_height [macro_height u_user_state]
set state_y [expr {min($core_middle - $state_height / 2.0, $sym_y - 2.0 * $macro_halo - $state_height)}]

# its macro grid reaches the supplies only through the M8 straps over it, so it straddles a VDD and
# a VSS strap, its bottom edge just below a strap's centre; a 6 um macro over one strap alone
# dropped 2.9% on the other net
set strap_step [expr {$m8_strap_pitch / 2.0}]
set strap_first [expr {$core_margin + $m8_strap_offset}]
set state_y [expr {$strap_first - $m8_strap_width * 0.3 + floor(($state_y - $strap_first) / $strap_step) * $strap_step}]
while {abs($state_y / $macro_grid_y - round($state_y / $macro_grid_y)) > 1e-6} {
    set state_y [expr {$state_y - $strap_step}]
}
put u_user_state [expr {$centre - $state_width / 2.0}] $state_y R0

# legality: inside the core, no overlap with halos, allowed orientation, on the grid

set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        fail "$name has orientation [$inst getOrient]"
    }
    if {[$box yMin] % [dbu $macro_grid_y] || [$box xMin] % [dbu $macro_grid_x]} {
        fail "$name is off the macro grid"
    }
    set halo [dbu $macro_halo]
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] + $halo && [lindex $other_box 0] < [$box xMax] + $halo
            && [$box yMin] < [lindex $other_box 3] + $halo && [lindex $other_box 1] < [$box yMax] + $halo} {
            fail "$name and $other are closer than the halo"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-28s %-3s %9.3f %9.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
source_hook macros

save_stage 2_macros
