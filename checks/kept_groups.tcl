set check kept-groups
source [file dirname [info script]]/common.tcl

set option [options {-loads "" -loads_1250 "" -power "" -netlist "" -def "" -gates "" -out ""} $argv]

# groups of release 3.0 that keep their clocks: name, flops (by register name), load condition,
# clock and the probe's counter; the gates column is what the gating adds
set groups {
    {u_packer.out_data {^u_packer\.out_data\[} {ending | out_free} clk_core u_packer.out_data}
    {u_packer.mac_tdata {^u_packer\.mac_tdata\[} {div_reset | mac_load & out_valid} clk_div2 u_packer.mac_tdata}
    {{u_llr.llr_capture_data, llr_capture_tag} {^u_llr\.llr_capture_(data|tag)\[} {llr_tvalid & llr_tready} clk_div4 u_llr.llr_capture_data}
    {u_buffer.llr_queue_data {^u_buffer\.llr_queue_data\[} {llr_write} clk_core u_buffer.llr_queue_data}
    {u_buffer.llr_queue_address {^u_buffer\.llr_queue_address\[} {llr_write | llr_queue_write} clk_core u_buffer.llr_queue_address}
    {{u_llr.entry_seq, entry_closed_seq, entry_closed_valid} {^u_llr\.entry_(seq|closed_seq|closed_valid)\[} {complete & (write_slot == t), each slot t} clk_core u_llr.entry_seq}
    {u_llr.entry_done {^u_llr\.entry_done\[} {core_reset | complete | llr_pop & llr_pop_discard | llr_free, each for its slot} clk_core u_llr.entry_done}
    {u_llr.prb_tag {^u_llr\.prb_tag\[} {beat & first} clk_core u_llr.prb_tag}
    {u_llr.write_base {^u_llr\.write_base\[} {core_reset | complete} clk_core u_llr.write_base}
    {{u_llr.llr_head_seq, llr_head_closed_seq} {^u_llr\.llr_head_(closed_)?seq\[} {llr_pop | bypass_empty} clk_core u_llr.llr_head_seq}
    {u_regs.response_rdata {^u_regs\.response_rdata\[} {access_finish} clk_core u_regs.response_rdata}
    {{u_apb.request_write, request_address, request_wdata} {^u_apb\.request_(write|address|wdata)[\[$]} {state == BUS_IDLE & access & active_sync & ~apb_reset} pclk u_apb.request_wdata}
    {{u_ingress.iq_head, sym_head, gn_head} {^u_ingress\.(iq|sym|gn)_head\[} {~head_valid | pop, each stream} clk_core u_ingress.iq_head}
    {{u_ingress.iq_spare, sym_spare, gn_spare} {^u_ingress\.(iq|sym|gn)_spare\[} {tvalid & tready, each stream} clk_core u_ingress.iq_spare}
    {u_ingress.re_tag {^u_ingress\.re_tag\[} {accept} clk_core u_ingress.re_tag}
    {{u_sinr.gain_sum, noise_sum} {^u_sinr\.(gain|noise)_sum\[} {re_valid} clk_core u_sinr.gain_sum}
    {{u_exponent accumulators} {^u_exponent\.(antenna|layer)\[\d\]\.bits\[} {re_valid} clk_core u_exponent.antenna}
    {u_buffer.sym_read_data {^u_buffer\.sym_read_data\[} {sym_data_valid} clk_core u_buffer.sym_read_data}
    {u_compressor.previous {^u_compressor\.previous\[} {bank_valid & bank_read & ~bank_symbols} clk_core u_compressor.previous}
    {{u_compressor.step, group, phase, re} {^u_compressor\.(step|group|phase|re)\[} {comp_start | issue} clk_core u_compressor.step}
    {u_packer.match_seq {^u_packer\.match_seq\[} {dispatch} clk_core u_packer.match_seq}
    {u_packer.header_exps {^u_packer\.header_exps\[} {dispatch_packet | take} clk_core u_packer.header_exps}
}

foreach name {-loads -loads_1250 -power -netlist -def -out} {
    if {[dict get $option $name] eq ""} {
        fail "no $name given"
    }
}
foreach name {-loads -loads_1250 -power -netlist -def} {
    if {![file exists [dict get $option $name]]} {
        fail "no file [dict get $option $name]"
    }
}

# loads counted by the probe
proc read_loads {path} {
    set loads {}
    set bench_pass 0
    foreach line [split [read_file $path] \n] {
        if {$line eq "BENCH PASS"} {
            set bench_pass 1
        } elseif {[regexp {^(BENCH FAIL|%Error)} $line]} {
            fail "$path: $line"
        } elseif {[regexp {^kept } $line]} {
            if {![regexp {^kept (\S+) loads (\d+) edges (\d+)$} $line -> name count edges]} {
                fail "$path: unread line: $line"
            }
            if {$edges == 0} {
                fail "$path: $name saw no edge of its clock in the window"
            }
            dict set loads $name [list $count $edges]
        }
    }
    if {!$bench_pass} {
        fail "$path holds no BENCH PASS"
    }
    return $loads
}
set loads [read_loads [dict get $option -loads]]
set loads_1250 [read_loads [dict get $option -loads_1250]]

# power of each register in the window, and of each leaf buffer of the tree
set flop_power {}
set leaf_power {}
set channel [open [dict get $option -power]]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header of [dict get $option -power]: $header"
}
set gate_power {}
set hang_power {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unread line of [dict get $option -power]: $line"
    }
    lassign $fields instance cell internal switching leakage total
    if {[regexp {^(SDF|DFF)} $cell]} {
        dict set flop_power [regsub {\$_.*$} $instance ""] [list $internal $total]
    } elseif {[regexp {^clkbuf_leaf_} $instance]} {
        dict set leaf_power $instance $total
    } elseif {[regexp {^clock_hang} $instance]} {
        lappend hang_power $total
    } elseif {[regexp {^ICG} $cell] && ![regexp {macro_gate|u_clocks\.|u_apb\.} $instance]} {
        lappend gate_power $total
    }
}
close $channel

# sinks of each leaf buffer in the routed layout
set leaf_of {}
set leaf_sinks {}
set channel [open [dict get $option -def]]
set in_nets 0
set connections ""
proc leaf_net {connections} {
    set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections]
    set driver ""
    foreach {match instance pin} $pins {
        if {$pin eq "Y" && [string match clkbuf_leaf_* $instance]} {
            set driver $instance
        }
    }
    if {$driver eq ""} {
        return
    }
    foreach {match instance pin} $pins {
        if {$instance eq $driver} {
            continue
        }
        set instance [string map {\\ ""} $instance]
        dict set ::leaf_of [regsub {\$_.*$} $instance ""] $driver
        dict incr ::leaf_sinks $driver
    }
}
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {[regexp {^\s+- } $line]} {
        set connections $line
        set open 1
    } elseif {$open && [regexp {^\s+\(} $line]} {
        append connections " " $line
    } else {
        if {$open} {
            leaf_net $connections
        }
        set open 0
    }
}
close $channel
if {[dict size $leaf_sinks] == 0} {
    fail "no leaf buffer of the clock tree in [dict get $option -def]"
}

# feedback muxes of the synthesized netlist: the cell on a register's D pin that reads the
# register's own output
set area {}
foreach lef $::env(SC_LEFS) {
    set macro ""
    foreach line [split [read_file $lef] \n] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
        } elseif {$macro ne "" && [regexp {^\s+SIZE (\S+) BY (\S+)} $line -> width height]} {
            dict set area $macro [expr {$width * $height}]
        }
    }
}
set driver_of {}
set inverted {}
set cells {}
set text [read_file [dict get $option -netlist]]
foreach {match cell instance pins} [regexp -all -inline {\n\s+(\w+)\s+\\?(\S+)\s+\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    foreach pin {Y QN GCLK} {
        if {[dict exists $connections $pin]} {
            dict set driver_of [dict get $connections $pin] [list $cell $connections]
        }
    }
    if {[string match INV* $cell]} {
        dict lappend inverted [dict get $connections A] [dict get $connections Y]
    }
    dict set cells [regsub {\$_.*$} $instance ""] [list $cell $connections]
}
unset text
if {![dict exists $area ICGx2_ASAP7_75t_R]} {
    fail "no size of ICGx2_ASAP7_75t_R in the cell LEFs"
}
set gate_area [dict get $area ICGx2_ASAP7_75t_R]

proc mean {values} {
    if {[llength $values] == 0} {
        fail "mean of no values"
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
# a new gate costs what a closed clk_core gate of release 3.0 and a hang buffer of its tree cost
set closed_gate [lindex [lsort -real $gate_power] 0]
set gate_cost [expr {$closed_gate + [mean $hang_power]}]

# gates added by the gating, by group name
set added {}
foreach {name count} [dict get $option -gates] {
    dict set added $name $count
}

set rows {}
foreach group $groups {
    lassign $group name pattern enable clock counter
    foreach table {loads loads_1250} {
        if {![dict exists [set $table] $counter]} {
            fail "no count of $counter in the $table log"
        }
    }
    lassign [dict get $loads $counter] loaded edges
    lassign [dict get $loads_1250 $counter] loaded_1250 edges_1250
    set flops 0
    set internal 0.0
    set total 0.0
    set leaf 0.0
    set mux 0.0
    dict for {register powers} $flop_power {
        if {![regexp $pattern $register]} {
            continue
        }
        incr flops
        set internal [expr {$internal + [lindex $powers 0]}]
        set total [expr {$total + [lindex $powers 1]}]
        if {![dict exists $leaf_of $register]} {
            fail "$register hangs on no leaf buffer of the routed layout"
        }
        set buffer [dict get $leaf_of $register]
        set leaf [expr {$leaf + [dict get $leaf_power $buffer] / [dict get $leaf_sinks $buffer]}]
        if {![dict exists $cells $register]} {
            fail "$register is not in the synthesized netlist"
        }
        set connections [lindex [dict get $cells $register] 1]
        # the flops have QN alone, so the mux reads that or its inverse
        set own [dict get $connections QN]
        set outputs [concat [list $own] [expr {[dict exists $inverted $own] ? [dict get $inverted $own] : {}}]]
        set data [dict get $connections D]
        if {[dict exists $driver_of $data]} {
            lassign [dict get $driver_of $data] data_cell data_connections
            set reads 0
            foreach net $outputs {
                if {$net in [dict values $data_connections]} {
                    set reads 1
                }
            }
            if {$reads} {
                if {![dict exists $area $data_cell]} {
                    fail "no size of $data_cell"
                }
                set mux [expr {$mux + [dict get $area $data_cell]}]
            }
        }
    }
    if {$flops == 0} {
        fail "no register of $name in [dict get $option -power]"
    }
    set gates [expr {[dict exists $added $name] ? [dict get $added $name] : 1}]
    # the slot lists have one gate a slot, each open only for its own slot
    set share [expr {double($loaded) / $edges / $gates}]
    set share_1250 [expr {double($loaded_1250) / $edges_1250 / $gates}]
    set saving [expr {($internal + $leaf) * (1.0 - $share) - $gates * $gate_cost}]
    set removed [expr {$mux - $gates * $gate_area}]
    lappend rows [list $name $flops $enable $clock $share $share_1250 $total $internal $leaf $mux $removed $saving $gates]
}

proc mw {watts} { format %.3f [expr {1000.0 * $watts}] }
proc percent {share} { format %.1f [expr {100.0 * $share}] }

set lines {}
lappend lines ".. Generated by make kept-groups (checks/kept_groups.tcl) from the probe's logs in build/gating/kept_loads and from release 3.0's release run: its power in the 1.0 GHz window, its routed layout and its synthesized netlist. Do not edit."
lappend lines ""
lappend lines ".. list-table:: Groups of release 3.0 that keep their clocks"
lappend lines "   :header-rows: 1"
lappend lines ""
foreach heading {group flops "load condition" clock "loads, 1.0 GHz" "loads, 1.25 GHz" "register power (mW)" "internal (mW)" "leaf share (mW)" "muxes (um2)" "removed less gates (um2)" "saving (mW)" "uW per um2"} {
    lappend lines [expr {$heading eq "group" ? "   * - $heading" : "     - $heading"}]
}
foreach row [lsort -real -decreasing -index 11 $rows] {
    lassign $row name flops enable clock share share_1250 total internal leaf mux removed saving gates
    set ratio [expr {$removed > 0.0 && $saving > 0.0 ? [format %.1f [expr {1.0e6 * $saving / $removed}]] : "none"}]
    lappend lines "   * - ``$name``"
    lappend lines "     - $flops"
    lappend lines "     - ``$enable``"
    lappend lines "     - $clock"
    lappend lines "     - [percent $share]%"
    lappend lines "     - [percent $share_1250]%"
    lappend lines "     - [mw $total]"
    lappend lines "     - [mw $internal]"
    lappend lines "     - [mw $leaf]"
    lappend lines "     - [format %.1f $mux]"
    lappend lines "     - [format %.1f $removed]"
    lappend lines "     - [mw $saving]"
    lappend lines "     - $ratio"
    puts [format "%-58s %4d %-8s %6.1f%% %6.1f%% %7s %7s %7s %6.1f %6.1f %7s %s" $name $flops $clock \
        [expr {100 * $share}] [expr {100 * $share_1250}] [mw $total] [mw $internal] [mw $leaf] $mux $removed [mw $saving] $ratio]
}
lappend lines ""
write_file [dict get $option -out] [join $lines \n]\n
puts [format "gate cost %.2f uW (closed gate %.2f uW, hang buffer %.2f uW), gate area %.3f um2" \
    [expr {1.0e6 * $gate_cost}] [expr {1.0e6 * $closed_gate}] [expr {1.0e6 * [mean $hang_power]}] $gate_area]
puts "$check: PASS [llength $rows] groups, written to [dict get $option -out]"
