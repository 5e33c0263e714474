set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_layer -verbose 1
run_hook routed

set violations [router_violations $out/drc.rpt]
puts "router violations: $violations"
save_stage route

extract_wires route
report_clock_skew > $out/skew.rpt
report_stage route
report_cells $out/cells.rpt
if {$violations} { error "$violations router violations left" }
