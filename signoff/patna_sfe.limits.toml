# PATNA-SFE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: estimated at 50,000 cells, corrected to about 28,000 by the first synthesis of the
# complete design at LANES = 4, and to about 24,000 once the clock gates of release 1.1 replaced the
# enable muxes; twice that, since synthesis settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_64x28 = 0.5

# clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_div2", "mac_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_div4", "llr_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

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

# ports at SS; each interface's delay holds for both of its directions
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

# latency from the last RE of a PRB to its first word at the MAC port
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# outline at the RTL freeze of release 1.1: the 2:1 die that the 53% starting utilization gave,
# 220.86 by 110.43 um (release 1.0: 224.10 by 112.05 um)
[[goal]]
figure = "die_area_um2"
min = 24380.0
max = 24400.0
