source [file dirname [info script]]/common.tcl

load_stage 4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps from M5 up to M9; the block is fed at its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
# M8 at the widest strap below the 1.805 um rule of two cuts, VDD and VSS alternating every 5.4 um
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
# VDD and VSS half a pitch apart on M9, so that the bump columns, one and a half pitches apart,
# alternate between the nets
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches that keep the V6 and V8 arrays at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the SRAMs bring their supplies on M4 across the whole macro, joined to the M5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_grid_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# the user-state SRAM draws as much as a 256x128 bank from an eighth of its area, and its M4 pins
# are 96 nm wide, so it gets its own dense straps on M5 to M7 down from the M8 straps over it;
# without a halo the core straps stop at its edge and the rows beside it keep theirs
define_pdn_grid -name user_state -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0 0 0 0}
add_pdn_stripe -grid user_state -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid user_state -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid user_state -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid user_state -layers {M4 M5}
add_pdn_connect -grid user_state -layers {M5 M6}
add_pdn_connect -grid user_state -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid user_state -layers {M7 M8}

pdngen
source_hook pdn

# every supply pin on its net, and each net in one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        fail "supply $net: $message"
    }
}

save_stage 5_pdn
