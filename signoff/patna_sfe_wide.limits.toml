# PATNA-SFE wide-IQ derivative sign-off limits, from the specification: release 3.1's block, ports,
# pins, outline and 1.0 GHz constraints, with the IQ buffer in two 256x256 macros; every other bar
# is the 1.0 GHz grade's
kind = "block"
kit = "asap7"

# planned size: about 24,000 cells at the syntheses of releases 1.1 to 3.1, whose RTL the derivative
# keeps but for its PRB buffer; twice that, since synthesis settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis: the requirements give none for a 256x256, so each takes the
# two 256x128 banks that it replaces (4 mW each), at the same bits per second
[power.macro_mw]
fakeram7_256x256 = 8.0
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

# the outline of releases 1.1 to 3.1, 220.86 by 110.43 um, kept so that the derivative drops into
# the same place in its chip
[[goal]]
figure = "die_area_um2"
min = 24380.0
max = 24400.0
