include = "signoff/dpd.limits.toml"
design = "design.json"

[files]
synth = "build/dpd/results/1_synth.v"
def = "build/dpd/results/6_final.def"
gds = "build/dpd/results/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
