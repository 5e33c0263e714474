include = "signoff/mbr_top.limits.toml"
design = "designs/mbr_top.json"

[files]
synth = "build/mbr_top/synth/synth.v"
def = "build/mbr_top/final/final.def"
gds = "build/mbr_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"
