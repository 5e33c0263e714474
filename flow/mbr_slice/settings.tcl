# outline from the synthesis with a window of 16: 2,940 um2 of cells once the flops
# carry scan, 1,124 um2 of SRAMs and about 28 um2 of taps fill 52% of a 3:2 core
set core_rows 268
set core_sites 2014
set core_margin 1.08
set utilization_target 52.0
set aspect_target 1.5

set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set supply_pin_layer M6

# pins on the south edge, in the east half, clear of the east SRAM column. All on M3:
# M3 tracks lie at odd and M5 tracks at even multiples of 6 nm from a copy's axis, so a
# copy mirrored in y can have the tracks of one of the two layers under its pins, not both
set pin_edge bottom
set pin_layers {M3}
set pin_clearance 3.0

# SRAMs, pins toward the logic: bst at the west end beside the enqueue pipeline,
# qdat and qlnk at the east end beside the window; listed from south to north
set macro_master fakeregfile_128x64
set macro_columns {
    west {u_bst0 u_bst1}
    east {u_qdat u_qlnk}
}
set macro_halo 2.0
# an SRAM and its gap make 16 steps of 2.16 um, so that the column fits in 268 rows
set macro_gap 0.96

set place_density 0.60

# two chains of clk, on scan_in and scan_out bits 0 and 1
set scan_chains {clk {0 1}}

# clock tree of BUFx12 class, within the skew that the port budgets allow
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_pins {rclk wclk}

# repair aims, in ps; the top reads hold inside the slice a few ps worse than alone
set hold_margin 10
set setup_margin 5

# detailed routing starts only from a global route without overflow and this much setup slack
set route_entry_slack -20
