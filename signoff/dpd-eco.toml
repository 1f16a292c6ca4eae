# Rehearsal of a metal-only ECO on the layout of the release

include = ["signoff/dpd.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1228.toml"]
name = "dpd-eco"
design = "build/eco-saturation/design.json"

[files]
synth = "build/eco-saturation/synth/dpd.v"
def = "build/eco-saturation/flow/results/6_final.def"
gds = "build/eco-saturation/flow/results/6_final.gds"

[frozen]
start = "build/flow/results/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: the cells, their places and the fill of the release stay, and only spare cells already in the base layers are rewired"
