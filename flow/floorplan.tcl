source [file join [file dirname [info script]] open.tcl]

report_cells $out/cells_synth.rpt

# die and core, whole rows and sites from the origin
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros and pins of this level
source $flow_dir/$level/floorplan.tcl
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    source $flow_dir/copy_pins.tcl
}

source $flow_dir/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grid.tcl

report_cells $out/cells.rpt
report_design_area
save_stage floorplan
