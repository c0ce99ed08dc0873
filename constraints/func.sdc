if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set clock_block u_clocks

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_div2 and clk_div4
# The divider gates pass one clk_core pulse in two or in four, so each divided clock is high for
# half a core period and rises with a core edge.
create_generated_clock -name clk_div2 -master_clock clk_core -edges {1 2 5} \
    -source [get_pins $clock_block.u_div2_gate.u_icg/CLK] [get_pins $clock_block.u_div2_gate.u_icg/GCLK]
create_generated_clock -name clk_div4 -master_clock clk_core -edges {1 2 9} \
    -source [get_pins $clock_block.u_div4_gate.u_icg/CLK] [get_pins $clock_block.u_div4_gate.u_icg/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# forwarded clocks at their ports
create_generated_clock -name mac_clk -master_clock clk_core -edges {1 2 5} \
    -source [get_pins $clock_block.u_mac_gate.u_icg/CLK] [get_ports mac_clk]
create_generated_clock -name llr_clk -master_clock clk_core -edges {1 2 9} \
    -source [get_pins $clock_block.u_llr_gate.u_icg/CLK] [get_ports llr_clk]
set_clock_uncertainty -setup 60 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [get_clocks mac_clk]
set_clock_uncertainty -setup 120 [get_clocks llr_clk]
set_clock_uncertainty -hold 10 [get_clocks llr_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# every SRAM macro of the build, whichever memory set it has
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test inputs
# Functional mode: the root muxes pass clk_core and pclk, and the divider gates take their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop loads D and every functional clock gate takes its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# equalizer streams
set core_reference [at_mean_arrival clk_core]
set equalizer_inputs [get_ports {eq_*_tdata[*] eq_*_tvalid eq_*_tlast eq_*_tuser[*]}]
set equalizer_outputs [get_ports {eq_*_tready}]
set_input_delay {*}$core_reference -max 450 $equalizer_inputs
set_input_delay {*}$core_reference -min 0 $equalizer_inputs
set_output_delay {*}$core_reference -max 450 $equalizer_outputs
set_output_delay {*}$core_reference -min 0 $equalizer_outputs

# llr stream, against llr_clk at its pin
set llr_inputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast llr_tuser[*]}]
set_input_delay -clock llr_clk -max 1800 $llr_inputs
set_input_delay -clock llr_clk -min 0 $llr_inputs
set_output_delay -clock llr_clk -max 1800 [get_ports llr_tready]
set_output_delay -clock llr_clk -min 0 [get_ports llr_tready]

# mac stream, against mac_clk at its pin
set mac_outputs [get_ports {mac_tdata[*] mac_tvalid mac_tlast mac_tuser[*]}]
set_output_delay -clock mac_clk -max 1000 $mac_outputs
set_output_delay -clock mac_clk -min 0 $mac_outputs
set_input_delay -clock mac_clk -max 1000 [get_ports mac_tready]
set_input_delay -clock mac_clk -min 0 [get_ports mac_tready]

# apb
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# pclk crossings
# The APB handshake enters clk_core through two-flop synchronizers, with its address and data held
# until the synchronized request is seen. Bound the wires to one core period, so the held word
# settles before the request is sampled; hold has no meaning across unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The acknowledge and the read word go back to pclk the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous resets
# rst_core_n and presetn are asynchronous and each reaches only the first stage of its
# synchronizer. Bound the wire to one core period; hold has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# scan ports
# scan_in reaches only the SI pins, which load nothing while scan_en is held low. It is bounded
# like an asynchronous input so that a chain head never sits far from its port.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out needs no constraint here: its gate holds it low while scan_mode is low.
