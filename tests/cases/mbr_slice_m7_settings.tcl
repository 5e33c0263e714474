# the slice's settings with signal routing on M7, which the slice must leave to the top
source flow/mbr_slice/settings.tcl
set signal_layers M2-M7
