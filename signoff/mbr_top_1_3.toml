include = ["signoff/mbr_top.limits.toml", "signoff/mbr_top_modes.toml", "signoff/mbr_top_common.toml"]
design = "designs/mbr_top_1_3.json"

# the synthesis of the rtl with both releases' patches, and release 1.2's routed top after
# release 1.3's ECO
[files]
synth = "build/eco13/synth/synth.v"
def = "build/eco13/final/final.def"
gds = "build/eco13/final/final.gds"

# release 1.2's final top, which make rebuilds from the frozen rtl and scripts and release
# 1.2's ECO; release 1.3's change is made in metal alone, so the base layers stay too
[frozen]
start = "build/eco/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.3 keeps the register file's answer through a core reset: two reset pins of its read data logic join their gates' other inputs, in metal alone on the routed top of release 1.2"

# the ECO's own goals, twice the estimates of the ECO plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12
