# Albula-DPD limits, speed grade 1474.56 MHz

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

# IR drop at the SS corner, each SRAM read every cycle: 0.9 mW at 1228.8 MHz
# is a fixed energy per read, so 1.08 mW at 1474.56 MHz
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 1.08

# functional clock, 1474.56 MHz (twelve times the 122.88 MHz base rate)
[[timing.clock]]
name = ["dpd_clk"]
modes = ["func"]
period_ns = 0.6781
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on the same pin
[[timing.clock]]
name = ["dpd_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# samples and configuration from crest-factor reduction, west; the same
# budget in time as the 1228.8 MHz grade
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# results to the interpolator, east; the same budget in time as the
# 1228.8 MHz grade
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

# the 1228.8 MHz grade's measured 56.50 mW scaled to 1474.56 MHz (67.80 mW,
# the SRAMs at 1.08 mW each), plus about 1,500 more registers for the deeper
# pipeline (4.26 mW at 2.84 uW each with their share of the clock tree) and
# the threshold recovery that the shorter period takes back (1.6 mW):
# 73.66 mW, bound at 74 mW
[[goal]]
figure = "power_mw"
max = 74.0

# the outline of the 1228.8 MHz grade, so that either grade fills the same
# slot: 2,765 sites by 395 rows, 149.310 x 106.650 um
[[goal]]
figure = "die_width_um"
min = 149.309
max = 149.311

[[goal]]
figure = "die_height_um"
min = 106.649
max = 106.651

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
