# commands of the layout tool that plain OpenROAD lacks, by step of the flow
proc pnr_hook {step} {
    switch $step {
        opened {
            set_effort normal
            # reset gates stay as synthesized, so that the netlist of each stage can be proved
            set_opt_config -keep_reset_gates 1
            # no limit asks for buffers against crosstalk, and at the top they took some 8,000
            # buffers on the nets into and over the slices, which overflowed the global routes
            if {$::env(BLOCK_LEFS) ne ""} { set_signoff_parts -noise_cures 0 }
        }
        routed {
            # repair on extracted wires, routed again after each round, and the markers counted afresh
            repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
                -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
            detailed_route -check_only -output_drc $::out/drc.rpt
        }
        finished {
            # a ring that closes through the metal of one of the net's own pins is no fault: the
            # router reaches the long M1 clock pin of a clock gate from both ends, and routing
            # that net again gave the same ring
            with_output_to_variable faults { check_wiring -verbose }
            set real 0
            foreach line [split $faults \n] {
                if {![regexp {^(\w+) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)} $line -> kind name layer x y]} continue
                if {$kind eq "Loop" && [ring_in_pin $name $layer $x $y]} {
                    puts "ring of $name closed through its own pin at ($x, $y)"
                    continue
                }
                puts $line
                incr real
            }
            if {$real} { error "the finished layout has $real wiring faults" }
        }
    }
}

# options of the layout tool's own, by command
proc pnr_options {command} {
    switch $command {
        clock_tree_synthesis {
            # the tree builder spends skew on timing unless it is bounded
            return [list -max_skew $::clock_max_skew -no_inverters]
        }
    }
    return {}
}

# whether a point on a layer lies in a pin shape of the net
proc ring_in_pin {name layer x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        set inst [$iterm getInst]
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getOrigin]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                set rect [$box getBox]
                $transform apply $rect
                if {$px >= [$rect xMin] && $px <= [$rect xMax] && $py >= [$rect yMin] && $py <= [$rect yMax]} { return 1 }
            }
        }
    }
    return 0
}

# a register with a synchronous reset, by the mark that synthesis gives its cell's name
proc reset_register {inst} {
    string match {*$_SDFF*} [$inst getName]
}
