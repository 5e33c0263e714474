include = ["signoff/mbr_top_1ghz.limits.toml", "signoff/mbr_top_1ghz_modes.toml", "signoff/mbr_top_common.toml"]
design = "designs/mbr_top_1ghz.json"

# the top of the 1.0 GHz grade
[files]
synth = "build/1ghz/mbr_top/synth/synth.v"
def = "build/1ghz/mbr_top/final/final.def"
gds = "build/1ghz/mbr_top/final/final.gds"

# the 0.9 GHz grade's final top, whose outline and pins the chip's floorplan holds
[frozen]
start = "build/mbr_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade takes the 0.9 GHz grade's place in the chip's floorplan, with the same outline, ports and pins"
