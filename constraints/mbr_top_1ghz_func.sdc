# times in ps, loads in fF, as in the ASAP7 libraries

# clk and apb_clk
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# functional mode: scan shift and scan mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the park SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads of the specification
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# request ports, across the fabric from the L2 slices
set_input_delay {*}$core -max 560 [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_output_delay {*}$core -max 560 [get_ports {req0_ready req1_ready req_throttle[*]}]
set_output_delay {*}$core -min 0 [get_ports {req0_ready req1_ready req_throttle[*]}]

# issue ports, to the adjacent DRAM controller
set_output_delay {*}$core -max 450 [get_ports {iss0_valid iss0_data[*] iss1_valid iss1_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {iss0_valid iss0_data[*] iss1_valid iss1_data[*]}]
set_input_delay {*}$core -max 450 [get_ports {iss0_credit iss1_credit}]
set_input_delay {*}$core -min 0 [get_ports {iss0_credit iss1_credit}]

# apb
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chains: 0 to 9 on clk, 10 on apb_clk; their last flops also drive logic
set_input_delay {*}$core -max 560 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core -max 560 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[10]}]

# resets are asserted asynchronously and released through the synchronizers; the
# bound keeps assertion within one period of its own clock, hold has no meaning there;
# the input delay of 0 only gives the bound its start
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# apb bridge handshake between the clocks: each crossing lands on a two-flop
# synchronizer, so it is bounded by the shorter period and has no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
