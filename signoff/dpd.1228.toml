# Albula-DPD sign-off settings of the 1228.8 MHz grade, shared by the release and its ECOs

[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_shift.sdc"]

# Outline: 2,765 sites by 395 rows, 1.400:1 (doc/plan.rst, section Outline)
[[goal]]
figure = "die_width_um"
min = 149.309
max = 149.311

[[goal]]
figure = "die_height_um"
min = 106.649
max = 106.651

# The block's share of the static IR limit (doc/plan.rst, section Power grid): of the 3% that the limits give
# each rail, 1.5% is the block's and 1.5% the SoC grid's up to the block's M9 pins. ir_drop_pct is the drop of
# the worse rail, so this bound holds each rail; the ir check's items give each rail's own drop.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Setup kept at SS for late metal fixes, from release 1.2 on (doc/plan.rst, section Power and area)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The grade's latency, which the interface specification fixes at 19 cycles (section Speed grades)
[[goal]]
figure = "bench_max_latency_cycles"
min = 19
max = 19

# Release 1.2 recovery on the workload at SS (doc/plan.rst, section Power and area)
[[goal]]
figure = "power_mw"
max = 58.5

[[goal]]
figure = "cell_area_um2"
max = 6050

# The table macro of release 2.0
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
