source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_domains.tcl

load_stage 8_scan_stitch
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook place

# placement again with the chains, from the first one
global_placement -incremental -timing_driven -density $place_density

# each functional clock gate at the centre of the pins that it clocks, so that the tree below it
# stays shallow; a gate in front of an SRAM goes to the macro's clock pin
set moves {}
set gates_in_regions {}
foreach gate [functional_gates] {
    set xs {}
    set ys {}
    foreach iterm [gate_loads $gate] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        fail "clock gate [$gate getName] clocks nothing"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$gate getLocation] old_x old_y
    lappend moves [expr {[microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
    # The legalizer keeps a cell out of a region that does not hold it, which put the packer's
    # buffer gates 20 um north of their registers' centre, at the edge of the east crossing region.
    if {[$gate getRegion] eq "NULL"} {
        foreach region [[ord::get_db_block] getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $region addInst $gate
                lappend gates_in_regions [$gate getName]
                break
            }
        }
    }
    place_inst -name [$gate getName] -location [list [microns $x] [microns $y]]
}
if {[llength $gates_in_regions]} {
    puts "clock gates into the region around their loads: [join $gates_in_regions {, }]"
}
if {[llength $moves]} {
    puts [format "%d functional clock gates to the centres of their loads, moved %.1f um on average, %.1f um at most" \
        [llength $moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
}
estimate_parasitics -placement

# a buffer at every port that switches
# The forwarded clocks already leave through the clock buffers of the RTL, so their nets are kept
# out of the port buffering to leave no second cell in the clock path.
set forwarded_clocks [get_nets {mac_clk llr_clk}]
set_dont_touch $forwarded_clocks
buffer_ports -inputs -outputs
unset_dont_touch $forwarded_clocks

# Outputs that case analysis holds in functional mode, such as the scan outputs behind their
# scan_mode gates, are passed over by the port buffering; they switch in shift mode and get
# their buffer here.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name output[$port getId] \
                -net_name output[$port getId]]
            set_dont_touch [get_name $buffer]
        }
    }
}

# slew, load and fanout; the hook also buffers scan_en, which case analysis holds in this mode
repair_design
source_hook repair
detailed_placement
check_placement -verbose -report_file_name $report_dir/placement.rpt

# supplies of the new cells
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

save_stage 9_place
write_verilog -remove_cells $tap_cell $flow_dir/9_place.v

# the copy for the equivalence check has no scan outputs, as its reference has none
foreach port [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $tap_cell $flow_dir/9_place_eq.v
