# Albula-DPD sign-off settings of the 1474.56 MHz grade, shared by the release and its ECO

# Both modes' SDC take the grade's period from its design file (the shift mode for the bound on rst_n)
[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_func.sdc"]
vars = { DPD_DESIGN = "design-1474.json" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_shift.sdc"]
vars = { DPD_DESIGN = "design-1474.json" }

# Setup kept at SS for late metal fixes (doc/plan.rst, section Speed grade 1474.56 MHz)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The grade's latency, which the interface specification fixes at 23 cycles (section Speed grades)
[[goal]]
figure = "bench_max_latency_cycles"
min = 23
max = 23

# The table macro of release 2.0
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
