create_clock -name clk_core -period 1000

# The reset tree and the register file's flip-flops launch these early in the cycle; the new resets
# must settle in time for the counters' next-state logic, which takes about a third of the cycle.
set_input_delay 350 -clock clk_core [all_inputs]
set_output_delay 350 -clock clk_core [all_outputs]
