set corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is unconnected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "ECO: net [$net getName] has no cell driver"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

# the global route follows the edits from here on
proc start_incremental_route {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -start_incremental
}

# the touched nets lose their wires and are routed again
proc reroute {touched} {
    global out signal_layers top_layer
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_layer -verbose 1
}

# checks, the layout's files, parasitics and the reports of the paths through the change
proc finish_eco {paths} {
    global out physical_cells
    drt::check_drc -output_file $out/drc.rpt
    set violations [router_violations $out/drc.rpt]
    puts "router violations: $violations"
    run_hook finished

    write_db $out/final.odb
    write_def $out/final.def
    write_verilog -remove_cells $physical_cells $out/final.v
    write_verilog $out/final_physical.v

    extract_wires final
    report_clock_skew > $out/skew.rpt
    report_stage final
    report_cells $out/cells.rpt
    report_checks -path_delay max {*}$paths -group_path_count 5 -digits 1 > $out/eco_paths.rpt
    report_checks -path_delay min {*}$paths -group_path_count 5 -digits 1 >> $out/eco_paths.rpt
    if {$violations} { error "$violations router violations" }
}
