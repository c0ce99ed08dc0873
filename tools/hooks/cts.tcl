# laypnr spends skew on timing unless bounded, and would copy the clock gates of the RTL. Its
# own skew adds to what the hung branches and the port lead take of the domain's 80 ps, and under
# a bound of 50 ps the register tree with the larger leaves took 33 ps, so it is bounded at 20.
lappend cts_options -max_skew 20 -no_gate_clones
# the slew that leaf clusters are filled up to
lappend leaf_options -max_slew $::clock_sink_slew
# laypnr builds a sink's latency as skew only when asked; the clock gates outside clk_core, which
# stay on the tree with a latency, rely on it
lappend skew_options -latency_as_skew
