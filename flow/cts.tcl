set corners {ss ff}
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires are estimated on M5, at about a third of the platform's resistance
set_wire_rc -clock -layer M5

# the tree builder gives SRAMs a tree of their own that runs ahead of the registers,
# so their clock pins leave the net now and join the register tree after it
set macro_nets {}
set macro_pins {}
# hardened blocks stay on the tree, which balances them by the insertion delay of their views
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set macro_nets $inst [$iterm getNet]
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tool_options clock_tree_synthesis]
run_hook clock_tree

# leaf nets of the tree: driven by a tree buffer, reaching registers, with only buffers up to the port
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    lappend leaves $inst $net
}

# each SRAM gets a buffer of its own beside its clock pins, driven from the net above the
# nearest leaf of its clock, so that it is clocked with the registers of that leaf; a leaf
# that also carries an SRAM's pins and the wire to them breaks the clock slew limit
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {inst pins} $macro_pins {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {leaf net} $leaves {
        if {[ungated_root $net] ne [dict get $macro_nets $inst]} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of [[dict get $macro_nets $inst] getName] near [$inst getName]" }
    set parent [[$best findITerm A] getNet]

    # the buffer stands just outside the halo, on the side that the pins face
    set macro_box [$inst getBBox]
    set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set name [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_$name]
    $buffer setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    puts "macro clock [$inst getName]: clkbuf_$name, fed from [$parent getName]"
}
global_connect

# port budgets now follow the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/skew_tree.rpt
report_stage cts_tree
file rename -force $out/timing.rpt $out/timing_tree.rpt

# setup, then hold in every corner, shift paths included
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

estimate_parasitics -placement
report_clock_skew > $out/skew.rpt
report_stage cts
report_cells $out/cells.rpt
save_stage cts
