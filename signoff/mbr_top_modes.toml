# the 0.9 GHz grade's modes and the slice's views, which every top of that grade reads
[[mode]]
name = "func"
sdc = ["constraints/mbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_top_shift.sdc"]

# the hardened slice, four copies, timed by its views of the routed layout
[[macro]]
name = "mbr_slice"
lef = "build/mbr_slice/views/mbr_slice.lef"
gds = "build/mbr_slice/final/final.gds"
lib = { slow = "build/mbr_slice/views/mbr_slice_SS.lib", typical = "build/mbr_slice/views/mbr_slice_TT.lib", fast = "build/mbr_slice/views/mbr_slice_FF.lib" }
