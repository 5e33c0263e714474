set level $::env(SDC_LEVEL)
set corners {ss tt ff}
set_thread_count $::env(THREADS)

# every corner at once, so that the reference register is the one nearest the mean at all
# of them; each corner reads its own block views and SPEF
define_corners {*}$corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SDC_BLOCK_LEFS)] {
    read_lef $lef
}
foreach corner $corners {
    set upper [string toupper $corner]
    set block_libs [lmap lib $::env(SDC_BLOCK_LIBS) { regsub {_SS\.lib$} $lib _$upper.lib }]
    foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS) $block_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SDC_DB)
foreach corner $corners {
    read_spef -corner $corner [regsub {_SS\.spef$} $::env(SDC_SPEF) _[string toupper $corner].spef]
}

# the mode's constraints on the routed tree, written back as plain commands
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)

# rising clock arrival at each reference register, early and late, for the budget table
set handle [open $::env(SDC_OUT)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
if {![llength $references]} { error "HANDOFF no reference pin in $::env(SDC_OUT)" }
set table [open $::env(SDC_ARRIVALS) w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    foreach corner $corners {
        with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_pins $name] }
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "HANDOFF no rising arrival at $name, $corner: $text"
        }
        puts $table "$name $corner $early $late"
    }
}
close $table
