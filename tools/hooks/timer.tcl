# laypnr delays a gate whose inputs share a net as if they switched together, unless told not to
set_joint_inputs [expr {$::multi_input_switching ? 1 : 0}]
