# Release 2.1 at 1228.8 MHz: return to bypass, made in metal on the layout of release 2.0

include = ["signoff/dpd.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1228.toml"]
name = "dpd-return"
design = "build/eco-return/design.json"

[files]
synth = "build/eco-return/synth/dpd.v"
def = "build/eco-return/flow/results/6_final.def"
gds = "build/eco-return/flow/results/6_final.gds"

[frozen]
start = "build/flow/results/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: the cells, their places and the fill of release 2.0 stay, and only spare cells already in the base layers are rewired"
