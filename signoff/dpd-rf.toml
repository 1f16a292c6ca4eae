# Release 2.2: the register-file derivative at 1228.8 MHz, with the function of release 2.1 in its base layers

include = ["signoff/dpd-rf.limits.toml", "signoff/dpd.block.toml"]
design = "design-rf.json"

[files]
synth = "build/rf/synth/dpd.v"
def = "build/rf/flow/results/6_final.def"
gds = "build/rf/flow/results/6_final.gds"

# The constraints of the 1228.8 MHz grade, which take the period and find the table macro from the design file
[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_func.sdc"]
vars = { DPD_DESIGN = "design-rf.json" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_shift.sdc"]
vars = { DPD_DESIGN = "design-rf.json" }

# The two-port register file, with the testbench's model written from its Liberty pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Outline: 2,653 sites by 379 rows, 1.400:1 (doc/plan.rst, section Register-file derivative)
[[goal]]
figure = "die_width_um"
min = 143.261
max = 143.263

[[goal]]
figure = "die_height_um"
min = 102.329
max = 102.331

# Setup kept at SS for late metal fixes, as at the 1228.8 MHz grade (doc/plan.rst, section Power and area)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The latency of the 1228.8 MHz grade, which the interface specification fixes at 19 cycles (section Speed grades)
[[goal]]
figure = "bench_max_latency_cycles"
min = 19
max = 19

[[goal]]
figure = "cell_area_um2"
max = 6050
