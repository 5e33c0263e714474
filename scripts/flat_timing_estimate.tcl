# parasitics estimated from a placed DEF, for trial runs of the flat timing before extraction
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(FLAT_BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS) $::env(FLAT_BLOCK_LIBS)] {
    read_liberty $lib
}
read_def $::env(FLAT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# mark the file, so that the flat timing takes it only for a trial
set spef [open $::env(FLAT_SPEF)]
set text [read $spef]
close $spef
set spef [open $::env(FLAT_SPEF) w]
puts $spef "// parasitics estimated from placement"
puts -nonewline $spef $text
close $spef
