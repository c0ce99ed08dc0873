# laypnr spends skew on timing unless bounded, and would copy the clock gates of the RTL
lappend cts_options -max_skew 50 -no_gate_clones
