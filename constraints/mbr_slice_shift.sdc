# times in ps, loads in fF, as in the ASAP7 libraries

# clk at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift, with scan enable and scan mode held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains, passed through the top to its west pins
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional pins keep their budgets, which the shift clock leaves loose
set_input_delay {*}$outside -max 540 [get_ports {rst_n enq_valid enq_data[*] iss_credit[*] epoch wgt_value[*] cfg_batch[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n enq_valid enq_data[*] iss_credit[*] epoch wgt_value[*] cfg_batch[*]}]
set_output_delay {*}$outside -max 540 [get_ports {enq_credit iss_valid iss_data[*] cnt_conflict[*]}]
set_output_delay {*}$outside -min 0 [get_ports {enq_credit iss_valid iss_data[*] cnt_conflict[*]}]
