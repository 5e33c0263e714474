# times in ps, as in the ASAP7 libraries

# the slices' register files, which only the flat netlist links, have a typical view only,
# so they take the slice's own derate in every mode of either grade
set regfiles [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfiles] == 0} {
    error "no fakeregfile_128x64 among the linked libraries"
}
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late 1.10 -cell_delay $regfiles
