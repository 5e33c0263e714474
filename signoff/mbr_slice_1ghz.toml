include = "signoff/mbr_slice_1ghz.limits.toml"
design = "designs/mbr_slice_1ghz.json"

# the 0.9 GHz grade's final slice, whose outline and pins the chip's floorplan holds
[frozen]
start = "build/mbr_slice/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade takes the 0.9 GHz grade's place in the chip's floorplan, with the same outline, ports and pins"

[files]
synth = "build/1ghz/mbr_slice/synth/synth.v"
def = "build/1ghz/mbr_slice/final/final.def"
gds = "build/1ghz/mbr_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbr_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_slice_shift.sdc"]

# port budgets of the partition at 1.0 GHz, derived in the specification's budget section
[[timing.port]]
name = "*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/sram/fakeregfile_128x64.lib", typical = "build/sram/fakeregfile_128x64.lib", fast = "build/sram/fakeregfile_128x64.lib" }

# the top's testbench, which tests the slice where it stands, builds the park SRAMs too
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = { slow = "build/sram/fakeram_256x64.lib", typical = "build/sram/fakeram_256x64.lib", fast = "build/sram/fakeram_256x64.lib" }

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the port matches the top's scan control; the slice has no reset synchronizer or test mux for it to select"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
