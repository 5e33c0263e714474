# times in ps, loads in fF, as in the ASAP7 libraries

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan shift and scan mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads at the slice's pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar side: enq from the top's crossbar output register, enq_credit to its counter
set_input_delay {*}$outside -max 480 [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid enq_data[*]}]
set_output_delay {*}$outside -max 480 [get_ports enq_credit]
set_output_delay {*}$outside -min 0 [get_ports enq_credit]

# egress side: iss into the top's egress fifos, their credits back
set_output_delay {*}$outside -max 480 [get_ports {iss_valid iss_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {iss_valid iss_data[*]}]
set_input_delay {*}$outside -max 480 [get_ports {iss_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {iss_credit[*]}]

# re-weighting, configuration and reset, all from registers at the top
set_input_delay {*}$outside -max 480 [get_ports {rst_n epoch wgt_value[*] cfg_batch[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n epoch wgt_value[*] cfg_batch[*]}]
set_output_delay {*}$outside -max 480 [get_ports {cnt_conflict[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cnt_conflict[*]}]

# scan chains: their last flops also drive logic, so scan_out keeps the common budget
set_input_delay {*}$outside -max 480 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
