set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
# the standard cells come first, since the first file sets the time unit (ps)
read_liberty {*}$::env(LIBS_SS) {*}$::env(MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)

# barred cells
# small drives as the platform bars them, scan flops (swapped in after the floorplan)
# and flops without a scan twin of the same function
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# sources
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes {*}$files

# registers stay as written, so that the layout and the rtl check name the same state
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# unit modules stay as groups of cells for reading paths, logic is optimized across them.
# SYNTH_UNITS keeps every module apart instead, for the area report by unit.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy -all -across -min_size 200
}

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
