# outline from the first synthesis: 4,481 um2 of cells once the flops carry scan,
# 1,101 um2 of SRAMs and about 30 um2 of taps fill 52% of a 3:2 core
set core_rows 314
set core_sites 2356
set core_margin 1.08
set utilization_target 52.0
set aspect_target 1.5

set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set supply_pin_layer M6

# pins on the south edge, in the east half, clear of the east SRAM column
set pin_edge bottom
set pin_layers {M3 M5}
set pin_clearance 3.0

# SRAMs, pins toward the logic: bst at the west end beside the enqueue pipeline,
# qdat and qlnk at the east end beside the window; listed from south to north
set macro_master fakeregfile_128x64
set macro_columns {
    west {u_bst0 u_bst1}
    east {u_qdat u_qlnk}
}
set macro_halo 2.0
set macro_gap 1.08

set place_density 0.60

# two chains of clk, on scan_in and scan_out bits 0 and 1
set scan_chains {clk {0 1}}
