set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# libraries of the corner; the macros have a typical view only
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
puts "FLAT libraries read"

# the top and the hardened blocks as their netlists
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -no_black_boxes $::env(FLAT_TOP)
puts "FLAT linked [llength [get_cells -hierarchical *]] instances"

# parasitics: the top's own, then one file for each copy of a block
foreach entry $::env(FLAT_SPEFS) {
    set path [lindex [split $entry =] 0]
    set file [lindex [split $entry =] 1]
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    puts "FLAT read_spef [expr {$path eq {} ? {top} : $path}] $file"
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# drivers without parasitics; one that drives nothing has no wire to extract
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    set loads 0
    # an output pin that is left open has the net NULL
    if {$net ne "" && $net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        incr loaded
        puts "FLAT unannotated $name"
    } else {
        incr unloaded
    }
}
puts "FLAT annotation unannotated loaded $loaded unloaded $unloaded"

# the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach file $::env(FLAT_SDC_AFTER) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 4 > $out/hold.rpt
with_output_to_variable setup { report_worst_slack -max -digits 4 }
with_output_to_variable hold { report_worst_slack -min -digits 4 }
puts "FLAT setup $mode $corner [string trim $setup]"
puts "FLAT hold $mode $corner [string trim $hold]"

# clock-pin slew at the registers and macros of every level
set worst_slew -1.0
set worst_pin none
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "FLAT clock_slew $mode $corner [llength [all_registers -clock_pins]] pins worst $worst_slew at $worst_pin"
