# clocks at the block's ports
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
create_generated_clock -name mac_clk -source [get_ports clk_core] -edges {1 2 5} [get_ports mac_clk]
create_generated_clock -name llr_clk -source [get_ports clk_core] -edges {1 2 9} [get_ports llr_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group {clk_core mac_clk llr_clk} -group pclk

# equalizer
set_input_delay 450 -clock clk_core [get_ports {eq_*_tdata[*] eq_*_tvalid eq_*_tlast eq_*_tuser[*]}]
set_output_delay 450 -clock clk_core [get_ports eq_*_tready]

# demapper
set_input_delay 1800 -clock llr_clk [get_ports {llr_tdata[*] llr_tvalid llr_tlast llr_tuser[*]}]
set_output_delay 1800 -clock llr_clk [get_ports llr_tready]

# mac
set_output_delay 1000 -clock mac_clk [get_ports {mac_tdata[*] mac_tvalid mac_tlast mac_tuser[*]}]
set_input_delay 1000 -clock mac_clk [get_ports mac_tready]

# apb
set_input_delay 4000 -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay 4000 -clock pclk [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_load 10 [all_outputs]

# divided-clock interfaces
# The timing model relates every arc to clk_core, while the registers behind the MAC and demapper
# ports run on clk_div2 and clk_div4 and only launch or capture on every second or fourth core
# edge. These exceptions give each interface the period of its own clock again.
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks mac_clk]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks mac_clk]
set_multicycle_path -setup -end 2 -from [get_clocks mac_clk] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks mac_clk] -to [get_clocks clk_core]
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_clocks llr_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks llr_clk]
set_multicycle_path -setup -end 4 -from [get_clocks llr_clk] -to [get_clocks clk_core]
set_multicycle_path -hold -end 3 -from [get_clocks llr_clk] -to [get_clocks clk_core]
