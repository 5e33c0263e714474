include = ["signoff/mbr_top.limits.toml", "signoff/mbr_top_modes.toml", "signoff/mbr_top_common.toml"]
design = "designs/mbr_top_eco.json"

# the patched rtl's synthesis, and the routed top of release 1.1 after the ECO
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

# release 1.1's final top, which make rebuilds from the frozen rtl and scripts
[frozen]
start = "build/mbr_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds the error response to undecoded APB addresses as new cells on the routed top of release 1.1"

# the ECO's own goals, twice the estimates of the ECO plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 120
