# rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies on M4, crossed by M5 straps of their own that land on the M6 pins.
# The halo above and below stays under half the 0.96 um gap between SRAMs, since a
# neighbour's halo cuts the straps short of the outer M4 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo 0.48 $macro_halo 0.48]

# seven pairs over each SRAM, clear of the signal pins on either edge
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.86
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
