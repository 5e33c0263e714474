set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# every row filled, fillers joined to the supplies
# a gap takes fillers of its neighbours' threshold voltage
filler_placement [lsearch -all -inline $physical_cells FILLER*]
global_connect
check_placement -verbose

drt::check_drc -output_file $out/drc.rpt
set violations [router_violations $out/drc.rpt]
puts "router violations: $violations"
run_hook finished

# the database and DEF go out before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::physical_cells $out/final.v
write_verilog $out/final_physical.v

extract_wires final
report_clock_skew > $out/skew.rpt
report_stage final
report_cells $out/cells.rpt
if {$violations} { error "$violations router violations" }
