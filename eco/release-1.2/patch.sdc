create_clock -name clk_core -period 1000 [get_ports clk]

# Input delays are the arrivals on release 1.1's routed database at SS, less the clock's own
# insertion of about 310 ps: the mode settles last, the average sum ripples to bit 11 by 540 ps,
# and the read word ahead of the response register by 645 ps.
set_input_delay 730 -clock clk_core [get_ports {mode[*]}]
set_input_delay 540 -clock clk_core [get_ports {new_average[*]}]
set_input_delay 645 -clock clk_core [get_ports {rdata_old[*] error_old}]
set_input_delay 110 -clock clk_core [get_ports {scan_en scan_mode reset_bypass reset_active_n stage6_n average11_n
    difference_n[*] cfg_shift_n[*] cfg_low_n[*] cfg_high_n[*] access_state_n[*] access_write_n access_address_n[*]
    state_read_n state_done_n run_active_n}]
set_output_delay 40 -clock clk_core [all_outputs]
