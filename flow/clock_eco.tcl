source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# functional mode alone, whose arrivals the tree was balanced by
set ::clock_tree_built 1
set stage 15_clock_eco
load_corners 14_fill
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# clock arrivals on the extracted routes

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / max(1, [llength $pins])}
}

# Routed clock wires come out faster than the placement estimates by which the tree was
# balanced, most on the long wires to the SRAM clock pins. Each SRAM and divider gate that is
# early by a whole delay buffer or more gets as many as fit ahead of the pin that was hung.
proc clock_corrections {} {
    set core_mean [mean_arrival [register_clock_pins clk_core]]
    set corrections {}
    set lines [list [format "clk_core mean %.1f ps" $core_mean]]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set excess [expr {$core_mean - $::sram_clock_lead - [get_property $pin arrival_max_rise]}]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        # behind its own clock gate, the gate's clock pin is the one that was hung
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $input]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        }
        lappend lines [format "%-36s %+6.1f ps against %.0f ahead" [get_full_name $pin] $excess $::sram_clock_lead]
        if {$excess >= $::eco_pad_delay} {
            lappend corrections [get_full_name $input] [expr {int($excess / $::eco_pad_delay)}]
        }
    }
    foreach {name domain} $::clock_roots {
        if {$domain ni {clk_div2 clk_div4}} continue
        set excess [expr {$core_mean - [mean_arrival [register_clock_pins $domain]]}]
        lappend lines [format "%-36s %+6.1f ps against clk_core" $domain $excess]
        if {$excess >= $::eco_pad_delay} {
            lappend corrections $name/CLK [expr {int($excess / $::eco_pad_delay)}]
        }
    }
    set report [open $::report_dir/eco_clock.txt a]
    puts $report [join $lines \n]
    close $report
    return $corrections
}

proc add_pads {corrections} {
    foreach {load count} $corrections {
        set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects [get_pins $load]]]]
        set box [$inst getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        unset_dont_touch [$inst getName]
        for {set pad 0} {$pad < $count} {incr pad} {
            set buffer [insert_buffer -buffer_cell $::hang_pad -load_pins [list [get_pins $load]] -location $location \
                -buffer_name clock_pad -net_name clock_pad]
            set_dont_touch [get_name $buffer]
        }
        set_dont_touch [$inst getName]
    }
}

set eco_pad_delay 17.5
file delete -force $report_dir/eco_clock.txt

extract $stage
set corrections [clock_corrections]
if {[llength $corrections]} {
    puts "delay buffers ahead of clock pins: $corrections"
    route_round {add_pads $corrections}
    clock_corrections
}

save_stage $stage
