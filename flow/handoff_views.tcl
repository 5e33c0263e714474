set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
file mkdir $out $work

set_thread_count $::env(THREADS)

# technology, cells, macros and blocks of one corner; the SRAMs have a typical view only
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# functional constraints without the driving cells, which write_timing_model would add to every arc
set source [open $::env(STAGE_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $work/${level}_${corner}_views.sdc
set copy [open $sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
}
close $copy

# the routed tree, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# extracted wires reach the timer through the SPEF file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
report_checks -path_delay min_max -digits 1 > $work/${level}_$corner.paths.rpt

# abstract and the netlist with supplies, once
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    write_verilog -include_pwr_gnd $out/${level}_pg.v
}
