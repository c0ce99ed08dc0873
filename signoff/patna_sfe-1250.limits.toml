# PATNA-SFE 1.25 GHz speed grade sign-off limits, from the specification: the same block, its
# function, ports, pins and outline those of release 2.1, with clk_core at 1.25 GHz and the divided
# clocks following it; every other bar is the 1.0 GHz grade's
kind = "block"
kit = "asap7"

# planned size: about 24,000 cells at the first synthesis of release 1.1's gated design; twice that,
# since synthesis settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis: the requirements' figures at 1.0 GHz (4, 2.5 and 0.5 mW), taken
# up by 1.25 since each access costs the same energy and accesses come 1.25 times as often
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.125
fakeram7_64x28 = 0.625

# clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["clk_div2", "mac_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["clk_div4", "llr_clk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ports at SS; each interface's delay holds for both of its directions. The neighbours' delays are
# the requirements' own, in ns: a faster core clock does not make the equalizer, the demapper or the
# MAC faster, so the block takes the whole of the shorter period
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and static test inputs in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift: the same 40% budget as the other 100 MHz interface
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: one PRB per 48/lanes core cycles, lanes 3 or 4
[[goal]]
figure = "bench_lanes"
min = 3
max = 4

[[goal]]
figure = "prb_cycles_times_lanes"
value = "bench_prb_cycles * bench_lanes"
max = 48.0

# latency from the last RE of a PRB to its first word at the MAC port, in core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# the outline of releases 1.1 to 2.1, 220.86 by 110.43 um, kept so that the faster part drops into
# the same place in the chip
[[goal]]
figure = "die_area_um2"
min = 24380.0
max = 24400.0
