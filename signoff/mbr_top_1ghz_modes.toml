# the 1.0 GHz grade's modes and the 1.0 GHz slice's views
[[mode]]
name = "func"
sdc = ["constraints/mbr_top_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_top_shift.sdc"]

# the hardened slice of the grade, four copies, timed by its views of the routed layout; its own
# sign-off run is named after its configuration
[[macro]]
name = "mbr_slice"
lef = "build/1ghz/mbr_slice/views/mbr_slice.lef"
gds = "build/1ghz/mbr_slice/final/final.gds"
report = "build/signoff/mbr_slice_1ghz/report.json"
lib = { slow = "build/1ghz/mbr_slice/views/mbr_slice_SS.lib", typical = "build/1ghz/mbr_slice/views/mbr_slice_TT.lib", fast = "build/1ghz/mbr_slice/views/mbr_slice_FF.lib" }
