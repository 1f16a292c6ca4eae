# Release 2.1 at 1474.56 MHz: return to bypass, made in metal on the layout of release 2.0

include = ["signoff/dpd-1474.limits.toml", "signoff/dpd.block.toml", "signoff/dpd.1474.toml"]
name = "dpd-1474-return"
design = "build/1474/eco-return/design.json"

[files]
synth = "build/1474/eco-return/synth/dpd.v"
def = "build/1474/eco-return/flow/results/6_final.def"
gds = "build/1474/eco-return/flow/results/6_final.gds"

[frozen]
start = "build/1474/flow/results/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: the cells, their places and the fill of release 2.0 stay, and only spare cells already in the base layers are rewired"
