# layout constraints: the functional mode with scan enable and scan mode left free, so
# that the shift paths and the buffer trees of both pins get repair too, and with the
# release of the resets timed for hold, as the shift mode times it against the tester's
# edges; sign-off holds scan enable and scan mode by case analysis in each of its modes
source [file join [file dirname [info script]] mbr_top_1ghz_func.sdc]

# both pins are held by case analysis in each sign-off mode, at 0 in func and at 1 in
# shift, so no sign-off mode times them; here their paths get the whole period at 1.0 ns
# rather than the request ports' budget
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports apb_rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
