# commands of the layout tool that plain OpenROAD lacks, by step of the flow
proc pnr_hook {step} {
    switch $step {
        opened {
            set_effort normal
            # reset gates stay as synthesized, so that the netlist of each stage can be proved
            set_opt_config -keep_reset_gates 1
        }
    }
}
