set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# a route that overflows stops the stage here
global_route -verbose -congestion_report_file $out/congestion.rpt

# repair on the global routes, then route again around the new cells
estimate_parasitics -global_routing
report_stage grt_first
file rename -force $out/timing.rpt $out/timing_first.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin
# a grade may also send SLVT cells with slack back to LVT here, as placement does
if {[info exists slvt_late_recovery] && $slvt_late_recovery} {
    recover_slvt
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $out/congestion.rpt

# the kit has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas -report_file $out/antenna.rpt

estimate_parasitics -global_routing
report_clock_skew > $out/skew.rpt
report_stage grt
report_cells $out/cells.rpt

# judged before detailed routing
set slack [worst_slack -max]
if {$slack < $route_entry_slack} {
    error [format "setup slack %.1f ps at global route, under %.1f: read the paths before routing" $slack $route_entry_slack]
}
save_stage grt
