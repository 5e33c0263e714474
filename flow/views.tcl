set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# technology, cells and macros of one corner; the SRAMs have a typical view only
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
set block_libs {}
foreach lib $::env(BLOCK_LIBS) {
    lappend block_libs [regsub {_SS\.lib$} $lib _$corner.lib]
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $block_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# constraints without the driving cells, which write_timing_model would add to every arc
set source [open $::env(STAGE_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $out/${level}_views.sdc
set copy [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
}
close $copy

# stages from the clock tree on are timed with the tree, so the port budgets count from its mean arrival
set stage [file rootname [file tail $::env(STAGE_IN)]]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: extracted once the block is routed, estimated before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # the timer sees extracted wires only once they are read back as SPEF
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/${level}_$corner.spef
    read_spef $out/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}

# views
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_checks -path_delay min_max -digits 1 > $out/${level}_$corner.paths.rpt
