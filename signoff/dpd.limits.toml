# Albula-DPD limits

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

# IR drop at the SS corner, each SRAM read every cycle
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 0.9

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

# outline fixed at the second RTL freeze: a 1.4:1 rectangle at the starting
# utilization of 53%, 2,765 sites by 395 rows (15,924 um2); the window holds
# the next smaller and larger die of the same grid, 7k sites by k rows, k = 394 to 396
[[goal]]
figure = "die_area_um2"
min = 15840
max = 16010

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
