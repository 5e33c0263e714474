include = ["signoff/mbr_top.limits.toml", "signoff/mbr_top_modes.toml", "signoff/mbr_top_common.toml"]
design = "designs/mbr_top.json"

[files]
synth = "build/mbr_top/synth/synth.v"
def = "build/mbr_top/final/final.def"
gds = "build/mbr_top/final/final.gds"

# release 1.1: the top's own logic within the specification's plan of cells at synthesis
[[goal]]
figure = "synth_cells"
max = 44000
