# layout constraints: the functional mode with scan enable and scan mode left free, so
# that the shift paths between neighbouring flops get hold repair too; sign-off holds
# both pins by case analysis in each of its modes
source [file join [file dirname [info script]] mbr_slice_1ghz_func.sdc]

unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 480 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
