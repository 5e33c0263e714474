source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# sites kept free beside the cells of crowded units, as the level lists them
if {[info exists place_padding]} {
    foreach {pattern sites} $place_padding {
        set padded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName] }
        }
        set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
        puts "padding: [llength $padded] cells of $pattern, $sites sites a side"
    }
}

# first placement, for the stitching by location
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl

# placement with timing and routes in view; a level with a congestion aim has the placer
# judge routes at the capacity that its global route will have
set routability {}
if {[info exists place_congestion_aim]} {
    set_global_routing_layer_adjustment $signal_layers 0.25
    set routability [list -routability_target_rc_metric $place_congestion_aim]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability
run_hook placed

# a buffer at every port that switches; the nets between ports and buffers are held,
# since later repairs would else take some of these buffers out again
buffer_ports
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# repair, with a buffer tree on scan_en and on pins held by case analysis
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
if {[info exists slvt_floor]} {
    recover_slvt
    repair_timing -setup
}
detailed_placement
improve_placement
check_placement -verbose

# timing and congestion at placement
estimate_parasitics -placement
report_stage place
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $out/congestion.rpt -allow_congestion
report_cells $out/cells.rpt
save_stage place
