# scan_clk

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# forwarded clocks: in shift the gates hold open and the clock ports pass scan_clk out of the block
create_generated_clock -name mac_clk -source [get_ports scan_clk] -combinational [get_ports mac_clk]
# llr_clk likewise carries scan_clk out through its own gate
create_generated_clock -name llr_clk -source [get_ports scan_clk] -combinational [get_ports llr_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode

# shift: the root muxes and the divider gates pass scan_clk to every register
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input and every functional clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and derates

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# every port but the clocks and the static test inputs, against scan_clk with 40% of its period

set test_inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni {clk_core pclk scan_clk scan_mode scan_en}} { lappend test_inputs $port }
}
set test_outputs {}
foreach port [get_ports * -filter "direction == output"] {
    if {[get_name $port] ni {mac_clk llr_clk}} { lappend test_outputs $port }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $test_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $test_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $test_outputs
