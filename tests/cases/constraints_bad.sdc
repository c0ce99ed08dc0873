source constraints/func.sdc

# the APB select loses its input delay, so its paths go untimed
unset_input_delay -clock pclk [get_ports apb_psel]

# a port that the block does not have
set_false_path -from [get_ports apb_pstrb]
