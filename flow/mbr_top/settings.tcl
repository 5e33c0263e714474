# near square, four slice copies in a 2 x 2 array with an 84 um band between the rows;
# the outline follows the slice's once its views exist
set utilization_target {}
set aspect_target 1.0

set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set supply_pin_layer M9

# requests north, issues south, alternating M3 and M5; apb and scan west at the band
set pin_layers {M3 M5}

# slice copies and their orientations, so that every pin window faces the band
set slice_master mbr_slice
set slice_copies {
    u_slice0 N
    u_slice1 MY
    u_slice2 MX
    u_slice3 R180
}
set channel_width 12.0
set band_height 84.0

# monitor site: lower-left corner east and north of the die's middle, size, blocked layers
set keepout {12.0 6.0 20.0 20.0 M1 M7}

# park SRAMs inside the admission unit, east of the monitor
set macro_master fakeram_256x64
set macro_halo 2.0

set place_density 0.60

# chains 8 and 9 on clk and 10 on apb_clk; 0 to 7 pass through to the slices
set scan_chains {clk {8 9} apb_clk {10}}
