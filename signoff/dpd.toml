include = ["signoff/dpd.limits.toml", "signoff/dpd.block.toml"]
design = "design.json"

[files]
synth = "build/synth/dpd.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"
