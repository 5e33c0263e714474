set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set out $::env(STAGE_OUT)
file mkdir $out
source $flow_dir/asap7.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source $flow_dir/$::env(GRADE)/$level.tcl
}

set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}

# corners: a stage names its own before it opens, else the slow one alone;
# the SRAMs have a typical view only, which stands at every corner
if {![info exists corners]} { set corners ss }
if {[llength $corners] > 1} { define_corners {*}$corners }
# a block's view of each corner lies beside its slow one, named by the corner
foreach corner $corners {
    set block_libs {}
    foreach lib $::env(BLOCK_LIBS) {
        lappend block_libs [regsub {_SS\.lib$} $lib _[string toupper $corner].lib]
    }
    set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS) $block_libs]
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# design, from the netlist or the previous stage
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(STAGE_IN)
    link_design $level
}

# port budgets count from the mean clock arrival once a stage starts from a built tree
read_sdc $::env(STAGE_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# tool settings that plain OpenROAD lacks, where the tool has them
if {[file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
proc run_hook {step} {
    if {[info commands pnr_hook] ne ""} { pnr_hook $step }
}
proc tool_options {command} {
    if {[info commands pnr_options] ne ""} { return [pnr_options $command] }
    return {}
}
run_hook opened

# extracted wires for the timer, through a SPEF file that stays with the stage
proc extract_wires {name} {
    global out
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$name.spef
    read_spef $out/$name.spef
}

# markers in a report of the router's checker
proc router_violations {file} {
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog -remove_cells $::physical_cells $out/$name.v
}

# cell mix: logic, buffers and inverters, flops, clock gates, macros, Vt shares
proc report_cells {file} {
    set counts [dict create total 0 buffers 0 inverters 0 flops 0 scan_flops 0 clock_gates 0 macros 0 physical 0 L 0 R 0 SL 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] ne "CORE"} {
            dict incr counts physical
            continue
        }
        dict incr counts total
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        switch -glob $name {
            BUF* - HB* { dict incr counts buffers }
            INV* { dict incr counts inverters }
            SDF* { dict incr counts scan_flops; dict incr counts flops }
            DFF* - ASYNC* { dict incr counts flops }
            ICG* { dict incr counts clock_gates }
        }
        regexp {_ASAP7_75t_(\w+)$} $name -> vt
        dict incr counts $vt
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set total [dict get $counts total]
    set handle [open $file w]
    dict for {key value} $counts { puts $handle [format "%-12s %7d" $key $value] }
    puts $handle [format "%-12s %7d" logic [expr {$total - [dict get $counts buffers] - [dict get $counts inverters]}]]
    puts $handle [format "%-12s %7.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
    puts $handle [format "%-12s %9.1f" cell_um2 [expr {$area / $dbu / $dbu}]]
    close $handle
}

proc report_stage {name} {
    global out corners
    set handle [open $out/timing.rpt w]
    puts $handle "setup wns [worst_slack -max] tns [total_negative_slack -max]"
    puts $handle "hold wns [worst_slack -min] tns [total_negative_slack -min]"
    if {[llength $corners] > 1} {
        foreach corner $corners {
            puts $handle "$corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
            puts $handle "$corner hold wns [worst_slack -min -corner $corner] tns [total_negative_slack -min -corner $corner]"
        }
    }
    close $handle
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
    report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $out/input_paths.rpt
    report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $out/output_paths.rpt
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        }
    }
    report_checks -path_delay max -from $macro_pins -group_path_count 5 -digits 1 > $out/macro_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
    report_design_area > $out/area.rpt
    report_tns
    report_wns
    report_worst_slack -min
}

# SLVT cells whose worst output slack exceeds the level's slvt_floor (ps) go back to their
# LVT twins, so that repairs keep SLVT for the paths that need it; the specification caps
# the SLVT share of cells
proc recover_slvt {} {
    if {![info exists ::slvt_floor]} return
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} continue
        set slack ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$slack eq "" || $slack < $::slvt_floor} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} continue
        lappend moves $inst $master
    }
    foreach {inst master} [expr {[info exists moves] ? $moves : {}}] {
        $inst swapMaster $master
        incr swapped
    }
    puts "recover_slvt: $swapped cells from SLVT to LVT above $::slvt_floor ps of slack"
}
