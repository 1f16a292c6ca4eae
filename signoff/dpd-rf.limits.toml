# Albula-DPD limits, derivative with the two-port register file, 1228.8 MHz

kind = "block"
kit = "asap7"

# planned size, the specification's estimate of 48,000 cells; sign-off allows 1.5 times this
cells = 48000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop at the SS corner, each table macro read every cycle at the
# specification's 0.9 mW, the only figure given for a table macro
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 0.9

# functional clock, 1228.8 MHz
[[timing.clock]]
name = ["dpd_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on the same pin
[[timing.clock]]
name = ["dpd_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# samples and configuration from crest-factor reduction, west
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# results to the interpolator, east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.410]
load_ff = 5.0

# one sample per cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# input register to output register, fixed, at most 26 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 26

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the block's share of the 3% static drop; the SoC grid takes the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# the power of the 1228.8 MHz grade that it derives from
[[goal]]
figure = "power_mw"
max = 58.5

# a 1.4:1 rectangle at the starting utilization of 53%: cells by their LEF
# outlines with the scan swap (about 5,230 um2) and eight register files of
# 280.9 um2 give a die of about 2,653 sites by 379 rows (14,660 um2); the
# window holds the dies of the same grid, 7k sites by k rows, k = 377 to 381
[[goal]]
figure = "die_area_um2"
min = 14500
max = 14820

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
