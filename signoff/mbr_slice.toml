include = "signoff/mbr_slice.limits.toml"
design = "designs/mbr_slice.json"

[files]
synth = "build/mbr_slice/synth/synth.v"
def = "build/mbr_slice/final/final.def"
gds = "build/mbr_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
