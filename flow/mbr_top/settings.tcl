# outline: two slice columns and the channel wide, two slice rows and the band high.
# The slice's views are 110.916 x 74.52 um (2054 sites, 276 rows). The band's cells
# (about 9,000 um2 after placement repair) and park SRAMs (1,404 um2) would fit half of
# 314 rows, but the northeast slice's pins lie over the monitor site, and the wiring to
# them and the ingress share the strip between the site and that slice: 16 um there gave
# 163 tracks of overflow at placement, 22 um about 60. 356 rows give 22 um and a core
# aspect of 0.954.
set slice_sites 2054
set slice_rows 276
set channel_sites 222
set band_rows 356
set core_sites [expr {2 * $slice_sites + $channel_sites}]
set core_rows [expr {2 * $slice_rows + $band_rows}]
set core_margin 1.08
set utilization_target {}
set aspect_target 1.0

set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set supply_pin_layer M9

# slice copies, each turned so that its pin window faces the band and the die's middle
set slice_master mbr_slice
set slice_copies {
    u_slice0 N
    u_slice1 MY
    u_slice2 MX
    u_slice3 R180
}

# monitor site: lower-left corner east and north of the die's middle, size, blocked layers
set keepout {12.0 6.0 20.0 20.0 M1 M7}

# park SRAMs east of the monitor site with the park logic between them, pins toward it
set macro_master fakeram_256x64
set park_macros {
    u_park0 MY
    u_park1 R0
}
set macro_halo 2.0

# requests north and issues south over the channel, alternating M3 and M5;
# apb, scan, clocks and resets west at the band on M4
set pin_layers {M3 M5}
set west_pin_layer M4
set pin_sides {
    top {req0_* req1_* req_throttle*}
    bottom {iss0_* iss1_*}
    left {apb_* scan_* clk rst_n apb_clk apb_rst_n}
}

# power: 50 um bump arrays of each rail, bumps modeled as 16 um pads on the M9 straps
set bump_pitch 50.0
set bump_size 16.0

set place_density 0.60

# chains 8 and 9 on clk and 10 on apb_clk; 0 to 7 pass through to the slices
set scan_chains {clk {8 9} apb_clk {10}}
