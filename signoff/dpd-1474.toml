include = ["signoff/dpd-1474.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1474.toml"]
design = "design-1474.json"

[files]
synth = "build/1474/synth/dpd.v"
def = "build/1474/flow/results/6_final.def"
gds = "build/1474/flow/results/6_final.gds"
