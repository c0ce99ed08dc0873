# laypnr spends skew on timing unless bounded, and would copy the clock gates of the RTL
lappend cts_options -max_skew 50 -no_gate_clones
# laypnr builds a sink's latency as skew only when asked; the clock gates outside clk_core, which
# stay on the tree with a latency, rely on it
lappend skew_options -latency_as_skew
