include = ["signoff/dpd.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1228.toml"]
design = "design.json"

[files]
synth = "build/synth/dpd.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"
