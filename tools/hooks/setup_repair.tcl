# laypnr may otherwise place a crowded die again behind the tree, rebuild cones or copy
# registers, none of which the flow's setup repair allows
lappend repair_options -skip_placing_again -skip_remap -copy_registers off
set_opt_config -keep_logic 1
