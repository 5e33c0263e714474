# outline: two slice columns and the channel wide, two slice rows and the band high.
# The slice's views are 110.916 x 74.52 um (2054 sites, 276 rows). The band's cells
# (about 9,000 um2 after placement repair) and park SRAMs (1,404 um2) would fit half of
# 314 rows, but the northeast slice's pins lie over the monitor site, and the wiring to
# them and the ingress share the strip between the site and that slice: 16 um there gave
# 163 tracks of overflow at placement, 22 um about 60. 356 rows give 22 um and a core
# aspect of 0.954.
set slice_sites 2054
set slice_rows 276
# 221 sites leave the channel under 12 um once place_macro has put each copy on its pin tracks
set channel_sites 221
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

# slice copies by column and row, mirrored so that each pin window faces the band and
# the channel: northwest N, northeast MY, southwest MX, southeast R180. The slice's pins
# all lie on M3, whose tracks a copy mirrored in y keeps under them once place_macro
# has moved it onto them.
set slice_master mbr_slice
set slice_copies {
    u_slice0 west north N
    u_slice1 east north MY
    u_slice2 west south MX
    u_slice3 east south R180
}

# monitor site: lower-left corner east and north of the die's middle, size, blocked layers
set keepout {12.0 6.0 20.0 20.0 M1 M7}
set site_ring 3.0

# park SRAMs at the east edge of the band, u_park0 below u_park1, pins west toward the park
# logic. With u_park0 between the site and the logic, its obstruction and the site's left
# the logic's wires to the west only the strip north of the site, which overflowed.
set macro_master fakeram_256x64
set park_macros {
    u_park0 R0
    u_park1 R0
}
set macro_halo 2.0
set park_pin_strip 3.0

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

# since the area passes the cells fill half of the free area; at a density of 0.6 the park
# logic packed against the monitor site's corners, where the global route overflowed
set place_density 0.52
# routes around the monitor site's corners overflowed while the placer saw no congestion there
set place_congestion_aim 0.9
# the egress muxes beside the issue pins overflowed M4 at global route
set place_padding {u_egress.* 1 u_admission.u_park/* 1}

# chains 8 and 9 on clk and 10 on apb_clk; 0 to 7 pass through to the slices. the flops
# behind each clock gate are stitched together, and each chain ends on a register with a
# reset, since command-word registers have none and scan_out is seen in the functional mode
set scan_chains {clk {8 9} apb_clk {10}}
set scan_gate_groups 1
set scan_end_reset 1

# clock tree of BUFx12 class; the slices' registers sit behind their own tree, whose
# latency the slice views give, and the tree builder balances the top's registers to it
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_pins {clk}

# repair aims, in ps
set hold_margin 10
set setup_margin 5

# detailed routing starts only with this much setup slack at global route
set route_entry_slack -20

# SLVT cells with this much setup slack, in ps, go back to LVT after each repair
set slvt_floor 40
