# commands of the layout tool that plain OpenROAD lacks, by step of the flow
proc pnr_hook {step} {
    switch $step {
        opened {
            set_effort normal
            # reset gates stay as synthesized, so that the netlist of each stage can be proved
            set_opt_config -keep_reset_gates 1
        }
        routed {
            # repair on extracted wires, routed again after each round, and the markers counted afresh
            repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
                -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
            detailed_route -check_only -output_drc $::out/drc.rpt
        }
        finished {
            if {[check_wiring]} { error "the finished layout has wiring faults" }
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
