include = ["signoff/dpd.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1228.toml"]
design = "design.json"

[files]
synth = "build/synth/dpd.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Release 1.2 recovery on the workload at SS (doc/plan.rst, section Power and area)
[[goal]]
figure = "power_mw"
max = 58.5

[[goal]]
figure = "cell_area_um2"
max = 6050
